import fnmatch
import os
import re
import sys

DESIGN = "kilrush_prc"


def pending_keys(path):
    keys = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_check.py FLOW_FOLDER PENDING")
    folder, pending = sys.argv[1:]
    keys = pending_keys(pending)
    failures = 0

    def judge(key, passed, figure):
        nonlocal failures
        if passed:
            state = "PASS"
        elif listed(key, keys):
            state = "OPEN"
        else:
            state = "FAIL"
            failures += 1
        print(f"{state:4} {key:45} {figure}")

    # router violations, by rule and layer as sign-off names them
    drc = os.path.join(folder, "route", "drc.rpt")
    if not os.path.isfile(drc):
        sys.exit(f"route check: cannot read {drc}")
    rules = {}
    rule = None
    with open(drc) as stream:
        for line in stream:
            found = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
            if found:
                rule = found.group(1).replace(" ", "_")
                continue
            found = re.search(r"on Layer\s+(\S+)", line)
            if found and rule:
                item = f"rules/{rule}/{found.group(1)}"
                rules[item] = rules.get(item, 0) + 1
                rule = None
    if rule is not None:
        sys.exit(f"route check: a violation without a layer in {drc}")
    judge(f"{DESIGN}:routing:rules/*", not rules, f"{sum(rules.values())} router violations")
    for item, count in sorted(rules.items()):
        judge(f"{DESIGN}:routing:{item}", False, f"{count} violations")

    # global route overflow, a check of the project's own
    overflow_file = os.path.join(folder, "route", "overflow.txt")
    if not os.path.isfile(overflow_file):
        sys.exit(f"route check: cannot read {overflow_file}")
    with open(overflow_file) as stream:
        words = stream.read().split()
    if len(words) != 2 or words[0] != "overflow" or not words[1].isdigit():
        sys.exit(f"route check: unexpected content in {overflow_file}")
    judge("global_route_overflow", int(words[1]) == 0, f"{words[1]} gcells over capacity at global route")

    # unrouted nets and slack of every mode and corner
    summary = os.path.join(folder, "final_timing.txt")
    if not os.path.isfile(summary):
        sys.exit(f"route check: cannot read {summary}")
    scenes = 0
    unrouted = None
    with open(summary) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "unrouted":
                unrouted = int(words[1])
            elif len(words) == 5 and words[0] in ("setup", "hold"):
                check, mode, corner = words[:3]
                slack, total = float(words[3]), float(words[4])
                judge(f"{DESIGN}:slack:{check}/{mode}/{corner}", slack >= 0.0,
                      f"worst {slack:.3f} ns, total {total:.3f} ns")
                scenes += 1
            else:
                sys.exit(f"route check: unexpected line in {summary}: {line.strip()}")
    if unrouted is None or scenes == 0:
        sys.exit(f"route check: {summary} lacks the unrouted count or the slack")
    judge(f"{DESIGN}:routing:opens", unrouted == 0, f"{unrouted} nets without wire")

    if failures:
        sys.exit(f"route check: {failures} failures that signoff/pending does not list")
    print("route check: passed")


if __name__ == "__main__":
    main()
