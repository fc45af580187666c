# ===========================================================================
# tx_budget.py : the tx window budget, item by item, from flat timing
# ===========================================================================

"""Spends the tx window of lane 0's tx_dq[0] item by item from the arrivals
that flat timing writes along both tx branches (tx_branches.tsv), at each
corner, and carries it over to a launch clock pin of the lane's own.

The two branches part at their first shared pin. From there each side of
the window (setup: the data's late arrival against the clock's early one;
hold: the data's early arrival against the clock's late one) loses the
spread of both branches, which is split into the 5% derates and the rest
(pin load ranges and slews), and the data lose the difference between a
rising and a falling launch.

Through a lane view whose arcs start at a clock pin of their own, the top
credits the shared path up to that pin, but not what the branches still
share inside the lane beyond it. The view then reads each side as flat
timing does, less --view-model-ps (the view model and that unshared credit
together), and the budget closes when each side keeps at least --least ps
at every corner.
"""

import argparse
import sys
from pathlib import Path

from tables import Unreadable, read_table

DERATE = 0.05
SETUP_ROOM = 10.0   # 40 ps window less 30 ps setup uncertainty
HOLD_ROOM = 30.0    # 40 ps window less 10 ps hold uncertainty
TIMES = ("rise_early_ps", "rise_late_ps", "fall_early_ps", "fall_late_ps")


def read_branches(path):
    rows = read_table(path)
    for row in rows:
        for name in TIMES:
            value = row.get(name)
            if value is None:
                raise Unreadable(f"{path}: no column {name}")
            row[name] = None if value == "---" else float(value)
    data = [row for row in rows if row["branch"] == "data"]
    clock = [row for row in rows if row["branch"] == "clock"]
    if len(data) < 4 or len(clock) < 4:
        raise Unreadable(f"{path}: {len(data)} data and {len(clock)} clock pins, too few for two branches")
    if data[-1]["pin"] != clock[-1]["pin"]:
        raise Unreadable(f"{path}: the branches end on {data[-1]['pin']} and {clock[-1]['pin']}, not one shared pin")
    for row in data + clock:
        if row["rise_early_ps"] is None or row["rise_late_ps"] is None:
            raise Unreadable(f"{path}: no rising arrival at {row['pin']}")
    return data, clock


def segment(rows, first, last, edge):
    """Early and late delay of the edge from pin index last (nearer the shared
    pin) to pin index first (nearer the port); the shared pin sees a rise."""
    start = rows[last]
    end = rows[first]
    early = end[f"{edge}_early_ps"] - start["rise_early_ps"]
    late = end[f"{edge}_late_ps"] - start["rise_late_ps"]
    return early, late


def derate_part(early, late):
    """Of a branch's late-minus-early spread, the part that the 5% derates
    make: the nominal delay taken as the mean of early/0.95 and late/1.05."""
    nominal = (early / (1 - DERATE) + late / (1 + DERATE)) / 2
    return 2 * DERATE * nominal, nominal


def lane_port_index(rows):
    """The last pin inside the lane copy on the way from the port."""
    for index, row in enumerate(rows):
        if row["pin"].startswith("u_lane"):
            return index
    raise Unreadable(f"no lane pin on the branch ending at {rows[0]['pin']}")


