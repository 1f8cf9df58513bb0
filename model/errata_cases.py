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

# Samples that a full excess-gain table write takes, with margin (about 41
# cycles an access), and the quiet span that holds the last two writes of a
# sequence
TABLE_SAMPLES = 2900
RESTORE_SAMPLES = 48


# ------------------------------------------------------------------------------
# Window length after the last window (R20)
# ------------------------------------------------------------------------------

def case_errata_drain(make_cases):
    case = Case("errata_drain", "Release 1.0 workaround for R20: traffic as in workload, W = 16, "
                "clipping switched on before 24 isolated peaks and off three samples after "
                "each. The bench then writes WINDOW_LENGTH (64 in the first 12 trials, 2 in "
                "the rest) by the polled sequence of the integration notes, or after a "
                "fixed wait, and restores W = 16. The output is that of W = 16 throughout.")
    control.base_traffic(case, 80, 11, make_cases)
    case.whole_tables = ("excess",)
    for fraction in (0.025, 0.03, 0.02):
        power, threshold = control.set_threshold(case, fraction, make_cases)
        trials = control.drain_trials(power, threshold, DRAIN_TRIALS, DRAIN_SPACING)
        if len(trials) == DRAIN_TRIALS:
            break
    if len(trials) != DRAIN_TRIALS:
        raise AssertionError("errata_drain: %d isolated peaks found" % len(trials))
    case.registers.clip_enable = 0
    case.registers.clip_schedule = []
    for on, peak, off in trials:
        case.registers.clip_schedule += [(on, 1), (off, 0)]
    control.check_margins(case)

    windows = sorted(window.n for window in case.result.windows)
    if windows != [peak for _, peak, _ in trials]:
        raise AssertionError("errata_drain: windows at %s" % windows)
    case.control_lines = ["%06X%04X" % (k, value) for k, value in case.registers.clip_schedule]
    case.window_lines = ["%06X%04X" % (peak, WINDOW) for _, peak, _ in trials]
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


# One plan of the switches: the CONTROL and CFR_THRESHOLD values in traffic,
# with the positions that the bench does not aim given as offsets
def schedules(points, threshold, aim, off_delay, on_delay, fallback, bare):
    steps_aim, steps_quiet, fallback_aim, fallback_quiet = points
    clip = []
    levels = []

    # six steps, or CONTROL = 0 alone where step 1 was due
    if bare:
        clip.append((steps_aim + aim, 0))
    else:
        levels.append((steps_aim + aim, THRESHOLD_MAX))
        clip.append((steps_aim + aim + off_delay, 0))
    levels.append((steps_quiet, threshold))
    clip.append((steps_quiet + on_delay, 1))

    # CONTROL = 0 without step 1, then the fallback and steps 2 to 6
    clip.append((fallback_aim + aim, 0))
    levels.append((fallback_aim + fallback, THRESHOLD_MAX))
    clip.append((fallback_aim + fallback + 2, 1))
    clip.append((fallback_aim + fallback + 4, 0))
    levels.append((fallback_quiet, threshold))
    clip.append((fallback_quiet + on_delay, 1))
    return sorted(clip), sorted(levels)


def run_plan(case, plan):
    other = copy.copy(case)
    other.registers = copy.deepcopy(case.registers)
    other.registers.clip_schedule, other.registers.threshold_schedule = plan
    return other.run()


def case_errata_restart(make_cases):
    case = Case("errata_restart", "Release 1.0 workaround for R21: two EDGE carriers as in "
                "clip_restart, W = 16, clipping on. The six steps of the integration notes "
                "start where P is above T and rising, with the excess-gain table reloaded in "
                "step 4. Later CONTROL = 0 is written alone at such a point, and the fallback "
                "with a zeroed excess-gain table follows. Steps 5 and 6 fall where P is below "
                "T. The output is the same with the workaround steps left out.")
    registers = case.registers
    for carrier in range(2):
        registers.gain[carrier] = 0x7FFF
        registers.frequency[carrier] = make_cases.frequency_word(control.RESTART_FREQUENCIES[carrier])
    plan = [(c, chain.EDGE, make_cases.first_slot(c, c)) for c in range(2)]
    make_cases.random_bursts(case, plan, 100, 12)
    case.n_out = make_cases.tail_length(case)
    registers.window_length = WINDOW
    case.whole_tables = ("excess",)
    power, threshold = control.set_threshold(case, 0.1, make_cases)

    steps_aim = control.freeze_point(power, threshold, 600, WINDOW)
    steps_quiet = quiet_from(power, threshold, steps_aim + TABLE_SAMPLES)
    fallback_aim = control.freeze_point(power, threshold, steps_quiet + RESTORE_SAMPLES + 120, WINDOW)
    fallback_quiet = quiet_from(power, threshold, fallback_aim + 2 * TABLE_SAMPLES)
    points = (steps_aim, steps_quiet, fallback_aim, fallback_quiet)
    if None in points or fallback_quiet + RESTORE_SAMPLES + 400 > len(case.result.x):
        raise AssertionError("errata_restart: no place for the sequences, %s" % (points,))

    # Every plan, with or without the workaround steps, gives one output.
    registers.clip_enable = 1
    registers.clip_schedule, registers.threshold_schedule = \
        schedules(points, threshold, 0, 6, 0, 200, False)
    reference = case.run()
    nominal = (0, 6, 0, 200, False)
    variations = [(aim, 6, 0, 200, bare) for aim in control.SHIFTS for bare in (False, True)]
    variations += [(0, off_delay, 0, 200, False) for off_delay in (2, 30)]
    variations += [(0, 6, on_delay, 200, bare) for on_delay in (RESTORE_SAMPLES // 2, RESTORE_SAMPLES)
                   for bare in (False, True)]
    variations += [(0, 6, 0, fallback, False) for fallback in (40, 2 * TABLE_SAMPLES - 100)]
    for variation in variations:
        if variation == nominal:
            continue
        other = run_plan(case, schedules(points, threshold, *variation))
        if other.y != reference.y or other.unclipped != reference.unclipped:
            raise AssertionError("errata_restart: output depends on the plan %s" % (variation,))
    case.run()

    # no window in flight at either aimed point
    for point in (steps_aim, fallback_aim):
        held = [window for window in case.result.windows if point - WINDOW - 2 <= window.n < point]
        if held:
            raise AssertionError("errata_restart: window %d in flight at sample %d" % (held[0].n, point))
    case.control_lines = ["%06X%04X" % (sample, role) for role, sample in enumerate(
        (steps_aim, steps_quiet, steps_quiet + RESTORE_SAMPLES,
         fallback_aim, fallback_quiet, fallback_quiet + RESTORE_SAMPLES))]
    case.points = points
    return case
