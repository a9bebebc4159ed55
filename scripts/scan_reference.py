#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
DECLARATION = re.compile(r"^\s*(?:input|output|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
REGISTER_OUTPUT = re.compile(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)")
TIE = re.compile(r"^\s*assign\s+scan_out\s*=\s*\d+'[hbd][0-9a-fA-F_]+\s*;\s*$")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
CELL = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(|\S+\s*\()")


def fail(message):
    sys.exit(f"scan_reference: {message}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4 or int(fields[1]) != len(chains):
                    fail(f"{path}:{number}: chain header out of order: {line.strip()}")
                chains.append({"length": int(fields[3]), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        fail(f"{path}: no chain")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return [chain["flops"][-1] for chain in chains]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


# a flop of the netlist is named after its register bit, with a cell ending
def register_bit(instance, widths, registers):
    name = SUFFIX.sub("", instance.replace("\\[", "[").replace("\\]", "]"))
    match = BIT.match(name)
    if match and match.group(1) in widths and widths[match.group(1)] != (0, 0):
        wire, bit = match.group(1), int(match.group(2))
        low, high = sorted(widths[wire])
        if not low <= bit <= high:
            fail(f"{instance}: bit {bit} lies outside {wire} [{high}:{low}]")
        text = f"{verilog_name(wire)}[{bit}]"
    elif name in widths and widths[name] == (0, 0):
        wire, bit = name, 0
        text = verilog_name(wire)
    else:
        fail(f"{instance}: no wire of the reference is named like it")
    if not any(low <= bit <= high for low, high in registers.get(wire, [])):
        fail(f"{instance}: {text.strip()} is not the output of a register in the reference")
    return text


def main():
    parser = argparse.ArgumentParser(description="drive the reference's scan outputs from the chain list")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tails = read_chains(args.chains)
    with open(args.reference) as handle:
        lines = handle.readlines()

    widths = {}
    registers = {}
    ties = []
    cell_type = ""
    for number, line in enumerate(lines):
        cell = CELL.match(line)
        if cell:
            cell_type = plain_name(cell.group(1))
        declaration = DECLARATION.match(line)
        if declaration:
            high, low, name = declaration.groups()
            widths[plain_name(name)] = (int(high), int(low)) if high is not None else (0, 0)
        if cell_type.startswith("$") and "dff" in cell_type:
            for name, high, low in REGISTER_OUTPUT.findall(line):
                name = plain_name(name)
                if name not in widths:
                    fail(f"{args.reference}:{number + 1}: register output {name} is not declared")
                if high == "":
                    span = sorted(widths[name])
                else:
                    span = sorted((int(high), int(low if low != "" else high)))
                registers.setdefault(name, []).append(tuple(span))
        if TIE.match(line):
            ties.append(number)

    if widths.get("scan_out") != (len(tails) - 1, 0):
        fail(f"{args.reference}: scan_out is not an output of {len(tails)} bits")
    if len(ties) != 1:
        fail(f"{args.reference}: {len(ties)} constant assignments of scan_out, not one")

    # The source ties scan_out low and the chains are stitched after placement.
    # Each port shows the complement of its chain's last register, because QN
    # is the only output of the scan flops.
    bits = [register_bit(tail, widths, registers) for tail in tails]
    width = len(bits)
    inverter = [
        "  \\$not  #(\n",
        "    .A_SIGNED(32'd0),\n",
        f"    .A_WIDTH(32'd{width}),\n",
        f"    .Y_WIDTH(32'd{width})\n",
        "  ) \\scan_out_from_chains  (\n",
        f"    .A({{ {', '.join(reversed(bits))} }}),\n",
        "    .Y(scan_out)\n",
        "  );\n",
    ]
    lines[ties[0]:ties[0] + 1] = inverter
    if lines and lines[0].startswith("/*"):
        lines.insert(1, f"/* scan outputs from {args.chains} by scripts/scan_reference.py */\n")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    for index, tail in enumerate(tails):
        print(f"scan_out[{index}] = ~{bits[index].strip()}   ({tail})")


if __name__ == "__main__":
    main()
