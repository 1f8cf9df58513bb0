# ==============================================================================
# errata_cases.py  Traffic cases for the release 1.0 workarounds
# ==============================================================================

import copy

import chain
import control_cases as control
from case import Case

WINDOW = control.WINDOW
THRESHOLD_MAX = 0xFFFFFFFF

# Samples from a window's peak to the next trial. The polled sequence of a
# trial takes up to ten register accesses of about ten samples each.
DRAIN_SPACING = 240
DRAIN_TRIALS = 24

# With clipping disabled while a window is in flight, the peak search of
# release 1.0 stops holding the state of x(n + W + 3) for the peak at n, and
# takes it up at the next restart. The R20 trials keep that span free of
# candidates, and the two R21 trials after them need a candidate there.
STOP_AFTER = WINDOW + 3
STOP_SPAN = 0
HAZARD_TRIALS = 2

# Samples that a full excess-gain table write takes, with margin (about 41
# cycles an access), the quiet span that holds the last two writes of a
# sequence, and the samples from the end of a sequence to the next one
TABLE_SAMPLES = 2900
RESTORE_SAMPLES = 48
SEQUENCE_GAP = 120


# ------------------------------------------------------------------------------
# Window length after the last window (R20)
# ------------------------------------------------------------------------------

def hazard_trials(power, threshold, first, count):
    trials = []
    for peak in range(first, len(power) - DRAIN_SPACING):
        if len(trials) == count:
            break
        if trials and peak < trials[-1][1] + DRAIN_SPACING:
            continue
        off = peak + control.OFF_AFTER_PEAK
        if not control.is_peak(power, threshold, peak) \
                or not control.no_candidate(power, threshold, peak + 1, off + control.SHIFTS[-1] + 2):
            continue
        stop = range(peak + STOP_AFTER - STOP_SPAN, peak + STOP_AFTER + STOP_SPAN + 1)
        if not all(control.is_candidate(power, threshold, n) for n in stop):
            continue
        for on in range(peak - 2 * control.LEAD_SAMPLES, peak - control.LEAD_SAMPLES + 1):
            if control.quiet(power, threshold, on) and \
                    not any(control.is_peak(power, threshold, n) for n in range(on - control.MARGIN, peak)):
                trials.append((on, peak, off))
                break
    return trials


# The six steps of the R21 trials against CONTROL = 0 alone: step 1 where
# CONTROL = 0 was due, CONTROL = 0 a few samples later, T again before the
# next trial
def hazard_plan(case, hazards, next_on, shift, delay):
    registers = copy.deepcopy(case.registers)
    registers.threshold_schedule = []
    schedule = []
    for (on, peak, off), following in zip(hazards, next_on):
        registers.threshold_schedule += [(off + shift, THRESHOLD_MAX), (following - 1, registers.threshold)]
        schedule.append((off, off + shift + delay))
    moved = dict(schedule)
    registers.clip_schedule = [(moved.get(k, k), value) for k, value in case.registers.clip_schedule]
    return registers


def case_errata_drain(make_cases):
    case = Case("errata_drain", "Release 1.0 workarounds for R20 and R21: traffic as in workload, "
                "W = 16, clipping switched on before 24 isolated peaks and off three samples "
                "after each. The bench then writes WINDOW_LENGTH (64 in the first 12 trials, "
                "2 in the rest) by a polled sequence of the integration notes, or after a "
                "fixed wait, and restores W = 16. In two more trials P is above T and rising "
                "where the search stops after the window, and clipping is switched on and "
                "off once more where P is below T. The output is that of W = 16 throughout.")
    control.base_traffic(case, 150, 11, make_cases)
    case.whole_tables = ("excess",)
    for fraction in (0.025, 0.03, 0.02):
        power, threshold = control.set_threshold(case, fraction, make_cases)
        trials = control.drain_trials(power, threshold, DRAIN_TRIALS, DRAIN_SPACING,
                                      STOP_AFTER + STOP_SPAN + control.MARGIN)
        if len(trials) < DRAIN_TRIALS:
            continue
        hazards = hazard_trials(power, threshold, trials[-1][1] + DRAIN_SPACING, HAZARD_TRIALS)
        if len(hazards) < HAZARD_TRIALS:
            continue
        last = quiet_from(power, threshold, hazards[-1][1] + DRAIN_SPACING - 2 * control.LEAD_SAMPLES)
        if last is not None and last + RESTORE_SAMPLES + 400 < len(case.result.x):
            break
    else:
        raise AssertionError("errata_drain: no place for %d trials and %d R21 trials"
                             % (DRAIN_TRIALS, HAZARD_TRIALS))
    case.registers.clip_enable = 0
    case.registers.clip_schedule = []
    for on, peak, off in trials + hazards:
        case.registers.clip_schedule += [(on, 1), (off, 0)]
    case.registers.clip_schedule += [(last, 1), (last + RESTORE_SAMPLES, 0)]
    control.check_margins(case)

    # step 1 of the R21 trials moved with the CONTROL switch, and CONTROL = 0
    # after it by up to 30 samples
    reference = case.run()
    next_on = [on for on, _, _ in hazards[1:]] + [last]
    for shift in control.SHIFTS:
        for delay in (2, 6, 30):
            other = copy.copy(case)
            other.registers = hazard_plan(case, hazards, next_on, shift, delay)
            result = other.run()
            if result.y != reference.y or result.unclipped != reference.unclipped:
                raise AssertionError("errata_drain: output depends on step 1 moved by %d, CONTROL by %d"
                                     % (shift, delay))
    case.run()

    windows = sorted(window.n for window in case.result.windows)
    if windows != [peak for _, peak, _ in trials + hazards]:
        raise AssertionError("errata_drain: windows at %s" % windows)
    case.control_lines = ["%06X%04X" % (k, value) for k, value in case.registers.clip_schedule]
    case.window_lines = ["%06X%04X" % (peak, 0) for _, peak, _ in trials]
    case.window_lines += ["%06X%04X" % (peak, 1) for _, peak, _ in hazards]
    return case


