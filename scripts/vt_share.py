#!/usr/bin/env python3
# Vt share per level

import argparse
import collections
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402

LEVELS = ("rast_tile", "rast_top")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")

# Taps, fill and decaps carry no logic and are counted only in the share of all instances
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def say(message):
    print(f"vt: {message}", flush=True)


# Count masters in a database with OpenROAD's Python
def masters_in_database(path):
    result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "4", "-exit", __file__, "--masters", str(path)],
                            capture_output=True, text=True)
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "master":
            counts[fields[1]] = int(fields[2])
    if result.returncode != 0 or not counts:
        raise Failure(f"could not read {path}\n{result.stdout[-1000:]}{result.stderr[-1000:]}")
    return counts


# Count cells in a netlist with the scan check's reader
def masters_in_netlist(path):
    counts = collections.Counter()
    try:
        modules = scan_shift_sim.read_netlist(path)
    except scan_shift_sim.Failure as error:
        raise Failure(str(error))
    for module in modules.values():
        for cell, _, _, _ in module.instances:
            counts[cell] += 1
    return counts


def print_masters(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    counts = collections.Counter(inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts())
    for name, count in sorted(counts.items()):
        print(f"master {name} {count}")


# Count by flavour
def shares(counts, blocks):
    every = collections.Counter()
    logic = collections.Counter()
    excluded = collections.Counter()
    unknown = []
    for name, count in counts.items():
        if name in blocks:
            excluded[name] += count
            continue
        match = CELL.match(name)
        if not match:
            unknown.append(name)
            continue
        flavour = FLAVOURS[match.group(1)]
        every[flavour] += count
        if not PHYSICAL.match(name):
            logic[flavour] += count
    return every, logic, excluded, unknown


def breakdown(counter):
    total = sum(counter.values())
    return ", ".join(f"{flavour} {counter[flavour]} ({100.0 * counter[flavour] / total:.2f}%)" for flavour in FLAVOURS.values())


def main():
    parser = argparse.ArgumentParser(description="Share of each Vt flavour among the instances of a level")
    parser.add_argument("--block", action="append", choices=LEVELS, help="level to count (default: both)")
    parser.add_argument("--file", help="database (.odb) or netlist (.v) to count, for a single --block")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent (default 35)")
    parser.add_argument("--masters", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.masters:
        print_masters(args.masters)
        return 0
    blocks = args.block or list(LEVELS)
    if args.file and len(blocks) != 1:
        raise SystemExit("vt: --file needs a single --block")

    failures = []
    counted = {}
    for block in blocks:
        # Find the newest database
        path = pathlib.Path(args.file) if args.file else scan_shift_sim.newest_database(block, say)
        if path is None or not path.exists():
            failures.append(f"{block}: no database or netlist to count ({path or f'build/{block}/3_place.odb or later'})")
            say(f"{block}: nothing to count")
            continue
        say(f"{block}: counting {scan_shift_sim.shown(path)}")
        try:
            counts = masters_in_database(path) if path.suffix == ".odb" else masters_in_netlist(path)
        except Failure as error:
            failures.append(f"{block}: {error}")
            continue

        # Leave out hardened blocks
        every, logic, excluded, unknown = shares(counts, set(LEVELS) - {block})
        if unknown:
            failures.append(f"{block}: {len(unknown)} masters of no known flavour ({', '.join(sorted(unknown)[:5])})")
        for name, count in excluded.items():
            say(f"{block}: {count} instances of {name} left out, counted at their own level")

        # Check the SLVT share
        counted[block] = (every, logic, excluded)
        for label, counter in (("all instances", every), ("logic cells", logic)):
            total = sum(counter.values())
            if total == 0:
                failures.append(f"{block}: no {label}")
                continue
            slvt = 100.0 * counter["SLVT"] / total
            verdict = "within" if slvt <= args.limit else "over"
            say(f"{block}: {label}: {total}: {breakdown(counter)}, SLVT {verdict} {args.limit:g}%")
            if slvt > args.limit:
                failures.append(f"{block}: SLVT is {slvt:.2f}% of {label}, over {args.limit:g}%")

    # Report the whole die for information
    if "rast_tile" in counted and "rast_top" in counted:
        tiles = counted["rast_top"][2]["rast_tile"]
        for index, label in ((0, "all instances"), (1, "logic cells")):
            flat = collections.Counter(counted["rast_top"][index])
            for flavour, count in counted["rast_tile"][index].items():
                flat[flavour] += tiles * count
            say(f"die flat, top and {tiles} tiles: {label}: {sum(flat.values())}: {breakdown(flat)}")

    if failures:
        for failure in failures:
            say(failure)
        print(f"vt: FAIL ({len(failures)} faults)")
        return 1
    print(f"vt: PASS {', '.join(blocks)}: SLVT within {args.limit:g}% of all instances and of logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
