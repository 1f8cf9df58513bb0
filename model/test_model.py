#!/usr/bin/env python3
# ==============================================================================
# test_model.py  Self-tests of the reference model
# ==============================================================================

import os
import random
import sys
import traceback
from types import SimpleNamespace

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr
import chain
import peaks_case
import pollack_cfr_model as model
import tables
from arith import Memory, rnd, sat16, quadrant_lookup
from case import Case

TESTS = []


def test(function):
    TESTS.append(function)
    return function


class Failed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failed(message)


# ------------------------------------------------------------------------------
# Common checks
# ------------------------------------------------------------------------------

class Settings:
    def __init__(self, threshold, shift=16, window_length=16, clip_enable=1):
        self.threshold = threshold
        self.shift = shift
        self.window_length = window_length
        self.clip_enable = clip_enable


def flat_excess(value):
    return Memory([value] * 256, 16)


def ramp_excess():
    return Memory([min(65535, 64 * i) for i in range(256)], 16)


# Power sequence with the given peaks on a zero floor
def spikes(peaks, length):
    power = [0] * length
    for n, value in peaks.items():
        power[n] = value
    return power


def weights(power, settings, excess):
    taps = tables.blackman_taps(settings.window_length)
    windows, peaks, unclipped = cfr.clip_weights(power, settings, excess, taps)
    return taps, windows, {peak.n: peak for peak in peaks}, unclipped


def lone_peak_failures(taps):
    failures = []
    power = spikes({40: 5000}, 100)
    settings = Settings(1000, shift=0, window_length=len(taps))
    excess = ramp_excess()
    windows, peaks, _ = cfr.clip_weights(power, settings, excess, taps)
    peak = peaks[0]
    if peak.weight != peak.excess:
        failures.append("weight %d, excess %d" % (peak.weight, peak.excess))
    scale = cfr.scale_factors(windows, taps, 100)
    x = [12345] * 100
    y, _ = cfr.apply_windows(x, x, scale)
    if y[40] != rnd(12345 * (32768 - peak.excess), 15):
        failures.append("y(40) = %d" % y[40])
    return failures


def cic_mismatches(width):
    generator = random.Random(7)
    length = 400
    failures = 0
    for phase in range(4):
        z = [0] * length
        for n in range(phase, length - 60, 4):
            z[n] = generator.choice((-32768, 32767, generator.randrange(-32768, 32768)))
        recursive = chain.cic_recursive(z, phase, width)
        failures += sum(1 for a, b in zip(chain.cic_fir(z), recursive) if a != b)
    return failures


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

@test
def rounding_half_up():
    expect(rnd(1, 1) == 1 and rnd(-1, 1) == 0, "half rounds up")
    expect(rnd(3, 1) == 2 and rnd(-3, 1) == -1, "odd halves")
    expect(rnd(-32768 * 32768, 15) == -32768, "most negative product")
    expect(rnd(32767 * 32767, 15) == 32766, "full-scale square")
    expect(rnd(16383, 15) == 0 and rnd(16384, 15) == 1 and rnd(-16384, 15) == 0
           and rnd(-16385, 15) == -1, "Q15 half")


@test
def saturation():
    expect(sat16(32768) == 32767 and sat16(-32769) == -32768, "limits")
    expect(sat16(-32768) == -32768 and sat16(32767) == 32767, "end points pass")
    memory = Memory([((-32768 & 0xFFFF) << 16) | (-32768 & 0xFFFF)], 32)
    memory.words += [0] * 255
    expect(quadrant_lookup(memory, 512) == (32767, 32767), "negated -32768 saturates")


@test
def full_scale_unity_scale():
    x = [32767, -32768, 1, -1, 16385, -16385, 0]
    y, _ = cfr.apply_windows(x, x, [32768] * len(x))
    expect(y == x, "b = 1.0 passes every code")


# ------------------------------------------------------------------------------
# Tables and mapper
# ------------------------------------------------------------------------------

@test
def pulse_table_layout():
    gmsk = tables.gmsk_pulse()
    edge = tables.edge_pulse()
    memory = Memory(tables.pulse_rows(gmsk, edge), 64)
    for modulation, taps in ((0, gmsk), (1, edge)):
        for k in range(33):
            read = chain.pulse_taps(memory, modulation, k)
            expect(read == [taps[33 * j + k] for j in range(5)], "row layout at k = %d" % k)


