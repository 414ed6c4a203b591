import bbfb_model as model
from scenario import Case

REGISTER = model.SELECT + 4 * 5
AXI_RESET_LENGTH = 2


def axi_reset(case, cycle):
    if case.stimulus.aclken[cycle]:
        cycle -= 1
    case.axi_reset(cycle, AXI_RESET_LENGTH)
    return cycle + AXI_RESET_LENGTH


def build():
    case = Case("reset_axi", 9000)
    case.oscillate(0.2371, 30, mode=3)
    case.finish()

    case.at(1)
    case.write(model.SEQ_DAMP1_TURNS, 7)
    for offset in range(8):
        case.write(REGISTER, 0x100 + offset)
        operation = case.write(REGISTER, 0x200 + offset)
        end = axi_reset(case, operation.cycle + offset)
        case.read_at(end, REGISTER)
        case.read(model.SEQ_DAMP1_TURNS)
    for offset in range(8):
        operation = case.read(model.ID)
        end = axi_reset(case, operation.cycle + offset)
        case.read_at(end, model.ID)
    operation = case.readout(513)
    end = axi_reset(case, operation.cycle + 10)
    case.read_at(end, model.ID)
    case.readout(100)
    case.readout(100, 1)
    return case
