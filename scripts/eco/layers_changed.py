# ===========================================================================
# layers_changed.py : routing layers that a change in the metal touched
# ===========================================================================

import collections
import re
import sys


def routes(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("layers_changed: no NETS section in %s" % path)
    nets = {}
    for body in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        name = body.split(None, 1)[0]
        pieces = collections.Counter()
        wiring = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*?)(?:\+\s+(?!ROUTED|FIXED|COVER|NEW)\w+|;\s*$)",
                           body, re.S)
        if wiring:
            for piece in re.split(r"\bNEW\b", wiring.group(1)):
                words = piece.split()
                if words:
                    pieces[(words[0], " ".join(words[1:]))] += 1
        nets[name] = pieces
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layers_changed.py START.def FINAL.def")
    start = routes(sys.argv[1])
    final = routes(sys.argv[2])
    changed_nets = collections.Counter()
    changed_pieces = collections.Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, collections.Counter())
        after = final.get(name, collections.Counter())
        if before == after:
            continue
        layers = set()
        for key in set(before) | set(after):
            difference = abs(before[key] - after[key])
            if difference:
                changed_pieces[key[0]] += difference
                layers.add(key[0])
        for layer in layers:
            changed_nets[layer] += 1
    print("%-8s %12s %16s" % ("layer", "nets changed", "pieces changed"))
    for layer in sorted(changed_nets, key=lambda name: (len(name), name)):
        print("%-8s %12d %16d" % (layer, changed_nets[layer], changed_pieces[layer]))
    print("layers changed: %s" % (" ".join(sorted(changed_nets, key=lambda name: (len(name), name))) or "none"))


if __name__ == "__main__":
    main()
