# ==============================================================================
# peaks_case.py  Crafted peak patterns for the clip-weight loop
# ==============================================================================

import math
import textwrap

import cfr
import chain
import tables
from case import Case, rst_table

# One EDGE carrier with a lone symbol and a flat pulse gives a constant input to
# the mixer for 250 samples. Its NCO steps one table row per sample, so the NCO
# table is played out as the composite waveform, row d at sample n0 + d.
START = 4
FIRST_ROW = 8
FLAT_SAMPLES = 64
NCO_STEP = 1 << 14
THRESHOLD = 1000 * 1000
SHIFT = 16
BACKGROUND = 700
BACKGROUND_PERIOD = 23
CLAMP_EXCESS = 49152
MIXER_INPUT = 32765


# ------------------------------------------------------------------------------
# Waveform
# ------------------------------------------------------------------------------

def background(d):
    angle = 2.0 * math.pi * d / BACKGROUND_PERIOD
    return BACKGROUND * math.cos(angle), BACKGROUND * math.sin(angle)


# spikes maps a row to a magnitude, or to an (I, Q) pair
def waveform(spikes):
    rows = [0] * 256
    for d in range(FIRST_ROW, 256):
        value_i, value_q = background(d)
        if d in spikes:
            spike = spikes[d]
            if isinstance(spike, tuple):
                value_i, value_q = spike
            else:
                angle = 2.0 * math.pi * d / BACKGROUND_PERIOD
                value_i, value_q = spike * math.cos(angle), spike * math.sin(angle)
        code_i = max(-32767, min(32767, round(8 * value_i * 32768 / MIXER_INPUT)))
        code_q = max(-32767, min(32767, round(8 * value_q * 32768 / MIXER_INPUT)))
        rows[d] = ((code_i & 0xFFFF) << 16) | (code_q & 0xFFFF)
    return rows


def flat_edge_pulse():
    return [32767 if m < FLAT_SAMPLES else 0 for m in range(tables.PULSE_SAMPLES)]


def crafted_case(case, spikes, window_length, window_base):
    registers = case.registers
    registers.gain[0] = 0x7FFF
    registers.frequency[0] = NCO_STEP
    registers.threshold = THRESHOLD
    registers.shift = SHIFT
    registers.window_length = window_length
    registers.window_base = window_base
    registers.clip_enable = 1

    pulse = tables.pulse_rows([0] * tables.PULSE_SAMPLES, flat_edge_pulse())
    excess = tables.excess_rows(THRESHOLD, SHIFT)
    excess[255] = CLAMP_EXCESS
    window = tables.window_rows(tables.blackman_taps(window_length), window_base)
    case.images = [pulse, [0] * 256, waveform(spikes), excess, window]

    # (d0 d1 d2) = 111 is point 0, the symbol (32767, 0)
    case.add_symbol(START, 0, chain.EDGE, 0b111)
    case.n_out = START + 4 * FLAT_SAMPLES + 10 + 40


def expect(case, outcomes):
    found = {peak.n - START: peak.outcome for peak in case.result.peaks}
    if found != outcomes:
        raise AssertionError("%s: peaks %s, designed %s" % (case.name, sorted(found.items()),
                                                            sorted(outcomes.items())))


# ------------------------------------------------------------------------------
# W = 16
# ------------------------------------------------------------------------------

PEAKS_SPIKES = {
    # lone peaks 10 apart
    20: 1500, 30: 1800, 40: 1600, 50: 2000, 60: 1700,
    # two apart, fifth window refused, then a slot at n(j) + W
    80: 1700, 82: 2000, 84: 2400, 86: 2900, 88: 3500, 96: 2600,
    # two apart, slot freed at n(j) + W + 1
    120: 1700, 122: 2000, 124: 2400, 126: 2900, 137: 2200,
    # zero weight, then two equal samples
    160: 3000, 162: 1300, 170: 1900, 171: 1900,
    # excess index saturated, b clamped to zero
    200: (4095, 4095),
    # rising shoulder with one peak
    225: 1200, 226: 1400, 227: 1600, 228: 1100,
}

