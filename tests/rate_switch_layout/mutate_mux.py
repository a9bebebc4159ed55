#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()

text = args.netlist.read_text()
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", flags=re.M | re.S)
instances = [(match.group(2).lstrip("\\"), match) for match in instance_pattern.finditer(text)]


def pins(match):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))


def register(prefix):
    found = [(name, match) for name, match in instances if name.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"FAIL {len(found)} registers named {prefix}* in {args.netlist}")
    return found[0]


a_meta_name, a_meta = register("u_rate_mux.a_meta$")
b_on_name, b_on = register("u_rate_mux.b_on$")
d_net = pins(a_meta).get("D")
b_on_inverted = pins(b_on).get("QN")
if d_net is None or b_on_inverted is None:
    sys.exit(f"FAIL {a_meta_name} has no D pin or {b_on_name} no QN pin")

drivers = [(name, match) for name, match in instances
           if any(net == d_net for pin, net in pins(match).items() if pin in ("Y", "Z", "O"))]
if len(drivers) != 1:
    sys.exit(f"FAIL {len(drivers)} drivers of {d_net}")
driver_name, driver = drivers[0]
inputs = [pin for pin, net in pins(driver).items() if net == b_on_inverted]
if len(inputs) != 1:
    sys.exit(f"FAIL {driver_name} ({driver.group(1)}) takes {b_on_inverted} on {len(inputs)} pins, not one")

# The interlock is the !b_on term of the rate A enable. Tying that input to 1,
# its value while clk_b is gated off, is the netlist form of the RTL mutant.
block = driver.group(0)
edited = block.replace(f".{inputs[0]}({b_on_inverted})", f".{inputs[0]}(1'b1)")
args.out.write_text(text[:driver.start()] + edited + text[driver.end():])
print(f"interlock removed: {driver_name} ({driver.group(1)}) pin {inputs[0]} tied to 1 in place of {b_on_inverted} "
      f"from {b_on_name}/QN")
