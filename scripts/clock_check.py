#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
INSERTION_PLAN = 320.0

# The rate mux's enable flops and the reset synchronizers sit on the clock ports by design,
# so a clock with this many sinks or fewer may hang directly on its port.
DIRECT_SINKS_ALLOWED = 10

FAMILIES = {"SEQ": "220123.lib", "INVBUF": "220122.lib.gz", "AO": "211120.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz"}
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
LIBRARY_CORNER = {"SS": "SS", "FF": "FF"}

# ports whose case analysis is taken off in the report session, by mode (see clock_report.tcl)
RELEASED_PORTS = {"scan_shift": ["scan_en"]}


def corner_libs(platform, corner):
    libs = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for family, release in FAMILIES.items():
            path = f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{flavor}_{corner}_nldm_{release}"
            if not os.path.isfile(path):
                raise FileNotFoundError(f"no Liberty file {path}")
            libs.append(path)
    # the SRAMs have a typical view only, used at both corners
    for macro in MACROS:
        libs.append(f"{platform}/lib/NLDM/{macro}.lib")
    return libs


def default_lefs(platform):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in MACROS]
    return lefs


def run_one(arguments, platform, mode, corner):
    log = arguments.out / f"{mode}_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "CLOCK_MODE": mode,
        "CLOCK_CORNER": corner,
        "CLOCK_DESIGN": str(arguments.design),
        "CLOCK_LEFS": " ".join(arguments.lef or default_lefs(platform)),
        "CLOCK_LIBS": " ".join(corner_libs(platform, LIBRARY_CORNER[corner])),
        "CLOCK_SDC": str(arguments.sdc_dir / f"{mode}.sdc"),
        "CLOCK_SPEF": str(arguments.spef.get(corner, "")) if arguments.spef else "",
        "CLOCK_RC": f"{platform}/setRC.tcl",
        "CLOCK_RELEASE": " ".join(RELEASED_PORTS.get(mode, [])),
    })
    command = [arguments.openroad, "-no_init", "-exit", "-threads", "1", str(arguments.script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return mode, corner, None, f"time-out after {arguments.timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return mode, corner, None, f"openroad exit {result.returncode}, see {log}"
    return mode, corner, result.stdout, None


def parse(mode, corner, text):
    rows = []
    end = None
    problems = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock_report":
            if len(fields) != 10 or fields[1:3] != [mode, corner]:
                problems.append(f"unparsed line: {line}")
                continue
            try:
                rows.append({
                    "clock": fields[3], "port": fields[4], "sinks": int(fields[5]), "direct": int(fields[6]),
                    "early_min": float(fields[7]), "late_min": float(fields[8]), "late_max": float(fields[9]),
                })
            except ValueError:
                problems.append(f"unparsed line: {line}")
        elif fields[0] == "clock_report_end":
            if len(fields) != 8:
                problems.append(f"unparsed line: {line}")
                continue
            end = {"parasitics": fields[3], "sinks": int(fields[4]), "unclocked": int(fields[5]),
                   "shared": int(fields[6]), "spares": int(fields[7])}
        elif fields[0].startswith("[ERROR") or fields[0] == "Error:":
            problems.append(line)
    if end is None:
        problems.append("no end line in the report")
    return rows, end, problems


def main():
    parser = argparse.ArgumentParser(description="clock skew and insertion delay at every flop and SRAM clock pin")
    parser.add_argument("design", type=Path, help="DEF or odb after clock tree synthesis")
    parser.add_argument("--lef", nargs="*", help="LEFs for a DEF (default: the platform's and the SRAMs')")
    parser.add_argument("--spef-ss", type=Path)
    parser.add_argument("--spef-ff", type=Path)
    parser.add_argument("--sdc-dir", type=Path, default=Path("constraints"))
    parser.add_argument("--modes", nargs="+", default=["rate_a", "rate_b", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    arguments.script = Path(__file__).resolve().parent / "clock_report.tcl"
    arguments.spef = {corner: path for corner, path in (("SS", arguments.spef_ss), ("FF", arguments.spef_ff)) if path}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    missing = [str(path) for path in [arguments.design] + list(arguments.spef.values()) if not path.is_file()]
    missing += [f"{arguments.sdc_dir}/{mode}.sdc" for mode in arguments.modes
                if not (arguments.sdc_dir / f"{mode}.sdc").is_file()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1
    arguments.out.mkdir(parents=True, exist_ok=True)

    jobs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    try:
        with ThreadPoolExecutor(max_workers=min(arguments.jobs, 2)) as pool:
            results = list(pool.map(lambda job: run_one(arguments, platform, *job), jobs))
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    print(f"{'mode':11} {'corner':6} {'clock':9} {'port':9} {'sinks':>6} {'direct':>6} "
          f"{'min ps':>7} {'max ps':>7} {'skew ps':>7}  verdict")
    for mode, corner, text, error in results:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            print(f"{mode:11} {corner:6} did not run: {error}")
            continue
        rows, end, problems = parse(mode, corner, text)
        for problem in problems:
            failures.append(f"{mode} {corner}: {problem}")
        if not rows:
            failures.append(f"{mode} {corner}: no clocked sinks found")
        for row in rows:
            skew = row["late_max"] - row["late_min"]
            verdict = []
            if row["direct"] and row["sinks"] > DIRECT_SINKS_ALLOWED:
                verdict.append("no tree built")
            if skew > SKEW_LIMIT:
                verdict.append(f"skew over {SKEW_LIMIT:.0f}")
            if row["late_max"] > INSERTION_LIMIT:
                verdict.append(f"insertion over {INSERTION_LIMIT:.0f}")
            elif row["late_max"] > INSERTION_PLAN:
                verdict.append(f"insertion over plan {INSERTION_PLAN:.0f} (not a miss)")
            misses = [item for item in verdict if "not a miss" not in item]
            for item in misses:
                failures.append(f"{mode} {corner} {row['clock']}: {item}")
            print(f"{mode:11} {corner:6} {row['clock']:9} {row['port']:9} {row['sinks']:6d} {row['direct']:6d} "
                  f"{row['early_min']:7.1f} {row['late_max']:7.1f} {skew:7.1f}  {'; '.join(verdict) or 'met'}")
        if end:
            if end["unclocked"]:
                failures.append(f"{mode} {corner}: {end['unclocked']} sink(s) with no clock arrival")
            if end["shared"]:
                failures.append(f"{mode} {corner}: {end['shared']} sink(s) reached by more than one clock")
            print(f"{mode:11} {corner:6} parasitics from {end['parasitics']}, {end['sinks']} sinks, "
                  f"{end['unclocked']} unclocked, {end['shared']} with several clocks, "
                  f"{end['spares']} spare flops with a tied clock set aside")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS skew at most {SKEW_LIMIT:.0f} ps and insertion at most {INSERTION_LIMIT:.0f} ps in every row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