@test
def pulse_shapes():
    gmsk = tables.gmsk_pulse()
    edge = tables.edge_pulse()
    expect(gmsk[-1] == 16384 and gmsk[0] == 0, "GMSK phase pulse spans a quarter turn")
    expect(all(a <= b for a, b in zip(gmsk, gmsk[1:])), "GMSK phase pulse rises")
    expect(edge == edge[::-1], "EDGE pulse symmetric")
    worst = max(sum(abs(edge[33 * j + k]) for j in range(5)) for k in range(33))
    expect(worst <= 32767, "EDGE sum of taps %d" % worst)


@test
def window_and_excess():
    for length in (2, 16, 64):
        taps = tables.blackman_taps(length)
        expect(taps[length // 2] == 32768 and taps[0] == 0, "Blackman W = %d" % length)
    excess = tables.excess_rows(1 << 24, 16)
    expect(all(a <= b for a, b in zip(excess, excess[1:])), "excess gain rises")


@test
def gmsk_differential():
    expect(chain.gmsk_symbols([1, 1, 1]) == [1, 1, 1], "ones give +1")
    expect(chain.gmsk_symbols([0, 0, 1, 1]) == [-1, 1, -1, 1], "d(-1) = 1")


@test
def edge_gray_and_rotation():
    # (d0 d1 d2) = 111, 011, 000 are points 0, 1, 3
    values = chain.edge_symbols([0b111, 0b111, 0b011, 0b000])
    expect(values[0] == (32767, 0), "point 0 at symbol 0")
    expect(values[1] == (12539, 30273), "3 pi / 8 after one symbol")
    expect(values[2] == (chain.cosine_16(8), chain.sine_16(8)), "point 1 at symbol 2")
    expect(values[3] == (chain.cosine_16(15), chain.sine_16(15)), "point 3 at symbol 3")


# ------------------------------------------------------------------------------
# Bursts and chain
# ------------------------------------------------------------------------------

@test
def slot_and_overrun_rules():
    symbols = [
        (0, 0x10), (528, 0x10), (544, 0x10),
        (20, 0x01), (20 + 528 + 16, 0x01), (20 + 3168, 0x01), (20 + 3184, 0x01),
        (8 + 16, 0x06), (12, 0x07), (7, 0x02),
    ]
    bursts, status, dropped = chain.accept_symbols(symbols, 6)
    expect(status == chain.SYMBOL_DROPPED | chain.OVERRUN, "status %d" % status)
    expect(len(bursts[0]) == 1 and bursts[0][0].arrivals == [0, 528], "carrier 0 burst")
    expect(len(bursts[1]) == 2 and bursts[1][1].arrivals == [20 + 3184], "new burst once unkeyed")
    expect(bursts[1][0].keyed_end() <= bursts[1][1].start, "bursts overlap")
    expect(len(dropped) == 6, "dropped %d" % len(dropped))


@test
def burst_restart_after_keyed():
    images = model.Tables(tables.pulse_rows(tables.gmsk_pulse(), tables.edge_pulse()),
                          tables.quarter_wave_rows(), tables.quarter_wave_rows(),
                          [0] * 256, [0] * 256)
    for modulation in (chain.GMSK, chain.EDGE):
        word = 3 | (modulation << 3)
        first = [(4 * (3 + 132 * i), word | (((5 * i) % 8) << 4)) for i in range(7)]
        restart = 3 + 132 * 6 + 796
        early = [(4 * (restart - 4 - 132 * i), word | 0x10) for i in range(5)]
        second = [(4 * (restart + 132 * i), word | (((3 * i + 1) % 8) << 4)) for i in range(4)]
        both, status, dropped = chain.accept_symbols(first + early + second, 6)
        alone, _, _ = chain.accept_symbols(second, 6)
        earlier, _, _ = chain.accept_symbols(first, 6)
        expect(len(both[3]) == 2 and both[3][1].start == restart, "restart burst")
        expect(status == chain.OVERRUN and len(dropped) == 5, "early symbols dropped")
        z_both = chain.carrier_input(both[3], images, 0x7FFF, 2000)
        z_alone = chain.carrier_input(alone[3], images, 0x7FFF, 2000)
        z_earlier = chain.carrier_input(earlier[3], images, 0x7FFF, 2000)
        for lane in range(2):
            expect(z_both[lane][restart:] == z_alone[lane][restart:], "new burst starts afresh")
            expect(z_both[lane][:restart] == z_earlier[lane][:restart], "old burst changed")
            expect(not any(z_earlier[lane][restart - 4:]), "old burst still running at restart")
        theta = chain.nco_phases(both[3], 0x123457, 2000)
        expect(theta[restart] == 0, "NCO phase restarts")


def reload_like(count, clip_enable=0, threshold=0xFFFFFFFF):
    case = Case("test", "")
    case.registers.frequency[0] = 0x123457
    case.registers.frequency[1] = 0xF00001
    case.registers.clip_enable = clip_enable
    case.registers.threshold = threshold
    case.registers.shift = 12
    generator = random.Random(11)
    for i in range(count):
        case.add_symbol(132 * i, 0, chain.GMSK, generator.randrange(8))
        case.add_symbol(5 + 132 * i, 1, chain.EDGE, generator.randrange(8))
    case.n_out = 132 * count + 700
    wave = tables.quarter_wave_rows()
    case.images = [tables.pulse_rows(tables.gmsk_pulse(), tables.edge_pulse()), wave, wave,
                   tables.excess_rows(1 << 20, 12),
                   tables.window_rows(tables.blackman_taps(16), 0)]
    return case


@test
def cic_forms_equal():
    expect(cic_mismatches(22) == 0, "comb and integrator form differs from the FIR form")
    case = reload_like(6)
    fir = case.run()
    recursive = model.run(case.registers, model.Tables(*case.images),
                          [(4 * n, word) for n, word in case.symbols], case.n_out, "recursive")
    expect(fir.y == recursive.y, "block output differs between CIC forms")


@test
def gmsk_phase_continuous():
    bursts, _, _ = chain.accept_symbols([(528 * i, 0x00 | (((i * 7) % 3 & 1) << 4))
                                        for i in range(12)], 6)
    burst = bursts[0][0]
    symbols = chain.gmsk_symbols(burst.data)
    pulse = Memory(tables.pulse_rows(tables.gmsk_pulse(), None), 64)

    # a table of row numbers shows the 10-bit phase index through the quadrant rule
    phase_table = Memory([(r + 1) << 16 for r in range(256)], 32)
    previous = None
    for k in range(33 * 14):
        sample = chain.shaper_sample(burst, symbols, k, pulse, phase_table)
        if sample is None:
            break
        period, offset = divmod(k, 33)
        phase = (16384 * sum(symbols[:max(0, period - 4)])
                 + sum(symbols[period - j] * tables.gmsk_pulse()[33 * j + offset]
                       for j in range(5) if 0 <= period - j < len(symbols))) & 0xFFFF
        if previous is not None:
            step = (phase - previous + 32768) % 65536 - 32768
            expect(abs(step) < 600, "phase step %d at sample %d" % (step, k))
        previous = phase
        index = rnd(phase, 6) & 1023
        row = (index & 255) + 1
        expected = ((row, 0), (0, row), (-row, 0), (0, -row))[index >> 8]
        expect(sample == expected, "phase index at %d" % k)


@test
def latency_constant():
    for window_length in (2, 64):
        case = Case("test", "")
        case.registers.window_length = window_length
        for index, carrier in enumerate(range(model.CARRIERS)):
            for modulation in (0, 1):
                n = 1600 * index + 800 * modulation + carrier % 4
                case.add_symbol(n, carrier, modulation, 0b111)
        case.n_out = max(n for n, _ in case.symbols) + 700
        wave = tables.quarter_wave_rows()
        case.images = [tables.pulse_rows(tables.gmsk_pulse(), tables.edge_pulse()), wave, wave,
                       [0] * 256, tables.window_rows(tables.blackman_taps(window_length), 0)]
        result = case.run()
        for n_a, _ in case.symbols:
            span = [n for n in range(n_a, n_a + 696) if result.y[n] != (0, 0)]
            expect(span[0] + span[-1] == 2 * n_a + 665, "pulse centre of symbol at %d" % n_a)


# ------------------------------------------------------------------------------
# Crest factor reduction
# ------------------------------------------------------------------------------

@test
def clipping_off_passes():
    case = reload_like(8, clip_enable=0, threshold=1)
    result = case.run()
    expect(result.y == result.x and not result.peaks, "clipping off changes the output")


@test
def lone_peak_weight_is_excess():
    failures = lone_peak_failures(tables.blackman_taps(16))
    expect(not failures, "; ".join(failures))


@test
def lone_peak_check_fails_on_bad_window():
    taps = tables.blackman_taps(16)
    taps[8] = 30000
    expect(lone_peak_failures(taps), "check passed a window without unity at W/2")


@test
def cic_check_fails_on_narrow_registers():
    expect(cic_mismatches(19) > 0, "check passed 19-bit CIC registers")


@test
def peak_rules():
    settings = Settings(100)
    excess = flat_excess(1000)
    power = [0, 200, 200, 150, 300, 300, 400, 90, 101, 0]
    _, _, peaks, _ = weights(power, settings, excess)
    expect(sorted(peaks) == [2, 6, 8], "peaks %s" % sorted(peaks))
    _, _, peaks, _ = weights([500, 0, 0], settings, excess)
    expect(list(peaks) == [0], "P(-1) = 0")


@test
def peaks_two_apart():
    settings = Settings(1000, shift=4)
    excess = ramp_excess()
    taps, windows, peaks, _ = weights(spikes({50: 3000, 52: 4000}, 100), settings, excess)
    first, second = peaks[50], peaks[52]
    expect(first.weight == first.excess, "first weight")
    feedback = rnd(first.weight * taps[2 + 8], 15)
    expect(second.feedback == feedback and second.weight == second.excess - feedback,
           "second weight %d" % second.weight)
    expect(len(windows) == 2, "both take a slot")


@test
def clipping_restart_judges_fresh_samples():
    settings = Settings(1000, shift=4)
    power = spikes({}, 100)
    for n, value in zip(range(40, 47), (2000, 3000, 4000, 5000, 6000, 7000, 8000)):
        power[n] = value
    power[60] = 9000
    power[64] = 9000
    settings.clip_schedule = [(43, 0), (60, 1)]
    _, windows, peaks, _ = weights(power, settings, ramp_excess())
    expect(sorted(peaks) == [64], "peaks %s, expected 64 alone" % sorted(peaks))

    # with the search kept running by a held window, the first sample counts
    power[50] = 3000
    settings.clip_enable = 0
    settings.clip_schedule = [(43, 1), (52, 0), (60, 1)]
    _, _, peaks, _ = weights(power, settings, ramp_excess())
    expect(sorted(peaks) == [46, 50, 60, 64], "peaks %s with a held window" % sorted(peaks))


@test
def clipping_off_lets_windows_finish():
    settings = Settings(1000, shift=4)
    power = spikes({50: 3000, 56: 4000}, 100)
    settings.clip_schedule = [(53, 0)]
    taps, windows, peaks, _ = weights(power, settings, ramp_excess())
    expect(sorted(peaks) == [50] and len(windows) == 1, "peaks %s" % sorted(peaks))
    scale = cfr.scale_factors(windows, taps, 100)
    expect(all(scale[m] < 32768 for m in range(45, 57)) and scale[60] == 32768,
           "window of peak 50 not applied whole")


@test
def zero_weight_takes_no_slot():
    settings = Settings(1000, shift=4)
    _, windows, peaks, unclipped = weights(spikes({50: 9000, 52: 1100}, 100), settings,
                                           ramp_excess())
    expect(peaks[52].outcome == "zero" and len(windows) == 1 and unclipped == 0, "zero weight")


@test
def slot_overflow_counted():
    settings = Settings(1000, shift=4)
    power = spikes({50: 2000, 52: 3000, 54: 4000, 56: 5000, 58: 6000}, 100)
    _, windows, peaks, unclipped = weights(power, settings, ramp_excess())
    expect([peaks[n].outcome for n in (50, 52, 54, 56)] == ["slot"] * 4, "four slots")
    expect(peaks[58].outcome == "unclipped" and unclipped == 1, "fifth peak counted")


@test
def slot_freed_after_window():
    settings = Settings(1000, shift=4)
    for late, height, outcome in ((66, 3000, "slot"), (67, 3000, "slot"), (58, 9000, "unclipped")):
        power = spikes({50: 2000, 52: 3000, 54: 4000, 56: 5000, late: height}, 100)
        _, _, peaks, _ = weights(power, settings, ramp_excess())
        expect(peaks[late].outcome == outcome, "peak at %d: %s" % (late, peaks[late].outcome))

    # four overlapping windows refuse a peak while the fifth slot is free
    power = spikes({50: 2000, 56: 3000, 58: 4000, 60: 5000, 66: 3000, 68: 6000}, 100)
    _, _, peaks, _ = weights(power, settings, ramp_excess())
    expect(peaks[66].outcome == "slot" and peaks[68].outcome == "unclipped",
           "peaks 66 and 68: %s %s" % (peaks[66].outcome, peaks[68].outcome))


@test
def review_r1_long_window():
    settings = Settings(1000, shift=4, window_length=64)
    power = spikes({100: 2000, 102: 3000, 104: 4000, 106: 5000,
                    132: 3000, 134: 3000, 136: 3000, 138: 3000}, 300)
    taps, windows, peaks, unclipped = weights(power, settings, ramp_excess())
    expect(len(windows) == 4 and unclipped == 4, "slots %d, unclipped %d"
           % (len(windows), unclipped))
    scale = cfr.scale_factors(windows, taps, 300)
    expect(scale[106] < 32768 and scale[100] < 32768, "own windows applied")


@test
def review_r1_ten_apart():
    settings = Settings(1000, shift=4)
    power = spikes({100: 3000, 110: 3000, 120: 3000, 130: 3000, 140: 3000}, 300)
    taps, windows, peaks, unclipped = weights(power, settings, ramp_excess())
    expect(len(windows) == 5 and unclipped == 0, "peak 140 clipped")
    expect(peaks[140].held == [130], "only peak 130 in flight at 140")
    scale = cfr.scale_factors(windows, taps, 300)
    expect(all(scale[n] == 32768 - peaks[n].weight for n in peaks), "lone peaks scaled by 1 - e")


@test
def scale_clamped_at_zero():
    settings = Settings(1000, shift=0)
    taps, windows, peaks, _ = weights(spikes({50: 5000}, 100), settings, flat_excess(49152))
    scale = cfr.scale_factors(windows, taps, 100)
    expect(scale[50] == 0 and min(scale) == 0 and max(scale) == 32768, "b limited to [0, 1]")


# The case takes seconds to run, so both tests share one run.
W20_CASE = []


def peaks_w20_case():
    if not W20_CASE:
        case = peaks_case.case_peaks_w20()
        case.run()
        W20_CASE.append(case)
    return W20_CASE[0]


def designed_outcomes_failure(case, outcomes):
    try:
        peaks_case.expect(case, outcomes)
    except AssertionError as error:
        return str(error)
    return None


@test
def review_r18_oldest_window_read():
    case = peaks_w20_case()
    failure = designed_outcomes_failure(case, peaks_case.PEAKS_W20_OUTCOMES)
    expect(failure is None, failure)
    for d, outcome in zip(peaks_case.OLDEST_READERS, ("zero", "unclipped")):
        peak, oldest, without = peaks_case.oldest_window_sums(case, d)
        expect(len(peak.held) == 4 and peak.n - oldest == 9,
               "peak %d holds %s" % (peak.n, peak.held))
        expect(without < peak.excess, "peak %d: e %d not above %d" % (peak.n, peak.excess, without))
        if outcome == "zero":
            expect(peak.excess < peak.feedback,
                   "peak %d: e %d not below %d" % (peak.n, peak.excess, peak.feedback))
        else:
            expect(peak.excess > peak.feedback,
                   "peak %d: e %d not above %d" % (peak.n, peak.excess, peak.feedback))
    expect(case.result.unclipped == 1, "UNCLIPPED_PEAKS %d" % case.result.unclipped)
    between = [(peaks_case.START + d, 0) for d in peaks_case.COUNT_ROWS]
    expect(peaks_case.counter_readings(case) == between, "count between the patterns")


# A feedback sum that leaves the oldest window out refuses peak 30 as well.
@test
def review_r18_check_fails_without_oldest_window():
    case = peaks_w20_case()
    outcomes = dict(peaks_case.PEAKS_W20_OUTCOMES)
    for d in peaks_case.OLDEST_READERS:
        peak, _, without = peaks_case.oldest_window_sums(case, d)
        outcomes[d] = "unclipped" if peak.excess > without else "zero"
    expect(outcomes[30] == "unclipped", "peak 30 %s without the oldest window" % outcomes[30])
    peaks = [SimpleNamespace(n=peak.n, outcome=outcomes[peak.n - peaks_case.START])
             for peak in case.result.peaks]
    altered = SimpleNamespace(name=case.name, result=SimpleNamespace(peaks=peaks))
    failure = designed_outcomes_failure(altered, peaks_case.PEAKS_W20_OUTCOMES)
    expect(failure is not None, "check passed the outcomes of a sum without the oldest window")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print("PASS %s" % function.__name__)
        except Failed as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        except Exception:
            failed += 1
            print("FAIL %s: exception" % function.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