PEAKS_OUTCOMES = {
    20: "slot", 30: "slot", 40: "slot", 50: "slot", 60: "slot",
    80: "slot", 82: "slot", 84: "slot", 86: "slot", 88: "unclipped", 96: "slot",
    120: "slot", 122: "slot", 124: "slot", 126: "slot", 137: "slot",
    160: "slot", 162: "zero", 171: "slot",
    200: "slot",
    227: "slot",
}

PEAKS_GROUPS = (
    ("20, 30, 40, 50, 60", "lone peaks 10 apart, each weight equal to its excess gain. Peak 60 "
     "finds only the window of peak 50 held and takes a slot (the W = 16 pattern of the design "
     "review, finding R1)"),
    ("80, 82, 84, 86", "rising peaks two samples apart, each weight reduced by the windows "
     "before it, taking all four slots"),
    ("88", "a fifth window wanted while four are held, left unclipped and counted"),
    ("96", "peak at n(j) + W of peak 80, whose slot is still held for its last tap. Only "
     "three windows overlap it, so it takes the fifth slot"),
    ("120 to 126, 137", "four slots taken again, then peak 137 at n(j) + W + 1 of peak 120 "
     "takes the freed slot"),
    ("160, 162", "a weight of zero at 162 (feedback above the excess gain) takes no slot"),
    ("170, 171", "two equal samples, of which only the second is a peak"),
    ("200", "excess index saturated at 255, weight 1.5, b clamped to zero at the peak"),
    ("225 to 228", "a rising shoulder above T with a single peak at 227"),
)


def case_peaks():
    case = Case("peaks", "Crafted peaks with W = 16 (window base 250, wrapping): lone "
                      "peaks 10 apart, peaks two apart, a fifth window refused, the slot "
                      "boundaries at n(j) + W and n(j) + W + 1, a zero weight, equal samples, "
                      "a saturated excess index with b clamped to zero.")
    crafted_case(case, PEAKS_SPIKES, 16, 250)
    case.check = lambda case: expect(case, PEAKS_OUTCOMES)
    case.groups = PEAKS_GROUPS
    case.readme = readme
    return case


# ------------------------------------------------------------------------------
# W = 64
# ------------------------------------------------------------------------------

PEAKS_W64_SPIKES = {
    # rising, two apart, then refused while all four overlap
    10: 1400, 12: 1900, 14: 2600, 16: 3500,
    42: 1300, 44: 1400, 46: 1500, 48: 1600,
    # 16 apart, so that no sample has more than four windows
    100: 1500, 116: 1500, 132: 1500, 148: 1500, 164: 1500,
    # four overlapping while the fifth slot is free
    166: 3500,
    # slot freed at n(j) + W + 1
    181: 1500,
}

PEAKS_W64_OUTCOMES = {
    10: "slot", 12: "slot", 14: "slot", 16: "slot",
    42: "unclipped", 44: "unclipped", 46: "unclipped", 48: "unclipped",
    100: "slot", 116: "slot", 132: "slot", 148: "slot", 164: "slot",
    166: "unclipped",
    181: "slot",
}

PEAKS_W64_GROUPS = (
    ("10, 12, 14, 16", "rising peaks two samples apart take four slots (peaks 0 to 6 of "
     "the W = 64 pattern of the design review, finding R1)"),
    ("42, 44, 46, 48", "peaks 32 to 38 after them find four overlapping windows and stay "
     "unclipped"),
    ("100, 116, 132, 148, 164", "peaks 16 apart. Peak 164 is at n(j) + W of peak 100, whose "
     "window does not overlap it but whose slot is still held for its last tap, so peak 164 "
     "takes the fifth slot"),
    ("166", "four overlapping windows held while the fifth slot is free, unclipped"),
    ("181", "peak at n(j) + W + 1 of peak 116 takes the slot that it freed"),
)


