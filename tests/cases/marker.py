import bbfb_model as model
from scenario import Case, load_sets, tune_word

TIMEOUT_SPACING = 600


def build():
    case = Case("marker", 13000)
    case.oscillate(0.2371, 30, mode=3)
    case.finish()
    marker = case.stimulus.marker
    origin = case.first_marker

    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    case.write(model.DRIVE_AMPLITUDE, 3000)

    stretched = origin + 256 * 6
    marker[stretched + 1] = True
    case.at(9)
    case.read(model.STATUS)
    case.write(model.MARKER_CLEAR, 0x1F)

    dropped = origin + 256 * 11
    marker[dropped] = False
    case.at(12)
    case.read(model.STATUS)
    case.write(model.MARKER_CLEAR, 0x05)
    case.at(13)
    case.read(model.STATUS)
    case.write(model.MARKER_CLEAR, 0x1A)

    early = origin + 256 * 15
    marker[early:] = False
    marker[early - 1::256] = True
    case.at(17)
    case.read(model.STATUS)
    case.write(model.MARKER_CLEAR, 0x1F)

    shift = origin + 256 * 19 - 1
    marker[shift:] = False
    marker[shift - 100::256] = True
    base = shift - 100
    case.read_at(base + 256 * 2 + 40, model.STATUS)
    case.write(model.MARKER_CLEAR, 0x1F)

    repeated = base + 256 * 4
    marker[repeated + 128:repeated + 128 + 3 * 256:256] = True
    case.read_at(repeated + 256 * 4 + 40, model.STATUS)
    case.write(model.MARKER_CLEAR, 0x1F)

    stuck = base + 256 * 10 + 30
    marker[stuck:stuck + 700] = True
    case.read_at(stuck + 40, model.STATUS)
    case.add(stuck + 60, "read", model.READOUT_WINDOW + 8 * 401, spacing=TIMEOUT_SPACING)
    case.read_at(stuck + 680, model.STATUS)
    marker[stuck + 700:] = False
    marker[base + 256 * 14::256] = True
    case.read_at(base + 256 * 16 + 40, model.STATUS)
    case.write_at(base + 256 * 16 + 60, model.MARKER_CLEAR, 0x1F)
    case.read_at(base + 256 * 16 + 90, model.STATUS)
    case.add(base + 256 * 17 + 40, "read", model.READOUT_WINDOW + 8 * 401 + 4, spacing=320)
    return case
