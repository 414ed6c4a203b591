import numpy as np

import bbfb_model as model
import cordic

TURN = 256
WINDOW_FIRST = 16
WINDOW_LAST = 96
SPACING = 16
READOUT_SPACING = 320

# NCO_FREQ reads one turn apart measure the phase error of the tracker step between them
PROBE_START = 1
PROBE_EARLY = 2
PROBE_SETTLED = 3


def tune_word(tune):
    return round(tune * (1 << 32)) & model.MASK32


def noise_sequence(cycles, seed):
    values = np.zeros(cycles, np.int64)
    state = seed & model.MASK32 or 1
    for index in range(cycles):
        values[index] = state
        feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) & model.MASK32) | feedback
    return values


class Case:
    def __init__(self, name, cycles, first_marker=200, reset_length=16):
        self.name = name
        self.cycles = cycles
        self.stimulus = model.Stimulus(cycles)
        self.first_marker = first_marker
        self.stimulus.marker[first_marker::TURN] = True
        self.operations = []
        self.figure = 0
        self.tracker_tolerance = 0
        self.tracker_ki_shift = 0
        self.cursor = 0
        self.amplitude = np.zeros((cycles, 4), np.int64)
        self.core_reset(0, reset_length)
        self.axi_reset(0, reset_length)

    def cycle(self, turn, slot=0):
        return self.first_marker + TURN * turn + slot

    def position(self, cycle):
        return (cycle - self.first_marker) // TURN, (cycle - self.first_marker) % TURN

    def core_reset(self, start, length):
        self.stimulus.reset_n[start:start + length] = False

    def axi_reset(self, start, length):
        self.stimulus.axi_reset_n[start:start + length] = False

    def oscillate(self, tune, amplitude, mode=0, phase=0.0, envelope=(), bunches=None):
        """Adds A(n) cos(2 pi (tune n + mode b / 1024 + phase)) to every bunch b in bunches.

        The amplitude starts at amplitude ADC LSBs and is multiplied each turn from turn t on by
        factor / 2**30 for every (t, factor) in envelope, in integer arithmetic.
        """
        cycles = np.arange(self.cycles)
        relative = cycles - self.first_marker
        turn = relative // TURN
        slot = relative % TURN
        first = int(turn.min())
        last = int(turn.max())
        level = np.zeros(last - first + 1, np.int64)
        value = amplitude << 16
        factor = 1 << 30
        changes = dict(envelope)
        for index, number in enumerate(range(first, last + 1)):
            if number in changes:
                factor = changes[number]
            if number > 0:
                value = (value * factor) >> 30
            level[index] = value
        level = level[turn - first]
        tune_step = tune_word(tune)
        mode_step = (mode << 22) & model.MASK32
        offset = tune_word(phase)
        for lane in range(4):
            bunch = 4 * slot + lane
            angle = (tune_step * turn + mode_step * bunch + offset) & model.MASK32
            cos, _ = cordic.rotate(angle)
            wave = (level * cos) >> 31
            if bunches is not None:
                wave = np.where(np.isin(bunch, bunches), wave, 0)
            self.amplitude[:, lane] += wave

    def finish(self, noise_seed=0x1D872B41):
        noise = noise_sequence(self.cycles, noise_seed)
        table = np.array([-1, 0, 0, 1], np.int64)
        for lane in range(4):
            self.stimulus.adc[:, lane] = np.clip(
                self.amplitude[:, lane] + table[(noise >> (8 * lane)) & 3], -128, 127)

    def fits(self, cycle):
        slot = (cycle - self.first_marker) % TURN
        return WINDOW_FIRST <= slot <= WINDOW_LAST

    def place(self, cycle=None):
        if cycle is not None:
            self.cursor = max(self.cursor, cycle)
        slot = (self.cursor - self.first_marker) % TURN
        if slot < WINDOW_FIRST:
            self.cursor += WINDOW_FIRST - slot
        elif slot > WINDOW_LAST:
            self.cursor += TURN - slot + WINDOW_FIRST
        return self.cursor

    def at(self, turn, slot=WINDOW_FIRST):
        self.cursor = self.cycle(turn, slot)

    def add(self, cycle, kind, address, data=0, partial=False, spacing=SPACING, strobe=0x3):
        operation = model.Operation(cycle, kind, address, data, partial, strobe)
        self.operations.append(operation)
        self.cursor = max(self.cursor, cycle + spacing)
        return operation

    def write(self, address, data, partial=False, strobe=0x3):
        return self.add(self.place(), "write", address, data, partial, strobe=strobe)

    def read(self, address):
        return self.add(self.place(), "read", address)

    def readout(self, bunch, half=0, cycle=None, exact=False):
        if cycle is None:
            cycle = self.place()
        operation = self.add(cycle, "read", model.READOUT_WINDOW + 8 * bunch + 4 * half, spacing=READOUT_SPACING)
        operation.exact = exact
        return operation

    def write_at(self, cycle, address, data, partial=False):
        return self.add(cycle, "write", address, data, partial)

    def read_at(self, cycle, address, spacing=SPACING):
        return self.add(cycle, "read", address, spacing=spacing)

    def probe(self, cycle, kind):
        operation = self.read_at(cycle, model.NCO_FREQ)
        operation.probe = kind
        return operation

    def coefficients(self, coefficient_set, taps):
        for tap, value in enumerate(taps):
            self.write(model.COEFFICIENT + 4 * (8 * coefficient_set + tap), value & 0xFFFF)

    def select(self, bunches):
        for entry, bunch in enumerate(bunches):
            self.write(model.SELECT + 4 * entry, bunch)

    def next_turn(self, turns=1):
        turn, _ = self.position(self.cursor)
        self.at(turn + turns)
        return turn + turns


# six-tap sets of the mode study: damping at tunes 0.2371 and 0.3127, or at 0.2371 only
DAMP_TAPS = [1145, 8677, -1445, -1717, -2652, -2976]
GROW_TAPS = [3381, 4856, -338, -1248, -4933, 679]


def load_sets(case, damp=DAMP_TAPS, grow=GROW_TAPS):
    case.coefficients(1, damp)
    case.write(model.ROLE_MAP, 0b01)
    case.next_turn()
    case.coefficients(0, grow)
