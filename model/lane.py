import numpy as np

import fit

TAPS = 6
SLOTS = 256
LANES = 4


class Controls:
    def __init__(self):
        self.coef_set = 0
        self.cos = 0
        self.sin = 0
        self.gains = (0, 0, 0, 0)
        self.fit_turn = 0
        self.fit_update = 0
        self.drive = 0
        self.record = None


class Lanes:
    def __init__(self):
        self.history = np.zeros((LANES, SLOTS, TAPS - 1), np.int64)
        self.iq = np.zeros((LANES, SLOTS, 2), np.int64)
        self.fit = np.zeros((LANES, SLOTS, 2), np.int64)
        self.reset()

    def reset(self):
        self.coefficients = np.zeros((2, TAPS), np.int64)
        self.capture_source = 0
        self.turn = Controls()

    def run(self, slots, warm, samples, dither):
        turn = self.turn
        cold = (~warm).astype(np.int64)
        history = self.history[:, slots] * cold[None, :, None]
        iq = self.iq[:, slots] * cold[None, :, None]
        word = self.fit[:, slots] * cold[None, :, None]
        x = samples.T.astype(np.int64)

        taps = np.concatenate([x[:, :, None], history], axis=2)
        accumulator = taps @ self.coefficients[turn.coef_set]
        filtered = fit.saturate(accumulator >> 7)
        self.history[:, slots] = taps[:, :, :TAPS - 1]

        product_i = fit.saturate((x * turn.cos) >> 7)
        product_q = fit.saturate((x * turn.sin) >> 7)
        i = iq[:, :, 0] + ((product_i - iq[:, :, 0]) >> 4)
        q = iq[:, :, 1] + ((product_q - iq[:, :, 1]) >> 4)
        self.iq[:, slots, 0] = i
        self.iq[:, slots, 1] = q

        m = fit.log_magnitude(i, q)
        a = word[:, :, 0]
        b = word[:, :, 1]
        if turn.fit_update:
            dither_a = (dither & 0xFFFF)[None, :]
            dither_b = (dither >> 16)[None, :]
            a, b = fit.step(m, a, b, turn.fit_turn, turn.gains, dither_a, dither_b)
        self.fit[:, slots, 0] = a
        self.fit[:, slots, 1] = b

        if self.capture_source:
            capture = fit.log_byte(m)
        else:
            capture = x & 0xFF
        return filtered, i, q, a, b, capture
