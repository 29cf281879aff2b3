# Spare group check

import argparse
import pathlib
import re
import sys

import odb

SPARES_TCL = pathlib.Path(__file__).resolve().parent.parent / "flow" / "lib" / "spares.tcl"
SCAN_INPUTS = ("SI",)
THROUGH = ("BUF", "HB", "INV")

failures = []


def report(name, problems):
    """Print and record one check"""
    if problems:
        print(f"check {name}: FAIL")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        failures.append(name)
    else:
        print(f"check {name}: pass")
    sys.stdout.flush()


def group_kinds():
    """Suffix and kit cell of each member of a full group, from the flow's own list"""
    text = SPARES_TCL.read_text()
    match = re.search(r"set spare_kinds \{(.*?)\}", text, re.S)
    if not match:
        raise SystemExit(f"check_spares: no spare_kinds list in {SPARES_TCL}")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def driver(net):
    """Instance terminal that drives a net, or None"""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net, own):
    """Terminals on a net other than the given one"""
    terms = [iterm for iterm in net.getITerms() if iterm.getId() != own.getId()]
    return terms, list(net.getBTerms())


def clock_path(iterm):
    """Cells from a clock pin back to its port, or the problem on the way"""
    net = iterm.getNet()
    cells = []
    while net is not None:
        if net.getBTerms():
            return cells, None
        source = driver(net)
        if source is None:
            return cells, f"net {net.getName()} has no driver"
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            return cells, f"behind clock gate {cell.getName()}"
        if not master.startswith(THROUGH):
            return cells, f"behind {cell.getName()} ({master})"
        cells.append(cell.getName())
        inputs = [term for term in cell.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return cells, "clock pin unconnected"


def scan_only(net, seen=None):
    """Whether a net reaches only scan inputs, scan outputs and a macro's scan input, through buffers"""
    seen = seen if seen is not None else set()
    if net.getId() in seen:
        return True
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if not bterm.getName().startswith("scan_out"):
            return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        cell = iterm.getInst()
        master = cell.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            if not pin.startswith("scan_in"):
                return False
        elif master.getName().startswith("SDFH"):
            if pin not in SCAN_INPUTS:
                return False
        elif master.getName().startswith(("BUF", "HB")):
            output = [term for term in cell.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is None or not scan_only(output.getNet(), seen):
                return False
        else:
            return False
    return True


def inject(block, fault):
    """Break the first group on purpose, to show that the check fails"""
    if fault == "delete":
        inst = block.findInst("spare_g00_inv0")
        print("check_spares: fault: spare_g00_inv0 deleted")
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    elif fault == "gate":
        flop = block.findInst("spare_g00_flop0")
        gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
        if not gates:
            raise SystemExit("check_spares: no clock gate for the fault")
        gated = [term for term in gates[0].getITerms() if term.isOutputSignal()][0].getNet()
        flop.setDoNotTouch(False)
        clock = flop.findITerm("CLK")
        clock.disconnect()
        clock.connect(gated)
        print(f"check_spares: fault: spare_g00_flop0 moved behind {gates[0].getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--fault", choices=("delete", "gate"))
    parser.add_argument("--used", type=pathlib.Path,
                        help="list of spare cells that a metal-only change has put to use, one a line")
    arguments = parser.parse_args()

    print(f"check_spares: reading {arguments.database}")
    sys.stdout.flush()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    kinds = group_kinds()
    if arguments.fault:
        inject(block, arguments.fault)

    # A change's used spares keep their group, master and site, but leave their ties
    used = set()
    if arguments.used is not None:
        used = set(arguments.used.read_text().split())
        for name in sorted(used):
            if not re.match(r"^spare_g\d+_\w+$", name) or block.findInst(name) is None:
                raise SystemExit(f"check_spares: {name} in {arguments.used} is no spare cell")
        print(f"check_spares: {len(used)} cells in use by the change: {' '.join(sorted(used))}")

    # Gather the groups
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"^spare_g(\d+)_(\w+)$", inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    print(f"check_spares: {len(groups)} groups, {sum(len(members) for members in groups.values())} cells")

    # Every group present and whole, each cell its own LVT kind
    problems = []
    expected = set(range(arguments.groups))
    for index in sorted(expected - set(groups)):
        problems.append(f"group {index} is missing")
    for index in sorted(set(groups) - expected):
        problems.append(f"group {index} is not planned")
    area = 0
    for index, members in sorted(groups.items()):
        for suffix, cell in kinds.items():
            inst = members.get(suffix)
            if inst is None:
                problems.append(f"spare_g{index:02d}_{suffix} is missing")
                continue
            master = inst.getMaster()
            if master.getName() != f"{cell}_ASAP7_75t_L":
                problems.append(f"{inst.getName()} is {master.getName()}, not {cell}_ASAP7_75t_L")
            area += master.getWidth() * master.getHeight() / dbu / dbu
        for suffix in sorted(set(members) - set(kinds)):
            problems.append(f"spare_g{index:02d}_{suffix} is not a group member")
    report(f"groups whole ({arguments.groups} planned, {area:.2f} um2)", problems)

    # Fixed at the planned site
    problems = []
    for members in groups.values():
        for inst in members.values():
            status = inst.getPlacementStatus()
            if status not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{inst.getName()} is {status}, not fixed")
            planned = [odb.dbIntProperty.find(inst, name) for name in ("spare_x", "spare_y")]
            if None in planned:
                problems.append(f"{inst.getName()} has no planned site")
                continue
            place = tuple(inst.getLocation())
            if place != (planned[0].getValue(), planned[1].getValue()):
                problems.append(f"{inst.getName()} at {place[0] / dbu:.3f} {place[1] / dbu:.3f} um, "
                                f"planned {planned[0].getValue() / dbu:.3f} {planned[1].getValue() / dbu:.3f} um")
    report("fixed at site", problems)

    # Inputs tied to the group's own ties, and outputs open
    tied = []
    open_outputs = []
    for index, members in sorted(groups.items()):
        ties = {}
        for suffix in ("tiehi", "tielo"):
            inst = members.get(suffix)
            if inst is None:
                continue
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None:
                ties[output.getNet().getId()] = output.getNet()
        for suffix, inst in members.items():
            if suffix in ("tiehi", "tielo") or inst.getName() in used:
                continue
            flop = inst.getMaster().getName().startswith("SDFH")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isInputSignal():
                    if flop and pin in ("CLK", "SE", "SI"):
                        if net is None:
                            tied.append(f"{inst.getName()}/{pin} is unconnected")
                        elif net.getId() in ties:
                            tied.append(f"{inst.getName()}/{pin} is tied")
                        continue
                    if flop and pin == "D" and (net is None or net.getName() != f"spare_g{index:02d}_low"):
                        tied.append(f"{inst.getName()}/D is not on the group's low tie")
                    elif net is None or net.getId() not in ties:
                        tied.append(f"{inst.getName()}/{pin} is not on the group's ties")
                elif iterm.isOutputSignal() and net is not None:
                    other_terms, ports = loads(net, iterm)
                    if flop:
                        if not scan_only(net):
                            open_outputs.append(f"{inst.getName()}/{pin} drives more than the scan chain")
                    elif other_terms or ports:
                        open_outputs.append(f"{inst.getName()}/{pin} drives {len(other_terms) + len(ports)} pins")
        for net in ties.values():
            for iterm in net.getITerms():
                if not iterm.isOutputSignal() and not iterm.getInst().getName().startswith(f"spare_g{index:02d}_") \
                        and iterm.getInst().getName() not in used:
                    open_outputs.append(f"tie net {net.getName()} reaches {iterm.getInst().getName()}")
            if net.getBTerms():
                open_outputs.append(f"tie net {net.getName()} reaches a port")
    report("inputs tied", tied)
    report("outputs open", open_outputs)

    # Flops on the free clock and in a scan chain
    problems = []
    for members in groups.values():
        for suffix, inst in members.items():
            if not inst.getMaster().getName().startswith("SDFH"):
                continue
            cells, problem = clock_path(inst.findITerm("CLK"))
            if problem:
                problems.append(f"{inst.getName()}/CLK: {problem}")
            scan_input = inst.findITerm("SI").getNet()
            if scan_input is None or driver(scan_input) is None and not scan_input.getBTerms():
                problems.append(f"{inst.getName()}/SI has no scan driver")
    report("flops on the free clock", problems)

    # None in a placement blockage, the tile's notch among them
    problems = []
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for members in groups.values():
        for inst in members.values():
            box = inst.getBBox()
            for blockage in blockages:
                if box.xMin() < blockage.xMax() and box.xMax() > blockage.xMin() and \
                        box.yMin() < blockage.yMax() and box.yMax() > blockage.yMin():
                    problems.append(f"{inst.getName()} lies in the blockage at "
                                    f"{blockage.xMin() / dbu:.3f} {blockage.yMin() / dbu:.3f} um")
    report(f"clear of blockages ({len(blockages)})", problems)

    if failures:
        print(f"check_spares: FAIL {', '.join(failures)}")
        sys.exit(1)
    print("check_spares: all passed")


main()
