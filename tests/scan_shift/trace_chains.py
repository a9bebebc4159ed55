#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(name):
    return name.replace("\\", "").strip()


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"^\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(",") if name.strip())
            match = re.match(r"^\s*output\s+(?:logic\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*,?\s*$", line)
            if module and match:
                outputs[module].add(match.group(1))
    return outputs


def read_netlist(path):
    instances = {}
    ports = {}
    text = path.read_text()
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        if statement:
            statement.append(line)
            if line.rstrip().endswith(");"):
                yield_instance(instances, " ".join(statement))
                statement = []
            continue
        match = PORT_DECLARATION.match(line)
        if match:
            ports[match.group(4)] = match.group(1)
            continue
        if line.lstrip().startswith("assign"):
            raise ValueError(f"{path}:{number}: assign statements are not traced")
        match = INSTANCE_START.match(line)
        if match and match.group(1) not in KEYWORDS:
            statement = [line]
            if line.rstrip().endswith(");"):
                yield_instance(instances, line)
                statement = []
    if statement:
        raise ValueError(f"{path}: unterminated instance at the end")
    return instances, ports


def yield_instance(instances, text):
    match = INSTANCE_START.match(text)
    master, name = match.group(1), clean(match.group(2))
    pins = {pin: clean(net) for pin, net in CONNECTION.findall(text)}
    instances[name] = (master, pins)


def read_chain_list(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(chains):
                raise ValueError(f"{path}:{number}: unparsed chain line")
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(clean(line))
        elif line.strip():
            raise ValueError(f"{path}:{number}: unparsed line")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops for {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True, help="chain list written by the stitching step")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--out", type=Path, required=True, help="chain lengths and inversions for the testbench")
    arguments = parser.parse_args()

    errors = []
    try:
        outputs = read_outputs(arguments.models)
        instances, ports = read_netlist(arguments.netlist)
        expected = read_chain_list(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if len(expected) != CHAINS:
        print(f"FAIL the chain list has {len(expected)} chains, not {CHAINS}")
        return 1
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if ports.get(port) != direction:
            errors.append(f"port {port} is not an {direction} of the netlist")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            print(f"FAIL no model for {master} ({name})")
            return 1
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                if net in drivers:
                    errors.append(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def back(net, limit=64):
        """follow buffers and inverters up from net; returns (start, inversions, error)"""
        inversions = 0
        for _ in range(limit):
            if net not in drivers:
                return ("port", net), inversions, None
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", name), inversions, None
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            else:
                return None, inversions, f"net {net} is driven by {master} {name}/{pin}"
        return None, inversions, f"no start within {limit} cells of {net}"

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    on_chain = set()
    summary = []
    print(f"{'chain':>5} {'clock':8} {'listed':>6} {'traced':>6} {'inv':>4}  result")
    for chain in expected:
        index = chain["index"]
        traced = []
        inversions = 0
        problem = None
        net = f"scan_out[{index}]"
        while True:
            start, count, problem = back(net)
            inversions += count
            if problem:
                break
            kind, name = start
            if kind == "port":
                if name != f"scan_in[{index}]":
                    problem = f"reaches {name} instead of scan_in[{index}]"
                break
            if name in traced:
                problem = f"loop at {name}"
                break
            traced.append(name)
            inversions += 1
            master, pins = instances[name]
            select, select_inversions, select_problem = back(pins.get("SE", ""))
            if select_problem or select != ("port", "scan_en") or select_inversions % 2:
                problem = f"{name}/SE is not driven by scan_en"
                break
            net = pins.get("SI", "")
        traced.reverse()
        on_chain.update(traced)
        result = "ok"
        if problem:
            result = problem
        elif traced != chain["flops"]:
            mismatch = next((i for i, (a, b) in enumerate(zip(traced, chain["flops"])) if a != b),
                            min(len(traced), len(chain["flops"])))
            result = f"differs from the list at position {mismatch}"
        if result != "ok":
            errors.append(f"chain {index}: {result}")
        print(f"{index:5d} {chain['clock']:8} {chain['length']:6d} {len(traced):6d} {inversions:4d}  {result}")
        summary.append({"index": index, "length": chain["length"], "traced": len(traced),
                        "inversion": (inversions - len(traced) + chain["length"]) % 2})

    stray = sorted(scan_flops - on_chain)
    if stray:
        errors.append(f"{len(stray)} scan flop(s) on no chain, first {stray[0]}")

    # lengths from the list and the traced inversion parity, for the simulation
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w") as memory:
        for chain in summary:
            memory.write(f"{chain['length']:04x} {chain['inversion']:x}\n")
    (arguments.out.with_suffix(".json")).write_text(json.dumps(summary, indent=1) + "\n")

    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1
    print(f"PASS {CHAINS} chains traced from scan_in to scan_out as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
