"""Adds the patch's routing to the patched DEF."""
import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, body, entries, order


def routing(entry):
    match = re.search(r"\+ ROUTED ", entry)
    if not match:
        return None
    return entry[match.start():].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--route-list", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = {}
    for line in open(args.route_list):
        words = line.split()
        if len(words) < 2 or words[1] not in ("full", "branch"):
            sys.exit(f"splice: unread line in the route list: {line.rstrip()}")
        modes[words[0].strip("{}")] = words[1]

    patched = open(args.patched).read()
    start, end, body, entries, order = net_entries(patched)
    routed_entries = net_entries(open(args.routed).read())[3]

    for name, mode in modes.items():
        if name not in entries:
            sys.exit(f"splice: {name} is not in the patched DEF")
        new = routing(routed_entries.get(name, ""))
        if new is None:
            sys.exit(f"splice: {name} has no routing in the routed DEF")
        entry = entries[name]
        old = routing(entry)
        head = entry.rstrip().rstrip(";").rstrip()
        if mode == "full":
            if old is not None:
                sys.exit(f"splice: {name} is to be routed whole but still has wires")
            entries[name] = f"{head}\n      {new} ;\n"
        else:
            if old is None:
                sys.exit(f"splice: the branch net {name} has lost its wires")
            entries[name] = f"{head}\n      NEW {new[len('+ ROUTED '):]} ;\n"

    new_body = "".join(entries[name] if entries[name].endswith("\n") else entries[name] + "\n" for name in order)
    head_line_end = patched.index("\n", start + 1) + 1
    out = patched[:head_line_end] + new_body + patched[end + 1:]
    open(args.out, "w").write(out)
    print(f"splice: {sum(1 for m in modes.values() if m == 'full')} nets routed whole, "
          f"{sum(1 for m in modes.values() if m == 'branch')} branches added")


if __name__ == "__main__":
    main()
