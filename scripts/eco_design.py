import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True)
parser.add_argument("--cases", required=True)
parser.add_argument("design")
parser.add_argument("out")
arguments = parser.parse_args()

copy = pathlib.PurePosixPath(arguments.copy)
design = json.load(open(arguments.design))


def moved(path):
    return str(copy / path)


# sources, bench, specification and model from the patched copy; the flow and its constraints are
# release 1.1's, which the ECO leaves unchanged
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

# the bench reads the patched model's vectors
if design["bench"]["data"] != ["build/cases"]:
    raise SystemExit("unexpected bench data: %s" % design["bench"]["data"])
design["bench"]["data"] = [arguments.cases]
design["bench"]["plusargs"] = [runs + " +cases=" + arguments.cases for runs in design["bench"]["plusargs"]]

with open(arguments.out, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
