#!/usr/bin/env python3
import argparse
from pathlib import Path

import database
import results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's routed database")
    parser.add_argument("--top", required=True, help="the top's routed database")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--limit", type=float, default=10.0, help="percent of standard-cell area")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    header = ("area of hold repair's cells (holdN) over all standard-cell area, fill cells and macros left out, "
              f"per level and for the die ({arguments.lanes} lanes and the top)")
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("hold_buffer_share", arguments.csv, header)

    def body():
        lane, lane_log = database.areas(arguments.lane, arguments.work)
        top, top_log = database.areas(arguments.top, arguments.work)
        for level, found, log in (("lane", lane, lane_log), ("top", top, top_log)):
            if found["cell"] <= 0:
                raise results.Unmeasured(f"no standard cells in {log}")
            print(f"  {level}: {found['hold_count']} hold cells, {found['hold']:.1f} of {found['cell']:.1f} um2")
            figures.check(f"hold_buffer_share_{level}_pct", 100 * found["hold"] / found["cell"], arguments.limit,
                          str(log))
        hold = arguments.lanes * lane["hold"] + top["hold"]
        cells = arguments.lanes * lane["cell"] + top["cell"]
        figures.check("hold_buffer_share_die_pct", 100 * hold / cells, arguments.limit, f"{lane_log} {top_log}")

    results.measure(figures, body)


if __name__ == "__main__":
    main()
