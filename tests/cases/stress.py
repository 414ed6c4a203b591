import collections
import os
import random

import bbfb_model as model
import timing
from lane import TAPS
from scenario import READOUT_SPACING, SPACING, TURN, Case, load_sets, tune_word

CYCLES = 100000
SEED = int(os.environ.get("STRESS_SEED", "1"), 0)

# readouts need a second pass of their slot and the run's 64-cycle tail
LAST_ISSUE = CYCLES - 1200
LONGEST_GAP = 24
DROPPED_MARKERS = 6
OPERATIONS_LIMIT = 4000

# issue cycles before a slot-0 or tick sample, so that the write takes effect on either side of it
LEADS = range(-2, 9)

SEQUENCE = [model.SEQ_DAMP1_TURNS, model.SEQ_GROW_TURNS, model.SEQ_DAMP2_TURNS]
READABLE = [model.ID, model.CONTROL, model.STATUS, model.ROLE_MAP, model.NCO_FREQ, model.DRIVE_AMPLITUDE,
            model.TRACKER_CONFIG, model.CAPTURE_CONFIG, model.MARKER_CLEAR, model.FIT_TURN] + SEQUENCE
READ_ONLY = [model.ID, model.STATUS, model.FIT_TURN, model.CAPTURE_WINDOW + 0x40, model.READOUT_WINDOW + 0x18]
UNMAPPED = [0x034, 0x0FC, 0x240, 0x1000, 0x1FFC, 0x6000, 0xFFFC]

# capture series that the case starts itself, each read while its records are collected
SERIES = 5
SERIES_RECORDS = [2, 3]
READ_STEPS = range(16, 28)

# the model leaves a capture-window read unchecked within 16 cycles of its word's write
WRITE_MARGIN = 16


def tap(coefficient_set, index):
    return model.COEFFICIENT + 4 * (8 * coefficient_set + index)


def random_taps(generator):
    return [generator.randrange(-8000, 8000) for _ in range(TAPS)]


