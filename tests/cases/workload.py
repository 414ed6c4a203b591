import bbfb_model as model
from scenario import PROBE_EARLY, PROBE_SETTLED, PROBE_START, Case, load_sets

TUNE = 1018336746
DAMP1 = 30
GROW = 240
DAMP2 = 70

# loop gains 1/16 (proportional) and 1/2048 (integral) settle in about 100 turns; the model's
# phase error then stays within 1400 of 2^16 per turn, and the tolerance is 1/32 turn
KP_SHIFT = 4
KI_SHIFT = 11
TOLERANCE = 2048
SETTLED = 150


def build():
    case = Case("workload", 100000)
    case.figure = 4000
    case.tracker_tolerance = TOLERANCE
    case.tracker_ki_shift = KI_SHIFT

    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, TUNE)
    case.write(model.DRIVE_AMPLITUDE, 300)
    case.write(model.TRACKER_CONFIG, (0x0400 << 16) | (KI_SHIFT << 4) | KP_SHIFT)
    case.select([21 * entry + 3 for entry in range(48)])
    case.write(model.CAPTURE_CONFIG, (1 << 24) | (48 << 16) | 2)
    case.write(model.SEQ_DAMP1_TURNS, DAMP1)
    case.write(model.SEQ_GROW_TURNS, GROW)
    case.write(model.SEQ_DAMP2_TURNS, DAMP2)
    case.read(model.CAPTURE_CONFIG)

    # the start write takes effect at the tick edge itself, so the sequence and the tracker
    # start at the tick one turn later
    turn, _ = case.position(case.place())
    case.write_at(case.cycle(turn, 126), model.CONTROL, 0b0101)
    start = turn + 1
    grow = start + 1 + DAMP1
    damp = grow + GROW
    end = damp + DAMP2

    case.oscillate(0.2371, 8, mode=5, envelope=[(start + 1, 1057635697), (grow, 1085716280), (damp, 1041529569)])
    case.oscillate(0.2371, 5, phase=0.1)
    case.oscillate(0.3127, 3, mode=17, phase=0.25, envelope=[(grow, 1077469586), (damp, 1063004406)])
    case.finish()

    case.at(start)
    case.read(model.STATUS)
    case.read(model.CONTROL)
    case.at(start + 1)
    case.read(model.STATUS)
    for offset, kind in ((3, PROBE_START), (4, PROBE_EARLY), (20, PROBE_START), (21, PROBE_EARLY)):
        case.probe(case.cycle(start + offset, 200), kind)
    for first in (start + SETTLED, end - 12):
        case.probe(case.cycle(first, 200), PROBE_START)
        for offset in range(1, 5):
            case.probe(case.cycle(first + offset, 200), PROBE_SETTLED)
    case.at(grow + 100)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    case.read(model.NCO_FREQ)
    case.readout(3)
    case.readout(3, 1)
    case.at(end + 1)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    for bunch in (0, 3, 130, 513, 770, 1023):
        case.readout(bunch)
        case.readout(bunch, 1)
    for word in (0, 1, 11, 16, 27, 1000, 2000, 2043):
        case.read(model.CAPTURE_WINDOW + 4 * word)
    case.read(model.STATUS)
    return case
