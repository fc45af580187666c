# ===========================================================================
# spares_left.py : free spare cells of a routed top, by master
# ===========================================================================

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q"}
TIE_NET = re.compile(r"^spare_[cs][0-9]+_tie_(low|high)_net$")
GROUP = re.compile(r"^spare_([cs])[0-9]+_")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit("spares_left: no COMPONENTS or NETS section in %s" % path)
    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if name.startswith("spare_"):
            masters[name] = master
    inputs = collections.defaultdict(list)
    for body in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        net = body.split(None, 1)[0]
        head = body.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst in masters and pin not in OUTPUTS:
                inputs[inst].append(net)
    return masters, inputs


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spares_left.py TOP.def")
    masters, inputs = read_def(sys.argv[1])
    if not masters:
        sys.exit("spares_left: no spare cells in %s" % sys.argv[1])
    left = collections.Counter()
    for inst, master in masters.items():
        if master.startswith("TIE"):
            continue
        if all(TIE_NET.match(net) for net in inputs.get(inst, [])) and inputs.get(inst):
            kind = GROUP.match(inst).group(1)
            left[(master, kind)] += 1
            left[(master, "all")] += 1
    kinds = sorted({master for master, _ in left} | {m for m in masters.values() if not m.startswith("TIE")})
    print("%-24s %14s %10s" % ("master", "control core", "whole top"))
    for master in kinds:
        print("%-24s %14d %10d" % (master, left[(master, "c")], left[(master, "all")]))
    used = sum(1 for inst, master in masters.items() if not master.startswith("TIE")) - sum(
        left[(master, "all")] for master in kinds)
    print("spare cells used: %d of %d, tie cells aside" % (used, sum(1 for m in masters.values() if not m.startswith("TIE"))))


if __name__ == "__main__":
    main()
