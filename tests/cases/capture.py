import bbfb_model as model
from scenario import Case, load_sets, tune_word

RECORD_WORDS = 16


def build():
    case = Case("capture", 40000)
    case.oscillate(0.2371, 20, mode=1, envelope=[(8, 1077469586)])
    case.oscillate(0.3127, 9, mode=400)
    case.finish()

    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(0.2371))
    # four entries share slot 0, the others are one slot in four with every address bit used
    case.select([0, 1, 2, 3] + [16 * entry + 4 * (entry // 2 % 4) + entry % 4 for entry in range(4, 64)])
    case.write(model.CAPTURE_CONFIG, (64 << 16) | 1)
    case.read(model.CAPTURE_CONFIG)
    case.write(model.SEQ_GROW_TURNS, 200)
    case.write(model.CONTROL, 0b0001)
    start, _ = case.position(case.operations[-1].cycle)
    first = start + 1

    for record in (0, 1, 2, 40, 41):
        case.at(first + record + 2)
        for word in (0, 5, 15):
            case.read(model.CAPTURE_WINDOW + 4 * (RECORD_WORDS * record + word))
    case.at(first + 130)
    case.read(model.STATUS)
    for record in (0, 63, 64, 100, 126, 127):
        for word in (0, 1, 7, 8, 14, 15):
            case.read(model.CAPTURE_WINDOW + 4 * (RECORD_WORDS * record + word))
    case.read(model.SELECT + 4 * 63)
    return case
