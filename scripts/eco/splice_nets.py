#!/usr/bin/env python3
# ===========================================================================
# splice_nets.py : routed nets spliced into a patched DEF
# ===========================================================================

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def sections(lines, name):
    start = lines.index(next(line for line in lines if line.startswith(name + " ")))
    end = lines.index("END " + name + "\n", start)
    return start, end


def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            raise SystemExit(f"unread line {index + 1}: {line.rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[line.split()[1]] = (first, index)
    return entries


def connections(lines, span):
    text = "".join(lines[span[0]:span[1]])
    return sorted(PIN.findall(text.split("+ ROUTED")[0].split("+ USE")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.patched) as stream:
        patched = stream.readlines()
    with open(args.routed) as stream:
        routed = stream.readlines()
    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]

    # The routed DEF must use the patched DEF's vias and rules
    for name in ("VIAS", "NONDEFAULTRULES"):
        first, last = sections(patched, name)
        other_first, other_last = sections(routed, name)
        if patched[first:last] != routed[other_first:other_last]:
            raise SystemExit(f"{name} of {args.routed} differ from {args.patched}")

    patched_start, patched_end = sections(patched, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    patched_nets = net_entries(patched, patched_start, patched_end)
    routed_nets = net_entries(routed, routed_start, routed_end)

    faults = 0
    replace = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            print(f"net {name} missing from a DEF", file=sys.stderr)
            faults += 1
            continue
        if connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
            print(f"net {name} has other pins in {args.routed}", file=sys.stderr)
            faults += 1
            continue
        first, last = patched_nets[name]
        replace[first] = (last, routed_nets[name])
    if faults:
        raise SystemExit(f"{faults} nets not spliced")

    with open(args.output, "w") as stream:
        index = 0
        while index < len(patched):
            if index in replace:
                index, (first, last) = replace[index]
                stream.writelines(routed[first:last])
            else:
                stream.write(patched[index])
                index += 1
    print(f"{len(replace)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
