"""Cycle-accurate reference model of bbfb_top with four bbfb_lane.

simulate(stimulus, operations) runs a whole bench case: the stimulus holds one entry per
cycle (reset_n, axi_reset_n, marker, aclken, adc[4]), the operations are the AXI accesses
in issue order. It returns the model with the expected kicks, their compare mask and the
expected response of every operation. Cycle-level assumptions live in timing.py.
"""

import bisect

import numpy as np

import cordic
import fit
import timing
from lane import TAPS, Controls, Lanes

ID_VALUE = 0x42424642

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
ROLE_MAP = 0x00C
SEQ_DAMP1_TURNS = 0x010
SEQ_GROW_TURNS = 0x014
SEQ_DAMP2_TURNS = 0x018
NCO_FREQ = 0x01C
DRIVE_AMPLITUDE = 0x020
TRACKER_CONFIG = 0x024
CAPTURE_CONFIG = 0x028
MARKER_CLEAR = 0x02C
FIT_TURN = 0x030
SELECT = 0x100
COEFFICIENT = 0x200
CAPTURE_WINDOW = 0x2000
READOUT_WINDOW = 0x4000

STORED = {
    CONTROL: 0x0000000C,
    ROLE_MAP: 0x00000003,
    SEQ_DAMP1_TURNS: 0x0000FFFF,
    SEQ_GROW_TURNS: 0x0000FFFF,
    SEQ_DAMP2_TURNS: 0x0000FFFF,
    NCO_FREQ: 0xFFFFFFFF,
    DRIVE_AMPLITUDE: 0x00007FFF,
    TRACKER_CONFIG: 0xFFFF00FF,
    CAPTURE_CONFIG: 0x017FFFFF,
}
for entry in range(64):
    STORED[SELECT + 4 * entry] = 0x3FF

IDLE = 0
DAMP1 = 1
GROW = 2
DAMP2 = 3

RESPONSE_OKAY = 0
RESPONSE_SLVERR = 2
RESPONSE_ANY = 15

MASK32 = 0xFFFFFFFF
RECORDS = 128


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Stimulus:
    def __init__(self, cycles):
        self.cycles = cycles
        self.reset_n = np.ones(cycles, bool)
        self.axi_reset_n = np.ones(cycles, bool)
        self.marker = np.zeros(cycles, bool)
        self.aclken = (np.arange(cycles) % 2) == 1
        self.adc = np.zeros((cycles, 4), np.int64)


class Operation:
    def __init__(self, cycle, kind, address, data=0, partial=False, strobe=0x3):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data & MASK32
        self.partial = partial
        # the bench drives these strobes on a partial write, 4'b0011 when given as 0
        self.strobe = (strobe & 0xF or 0x3) if partial else 0xF
        self.response = RESPONSE_OKAY
        self.expected = data & MASK32 if kind == "write" else 0
        self.alternative = 0
        self.mask = 0 if kind == "write" else MASK32
        self.alternative_valid = False
        self.uncertain = False
        self.readout = None
        self.exact = False
        self.probe = 0
        self.duration = timing.WRITE_CYCLES if kind == "write" else timing.READ_CYCLES

    def expect(self, value, response=RESPONSE_OKAY):
        self.response = response
        self.expected = value & MASK32

    def expect_any(self):
        self.response = RESPONSE_ANY
        self.mask = 0
        self.alternative_valid = False


class Readout:
    def __init__(self, operation, lane, slot, half):
        self.operation = operation
        self.lane = lane
        self.slot = slot
        self.half = half
        self.passes = []
        self.reset_time = None
        self.cancelled = False


def lfsr_sequence(length):
    values = np.zeros(length, np.int64)
    state = 1
    for index in range(length):
        values[index] = state
        feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) & MASK32) | feedback
    return values


