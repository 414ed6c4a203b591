#!/usr/bin/env python3
import argparse
from pathlib import Path

import database
import results


SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's routed database")
    parser.add_argument("--utilization", type=float, default=52.0, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.5, help="percentage points")
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--note", default="")
    arguments = parser.parse_args()

    # The plan sizes the lane from cells plus SRAMs at 52% of the core, so utilization counts both.
    header = ("utilization is standard cells and macros over the core area, fill cells left out; "
              "density is standard cells over the core area less the macros; aspect ratio is the outline's "
              "width over its height")
    if arguments.note:
        header += f"; {arguments.note}"
    figures = results.Figures("lane_area", arguments.csv, header)

    def body():
        found, log = database.areas(arguments.lane, arguments.work)
        x0, y0, x1, y1 = found["core"]
        core = (x1 - x0) * (y1 - y0)
        if core <= 0:
            raise results.Unmeasured(f"empty core in {log}")
        if found["cell"] <= 0 or found["macro_count"] == 0:
            raise results.Unmeasured(f"no standard cells or no macros in {log}")
        print(f"  core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {found['cell']:.0f} um2, "
              f"{found['macro_count']} macros {found['macro']:.0f} um2")
        figures.check("lane_utilization_pct", 100 * (found["cell"] + found["macro"]) / core,
                      (arguments.utilization, arguments.utilization_tolerance), str(log), "near")
        figures.note("lane_cell_density_pct", 100 * found["cell"] / (core - found["macro"]), str(log))
        die = found["die"]
        figures.check("lane_aspect_ratio", (die[2] - die[0]) / (die[3] - die[1]),
                      (arguments.aspect, arguments.aspect_tolerance), str(log), "near")

        # outline that the measured area needs, with the same core margins
        margin_x = (x0 - die[0]) + (die[2] - x1)
        margin_y = (y0 - die[1]) + (die[3] - y1)
        need = (found["cell"] + found["macro"]) / (arguments.utilization / 100)
        best = None
        for rows in range(100, 1000):
            height = rows * ROW_HEIGHT
            width = round((need / (height - margin_y) + margin_x) / SITE_WIDTH) * SITE_WIDTH
            error = abs(width / height - arguments.aspect)
            if best is None or error < best[0]:
                best = (error, width, height)
        figures.note("lane_outline_width_um", best[1], str(log))
        figures.note("lane_outline_height_um", best[2], str(log))

    results.measure(figures, body)


if __name__ == "__main__":
    main()
