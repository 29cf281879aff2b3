#!/usr/bin/env python3
# Peak stream power of the tile

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_DIR = pathlib.Path("/opt/orfs/flow/platforms/asap7")
STREAMS = ["workload", "peak_halves", "peak_stripes", "peak_checker", "peak_windows"]
PERIOD_NS = 0.909
THREADS = 3

# Require activity on this share of the pins
# Signoff's power check of the finished tile applies the same share.
ANNOTATED_SHARE = 0.95

# Kit Liberty groups, as the flow reads them
LIBERTY_GROUPS = [("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                  ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib")]

WRAPPER = """\
// Activity dump around the die testbench
module peak_dump;

  rast_tb tb ();

  string vcd_file;
  realtime first_beat = -1.0;
  realtime last_beat = -1.0;
  int beats = 0;

  // Dump from the first cycle, the window is cut out afterwards
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "tile.vcd";
    end
    $dumpfile(vcd_file);
    $dumpvars(0, tb.dut.u_tile0);
  end

  // Note the rising edges of the first and last measured beats, half a period before the falling edge
  always @(negedge tb.clk) begin
    if (tb.measured_beats != beats) begin
      if (beats == 0) begin
        first_beat = $realtime - tb.period_ns / 2.0;
      end
      last_beat = $realtime - tb.period_ns / 2.0;
      beats = tb.measured_beats;
    end
  end

  final begin
    $display("WINDOW %0.3f %0.3f %0d", first_beat, last_beat, beats);
  end

endmodule
"""

# Trace only the netlist tile, by scope
# Turning tracing off by file would also drop the cells of the netlist.
TRACE_CONFIG = """\
`verilator_config
tracing_off -scope "peak_dump*"
tracing_on -scope "peak_dump.tb.dut.u_tile0*"
"""


class Failure(Exception):
    pass


def say(message):
    print(f"peak_streams: {message}", flush=True)


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {shown(path)}")
    return path


# Inputs