def corner_budget(path):
    data, clock = read_branches(path)
    shared = len(data) - 1
    data_lane = lane_port_index(data)
    clock_lane = lane_port_index(clock)
    result = {"shared": data[-1]["pin"]}
    # Clock branch: rising only
    c_early, c_late = segment(clock, 0, len(clock) - 1, "rise")
    c_lane = segment(clock, clock_lane, len(clock) - 1, "rise")
    # Data branch, for each launch edge at the port
    d = {}
    for edge in ("rise", "fall"):
        if data[0][f"{edge}_early_ps"] is None:
            raise Unreadable(f"{path}: no {edge} at {data[0]['pin']}")
        d[edge] = segment(data, 0, shared, edge)
    d_lane = {edge: segment(data, data_lane, shared, edge) for edge in ("rise", "fall")}
    d_late = max(d["rise"][1], d["fall"][1])
    d_early = min(d["rise"][0], d["fall"][0])
    setup = SETUP_ROOM + c_early - d_late
    hold = HOLD_ROOM + d_early - c_late
    # Items of the whole window (both sides together)
    c_derate, c_nominal = derate_part(c_early, c_late)
    c_lane_derate, c_lane_nominal = derate_part(*c_lane)
    d_edge = "rise" if d["rise"][1] >= d["fall"][1] else "fall"
    d_derate, d_nominal = derate_part(*d[d_edge])
    d_lane_derate, d_lane_nominal = derate_part(*d_lane[d_edge])
    spread_c = c_late - c_early
    spread_d = d[d_edge][1] - d[d_edge][0]
    edges = (d_late - d_early) - spread_d
    result.update({
        "clock_ps": (c_early, c_late), "clock_lane_nominal_ps": c_lane_nominal, "clock_nominal_ps": c_nominal,
        "data_ps": (d_early, d_late), "data_lane_nominal_ps": d_lane_nominal, "data_nominal_ps": d_nominal,
        "derate_lane_ps": c_lane_derate + d_lane_derate,
        "derate_top_ps": (c_derate - c_lane_derate) + (d_derate - d_lane_derate),
        "loads_ps": (spread_c - c_derate) + (spread_d - d_derate),
        "edges_ps": edges,
        "setup_ps": setup, "hold_ps": hold,
    })
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", required=True, help="folder of the top's timing sessions")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--view-model-ps", type=float, nargs="+", required=True,
                        help="how much worse the views read a side than flat timing, one figure or one a corner")
    parser.add_argument("--least", type=float, default=1.0, help="least slack a side must keep, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.view_model_ps) not in (1, len(args.corners)):
        sys.exit(f"tx_budget: {len(args.view_model_ps)} view model figures for {len(args.corners)} corners")
    models = dict(zip(args.corners, args.view_model_ps * len(args.corners) if len(args.view_model_ps) == 1
                      else args.view_model_ps))

    lines = []
    failures = 0
    closes = True
    lines.append("tx window of lane 0, tx_dq[0], flat timing in func, item by item (ps; items take both sides together)")
    lines.append("")
    header = ("corner", "window", "uncertainty", "derates_lane", "derates_top", "loads_slews", "rise_fall",
              "left", "setup", "hold", "view_setup", "view_hold", "verdict")
    lines.append("  ".join(f"{name:>12}" for name in header))
    for corner in args.corners:
        model = models[corner]
        path = Path(args.runs) / f"{corner}_func" / "tx_branches.tsv"
        try:
            item = corner_budget(path)
        except Unreadable as error:
            lines.append(f"FAIL  budget/{corner}: {error}")
            failures += 1
            continue
        spent = item["derate_lane_ps"] + item["derate_top_ps"] + item["loads_ps"] + item["edges_ps"]
        left = 40.0 - spent
        view_setup = item["setup_ps"] - model
        view_hold = item["hold_ps"] - model
        ok = view_setup >= args.least and view_hold >= args.least
        closes = closes and ok
        row = (corner, 80.0, -40.0, -item["derate_lane_ps"], -item["derate_top_ps"], -item["loads_ps"],
               -item["edges_ps"], left, item["setup_ps"], item["hold_ps"], view_setup, view_hold)
        lines.append("  ".join([f"{row[0]:>12}"] + [f"{value:12.1f}" for value in row[1:]]
                               + [f"{'closes' if ok else 'short':>12}"]))
        lines.append(f"{'':>12}  shared pin {item['shared']}; clock branch {item['clock_ps'][0]:.1f} to "
                     f"{item['clock_ps'][1]:.1f} ps (nominal {item['clock_nominal_ps']:.1f}, lane part "
                     f"{item['clock_lane_nominal_ps']:.1f}); data branch {item['data_ps'][0]:.1f} to "
                     f"{item['data_ps'][1]:.1f} ps (nominal {item['data_nominal_ps']:.1f}, lane part "
                     f"{item['data_lane_nominal_ps']:.1f})")
        # Every bit of every lane: the worst sides in flat timing
        try:
            bits = read_table(Path(args.runs) / f"{corner}_func" / "tx.tsv", ("setup_slack_ps", "hold_slack_ps"))
        except Unreadable as error:
            lines.append(f"FAIL  budget/{corner}: {error}")
            failures += 1
            continue
        if len(bits) != 296:
            lines.append(f"FAIL  budget/{corner}: {len(bits)} tx bits in flat timing, not 296")
            failures += 1
            continue
        worst_setup = min(row["setup_slack_ps"] for row in bits)
        worst_hold = min(row["hold_slack_ps"] for row in bits)
        worst_ok = (worst_setup - model >= args.least and worst_hold - model >= args.least)
        closes = closes and worst_ok
        lines.append(f"{'':>12}  all 296 bits: flat setup at least {worst_setup:.1f}, hold at least {worst_hold:.1f}; "
                     f"through such views {worst_setup - model:.1f} and "
                     f"{worst_hold - model:.1f}: {'closes' if worst_ok else 'short'}")
        if not worst_ok:
            lines.append(f"FAIL  budget/{corner}: through such views the worst bits would keep "
                         f"{worst_setup - model:.1f} ps of setup and {worst_hold - model:.1f} "
                         f"ps of hold, less than {args.least:.1f} ps")
        if abs(left - (item["setup_ps"] + item["hold_ps"])) > 0.05:
            lines.append(f"FAIL  budget/{corner}: the items leave {left:.2f} ps, the slacks add up to "
                         f"{item['setup_ps'] + item['hold_ps']:.2f} ps")
            failures += 1
    lines.append("")
    figures = ", ".join(f"{models[corner]:.1f} ps at {corner.upper()}" for corner in args.corners)
    lines.append(f"views with the launch clock at a lane pin of its own read each side {figures} "
                 f"below flat timing; the budget {'closes' if closes and not failures else 'does not close'} "
                 f"with at least {args.least:.1f} ps a side")
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failures or not closes else 0


if __name__ == "__main__":
    sys.exit(main())
