# ==============================================================================
# control_cases.py  Traffic cases with CONTROL written during traffic
# ==============================================================================

import copy

import cfr
import chain
import pollack_cfr_model as model
from arith import Memory
from case import Case

# A CONTROL write reaches the peak search within about a sample of its aim, and
# the specification allows three. Every switch is placed so that moving it by
# up to MARGIN samples either way gives the same output, which the generator
# checks by running the model with every switch moved.
MARGIN = 4
SHIFTS = (-2, 0, 3)

# Samples from a window's peak to the aim of the next CONTROL write that the
# bench can still make after the drain and the register accesses of a trial
TRIAL_SAMPLES = 130
LEAD_SAMPLES = 25
OFF_AFTER_PEAK = 3
DRAIN_TRIALS = 24
WINDOW = 16


# ------------------------------------------------------------------------------
# Traffic and its squared envelope
# ------------------------------------------------------------------------------

def base_traffic(case, count, seed, make_cases):
    registers = case.registers
    for carrier in range(model.CARRIERS):
        registers.gain[carrier] = make_cases.WORKLOAD_GAINS[carrier]
        registers.frequency[carrier] = make_cases.frequency_word(make_cases.WORKLOAD_FREQUENCIES[carrier])
    plan = [(c, make_cases.WORKLOAD_MODULATIONS[c], make_cases.first_slot(c, c)) for c in range(model.CARRIERS)]
    make_cases.random_bursts(case, plan, count, seed)
    case.n_out = make_cases.tail_length(case)
    registers.window_length = WINDOW


def set_threshold(case, fraction, make_cases):
    make_cases.set_threshold_for_fraction(case, fraction)
    power = case.result.power
    return power, case.registers.threshold


def is_peak(power, threshold, n):
    previous = power[n - 1] if n > 0 else 0
    return power[n] > threshold and power[n] >= previous and power[n] > power[n + 1]


def is_candidate(power, threshold, n):
    previous = power[n - 1] if n > 0 else 0
    return power[n] > threshold and power[n] >= previous


def quiet(power, threshold, k):
    return all(power[n] <= threshold for n in range(k - MARGIN - 1, k + MARGIN + 2))


def no_candidate(power, threshold, first, last):
    return not any(is_candidate(power, threshold, n) for n in range(first, last + 1))


def rising_above(power, threshold, k):
    span = range(k + SHIFTS[0] - 1, k + SHIFTS[-1] + 1)
    return all(power[n] > threshold and power[n] >= power[n - 1] for n in span)


# ------------------------------------------------------------------------------
# Model runs with the switches moved
# ------------------------------------------------------------------------------

def run_shifted(case, shift):
    shifted = copy.copy(case)
    shifted.registers = copy.deepcopy(case.registers)
    shifted.registers.clip_schedule = [(k + shift, value) for k, value in case.registers.clip_schedule]
    return shifted.run()


def check_margins(case):
    reference = case.run()
    for shift in SHIFTS:
        if shift == 0:
            continue
        other = run_shifted(case, shift)
        if other.y != reference.y or other.unclipped != reference.unclipped:
            raise AssertionError("%s: output depends on a CONTROL switch moved by %d samples"
                                 % (case.name, shift))
    case.run()


# ------------------------------------------------------------------------------
# Window drained with clipping off (design review R20)
# ------------------------------------------------------------------------------

def drain_trials(power, threshold, count, spacing=TRIAL_SAMPLES, settled=0):
    trials = []
    earliest = 40
    for peak in range(earliest, len(power) - 1):
        if peak < earliest + LEAD_SAMPLES or not is_peak(power, threshold, peak):
            continue
        off = peak + OFF_AFTER_PEAK
        if not no_candidate(power, threshold, peak + 1, max(off + SHIFTS[-1] + 2, peak + settled)):
            continue
        on = None
        for k in range(max(earliest, peak - 2 * LEAD_SAMPLES), peak - LEAD_SAMPLES + 1):
            if quiet(power, threshold, k) and \
                    not any(is_peak(power, threshold, n) for n in range(k - MARGIN, peak)):
                on = k
                break
        if on is None:
            continue
        trials.append((on, peak, off))
        earliest = peak + spacing
        if len(trials) == count:
            break
    return trials


