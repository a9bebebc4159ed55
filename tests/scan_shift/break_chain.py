#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Moves the SI pin of one flop to the SI net of the flop before it, so that chain 5 skips one flop.
netlist, chains, output = (Path(name) for name in sys.argv[1:4])
CHAIN = 5
POSITION = 100

flops = []
current = None
for line in chains.read_text().splitlines():
    if line.startswith("chain "):
        current = int(line.split()[1])
    elif current == CHAIN:
        flops.append(line.strip().replace("\\", ""))
victim, previous = flops[POSITION], flops[POSITION - 1]

text = netlist.read_text()


def block(name):
    match = re.search(r"^ \w+ \\?" + re.escape(name) + r"\s+\(.*?\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"no instance {name} in {netlist}")
    return match


previous_si = re.search(r"\.SI\(([^()]*)\)", block(previous).group(0)).group(1)
victim_block = block(victim)
moved = re.sub(r"\.SI\([^()]*\)", f".SI({previous_si})", victim_block.group(0))
output.write_text(text[:victim_block.start()] + moved + text[victim_block.end():])
print(f"{victim}/SI moved to {previous_si}, skipping {previous}")
