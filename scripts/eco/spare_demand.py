#!/usr/bin/env python3
# ===========================================================================
# spare_demand.py : spare mix from the cones of past changes
# ===========================================================================
"""Count the cells that each change took, by master, and derive the
control core's spare mix from them.

usage: spare_demand.py --settings TOP.tcl --buffers ECO.tcl
                       --change NAME EDITS [LOGS] ... [--netlist FINAL.v LIBERTY...]

EDITS is the change's edit list from cones.py. LOGS, where given, is the
folder of the change's layout stage, whose logs count the fanout and hold
buffers that it took beyond the cones. The changes are given oldest first.
"""

import fnmatch
import math
import os
import re
import sys

MARGIN = 1.5
FREE_AFTER_LATEST = 0.5
OUTSIDE_SHARE = 0.01


def fail(message):
    sys.exit("spare_demand: " + message)


def tcl_list(text, name):
    match = re.search(r"^set %s\s+\{(.*?)\}" % name, text, re.S | re.M)
    if match:
        return match.group(1).split()
    match = re.search(r"^set %s\s+(\S+)" % name, text, re.M)
    if match:
        return [match.group(1)]
    return None


def mix(words, name):
    if len(words) % 2:
        fail("%s is not a list of masters and counts" % name)
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


# ---------------------------------------------------------------------------
# Demand of one change
# ---------------------------------------------------------------------------

