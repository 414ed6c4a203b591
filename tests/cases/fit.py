import bbfb_model as model
from scenario import Case, load_sets, tune_word

DAMP1 = 2
GROW = 24
DAMP2 = 96


def build():
    case = Case("fit", 40000)
    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.SEQ_DAMP1_TURNS, DAMP1)
    case.write(model.SEQ_GROW_TURNS, GROW)
    case.write(model.SEQ_DAMP2_TURNS, DAMP2)
    case.write(model.CONTROL, 0b1001)
    start, _ = case.position(case.operations[-1].cycle)
    grow = start + 1 + DAMP1
    damp = grow + GROW

    case.oscillate(0.2371, 4, mode=11, envelope=[(grow, 1092510500), (damp, 1066324947)])
    case.oscillate(0.2371, 2, mode=300, phase=0.6, envelope=[(grow, 1088730701), (damp, 1063004406)])
    case.finish()

    case.at(damp + 30)
    case.read(model.FIT_TURN)
    case.readout(600)
    case.at(damp + DAMP2 + 2)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    for bunch in (0, 1, 2, 3, 255, 256, 511, 600, 767, 1000, 1021, 1022):
        case.readout(bunch)
    case.readout(600, 1)
    return case