class Stress:
    def __init__(self, case, generator, bunches, missing):
        self.case = case
        self.generator = generator
        self.bunches = bunches
        self.missing = missing
        self.capture_source = generator.randrange(2)
        self.role = 0b01
        self.written = set()
        self.long_list = generator.randrange(2) == 1
        self.aimed = collections.Counter()

    def tick(self, cycle):
        turn, slot = self.case.position(cycle + 12)
        if slot > timing.TICK_SLOT:
            turn += 1
        return self.case.cycle(turn, timing.TICK_SLOT)

    def boundary(self, cycle):
        # the next slot-0 or tick sample at least 12 cycles on
        if self.generator.randrange(2):
            turn, _ = self.case.position(cycle + 12)
            return self.case.cycle(turn + 1)
        return self.tick(cycle)

    def near_boundary(self, cycle):
        return self.boundary(cycle) - self.generator.choice(LEADS)

    def coefficient(self, cycle):
        generator = self.generator
        address = tap(generator.randrange(2), generator.randrange(8))
        self.case.write_at(cycle, address, generator.getrandbits(16))

    def coefficient_met(self, cycle):
        self.coefficient(self.near_boundary(cycle))

    def role_map(self, cycle):
        generator = self.generator
        self.role = generator.choice([0b01, 0b10, 0b01, 0b10, 0b00, 0b11])
        if generator.randrange(3) == 0:
            cycle = self.near_boundary(cycle)
        self.case.write_at(cycle, model.ROLE_MAP, self.role | generator.getrandbits(30) << 2)

    def swap(self, cycle):
        # the swap reaches the lanes at the next tick and slot 0, and a write meets one of them
        generator = self.generator
        self.role = self.role ^ 0b11 if self.role in (0b01, 0b10) else generator.choice([0b01, 0b10])
        self.case.write_at(cycle, model.ROLE_MAP, self.role)
        tick = self.tick(cycle + SPACING)
        edge = tick + (TURN - timing.TICK_SLOT) * generator.randrange(2)
        self.coefficient(edge - generator.choice(LEADS))

    def control(self, cycle):
        generator = self.generator
        value = 0
        value |= int(generator.random() < 0.6)
        value |= int(generator.random() < 0.1) << 1
        value |= int(generator.random() < 0.3) << 2
        value |= generator.randrange(2) << 3
        if generator.randrange(3) == 0:
            cycle = self.near_boundary(cycle)
        self.case.write_at(cycle, model.CONTROL, value | generator.getrandbits(28) << 4)

    def sequence(self, cycle):
        generator = self.generator
        value = generator.randrange(7) | generator.getrandbits(16) << 16
        self.case.write_at(cycle, generator.choice(SEQUENCE), value)

    def nco(self, cycle):
        generator = self.generator
        choice = generator.randrange(3)
        if choice == 0:
            self.case.write_at(cycle, model.NCO_FREQ, tune_word(generator.uniform(0.05, 0.45)))
        elif choice == 1:
            self.case.write_at(cycle, model.DRIVE_AMPLITUDE, generator.randrange(2000) | generator.getrandbits(17) << 15)
        else:
            self.case.write_at(cycle, model.TRACKER_CONFIG, generator.getrandbits(32))

    def capture(self, cycle):
        generator = self.generator
        value = generator.randrange(5) | generator.randrange(81) << 16 | self.capture_source << 24
        self.case.write_at(cycle, model.CAPTURE_CONFIG, value | generator.getrandbits(32) & 0xFE800000)

    def marker_clear(self, cycle):
        self.case.write_at(cycle, model.MARKER_CLEAR, self.generator.getrandbits(32))

    def register_read(self, cycle):
        generator = self.generator
        choice = generator.randrange(8)
        if choice == 0:
            address = model.SELECT + 4 * generator.randrange(64)
        elif choice == 1:
            address = tap(generator.randrange(2), generator.randrange(8))
        elif choice < 4:
            address = generator.choice([model.STATUS, model.FIT_TURN])
        else:
            address = generator.choice(READABLE)
        if generator.randrange(4) == 0:
            cycle = self.near_boundary(cycle)
        self.case.read_at(cycle, address | generator.randrange(4))

    def capture_read(self, cycle):
        # the short grow phases restart the capture often, so most reads go to its first records
        generator = self.generator
        record = generator.randrange(8) if generator.random() < 0.75 else generator.randrange(128)
        self.case.read_at(cycle, model.CAPTURE_WINDOW + 64 * record + 4 * generator.randrange(16))

    def series(self):
        # abort whatever runs, then start from IDLE with no DAMP1, so that GROW and the capture
        # trigger come at the tick of the start write's turn
        case = self.case
        generator = self.generator
        every = generator.choice([1, 1, 2])
        self.long_list = not self.long_list
        count = generator.randrange(40, 65) if self.long_list else generator.randrange(8, 40)
        records = generator.choice(SERIES_RECORDS)

        turn, _ = case.position(case.place())
        span = 3 + every * records
        while any(turn <= missing <= turn + span for missing in self.missing):
            turn += 1
        if case.position(case.cursor)[0] < turn:
            case.at(turn)

        control = generator.getrandbits(2) << 2
        abort = case.write(model.CONTROL, 0b10 | control)
        case.write(model.SEQ_DAMP1_TURNS, 0)
        case.write(model.SEQ_GROW_TURNS, generator.randrange(1, 4))
        case.write(model.CAPTURE_CONFIG, every | count << 16 | self.capture_source << 24)
        if case.position(case.place())[0] == case.position(abort.cycle)[0]:
            case.next_turn()
        start = case.write(model.CONTROL, 0b01 | control)

        first, _ = case.position(start.cycle)
        for record in range(records):
            self.collection_reads(record, first + 1 + every * record, count)
        self.written.update(range(records))

    def collection_reads(self, record, turn, count):
        # each read goes to a word that is either written by then or still to be written in this
        # turn, in the least used class, so that new and old bytes are both compared exactly
        case = self.case
        generator = self.generator
        last = self.bunches[count - 1] >> 2
        words = []
        for word in range(8):
            if 8 * word + 7 < count:
                slot = self.bunches[8 * word + 7] >> 2
                words.append((slot, slot, "early" if slot < TURN // 2 else "late"))
            else:
                words.append((last, last + 8, "fill"))

        start = case.cycle(turn)
        slot = max(generator.randrange(1, 12), case.cursor - start)
        while slot < TURN:
            choices = collections.defaultdict(list)
            for word, (first, final, kind) in enumerate(words):
                if slot >= final + WRITE_MARGIN:
                    choices["new", kind].append(word)
                elif slot <= first - WRITE_MARGIN and record in self.written:
                    choices["old", kind].append(word)
            if choices:
                fewest = min(self.aimed[key] for key in choices)
                key = generator.choice(sorted(key for key in choices if self.aimed[key] == fewest))
                self.aimed[key] += 1
                word = generator.choice(choices[key])
                address = model.CAPTURE_WINDOW + 64 * record + 8 * word + 4 * generator.randrange(2)
                case.read_at(start + slot, address)
            slot += generator.choice(READ_STEPS)

    def readout(self, cycle):
        generator = self.generator
        self.case.add(cycle, "read", model.READOUT_WINDOW + 8 * generator.randrange(1024) + 4 * generator.randrange(2),
                      spacing=READOUT_SPACING)

    def refused(self, cycle):
        generator = self.generator
        choice = generator.randrange(3)
        if choice == 0:
            address = generator.choice(READABLE[1:] + [tap(generator.randrange(2), generator.randrange(8))])
            strobe = generator.choice([0x1, 0x3, 0x7, 0x8, 0xE])
            self.case.add(cycle, "write", address, generator.getrandbits(32), partial=True, strobe=strobe)
        elif choice == 1:
            self.case.write_at(cycle, generator.choice(READ_ONLY), generator.getrandbits(32))
        else:
            address = generator.choice(UNMAPPED)
            if generator.randrange(2):
                self.case.read_at(cycle, address)
            else:
                self.case.write_at(cycle, address, generator.getrandbits(32))


def build():
    generator = random.Random(SEED)
    case = Case("stress", CYCLES)
    for _ in range(3):
        case.oscillate(generator.uniform(0.05, 0.45), generator.randrange(5, 30), mode=generator.randrange(1024),
                       phase=generator.random())
    case.finish(noise_seed=generator.getrandbits(32))

    last_turn, _ = case.position(LAST_ISSUE)
    missing = generator.sample(range(8, last_turn), DROPPED_MARKERS)
    for turn in missing:
        case.stimulus.marker[case.cycle(turn)] = False

    # both sets and a capture list in ascending order, before any sequence runs
    bunches = sorted(generator.sample(range(1024), 64))
    stress = Stress(case, generator, bunches, missing)
    case.at(1)
    load_sets(case, random_taps(generator), random_taps(generator))
    case.select(bunches)
    case.write(model.CAPTURE_CONFIG, 1 | 64 << 16 | stress.capture_source << 24)
    case.write(model.SEQ_GROW_TURNS, 2)

    actions = [
        (20, stress.coefficient),
        (12, stress.coefficient_met),
        (5, stress.role_map),
        (8, stress.swap),
        (6, stress.control),
        (5, stress.sequence),
        (4, stress.nco),
        (2, stress.capture),
        (2, stress.marker_clear),
        (22, stress.register_read),
        (6, stress.capture_read),
        (3, stress.readout),
        (4, stress.refused),
    ]
    weights = [weight for weight, _ in actions]
    series = [last_turn * (index + 1) // (SERIES + 1) for index in range(SERIES)]
    while True:
        if series and case.cursor >= case.cycle(series[0]):
            series.pop(0)
            stress.series()
            continue
        cycle = case.cursor + generator.randrange(LONGEST_GAP)
        action = generator.choices(actions, weights)[0][1]
        count = len(case.operations)
        action(cycle)
        if case.operations[-1].cycle > LAST_ISSUE:
            del case.operations[count:]
            break

    if len(case.operations) > OPERATIONS_LIMIT:
        raise ValueError("stress: %d operations, more than %d" % (len(case.operations), OPERATIONS_LIMIT))
    return case
