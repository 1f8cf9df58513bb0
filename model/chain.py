# ==============================================================================
# chain.py  Symbol input, mapper, shaper, gain, CIC, NCO, mixer, sum
# ==============================================================================

from arith import rnd, sat16, signed, quadrant_lookup

SYMBOL_CYCLES = 528
FRAME_CYCLES = 16
SAMPLES_PER_SYMBOL = 33
HISTORY = 5
KEYED_SAMPLES = 3168 // 4
KEYED_CYCLES = 3170
CIC_TAPS = (1, 3, 6, 10, 12, 12, 10, 6, 3, 1)
CIC_WIDTH = 22

SYMBOL_DROPPED = 1 << 0
OVERRUN = 1 << 1

GMSK = 0
EDGE = 1

# 8-PSK constellation point l for (d0 d1 d2)
GRAY_POINT = {0b111: 0, 0b011: 1, 0b010: 2, 0b000: 3, 0b001: 4, 0b101: 5, 0b100: 6, 0b110: 7}

# round(32767 * cos(u * pi / 8)), u = 0 to 15
COSINE_16 = (32767, 30273, 23170, 12539, 0, -12539, -23170, -30273,
             -32767, -30273, -23170, -12539, 0, 12539, 23170, 30273)


def cosine_16(u):
    return COSINE_16[u % 16]


def sine_16(u):
    return COSINE_16[(u - 4) % 16]


# ------------------------------------------------------------------------------
# Symbol input and bursts
# ------------------------------------------------------------------------------

class Burst:
    def __init__(self, carrier, modulation, cycle):
        self.carrier = carrier
        self.modulation = modulation
        self.start = cycle // 4
        self.arrivals = [cycle]
        self.data = []
        self.end = None

    def last_symbol(self):
        return len(self.data) - 1

    def keyed_end(self):
        return self.arrivals[-1] // 4 + KEYED_SAMPLES


# Symbols are (cycle, sym_data) with cycle 0 at a shaper-frame start.
def accept_symbols(symbols, carriers):
    status = 0
    bursts = [[] for _ in range(carriers)]
    dropped = []
    for cycle, word in sorted(symbols):
        carrier = word & 7
        if carrier >= carriers or cycle % FRAME_CYCLES != 4 * (carrier % 4):
            status |= SYMBOL_DROPPED
            dropped.append((cycle, word, "slot"))
            continue
        current = bursts[carrier][-1] if bursts[carrier] else None
        if current is not None and cycle < current.arrivals[-1] + SYMBOL_CYCLES:
            status |= OVERRUN
            dropped.append((cycle, word, "overrun"))
            continue
        if current is not None and cycle == current.arrivals[-1] + SYMBOL_CYCLES:
            current.arrivals.append(cycle)
            current.data.append((word >> 4) & 7)
            continue
        # a new burst waits until the carrier is no longer keyed
        if current is not None and cycle <= current.arrivals[-1] + KEYED_CYCLES:
            status |= OVERRUN
            dropped.append((cycle, word, "keyed"))
            continue
        burst = Burst(carrier, (word >> 3) & 1, cycle)
        burst.data.append((word >> 4) & 7)
        bursts[carrier].append(burst)

    # a burst's end, which a later burst never reaches before it
    for carrier_bursts in bursts:
        for earlier, later in zip(carrier_bursts, carrier_bursts[1:]):
            earlier.end = later.start
    return bursts, status, dropped


# ------------------------------------------------------------------------------
# Mapper
# ------------------------------------------------------------------------------

def gmsk_symbols(data):
    values = []
    previous = 1
    for bits in data:
        bit = bits & 1
        values.append(1 - 2 * (bit ^ previous))
        previous = bit
    return values


def edge_symbols(data):
    values = []
    for i, bits in enumerate(data):
        d0, d1, d2 = (bits >> 2) & 1, (bits >> 1) & 1, bits & 1
        point = GRAY_POINT[(d0 << 2) | (d1 << 1) | d2]
        u = (2 * point + 3 * i) % 16
        values.append((cosine_16(u), sine_16(u)))
    return values


# ------------------------------------------------------------------------------
# Shaper and gain
# ------------------------------------------------------------------------------

def pulse_taps(pulse_memory, modulation, k):
    taps = []
    for half in range(2):
        word = pulse_memory.read(128 * modulation + 2 * k + half)
        for lane in range(4):
            taps.append(signed(word >> (16 * lane), 16))
    return taps[:HISTORY]