def drain_case(case, trial_count, lengths, make_cases, symbols=64, spacing=TRIAL_SAMPLES, settled=0,
               fractions=(0.025, 0.03, 0.02)):
    window = case.registers.window_length
    base_traffic(case, symbols, 11, make_cases)
    case.registers.window_length = window
    case.whole_tables = ("excess",)
    for fraction in fractions:
        power, threshold = set_threshold(case, fraction, make_cases)
        trials = drain_trials(power, threshold, trial_count, spacing, settled)
        if len(trials) == trial_count:
            break
    if len(trials) != trial_count:
        raise AssertionError("%s: %d isolated peaks found" % (case.name, len(trials)))
    case.registers.clip_enable = 0
    case.registers.clip_schedule = []
    for on, peak, off in trials:
        case.registers.clip_schedule += [(on, 1), (off, 0)]
    case.trials = trials
    check_margins(case)

    windows = sorted(window.n for window in case.result.windows)
    if windows != [peak for _, peak, _ in trials]:
        raise AssertionError("%s: windows at %s" % (case.name, windows))
    case.control_lines = ["%06X%04X" % (k, value) for k, value in case.registers.clip_schedule]
    case.window_lines = ["%06X%04X" % (peak, lengths[i % len(lengths)]) for i, (_, peak, _) in enumerate(trials)]
    return case


def case_window_drain(make_cases):
    case = Case("window_drain", "Design review R20: traffic as in workload with clipping "
                "switched on before 24 isolated peaks and off while each peak's window is "
                "in flight, W = 16. The bench writes WINDOW_LENGTH (64 in the first 12 "
                "trials, 2 in the last 12) decoded in one cycle of each trial, from 7 "
                "cycles before to 4 cycles after the last write-back of the window. The "
                "output is the same whether each write is refused or performed.")
    case.registers.window_length = WINDOW
    return drain_case(case, DRAIN_TRIALS, [64] * 12 + [2] * 12, make_cases)


# ------------------------------------------------------------------------------
# Drains from the longest and the shortest window (design review R24)
# ------------------------------------------------------------------------------

# Where the search of release 1.0 stops after a window, x(n + W + 3) for the
# peak at n, no candidate may be held, so that a fault of release 1.0 in these
# cases comes from the length write alone. A window of 64 taps drains 77
# samples after its peak, so the trials lie further apart.
LONG_TRIALS = 12
LONG_SPACING = 230
SHORT_TRIALS = 4


def case_window_drain_w64(make_cases):
    case = Case("window_drain_w64", "Design review R24: traffic as in workload, W = 64, with "
                "clipping switched on before 12 isolated peaks and off three samples after "
                "each, and no candidate from the peak to 67 samples after it. The bench writes "
                "WINDOW_LENGTH, 2 and 16 in turn, decoded in one cycle of each trial from 7 "
                "cycles before to 4 cycles after the last write-back of the window. The "
                "output is the same whether each write is refused or performed.")
    case.registers.window_length = 64
    return drain_case(case, LONG_TRIALS, (2, 16), make_cases, symbols=80, spacing=LONG_SPACING,
                      settled=64 + 3 + MARGIN, fractions=(0.02, 0.025, 0.015))


def case_window_drain_w2(make_cases):
    case = Case("window_drain_w2", "Design review R24: traffic as in workload, W = 2, with "
                "clipping switched on before 4 isolated peaks and off three samples after "
                "each. The window drains 15 samples after its peak, before the register "
                "port can complete a second access after the switch-off, so the bench "
                "writes WINDOW_LENGTH, 64 and 16 in turn, as early as the port allows. The "
                "output is that of W = 2 throughout.")
    case.registers.window_length = 2
    return drain_case(case, SHORT_TRIALS, (64, 16), make_cases, symbols=24, settled=2 + 3 + MARGIN)


