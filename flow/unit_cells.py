#!/usr/bin/env python3
import re
import sys
from collections import Counter

# units and their estimates, by instance path
UNITS = [
    ("die_ingress", r"g_port\[\d+\]\.u_ingress\.", 12000),
    ("partial_xbar", r"u_xbar\.", 2500),
    ("dirty_buffer", r"u_dirty\.", 3500),
    ("record_bank", r"g_bank\[\d+\]\.u_bank\.", 9500),
    ("egress_arbiter, egress_fifo", r"u_(arbiter|fifo)\.", 3500),
    ("config_regs", r"u_regs\.", 2000),
    ("clock_rate_mux", r"u_rate_mux\.", 100),
]

MACROS = {"fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"}

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(")
counts = Counter()
registers = Counter()
skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
for line in open(sys.argv[1]):
    match = instance.match(line)
    if not match or match.group(1) in skip or match.group(1) in MACROS:
        continue
    master, name = match.groups()
    unit = "other"
    for label, pattern, _ in UNITS:
        if re.match(pattern, name):
            unit = label
            break
    counts[unit] += 1
    if master.startswith(("DFF", "SDF")):
        registers[unit] += 1

print(f"{'unit':30} {'cells':>8} {'registers':>10} {'estimate':>9}")
for label, _, plan in UNITS + [("other", None, 0)]:
    print(f"{label:30} {counts[label]:8d} {registers[label]:10d} {plan:9d}")
print(f"{'synthesis total':30} {sum(counts.values()):8d} {sum(registers.values()):10d} {33100:9d}")
