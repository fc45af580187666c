#!/usr/bin/env python3
# ===========================================================================
# targets.py : SLVT share, lane utilization and the IR split
# ===========================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

from tables import Table, Unreadable, limit, load_limits, stop

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


# ===========================================================================
# Cells by threshold voltage
# ===========================================================================

def netlist_cells(path):
    """Instance count of each cell in every module of a netlist."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    cells = {}
    module = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            module = words[1].split("(")[0]
            cells[module] = Counter()
            continue
        match = INSTANCE.match(line)
        if module and match and match.group(1) not in KEYWORDS:
            cells[module][match.group(1)] += 1
    if not cells:
        raise Unreadable(f"{path}: no module")
    return cells


def threshold(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


def vt_counts(cells):
    counts = Counter()
    for cell, count in cells.items():
        if cell.startswith(PHYSICAL_ONLY):
            continue
        name = threshold(cell)
        if name:
            counts[name] += count
    return counts


def slvt_rows(table, limits, lane_netlist, top_netlist):
    bound = limit(limits, "slvt_share_pct")
    levels = {}
    try:
        lane = netlist_cells(lane_netlist)
        if "pmr_lane" not in lane:
            raise Unreadable(f"{lane_netlist}: no module pmr_lane")
        levels["lane"] = vt_counts(lane["pmr_lane"])
    except Unreadable as error:
        table.fail("slvt/lane", str(error))
    try:
        top = netlist_cells(top_netlist)
        if "pmr_top" not in top:
            raise Unreadable(f"{top_netlist}: no module pmr_top")
        levels["top"] = vt_counts(top["pmr_top"])
        copies = top["pmr_top"]["pmr_lane"]
        if "lane" in levels:
            flat = Counter(levels["top"])
            for name, count in levels["lane"].items():
                flat[name] += copies * count
            levels[f"top with {copies} lanes"] = flat
    except Unreadable as error:
        table.fail("slvt/top", str(error))

    for name, counts in levels.items():
        total = sum(counts.values())
        row = "slvt/" + name.split()[0] + ("_flat" if " " in name else "")
        if not total:
            table.fail(row, "no standard cell found")
            continue
        share = 100.0 * counts["SLVT"] / total
        table.judge(row, f"{share:.1f} %", f"at most {bound:.0f} %", share <= bound,
                    f"{counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT of {total} cells")


# ===========================================================================
# Lane utilization
# ===========================================================================

def lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, site = words[1], None
            elif words[:1] == ["SITE"] and len(words) == 2:
                site, macro = words[1], None
            elif words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
    return sizes, sites


def def_utilization(path, sizes, sites):
    """Standard-cell area over the row area, fill and decap left out."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(units.group(1))
    row_area = 0.0
    for site, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M):
        if site not in sites:
            raise Unreadable(f"{path}: site {site} is in no LEF")
        row_area += int(count_x) * int(count_y) * int(step_x) / dbu * sites[site][1]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not row_area:
        raise Unreadable(f"{path}: no COMPONENTS or no ROW")
    cell_area = 0.0
    for cell in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        if cell.startswith(("FILLER", "DECAP")):
            continue
        if cell not in sizes:
            raise Unreadable(f"{path}: cell {cell} is in no LEF")
        width, height = sizes[cell]
        cell_area += width * height
    return 100.0 * cell_area / row_area, cell_area, row_area


# The 58% sizes the outline, so it is judged on the placed lane, before the
# tree and hold buffers fill the frozen outline. The routed figure is shown.
def utilization_rows(table, limits, placed_def, routed_def, lefs):
    target = limit(limits, "lane_utilization_pct")
    points = limit(limits, "lane_utilization_points")
    try:
        sizes, sites = lef_sizes(lefs)
        placed, cells, rows = def_utilization(placed_def, sizes, sites)
        routed, routed_cells, _ = def_utilization(routed_def, sizes, sites)
        table.judge("utilization/lane", f"{placed:.1f} %", f"{target:.0f} % within {points:.0f} points",
                    abs(placed - target) <= points,
                    f"placed, {cells:.1f} of {rows:.1f} um2; routed {routed:.1f} %, {routed_cells:.1f} um2")
    except (Unreadable, OSError) as error:
        table.fail("utilization/lane", str(error))


# ===========================================================================
# IR drop shared between the levels
# ===========================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_drops(report, layout):
    """{rail: percent} from a sign-off run's report, and whether it judged this layout."""
    data = json.loads(Path(report).read_text())
    check = data.get("checks", {}).get("ir")
    drops = {}
    if isinstance(check, dict):
        for item in check.get("items", []):
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            number = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if match and number:
                drops[match.group(1)] = float(number.group(1))
    if not drops:
        return {}, None
    judged = data.get("inputs", {}).get(layout)
    current = sha256(layout) if Path(layout).is_file() else None
    return drops, (judged is not None and judged == current)


def record_drop(record, name):
    path = Path(record)
    if not path.is_file():
        return None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") == "ir_drop_pct":
                return float(row["value"])
    return None


def level_drops(table, name, report, record, record_name, layout):
    row = f"ir/{name}"
    if report and Path(report).is_file():
        try:
            drops, fresh = report_drops(report, layout)
        except (ValueError, OSError) as error:
            table.fail(row, f"{report}: {error}")
            return None
        if drops:
            table.judge(f"{row}/source", report, f"judged {layout}", fresh,
                        "" if fresh else "the run judged another layout, or the layout is missing")
            return drops
    value = record_drop(record, record_name)
    if value is not None:
        return {"worst rail": value}
    table.fail(row, f"no ir drop in {report} or {record}")
    return None


def ir_rows(table, limits, reports, record, record_names, layouts):
    drops = {}
    for name in ("lane", "top"):
        bound = limit(limits, f"{name}_ir_drop_pct")
        found = level_drops(table, name, reports[name], record, record_names[name], layouts[name])
        if found is None:
            continue
        drops[name] = found
        for rail, value in sorted(found.items()):
            table.judge(f"ir/{name}/{rail}", f"{value:.2f} %", f"at most {bound:.1f} %", value <= bound)

    bound = limit(limits, "total_ir_drop_pct")
    if len(drops) != 2:
        table.fail("ir/total", "needs the drop of both levels")
        return
    for rail in sorted(set(drops["lane"]) | set(drops["top"])):
        lane = drops["lane"].get(rail, drops["lane"].get("worst rail"))
        top = drops["top"].get(rail, drops["top"].get("worst rail"))
        if lane is None or top is None:
            table.fail(f"ir/total/{rail}", "the levels name different rails")
            continue
        total = lane + top
        table.judge(f"ir/total/{rail}", f"{total:.2f} %", f"at most {bound:.1f} %", total <= bound,
                    f"lane {lane:.2f} + top {top:.2f}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share, lane utilization and IR split")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-placed-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--record", required=True, help="the runs' figure table")
    parser.add_argument("--top-name", default="pmr_top", help="the top's name in the figure table")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True, help="table path without suffix")
    args = parser.parse_args()

    try:
        limits = load_limits(args.limits)
    except Unreadable as error:
        stop(str(error))

    table = Table("Targets outside sign-off")
    slvt_rows(table, limits, args.lane_netlist, args.top_netlist)
    utilization_rows(table, limits, args.lane_placed_def, args.lane_def, args.lefs)
    ir_rows(table, limits, {"lane": args.lane_report, "top": args.top_report}, args.record,
            {"lane": "pmr_lane", "top": args.top_name}, {"lane": args.lane_def, "top": args.top_def})
    sys.exit(table.finish(args.out))


if __name__ == "__main__":
    main()
