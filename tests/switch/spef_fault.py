#!/usr/bin/env python3
# usage: spef_fault.py SPEF NETLIST PIN PF OUT
# Writes a copy of the extracted parasitics with PF more on the net at one pin (D or CLK) of the
# running CRC register's bit 0, a hand-made fault on the CRC loop or on a leaf of the clk_core tree.

import re
import sys

REGISTER = "u_tile_crc.crc[0]$"


def pin_net(netlist, pin):
    text = open(netlist).read()
    found = re.findall(r"\\" + re.escape(REGISTER) + r"\S*\s+\((.*?)\);", text, re.S)
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {REGISTER}* in {netlist}")
    net = re.search(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]*)\s*\)", found[0])
    if not net:
        sys.exit(f"{REGISTER}* has no pin {pin}")
    return net.group(1).strip()


def main():
    spef, netlist, pin, extra, out = sys.argv[1:6]
    extra = float(extra)
    net = pin_net(netlist, pin)
    index = None
    state = "map"
    changed = 0
    with open(spef) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if state == "map" and len(words) == 2 and words[1] == net and words[0].startswith("*"):
                index = words[0]
            elif words[:2] == ["*D_NET", index] and index is not None:
                line = f"*D_NET {index} {float(words[2]) + extra:g}\n"
                state = "net"
                changed += 1
            elif state == "net" and words[:1] == ["*CAP"]:
                state = "cap"
            elif state == "cap" and len(words) == 3:
                line = f"{words[0]} {words[1]} {float(words[2]) + extra:g}\n"
                state = "done"
                changed += 1
            target.write(line)
    if changed != 2:
        sys.exit(f"net {net} at {REGISTER}* {pin} not found in {spef}")
    print(f"{net}: {extra} pF added to the net at {REGISTER}* {pin}")


if __name__ == "__main__":
    main()
