#!/usr/bin/env python3
# ===========================================================================
# unit_cells.py : cell and flop counts of each unit
# ===========================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")

LANE_REST = "pmr_lane"
TOP_REST = "pmr_top"

# Instance names of the units in their levels
LANE_INSTANCES = {"pmr_lane_rx": "u_rx", "pmr_lane_fifo": "u_fifo", "pmr_lane_wpq": "u_wpq",
                  "pmr_lane_rrb": "u_rrb", "pmr_lane_tx": "u_tx"}


def instance_prefix(unit):
    return LANE_INSTANCES.get(unit, "u_" + unit.removeprefix("pmr_"))


# Netlist reading

def read_instances(path):
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def count_cells(instances):
    counts = {"flops": 0, "gates": 0, "other": 0, "boxes": 0}
    for cell, _ in instances:
        if not CELL_SUFFIX.search(cell):
            counts["boxes"] += 1
        elif FLOP.match(cell):
            counts["flops"] += 1
        elif CLOCK_GATE.match(cell):
            counts["gates"] += 1
        else:
            counts["other"] += 1
    counts["cells"] = counts["flops"] + counts["gates"] + counts["other"]
    return counts


def flops_by_prefix(instances, prefixes):
    counts = {prefix: 0 for prefix in prefixes}
    counts[None] = 0
    for cell, name in instances:
        if not (CELL_SUFFIX.search(cell) and FLOP.match(cell)):
            continue
        head = name.split(".", 1)[0] if "." in name else None
        counts[head if head in counts else None] += 1
    return counts


# Package parameters

def read_package(path):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            values[match.group(1)] = eval(match.group(2), {}, dict(values))
    return values


