"""Prove that one mutant of a module changes none of its outputs or registers.

The mutant is written as a copy of the module's file in which one expression is replaced, and
Yosys's equivalence passes (equiv_make, equiv_simple, equiv_induct) compare it with the original.
The proof treats every register as free, so it holds for any state, reachable or not. The check
passes only on Yosys's line 'Equivalence successfully proven!'; anything else fails.

Usage: prove_mutant.py --file F --module M --find TEXT --replace TEXT --out DIR [--rtl FILE ...]
"""

import argparse
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="the module's source file")
    parser.add_argument("--module", required=True)
    parser.add_argument("--find", required=True, help="the expression as written, found exactly once")
    parser.add_argument("--replace", required=True, help="the mutant's expression")
    parser.add_argument("--rtl", nargs="*", default=[], help="files the module needs, such as packages")
    parser.add_argument("--out", required=True, help="folder for the mutant's copy and the log")
    args = parser.parse_args()

    text = pathlib.Path(args.file).read_text()
    count = text.count(args.find)
    if count != 1:
        sys.exit(f"prove_mutant: FAIL: '{args.find}' occurs {count} times in {args.file}, not once")
    header = re.compile(rf"^module {re.escape(args.module)}$", re.M)
    if len(header.findall(text)) != 1:
        sys.exit(f"prove_mutant: FAIL: no single 'module {args.module}' line in {args.file}")
    mutant_name = f"{args.module}_mutant"
    mutant = header.sub(f"module {mutant_name}", text).replace(args.find, args.replace)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mutant_file = out / f"{mutant_name}.sv"
    mutant_file.write_text(mutant)
    script = out / "prove.ys"
    script.write_text("\n".join([
        f"read_slang --top {args.module} --top {mutant_name} -D SYNTHESIS --ignore-assertions "
        + " ".join(args.rtl + [args.file, str(mutant_file)]),
        "proc",
        "opt_clean",
        f"equiv_make {args.module} {mutant_name} equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "equiv_induct",
        "equiv_status",
        "",
    ]))
    log = out / "prove.log"
    with open(log, "w") as file:
        result = subprocess.run(["yosys", "-s", str(script)], stdout=file, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    status = [line.strip() for line in lines if "proven and" in line or "unproven $equiv" in line]
    for line in status[:10]:
        print(f"prove_mutant: {line}")
    if result.returncode != 0:
        sys.exit(f"prove_mutant: FAIL: yosys ended with {result.returncode} (log {log})")
    if not any(line.strip() == "Equivalence successfully proven!" for line in lines):
        sys.exit(f"prove_mutant: FAIL: '{args.replace}' in {args.module} is not proven equivalent (log {log})")
    print(f"prove_mutant: PASS: '{args.find}' -> '{args.replace}' in {args.module} changes no output or register")


if __name__ == "__main__":
    main()
