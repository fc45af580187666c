#!/usr/bin/env python3
# ===========================================================================
# spare_dont_use.py : cells that a spare-only synthesis may not use
# ===========================================================================
"""Print every Liberty cell that is in none of the spare mixes of a layout
settings file (spare_mix and spare_core_mix) and is not named on the
command line.

usage: spare_dont_use.py SETTINGS.tcl KEEP,KEEP,... LIBERTY...
"""

import gzip
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("spare_dont_use: usage: spare_dont_use.py SETTINGS.tcl KEEP,... LIBERTY...")
    settings = open(sys.argv[1]).read()
    keep = {name for name in sys.argv[2].split(",") if name}
    for mix in ("spare_mix", "spare_core_mix"):
        match = re.search(r"^set %s \{(.*?)\}" % mix, settings, re.S | re.M)
        if not match:
            if mix == "spare_mix":
                sys.exit("spare_dont_use: no spare_mix in " + sys.argv[1])
            continue
        words = match.group(1).split()
        if len(words) % 2 or not words:
            sys.exit("spare_dont_use: %s is not a list of masters and counts" % mix)
        keep |= set(words[0::2])
    cells = set()
    for path in sys.argv[3:]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cells.add(found.group(1))
    missing = sorted(name for name in keep if name not in cells)
    if missing:
        sys.exit("spare_dont_use: not in the libraries: " + ", ".join(missing))
    print(" ".join(sorted(cells - keep)))


if __name__ == "__main__":
    main()
