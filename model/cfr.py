# ==============================================================================
# cfr.py  Crest factor reduction by windowed clipping with feedback
# ==============================================================================

from arith import rnd, sat16

SLOTS = 5
OVERLAP = 4
UNITY = 32768


class Peak:
    def __init__(self, n, power, index, excess, feedback, weight, outcome, slot, held):
        self.n = n
        self.power = power
        self.index = index
        self.excess = excess
        self.feedback = feedback
        self.weight = weight
        self.outcome = outcome
        self.slot = slot
        self.held = held


class Window:
    def __init__(self, n, weight, slot):
        self.n = n
        self.weight = weight
        self.slot = slot


def squared_envelope(x_i, x_q):
    return [i * i + q * q for i, q in zip(x_i, x_q)]


def window_taps(window_memory, length, base):
    return [window_memory.read((base + t) & 255) for t in range(length)]


def tap(taps, t):
    return taps[t] if 0 <= t < len(taps) else 0


# CONTROL in traffic: clip_schedule lists (first sample, CLIP_ENABLE) in order
def clip_enabled(registers, n):
    enabled = registers.clip_enable
    for first, value in getattr(registers, "clip_schedule", None) or ():
        if n >= first:
            enabled = value
    return enabled


# CFR_THRESHOLD in traffic: threshold_schedule lists (first sample, T) in order
def threshold_at(registers, n):
    threshold = registers.threshold
    for first, value in getattr(registers, "threshold_schedule", None) or ():
        if n >= first:
            threshold = value
    return threshold


def contribution(window, taps, m):
    return rnd(window.weight * tap(taps, m - window.n + len(taps) // 2), 15)


# ------------------------------------------------------------------------------
# Peak search and clip-weight loop
# ------------------------------------------------------------------------------

# Windowing with feedback after "Reducing the Peak to Average Ratio of
# Multicarrier GSM and EDGE Signals", Section III and Fig. 1, with at most four
# overlapping windows.
# Returns the windows given a slot and the log of every peak. Samples past the
# end of x read as zero.
def clip_weights(power, registers, excess_memory, taps):
    length = len(taps)
    slots = [None] * SLOTS
    windows = []
    peaks = []
    unclipped = 0
    searched = True

    for n in range(len(power)):
        previous = power[n - 1] if n > 0 else 0
        following = power[n + 1] if n + 1 < len(power) else 0

        # the search runs while clipping is enabled or a slot is held, and a
        # peak is judged only when it ran for x(n - 1) and x(n)
        enabled = clip_enabled(registers, n)
        held_now = any(window is not None and n <= window.n + length for window in slots)
        searched_before = searched
        searched = enabled or held_now
        threshold = threshold_at(registers, n)
        if not enabled or not searched_before or power[n] <= threshold:
            continue

        # the excess gain is read before the peak decision
        index = min(255, (power[n] - threshold) >> registers.shift)
        excess = excess_memory.read(index)
        if not (power[n] >= previous and power[n] > following):
            continue

        # slot j is held for peaks n <= n(j) + W, and its window overlaps
        # the new one while n - n(j) < W
        for s in range(SLOTS):
            if slots[s] is not None and n >= slots[s].n + length + 1:
                slots[s] = None
        held = [window for window in slots if window is not None]
        overlapping = [window for window in held if n - window.n < length]

        feedback = sum(contribution(window, taps, n) for window in held)
        weight = max(0, excess - feedback)
        slot = None
        if weight == 0:
            outcome = "zero"
        elif len(overlapping) == OVERLAP:
            outcome = "unclipped"
            unclipped = min(0xFFFF, unclipped + 1)
        else:
            outcome = "slot"
            slot = slots.index(None)
            slots[slot] = Window(n, weight, slot)
            windows.append(slots[slot])
        peaks.append(Peak(n, power[n], index, excess, feedback, weight, outcome, slot,
                          [window.n for window in held]))
    return windows, peaks, unclipped


# ------------------------------------------------------------------------------
# Window apply
# ------------------------------------------------------------------------------

def scale_factors(windows, taps, length):
    total = [0] * length
    overlap = [0] * length
    half = len(taps) // 2
    for window in windows:
        for t in range(len(taps)):
            m = window.n - half + t
            if 0 <= m < length:
                total[m] += contribution(window, taps, m)
                overlap[m] += 1
    if max(overlap, default=0) > OVERLAP:
        raise AssertionError("more than four windows on one sample")
    return [min(UNITY, max(0, UNITY - value)) for value in total]


def apply_windows(x_i, x_q, scale):
    y_i = [sat16(rnd(value * b, 15)) for value, b in zip(x_i, scale)]
    y_q = [sat16(rnd(value * b, 15)) for value, b in zip(x_q, scale)]
    return y_i, y_q
