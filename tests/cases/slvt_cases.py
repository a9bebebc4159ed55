#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_slvt.py"

# master and count; 26 of 100 logic cells are SLVT
OVER_LIMIT = """
INVx1_ASAP7_75t_SL 20
NAND2xp5_ASAP7_75t_SL 6
NAND2xp5_ASAP7_75t_R 50
DFFHQNx1_ASAP7_75t_L 24
TAPCELL_ASAP7_75t_R 40
fakeregfile_64x64 1
"""

# 25 of 100, on the limit; the SLVT taps do not count
AT_LIMIT = """
INVx1_ASAP7_75t_SL 25
NAND2xp5_ASAP7_75t_R 51
DFFHQNx1_ASAP7_75t_L 24
TAPCELL_ASAP7_75t_SL 40
"""


def cells(text):
    for line in text.strip().splitlines():
        master, count = line.split()
        for index in range(int(count)):
            yield master, f"u_{master.split('_')[0].lower()}_{index}"


def write_verilog(path, text):
    lines = ["module slvt_case (input a, output y);", "  wire n;"]
    for master, name in cells(text):
        lines.append(f"  {master} {name} (.A(a), .Y(n));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_def(path, text, declared_extra=0):
    components = list(cells(text))
    lines = ["VERSION 5.8 ;", "DESIGN slvt_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components) + declared_extra} ;"]
    for master, name in components:
        lines.append(f"- {name} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/checks/slvt_cases")
    folder.mkdir(parents=True, exist_ok=True)

    write_verilog(folder / "over_limit.v", OVER_LIMIT)
    write_def(folder / "over_limit.def", OVER_LIMIT)
    write_verilog(folder / "at_limit.v", AT_LIMIT)
    write_def(folder / "short_count.def", AT_LIMIT, declared_extra=3)
    (folder / "no_cells.v").write_text("module slvt_case (input a);\nendmodule\n")
    (folder / "split_line.v").write_text(
        "module slvt_case (input a, output y);\n  INVx1_ASAP7_75t_SL\n    u_inv (.A(a), .Y(y));\nendmodule\n")

    expected = [
        ("over_limit.v", 1),
        ("over_limit.def", 1),
        ("at_limit.v", 0),
        ("short_count.def", 1),
        ("no_cells.v", 1),
        ("split_line.v", 1),
        ("missing.v", 1),
    ]
    misses = 0
    print(f"{'case':18} {'expected':>8} {'got':>4}")
    for name, want in expected:
        code, output = run(folder / name)
        got = 0 if code == 0 else 1
        print(f"{name:18} {'fail' if want else 'pass':>8} {'fail' if got else 'pass':>4}  {output.strip().splitlines()[-1]}")
        if got != want:
            misses += 1
    if misses:
        print(f"FAIL {misses} case(s) gave the wrong verdict")
        return 1
    print("PASS every case gave the expected verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
