# ==============================================================================
# tables.py  Table images of the shaper, NCO and crest factor reduction
# ==============================================================================

import math

from arith import pack_pair

SAMPLES_PER_SYMBOL = 33
PULSE_SYMBOLS = 5
PULSE_SAMPLES = SAMPLES_PER_SYMBOL * PULSE_SYMBOLS
QUARTER_TURN = 16384
GMSK_BT = 0.3


# ------------------------------------------------------------------------------
# Gaussian functions
# ------------------------------------------------------------------------------

def normal_cdf(value):
    return 0.5 * (1.0 + math.erf(value / math.sqrt(2.0)))


def normal_pdf(value):
    return math.exp(-0.5 * value * value) / math.sqrt(2.0 * math.pi)


# Integral of the normal distribution function
def cdf_integral(value):
    return value * normal_cdf(value) + normal_pdf(value)


def gaussian_scale():
    return 2.0 * math.pi * GMSK_BT / math.sqrt(math.log(2.0))


def sample_time(m):
    return (m + 0.5) / SAMPLES_PER_SYMBOL


# ------------------------------------------------------------------------------
# GMSK phase pulse
# ------------------------------------------------------------------------------

# Frequency pulse of GMSK in the GSM modulation standard (3GPP TS 45.004, GMSK
# filtering): a Gaussian filter with BT = 0.3 applied to a rectangle of one
# symbol, integrated in closed form. Time in symbols.
def gmsk_phase(time):
    scale = gaussian_scale()
    return (cdf_integral(scale * (time + 0.5)) - cdf_integral(scale * (time - 0.5))) / scale


# The pulse is cut to five symbols and normalised so that it rises by exactly a
# quarter turn over them, because the shaper adds 16384 per symbol leaving.
def gmsk_pulse():
    half = PULSE_SYMBOLS / 2.0
    start = gmsk_phase(-half)
    span = gmsk_phase(half) - start
    return [round(QUARTER_TURN * (gmsk_phase(sample_time(m) - half) - start) / span)
            for m in range(PULSE_SAMPLES)]


# ------------------------------------------------------------------------------
# EDGE linearised GMSK pulse
# ------------------------------------------------------------------------------

# Linearised GMSK pulse C0 of 8-PSK pulse shaping in the same standard. This is
# the integral from 0 to time of its frequency pulse, the GMSK one delayed by
# two symbols. It is scaled to exactly 1/2 over four symbols, which makes the
# pulse symmetric about 2.5 symbols.
def edge_phase(time):
    scale = gaussian_scale()

    def antiderivative(t):
        return (cdf_integral(scale * (t - 1.5)) - cdf_integral(scale * (t - 2.5))) / (2.0 * scale)

    span = antiderivative(4.0) - antiderivative(0.0)
    return 0.5 * (antiderivative(time) - antiderivative(0.0)) / span


def edge_sine(time):
    if 0.0 <= time <= 4.0:
        return math.sin(math.pi * edge_phase(time))
    if 4.0 < time <= 8.0:
        return math.sin(math.pi / 2.0 - math.pi * edge_phase(time - 4.0))
    return 0.0


def edge_c0(time):
    if not 0.0 <= time <= 5.0:
        return 0.0
    product = 1.0
    for shift in range(4):
        product *= edge_sine(time + shift)
    return product


# Peak chosen as the largest value for which the five taps of any shaper sample
# add up to no more than 32767, so an 8-PSK sum of 16-bit symbols stays in range.
def edge_pulse():
    # the first half is mirrored so that float rounding cannot break symmetry
    shape = [edge_c0(sample_time(min(m, PULSE_SAMPLES - 1 - m))) for m in range(PULSE_SAMPLES)]
    top = max(shape)
    shape = [value / top for value in shape]
    peak = 32767
    while True:
        taps = [round(peak * value) for value in shape]
        worst = max(sum(abs(taps[SAMPLES_PER_SYMBOL * j + k]) for j in range(PULSE_SYMBOLS))
                    for k in range(SAMPLES_PER_SYMBOL))
        if worst <= 32767:
            return taps
        peak -= 1


# ------------------------------------------------------------------------------
# Pulse table image
# ------------------------------------------------------------------------------

# Row 128 * modulation + 2 * k + w holds taps 4w to 4w + 3 of shaper sample k,
# tap j of pulse sample 33 * j + k.
def pulse_rows(gmsk_taps, edge_taps):
    rows = [0] * 256
    for modulation, taps in ((0, gmsk_taps), (1, edge_taps)):
        if taps is None:
            continue
        for k in range(SAMPLES_PER_SYMBOL):
            for half in range(2):
                word = 0
                for lane in range(4):
                    j = 4 * half + lane
                    if j < PULSE_SYMBOLS:
                        word |= (taps[SAMPLES_PER_SYMBOL * j + k] & 0xFFFF) << (16 * lane)
                rows[128 * modulation + 2 * k + half] = word
    return rows


# ------------------------------------------------------------------------------
# Quarter-wave, excess-gain and window images
# ------------------------------------------------------------------------------

def quarter_wave_rows():
    rows = []
    for r in range(256):
        angle = 2.0 * math.pi * r / 1024.0
        rows.append(pack_pair(round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    return rows


# Entry i covers P = T + i * 2^s up to T + (i + 1) * 2^s and holds the gain of
# its centre. The last entry also takes every larger P.
def excess_rows(threshold, shift):
    rows = []
    for i in range(256):
        power = threshold + (i + 0.5) * (1 << shift)
        gain = 1.0 - math.sqrt(threshold / power) if power > 0 else 0.0
        rows.append(min(65535, max(0, round(32768 * gain))))
    return rows


# Periodic Blackman window, exactly 1.0 at tap W/2, which lands on the peak.
def blackman_taps(length):
    taps = []
    for t in range(length):
        phase = 2.0 * math.pi * t / length
        value = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2.0 * phase)
        taps.append(min(65535, max(0, round(32768 * value))))
    return taps


def window_rows(taps, base):
    rows = [0] * 256
    for t, value in enumerate(taps):
        rows[(base + t) & 255] = value
    return rows
