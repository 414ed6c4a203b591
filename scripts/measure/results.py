import csv
import os
import subprocess
import sys
from pathlib import Path

PLATFORM_LIBRARIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIBRARIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# the SRAMs' only fast view is at -55 C
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


class Unmeasured(Exception):
    pass


def corner_name(role):
    return CORNERS[role][0]


def liberty(role, macros=MACROS):
    cells, sram = CORNERS[role]
    macro_views = [SRAM_LIBRARIES / f"{macro}_{sram}.lib" for macro in macros]
    return [PLATFORM_LIBRARIES / f"sg13g2_stdcell_{cells}.lib"] + macro_views, macro_views


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise Unmeasured(f"missing input {path}")


def start(command, log, env=None):
    handle = open(log, "w")
    try:
        process = subprocess.Popen([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
    except FileNotFoundError:
        raise Unmeasured(f"{command[0]} not found")
    return process, handle, log, Path(str(command[0])).name


def finish(job):
    process, handle, log, name = job
    code = process.wait()
    handle.close()
    text = Path(log).read_text()
    if code != 0 or "\nError" in text or text.startswith("Error"):
        raise Unmeasured(f"{name} failed, see {log}")
    return text


def run(command, log, env=None):
    return finish(start(command, log, env))


class Figures:
    def __init__(self, measurement, csv_path, header):
        self.measurement = measurement
        self.csv_path = Path(csv_path)
        self.rows = []
        print(f"{measurement}: {header}")

    def check(self, name, value, limit, source, kind="max"):
        if kind == "max":
            passed = value <= limit
        elif kind == "min":
            passed = value >= limit
        else:
            passed = abs(value - limit[0]) <= limit[1]
        if kind == "near":
            limit_text = f"{limit[0]:g} +- {limit[1]:g}"
        else:
            limit_text = f"{kind} {limit:g}"
        verdict = "PASS" if passed else "FAIL"
        self.rows.append([name, f"{value:.4f}", limit_text, verdict, source])
        print(f"{name:<44} {value:>12.4f}  {limit_text:<16} {verdict}")

    def note(self, name, value, source):
        self.rows.append([name, f"{value:.4f}", "", "INFO", source])
        print(f"{name:<44} {value:>12.4f}  {'not judged':<16} INFO")

    def close(self, error=None):
        self.csv_path.parent.mkdir(parents=True, exist_ok=True)
        with open(self.csv_path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["name", "value", "limit", "verdict", "source"])
            writer.writerows(self.rows)
            if error:
                writer.writerow([self.measurement, "", "", "FAIL", error])
        failed = [row[0] for row in self.rows if row[3] == "FAIL"]
        if error:
            print(f"{self.measurement} FAIL: {error}")
            return 1
        if not self.rows:
            print(f"{self.measurement} FAIL: no figure measured")
            return 1
        if failed:
            print(f"{self.measurement} FAIL: {', '.join(failed)}")
            return 1
        print(f"{self.measurement} PASS")
        return 0


def measure(figures, body):
    try:
        body()
    except Unmeasured as error:
        sys.exit(figures.close(str(error)))
    sys.exit(figures.close())
