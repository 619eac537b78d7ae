#!/usr/bin/env python3
# usage: bypass_flop.py NETLIST CHAIN_LIST CHAIN POSITION OUTPUT
# position counts from 1 at scan_in

import re
import sys


def chain_flops(path, wanted):
    flops = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            if flops is not None:
                break
            if int(words[1]) == wanted:
                flops = []
        elif flops is not None and words:
            flops.append(words[0])
    if not flops:
        sys.exit(f"chain {wanted} not found in {path}")
    return flops


def instance_span(text, name):
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit(f"{name} not found in the netlist")
    return match.start(), match.end()


def main():
    netlist, chain_list, chain, position, output = sys.argv[1:]
    flops = chain_flops(chain_list, int(chain))
    position = int(position)
    if not 1 <= position < len(flops):
        sys.exit(f"chain {chain} has {len(flops)} flops, position {position} cannot be left out")
    text = open(netlist).read()

    start, end = instance_span(text, flops[position - 1])
    scan_input = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1)

    start, end = instance_span(text, flops[position])
    body, count = re.subn(r"\.SCD\([^()]*\)", lambda _: f".SCD({scan_input})", text[start:end])
    if count != 1:
        sys.exit(f"{flops[position]} has no single SCD pin")
    open(output, "w").write(text[:start] + body + text[end:])
    print(f"chain {chain}: {flops[position - 1]} left out, {flops[position]} now shifts from {scan_input.strip()}")


if __name__ == "__main__":
    main()
