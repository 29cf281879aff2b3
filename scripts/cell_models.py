#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import pathlib
import re
import sys

KIT_MODELS = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")

# Flop outputs change 10 ps after the clock edge while clock buffers and gates keep zero delay.
# This lets every flop see its edge before any flop output moves, whatever its clock depth.
FLOP_DELAY_NS = "0.01"

PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.M)
UDP_INSTANCE = re.compile(r"^(\s*)(altos_\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", re.M)

# Storage without delays or unknowns, for two-state simulators that take no UDP tables (Verilator).
# The kit's gates around each UDP are kept to preserve the cell function.
CYCLE_STORAGE = """module cell_model_dff (q, clk, d);
	output reg q;
	input clk, d;

	always @(posedge clk)
		q <= d;
endmodule

module cell_model_dff_sr (q, clk, d, s, r);
	output reg q;
	input clk, d, s, r;

	always @(posedge clk or posedge s or posedge r)
		if (r)
			q <= 1'b0;
		else if (s)
			q <= 1'b1;
		else
			q <= d;
endmodule

module cell_model_latch (q, enable, d);
	output reg q;
	input enable, d;

	always_latch
		if (enable)
			q = d;
endmodule"""

# Kit UDP to storage model, by the UDP's ports in order (None: not connected)
CYCLE_UDPS = {
    "altos_dff": ("cell_model_dff", ("q", None, "clk", "d", None)),
    "altos_dff_sr_0": ("cell_model_dff_sr", ("q", None, "clk", "d", "s", "r", None)),
    "altos_latch": ("cell_model_latch", ("q", None, "enable", "d")),
}
CYCLE_CHECKERS = ("altos_dff_err", "altos_dff_sr_err")


def kit_files():
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    empty = KIT_MODELS / "empty.v"
    if empty.exists():
        files.append(empty)
    return files


# Swap UDPs for storage models
def cycle_storage(name, body):
    count = 0

    def replace(match):
        nonlocal count
        indent, udp, arguments = match.groups()
        nets = [net.strip() for net in arguments.split(",")]
        if udp in CYCLE_CHECKERS:
            return f"{indent}assign {nets[0]} = 1'b0;"
        if udp not in CYCLE_UDPS:
            raise SystemExit(f"cell models: {name} uses {udp}, which has no storage model")
        model, ports = CYCLE_UDPS[udp]
        if len(nets) != len(ports):
            raise SystemExit(f"cell models: {name} connects {len(nets)} pins of {udp}")
        pins = ", ".join(f".{port}({net})" for port, net in zip(ports, nets) if port)
        count += 1
        return f"{indent}{model} storage_{count} ({pins});"

    return UDP_INSTANCE.sub(replace, body)


def adapt(name, body, cycle=False):
    # Drop timing checks
    body = SPECIFY.sub("", body)

    # Drive the delayed inputs
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]+);", body, re.M):
        inputs.update(name.strip() for name in declaration.split(","))

    def assign_delayed(match):
        indent = match.group(1)
        lines = []
        for name in (name.strip() for name in match.group(2).split(",")):
            source = name[len("delayed_"):]
            lines.append(f"{indent}wire {name} = {source};" if source in inputs else f"{indent}wire {name};")
        return "\n".join(lines)

    body = DELAYED.sub(assign_delayed, body)
    if cycle:
        return cycle_storage(name, body)

    # Delay flop outputs
    if re.search(r"\baltos_dff", body):
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(name.strip() for name in declaration.split(","))
        for output in outputs:
            body = re.sub(rf"^(\s*)(buf|not)\s*\(\s*{output}\s*,", rf"\1\2 #({FLOP_DELAY_NS}) ({output},", body, flags=re.M)
    return body


def build(out_path, cycle=False):
    primitives = {}
    modules = {}
    for path in kit_files():
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise SystemExit(f"cell models: no cell models found under {KIT_MODELS}")

    lines = ["// Cell models made at run time from the kit's behavioural models", "`timescale 1ns/1ps", ""]
    lines += [CYCLE_STORAGE] if cycle else list(primitives.values())
    count = 0
    for name, text in modules.items():
        body = adapt(name, text, cycle)

        # Copy each cell per flavour
        match = re.match(r"(.*_ASAP7_75t_)R$", name)
        if not match:
            lines.append(body)
            count += 1
            continue
        for flavour in FLAVOURS:
            lines.append(re.sub(rf"\b{name}\b", match.group(1) + flavour, body, count=1))
            count += 1
    out_path = pathlib.Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    out_path.write_text("\n\n".join(lines) + "\n")
    return count


# Read pin directions by cell
def cell_pins(model_path):
    pins = {}
    for match in MODULE.finditer(pathlib.Path(model_path).read_text()):
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match.group(0), re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        pins[match.group(1)] = directions
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models in every Vt flavour")
    parser.add_argument("out", help="Verilog file to write")
    parser.add_argument("--cycle", action="store_true",
                        help="without delays or UDP tables, for two-state simulation in Verilator")
    args = parser.parse_args()
    count = build(args.out, args.cycle)
    print(f"cell models: {count} cells written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
