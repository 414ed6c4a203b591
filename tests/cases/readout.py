import numpy as np

import bbfb_model as model
from scenario import Case, load_sets, tune_word


def build():
    case = Case("readout", 13000)
    case.oscillate(0.2371, 30, mode=7, envelope=[(6, 1077469586)])
    case.oscillate(0.2371, 8, phase=0.3)
    case.finish()

    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.DRIVE_AMPLITUDE, 1000)
    case.write(model.SEQ_GROW_TURNS, 1000)
    case.write(model.CONTROL, 0b0001)
    case.next_turn(2)

    bunches = [40, 41, 42, 43, 44, 45, 46, 47, 1020, 1023, 66, 73]
    for phase in range(2):
        for index, bunch in enumerate(bunches):
            cycle = case.place() + ((index + phase) & 1)
            case.add(cycle, "read", model.READOUT_WINDOW + 8 * bunch + 4 * (index & 1), spacing=320)
        if phase == 0:
            shift = case.place()
            if shift % 2 == 0:
                shift += 1
            case.stimulus.aclken[shift:] = (np.arange(shift, case.cycles) % 2) == 0
            case.cursor = shift + 64
    case.read(model.FIT_TURN)

    # the reply comes from the first pass of a sample driven at least 8 cycles before the
    # read starts (10 before the AR handshake), so a pass 9 or 10 cycles before must not answer
    for index, lag in enumerate([8, 9, 10, 9]):
        start = case.place()
        if not case.stimulus.aclken[start - 1]:
            start += 1
        _, slot = case.position(start - lag)
        case.readout(4 * slot + index, 1, cycle=start, exact=True)
    case.read(model.FIT_TURN)
    return case
