import bbfb_model as model
from scenario import Case

PATTERNS = [0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000]
REGISTERS = [model.ROLE_MAP, model.SEQ_DAMP1_TURNS, model.SEQ_GROW_TURNS, model.SEQ_DAMP2_TURNS,
             model.NCO_FREQ, model.DRIVE_AMPLITUDE, model.TRACKER_CONFIG, model.CAPTURE_CONFIG]
UNMAPPED = [0x034, 0x0FC, 0x240, 0x1000, 0x1FFC, 0x6000, 0xFFFC]


def build():
    case = Case("registers", 14000)
    case.oscillate(0.2371, 20)
    case.finish()

    case.at(1)
    case.read(model.ID)
    case.read(model.ID + 3)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    case.read(model.MARKER_CLEAR)
    for pattern in PATTERNS:
        for address in REGISTERS:
            case.write(address, pattern)
            case.read(address)
    case.write(model.CONTROL, 0b1100)
    case.read(model.CONTROL)
    case.write(model.CONTROL, 0)
    case.read(model.CONTROL)
    for entry in (0, 1, 31, 62, 63):
        case.write(model.SELECT + 4 * entry, 0x3FF ^ (entry * 0x111))
    for entry in (0, 1, 31, 62, 63):
        case.read(model.SELECT + 4 * entry)
    case.write(model.SEQ_GROW_TURNS, 0x1234)
    case.write(model.SEQ_GROW_TURNS, 0xBEEF, partial=True)
    case.read(model.SEQ_GROW_TURNS)
    case.write(model.SELECT + 8, 0x2AA, partial=True)
    case.read(model.SELECT + 8)
    case.write(model.SEQ_GROW_TURNS, 0x5678, partial=True, strobe=0xE)
    case.write(model.CAPTURE_CONFIG, 0x00400001, partial=True, strobe=0x8)
    case.read(model.SEQ_GROW_TURNS)
    case.read(model.CAPTURE_CONFIG)
    case.write(model.COEFFICIENT + 4 * (8 + 6), 0x1234)
    case.write(model.COEFFICIENT + 4 * (8 + 7), 0x4321)
    for address in UNMAPPED:
        case.write(address, 0x12345678)
        case.read(address)
    case.read(model.COEFFICIENT + 4 * 9)
    case.readout(517, 1)
    case.readout(2)
    for address in (model.ID, model.STATUS, model.FIT_TURN, model.CAPTURE_WINDOW + 8, model.READOUT_WINDOW + 16):
        case.write(address, 0xFFFFFFFF)
    case.read(model.ID)
    case.write(model.MARKER_CLEAR, 0x1F)
    case.read(model.STATUS)
    case.read(model.NCO_FREQ)
    return case