def case_peaks_w64():
    case = Case("peaks_w64", "Crafted peaks with W = 64 (window base 100): peaks at "
                      "0, 2, 4, 6 take four slots and peaks at 32 to 38 stay unclipped, "
                      "then peaks 16 apart of which the fifth, at n(j) + W of the first, "
                      "takes the fifth slot, a peak refused with a slot free, and a slot "
                      "freed at n(j) + W + 1.")
    crafted_case(case, PEAKS_W64_SPIKES, 64, 100)
    case.check = lambda case: expect(case, PEAKS_W64_OUTCOMES)
    case.groups = PEAKS_W64_GROUPS
    case.readme = readme
    return case


# ------------------------------------------------------------------------------
# W = 20
# ------------------------------------------------------------------------------

# Peaks 21 to 27 have the excess index saturated, so that window 21 still adds
# a clear amount to the feedback of peak 30 at its last tap (t = W - 1).
OLDEST_PEAKS = {21: (3600, 3000), 23: (-3300, 3300), 25: (-3000, -3600), 27: (3300, -3300)}

PEAKS_W20_SPIKES = dict(OLDEST_PEAKS)
PEAKS_W20_SPIKES.update({d + 100: spike for d, spike in OLDEST_PEAKS.items()})
PEAKS_W20_SPIKES.update({30: 2800, 130: 3100})

PEAKS_W20_OUTCOMES = {
    21: "slot", 23: "slot", 25: "slot", 27: "slot", 30: "zero",
    121: "slot", 123: "slot", 125: "slot", 127: "slot", 130: "unclipped",
}

# Peak at the end of each group, whose feedback includes the oldest window
OLDEST_READERS = (30, 130)

# UNCLIPPED_PEAKS is read in traffic as x(n) reaches the CFR at this row.
COUNT_ROWS = (75,)
COUNT_MARGIN = 16

PEAKS_W20_GROUPS = (
    ("21, 23, 25, 27", "peaks two samples apart with the excess index saturated take four "
     "slots"),
    ("30", "four overlapping windows held and the fifth slot free. Window 21 covers sample 30 "
     "with its last tap, and the excess gain lies between the feedback without it and with "
     "it, so the weight is zero and the peak is not counted (the W = 20 pattern of the "
     "design review, finding R18)"),
    ("121 to 127, 130", "the same pattern with peak 130 above both sums, so the peak is "
     "left unclipped and counted"),
)


def case_peaks_w20():
    case = Case("peaks_w20", "Crafted peaks with W = 20 (window base 200): peaks at 21, "
                      "23, 25 and 27 take four slots, and the feedback of the peak at 30 "
                      "includes window 21 at its last tap, which gives it a zero weight. The "
                      "same pattern 100 samples later leaves its last peak unclipped. "
                      "UNCLIPPED_PEAKS is also read between the two patterns.")
    crafted_case(case, PEAKS_W20_SPIKES, 20, 200)
    case.check = lambda case: expect(case, PEAKS_W20_OUTCOMES)
    case.groups = PEAKS_W20_GROUPS
    case.readme = readme_oldest
    case.count_samples = [START + d for d in COUNT_ROWS]
    return case


# Count of unclipped peaks before each sample at which the bench reads it
def counter_readings(case):
    readings = []
    for n in getattr(case, "count_samples", ()):
        near = [peak.n for peak in case.result.peaks if abs(peak.n - n) < COUNT_MARGIN]
        if near:
            raise AssertionError("%s: peaks %s too close to the counter reading at %d"
                                 % (case.name, near, n))
        count = sum(1 for peak in case.result.peaks
                    if peak.outcome == "unclipped" and peak.n < n)
        readings.append((n, min(0xFFFF, count)))
    return readings


# Feedback of a peak with and without the window of the oldest held slot
def oldest_window_sums(case, d):
    result = case.result
    peak = next(peak for peak in result.peaks if peak.n == START + d)
    oldest = min(peak.held)
    window = next(window for window in result.windows if window.n == oldest)
    taps = cfr.window_taps(case.tables.window, case.registers.window_length,
                           case.registers.window_base)
    return peak, oldest, peak.feedback - cfr.contribution(window, taps, peak.n)


