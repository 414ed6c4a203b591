import bbfb_model as model
from scenario import Case, tune_word


def build():
    case = Case("drive", 9000)
    case.oscillate(0.40, 30, phase=0.2)
    case.oscillate(0.1234, 10, mode=9)
    case.finish()

    case.at(1)
    case.write(model.DRIVE_AMPLITUDE, 20000)
    case.write(model.NCO_FREQ, tune_word(0.40))
    case.at(8)
    case.write(model.DRIVE_AMPLITUDE, 0x7FFF)
    case.write(model.NCO_FREQ, tune_word(0.1234))
    case.at(12)
    case.read(model.NCO_FREQ)
    case.write(model.NCO_FREQ, tune_word(0.40))
    case.write(model.TRACKER_CONFIG, (0xC000 << 16) | (8 << 4) | 4)

    # CONTROL writes on both sides of the tick edge: the first takes effect two cycles before
    # it and closes the loop at that tick, the second takes effect at the tick edge and opens
    # the loop only at the next tick
    case.write_at(case.cycle(12, 124), model.CONTROL, 0b0100)
    case.at(24)
    case.read(model.NCO_FREQ)
    case.write(model.DRIVE_AMPLITUDE, 12345)
    case.write_at(case.cycle(24, 126), model.CONTROL, 0)
    case.at(25)
    case.read(model.CONTROL)
    case.at(30)
    case.read(model.NCO_FREQ)
    case.read(model.DRIVE_AMPLITUDE)
    case.write(model.DRIVE_AMPLITUDE, 0)
    return case