def cone_cells(path):
    counts = {}
    for line in open(path):
        match = re.match(r"inst \{[^}]*\} (\S+)", line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        fail("no added cells in " + path)
    return counts


def stage_buffers(folder, fanout_master, hold_master):
    counts = {}
    found = False
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log"):
            continue
        for line in open(os.path.join(folder, name)):
            match = re.search(r": (\d+) spare buffers (split|take)", line)
            if match:
                counts[fanout_master] = counts.get(fanout_master, 0) + int(match.group(1))
                found = True
            match = re.search(r": (\d+) spare hold buffers", line)
            if match:
                counts[hold_master] = counts.get(hold_master, 0) + int(match.group(1))
                found = True
    if not found:
        fail("no count of spare buffers in the logs of " + folder)
    return counts


# ---------------------------------------------------------------------------
# Cells inside and outside the control core
# ---------------------------------------------------------------------------

def core_split(netlist_path, libraries, patterns):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import cones

    directions = cones.read_directions(libraries)
    netlist = cones.Netlist(netlist_path, directions)

    def in_core(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    def is_cell(name):
        return "_ASAP7_75t_" in netlist.cells[name]["master"] and not name.startswith("spare_")

    boundaries = [name for name in netlist.cells if netlist.is_boundary(name)]
    sinks = {True: [], False: []}
    for name in boundaries:
        core = is_cell(name) and in_core(name)
        sinks[core].extend(net for _, net in netlist.inputs(name, directions))
    sinks[False].extend(port for port, direction in netlist.ports.items() if direction == "output")

    # A gate belongs to the control core when everything that it reaches
    # is a register of the control core
    reached = {}
    for core, nets in sinks.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in netlist.drivers:
                continue
            cell, _ = netlist.drivers[net]
            if cell in seen or netlist.is_boundary(cell):
                continue
            seen.add(cell)
            stack.extend(source for _, source in netlist.inputs(cell, directions))
        reached[core] = seen

    inside = 0
    outside = 0
    for name in netlist.cells:
        if not is_cell(name):
            continue
        if netlist.is_boundary(name):
            core = in_core(name)
        else:
            core = name in reached[True] and name not in reached[False]
        if core:
            inside += 1
        else:
            outside += 1
    return inside, outside


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(header, rows):
    columns = [header] + rows
    widths = [max(len(str(row[index])) for row in columns) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    arguments = sys.argv[1:]
    settings_path = None
    buffers_path = None
    changes = []
    netlist = None
    libraries = []
    while arguments:
        option = arguments.pop(0)
        if option == "--settings" and arguments:
            settings_path = arguments.pop(0)
        elif option == "--buffers" and arguments:
            buffers_path = arguments.pop(0)
        elif option == "--change" and len(arguments) >= 2:
            name, edits = arguments.pop(0), arguments.pop(0)
            logs = None
            if arguments and not arguments[0].startswith("--"):
                logs = arguments.pop(0)
            changes.append((name, edits, logs))
        elif option == "--netlist" and arguments:
            netlist = arguments.pop(0)
            while arguments and not arguments[0].startswith("--"):
                libraries.append(arguments.pop(0))
        else:
            fail("unknown or incomplete option " + option)
    if not settings_path or not buffers_path or not changes:
        fail("usage: spare_demand.py --settings TOP.tcl --buffers ECO.tcl --change NAME EDITS [LOGS] ...")
    if netlist and not libraries:
        fail("--netlist needs the Liberty files")

    settings = open(settings_path).read()
    buffers = open(buffers_path).read()
    spread = mix(tcl_list(settings, "spare_mix") or fail("no spare_mix in " + settings_path), "spare_mix")
    core_words = tcl_list(settings, "spare_core_mix")
    groups = int((tcl_list(settings, "spare_core_groups") or ["0"])[0])
    spread_groups = int((tcl_list(settings, "spare_spread_groups") or ["0"])[0])
    patterns = tcl_list(settings, "spare_core_cells") or []
    if groups == 0:
        fail("no control-core groups in " + settings_path)
    hold_master = (tcl_list(buffers, "eco_hold_buffer") or fail("no eco_hold_buffer in " + buffers_path))[0]
    fanout_master = (tcl_list(buffers, "eco_fanout_buffer") or fail("no eco_fanout_buffer in " + buffers_path))[0]

    # Demand of each change
    demands = []
    for name, edits, logs in changes:
        counts = cone_cells(edits)
        if logs:
            for master, count in stage_buffers(logs, fanout_master, hold_master).items():
                counts[master] = counts.get(master, 0) + count
        demands.append(counts)
    masters = [master for master, _ in spread]
    for counts in demands:
        for master in counts:
            if master not in masters:
                fail("%s is not a spare master" % master)

    # Control-core requirement per master: 1.5 times the larger demand, and
    # twice the latest change's so that half is left after it, in whole
    # cells a group and never fewer than a spread group holds
    floor = dict(spread)
    latest = demands[-1]
    rows = []
    required = []
    for master in masters:
        largest = max(counts.get(master, 0) for counts in demands)
        by_margin = math.ceil(MARGIN * largest / groups)
        by_free = math.ceil(latest.get(master, 0) / (1 - FREE_AFTER_LATEST) / groups)
        per_group = max(by_margin, by_free, floor[master])
        required.append((master, per_group))
        rows.append([master] + [counts.get(master, 0) for counts in demands]
                    + ["%g" % (MARGIN * largest), "%g" % (latest.get(master, 0) / (1 - FREE_AFTER_LATEST)),
                       floor[master], per_group, per_group * groups, per_group * groups - latest.get(master, 0)])
    total = ["total"] + ["%g" % sum(float(row[index]) for row in rows) for index in range(1, len(rows[0]))]
    rows.append(total)
    header = ["Master"] + [name for name, _, _ in changes] + [
        "%g x larger" % MARGIN, "%g x %s" % (1 / (1 - FREE_AFTER_LATEST), changes[-1][0]),
        "Spread", "A group", "Core", "Free after"]
    print("Cells taken by each change, by master, and the mix of the %d control-core" % groups)
    print("groups (Spread: a spread group's count, the least that a group holds; Core: all")
    print("%d groups; Free after: what %s leaves of them)" % (groups, changes[-1][0]))
    print()
    print(table(header, rows))
    print()

    cells_a_group = sum(count for _, count in required)
    core_total = groups * (cells_a_group + 2)
    print("spare_core_mix: %d cells and 2 tie cells a group, %d in the control core"
          % (cells_a_group, core_total))
    print("set spare_core_mix {")
    width = max(len(master) for master in masters)
    for master, count in required:
        print("  %s %d" % (master.ljust(width), count))
    print("}")
    print()

    # Spread groups
    spread_a_group = sum(count for _, count in spread) + 2
    spread_total = spread_groups * spread_a_group
    if netlist:
        inside, outside = core_split(netlist, libraries, patterns)
        print("cells of %s without spares: %d in the control core, %d outside"
              % (netlist, inside, outside))
        print("spread share: %d groups of %d, %d cells against %d%% of %d outside (%.0f)"
              % (spread_groups, spread_a_group, spread_total, round(OUTSIDE_SHARE * 100), outside,
                 OUTSIDE_SHARE * outside))
        print("top's spares: %d cells, %.2f%% of %d placed cells with them"
              % (core_total + spread_total, 100.0 * (core_total + spread_total) / (inside + outside + core_total + spread_total),
                 inside + outside + core_total + spread_total))
        print()

    # The settings must hold at least the requirement
    if core_words is None:
        fail("no spare_core_mix in " + settings_path)
    held = dict(mix(core_words, "spare_core_mix"))
    short = [(master, held.get(master, 0), count) for master, count in required if held.get(master, 0) < count]
    if short:
        for master, count, needed in short:
            print("short: %s %d a group, %d needed" % (master, count, needed))
        fail("spare_core_mix in %s holds less than the demand" % settings_path)
    print("spare_core_mix in %s meets the demand" % settings_path)


if __name__ == "__main__":
    main()