# ------------------------------------------------------------------------------
# Peak list
# ------------------------------------------------------------------------------

def readme(case):
    result = case.result
    registers = case.registers
    title = "Case %s" % case.name
    lines = [
        ".. generated by model/make_cases.py, do not edit",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += textwrap.wrap(case.description, 84)
    lines += [
        "",
        "Carrier 0 (EDGE, gain 0x7FFF) receives one symbol at n = %d. Its pulse is 32767 for"
        % START,
        "the first %d pulse samples and zero after them, and its NCO word is 0x%06X, so"
        % (FLAT_SAMPLES, NCO_STEP),
        "the NCO table row d is played out at n = %d + d for d = 6 to 255. The NCO table"
        % START,
        "holds a background of magnitude %d with the spikes below. Threshold T = %d,"
        % (BACKGROUND, THRESHOLD),
        "shift s = %d, W = %d, window base %d. The excess-gain table holds 1 - sqrt(T/P)"
        % (SHIFT, registers.window_length, registers.window_base),
        "at the centre of each entry, except entry 255, which holds %d (1.5)." % CLAMP_EXCESS,
        "",
        "The patterns sit at these rows d:",
        "",
    ]
    for rows, purpose in case.groups:
        lines += textwrap.wrap("* %s: %s" % (rows, purpose), 84, subsequent_indent="  ")
    lines += [
        "",
        "Every peak is listed below with its row d, its excess gain e, the feedback S, its",
        "weight a and the outcome. Slots are numbered by the model (lowest free slot), and",
        "the held column lists, by n, the peaks whose windows were in flight.",
        "",
    ]
    header = ("n", "d", "P", "index", "e", "S", "a", "outcome", "slot", "held")
    rows = []
    for peak in result.peaks:
        rows.append((peak.n, peak.n - START, peak.power, peak.index, peak.excess,
                     peak.feedback, peak.weight, peak.outcome,
                     "-" if peak.slot is None else peak.slot,
                     " ".join(str(n) for n in peak.held) or "-"))
    lines += rst_table(header, rows)
    lines.append("")
    lines.append("UNCLIPPED_PEAKS ends at %d, and %d peaks take a slot."
                 % (result.unclipped, result.taken))
    lines.append("")
    return "\n".join(lines)


def readme_oldest(case):
    lines = [readme(case).rstrip("\n"), ""]
    lines += [
        "The last peak of each pattern finds four overlapping windows held. Its feedback",
        "is given below without and with the window of the oldest held slot (by its peak",
        "n), beside its excess gain e and the weight that each sum gives.",
        "",
    ]
    header = ("n", "d", "oldest", "S without", "S with", "e", "a without", "a with", "outcome")
    rows = []
    refused = []
    for d in OLDEST_READERS:
        peak, oldest, without = oldest_window_sums(case, d)
        rows.append((peak.n, d, oldest, without, peak.feedback, peak.excess,
                     max(0, peak.excess - without), peak.weight, peak.outcome))
        if peak.outcome == "zero" and peak.excess > without:
            refused.append(str(peak.n))
    lines += rst_table(header, rows)
    lines += [
        "",
        "A feedback sum without the oldest window would also refuse the peak at n = %s,"
        % ", ".join(refused),
        "so UNCLIPPED_PEAKS would end at %d instead of %d."
        % (case.result.unclipped + len(refused), case.result.unclipped),
        "",
        "The testbench reads UNCLIPPED_PEAKS while the case runs, as x(n) reaches the crest",
        "factor reduction, and expects the count of unclipped peaks before n. No peak lies",
        "within %d samples of such an n." % COUNT_MARGIN,
        "",
    ]
    header = ("n", "d", "UNCLIPPED_PEAKS")
    lines += rst_table(header, [(n, n - START, count) for n, count in counter_readings(case)])
    lines.append("")
    return "\n".join(lines)
