# bad input for the stress run: its expected responses from a model that answers a capture-window
# read of the record in collection with the record's previous contents
import pathlib
import sys

# this folder holds a scenario named fit, which would hide the model's own module
CASES = pathlib.Path(__file__).resolve().parent
sys.path[0] = str(CASES.parent.parent / "model")

import bbfb_model
import cases

bbfb_model.Model.collected_word = lambda model, record, first, cycle: None
cases.generate(CASES / "stress.py", pathlib.Path(sys.argv[1]))
