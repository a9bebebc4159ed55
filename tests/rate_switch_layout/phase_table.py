#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MIN_PHASE_PS = 500

parser = argparse.ArgumentParser()
parser.add_argument("logs", type=Path)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--steps", nargs="+", type=int, required=True)
parser.add_argument("--expect-pulse", action="store_true")
parser.add_argument("--out", type=Path)
args = parser.parse_args()

phases_pattern = re.compile(r"^PHASES (\w+) (\d+) (\w+): steady high (\d+) low (\d+) exchange high (\d+) low (\d+) edges (\d+)")
pulse_pattern = re.compile(r"^SWITCH PULSE \w+ \d+: (.+) phase of (\d+) ps")
run_pattern = re.compile(r"^RUN \w+: partials (\d+) .* summaries (\d+) ")
verdict_pattern = re.compile(r"^RATE SWITCH LAYOUT (PASS|FAIL) ")

header = ["corner", "phase (ps)", "mux high", "mux low", "leaf high", "leaf low", "switch pulse (ps)", "summaries",
          "other errors", "result"]
rows = []
failures = []
pulses = {corner: 0 for corner in args.corners}

for corner in args.corners:
    for step in args.steps:
        log = args.logs / f"{corner}_{step}.log"
        code = args.logs / f"{corner}_{step}.rc"
        if not log.exists() or not code.exists():
            failures.append(f"FAIL {corner} phase {step} ps: no log")
            rows.append([corner, str(step)] + ["-"] * 7 + ["no log"])
            continue
        lines = log.read_text(errors="replace").splitlines()
        exit_code = int(code.read_text().strip() or "-1")
        shortest = {}
        pulse = []
        summaries = "-"
        verdict = None
        errors = 0
        for line in lines:
            if match := phases_pattern.match(line):
                probe = match.group(3)
                shortest[probe] = (min(int(match.group(4)), int(match.group(6))), min(int(match.group(5)), int(match.group(7))))
            elif match := pulse_pattern.match(line):
                pulse.append(int(match.group(2)))
            elif match := run_pattern.match(line):
                summaries = match.group(2)
            elif match := verdict_pattern.match(line):
                verdict = match.group(1)
            elif line.startswith("ERROR") and "phases under" not in line:
                errors += 1
        if verdict is None or set(shortest) != {"mux_output", "leaf_clock"}:
            result = "no verdict"
        elif verdict == "PASS" and exit_code == 0:
            result = "pass"
        elif verdict == "FAIL" and exit_code != 0:
            result = "fail"
        else:
            result = f"{verdict.lower()} with exit {exit_code}"
        under = [f"{probe} {level} {width} ps" for probe, widths in shortest.items()
                 for level, width in zip(("high", "low"), widths) if width < MIN_PHASE_PS]
        if result != "pass":
            reason = ", ".join(under) if under else result
            if errors:
                reason += f", {errors} other errors"
            failures.append(f"FAIL {corner} phase {step} ps: {reason}")
        if pulse and min(pulse) < MIN_PHASE_PS and result == "fail":
            pulses[corner] += 1
        mux = shortest.get("mux_output", ("-", "-"))
        leaf = shortest.get("leaf_clock", ("-", "-"))
        rows.append([corner, str(step), str(mux[0]), str(mux[1]), str(leaf[0]), str(leaf[1]),
                     str(min(pulse)) if pulse else "none", summaries, str(errors), result])

widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
table = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)
if args.out:
    args.out.write_text(table + "\n")
print(table)

for corner in args.corners:
    corner_rows = [row for row in rows if row[0] == corner and row[2] != "-"]
    if corner_rows:
        print(f"{corner}: shortest mux output high {min(int(row[2]) for row in corner_rows)} ps, "
              f"low {min(int(row[3]) for row in corner_rows)} ps, leaf high {min(int(row[4]) for row in corner_rows)} ps, "
              f"low {min(int(row[5]) for row in corner_rows)} ps, {pulses[corner]} of {len(args.steps)} steps with a switch pulse")

if args.expect_pulse:
    crashed = [row for row in rows if row[-1] not in ("pass", "fail")]
    survived = [corner for corner in args.corners if pulses[corner] == 0]
    for row in crashed:
        print(f"FAIL {row[0]} phase {row[1]} ps: {row[-1]}")
    for corner in survived:
        print(f"FAIL {corner}: the mutant made no switch pulse under {MIN_PHASE_PS} ps at any phase step")
    sys.exit(1 if crashed or survived else 0)

for line in failures:
    print(line)
sys.exit(1 if failures else 0)
