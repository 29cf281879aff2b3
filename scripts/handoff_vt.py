#!/usr/bin/env python3
# Vt mix of each level

import argparse
import datetime
import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vt_share  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def say(message):
    print(f"handoff_vt: {message}", flush=True)


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(description="Vt mix of each level's final netlist")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH",
                        help="final netlist of a level, for example rast_tile=build/rast_tile/6_final.v")
    parser.add_argument("--out", required=True, help="table to write (reStructuredText)")
    args = parser.parse_args()

    # Count each level's cells by flavour
    rows = []
    sources = []
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        path = pathlib.Path(path)
        if level not in vt_share.LEVELS or not path.is_file():
            say(f"FAIL no netlist {path} for level {level}")
            return 1
        stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        say(f"{level}: counting {shown(path)} ({stamp})")
        try:
            counts = vt_share.masters_in_netlist(path)
        except vt_share.Failure as error:
            say(f"FAIL {error}")
            return 1
        every, logic, excluded, unknown = vt_share.shares(counts, set(vt_share.LEVELS) - {level})
        if unknown:
            say(f"FAIL {level}: {len(unknown)} masters of no known flavour ({', '.join(sorted(unknown)[:5])})")
            return 1
        for name, count in excluded.items():
            say(f"{level}: {count} instances of {name} left out, counted at their own level")
        for scope, counter in (("logic cells", logic), ("all instances", every)):
            total = sum(counter.values())
            if total == 0:
                say(f"FAIL {level}: no {scope}")
                return 1
            row = {"level": level, "scope": scope, "total": f"{total:,}"}
            for flavour in vt_share.FLAVOURS.values():
                row[flavour] = f"{counter[flavour]:,} ({100.0 * counter[flavour] / total:.2f}%)"
            rows.append(row)
            say(f"{level}: {scope}: {total}: {vt_share.breakdown(counter)}")
        sources.append(f"{shown(path)} ({stamp})")

    # Write the table
    columns = [("level", "Level"), ("scope", "Counted"), ("total", "Instances")]
    columns += [(flavour, flavour) for flavour in vt_share.FLAVOURS.values()]
    lines = [f".. Written by scripts/handoff_vt.py from {', '.join(sources)}; do not edit", "",
             ".. list-table:: Vt mix of each level", "   :header-rows: 1", ""]
    for index, (key, heading) in enumerate(columns):
        lines.append(f"   {'* ' if index == 0 else '  '}- {heading}")
    for row in rows:
        for index, (key, _) in enumerate(columns):
            lines.append(f"   {'* ' if index == 0 else '  '}- {row[key]}")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    say(f"wrote {shown(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
