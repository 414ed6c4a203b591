"""Design description of the grow-damp sign-off configuration, from the ECO top's description.

The bench check allows twelve runs, and the top's bench already has twelve. The grow-damp
configuration keeps the top's runs but one, which its [[extra_bench]] holds instead, and adds the
grow-damp case, so that its whole run judges coverage and mutants on the top's runs and the case
together and holds the case's figure with its goal. The run taken out must be exactly the one that
the configuration's extra bench names, on the same bench and data.

With --alone the bench holds the grow-damp case alone (release 1.1's RTL with the patched bench,
whose case folder holds no other vectors).

Writes the description to standard output; any mismatch ends with 'GROW DAMP DESIGN FAIL:'.
"""
import argparse
import json
import sys
import tomllib

MOST_RUNS = 12


def fail(message):
    print("GROW DAMP DESIGN FAIL: %s" % message, file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the ECO top's design description")
parser.add_argument("--cases", required=True, help="folder of the grow-damp case and its reference rates")
parser.add_argument("--config", help="the grow-damp configuration, whose [[extra_bench]] names the run taken out")
parser.add_argument("--alone", action="store_true")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
bench = design["bench"]
case = "+test=grow_damp +cases=" + arguments.cases

if arguments.alone:
    bench["data"] = [arguments.cases]
    bench["plusargs"] = [case]
else:
    if arguments.config is None:
        fail("--config is needed unless --alone is given")
    with open(arguments.config, "rb") as handle:
        extra = tomllib.load(handle).get("extra_bench", [])
    if len(extra) != 1:
        fail("%s has %d [[extra_bench]] tables, not one" % (arguments.config, len(extra)))
    extra = extra[0]
    for key in ("top", "files", "timescale"):
        if extra.get(key) != bench.get(key):
            fail("the extra bench's %s is %r, the top's bench has %r" % (key, extra.get(key), bench.get(key)))
    if extra.get("inc", []) != bench.get("inc", []):
        fail("the extra bench's inc is %r, the top's bench has %r" % (extra.get("inc", []), bench.get("inc", [])))
    moved = extra.get("plusargs", [])
    if len(moved) != 1 or moved[0] not in bench["plusargs"]:
        fail("the extra bench's plusargs %r are not one run of the top's bench %r" % (moved, bench["plusargs"]))
    if any(run.startswith("+test=grow_damp ") for run in bench["plusargs"]):
        fail("the top's bench already runs the grow-damp case")
    bench["plusargs"] = [run for run in bench["plusargs"] if run != moved[0]] + [case]
    bench["data"] = bench["data"] + [arguments.cases]

if len(bench["plusargs"]) > MOST_RUNS:
    fail("the bench has %d runs, the bench check allows %d" % (len(bench["plusargs"]), MOST_RUNS))

json.dump(design, sys.stdout, indent=1)
sys.stdout.write("\n")
