# ==============================================================================
# pollack_cfr_model.py  Bit-exact reference model of Pollack-CFR
# ==============================================================================

import chain
import cfr
from arith import Memory

CARRIERS = 4
DELAY_SAMPLES = 36
MAX_WINDOW = 64

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

ADDRESS_CONTROL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_THRESHOLD = 0x0004
ADDRESS_SHIFT = 0x0005
ADDRESS_WINDOW_LENGTH = 0x0006
ADDRESS_WINDOW_BASE = 0x0007
ADDRESS_UNCLIPPED = 0x0008
ADDRESS_GAIN = 0x0010
ADDRESS_FREQUENCY = 0x0018
ADDRESS_PULSE = 0x1000
ADDRESS_PHASE = 0x1200
ADDRESS_NCO = 0x1300
ADDRESS_EXCESS = 0x1400
ADDRESS_WINDOW = 0x1500


class Registers:
    def __init__(self, carriers=CARRIERS):
        self.carriers = carriers
        self.clip_enable = 0
        self.threshold = 0xFFFFFFFF
        self.shift = 16
        self.window_length = 16
        self.window_base = 0
        self.gain = [0x7FFF] * 8
        self.frequency = [0] * 8


class Tables:
    def __init__(self, pulse, phase, nco, excess, window):
        self.pulse = Memory(pulse, 64)
        self.phase = Memory(phase, 32)
        self.nco = Memory(nco, 32)
        self.excess = Memory(excess, 16)
        self.window = Memory(window, 16)

    def memories(self):
        return (("pulse", self.pulse), ("phase", self.phase), ("nco", self.nco),
                ("excess", self.excess), ("window", self.window))


class Result:
    pass


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# Runs the block from zero state for n_out output samples. The composite is
# computed beyond n_out far enough for every window that reaches y(n_out - 1).
def run(registers, tables, symbols, n_out, cic_form="fir"):
    length = n_out + MAX_WINDOW // 2 + 8
    bursts, status, dropped = chain.accept_symbols(symbols, registers.carriers)

    mixed_i = []
    mixed_q = []
    for carrier in range(registers.carriers):
        z_i, z_q = chain.carrier_input(bursts[carrier], tables, registers.gain[carrier], length)
        if cic_form == "fir":
            u_i, u_q = chain.cic_fir(z_i), chain.cic_fir(z_q)
        else:
            phase = carrier % 4
            u_i, u_q = chain.cic_recursive(z_i, phase), chain.cic_recursive(z_q, phase)

        theta = chain.nco_phases(bursts[carrier], registers.frequency[carrier] & 0xFFFFFF, length)
        m_i = [0] * length
        m_q = [0] * length
        for n in range(length):
            if theta[n] is None:
                if u_i[n] or u_q[n]:
                    raise AssertionError("carrier %d output while not keyed at %d" % (carrier, n))
                continue
            m_i[n], m_q[n] = chain.mix(u_i[n], u_q[n], theta[n], tables.nco)
        mixed_i.append(m_i)
        mixed_q.append(m_q)

    x_i, x_q = chain.carrier_sum(mixed_i, mixed_q)

    power = cfr.squared_envelope(x_i, x_q)
    taps = cfr.window_taps(tables.window, registers.window_length, registers.window_base)
    windows, peaks, unclipped = cfr.clip_weights(power, registers, tables.excess, taps)
    scale = cfr.scale_factors(windows, taps, length)
    y_i, y_q = cfr.apply_windows(x_i, x_q, scale)

    result = Result()
    result.bursts = bursts
    result.dropped = dropped
    result.status = status
    result.x = list(zip(x_i, x_q))[:n_out]
    result.y = list(zip(y_i, y_q))[:n_out]
    result.x_tail = list(zip(x_i, x_q))[n_out:]
    result.power = power
    result.scale = scale[:n_out]
    result.windows = windows
    result.peaks = peaks
    result.unclipped = unclipped
    result.taken = len(windows)
    return result


# ------------------------------------------------------------------------------
# Register-port writes that load a case
# ------------------------------------------------------------------------------

# Only rows that the model read are written, plus row 0 of the phase table,
# which a GMSK carrier with an empty history addresses.
def table_writes(tables, extra_phase_rows=(0,)):
    writes = []
    for row in sorted(tables.pulse.rows_read):
        word = tables.pulse.words[row]
        writes.append((ADDRESS_PULSE + 2 * row, word & 0xFFFFFFFF))
        writes.append((ADDRESS_PULSE + 2 * row + 1, word >> 32))
    phase_rows = set(tables.phase.rows_read)
    if tables.pulse.rows_read & set(range(128)):
        phase_rows |= set(extra_phase_rows)
    for row in sorted(phase_rows):
        writes.append((ADDRESS_PHASE + row, tables.phase.words[row]))
    for row in sorted(tables.nco.rows_read):
        writes.append((ADDRESS_NCO + row, tables.nco.words[row]))
    for row in sorted(tables.excess.rows_read):
        writes.append((ADDRESS_EXCESS + row, tables.excess.words[row]))
    for row in sorted(tables.window.rows_read):
        writes.append((ADDRESS_WINDOW + row, tables.window.words[row]))
    return writes


# CONTROL, STATUS and UNCLIPPED_PEAKS are cleared first so that cases can follow
# each other in one simulation; CONTROL is written last.
def setup_writes(registers, tables):
    writes = [(ADDRESS_CONTROL, 0), (ADDRESS_STATUS, 0xF), (ADDRESS_UNCLIPPED, 0)]
    writes += table_writes(tables)
    for carrier in range(registers.carriers):
        writes.append((ADDRESS_GAIN + carrier, registers.gain[carrier] & 0xFFFF))
    for carrier in range(registers.carriers):
        writes.append((ADDRESS_FREQUENCY + carrier, registers.frequency[carrier] & 0xFFFFFF))
    writes.append((ADDRESS_THRESHOLD, registers.threshold))
    writes.append((ADDRESS_SHIFT, registers.shift))
    writes.append((ADDRESS_WINDOW_LENGTH, registers.window_length))
    writes.append((ADDRESS_WINDOW_BASE, registers.window_base))
    writes.append((ADDRESS_CONTROL, registers.clip_enable))
    return writes
