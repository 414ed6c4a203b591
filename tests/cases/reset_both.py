import bbfb_model as model
from scenario import Case, load_sets, tune_word

OFFSETS = [0, 1, 2, 3, 4, 5, 6, 8, 12, 19, 20, 21, 22, 23, 24]


def build():
    case = Case("reset_both", 15000)
    case.oscillate(0.2371, 30, mode=5)
    case.finish()

    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.SEQ_GROW_TURNS, 500)
    case.write(model.CONTROL, 0b0001)
    turn = case.next_turn(2)
    for offset in OFFSETS:
        operation = case.add(case.cycle(turn, 30), "read", model.READOUT_WINDOW + 8 * (4 * 50 + offset % 4))
        start = operation.cycle + offset
        if case.stimulus.aclken[start]:
            start -= 1
        case.core_reset(start + 1, 1)
        case.axi_reset(start, 2)
        case.read_at(start + 2, model.ID)
        turn += 3
        case.at(turn - 1)
        case.read(model.ROLE_MAP)
    return case
