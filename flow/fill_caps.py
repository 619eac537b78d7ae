"""Capacitance that the metal fill adds to each net: two SPEF files of the same layout,
extracted without and with the fill, compared net by net on their total capacitance.

Prints the number of nets compared, the added capacitance over all nets, the share of
nets by added fraction, and the nets with the largest added capacitance, absolute and
relative. Fails if the files don't hold the same signal nets or a D_NET line can't be read.

Usage: fill_caps.py WITHOUT.spef WITH.spef
"""
import re
import sys


def read_caps(path):
    names, caps, unit = {}, {}, None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) != 3:
                    raise SystemExit(f"{path}: can't read {line.strip()}")
                name = names.get(words[1], words[1])
                caps[name] = float(words[2])
            elif section == "map" and line.startswith("*"):
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if not match:
                    if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                        section = None
                        continue
                    raise SystemExit(f"{path}: can't read name map line {line.strip()}")
                names[match.group(1)] = match.group(2)
    if unit is None or not caps:
        raise SystemExit(f"{path}: no capacitance unit or no nets")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base = read_caps(sys.argv[1])
    fill = read_caps(sys.argv[2])
    if set(base) != set(fill):
        raise SystemExit(f"nets differ: {len(set(base) ^ set(fill))} in one file only")
    added = {name: fill[name] - base[name] for name in base}
    total_base = sum(base.values())
    total_added = sum(added.values())
    print(f"fill_caps: {len(base)} nets, {total_base / 1e3:.1f} pF without fill, "
          f"{total_added / 1e3:.1f} pF added by the fill ({100 * total_added / total_base:.2f}%)")
    fractions = sorted(added[name] / base[name] if base[name] > 0 else 0.0 for name in base)
    count = len(fractions)
    for bound in (0.0, 0.02, 0.05, 0.08, 0.12, 0.20, 0.30):
        over = sum(1 for value in fractions if value > bound)
        print(f"fill_caps: nets with more than {100 * bound:.0f}% added: {over} ({100 * over / count:.2f}%)")
    print(f"fill_caps: median added fraction {100 * fractions[count // 2]:.2f}%, "
          f"99th percentile {100 * fractions[int(0.99 * count)]:.2f}%, largest {100 * fractions[-1]:.2f}%")
    print("fill_caps: largest added capacitance (fF): net, without, added, fraction")
    for name in sorted(added, key=added.get, reverse=True)[:10]:
        print(f"  {name} {base[name]:.1f} {added[name]:.1f} {100 * added[name] / base[name]:.1f}%")
    print("fill_caps: largest added fraction among nets of 10 fF or more: net, without, added, fraction")
    large = [name for name in base if base[name] >= 10.0]
    for name in sorted(large, key=lambda n: added[n] / base[n], reverse=True)[:10]:
        print(f"  {name} {base[name]:.1f} {added[name]:.1f} {100 * added[name] / base[name]:.1f}%")
    negative = [name for name in added if added[name] < -1e-3]
    print(f"fill_caps: nets whose capacitance fell with the fill: {len(negative)}")


if __name__ == "__main__":
    main()
