#!/usr/bin/env python3
# ===========================================================================
# lane_conditions.py : the lanes' clock conditions in the routed top
# ===========================================================================

# The lane alone is timed with core_clk and core_clk_tx at a stated
# transition and its tx pins at a stated load. This table holds the top to
# both, lane by lane, and gives the load on each core_clk_tx pin.

import argparse
import sys
from pathlib import Path

from tables import Table, Unreadable, limit, load_limits, read_table, session_problems, stop

LANES = [f"lane{lane}" for lane in range(8)]


def main():
    parser = argparse.ArgumentParser(description="Lane clock conditions in the top")
    parser.add_argument("--runs", required=True, help="folder of the CORNER_MODE sessions")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True, help="table path without suffix")
    args = parser.parse_args()

    try:
        limits = load_limits(args.limits)
        transition = limit(limits, "lane_core_clk_transition_ps")
        load = limit(limits, "lane_tx_clk_load_ff")
    except Unreadable as error:
        stop(str(error))

    table = Table("Lane clock conditions in the top: clock pin transitions and tx pin loads at each lane's pins")
    for corner in args.corners:
        run = Path(args.runs) / f"{corner}_func"
        problems = session_problems(run)
        if problems:
            table.fail(f"session/{corner}/func", "; ".join(problems))
        try:
            pins = read_table(run / "pins.tsv", numeric=("slew_ps",))
            loads = read_table(run / "loads.tsv", numeric=("tx_clk_load_ff", "tx_data_load_ff", "core_clk_tx_load_ff"))
        except Unreadable as error:
            table.fail(f"conditions/{corner}", str(error))
            continue
        for scope in LANES:
            slews = [pin["slew_ps"] for pin in pins if pin["scope"] == scope and pin["role"] == "core_clk_pin"]
            tx_slews = [pin["slew_ps"] for pin in pins if pin["scope"] == scope and pin["role"] == "core_clk_tx_pin"]
            caps = [entry for entry in loads if entry["scope"] == scope]
            if len(slews) != 1 or len(tx_slews) != 1 or len(caps) != 1:
                table.fail(f"{scope}/{corner}", f"{len(slews)} core_clk pins, {len(tx_slews)} core_clk_tx pins "
                           f"and {len(caps)} tx pin loads found")
                continue
            table.judge(f"transition/{scope}/{corner}", f"{slews[0]:.1f} ps", f"at most {transition:.0f} ps",
                        0 <= slews[0] <= transition, "core_clk at the lane pin")
            table.judge(f"transition/{scope}/core_clk_tx/{corner}", f"{tx_slews[0]:.1f} ps", f"at most {transition:.0f} ps",
                        0 <= tx_slews[0] <= transition, "core_clk_tx at the lane pin")
            # No limit applies to the load that core_clk_tx puts on the top's branch; it must only be read
            tx_clock_load = caps[0]["core_clk_tx_load_ff"]
            table.judge(f"load/{scope}/core_clk_tx/{corner}", f"{tx_clock_load:.2f} fF", "reported",
                        tx_clock_load > 0, "on the net of the lane's core_clk_tx pin, pins and wire")
            clock_load = caps[0]["tx_clk_load_ff"]
            data_load = caps[0]["tx_data_load_ff"]
            table.judge(f"load/{scope}/tx_clk/{corner}", f"{clock_load:.2f} fF", f"at most {load:.1f} fF",
                        0 <= clock_load <= load, "on the lane's tx_clk pin")
            table.judge(f"load/{scope}/tx_data/{corner}", f"{data_load:.2f} fF", f"at most {load:.1f} fF",
                        0 <= data_load <= load, f"the most on a tx data pin ({caps[0]['data_pin']})")
    sys.exit(table.finish(args.out))


if __name__ == "__main__":
    main()
