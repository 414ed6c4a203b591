import bbfb_model as model
from scenario import DAMP_TAPS, GROW_TAPS, Case


def tap(coefficient_set, index):
    return model.COEFFICIENT + 4 * (8 * coefficient_set + index)


def build():
    case = Case("coef", 11000)
    case.oscillate(0.2371, 40, mode=3)
    case.oscillate(0.3127, 20, mode=100, phase=0.3)
    case.finish()

    case.at(1)
    case.write(tap(0, 0), 1000)
    case.coefficients(1, DAMP_TAPS)
    case.write(model.ROLE_MAP, 0b01)
    case.next_turn()
    case.write(tap(1, 2), 5)
    case.write(tap(1, 7), 0x4000)
    case.coefficients(0, GROW_TAPS)
    case.write(model.SEQ_GROW_TURNS, 2)
    case.write(model.SEQ_DAMP1_TURNS, 0)
    case.write(model.SEQ_DAMP2_TURNS, 0)

    for index in range(4):
        turn = case.next_turn()
        case.write(model.CONTROL, 0b0001)
        if index == 0:
            case.write_at(case.cycle(turn, 150), tap(0, 5), 0x0777)
            case.write_at(case.cycle(turn, 200), tap(1, 5), 0x0777)
        case.write_at(case.cycle(turn, 252 + index), tap(0, index), 0x1234)
        case.at(turn + 1)
        case.write(tap(1, 5 - index), (DAMP_TAPS[5 - index] // 2) & 0xFFFF)
        case.at(turn + 2)
        case.write(tap(1, index), (DAMP_TAPS[index] + 300) & 0xFFFF)
        case.read(model.STATUS)
        case.at(turn + 4)

    # the set swaps at a slot 0 whose marker is missing; the old set is free in that turn
    turn = case.next_turn()
    case.write(model.CONTROL, 0b0001)
    case.stimulus.marker[case.cycle(turn + 3)] = False
    case.write_at(case.cycle(turn + 3, 40), tap(0, 1), GROW_TAPS[1] & 0xFFFF)
    case.write_at(case.cycle(turn + 3, 60), tap(1, 1), DAMP_TAPS[1] & 0xFFFF)
    case.at(turn + 5)
    case.read(model.STATUS)
    case.read(tap(1, 0))

    # writes that meet a slot 0 or a tick are judged at the edge at which they take effect
    role = 0b01
    turn = case.next_turn()
    for lead in (1, 2):
        old = role & 1
        value = (DAMP_TAPS[4] + 16 * lead) & 0xFFFF
        role ^= 0b11
        case.write_at(case.cycle(turn, 16), model.ROLE_MAP, role)
        case.write_at(case.cycle(turn + 1) - lead, tap(old, 4), value)
        role ^= 0b11
        case.write_at(case.cycle(turn + 1, 16), model.ROLE_MAP, role)
        case.write_at(case.cycle(turn + 1, 128) - lead, tap(old, 4), value)
        turn += 2
    case.at(turn + 1)
    case.read(model.STATUS)
    return case
