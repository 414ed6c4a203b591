import bbfb_model as model
from scenario import Case, load_sets, tune_word


def setup(case):
    load_sets(case)
    case.write(model.DRIVE_AMPLITUDE, 4000)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.TRACKER_CONFIG, (6 << 4) | 3)
    case.write(model.SEQ_DAMP1_TURNS, 2)
    case.write(model.SEQ_GROW_TURNS, 200)
    case.write(model.CONTROL, 0b0101)


def reset_during_readout(case, turn, length, waiting=True, refuse=False):
    case.at(turn)
    if waiting:
        case.readout(4 * 150 + 1)
    start = case.cycle(turn, 60)
    # An access started right after a one-cycle reset meets the first axi_clk edge that sees the
    # reset when the reset's line is followed by an axi_clk edge, and is refused there
    if case.stimulus.aclken[start] != refuse:
        start += 1
    case.core_reset(start, length)
    end = start + length
    case.cursor = end
    return end


def build():
    case = Case("reset_core", 15000)
    case.oscillate(0.2371, 25, mode=2)
    case.oscillate(0.2371, 10, phase=0.4)
    case.finish()

    case.at(1)
    setup(case)
    end = reset_during_readout(case, 8, 1, waiting=False, refuse=True)
    case.write_at(end, model.DRIVE_AMPLITUDE, 1234)
    case.read(model.DRIVE_AMPLITUDE)
    case.read(model.ID)
    end = reset_during_readout(case, 9, 1, waiting=False, refuse=True)
    case.read_at(end, model.ID)
    case.read(model.ID)
    case.at(10)
    case.read(model.STATUS)
    case.read(model.ROLE_MAP)
    setup(case)
    turn = case.next_turn(3)
    case.read(model.STATUS)
    end = reset_during_readout(case, turn + 1, 16)
    case.write_at(end, model.ROLE_MAP, 0b10)
    case.read(model.ROLE_MAP)
    turn = case.next_turn(2)
    case.read(model.STATUS)
    setup(case)
    turn = case.next_turn(3)
    end = reset_during_readout(case, turn, 300)
    case.read_at(end, model.STATUS)
    case.read(model.DRIVE_AMPLITUDE)
    turn = case.next_turn(2)
    setup(case)
    end = reset_during_readout(case, turn + 8, 1)
    case.read_at(end, model.ID)
    case.at(turn + 9)
    case.read(model.STATUS)
    case.readout(77)
    return case