# ------------------------------------------------------------------------------
# Clipping restarted in traffic (R21)
# ------------------------------------------------------------------------------

def quiet_span(power, threshold, first, last):
    return all(power[n] <= threshold for n in range(first - control.MARGIN - 1, last + control.MARGIN + 2))


def quiet_from(power, threshold, first):
    for k in range(first, len(power) - RESTORE_SAMPLES - 2 * control.MARGIN):
        if quiet_span(power, threshold, k, k + RESTORE_SAMPLES):
            return k
    return None


# One plan of the switches: the CONTROL and CFR_THRESHOLD values in traffic.
# The positions that the bench does not aim are given as offsets.
def schedules(points, threshold, aim, off_delay, on_delay, bare):
    clip = []
    levels = []

    # six steps, or CONTROL = 0 alone where step 1 was due
    if bare:
        clip.append((points["steps"] + aim, 0))
    else:
        levels.append((points["steps"] + aim, THRESHOLD_MAX))
        clip.append((points["steps"] + aim + off_delay, 0))
    levels.append((points["steps_quiet"], threshold))
    clip.append((points["steps_quiet"] + on_delay, 1))

    # CONTROL = 0 alone, then the fallback's restart and steps 2 to 6
    clip.append((points["fallback"] + aim, 0))
    levels.append((points["restart"], THRESHOLD_MAX))
    clip.append((points["restart"] + on_delay, 1))
    clip.append((points["restart"] + on_delay + off_delay, 0))
    levels.append((points["fallback_quiet"], threshold))
    clip.append((points["fallback_quiet"] + on_delay, 1))
    return sorted(clip), sorted(levels)


def run_plan(case, plan):
    other = copy.copy(case)
    other.registers = copy.deepcopy(case.registers)
    other.registers.clip_schedule, other.registers.threshold_schedule = plan
    return other.run()


# Each point is searched from the one before, so the list stops at the first
# point not found.
def sequence_points(power, threshold):
    searches = (
        ("steps", lambda: control.freeze_point(power, threshold, 600, WINDOW)),
        ("steps_quiet", lambda: quiet_from(power, threshold, points["steps"] + TABLE_SAMPLES)),
        ("fallback", lambda: control.freeze_point(power, threshold, points["steps_quiet"] + RESTORE_SAMPLES
                                                  + SEQUENCE_GAP, WINDOW)),
        ("restart", lambda: quiet_from(power, threshold, points["fallback"] + TABLE_SAMPLES)),
        ("fallback_quiet", lambda: quiet_from(power, threshold, points["restart"] + TABLE_SAMPLES)),
    )
    points = {}
    for name, search in searches:
        point = search()
        if point is None:
            break
        points[name] = point
    return points


ORDER = ("steps", "steps_quiet", "fallback", "restart", "fallback_quiet")


def case_errata_restart(make_cases):
    case = Case("errata_restart", "Release 1.0 workaround for R21: two EDGE carriers as in "
                "clip_restart, W = 16, clipping on. The six steps of the integration notes "
                "start where P is above T and rising, with the excess-gain table reloaded in "
                "step 4. Then CONTROL = 0 is written alone where P is above T and rising, "
                "and the fallback with a zeroed excess-gain table follows. Every restart "
                "falls where P is below T. "
                "The output is the same with the workaround steps left out.")
    registers = case.registers
    for carrier in range(2):
        registers.gain[carrier] = 0x7FFF
        registers.frequency[carrier] = make_cases.frequency_word(control.RESTART_FREQUENCIES[carrier])
    plan = [(c, chain.EDGE, make_cases.first_slot(c, c)) for c in range(2)]
    make_cases.random_bursts(case, plan, 110, 12)
    case.n_out = make_cases.tail_length(case)
    registers.window_length = WINDOW
    case.whole_tables = ("excess",)
    power, threshold = control.set_threshold(case, 0.1, make_cases)

    points = sequence_points(power, threshold)
    if len(points) != len(ORDER) or points["fallback_quiet"] + RESTORE_SAMPLES + 400 > len(case.result.x):
        raise AssertionError("errata_restart: no place for the sequences, %s" % points)

    # Every plan, with or without the workaround steps, gives one output.
    registers.clip_enable = 1
    nominal = (0, 6, 0, False)
    registers.clip_schedule, registers.threshold_schedule = schedules(points, threshold, *nominal)
    reference = case.run()
    variations = [(aim, 6, 0, bare) for aim in control.SHIFTS for bare in (False, True)]
    variations += [(0, off_delay, 0, False) for off_delay in (2, 30)]
    variations += [(0, 6, on_delay, bare) for on_delay in (RESTORE_SAMPLES // 2, RESTORE_SAMPLES)
                   for bare in (False, True)]
    for variation in variations:
        if variation == nominal:
            continue
        other = run_plan(case, schedules(points, threshold, *variation))
        if other.y != reference.y or other.unclipped != reference.unclipped:
            raise AssertionError("errata_restart: output depends on the plan %s" % (variation,))
    case.run()

    # no window in flight at either aimed point
    for point in (points["steps"], points["fallback"]):
        held = [window.n for window in case.result.windows if point - WINDOW - 2 <= window.n < point]
        if held:
            raise AssertionError("errata_restart: window %d in flight at sample %d" % (held[0], point))
    case.control_lines = ["%06X%04X" % (points[name], role) for role, name in enumerate(ORDER)]
    case.points = points
    return case
