#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CLOCK_GATE = ROOT / "scripts/scan_shift/sg13g2_slgcp_1.v"


def fail(message):
    print(f"FOUR STATE FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder that stands for rtl/")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    start = time.time()

    design = json.loads((ROOT / "design.json").read_text())
    sources = [arguments.rtl / Path(name).relative_to("rtl") for name in design["files"]]
    models = [SRAM_MODELS / name for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                                              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                                              "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                                              "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in [*sources, *models, CLOCK_GATE]:
        if not path.is_file():
            fail(f"{path} is missing")

    # the kit's SRAM models need FUNCTIONAL for their behavioural core
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    simulation = work / "four_state.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(simulation),
         str(HERE / "four_state_tb.sv"), str(CLOCK_GATE), *map(str, models), *map(str, sources)],
        work / "iverilog.log")
    log = work / "simulation.log"
    run(["vvp", "-n", str(simulation)], log)

    report = log.read_text().splitlines()
    print("\n".join(line for line in report if line.startswith("cycle") or " checked " in line))
    seconds = time.time() - start
    if "FOUR STATE PASS" not in report:
        fail(f"unknown control outputs after reset, {seconds:.0f} s")
    print(f"FOUR STATE PASS: {seconds:.0f} s")


if __name__ == "__main__":
    main()
