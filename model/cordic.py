import math

import numpy as np

ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20)) for i in range(16)]
START = 19898
LIMIT = 32767


def rotate(phase):
    phase = np.asarray(phase, dtype=np.int64)
    theta = (phase >> 16) & 0xFFFF
    fold = ((theta >> 15) & 1) != ((theta >> 14) & 1)
    theta = np.where(fold, (theta + 0x8000) & 0xFFFF, theta)
    theta = theta - ((theta & 0x8000) << 1)
    z = theta << 4
    x = np.full_like(z, START)
    y = np.zeros_like(z)
    for i, angle in enumerate(ANGLES):
        positive = z >= 0
        step_x = y >> i
        step_y = x >> i
        x = np.where(positive, x - step_x, x + step_x)
        y = np.where(positive, y + step_y, y - step_y)
        z = np.where(positive, z - angle, z + angle)
    cos = np.clip(np.where(fold, -x, x), -LIMIT, LIMIT)
    sin = np.clip(np.where(fold, -y, y), -LIMIT, LIMIT)
    return cos, sin


def rotate_scalar(phase):
    cos, sin = rotate(np.array([phase]))
    return int(cos[0]), int(sin[0])


def vector(acc_i, acc_q):
    x = acc_i >> 12
    y = acc_q >> 12
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((z & 0xFFFFF) >> 4) & 0xFFFF
