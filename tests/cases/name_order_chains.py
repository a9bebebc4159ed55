#!/usr/bin/env python3
# Generates the bad case for the chain order check: a copy of a placed DEF and
# its chains file in which each chain's flops are stitched again in
# instance-name order, with the same ports, flops and connectivity otherwise.
import argparse
import re
import sys
from pathlib import Path

FOLLOWED = ("BUF", "HB", "INV")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    return chains


def write_chains(path, chains):
    lines = []
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}")
        lines.extend(f"  {flop}" for flop in chain["flops"])
    Path(path).write_text("\n".join(lines) + "\n")


def read_nets(lines):
    masters = {}
    nets = {}
    section = None
    statement = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        words = stripped.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        statement.append(number)
        if not stripped.endswith(";"):
            continue
        text = " ".join(lines[index].strip() for index in statement)
        if section == "COMPONENTS":
            words = text.split()
            masters[words[1]] = words[2]
        else:
            match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)(.*)$", text)
            if not match:
                sys.exit(f"name_order_chains: cannot read net at line {statement[0] + 1}")
            terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            nets[match.group(1)] = {"lines": list(statement), "terms": terms, "rest": match.group(3)}
        statement = []
    return masters, nets


def restitch(def_lines, old_chains, new_chains):
    masters, nets = read_nets(def_lines)
    net_of = {term: name for name, net in nets.items() for term in net["terms"]}

    # Each chain keeps its own head net after scan_in and its own tail cell
    # before scan_out, found through any buffers that repair put there.
    removed = []
    added = []
    for old, new in zip(old_chains, new_chains):
        index = old["index"]
        head = net_of.get((old["flops"][0], "SI"))
        if head is None:
            sys.exit(f"name_order_chains: chain {index} has no scan input net")
        tail = ("PIN", f"scan_out[{index}]")
        net = net_of.get(tail)
        if net is None:
            sys.exit(f"name_order_chains: scan_out[{index}] has no net")
        for _ in range(64):
            drivers = [inst for inst, pin in nets[net]["terms"]
                       if pin == "Y" and masters.get(inst, "").startswith(FOLLOWED)]
            if not drivers or (drivers[0], "A") not in net_of:
                break
            tail = (drivers[0], "A")
            net = net_of[tail]
        # A link that the new order keeps stays as it was, buffers included.
        kept = set(zip([None] + old["flops"], old["flops"] + [None]))
        previous = head
        for before, flop in zip([None] + new["flops"], new["flops"] + [None]):
            if (before, flop) not in kept:
                term = tail if flop is None else (flop, "SI")
                removed.append((net if flop is None else net_of[term], term))
                added.append((previous, term))
            if flop is not None:
                previous = net_of.get((flop, "QN"))
                if previous is None:
                    sys.exit(f"name_order_chains: {flop} has no QN net")

    for name, term in removed:
        nets[name]["terms"].remove(term)
    for name, term in added:
        nets[name]["terms"].append(term)
    changed = {name for name, _ in removed + added}

    output = list(def_lines)
    for name in changed:
        net = nets[name]
        terms = "".join(f" ( {inst} {pin} )" for inst, pin in net["terms"])
        output[net["lines"][0]] = f"    - {name}{terms}{net['rest']}\n"
        for number in net["lines"][1:]:
            output[number] = ""
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_chains = read_chains(args.chains)
    new_chains = [dict(chain, flops=sorted(chain["flops"])) for chain in old_chains]
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    output = restitch(lines, old_chains, new_chains)

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / Path(args.def_file).name).write_text("".join(output))
    write_chains(folder / Path(args.chains).name, new_chains)


if __name__ == "__main__":
    main()