class Model:
    def __init__(self, stimulus, operations):
        self.stimulus = stimulus
        self.operations = sorted(operations, key=lambda operation: operation.cycle)
        cycles = stimulus.cycles
        self.cycles = cycles
        self.kick = np.zeros((cycles, 4), np.int64)
        self.kick_marker = np.zeros(cycles, bool)
        self.sample_i = np.zeros((cycles + 4, 4), np.int64)
        self.sample_q = np.zeros((cycles + 4, 4), np.int64)
        self.sample_word = np.zeros((cycles + 4, 4, 2), np.int64)
        self.capture_memory = np.zeros((RECORDS, 64), np.int64)
        self.record_done = np.full(RECORDS, -1, np.int64)
        self.lanes = Lanes()
        self.readouts = []
        self.tracker_errors = []
        self.coefficient_writes = []
        self.bounds = []
        self.now = 0
        self.align()
        self.make_dither()
        self.reset_state(0)

    def align(self):
        stimulus = self.stimulus
        cycles = self.cycles
        offset = timing.RESET_SAMPLE_OFFSET
        in_reset = np.ones(cycles, bool)
        in_reset[offset:] = ~stimulus.reset_n[:cycles - offset]
        slot = np.zeros(cycles, np.int64)
        warm = np.ones(cycles, bool)
        error = np.zeros(cycles, bool)
        marker = stimulus.marker.tolist()
        reset = in_reset.tolist()
        position = 0
        aligned = False
        good = 0
        slot_list = [0] * cycles
        warm_list = [True] * cycles
        error_list = [False] * cycles
        for t in range(cycles):
            # the last sample in reset is slot 0
            if reset[t]:
                position = 0
                aligned = False
                good = 0
                continue
            if marker[t]:
                fault = aligned and position != 255
                if fault or not aligned:
                    good = 0
                position = 0
                aligned = True
            else:
                position = (position + 1) & 255
                fault = aligned and position == 0
                if fault:
                    good = 0
            slot_list[t] = position
            warm_list[t] = (not aligned) or good < 256
            if aligned and good < 256:
                good += 1
            error_list[t] = fault
        slot[:] = slot_list
        warm[:] = warm_list
        error[:] = error_list
        self.in_reset = in_reset
        self.slot = slot
        self.warm = warm
        self.error = error
        self.error_times = np.flatnonzero(error)
        self.tick_sample = self.find_position(timing.TICK_SLOT)
        self.update_sample = self.find_position(timing.UPDATE_SLOT)

    def find_position(self, position):
        hits = np.zeros(self.cycles, bool)
        aligned = False
        reset = self.in_reset.tolist()
        marker = self.stimulus.marker.tolist()
        slot = self.slot.tolist()
        for t in range(self.cycles):
            if reset[t]:
                aligned = False
                continue
            if marker[t]:
                aligned = True
            if aligned and slot[t] == position:
                hits[t] = True
        return hits

    def make_dither(self):
        cycles = self.cycles
        extra = timing.LANE_STAGE_OFFSET + timing.DITHER_STAGE
        length = cycles + extra + 1
        sequence = lfsr_sequence(length)
        delay = timing.LFSR_RESET_CYCLES
        reset_n = np.concatenate([np.zeros(delay, bool), self.stimulus.reset_n, np.ones(length, bool)])
        held = ~reset_n[:length]
        last = np.where(held, np.arange(length), 0)
        last = np.maximum.accumulate(last)
        lfsr = sequence[np.arange(length) - last]
        self.dither = lfsr[extra:extra + cycles]

    def reset_state(self, t):
        self.lanes.reset()
        self.registers = {address: 0 for address in STORED}
        self.alternatives = {}
        self.effective = dict(self.registers)
        self.pending = []
        self.start_request = False
        self.abort_request = False
        self.freq_load = None
        self.phase = 0
        self.freq = 0
        self.cos_ready = (0, 0)
        self.loop = (0, 0, 0, 0)
        self.amplitude = 0
        self.state = IDLE
        self.remaining = 0
        self.fit_in_damp2 = 0
        self.fit_aborted = False
        self.fit_valid = False
        self.fit_turn = 0
        self.previous_tick = t
        self.capture_running = False
        self.capture_turn = 0
        self.records_presented = 0
        self.capture_series = (1, 0)
        self.capture_done = False
        self.record_buffer = None
        self.presented = Controls()
        self.windows = []
        self.tracker_result = None
        self.error_clear = [t] * 5
        self.last_reset = t
        for readout in self.readouts:
            if readout.reset_time is None and not readout.passes:
                readout.reset_time = t

    def run(self):
        cycles = self.cycles
        starts = np.zeros(cycles + 1, bool)
        starts[0] = True
        starts[cycles] = True
        starts[1:cycles] |= self.in_reset[1:] != self.in_reset[:-1]
        starts[:cycles] |= (~self.in_reset) & (self.slot == 0)
        starts[:cycles] |= self.tick_sample
        starts[:cycles] |= self.update_sample
        for operation in self.operations:
            if operation.cycle < cycles:
                starts[operation.cycle] = True
        self.bounds = np.flatnonzero(starts).tolist()
        queue = list(self.operations)
        index = 0
        while index + 1 < len(self.bounds):
            a = self.bounds[index]
            self.now = a
            if self.in_reset[a]:
                self.reset_state(a)
                index += 1
                continue
            while queue and queue[0].cycle <= a:
                operation = queue.pop(0)
                operation.duration += a - operation.cycle
                self.operate(operation)
            self.judge_coefficients(a)
            if self.update_sample[a]:
                self.update(a)
            if self.tick_sample[a]:
                self.tick(a)
            if self.slot[a] == 0:
                self.latch(a)
            self.process(a, self.bounds[index + 1])
            index += 1
        self.resolve_readouts()
        self.make_compare()
        return self

    def latch(self, t):
        self.lanes.turn = self.presented
        self.record_buffer = None
        if self.presented.record is not None:
            self.record_buffer = np.zeros(64, np.int64)
            self.record_start = t

    def process(self, a, b):
        slots = self.slot[a:b]
        warm = self.warm[a:b]
        turn = self.lanes.turn
        filtered, i, q, word_a, word_b, capture = self.lanes.run(
            slots, warm, self.stimulus.adc[a:b], self.dither[a:b])
        kicks = fit.saturate(filtered + turn.drive)
        latency = timing.KICK_LATENCY
        end = min(b + latency, self.cycles)
        if a + latency < end:
            count = end - a - latency
            self.kick[a + latency:end] = kicks.T[:count]
            self.kick_marker[a + latency:end] = (slots == 0)[:count]
        self.sample_i[a:b] = i.T
        self.sample_q[a:b] = q.T
        self.sample_word[a:b, :, 0] = word_a.T
        self.sample_word[a:b, :, 1] = word_b.T

        for readout in self.readouts:
            if len(readout.passes) >= 2 or readout.reset_time is not None or readout.cancelled:
                continue
            for index in np.flatnonzero(slots == readout.slot).tolist():
                t = a + index
                if t < readout.operation.cycle - timing.READOUT_UNCERTAIN_CYCLES:
                    continue
                if len(readout.passes) < 2:
                    readout.passes.append((t, self.readout_value(readout, t)))

        if turn.record is not None and self.record_buffer is not None:
            record, selection = turn.record
            for entry, bunch in selection:
                hits = np.flatnonzero(slots == (bunch >> 2))
                if hits.size:
                    self.record_buffer[entry] = capture[bunch & 3, hits[0]]
            if slots[-1] == 255:
                self.capture_memory[record] = self.record_buffer
                self.record_done[record] = b
                self.record_buffer = None
                if record == RECORDS - 1:
                    self.capture_done = True

        if slots[0] == 0:
            self.windows.append(a)
        self.close_windows(b)

    def close_windows(self, processed):
        remaining = []
        for start in self.windows:
            end = start + 259
            if processed < end:
                remaining.append(start)
                continue
            if start < self.last_reset:
                continue
            if self.warm[start:end].any() or self.in_reset[start:end].any():
                continue
            if (self.slot[start + 1:start + 256] == 0).any():
                continue
            acc_i = 0
            acc_q = 0
            for lane in range(4):
                acc_i += int(self.sample_i[start + lane:start + 256 + lane, lane].sum())
                acc_q += int(self.sample_q[start + lane:start + 256 + lane, lane].sum())
            self.tracker_result = (start + timing.TRACKER_READY_CYCLES, acc_i, acc_q)
        self.windows = remaining

    def first_phase(self, state, lengths):
        for candidate in range(state + 1, 4):
            if lengths[candidate] > 0:
                return candidate
        return IDLE

    def update(self, t):
        enable, kp_shift, ki_shift, target = self.loop
        error = None
        if self.tracker_result is not None and self.tracker_result[0] <= t:
            _, acc_i, acc_q = self.tracker_result
            self.tracker_result = None
            if enable:
                angle = cordic.vector(acc_i, acc_q)
                self.tracker_errors.append((t, signed(target - angle, 16)))
                error = signed(target - angle, 16) << 16
        if error is not None:
            self.freq = (self.freq + (error >> ki_shift)) & MASK32
            self.phase = (self.phase + self.freq + (error >> kp_shift)) & MASK32
        else:
            self.phase = (self.phase + self.freq) & MASK32
        self.cos_ready = cordic.rotate_scalar(self.phase)

    def warm_since_tick(self, t):
        low = max(self.previous_tick - timing.WARM_SEEN_BEFORE, 0)
        high = max(t - timing.WARM_SEEN_AFTER, low)
        self.previous_tick = t
        return bool(self.warm[low:high + 1].any())

    def tick(self, t):
        remaining = []
        for effect, address, value in self.pending:
            if effect < t + timing.TICK_EDGE:
                self.apply(address, value)
            else:
                remaining.append((effect, address, value))
        self.pending = remaining
        effective = self.effective

        # nco: frequency load, loop settings and drive amplitude
        if self.freq_load is not None:
            self.freq = self.freq_load
            self.freq_load = None
        control = effective[CONTROL]
        tracker = effective[TRACKER_CONFIG]
        self.loop = ((control >> 2) & 1, tracker & 15, (tracker >> 4) & 15, (tracker >> 16) & 0xFFFF)
        self.amplitude = effective[DRIVE_AMPLITUDE] & 0x7FFF
        cos, sin = self.cos_ready

        # sequencer
        fit_phase = (control >> 3) & 1
        lengths = [0, effective[SEQ_DAMP1_TURNS], effective[SEQ_GROW_TURNS], effective[SEQ_DAMP2_TURNS]]
        abort = self.abort_request
        starting = self.start_request and self.state == IDLE and not abort
        self.start_request = False
        self.abort_request = False
        previous = self.state
        if abort:
            state, remaining = IDLE, 0
        elif self.state == IDLE:
            state, remaining = IDLE, self.remaining
            if starting:
                state = self.first_phase(IDLE, lengths)
                remaining = max(lengths[state] - 1, 0)
        elif self.remaining:
            state, remaining = self.state, self.remaining - 1
        else:
            state = self.first_phase(self.state, lengths)
            remaining = max(lengths[state] - 1, 0)

        fit_state = DAMP2 if (fit_phase if starting else self.fit_in_damp2) else GROW
        fit_update = self.presented.fit_update
        fit_turn = self.presented.fit_turn
        warm_seen = self.warm_since_tick(t)
        warm_abort = fit_update and warm_seen
        continuing = fit_update and not warm_abort and fit_turn != 0xFFFF
        next_update = 0
        next_turn = 0
        if state == fit_state and state != previous:
            next_update = 1
        elif state == fit_state and continuing:
            next_update = 1
            next_turn = fit_turn + 1
        if starting:
            self.fit_in_damp2 = fit_phase
            self.fit_valid = False
            self.fit_aborted = False
        elif warm_abort and not abort:
            self.fit_aborted = True
        elif fit_update and not next_update and not abort:
            self.fit_valid = True
        self.state = state
        self.remaining = remaining
        self.fit_turn = next_turn

        controls = Controls()
        role = effective[ROLE_MAP]
        controls.coef_set = (role >> 1) & 1 if state == GROW else role & 1
        controls.cos = cos
        controls.sin = sin
        controls.drive = self.amplitude * cos >> 15
        controls.fit_update = next_update
        controls.fit_turn = next_turn
        controls.gains = fit.gain(next_turn)

        # every and count are taken at the trigger, the list entries when the record is collected
        if state == GROW and previous != GROW:
            self.capture_running = True
            self.capture_turn = 0
            self.records_presented = 0
            self.capture_done = False
            configuration = effective[CAPTURE_CONFIG]
            self.capture_series = (configuration & 0xFFFF or 1, min((configuration >> 16) & 0x7F, 64))
        elif self.capture_running:
            self.capture_turn += 1
        if self.capture_running:
            every, count = self.capture_series
            if self.capture_turn % every == 0:
                selection = [(entry, effective[SELECT + 4 * entry] & 0x3FF) for entry in range(count)]
                controls.record = (self.records_presented, selection)
                self.records_presented += 1
                if self.records_presented >= RECORDS:
                    self.capture_running = False
        self.presented = controls

    def apply(self, address, value):
        self.effective[address] = value
        if address == CONTROL:
            if value & 1:
                self.start_request = True
            if value & 2:
                self.abort_request = True
        if address == NCO_FREQ:
            self.freq_load = value

    def reset_overlap(self, operation):
        low = operation.cycle
        high = operation.cycle + operation.duration
        if operation.address & 0xE000 == READOUT_WINDOW and operation.kind == "read":
            high = operation.cycle + timing.READOUT_TIMEOUT_CYCLES
        axi = self.stimulus.axi_reset_n[low:min(high, self.cycles)]
        if axi.all():
            return False
        operation.uncertain = True
        operation.duration = int(np.argmin(axi)) + 1
        return True

    def start_cycle(self, c):
        aclken = self.stimulus.aclken
        while c < self.cycles and not (c > 0 and aclken[c - 1]):
            c += 1
        return c

    def axi_core_reset(self, edge):
        lines = [edge - back for back in timing.AXI_CORE_RESET_LINES]
        return any(0 <= line < self.cycles and not self.stimulus.reset_n[line] for line in lines)

    def readies_low(self, edge):
        axi_reset = edge > 0 and not self.stimulus.axi_reset_n[edge - 1]
        return axi_reset or self.axi_core_reset(edge)

    def handshake_edge(self, c):
        previous = self.start_cycle(c)
        edge = self.start_cycle(previous + 1)
        while self.readies_low(previous) and edge < self.cycles:
            previous = edge
            edge = self.start_cycle(edge + 1)
        return edge

    def operate(self, operation):
        address = operation.address & 0xFFFC
        c = operation.cycle
        uncertain = self.reset_overlap(operation)
        edge = self.handshake_edge(c)
        complete = self.start_cycle(edge + 1)
        # a handshake at the first edge that sees the core reset is refused, and a transfer that
        # completes at an edge in reset is answered SLVERR
        refused = self.axi_core_reset(edge)
        readout = operation.kind == "read" and READOUT_WINDOW <= address < READOUT_WINDOW + 0x2000
        if not readout:
            refused |= self.axi_core_reset(complete)
        if refused:
            if uncertain:
                operation.expect_any()
            else:
                operation.expect(0, RESPONSE_SLVERR)
            if readout:
                operation.duration = complete - c + timing.READ_CYCLES
            return
        if operation.kind == "write":
            self.write(operation, address, c, complete, uncertain)
        else:
            self.read(operation, address, c, uncertain)

    def write(self, operation, address, c, effect, uncertain):
        value = operation.data
        if uncertain:
            operation.expect_any()
        if operation.strobe != 0xF:
            if not uncertain:
                operation.expect(0, RESPONSE_SLVERR)
            return
        if address in STORED:
            stored = value & STORED[address]
            if uncertain:
                self.alternatives[address] = self.registers[address]
            else:
                self.alternatives.pop(address, None)
            self.registers[address] = stored
            self.pending.append((effect, address, value & MASK32 if address == CONTROL else stored))
            if address == CAPTURE_CONFIG:
                self.lanes.capture_source = (stored >> 24) & 1
            return
        if COEFFICIENT <= address < COEFFICIENT + 64:
            index = (address - COEFFICIENT) >> 2
            coefficient_set = index >> 3
            tap = index & 7
            judged = max(effect - timing.SET_CHANGE_EDGE, c)
            self.coefficient_writes.append((judged, operation, coefficient_set, tap, value, uncertain))
            place = bisect.bisect_left(self.bounds, judged)
            if self.now < judged < self.cycles and self.bounds[place] != judged:
                self.bounds.insert(place, judged)
            return
        if address == MARKER_CLEAR:
            for lane in range(4):
                if (value >> lane) & 1:
                    self.error_clear[lane] = c
            if (value >> 4) & 1:
                self.error_clear[4] = c
            return
        if not uncertain:
            operation.expect(0, RESPONSE_SLVERR)

    def judge_coefficients(self, a):
        # the sets as the write's edge sees them, after every slot 0 and tick that acts before it
        waiting = []
        for entry in self.coefficient_writes:
            judged, operation, coefficient_set, tap, value, uncertain = entry
            if judged > a:
                waiting.append(entry)
                continue
            busy = (self.lanes.turn.coef_set, self.presented.coef_set)
            if coefficient_set in busy:
                if not uncertain:
                    operation.expect(0, RESPONSE_SLVERR)
                continue
            if tap < TAPS:
                self.lanes.coefficients[coefficient_set, tap] = signed(value, 16)
        self.coefficient_writes = waiting

    def status(self, c):
        value = self.state | (self.fit_valid << 2) | (self.fit_aborted << 3) | (self.capture_done << 4)
        mask = MASK32
        probe = c - 3
        warm = 1 if probe < 0 or self.in_reset[probe] or self.warm[probe] else 0
        window = slice(max(c - 12, 0), min(c + 4, self.cycles))
        if self.warm[window].any() != self.warm[window].all():
            mask &= ~0xF00
        value |= warm * 0xF00
        errors = self.error_times
        for lane in range(5):
            low = np.searchsorted(errors, self.error_clear[lane], side="left")
            high = np.searchsorted(errors, probe, side="right")
            bit = (lane + 12) if lane < 4 else 16
            if high > low:
                value |= 1 << bit
            near = np.searchsorted(errors, c - 12), np.searchsorted(errors, c + 4)
            if near[1] > near[0]:
                mask &= ~(1 << bit)
        if self.tick_sample[max(c - 12, 0):c + 4].any():
            mask &= ~0x1F
        if (np.abs(self.record_done - c) < 16).any():
            mask &= ~0x10
        return value, mask

    def collected_word(self, record, first, c):
        # a record in collection is written one 64-bit word at a time: a word when the entry of its
        # byte 7 is taken, and the words after the last entry by the fill after it, so a read
        # returns the new bytes of the words written so far and the old bytes of the rest
        # (interface specification, Windows); a read within 16 cycles of a word's write may see either
        turn = self.lanes.turn
        if self.record_buffer is None or turn.record is None or turn.record[0] != record:
            return None
        selection = turn.record[1]
        start = self.record_start
        word = first >> 3
        if 8 * word + 7 < len(selection):
            written = (start + (selection[8 * word + 7][1] >> 2),) * 2
        else:
            finish = start + (selection[-1][1] >> 2) if selection else start
            written = (finish, finish + 8)
        if c >= written[1] + 16:
            return self.record_buffer[first:first + 4], False
        old = self.capture_memory[record, first:first + 4]
        return old, self.record_done[record] < 0 or c > written[0] - 16

    def read(self, operation, address, c, uncertain):
        if uncertain:
            operation.expect_any()
            return
        if operation.partial:
            raise ValueError("partial strobe on a read")
        if address == ID:
            operation.expect(ID_VALUE)
        elif address == STATUS:
            value, mask = self.status(c)
            operation.expect(value)
            operation.mask = mask
        elif address == NCO_FREQ:
            operation.expect(self.freq)
            window = slice(max(c - 12, 0), c + 4)
            if self.tick_sample[window].any() or self.update_sample[window].any():
                operation.mask = 0
        elif address in STORED:
            operation.expect(self.registers[address])
            if address in self.alternatives:
                operation.alternative = self.alternatives[address]
                operation.alternative_valid = True
        elif address == MARKER_CLEAR or COEFFICIENT <= address < COEFFICIENT + 64:
            operation.expect(0)
        elif address == FIT_TURN:
            operation.expect(self.fit_turn)
            if self.tick_sample[max(c - 12, 0):c + 4].any():
                operation.mask = 0
        elif CAPTURE_WINDOW <= address < CAPTURE_WINDOW + 0x2000:
            word = (address - CAPTURE_WINDOW) >> 2
            record = word >> 4
            first = (word & 15) * 4
            data = self.capture_memory[record, first:first + 4]
            unknown = self.record_done[record] < 0 or self.record_done[record] + 16 > c
            collected = self.collected_word(record, first, c)
            if collected is not None:
                data, unknown = collected
            value = int(data[0]) | int(data[1]) << 8 | int(data[2]) << 16 | int(data[3]) << 24
            operation.expect(value)
            if unknown:
                operation.mask = 0
        elif READOUT_WINDOW <= address < READOUT_WINDOW + 0x2000:
            bunch = (address - READOUT_WINDOW) >> 3
            half = (address >> 2) & 1
            readout = Readout(operation, bunch & 3, bunch >> 2, half)
            operation.readout = readout
            self.readouts.append(readout)
            self.look_back(readout, c)
        else:
            operation.expect(0, RESPONSE_SLVERR)

    def readout_value(self, readout, t):
        lane = readout.lane
        if readout.half == 0:
            a, b = self.sample_word[t, lane]
            return ((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF)
        return ((int(self.sample_q[t, lane]) & 0xFFFF) << 16) | (int(self.sample_i[t, lane]) & 0xFFFF)

    def look_back(self, readout, c):
        # the lane pipeline is longer than the request path, so samples taken before
        # the read was issued can still answer it
        low = max(c - timing.READOUT_UNCERTAIN_CYCLES, self.last_reset, 0)
        for t in range(low, c):
            if not self.in_reset[t] and self.slot[t] == readout.slot and len(readout.passes) < 2:
                readout.passes.append((t, self.readout_value(readout, t)))

    def resolve_readouts(self):
        uncertain = timing.READOUT_UNCERTAIN_CYCLES
        timeout = timing.READOUT_TIMEOUT_CYCLES
        for readout in self.readouts:
            operation = readout.operation
            c = operation.cycle
            if operation.uncertain:
                continue
            first = readout.passes[0] if readout.passes else None
            if operation.exact:
                self.resolve_exact(readout)
                continue
            reset_time = readout.reset_time
            if reset_time is not None and (first is None or first[0] > reset_time):
                if reset_time >= c + 8 and (first is None or first[0] > reset_time + uncertain):
                    operation.expect(0, RESPONSE_SLVERR)
                    operation.duration = reset_time - c + timing.RESET_READ_CYCLES
                else:
                    operation.expect_any()
                    operation.duration = reset_time - c + timing.RESET_READ_CYCLES
                continue
            if first is None or first[0] > c + timeout + uncertain:
                operation.expect(0, RESPONSE_SLVERR)
                operation.duration = timeout + 2 * timing.READ_CYCLES
                if first is None and self.cycles < c + timeout + 64:
                    raise ValueError("readout at cycle %d runs past the end" % c)
                continue
            if first[0] > c + timeout - uncertain:
                operation.expect_any()
                operation.duration = timeout + 2 * timing.READ_CYCLES
                continue
            operation.expect(first[1])
            operation.duration = first[0] - c + 2 * timing.READ_CYCLES
            if first[0] < c + uncertain:
                if len(readout.passes) < 2:
                    raise ValueError("readout at cycle %d has no second pass" % c)
                operation.alternative = readout.passes[1][1]
                operation.alternative_valid = True
                operation.duration = readout.passes[1][0] - c + 2 * timing.READ_CYCLES

    def resolve_exact(self, readout):
        operation = readout.operation
        earliest = self.start_cycle(operation.cycle) + timing.READOUT_FIRST_SAMPLE
        answers = [entry for entry in readout.passes if entry[0] >= earliest]
        if readout.reset_time is not None or readout.cancelled or not answers:
            raise ValueError("exact readout at cycle %d has no undisturbed answer" % operation.cycle)
        operation.expect(answers[0][1])
        operation.duration = answers[0][0] - operation.cycle + 2 * timing.READ_CYCLES

    def make_compare(self):
        stimulus = self.stimulus
        cycles = self.cycles
        compare = np.ones(cycles, bool)
        in_any_reset = ~(stimulus.reset_n & stimulus.axi_reset_n)
        starts = np.flatnonzero(in_any_reset & ~np.concatenate([[False], in_any_reset[:-1]]))
        takes = np.flatnonzero(stimulus.marker & ~self.in_reset)
        for start in starts.tolist():
            ends = np.flatnonzero(~in_any_reset[start:])
            end = start + int(ends[0]) if ends.size else cycles
            later = takes[takes >= end + timing.RESET_SAMPLE_OFFSET]
            stop = int(later[0]) + timing.LANE_MARKER_CYCLES + timing.DONT_CARE_AFTER_MARKER if later.size else cycles
            compare[start:stop + 1] = False
        compare[:timing.KICK_LATENCY] = False
        self.compare = compare

        # kick_marker alone is known once the lanes are out of reset, aligned or not
        span = timing.KICK_LATENCY + timing.MARKER_ONLY_MARGIN
        quiet = np.convolve((~stimulus.reset_n).astype(np.int64), np.ones(span + 1, np.int64))[:cycles] == 0
        quiet[:span] = False
        self.marker_compare = quiet & ~compare


def simulate(stimulus, operations):
    return Model(stimulus, operations).run()
