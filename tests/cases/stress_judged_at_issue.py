# bad input for the stress run: its expected responses from a model that judges a coefficient
# write at the cycle it is issued instead of at the edge where it takes effect
import pathlib
import sys

# this folder holds a scenario named fit, which would hide the model's own module
CASES = pathlib.Path(__file__).resolve().parent
sys.path[0] = str(CASES.parent.parent / "model")

import cases
import timing

timing.SET_CHANGE_EDGE = 1 << 40
cases.generate(CASES / "stress.py", pathlib.Path(sys.argv[1]))