# Shaper output for burst sample k, or None once the history is empty.
def shaper_sample(burst, symbols, k, pulse_memory, phase_memory):
    period, offset = divmod(k, SAMPLES_PER_SYMBOL)
    last = burst.last_symbol()
    if period > last + HISTORY - 1:
        return None
    taps = pulse_taps(pulse_memory, burst.modulation, offset)
    held = [j for j in range(HISTORY) if 0 <= period - j <= last]

    if burst.modulation == GMSK:
        base = 16384 * sum(symbols[:max(0, period - HISTORY + 1)])
        phase = (base + sum(symbols[period - j] * taps[j] for j in held)) & 0xFFFF
        return quadrant_lookup(phase_memory, rnd(phase, 6) & 1023)

    in_phase = sum(taps[j] * symbols[period - j][0] for j in held)
    quadrature = sum(taps[j] * symbols[period - j][1] for j in held)
    return sat16(rnd(in_phase, 15)), sat16(rnd(quadrature, 15))


def apply_gain(sample, gain):
    gain = signed(gain, 16)
    return sat16(rnd(sample[0] * gain, 15)), sat16(rnd(sample[1] * gain, 15))


# Gain outputs z of one carrier, indexed by composite sample
def carrier_input(bursts, tables, gain, length):
    z_i = [0] * length
    z_q = [0] * length
    for burst in bursts:
        if burst.modulation == GMSK:
            symbols = gmsk_symbols(burst.data)
        else:
            symbols = edge_symbols(burst.data)
        k = 0
        while True:
            n = burst.start + 4 * k
            if n >= length or (burst.end is not None and n >= burst.end):
                break
            sample = shaper_sample(burst, symbols, k, tables.pulse, tables.phase)
            if sample is None:
                break
            z_i[n], z_q[n] = apply_gain(sample, gain)
            k += 1
    return z_i, z_q


# ------------------------------------------------------------------------------
# CIC interpolator
# ------------------------------------------------------------------------------

def cic_fir(z):
    out = []
    for n in range(len(z)):
        acc = 0
        for i, tap in enumerate(CIC_TAPS):
            if n - i >= 0:
                acc += tap * z[n - i]
        out.append(sat16(rnd(acc, 4)))
    return out


# Combs at the carrier's sample rate, zero stuffing, integrators at the
# composite rate, every register 22 bits wide and wrapping.
def cic_recursive(z, phase, width=CIC_WIDTH):
    comb = [0, 0, 0]
    integrator = [0, 0, 0]
    out = []
    for n in range(len(z)):
        stuffed = 0
        if n % 4 == phase:
            value = z[n]
            for stage in range(3):
                value, comb[stage] = signed(value - comb[stage], width), value
            stuffed = value
        integrator[0] = signed(integrator[0] + stuffed, width)
        integrator[1] = signed(integrator[1] + integrator[0], width)
        integrator[2] = signed(integrator[2] + integrator[1], width)
        out.append(sat16(rnd(integrator[2], 4)))
    return out


# ------------------------------------------------------------------------------
# NCO, mixer and sum
# ------------------------------------------------------------------------------

# NCO phase per composite sample while the carrier is keyed, else None
def nco_phases(bursts, frequency, length):
    phases = [None] * length
    for index, burst in enumerate(bursts):
        stop = burst.keyed_end()
        if index + 1 < len(bursts):
            stop = min(stop, bursts[index + 1].start)
        for n in range(burst.start, min(stop, length)):
            phases[n] = ((n - burst.start) * frequency) & 0xFFFFFF
    return phases


def mix(u_i, u_q, theta, nco_memory):
    cosine, sine = quadrant_lookup(nco_memory, rnd(theta, 14) & 1023)
    m_i = sat16(rnd(u_i * cosine - u_q * sine, 15))
    m_q = sat16(rnd(u_i * sine + u_q * cosine, 15))
    return m_i, m_q


def carrier_sum(mixed_i, mixed_q):
    length = len(mixed_i[0])
    x_i = [sat16(rnd(sum(lane[n] for lane in mixed_i), 3)) for n in range(length)]
    x_q = [sat16(rnd(sum(lane[n] for lane in mixed_q), 3)) for n in range(length)]
    return x_i, x_q
