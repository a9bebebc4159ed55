#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("logs", type=Path)
parser.add_argument("--grade", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--steps", nargs="+", type=int, required=True)
parser.add_argument("--expect-pulse", action="store_true")
parser.add_argument("--out", type=Path)
args = parser.parse_args()

phases_pattern = re.compile(r"^PHASES (\w+) (\d+) (\w+): steady high (\d+) low (\d+) exchange high (\d+) low (\d+) edges (\d+)")
pulse_pattern = re.compile(r"^SWITCH PULSE \w+ \d+: (.+) phase of (\d+) ps")
run_pattern = re.compile(r"^RUN \w+: partials (\d+) .* summaries (\d+) ")
verdict_pattern = re.compile(r"^RATE SWITCH LAYOUT (PASS|FAIL) ")
grade_pattern = re.compile(r"^GRADE \w+ \d+: clk_a period ([\d.]+) ps, shortest phase allowed (\d+) ps")

header = ["corner", "phase (ps)", "mux high", "mux low", "leaf high", "leaf low", "switch pulse (ps)", "summaries",
          "other errors", "result"]
rows = []
failures = []
pulses = {corner: 0 for corner in args.corners}
any_pulse = {corner: [] for corner in args.corners}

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
        bench_grade = None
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
            elif match := grade_pattern.match(line):
                bench_grade = (float(match.group(1)), int(match.group(2)))
            elif line.startswith("ERROR") and "phases under" not in line:
                errors += 1
        if verdict is None or set(shortest) != {"mux_output", "leaf_clock"}:
            result = "no verdict"
        elif bench_grade is None or abs(bench_grade[0] - args.period) > 0.05 or bench_grade[1] != args.limit:
            result = f"ran at {bench_grade[0]} ps and {bench_grade[1]} ps" if bench_grade else "no grade line"
        elif verdict == "PASS" and exit_code == 0:
            result = "pass"
        elif verdict == "FAIL" and exit_code != 0:
            result = "fail"
        else:
            result = f"{verdict.lower()} with exit {exit_code}"
        under = [f"{probe} {level} {width} ps" for probe, widths in shortest.items()
                 for level, width in zip(("high", "low"), widths) if width < args.limit]
        if result != "pass":
            reason = ", ".join(under) if under and result == "fail" else result
            if errors:
                reason += f", {errors} other errors"
            failures.append(f"FAIL {corner} phase {step} ps: {reason}")
        if pulse:
            any_pulse[corner].append(min(pulse))
        if pulse and min(pulse) < args.limit and result == "fail":
            pulses[corner] += 1
        mux = shortest.get("mux_output", ("-", "-"))
        leaf = shortest.get("leaf_clock", ("-", "-"))
        rows.append([corner, str(step), str(mux[0]), str(mux[1]), str(leaf[0]), str(leaf[1]),
                     str(min(pulse)) if pulse else "none", summaries, str(errors), result])

widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
table = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows)

summary = [f"grade {args.grade}: clk_a period {args.period:g} ps, shortest phase allowed {args.limit} ps, "
           f"{len(args.steps)} steps a corner"]
for corner in args.corners:
    corner_rows = [row for row in rows if row[0] == corner and row[2] != "-"]
    if corner_rows:
        summary.append(f"grade {args.grade} {corner}: shortest mux output high {min(int(row[2]) for row in corner_rows)} ps, "
                       f"low {min(int(row[3]) for row in corner_rows)} ps, leaf high {min(int(row[4]) for row in corner_rows)} ps, "
                       f"low {min(int(row[5]) for row in corner_rows)} ps, "
                       f"switch pulses at {len(any_pulse[corner])} of {len(args.steps)} steps"
                       f"{f' (shortest {min(any_pulse[corner])} ps)' if any_pulse[corner] else ''}, "
                       f"{sum(row[-1] != 'pass' for row in rows if row[0] == corner)} steps failing")
    else:
        summary.append(f"grade {args.grade} {corner}: no step gave figures")

if args.expect_pulse:
    crashed = [row for row in rows if row[-1] not in ("pass", "fail")]
    survived = [corner for corner in args.corners if pulses[corner] == 0]
    problems = [f"FAIL {row[0]} phase {row[1]} ps: {row[-1]}" for row in crashed]
    problems += [f"FAIL {corner}: the mutant made no switch pulse under {args.limit} ps at any phase step"
                 for corner in survived]
    verdict = (f"grade {args.grade}: the mutant fails as expected, with a switch pulse at every corner" if not problems
               else f"grade {args.grade}: FAIL, the mutant did not fail as expected")
else:
    problems = failures
    verdict = f"grade {args.grade}: pass" if not problems else f"grade {args.grade}: FAIL, {len(problems)} of {len(rows)} runs"

report = [table, ""] + summary + problems + [verdict]
if args.out:
    args.out.write_text("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if problems else 0)
