#!/usr/bin/env python3
# usage: netlist_fault.py NETLIST FAULT OUT
# Writes a copy of a flat netlist with one hand-made fault of the clock switch or the host guard.

import re
import sys

# fault: instance name prefix, pin, and a constant or the net of another instance's pin
FAULTS = {
    # loss detector's kill input never reaches the vid leg
    "kill": ("u_clocks.u_switch.u_vid_nand.u_cell", "B", "1'b1"),
    # the vid leg's block cleared by a core reset, as the kill is
    "block_reset": ("u_clocks.u_loss.vid_block$", "RESET_B", ("u_clocks.u_loss.vid_kill$", "RESET_B")),
    # vid leg requested by vid_hold alone
    "vid_request": ("u_clocks.u_switch.vid_rate_meta$", "D", "1'b0"),
    # host_ready cleared by the core reset alone, not by a clk_vid loss
    "host_guard": ("u_input.host_ready$", "RESET_B", ("u_input.rb_ready$", "RESET_B")),
}


def instance(text, prefix):
    # a flop without a reset has a tie cell named after it, which is left out
    pattern = re.compile(r"(\S+)\s+\\" + re.escape(prefix) + r"\S*\s+\((.*?)\);", re.S)
    found = [match for match in pattern.finditer(text) if not match.group(1).startswith("sg13g2_tie")]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {prefix}* in the netlist")
    return found[0]


def connection(pin):
    return re.compile(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]*)\s*\)")


def main():
    netlist, fault, out = sys.argv[1:4]
    if fault not in FAULTS:
        sys.exit(f"unknown fault {fault}, one of {' '.join(FAULTS)}")
    prefix, pin, source = FAULTS[fault]
    text = open(netlist).read()

    if isinstance(source, tuple):
        other = instance(text, source[0])
        net = connection(source[1]).search(other.group(2))
        if not net:
            sys.exit(f"{source[0]}* has no pin {source[1]}")
        source = net.group(1).strip()
        if source.startswith("\\"):
            source += " "

    target = instance(text, prefix)
    body, count = connection(pin).subn(lambda match: f".{pin}({source})", target.group(2))
    if count != 1:
        sys.exit(f"{prefix}* has no pin {pin}")
    print(f"{fault}: {prefix}* pin {pin} now connects to {source.strip()}")
    with open(out, "w") as stream:
        stream.write(text[:target.start(2)] + body + text[target.end(2):])


if __name__ == "__main__":
    main()