# ------------------------------------------------------------------------------
# Clipping off and on again in traffic (design review R21)
# ------------------------------------------------------------------------------

def freeze_point(power, threshold, first, window):
    for k in range(first, len(power) - 2 * MARGIN):
        if not rising_above(power, threshold, k):
            continue
        if any(is_peak(power, threshold, n) for n in range(k - window - 2 * MARGIN, k)):
            continue
        return k
    return None


def quiet_after(power, threshold, first):
    for k in range(first, len(power) - 2 * MARGIN):
        if quiet(power, threshold, k):
            return k
    return None


# Two EDGE carriers 200 kHz apart give an envelope that rises over many
# samples, so a switch-off can fall inside a rise above T.
RESTART_FREQUENCIES = (1.0e6, 1.2e6)


def restart_traffic(case, make_cases):
    registers = case.registers
    for carrier in range(2):
        registers.gain[carrier] = 0x7FFF
        registers.frequency[carrier] = make_cases.frequency_word(RESTART_FREQUENCIES[carrier])
    plan = [(c, chain.EDGE, make_cases.first_slot(c, c)) for c in range(2)]
    make_cases.random_bursts(case, plan, 30, 12)
    case.n_out = make_cases.tail_length(case)
    registers.window_length = WINDOW


def case_clip_restart(make_cases):
    case = Case("clip_restart", "Design review R21: two EDGE carriers 200 kHz apart, W = 16, with "
                "clipping switched off and on twice. The first switch-off falls where P "
                "is above T and rising with no window in flight, so the peak search stops "
                "holding that state, and clipping returns where P is below T. The second "
                "switch-off falls while a window is in flight, which finishes, and clipping "
                "returns where P is below T.")
    restart_traffic(case, make_cases)
    case.whole_tables = ("excess",)
    power, threshold = set_threshold(case, 0.1, make_cases)

    freeze = freeze_point(power, threshold, 600, WINDOW)
    if freeze is None:
        raise AssertionError("clip_restart: no rising run above T without a window before it")
    first_on = quiet_after(power, threshold, freeze + 80)
    second_off = None
    for peak in range(first_on + 120, len(power) - 200):
        off = peak + OFF_AFTER_PEAK
        if is_peak(power, threshold, peak) and no_candidate(power, threshold, peak + 1, off + SHIFTS[-1] + 2):
            second_off = off
            break
    if first_on is None or second_off is None:
        raise AssertionError("clip_restart: no place for the switches")
    second_on = quiet_after(power, threshold, second_off + 80)

    case.registers.clip_enable = 1
    case.registers.clip_schedule = [(freeze, 0), (first_on, 1), (second_off, 0), (second_on, 1)]
    check_margins(case)

    # the stop falls with P above T and rising, on every shift
    held = [window for window in case.result.windows if freeze - WINDOW - 2 <= window.n < freeze]
    if held:
        raise AssertionError("clip_restart: window %d in flight at the first switch-off" % held[0].n)
    case.freeze = freeze
    case.control_lines = ["%06X%04X" % (k, value) for k, value in case.registers.clip_schedule]
    return case


# ------------------------------------------------------------------------------
# Clipping switched on inside the feedback reads of a peak
# ------------------------------------------------------------------------------

# A switch aimed at sample k takes effect in cycle 4k + 45, so a switch-on
# aimed at n - 1 takes effect in cycle 4n + 41, during the feedback reads of a
# peak at n (4n + 39 to 4n + 42), which read the three newest held windows
# first. The switch-off comes RESUME_GAP samples earlier, two more than the
# bench needs to aim one access after another. W = 64 keeps the windows taken
# before the switch-off held over n, so the search never stops between the
# switches and every sample is judged with the value of its own decision cycle
# 4m + 47, which is the rule of the model's clip_schedule.
RESUME_WINDOW = 64
RESUME_GAP = 16
RESUME_SPACING = 200
RESUME_SHIFTS = (-1, 1)

