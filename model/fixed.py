# Shared arithmetic and the sine table

import math

MASK32 = 0xFFFFFFFF


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


# Quarter wave of 256 entries, unfolded to 1,024 points
QUARTER = [math.floor(1023.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024.0) + 0.5)
           for i in range(256)]


def _sine(index):
    quadrant = index >> 8
    step = index & 255
    if quadrant == 0:
        return QUARTER[step]
    if quadrant == 1:
        return QUARTER[255 - step]
    if quadrant == 2:
        return -QUARTER[step]
    return -QUARTER[255 - step]


SINE = [_sine(i) for i in range(1024)]
COSINE = [SINE[(i + 256) & 1023] for i in range(1024)]