def typical_libs():
    config = need(ROOT / "flow/rast_tile/config.mk", "tile flow settings").read_text()
    match = re.search(r"^VT_LIST\s*=\s*(.+)$", config, re.M)
    if not match:
        raise Failure("no VT_LIST in flow/rast_tile/config.mk")
    libs = []
    for flavour in match.group(1).split():
        for group, suffix in LIBERTY_GROUPS:
            libs.append(need(KIT_DIR / "lib/NLDM" / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{suffix}", "kit Liberty"))
    return libs


def check_layout(netlist, database, parasitics):
    # The flow writes the netlist, then the database, then the parasitics of the same finished tile
    if database.stat().st_mtime < netlist.stat().st_mtime or parasitics.stat().st_mtime < database.stat().st_mtime:
        raise Failure(f"{shown(netlist)}, {shown(database)} and {shown(parasitics)} are not from one finishing run")


def case_files(cases, streams, run_dir):
    """Copy the cases into the run folder, where the testbench reads tests/cases/NAME."""
    target = run_dir / "tests" / "cases"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for stream in streams:
        for kind in ("stim", "exp"):
            source = need(cases / f"{stream}.{kind}.hex", f"case file of {stream}")
            shutil.copy(source, target / source.name)


# Simulation sources

def netlist_copy(netlist, path):
    text = netlist.read_text()
    text, count = re.subn(r"^module\s+rast_tile\s*\(", "module rast_tile_netlist (", text, flags=re.M)
    if count != 1:
        raise Failure(f"{shown(netlist)}: expected one module rast_tile, found {count}")
    path.write_text(text)


def top_copy(path):
    """Write the die with a netlist u_tile0 and its scan inputs low"""
    text = need(ROOT / "rtl/top/rast_top.sv", "die RTL").read_text()
    start = text.find("rast_tile u_tile0 (")
    if start < 0 or text.count("rast_tile u_tile0 (") != 1:
        raise Failure("rtl/top/rast_top.sv: no single instance u_tile0 of rast_tile")
    end = text.index(");", start)
    block = text[start:end].replace("rast_tile u_tile0 (", "rast_tile_netlist u_tile0 (")
    block, count = re.subn(r"\.scan_in\([^\n]*\)", ".scan_in('0)", block)
    if count != 1:
        raise Failure("rtl/top/rast_top.sv: no scan_in connection on u_tile0")
    path.write_text(text[:start] + block + text[end:])


def rtl_files():
    files = [ROOT / "rtl/rast_pkg.sv"]
    for folder in ("common", "tile", "top"):
        files += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    return [path for path in files if path.name != "rast_top.sv"]


def build_simulation(netlist, work):
    source_dir = work / "sources"
    source_dir.mkdir(parents=True, exist_ok=True)
    count = cell_models.build(source_dir / "cells.v")
    say(f"cell models: {count} cells from the kit's Verilog")
    netlist_copy(netlist, source_dir / "tile_netlist.v")
    top_copy(source_dir / "rast_top.sv")
    (source_dir / "peak_dump.sv").write_text(WRAPPER)
    (source_dir / "trace.vlt").write_text(TRACE_CONFIG)
    files = [source_dir / "trace.vlt"] + rtl_files() + [source_dir / "rast_top.sv", source_dir / "tile_netlist.v",
                                                         source_dir / "cells.v", need(ROOT / "tb/rast_tb.sv", "testbench"),
                                                         source_dir / "peak_dump.sv"]

    # Build again only when a source changed
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "obj" / "sources.sha256"
    binary = work / "obj" / "Vpeak_dump"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say("simulation build is up to date")
        return binary

    # Compile the C++ at -O0, which cuts the build from about twenty minutes to a few.
    # The runs take a little longer.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "peak_dump", "--Mdir", str(work / "obj"),
               "--build-jobs", str(THREADS), "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(path) for path in files]
    say(f"building the die testbench with {shown(netlist)} as u_tile0 (a few minutes)")
    if (work / "obj").exists():
        shutil.rmtree(work / "obj")
    started = time.time()
    log = work / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise Failure(f"simulation build failed (see {shown(log)})")
    stamp.write_text(digest.hexdigest())
    say(f"built in {time.time() - started:.0f} s")
    return binary


# Simulation and activity

def simulate(binary, stream, run_dir, work):
    vcd = work / f"{stream}.vcd"
    log = work / f"{stream}.sim.log"
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run([str(binary), f"+test={stream}", f"+period_ns={PERIOD_NS}", f"+vcd={vcd}"],
                                cwd=run_dir, stdout=output, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    closing = [line for line in lines if not line.startswith("- ") and not line.startswith("WINDOW ")]
    passed = closing and closing[-1] == "BENCH PASS"
    passed = passed and not any(re.search(r"BENCH FAIL|%Error|Assertion failed|^ERROR", line) for line in lines)
    if result.returncode != 0 or not passed:
        errors = [line for line in lines if line.startswith("ERROR")][:3]
        raise Failure(f"{stream}: gate-level run failed (see {shown(log)})" + "".join(f"\n  {line}" for line in errors))
    window = [line.split() for line in lines if line.startswith("WINDOW ")]
    if len(window) != 1 or len(window[0]) != 4:
        raise Failure(f"{stream}: no measured window in {shown(log)}")
    first, last, beats = float(window[0][1]), float(window[0][2]), int(window[0][3])
    if beats == 0 or last <= first:
        raise Failure(f"{stream}: the run measured no beats")
    figures = {match.group(1): match.group(2) for match in
               (re.match(r"FIGURE (\w+) (\S+)", line) for line in lines) if match}
    say(f"{stream}: gate-level run passed in {time.time() - started:.0f} s, {beats} beats measured from "
        f"{first:.1f} to {last:.1f} ns, {figures.get('gray_pixels_per_cycle', '?')} gray pixels a cycle")
    if not vcd.is_file():
        raise Failure(f"{stream}: no activity file {shown(vcd)}")
    return vcd, first, last


def cut_window(vcd, path, first_ns, last_ns):
    """Copy the changes between two times, starting from all values at the first"""
    scale = None
    values = {}
    header = []
    changes = 0
    with open(vcd) as source, open(path, "w") as target:
        for line in source:
            header.append(line)
            match = re.match(r"\s*\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", line)
            if match:
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            if line.startswith("$enddefinitions"):
                break
        if scale is None:
            raise Failure(f"{shown(vcd)}: no timescale")
        first = round(first_ns / scale)
        last = round(last_ns / scale)
        target.writelines(header)
        started = False
        for line in source:
            if line.startswith("#"):
                now = int(line[1:])

                # Changes at the first time itself belong to the starting values
                if not started and now > first:
                    target.write(f"#{first}\n")
                    target.writelines(values.values())
                    started = True
                if now > last:
                    break
                if started:
                    target.write(line)
                continue
            if line.startswith("$"):
                continue
            if not line.strip():
                continue
            if started:
                target.write(line)
                changes += 1
                continue
            identifier = line.split()[-1] if line[0] in "bBrR" else line[1:].strip()
            values[identifier] = line
        if not started:
            raise Failure(f"{shown(vcd)}: ends before {first_ns} ns")
        target.write(f"#{last}\n")
    return changes


def scope_of(vcd):
    """The VCD scope path of the tile instance, as read_vcd wants it."""
    scopes = []
    with open(vcd) as source:
        for line in source:
            match = re.match(r"\s*\$scope\s+\w+\s+(\S+)\s+\$end", line)
            if match:
                scopes.append(match.group(1))
                if scopes[-2:] == ["dut", "u_tile0"]:
                    return "/".join(scopes)
            elif re.match(r"\s*\$upscope", line):
                scopes.pop()
            elif line.startswith("$enddefinitions"):
                break
    raise Failure(f"{shown(vcd)}: no scope dut.u_tile0")


# Power

NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s+[\d.]+%)?$")
SHARE_LINE = re.compile(r"^(\s+[\d.]+%)+$")
HEADER_LINES = (re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
                re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$"),
                re.compile(r"^-+$"))
ANNOTATION_LINE = re.compile(r"^(vcd|unannotated|clock|constant|input|user|propagated|saif|unknown|default)\s+(\d+)$")


def parse_power(name, lines):
    """Parse one stream's power report, failing on any unknown line"""
    groups = {}
    annotation = {}
    for line in lines:
        stripped = line.rstrip()
        if not stripped:
            continue
        match = GROUP_LINE.match(stripped)
        if match:
            groups[match.group(1)] = [float(match.group(i)) for i in range(2, 6)]
            continue
        match = ANNOTATION_LINE.match(stripped.strip())
        if match:
            annotation[match.group(1)] = int(match.group(2))
            continue
        if SHARE_LINE.match(stripped) or any(pattern.match(stripped) for pattern in HEADER_LINES):
            continue
        if re.match(r"^(Annotated \d+ pin activities\.|Activity origin\s+Count|Pin activity annotation)", stripped.strip()):
            continue
        raise Failure(f"{name}: unparsed power report line: {stripped}")
    for group in ("Sequential", "Combinational", "Clock", "Total"):
        if group not in groups:
            raise Failure(f"{name}: no {group} line in the power report")
    if "vcd" not in annotation:
        raise Failure(f"{name}: no activity annotation count in the power report")
    pins = sum(annotation.values())
    share = (annotation["vcd"] + annotation.get("clock", 0)) / pins if pins else 0.0
    if share < ANNOTATED_SHARE:
        raise Failure(f"{name}: only {100 * share:.1f}% of {pins} pins have simulated activity")
    internal, switching, leakage, total = groups["Total"]
    return dict(internal=internal * 1e3, switching=switching * 1e3, leakage=leakage * 1e3, total=total * 1e3,
                clock=groups["Clock"][3] * 1e3, annotated=share)


def measure_power(runs, database, parasitics, sdc, libs, work):
    script = need(ROOT / "scripts/peak_streams_power.tcl", "power script")
    environment = dict(os.environ)
    environment.update(PEAK_KIT_DIR=str(KIT_DIR), PEAK_LIBS=" ".join(str(lib) for lib in libs),
                       PEAK_ODB=str(database), PEAK_SDC=str(sdc), PEAK_SPEF=str(parasitics),
                       PEAK_RUNS=" ".join(f"{name} {vcd} {scope}" for name, vcd, scope in runs))
    log = work / "power.log"
    say(f"reading {len(runs)} activity files into OpenROAD with {shown(database)} and {shown(parasitics)}")
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        raise Failure(f"OpenROAD failed (see {shown(log)})")
    say(f"OpenROAD finished in {time.time() - started:.0f} s")
    match = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
    if not match:
        raise Failure(f"no parasitic annotation count in {shown(log)}")
    say(f"{match.group(1)} drivers have no parasitics in {shown(parasitics)}")
    if re.search(r"\[WARNING STA-1452\]", text):
        raise Failure(f"a simulated clock period differs from the SDC's (see {shown(log)})")
    results = {}
    for name, _, _ in runs:
        match = re.search(rf"^power: begin {re.escape(name)}\n(.*?)^power: end {re.escape(name)}$", text, re.S | re.M)
        if not match:
            raise Failure(f"{name}: no power report in {shown(log)}")
        lines = [line for line in match.group(1).splitlines() if not line.startswith("[INFO") and not line.startswith("[WARNING")]
        results[name] = parse_power(name, lines)
    return results


def main():
    parser = argparse.ArgumentParser(description="Tile power of the peak streams from gate-level activity")
    parser.add_argument("--streams", nargs="+", default=STREAMS)
    parser.add_argument("--netlist", default="build/rast_tile/6_final.v")
    parser.add_argument("--odb", default="build/rast_tile/6_final.odb")
    parser.add_argument("--spef", default="build/rast_tile/6_final.spef")
    parser.add_argument("--sdc", default="constraints/rast_tile_func.sdc")
    parser.add_argument("--cases", default="tests/cases", help="folder of the stimulus and expected files")
    parser.add_argument("--work", default="build/streams")
    args = parser.parse_args()
    started = time.time()
    try:
        work = ROOT / args.work
        netlist = need(ROOT / args.netlist, "tile netlist")
        database = need(ROOT / args.odb, "tile database")
        parasitics = need(ROOT / args.spef, "tile parasitics")
        sdc = need(ROOT / args.sdc, "tile constraints")
        check_layout(netlist, database, parasitics)
        libs = typical_libs()
        for tool in ("verilator", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"missing tool: {tool}")
        work.mkdir(parents=True, exist_ok=True)
        run_dir = work / "run"
        case_files(ROOT / args.cases, args.streams, run_dir)

        binary = build_simulation(netlist, work)
        runs = []
        for stream in args.streams:
            vcd, first, last = simulate(binary, stream, run_dir, work)
            window = work / f"{stream}.window.vcd"
            changes = cut_window(vcd, window, first, last)
            say(f"{stream}: {changes} value changes in the measured window")
            scope = scope_of(vcd)
            runs.append((f"{stream}:run", vcd, scope))
            runs.append((f"{stream}:window", window, scope))

        results = measure_power(runs, database, parasitics, sdc, libs, work)
    except Failure as error:
        say(f"FAIL: {error}")
        return 1

    # Print the power table
    reference = results["workload:window"]["total"] if "workload:window" in results else None
    print()
    print(f"{'stream':<14} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'vs workload':>11} {'whole run':>9}")
    print(f"{'':<14} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'':>11} {'mW':>9}")
    peak = None
    for stream in args.streams:
        window = results[f"{stream}:window"]
        whole = results[f"{stream}:run"]
        ratio = f"{100 * (window['total'] / reference - 1):+.1f}%" if reference else "-"
        print(f"{stream:<14} {window['internal']:9.2f} {window['switching']:9.2f} {window['leakage']:8.3f} "
              f"{window['total']:8.2f} {ratio:>11} {whole['total']:9.2f}")
        if peak is None or window["total"] > results[f"{peak}:window"]["total"]:
            peak = stream
    print()
    say(f"typical corner, period {PERIOD_NS} ns, activity of dut.u_tile0 over the testbench's measured window, "
        f"with the whole run for comparison with signoff's power check")
    say(f"peak: {peak} at {results[f'{peak}:window']['total']:.2f} mW a tile")
    summary = ROOT / args.work / "peak.txt"
    summary.write_text(f"peak_stream {peak} window_mw {results[f'{peak}:window']['total']:.4f}\n"
                       + "".join(f"stream {stream} window_mw {results[f'{stream}:window']['total']:.4f} "
                                 f"run_mw {results[f'{stream}:run']['total']:.4f}\n" for stream in args.streams))
    say(f"wrote {summary}")
    say(f"passed in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
