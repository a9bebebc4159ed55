#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The leaf is the clock pin of the rate sequencer's sel_b register, the clk_core
# sink that launches the exchange.
MUX_OUTPUT = ("u_rate_mux.u_or", "Y")
LEAF = ("u_rate_seq.sel_b$", "CLK")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()

text = args.netlist.read_text()
instances = re.findall(r"^\s*(\w+)\s+\\(\S+)\s+\(", text, flags=re.M)


def find(prefix, exact):
    names = [(cell, name) for cell, name in instances if (name == prefix if exact else name.startswith(prefix))]
    if len(names) != 1:
        sys.exit(f"FAIL {len(names)} instances named {prefix} in {args.netlist}")
    return names[0]


mux_cell, mux_name = find(MUX_OUTPUT[0], True)
leaf_cell, leaf_name = find(LEAF[0], False)
args.out.write_text(
    f"`define RATE_MUX_OUTPUT dut.\\{mux_name} .{MUX_OUTPUT[1]}\n"
    f"`define RATE_LEAF_CLOCK dut.\\{leaf_name} .{LEAF[1]}\n"
)
print(f"mux output {mux_name}/{MUX_OUTPUT[1]} ({mux_cell}), leaf {leaf_name}/{LEAF[1]} ({leaf_cell})")
