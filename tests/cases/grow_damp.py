import copy

import numpy as np

import bbfb_model as model
import fit
import mode_study
from lane import TAPS
from scenario import TURN, Case, load_sets, noise_sequence, tune_word

DAMP1 = 32
GROW = 256
DAMP2 = 256
EVERY = 4
BUNCHES = [6, 135, 264, 393, 514, 643, 772, 901]

# mode 40 of the mode study, the mode that the grow set leaves undamped
MODE, TUNE = mode_study.MODES[1]
AMPLITUDE = 100.0
PHASE = 0.15
NOISE_SEED = 0x2B5C11E7
CYCLES = 152000


class Schedule(model.Model):
    """The model's sequencer alone: the coefficient set of every lane turn, whatever the samples."""

    def __init__(self, stimulus, operations):
        self.sets = {}
        super().__init__(stimulus, operations)

    def latch(self, t):
        super().latch(t)
        coefficients = self.lanes.coefficients[self.lanes.turn.coef_set]
        self.sets[t] = (self.lanes.turn.coef_set, coefficients.copy())

    def process(self, a, b):
        pass

    def resolve_readouts(self):
        pass


def beam(case):
    """Drives the ring with the kicks of the lanes, turn by turn.

    The ADC sample of bunch b is the real part of its complex coordinate plus the bench's
    noise. The kick is the lane filter of that sample's turn series with the set the lanes use
    in that turn, and it acts before the next turn, as in the mode study.
    """
    schedule = Schedule(case.stimulus, copy.deepcopy(case.operations))
    schedule.run()
    bunch = np.arange(mode_study.BUNCHES)
    tunes = np.full(mode_study.BUNCHES, mode_study.OTHER_TUNE)
    tunes[MODE] = tune_word(TUNE) / 2.0 ** 32
    growth = np.ones(mode_study.BUNCHES)
    growth[MODE] = 1.0 + mode_study.NATURAL_GROWTH
    rotation = np.exp(2j * np.pi * tunes) * growth
    state = AMPLITUDE * np.exp(2j * np.pi * (MODE * bunch / mode_study.BUNCHES + PHASE))

    noise = noise_sequence(case.cycles, NOISE_SEED)
    table = np.array([-1, 0, 0, 1], np.int64)
    lane = bunch % 4
    slot = bunch // 4
    for cycle in range(case.first_marker):
        for index in range(4):
            case.stimulus.adc[cycle, index] = table[(noise[cycle] >> (8 * index)) & 3]

    turns = (case.cycles - case.first_marker + TURN - 1) // TURN
    history = np.zeros((TAPS - 1, mode_study.BUNCHES), np.int64)
    samples = np.zeros((turns, mode_study.BUNCHES), np.int64)
    kicks = np.zeros((turns, mode_study.BUNCHES), np.int64)
    peak = 0.0
    for turn in range(turns):
        cycles = case.first_marker + TURN * turn + slot
        inside = cycles < case.cycles
        cycles = np.minimum(cycles, case.cycles - 1)
        peak = max(peak, float(np.abs(state.real).max()))
        sample = np.round(state.real).astype(np.int64) + table[(noise[cycles] >> (8 * lane)) & 3]
        sample = np.clip(sample, -128, 127)
        case.stimulus.adc[cycles[inside], lane[inside]] = sample[inside]

        # the first turn after the marker is warm, so the lanes read zeroed history
        if turn == 0:
            history[:] = 0
        _, taps = schedule.sets[case.first_marker + TURN * turn]
        accumulator = taps[0] * sample + taps[1:] @ history
        kick = fit.saturate(accumulator >> 7)
        history = np.roll(history, 1, axis=0)
        history[0] = sample
        samples[turn] = sample
        kicks[turn] = kick

        state = state - 1j * mode_study.KICK_GAIN * kick / 256.0
        state = np.fft.ifft(np.fft.fft(state) * rotation)

    if peak + 1 > 127:
        raise ValueError("grow_damp: the mode reaches %.1f ADC LSBs, beyond the ADC range" % peak)
    case.samples = samples
    case.kicks = kicks


def build():
    case = Case("grow_damp", CYCLES)
    case.at(1)
    load_sets(case)
    case.write(model.NCO_FREQ, tune_word(TUNE))
    case.select(BUNCHES)
    case.write(model.CAPTURE_CONFIG, (1 << 24) | (len(BUNCHES) << 16) | EVERY)
    case.write(model.SEQ_DAMP1_TURNS, DAMP1)
    case.write(model.SEQ_GROW_TURNS, GROW)
    case.write(model.SEQ_DAMP2_TURNS, DAMP2)
    case.write(model.CONTROL, 0b0001)
    start, _ = case.position(case.operations[-1].cycle)
    case.grow = start + 1 + DAMP1
    case.damp = case.grow + GROW
    case.done = case.grow + EVERY * (model.RECORDS - 1) + 1

    # the fit of GROW is read after the switch back to damping
    case.at(case.damp + 1)
    case.read(model.STATUS)
    case.read(model.FIT_TURN)
    for bunch in BUNCHES:
        case.readout(bunch)

    # every record once the capture is done
    case.at(case.done + 1)
    case.read(model.STATUS)
    words = (len(BUNCHES) + 3) // 4
    for record in range(model.RECORDS):
        for word in range(words):
            case.read(model.CAPTURE_WINDOW + 4 * (16 * record + word))
    case.read(model.STATUS)

    beam(case)
    return case