# Per trial: held windows that cover the peak, and the least sum of the three
# newest of them at the peak
RESUME_TRIALS = ((2, 64), (3, 256))


def switched_weights(case, power, schedule):
    registers = copy.deepcopy(case.registers)
    registers.clip_schedule = schedule
    base = registers.window_base
    taps = [case.images[4][(base + t) & 255] for t in range(registers.window_length)]
    excess = Memory(case.images[3], 16)
    windows, peaks, unclipped = cfr.clip_weights(power, registers, excess, taps)
    return [(window.n, window.weight) for window in windows], peaks, unclipped, taps


def resume_trial(case, power, threshold, first, covering, least):
    for n in range(first, len(power) - RESUME_SPACING):
        if not is_peak(power, threshold, n):
            continue
        schedule = case.registers.clip_schedule + [(n - 1 - RESUME_GAP, 0), (n - 1, 1)]
        windows, peaks, unclipped, taps = switched_weights(case, power, schedule)
        peak = next((peak for peak in peaks if peak.n == n), None)
        if peak is None or peak.outcome == "unclipped":
            continue
        weights = dict(windows)
        held = [cfr.Window(j, weights[j], None) for j in sorted(peak.held)]
        if sum(1 for window in held if cfr.contribution(window, taps, n) > 0) < covering:
            continue
        if sum(cfr.contribution(window, taps, n) for window in held[-3:]) < least:
            continue

        # the same weights with every switch a sample earlier or later
        moved = [switched_weights(case, power, [(k + shift, value) for k, value in schedule])
                 for shift in RESUME_SHIFTS]
        if all(other[0] == windows and other[2] == unclipped for other in moved):
            return n, schedule
    return None, None


def case_clip_resume(make_cases):
    case = Case("clip_resume", "")
    base_traffic(case, 40, 15, make_cases)
    case.registers.window_length = RESUME_WINDOW
    case.whole_tables = ("excess",)
    power, threshold = set_threshold(case, 0.04, make_cases)

    case.registers.clip_schedule = []
    case.trials = []
    first = 2 * RESUME_SPACING
    for covering, least in RESUME_TRIALS:
        n, schedule = resume_trial(case, power, threshold, first, covering, least)
        if n is None:
            raise AssertionError("clip_resume: no peak with %d held windows after sample %d" % (covering, first))
        case.registers.clip_schedule = schedule
        case.trials.append(n)
        first = n + RESUME_SPACING
    case.run()

    # every trial peak judged with windows held since before the switch-off
    taps = cfr.window_taps(case.tables.window, RESUME_WINDOW, case.registers.window_base)
    trials = []
    for n in case.trials:
        peak = next(peak for peak in case.result.peaks if peak.n == n)
        if not peak.held or peak.feedback == 0 or max(peak.held) >= n - 1 - RESUME_GAP:
            raise AssertionError("clip_resume: peak %d judged without a window held over the switches" % n)
        covering = [window.n for window in case.result.windows
                    if window.n in peak.held and cfr.contribution(window, taps, n) > 0]
        names = [str(j) for j in covering]
        trials.append("peak %d, covered by the windows of %s (S = %d, a = %d)"
                      % (n, ", ".join(names[:-1]) + " and " + names[-1], peak.feedback, peak.weight))
    case.description = ("Four carriers as in workload, W = 64, the threshold at the top 4%%, clipping on. "
                        "Clipping is switched off and on again twice while windows are held, the "
                        "switch-on %d samples after the switch-off. Each switch-on takes effect in "
                        "cycle 4n + 41, during the feedback reads of a peak at n: %s. Each weight "
                        "counts every held window." % (RESUME_GAP, ", and ".join(trials)))
    case.control_lines = ["%06X%04X" % (k, value) for k, value in case.registers.clip_schedule]
    return case
