import re
from pathlib import Path

import results

HERE = Path(__file__).resolve().parent


def areas(database, work):
    results.require(database)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{Path(database).stem}_area.log"
    text = results.run(["openroad", "-exit", "-no_init", "-threads", "4", HERE / "database_area.tcl"], log,
                       {"MEASURE_DATABASE": str(Path(database).resolve())})
    found = {}
    for key in ("die", "core"):
        box = re.search(rf"^{key} (\S+) (\S+) (\S+) (\S+)$", text, re.M)
        if not box:
            raise results.Unmeasured(f"no {key} area in {log}")
        found[key] = [float(value) for value in box.groups()]
    for key in ("macro", "fill", "cell", "hold"):
        total = re.search(rf"^{key} (\d+\.\d+) (\d+)$", text, re.M)
        if not total:
            raise results.Unmeasured(f"no {key} total in {log}")
        found[key] = float(total.group(1))
        found[f"{key}_count"] = int(total.group(2))
    return found, log
