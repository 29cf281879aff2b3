#!/usr/bin/env python3
# Hand-off gathering and manifest

import argparse
import collections
import csv
import datetime
import functools
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
FIGURES = ["rast_tile_grid.rst", "rast_tile_grid.png", "rast_tile_grid_shapes.csv",
           "rast_top_grid.rst", "rast_top_grid.png", "rast_top_grid_shapes.csv", "vt_mix.rst"]


class Failure(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def stamp(path):
    return datetime.datetime.fromtimestamp(pathlib.Path(path).stat().st_mtime).strftime("%Y-%m-%d %H:%M")


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Sign-off run of one level
class Judgement:
    def __init__(self, level, folder):
        self.level = level
        self.report = pathlib.Path(folder) / level / "report.json"
        self.inputs = None
        if not self.report.is_file():
            self.run = f"not judged: no sign-off report {shown(self.report)}"
            return
        try:
            report = json.loads(self.report.read_text())
            verdict = report["verdict"]
            self.inputs = report["inputs"]
        except (ValueError, KeyError) as error:
            raise Failure(f"{self.report} is not a complete sign-off report ({error})")
        statuses = collections.Counter(check.get("status", "no status") for check in report.get("checks", {}).values())
        counts = ", ".join(f"{count} {status}" for status, count in statuses.most_common())
        self.run = f"{level} sign-off, {shown(self.report)} ({stamp(self.report)}): {verdict} ({counts})"

    # Compare a gathered file with this run
    # The key names the judged file that the gathered file is (itself) or was written from.
    def state(self, key, actual, itself):
        if self.inputs is None:
            return "not judged"
        if key not in self.inputs:
            return f"{key} was not an input of that run"
        same = sha256(actual) == self.inputs[key]
        if itself:
            return "the judged file" if same else "differs from the judged file"
        name = pathlib.Path(key).name
        return f"written from the judged {name}" if same else f"written from a {name} that differs from the judged one"


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off and write its manifest")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--tile", default="build/rast_tile", help="build folder of the tile")
    parser.add_argument("--top", default="build/rast_top", help="build folder of the die")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs of record")
    parser.add_argument("--flat", default="build/flat_ir", help="folder of the flat drop run")
    parser.add_argument("--peak", default="build/streams/peak.txt", help="summary of the peak stream run")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    folders = {"rast_tile": pathlib.Path(args.tile), "rast_top": pathlib.Path(args.top)}
    judgements = {level: Judgement(level, args.signoff) for level in folders}

    # List each level's views
    entries = []

    def add(source, name, run, states):
        entries.append({"source": pathlib.Path(source), "name": name, "run": run, "states": states})

    for level, folder in folders.items():
        judgement = judgements[level]
        database = (f"build/{level}/6_final.odb", folder / "6_final.odb", False)
        layout = (f"build/{level}/6_final.gds", folder / "6_final.gds", True)
        views = []
        if level == "rast_tile":
            views.append(("views/rast_tile.lef", "rast_tile.lef"))
            views += [(f"views/rast_tile_{corner}.lib", f"rast_tile_{corner}.lib") for corner in CORNERS]
        views += [("6_final.gds", f"{level}.gds"), ("6_final.v", f"{level}.v"), ("6_final.spef", f"{level}.spef")]
        for source, name in views:
            add(folder / source, name, judgement.run, [(judgement, *(layout if source.endswith(".gds") else database))])
        for mode in MODES:
            sdc = pathlib.Path("constraints") / f"{level}_{mode}.sdc"
            add(ROOT / sdc, sdc.name, judgement.run, [(judgement, str(sdc), ROOT / sdc, True)])

    # Add the peak streams that the power run measured, and the flat drop maps
    peak = pathlib.Path(args.peak)
    if not peak.is_file():
        raise Failure(f"missing {peak}, the summary of make check-peak-streams")
    streams = []
    peak_line = ""
    for number, line in enumerate(peak.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "stream":
            streams.append(fields[1])
        elif len(fields) == 4 and fields[0] == "peak_stream":
            peak_line = f"peak stream {fields[1]} at {float(fields[3]):.2f} mW a tile"
        else:
            raise Failure(f"{peak}:{number}: unparsed line")
    if not streams or not peak_line:
        raise Failure(f"{peak} names no streams or no peak stream")
    stream_run = f"make check-peak-streams, {shown(peak)} ({stamp(peak)}): {peak_line}, typical corner"
    measured = peak.parent / "run" / "tests" / "cases"
    for stream in streams:
        for kind in ("stim", "exp"):
            name = f"{stream}.{kind}.hex"
            add(ROOT / "tests/cases" / name, f"streams/{name}", stream_run, [("measured", None, measured / name, False)])
    add(peak, "streams/peak.txt", stream_run, [("output", None, None, False)])
    flat = pathlib.Path(args.flat)
    flat_run = f"make check-flat-ir, {shown(flat)} (voltages of {stamp(flat / 'VDD.csv')})" if (flat / "VDD.csv").is_file() \
        else f"make check-flat-ir, {shown(flat)} (no voltage files)"
    for net_name in ("VDD", "VSS"):
        add(flat / f"flat_ir_{net_name}.png", f"drop/flat_ir_{net_name}.png", flat_run, [("output", None, None, False)])

    # Add the figures that the grid and Vt scripts wrote
    for name in FIGURES:
        level = name.split("_grid")[0]
        if level in judgements:
            states = [(judgements[level], f"build/{level}/6_final.odb", folders[level] / "6_final.odb", False)]
            run = f"measured by scripts/handoff_grid.py from {shown(folders[level] / '6_final.odb')}"
        else:
            states = [(judgements[other], f"build/{other}/6_final.odb", folders[other] / "6_final.odb", False)
                      for other in folders]
            run = "counted by scripts/handoff_vt.py from " + " and ".join(str(shown(folder / "6_final.v"))
                                                                          for folder in folders.values())
        add(out / "figures" / name, f"figures/{name}", run, states)

    # Stop on any missing input before anything is copied
    missing = [entry["source"] for entry in entries if not entry["source"].is_file()]
    for path in missing:
        say(f"missing {shown(path)}")
    if missing:
        raise Failure(f"{len(missing)} files of the hand-off are missing")

    # Copy the views
    for entry in entries:
        target = out / entry["name"]
        if entry["source"].resolve() != target.resolve():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(entry["source"], target)
    say(f"gathered {len(entries)} files in {shown(out)}")

    # Compare each file with its run
    modified = set(git("status", "--porcelain", "--untracked-files=all").splitlines())
    changed = {line[3:] for line in modified}
    rows = []
    for entry in entries:
        target = out / entry["name"]
        states = []
        for judgement, key, actual, itself in entry["states"]:
            if judgement == "output":
                states.append("written by that run")
            elif judgement == "measured":
                if not actual.is_file():
                    states.append(f"no copy of the measured stream in {shown(actual.parent)}")
                else:
                    states.append("the stream that was measured" if sha256(actual) == sha256(target)
                                  else "differs from the stream that was measured")
            elif not actual.is_file():
                states.append(f"{judgement.level}: {shown(actual)} is missing")
            else:
                state = judgement.state(key, actual, itself)
                states.append(state if len(entry["states"]) == 1 else f"{judgement.level}: {state}")
        source = shown(entry["source"])
        if str(source) in changed:
            states.append("changed since the commit")
        rows.append([entry["name"], target.stat().st_size, sha256(target), str(source), entry["run"], "; ".join(states)])

    # Reject unlisted files
    listed = {entry["name"] for entry in entries}
    strays = sorted(str(path.relative_to(out)) for path in out.rglob("*")
                    if path.is_file() and str(path.relative_to(out)) not in listed | {"manifest.csv"})
    if strays:
        raise Failure(f"files in {shown(out)} that no group lists: {', '.join(strays)}")

    # Write the manifest
    commit = git("rev-parse", "HEAD").strip()
    tree = f"dirty, {len(modified)} paths differ from the commit" if modified else "clean"
    manifest = out / "manifest.csv"
    with manifest.open("w", newline="") as handle:
        handle.write("# Homburg-RAST hand-off, gathered by scripts/handoff_manifest.py; do not edit\n")
        handle.write(f"# commit {commit}, tree {tree}\n")
        handle.write(f"# written {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}\n")
        handle.write("# the streams are also written by: python3 model/gen_cases.py --out DIR\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "source", "run", "state"])
        writer.writerows(rows)
    say(f"commit {commit[:12]}, tree {tree}")
    for judgement in judgements.values():
        say(judgement.run)
    for name, _, _, _, _, state in rows:
        say(f"  {name:<32} {state}")
    say(f"wrote {shown(manifest)}")
    say(f"grid and Vt figures in {shown(out / 'figures')}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
