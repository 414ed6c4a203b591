import bbfb_model as model
from scenario import Case, load_sets, tune_word


def setup(case, fit=False):
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.DRIVE_AMPLITUDE, 2500)
    if fit:
        case.write(model.SEQ_GROW_TURNS, 40)
        case.write(model.CONTROL, 0b0001)


def build():
    case = Case("warmup", 24000)
    case.oscillate(0.2371, 35, mode=13, envelope=[(5, 1077469586), (30, 1066324947)])
    case.finish()
    marker = case.stimulus.marker

    case.at(1)
    setup(case, fit=True)
    turn, _ = case.position(case.operations[-1].cycle)
    case.at(turn + 6)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    dropped = case.cycle(turn + 8)
    marker[dropped] = False
    case.at(turn + 8)
    case.read(model.STATUS)
    case.readout(4 * 200 + 2)
    case.at(turn + 10)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    case.readout(4 * 200 + 2)
    case.at(turn + 12)
    case.write(model.MARKER_CLEAR, 0x1F)

    for length in (1, 16, 300):
        turn = case.next_turn(2)
        start = case.cycle(turn, 140)
        case.core_reset(start, length)
        if length == 16:
            # the lanes stay unaligned for more than a turn, so kick_marker shows their free-running count
            marker[case.cycle(turn + 1)] = False
        case.at(turn + 1 + length // 256)
        case.read(model.STATUS)
        case.readout(4 * 80 + 1, 1)
        case.readout(4 * 180 + 3)
        turn = case.next_turn()
        case.read(model.STATUS)
        setup(case)
        case.next_turn(8)
        case.read(model.STATUS)
        case.readout(4 * 80 + 1, 1)
    return case