# The main storage of each unit's full function, as items of bits. Widths
# that the package does not hold are those of the RTL.
def storage_items(p):
    wpq, rr, reads, line, ident = p["WPQ_DEPTH"], p["RR_DEPTH"], p["TRACKER_DEPTH"], p["LINE_W"], p["ID_W"]
    lanes, wpq_index, rr_index, read_index = p["LANES"], p["WPQ_IDX_W"], p["RR_IDX_W"], p["TRACKER_IDX_W"]
    pins = 8 + 3
    return {
        "pmr_lane_rx": [
            (f"raw, held and aligned UI, 3 x 4 UI x {pins} pins", 3 * 4 * pins),
            ("decoded and checked words, 2 x 32", 2 * 32),
        ],
        "pmr_lane_fifo": [
            ("8 words of 35 bits", 8 * 35),
            ("Gray pointers and their synchronizer, 4 x 4", 4 * 4),
        ],
        "pmr_lane_wpq": [
            (f"{wpq} entries x 64 data bits", wpq * 64),
            (f"entry-index queue, {wpq} x ({wpq_index} entry + 8 due cycle)", wpq * (wpq_index + 8)),
        ],
        "pmr_lane_rrb": [
            (f"{rr} entries x 64 data bits", rr * 64),
            ("media word input register", 32),
        ],
        "pmr_lane_tx": [
            ("burst register, 64", 64),
            ("launch registers, 32 + 4 + 1", 37),
        ],
        LANE_REST: [
            ("reset and ready synchronizers, 4 x 2", 8),
        ],
        "pmr_cmd": [
            (f"input and transport registers, 2 x (1 + 2 + {line} + {ident})", 2 * (1 + 2 + line + ident)),
            ("credit, host credit and alert counters, 3 x 6", 18),
        ],
        "pmr_tracker": [
            (f"{reads} entries x ({ident} ID + {line} line + 8 timer + 3 state + {rr_index} RR + {wpq} mask)",
             reads * (ident + line + 8 + 3 + rr_index + wpq)),
        ],
        "pmr_wpq_tags": [
            (f"{wpq} tags x ({line} line + {reads} hold + {lanes} landed + {lanes} reported)",
             wpq * (line + reads + 2 * lanes)),
            (f"age triangle, {wpq} x {wpq - 1} / 2", wpq * (wpq - 1) // 2),
            (f"entry flags, 9 x {wpq}", 9 * wpq),
        ],
        "pmr_stage": [
            (f"RR free list, {rr}", rr),
            (f"line and order mask of fetch and look, 2 x ({line} + {wpq})", 2 * (line + wpq)),
            (f"look result, {wpq}", wpq),
        ],
        "pmr_release": [
            (f"release queue, {rr} x ({read_index} + {rr_index})", rr * (read_index + rr_index)),
        ],
        "pmr_media": [
            ("bank write data and read word, 2 x 256", 2 * 256),
            ("bank addresses, 8 x 8", 64),
        ],
        "pmr_drain": [
            (f"selection and claim vectors, 2 x {wpq}", 2 * wpq),
            (f"drain pipeline, 4 x (1 valid + 1 beat + {wpq_index} entry)", 4 * (2 + wpq_index)),
        ],
        "pmr_csr": [
            ("APB address and write data held, 12 + 32 + 1", 45),
            ("read data, answer and APB side, 32 + 32 + 2", 66),
        ],
        TOP_REST: [
            ("broadcast registers, 4 lane pairs x 36", 4 * 36),
            (f"lane report registers, {lanes} x (1 + {wpq_index} + 3 + 1)", lanes * (wpq_index + 5)),
            (f"lane training status, {lanes} x (1 + 1 + 2 + 6)", lanes * 10),
            (f"lane hold, {lanes} held + {lanes} settled + 8 settling count", 2 * lanes + 8),
            ("reset and power-fail synchronizers, 3 x 2", 6),
        ],
    }


# Table writing

def table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("-" * width for width in widths)

    def line(cells):
        parts = []
        for cell, width, side in zip(cells, widths, align):
            parts.append(str(cell).rjust(width) if side == "r" else str(cell).ljust(width))
        return "  ".join(parts).rstrip()

    return [line(headers), rule] + [line(row) for row in rows]


def number(value):
    return f"{value:,}"


def percent(value, reference):
    return f"{100.0 * (value - reference) / reference:+.1f}%"


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--lane-units", required=True)
    parser.add_argument("--top-units", required=True)
    parser.add_argument("--flat-lane", required=True)
    parser.add_argument("--flat-top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lane_units = args.lane_units.split()
    top_units = args.top_units.split()
    params = read_package(args.package)
    items = storage_items(params)

    # Unit netlists
    counts = {}
    for unit in lane_units + top_units + [LANE_REST, TOP_REST]:
        path = Path(args.units) / unit / "synth.v"
        if not path.is_file():
            print(f"unit_cells: no netlist {path}", file=sys.stderr)
            return 1
        counts[unit] = count_cells(read_instances(path))

    # Flat netlists
    flat = {}
    for level, path in (("lane", args.flat_lane), ("top", args.flat_top)):
        if not Path(path).is_file():
            print(f"unit_cells: no flat netlist {path}", file=sys.stderr)
            return 1
        flat[level] = read_instances(path)

    lines = [
        "Generated by make unit-cells (scripts/unit_cells.py) from the unit netlists in build/units;",
        f"not edited. Commit {commit()}, WPQ_DEPTH {params['WPQ_DEPTH']}.",
        "",
    ]

    # Cells by unit
    names = {LANE_REST: "lane synchronizers and muxes", TOP_REST: "top registers and wrappers"}
    rows = []
    for unit in lane_units + [LANE_REST] + top_units + [TOP_REST]:
        count = counts[unit]
        needed = sum(bits for _, bits in items[unit])
        rows.append([names.get(unit, unit), number(count["flops"]), number(needed), number(count["gates"]),
                     number(count["other"]), number(count["cells"])])
    lines.append("Cells by unit, each unit synthesized as its own top")
    lines.append("")
    lines += table(["unit", "flops", "main storage", "clock gates", "other cells", "cells"], rows,
                   ["l", "r", "r", "r", "r", "r"])
    lines.append("")

    # Storage that the function needs
    rows = []
    for unit in lane_units + [LANE_REST] + top_units + [TOP_REST]:
        for text, bits in items[unit]:
            rows.append([names.get(unit, unit), text, number(bits)])
    lines.append("Main storage of each unit's full function, in bits")
    lines.append("")
    lines += table(["unit", "item", "bits"], rows, ["l", "l", "r"])
    lines.append("")

    # Level totals against flat synthesis
    rows = []
    for level, units, rest in (("lane", lane_units, LANE_REST), ("top", top_units, TOP_REST)):
        total = sum(counts[unit]["cells"] for unit in units + [rest])
        flops = sum(counts[unit]["flops"] for unit in units + [rest])
        flat_count = count_cells(flat[level])
        rows.append([level, number(flops), number(flat_count["flops"]), number(total),
                     number(flat_count["cells"]), number(total - flat_count["cells"]),
                     percent(total, flat_count["cells"])])
    lines.append("Sum of the units against the flat synthesis of each level (standard cells only)")
    lines.append("")
    lines += table(["level", "unit flops", "flat flops", "unit cells", "flat cells", "difference", "share"], rows,
                   ["l", "r", "r", "r", "r", "r", "r"])
    lines.append("")

    # Flops by name prefix in the flat netlists
    rows = []
    status = 0
    for level, units, rest in (("lane", lane_units, LANE_REST), ("top", top_units, TOP_REST)):
        unit_prefix = {unit: instance_prefix(unit) for unit in units}
        by_prefix = flops_by_prefix(flat[level], list(unit_prefix.values()))
        unit_prefix_flops = sum(by_prefix[prefix] for prefix in unit_prefix.values())
        for unit in units:
            prefix = unit_prefix[unit]
            flat_flops = by_prefix[prefix]
            verdict = "equal" if flat_flops == counts[unit]["flops"] else "differ"
            if verdict != "equal":
                status = 1
            rows.append([level, prefix + ".", unit, number(flat_flops), number(counts[unit]["flops"]), verdict])
        rest_flops = by_prefix[None]
        verdict = "equal" if rest_flops == counts[rest]["flops"] else "differ"
        if verdict != "equal":
            status = 1
        rows.append([level, "other names", names[rest], number(rest_flops), number(counts[rest]["flops"]), verdict])
    lines.append("Flops by instance prefix in build/lane/synth.v and build/top/synth.v against the unit netlists")
    lines.append("")
    lines += table(["level", "prefix", "unit", "flat flops", "unit flops", "verdict"], rows,
                   ["l", "l", "l", "r", "r", "l"])
    lines.append("")

    Path(args.output).write_text("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
