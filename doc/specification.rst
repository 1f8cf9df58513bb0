.. ============================================================================
.. specification.rst  Pollack-CFR block specification
.. ============================================================================

==========================================
Pollack-CFR multicarrier transmit combiner
==========================================

1. Design
=========

Pollack-CFR combines up to eight GSM (GMSK) and EDGE (8-PSK) carriers into one
composite I/Q stream and reduces its crest factor by windowed clipping with
feedback. It is one transmit branch of a base-station digital front-end and sits
between the burst formatter and the predistortion block. The block is one flat
level, ``pollack_cfr``, on IHP SG13G2, clocked at 143 MHz (6.993 ns), which is
528 times the GSM symbol rate.

Each carrier takes one symbol every 528 cycles. The symbol is mapped, shaped at
33 samples per symbol, scaled by a per-carrier gain, interpolated by four in a
third-order CIC filter, mixed to its carrier frequency and added to the other
carriers. One composite sample leaves every 4 cycles (35.75 MS/s). The crest
factor reduction follows the windowing method with feedback of *Reducing the
Peak to Average Ratio of Multicarrier GSM and EDGE Signals* (Section III and
Fig. 1).

The number of carriers is the parameter ``CARRIERS`` (4 to 8). It is set to 4,
the value whose synthesized cell count comes nearest the planned 32,000 cells
(Section 7). The register port reports it, and the release, in the ``ID``
register.

Standard-cell power at full load is at most 33.99 mW at the typical corner,
a tenth below release 1.2, and the block draws at most 15% of it at idle and
50% with two GMSK carriers, at every corner (Section 13).

All arithmetic is two's complement unless a quantity is called unsigned. Every
narrowing rounds half up and saturates. In the formulas below,
``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)`` and ``sat16`` limits a value to
-32768 to 32767. The RTL is bit-exact against the reference model in
``model/``, which also writes every table image.

2. Clocks, resets and modes
===========================

The block has two clocks, two resets and two modes.

========== ================================================ ===========================
Name       Function                                         Value
========== ================================================ ===========================
clk        core clock                                       6.993 ns (143 MHz)
reg_clk    register-port clock, asynchronous to clk         20 ns (50 MHz)
rst_n      core reset, active low, synchronous to clk       registered, then 2 stages
reg_rst_n  register-port reset, active low, on reg_clk      registered, then 1 stage
func       functional mode, scan_en low                     both clocks at their periods
shift      scan shift, scan_en high                         both clocks at 40 ns
========== ================================================ ===========================

2.1 Core reset timing
---------------------

``rst_n`` is registered at the pin and passes through exactly two more register
stages before it reaches the core registers, which reset synchronously. Let
edge E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
The core registers leave reset at edge E0+3. The shaper-frame counter ``f``
(0 to 15) is 0 in the cycle that follows edge E0+3 and counts up by one every
cycle from then on. The composite-frame cycle is ``q = f mod 4``.

Composite sample ``n`` is the sample of the composite frame that starts in
cycle ``4n`` counted from that first ``f = 0`` cycle (cycle 0). All sample
indices below use this grid.

2.2 What each reset clears
--------------------------

A core reset (``rst_n`` low) clears every core register: frame counters, burst
state, symbol history, CIC and NCO state, the crest factor reduction slots and
counters, the memory test, and all control and status registers, which return
to the reset values of the register map in the interface specification. The
SRAM contents are kept. The register-port handshake is not broken by a core
reset (Section 9 of the interface specification).

A register-port reset (``reg_rst_n`` low) clears only the control state of the
``reg_clk`` front end. Its holding registers for address, direction, write data
and read data are kept.

3. Sample schedule
==================

3.1 Symbol slots
----------------

Carrier ``c`` accepts a symbol only in shaper-frame cycle ``4 * (c mod 4)``.
Carriers ``c`` and ``c + 4`` share that cycle and the formatter places them in
different shaper frames. ``sym_frame`` is high in every cycle with ``f = 0`` and
low while the core is in reset, so the formatter can find the slots again after
a reset of this block alone.

A symbol arrives in the cycle in which ``sym_valid`` is high at the pins. The
symbol fields are given below.

=============== ========================================================
Bits            Meaning
=============== ========================================================
sym_data[2:0]   carrier number ``c``
sym_data[3]     modulation, 0 GMSK, 1 EDGE (taken from a burst's first symbol)
sym_data[6:4]   data bits; GMSK uses bit 4; EDGE bits (d0, d1, d2) = ([6], [5], [4])
sym_data[15:7]  reserved, ignored
=============== ========================================================

3.2 Bursts
----------

A symbol for a carrier that is not in a burst starts one. Within a burst, each
symbol must arrive exactly 528 cycles after the previous accepted one. The
following symbols are dropped and set a sticky status bit:

* a symbol in a cycle other than its carrier's slot cycle, or for a carrier
  number of ``CARRIERS`` or more (``SYMBOL_DROPPED``),
* a symbol that arrives while the memory test runs (``SYMBOL_DROPPED``),
* a second symbol of a burst that arrives less than 528 cycles after the
  previous accepted one (``OVERRUN``),
* a symbol that would start a new burst while the carrier is still keyed from
  its previous burst (``OVERRUN``).

A carrier is *keyed* from cycle ``t0 + 3`` to cycle ``t1 + 3,170``, where ``t0`` is
the arrival cycle of its burst's first symbol and ``t1`` that of its last accepted
symbol (six symbol periods and the input pipeline). After that its output is
zero and its logic is stopped. A symbol presented before the first cycle with
``f = 0`` after a reset is dropped as off its slot.

A carrier that misses its due cycle ends its burst. Its next symbol starts a new
burst at its own phase, but only once the carrier is no longer keyed, which is
at least 3,184 cycles (199 shaper frames) after the previous burst's last
accepted symbol. Symbols before that are dropped, so the pulses, CIC response
and NCO phase of the two bursts never overlap. A symbol that starts a burst
clears the carrier's symbol history, its GMSK phase and differential state, its
8-PSK rotation count and its NCO phase.

3.3 Shaper slots
----------------

The shaper frame of 16 cycles is split into four quarters. Quarter ``k`` serves
carrier ``k`` in its first two cycles and carrier ``k + 4`` in its last two. A
symbol that arrives in shaper frame ``F`` gives its first shaper sample in frame
``F + 1``. Each carrier therefore gets one shaper sample per frame, 33 per
symbol. Carrier ``k`` is padded by 2 cycles so that every carrier's samples keep
the same latency.

The two mixer lanes serve one carrier per cycle: lane A the even carriers and
lane B the odd carriers, carrier ``c`` in composite-frame cycle ``floor(c / 2)``.

4. Signal processing
====================

4.1 Symbol mapper
-----------------

GMSK uses differential encoding. For data bit ``d(i)`` of symbol ``i`` of a
burst, ``e(i) = d(i) xor d(i-1)`` with ``d(-1) = 1``, and the symbol value is
``a(i) = +1`` for ``e(i) = 0`` and ``-1`` for ``e(i) = 1``.

EDGE uses Gray-mapped 8-PSK with a rotation of 3π/8 per symbol. The bits map to
the constellation point ``l`` as follows.

========== === === === === === === === ===
(d0 d1 d2) 111 011 010 000 001 101 100 110
l          0   1   2   3   4   5   6   7
========== === === === === === === === ===

The phase of symbol ``i`` of a burst, in units of π/8, is
``u(i) = (2 * l + 3 * i) mod 16``. The symbol is ``(C(u), S(u))`` with
``C(u) = round(32767 * cos(u * π/8))`` and ``S(u) = round(32767 * sin(u * π/8))``,
using the magnitudes 0, 12539, 23170, 30273 and 32767.

4.2 Pulse shaper
----------------

The pulse spans five symbols (165 samples) and is centred on sample 82. At shaper
sample ``k`` (0 to 32) of the symbol period that starts with symbol ``i``, the
history holds symbols ``i - j`` for ``j`` = 0 to 4, each in its sample
``m(j) = 33 * j + k`` of the pulse. History entries from before the burst, and
entries after a burst has ended, are empty and contribute nothing.

The pulse table (256 x 64) holds the taps. Row ``128 * mod + 2 * k + w`` holds
taps ``j = 4w`` to ``4w + 3`` of sample ``k`` for modulation ``mod``, tap ``j`` of
the row in bits ``16 * (j - 4w) + 15`` down to ``16 * (j - 4w)``. Each tap is a
16-bit two's complement value ``t(j)``.

EDGE output, with ``(C(i-j), S(i-j))`` the symbol held at history position ``j``::

    I = sat16(rnd(sum_j t(j) * C(i-j), 15))
    Q = sat16(rnd(sum_j t(j) * S(i-j), 15))

GMSK phase, in units of 2^-16 turn and modulo 2^16::

    phase = base + sum_j a(i-j) * t(j)

``base`` is zero at the start of a burst and grows by ``a * 16384`` each time a
symbol leaves the history. The phase is rounded to a 10-bit index
``x = rnd(phase, 6) mod 1024``. The phase table (256 x 32) holds, at row ``r``,
``cos`` in bits 31:16 and ``sin`` in bits 15:0 of the angle ``2π * r / 1024``.
With ``(C, S)`` read at row ``x mod 256``, the quadrant ``floor(x / 256)`` gives
the output:

======== ========= =========
Quadrant I         Q
======== ========= =========
0        C         S
1        sat16(-S) C
2        sat16(-C) sat16(-S)
3        S         sat16(-C)
======== ========= =========

A GMSK carrier outputs zero while its history is empty, so it switches on at
its first symbol's pulse start and off at its last symbol's pulse end.

4.3 Carrier gain
----------------

Each carrier has a 16-bit gain ``G`` (Q1.15). Both parts of the shaper output
``v`` become ``g = sat16(rnd(v * G, 15))``.

4.4 CIC interpolator
--------------------

Each carrier has a third-order CIC interpolator by four with a differential
delay of one. Carrier ``c``'s gain output for sample ``k`` of the burst that
started with a symbol at composite index ``n0`` enters at composite index
``z = n0 + 4 * k``. All other composite indices carry zero. The CIC output is

::

    u(n) = sat16(rnd(sum_i h(i) * z(n - i), 4)),   h = 1 3 6 10 12 12 10 6 3 1

which is the comb and integrator structure with its gain of 16 removed. The
internal registers wrap, and 20 bits leave the result exact. The saturation
can never act with 16-bit inputs.
The response of one input spans 10 composite samples, and its group delay is
4.5 samples.

4.5 NCO and mixer
-----------------

Each carrier has a 24-bit phase accumulator ``θ`` and a 24-bit frequency word
``F``. ``θ`` is zero at composite index ``n0`` of a burst's first symbol and
grows by ``F`` (modulo 2^24) every composite sample. The phase is rounded to
``x = rnd(θ, 14) mod 1024``, and ``(cos, sin)`` follow from the NCO table exactly
as in the GMSK quadrant table above. Lane A reads NCO table A and lane B reads
NCO table B. Both tables hold the same image.

The mixer output for carrier ``c`` at composite index ``n`` is::

    m_I(n) = sat16(rnd(u_I * cos - u_Q * sin, 15))
    m_Q(n) = sat16(rnd(u_I * sin + u_Q * cos, 15))

4.6 Carrier sum
---------------

The composite sample is ``x(n) = sat16(rnd(sum_c m(n), 3))`` for I and Q, for
every value of ``CARRIERS``. With at most eight carriers the saturation never
acts.

4.7 Crest factor reduction
--------------------------

The squared envelope ``P(n) = x_I^2 + x_Q^2`` is a 32-bit unsigned value.
Sample ``n`` is a peak when

::

    P(n) > T,   P(n) >= P(n-1),   P(n) > P(n+1)

with ``P(-1) = 0``, and clipping is enabled in its peak decision (cycle 4 of
Section 4.8). ``T`` is the 32-bit register ``CFR_THRESHOLD`` and ``s`` the
5-bit register ``CFR_SHIFT``. The excess gain ``e(n)`` is the 16-bit unsigned
entry of the excess-gain table at ``min(255, (P(n) - T) >> s)``, with 15
fraction bits (the intended content is ``1 - sqrt(T/P)``).

``CLIP_ENABLE`` is judged once for each sample, in its peak decision. The
feedback-window reads follow the held slots alone, and the candidate test
(``P(n) > T`` and ``P(n) >= P(n-1)``) and the excess-gain read, in cycles 0
and 1 of Section 4.8, run whenever the search clock runs, whatever
``CLIP_ENABLE`` is. A weight is therefore formed from every window held for
it. The first sample that a write of ``CONTROL``, ``CFR_THRESHOLD`` or
``CFR_SHIFT`` affects is given in Section 7 of the interface specification.

The search runs on a gated clock (Section 6.1), which stops when clipping is
disabled and no slot is held, and at idle. While it is stopped the search
keeps its last state. A sample is therefore judged only once the search has
squared it and the sample before it since its clock last started. If the
search gate opens in cycle ``4k + 39`` after being closed, ``x(k)`` is the
first sample squared and no sample up to ``k`` is a peak. The restart cycle
clears any candidate left from before the stop and suppresses the decision
and the excess-gain read due in it. The first sample that can be a peak is
``k + 1``, with its excess-gain read in cycle ``4k + 48`` and its decision in
cycle ``4k + 51``.

The window ``w(t)`` has ``W`` taps (``t`` = 0 to ``W - 1``) that are 16-bit unsigned
values with 15 fraction bits, so 32768 is 1.0. Tap ``t`` is read from window
table row ``(WINDOW_BASE + t) mod 256``. Taps outside 0 to ``W - 1`` read as zero.
Each window in flight ``j`` has a weight ``a(j)`` and a peak index ``n(j)``, and
contributes to sample ``m``::

    p(j, m) = rnd(a(j) * w(m - n(j) + W/2), 15)

The weight of a peak at ``n`` is::

    S(n) = sum of p(j, n) over the windows in flight for peak n
    a(n) = max(0, e(n) - S(n))

The windows in flight for peak ``n`` are those of earlier peaks whose slots are
still held. A weight of zero takes no slot. A window of peak ``n(j)`` holds its
slot for every peak ``n <= n(j) + W`` and frees it for peaks
``n >= n(j) + W + 1``, once its last tap has been applied. It overlaps the
window of peak ``n`` when ``n - n(j) < W``. A peak with a non-zero weight that
finds four overlapping windows held is left unclipped and increments
``UNCLIPPED_PEAKS`` (16 bits, saturating). Otherwise it takes a slot, so no
sample is ever covered by more than four windows.

There are five slots. Peaks are at least two samples apart, so besides four
overlapping windows at most one other slot is held, by the window with
``n - n(j) = W`` whose last tap is still being applied, and a fifth slot is
always free for a peak that is not refused.

Every sample is scaled, I and Q alike::

    b(m) = min(32768, max(0, 32768 - sum_j p(j, m)))
    y(m) = sat16(rnd(x(m) * b(m), 15))

over every window that was given a slot. ``b`` is unsigned with 15 fraction
bits, so with no window ``y = x`` exactly. Disabling clipping only forces new
weights to zero, and windows in flight finish.

4.8 Clip-weight loop schedule
-----------------------------

The schedule of the loop is given below, counted from the cycle in which
``P(n)`` enters the peak search (cycle 0, which is cycle ``4n + 43`` on the
count of Section 5).

========== ======================================================
Cycle      Step
========== ======================================================
-4 to -1   feedback-window reads for sample n, one slot a cycle: the three
           newest held slots, then the slot that a weight settled into in
           cycle 6 of peak n - 2, or else the fourth newest
-2 to 1    window values registered at the macro, products started
0          candidate test, P(n) > T and P(n) >= P(n-1)
0 to 3     products complete and are summed into S(n), registered in cycle 4
1          excess-gain read, e(n) registered in cycle 3
4          P(n+1) enters, peak decision
5          r = e(n) - S(n) registered
6          a(n) = max(0, r) registered. The slot is held, and ``STATE``
           bit 8 is high, from this cycle (4n + 49)
========== ======================================================

The weight settles 6 cycles after its peak enters the search, within the 8
cycles of the closest peak spacing (two samples), and the reads for sample
``n + 2`` see it. The apply side reads for sample ``m`` in cycles
``4m + 2W + 51`` to ``4m + 2W + 54`` on the count of Section 5, ``W/2 + 3``
samples after the feedback side. Each side reads four of the five slots in
each sample, one a cycle, and the two window copies let them read different
slots in the same cycle. With ``N`` the slot that the next peak takes at the
start of the reads, the three newest held slots are ``N + 2`` to ``N + 4``
(modulo 5), read in that order, and the fourth newest is ``N + 1``. The apply
side reads ``N + 1`` to ``N + 4``, the four newest, in that order. A slot that
a side skips holds no window that covers its sample, and the sum does not
depend on the order.

4.9 Delay line
--------------

The composite delay line is one 256 x 32 macro, of which words 0 to 63 are
used, and each sample stays in one word from its write to its output read. The
line is accessed at most once a cycle, and from cycle 8 after a reset each
cycle of the composite frame has its own kind of access. The table below gives
the accesses of sample ``m``
on the count of Section 5, where ``x(m)`` reaches the crest factor reduction in
cycle ``4m + 39``.

==================== ================ === ==================================
Access               Cycle            q   Done for
==================== ================ === ==================================
write of x(m)        4m + 40          0   every sample
apply read           4m + 2W + 57     1   a sample that a window touches
write-back of y(m)   4m + 2W + 63     3   a sample that a window touches
output read          4m + 194         2   every sample
==================== ================ === ==================================

A window touches sample ``m`` when the apply side reads at least one of its
taps for ``m``, in cycles ``4m + 2W + 51`` to ``4m + 2W + 54`` (Section 4.8). The
apply side works ``W/2 + 3`` samples behind the feedback side, which is just
enough for the newest weight to settle before its window's first tap is
applied, and the write-back comes before the output read for every ``W`` up
to 64. A sample that no window touches is not scaled and is not written back,
because ``b = 1.0`` passes it unchanged. The output register takes the word
read in cycle ``4m + 194``, so ``y(m)`` leaves on ``iq_data`` from cycle
``4m + 197``, which is ``4(m + 36) + 53``.

The word advances by one in every composite frame in which the line runs,
from word 0 for the first write after a reset, so the output reads the word
written 38 frames earlier. The line stops at idle (Section 6.1) and its word
stands still then, so the table holds while the line runs, which it does from
before a burst's first sample reaches it until 64 frames after the last carrier
is unkeyed and the last window has been applied. Until 39 composite samples
have been written after a reset or after a memory test, the output register
takes zero instead of the line's reads, so neither old contents nor power-up
values reach ``iq_data``.

Only the apply read and the write-back depend on ``W``. The write-back of
sample ``m`` computes its word from ``W`` in cycle ``4m + 2W + 62``. For the
last sample that a window touches, this is seven cycles after the window's
slot has been freed at the end of cycle ``4m + 2W + 55``. The window-in-flight
flag, which ``STATE`` bit 8 shows and the guards of the window length, the
window base and the crest factor tables use, is therefore high while any slot
is held and until the last write-back has been made. It is low from cycle
``4m + 2W + 63``, the cycle of the write-back of the last sample ``m`` that a
window touches. The window length and base can change only while clipping is
disabled and the flag is low, so a change in traffic moves no sample and the
output is unchanged. The clock gates of Section 6.1 follow the held slots
alone.

5. Latency
==========

Latency runs from a symbol's arrival to its pulse centre at the output. For a
symbol that arrives in composite frame ``n0`` the pulse centre lies at composite
index ``n0 + 332.5`` (pulse sample 82 and the CIC's 4.5 samples), and ``y(n)``
leaves on ``iq_data`` in the cycle ``4 * (n + 36) + D``, where ``D`` is the
pipeline delay of the design. The latency is ``L = 1330 + 144 + D`` cycles for
every carrier, modulation and window length.

====================================================== ========
Stage                                                  Cycles
====================================================== ========
pulse centre and CIC group delay                       1,330
symbol input to x(n) at the crest factor reduction     39
x(n) to its delay-line write                           1
write to output read, 38 samples and 2 cycles          154
output read to ``iq_data``                             3
total latency L                                        1,527
====================================================== ========

The last three rows come from the delay-line table of Section 4.9. ``x(n)``
enters in cycle ``4n + 39`` and ``y(n)`` leaves 158 cycles later, which are the
36 samples (144 cycles) of ``4(n + 36)`` and 14 cycles of pipeline. The
pipeline delay is therefore ``D = 39 + 14 = 53``, and ``y(n)`` leaves in cycle
``4(n + 36) + 53``. ``iq_valid`` is high in every cycle ``4k + 1``, the first
time in cycle 13.

6. Memories
===========

Eight single-port macros hold the tables and the delay line. Every one is an
IHP ``RM_IHPSG13_1P_256x*_c2_bm_bist`` with ``A_DLY`` tied high, and each wrapper
registers the read data at the macro.

================== ======== ==============================================
Instance           Size     Contents
================== ======== ==============================================
u_pulse_ram        256x64   pulse taps, both modulations
u_phase_ram        256x32   GMSK phase-to-I/Q quarter wave
u_nco_ram_a        256x32   NCO quarter wave, lane A
u_nco_ram_b        256x32   NCO quarter wave, lane B
u_delay_ram        256x32   composite delay line, 64 words
u_excess_ram       256x16   excess gain
u_window_fb_ram    256x16   window, feedback side
u_window_apply_ram 256x16   window, apply side
================== ======== ==============================================

Software loads the tables through the register port while their readers are
idle. The memory test overwrites every macro and leaves it all zero, so
software reloads the tables after it.

6.1 Memory enables and clock gates
----------------------------------

The tables below give the cycles in which each macro's memory enable
(``A_MEN``) and each clock gate's enable are high, as built with
``CARRIERS = 4``. An enable that is high in cycle ``t`` gives the access, or the
gated clock edge, at the end of cycle ``t``. Cycles are counted as in Section
2.1 and restart with every reset. The frame cycle is ``f`` and the
composite-frame cycle ``q = f mod 4``.
A carrier ``c`` that is keyed in a cycle ``σ`` with ``f = (s - 6) mod 16``, where
``s = 4(c mod 4) + 2 floor(c/4)`` is its shaper slot (Section 3.3), takes the
shaper slot that follows, so ``σ + 6`` is cycle ``s``. A carrier that is keyed
in a cycle ``μ`` with ``q = p = (2 + floor(c/2)) mod 4`` takes the mixer step
that follows. For a burst, ``t0`` and ``t1`` are the arrival cycles of its first
and last accepted symbols (Section 3.2), and a window touches sample ``m`` as
defined in Section 4.9.

The memory enables are listed below, with ``a`` the first cycle of a register
access in the core.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Instance
     - Access
     - Cycles with ``A_MEN`` high
   * - ``u_pulse_ram``
     - read
     - ``σ + 2`` and ``σ + 3`` of every shaper slot
   * - ``u_phase_ram``
     - read
     - ``σ + 8`` of the shaper slot of a GMSK carrier whose history holds a symbol in ``σ + 5``, which is from 4 to 2,643 cycles after the symbol's arrival
   * - ``u_nco_ram_a``
     - read
     - ``μ + 2`` of every even carrier, which has ``q = floor(c/2)``
   * - ``u_nco_ram_b``
     - read
     - ``μ + 2`` of every odd carrier
   * - ``u_delay_ram``
     - write, read
     - the accesses of Section 4.9 in every frame in which the line runs, and after a reset reads of word 26 in cycles 0 to 7, before the first write (of ``x(-8)``, in cycle 8)
   * - ``u_excess_ram``
     - read
     - ``4n + 44`` for every sample ``n`` with ``P(n) > T`` and ``P(n) >= P(n-1)``, whether clipping is enabled or not, judged only when the search has squared ``x(n-1)`` and ``x(n)`` since its clock last started (Section 4.7)
   * - ``u_window_fb_ram``
     - read
     - ``4k + 39`` to ``4k + 42`` for sample ``k``, one cycle for each held slot in the order of Section 4.8 whose window covers ``k``, whether clipping is enabled or not
   * - ``u_window_apply_ram``
     - read
     - the same cycles for sample ``k - W/2 - 3``
   * - every macro but ``u_delay_ram``
     - write, read
     - ``a + 2`` of a register-port access to its table that the guard of Section 6 of the interface specification allows, both copies for the NCO and window tables

A table access meets no functional access, because the guard allows it only
while the table's readers are idle, with one exception at the NCO tables. Their
guard looks at the keyed carriers alone, and a mixer reads the NCO table in
cycle ``μ + 2``, two cycles after it finds its carrier keyed. A carrier is
keyed up to cycle ``t1 + 3,170``, which has ``q = 2`` and is a cycle ``μ`` for
carriers 0 and 1 (``p = 2``). When one of them is the last keyed carrier, an
NCO table access whose cycle ``a + 1`` is ``t1 + 3,171``, the first cycle with no
carrier keyed, reaches both NCO macros in cycle ``t1 + 3,172``, together with the
mixer's last read for that carrier (copy A for carrier 0, copy B for carrier
1). The wrapper gives the table port priority, so the table access is
performed as if alone, and the mixer receives a word that is not its cosine
and sine. The output is unchanged all the same, because that mixer step
multiplies the word by a CIC sample of zero. The step belongs to composite
index ``n1 + 786``, with ``t1 = 4 n1``, and the CIC response of the burst's last
symbol ends at ``n1 + 665``, since its last pulse sample enters at ``n1 + 656``
(Section 4.4) and the response spans 10 samples. The other carriers drop
their key in a cycle that is not their ``μ``. A carrier's last pulse read comes
at least four cycles before its key drops, and its phase-to-I/Q reads end
2,643 cycles after its last symbol, so the other tables have no such case.
While the memory test runs, the wrappers hold every ``A_MEN`` low.

The clock gates are listed below, with ``b`` the first cycle in which
``bist_start`` is high at the pin. In the column for reset, *yes* means open in
every cycle of a core reset, *late* open from its second cycle to the first
cycle after it, *no* closed from its third cycle on, and *handshake* open in
reset exactly as outside it, because the gate follows the register-port
handshake alone. Release 2.1 has 78 gates in its routed netlist (run r18),
as release 2.0 has, 13 more than release 1.2 (Section 13).

.. list-table::
   :header-rows: 1
   :widths: 20 20 52 8

   * - Unit
     - Gate
     - Open in cycles
     - Reset
   * - ``u_carrier[c]``
     - ``u_cg_history``
     - ``f = 4(c mod 4) + 3`` from ``t0 + 3`` to ``t1 + 3,171``, the cycle in which the key drops
     - late
   * - ``u_carrier[c]``
     - ``u_cg_step``
     - ``q = p`` and ``q = p + 1`` from ``t0 + 4`` to ``t1 + 3,171``
     - late
   * - ``u_carrier[c]``
     - ``u_cg_nco``
     - ``q = p`` from ``t0 + 4`` to ``t1 + 3,171``
     - late
   * - ``u_carrier[c]``
     - ``u_cg_comb``
     - ``σ + 14`` and ``σ + 15`` of every shaper slot of the carrier
     - late
   * - ``u_input``
     - ``u_cg_burst`` of carrier ``c``
     - ``f = 4(c mod 4) + 2`` from ``t0 + 2`` to ``t1 + 3,170``
     - late
   * - ``u_input``
     - ``u_cg_symbol``
     - the cycle after every cycle with ``sym_valid`` high
     - no
   * - ``u_mapper``
     - ``u_cg_mapper``
     - two cycles after the arrival of every accepted symbol
     - no
   * - ``u_shaper``
     - ``u_cg_address``
     - ``σ + 1``
     - no
   * - ``u_shaper``
     - ``u_cg_tap_stage``
     - ``σ + 4``
     - no
   * - ``u_shaper``
     - ``u_cg_taps``
     - ``σ + 5``
     - no
   * - ``u_shaper``
     - ``u_cg_symbols``
     - ``σ + 5`` and ``σ + 6`` of an EDGE carrier
     - no
   * - ``u_shaper``
     - ``u_cg_partial``
     - ``σ + 6`` and ``σ + 7`` of an EDGE carrier
     - no
   * - ``u_shaper``
     - ``u_cg_product``
     - ``σ + 7`` and ``σ + 8`` of an EDGE carrier
     - no
   * - ``u_shaper``
     - ``u_cg_sums``
     - ``σ + 8`` to ``σ + 10`` of an EDGE carrier
     - no
   * - ``u_shaper``
     - ``u_cg_output``
     - ``σ + 10`` and ``σ + 11``
     - no
   * - ``u_shaper``
     - ``u_cg_gmsk_sum``
     - ``σ + 6`` of a GMSK carrier
     - no
   * - ``u_shaper``
     - ``u_cg_gmsk_index``
     - ``σ + 7`` of a GMSK carrier
     - no
   * - ``u_shaper``
     - ``u_cg_gmsk_quadrant``
     - ``σ + 9`` of a GMSK carrier
     - no
   * - ``u_gain``
     - ``u_cg_operand``
     - ``σ + 10``
     - no
   * - ``u_gain``
     - ``u_cg_partial``
     - ``σ + 11`` and ``σ + 12``
     - no
   * - ``u_gain``
     - ``u_cg_product``
     - ``σ + 12`` and ``σ + 13``
     - no
   * - ``u_gain``
     - ``u_cg_output``
     - ``σ + 13`` and ``σ + 14``
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_front``
     - ``μ + 1`` to ``μ + 3`` of every carrier of the lane (even carriers on A, odd on B)
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_operand``
     - ``μ + 4``
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_partial``
     - ``μ + 5``
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_product``
     - ``μ + 6``
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_scaled``
     - ``μ + 7``
     - no
   * - ``u_mixer_a``, ``u_mixer_b``
     - ``u_cg_lane``
     - ``μ + 8``
     - no
   * - ``u_sum``
     - ``u_cg_sum``
     - ``q = 3`` and ``μ + 9`` of every mixer step (``q = 0`` for carriers 2 and 3) within every frame of the sum. A frame of the sum runs from ``q = 3`` to ``q = 2`` after every cycle with ``q = 2`` in which a carrier is keyed, which ends 4 cycles after the last key drops, and up to cycle 2 after a reset.
     - late
   * - ``u_sum``
     - ``u_cg_composite``
     - ``q = 2`` of every frame of the sum
     - late
   * - ``u_cfr``
     - ``u_cg_base``
     - ``q = 3`` to ``q = 2`` after every cycle with ``q = 2``, from cycle 10 on, in which a carrier is keyed or a slot is held or was so within the 63 frames before, and up to cycle 10 after a reset. The last open cycle is the 64th with ``q = 2`` from the first cycle in which neither holds, 253 to 256 cycles after it.
     - yes
   * - ``u_cfr``
     - ``u_cg_search``
     - as ``u_cg_base``, but only while clipping is enabled or a slot is held in the same ``q = 2`` cycle
     - yes
   * - ``u_cfr``
     - ``u_cg_operand``
     - ``4k + 39`` for every ``k >= -8`` in which the search gate is open
     - no
   * - ``u_cfr``
     - ``u_cg_partial``
     - ``4k + 40`` for every ``k >= -8`` in which the search gate is open
     - no
   * - ``u_cfr``
     - ``u_cg_square``
     - ``4k + 41`` for every ``k >= -8`` in which the search gate is open
     - no
   * - ``u_cfr``
     - ``u_cg_power``
     - ``4k + 42`` for every ``k >= -8`` in which the search gate is open, and every cycle of a core reset
     - yes
   * - ``u_cfr.u_delay``
     - ``u_cg_write``
     - ``4m + 39`` for every ``m >= -8`` in which the base gate is open, and ``4m + 2W + 62`` for every sample ``m`` that a window touches
     - no
   * - ``u_cfr``
     - ``u_cg_window``
     - from the cycle after the first slot is taken to the 15th cycle after the first cycle in which no slot is held, 16 cycles of run-on that a reset ends
     - yes
   * - ``u_cfr.u_slots``
     - ``u_cg_slot``
     - ``4n + 48`` for every peak ``n`` (Section 4.7)
     - no
   * - ``u_cfr.u_scaler``
     - ``u_cg_scale``
     - ``4m + 2W + 59`` to ``4m + 2W + 61`` for every sample ``m`` that a window touches
     - no
   * - ``u_output``
     - ``u_cg_output``
     - ``q = 0`` after every cycle with ``q = 2`` in which the base gate is open, the first in cycle 12
     - yes
   * - ``u_regport.u_access``
     - ``u_cg_capture``
     - ``a``
     - no
   * - ``u_regport.u_access``
     - ``u_cg_read_data``
     - ``a + 4``, and every cycle in which the core's acknowledge is high
     - handshake
   * - ``u_regport.u_table``
     - ``u_cg_table``
     - ``a + 1``
     - no
   * - ``u_regport.u_control``
     - ``u_cg_config``
     - ``a + 2`` of every write to a register (address below 0x0020)
     - yes
   * - ``u_regport.u_control``
     - ``u_cg_count``
     - ``a + 2`` of every write to ``UNCLIPPED_PEAKS``, and ``4n + 49`` for every peak ``n``
     - yes
   * - ``u_regport.u_front``
     - ``u_cg_load``
     - one ``reg_clk`` cycle after each request is taken
     - no
   * - ``u_regport.u_front``
     - ``u_cg_capture``
     - the ``reg_clk`` cycle before each rise of ``reg_ack``
     - no
   * - ``u_bist``
     - ``u_cg_test``
     - ``b + 2``, and every cycle in which the test runs (``STATE`` bit 9), which is ``b + 3`` to ``b + 2,567`` for an accepted start
     - yes
   * - every SRAM wrapper
     - ``u_cg_read``
     - the cycle after every read of the macro, functional, table or memory test
     - no

At idle, with no carrier keyed and no slot held, the delay line runs on
for 64 frames and the window clock for 16 cycles. After that no macro is
accessed except by the register port, and no gate opens except the
register-port gates of each access and the read gate of a macro that a table
read accesses. This holds with clipping enabled too, because the search clock
stops with the delay line. The frame phase of the search locks to the first
composite strobe after a reset, so its first phase 0 is cycle 7 (``k = -8``,
Section 13.3). After a reset at idle the base and search gates are
open up to cycle 10, the operand, partial, square and power gates of the
search in cycles 7, 8, 9 and 10, the write gate of the delay line in cycle 7,
the sum gate up to cycle 0, the composite gate in cycles -1 and 2 and the
output gate in cycle 12, and the delay line is read in cycles 0 to 7 and 10
and written in cycle 8.

From the third cycle of a core reset on, no macro is accessed and exactly 30
gates are open: the history, step, NCO, comb and burst gates of every carrier
and the sum, composite, base, search, power, window, output, configuration,
count and memory-test gates. The operand, partial and square gates of the
search and the write gate of the delay line are closed in every cycle of a
core reset. The read-data gate of the register port is open as well
while the core's acknowledge is high.

In release 2.1, 4,995 of the 5,190 design flops (96.2%) are behind clock
gates (clock report of run r18), as in release 2.0 (run r17), against 4,945
of 5,184 (95.4%) in release 1.2 (run r13).

While the memory test runs, the macros are accessed through their test ports
alone. ``A_BIST_EN`` is high from ``b + 5`` to ``b + 2,566`` and ``A_BIST_MEN`` in
every cycle from ``b + 6`` to ``b + 2,565``, which gives 2,560 accesses per
macro, 1,280 writes and 1,280 reads of the March C- test. The memory-test gate
is open throughout, each macro's read gate opens in the cycle after each of
its test reads, and the other gates stay closed as at idle.

7. Size
=======

``CARRIERS`` was set from the first synthesis of the full RTL (commit 90ca581)
at every allowed value. The counts below are the synthesized cells at the slow
corner, before scan, with the eight macros, and the logic cells without buffers,
ties and macros.

========= ======= ========== ========= ================ ================
CARRIERS  Cells   Logic      Registers Cell area (um2)  Total area (um2)
========= ======= ========== ========= ================ ================
4         41,748  40,654     5,130     602,297          977,813
5         43,702  42,512     5,515     635,195          1,010,711
6         45,468  44,305     5,900     666,688          1,042,204
7         47,515  46,265     6,285     700,556          1,076,072
8         49,002  47,517     6,670     732,417          1,107,933
========= ======= ========== ========= ================ ================

Four carriers come nearest the planned 32,000 cells, and even they are 30% above
it. The fourteen 16 x 16 multipliers of the shaper, gain and mixers and the six
of the crest factor reduction are about 1,100 cells each and make up half of
the logic, and the per-carrier CIC and NCO about 800 cells a carrier. The
design is neither padded nor cut to reach the estimate. After the change of
Section 11 the synthesis gives 42,508 cells, 41,389 of them logic, and 5,184
registers (run r08).

8. Floorplan
============

The die is 1,942.92 x 971.46 um, twice as wide as tall, with the core inset by
11.52 um on the sides and 11.34 um at the top and bottom. It was sized for 53%
starting utilization from the synthesized cell area without buffers plus the
macro area, and measured 53.15% at the floorplan of run r02.

The SRAM strips block Metal1 to Metal4, so they lie in two rows along the north
and south core edges with their pins facing the central band, which carries the
west-to-east flow on every layer. The placement is given below, with the lower
left corner of each macro in um.

================== ===== ============= ======================================
Instance           Row   Orientation   Lower left
================== ===== ============= ======================================
u_pulse_ram        north R0            11.52, 841.34
u_phase_ram        north R0            815.20, 841.34
u_excess_ram       north R0            1,449.44, 841.34
u_window_fb_ram    north R0            1,693.92, 841.34
u_nco_ram_a        south MX            400.80, 11.34
u_nco_ram_b        south MX            837.60, 11.34
u_delay_ram        south MX            1,265.76, 11.34
u_window_apply_ram south MX            1,693.92, 11.34
================== ===== ============= ======================================

In front of each macro's pin edge a keep-out holds one Metal3 track for every
eight pins, so that the wires of the read data reach the flops that register
them: 18.9 um for the 256x64 macro, 11.3 um for 256x32 and 7.6 um for 256x16.
Neighbours in a row are as far apart as the deeper of their keep-outs, and the
NCO tables leave at least 20 um between them for ``clk``. The gap in the north
row lies between the phase table and the excess-gain table, over the mixers
and the carrier sum. Rows keep a halo of 2.5 um to the macros. The south row
starts 400.8 um from the west edge of the die to leave room for the
south-edge pins.

The logic follows the data from west to east: input and mapper, shaper, gain
and CICs, mixers above their NCO tables, carrier sum, then the crest factor
reduction between its four macros, with the output register at the east edge.
Global placement finds this order from the connections and the pins; no fence
enforces it.

Pins are placed by edge: the symbol port and ``sym_frame`` on the west edge and
the composite output on the east edge, both on Metal3 over the middle half of
the band, and the register port, reset, memory test, scan and ``reg_clk`` on
Metal2 in the south-edge gap west of the first NCO macro. ``clk`` enters on
Metal2 through the channel between the two NCO macros.

Signals use Metal2 to Metal5, and Metal5 alone crosses the macros. The grid
has Metal1 rails (0.44 um), TopMetal1 straps of 2.2 um at a pitch of 75.6 um,
which are also the block's supply pins, and Metal5 stripes of 2.0 um at a
pitch of 15 um over every macro, which join the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. TopMetal2 is left to the chip.

9. Clocks and timing budgets
============================

``clk`` and ``reg_clk`` each have their own tree, built with sink clusters of
at most eight to respect the library's fanout limit of 8, and balanced over
gated and free registers. Every macro's ``A_CLK`` and ``A_BIST_CLK`` is then
moved to a net of the ungated tree, behind an even number of inverters, so that
the macro is clocked about 0.7 ns ahead of the mean register arrival. The six
nets ranked best by arrival and distance are tried for each macro, and the one
whose timed lead lies nearest 0.7 ns is kept, because the wire from a distant
net adds up to 0.4 ns. A tree buffer that clocked only macros drives nothing
once they have moved, and is removed, as is a buffer above it left with no
other load (18 cells on the current layout). The clock-tree stage of the
current layout gives leads of 0.55 to 0.76 ns. That gives the SRAM inputs their
hold margin at the slow corner and adds to the read path, without a delayed
register tree that would keep running while every clock gate is shut. The
budgets that set the pipeline are the following.

====================== =========================================================
Path                   Budget at the slow corner
====================== =========================================================
SRAM read              5.2 ns clock to output and 5% derate leave about 1 ns to
                       the flop beside the pins, plus the 0.7 ns clock lead
SRAM inputs            hold about 0.85 ns on address and 1.0 ns on data, covered
                       by the clock lead
16 x 16 multiply       two cycles, the first holding two 16 x 8 partial products
clock-gate enable      from a register, against the gate's earlier clock
ports                  pin to flop and flop to pin only
crossings              one core period (6.993 ns), latency ignored
====================== =========================================================

Placed timing at the slow corner, with scan flops, clock gates, 5% derates and
the uncertainty, must come within 5% of the period before routing. Run r02 gave
+0.26 ns.

10. Test
========

Scan is full, with eight chains stitched by location after global placement.
Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``reg_clk`` flops. No
chain ends on the first stage of a synchronizer. ``scan_en`` drives every
scan-enable pin and every clock gate's test enable through a buffer tree of
fanout 8 at most. The chains of the routed release 2.1 are given below, as the
scan shift simulation of run r18 measured them.

===== ======= =====
Chain Clock   Flops
===== ======= =====
0     clk     729
1     clk     728
2     clk     729
3     clk     728
4     clk     729
5     clk     728
6     clk     728
7     reg_clk 91
===== ======= =====

The memory test is described in Section 8 of the interface specification.

11. RTL freeze
==============

The RTL was frozen at commit cacc68e. The outline is fixed in the flow
settings: die 1,942.92 x 971.46 um, core 11.52 to 1,931.04 um by 11.34 to
960.12 um (1,919.52 x 948.78 um). It was sized for 53% starting utilization,
and the floorplan check measured 53.15% at the floorplan (run r02, the same at
r04). After the freeze an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

One change followed the freeze, at commits f42ee8d and 889f1da, for two cases
of the second design review (R15 and R16): the fifth window slot of Section 4.7
with the read order of Section 4.8, and the burst restart rule of Section 3.2.
The bench failed on both before the change. The second commit pads the slot
tables so that the unused slot numbers 5 to 7 read as free, which the
equivalence check of the netlist needs. The outline was kept, the floorplan
check measured 53.55%, and the layout was rebuilt from synthesis and signed
off again (run r08).

A second change, at commit 60d349a, touches only the memory-enable assertion
of the three SRAM wrappers (design review R8), which fired in simulations that
start from random register values, before reset had acted. Each wrapper takes
``core_rst_next`` as a new input and keeps a flag, started at zero in
simulation, that arms the assertion from the second cycle after the first core
reset. The flag drives no logic, and the synthesized netlist is byte for byte
that of the earlier RTL.

Release 1.0 is commit 8ebe332. Release 1.1 changes its RTL after the freeze
for two faults found in the review of the released design and for an
identification field:

* The window-in-flight flag of the guards and of ``STATE`` bit 8 stays high
  until the last write-back (Section 4.9). In release 1.0 it fell with the
  last slot, seven cycles before the write-back, and a window length written
  in between moved that write-back to another word (R20).
* The restart cycle of the search clears the candidate and suppresses the
  peak decision and the excess-gain read (Section 4.7). Release 1.0 judged a
  peak in that cycle, and in the next frame, from the state left when the
  clock stopped, and clipped samples far below the threshold (R21).
* The ``ID`` register carries the release in bits 15:8, 0 for release 1.0 and
  1 for release 1.1, so that software can tell the two apart.

The change is kept as a patch on the frozen RTL (``eco/rtl_1v1.patch``, commit
8af5c5a), which make applies to a copy, so the RTL and scripts of release 1.0
stay as they are and still rebuild its database. The layout of release 1.1 is
a scripted ECO on the routed database of release 1.0, which keeps the
placement, ports, pins and outline. It adds 18 cells, moves, resizes or
removes none, reroutes 60 nets, and adds no register, so the scan chains and
the clock tree are those of release 1.0 (run r11). Two minor findings of
the same review change only the documents: the NCO table exception of Section
6.1 (R22) and the reset cycles of every output in the interface specification
(R23).

The R21 change clears the candidate only in frame phase 0, in which the
candidate register loads, and masks the decision and the excess-gain read in
any phase. The phase qualifier of the clear changes no result (R26). Outside
reset the search gate is loaded only at the end of frame phase 3, so the
restart cycle is frame phase 0, the cycle ``4k + 39`` of Section 4.7. A
restart can also fall in the first cycle of a core reset, in any phase, when
the search was stopped before the reset, because the early reset opens the
gate. The core reset then clears the candidate by itself. The activity monitor
holds the restart to these two cases in every cycle of every bench run. In
the eleven runs at commit 8d79621 it counted 50 restarts in frame phase 0 and
50 in the first cycle of a core reset, 38 of those outside phase 0, and a copy
of the RTL whose restart lasts into phase 1 failed it. The qualifier is kept
because the RTL clears the candidate inside its phase-0 load. With it, the
gates that the change adds in front of the candidate register on the routed
netlist compute the register's next state exactly as the RTL does, so the
netlist equals the RTL register by register without an argument about which
states can occur.

Release 1.2 changes only the revision field of ``ID``, so that a later
revision needs a change of metal alone. Release 1.1 took the field from a
constant, which synthesis reduces into the read multiplexer, and changing it
on the routed database needed new logic cells. In release 1.2 the field comes
from the wrapper ``revision_straps`` (instance ``u_regport.u_control.u_revision``),
which holds a tie-high and a tie-low cell for each bit (``u_high_N``,
``u_low_N``) and connects each bit of its output ``revision`` to one of them,
as its parameter ``REVISION`` (2) gives. ``ID`` reads 0x50430204. Moving a bit
to the other cell is a change of the bit's connection in metal. The change is
a second patch (``eco/rtl_1v2.patch``), which make applies to the copy of
release 1.1. Everything else is the RTL of release 1.1, and the bench passed
every run on both copies, each with its own revision (``make bench`` and
``make bench-1v1`` at commit 8d79621). The layout of release 1.2 is a scripted
ECO on the routed database of release 1.1, which adds the straps and the spare
cells of Section 12 and keeps the placement, ports, pins, outline and clock
tree of release 1.1.

Release 2.0 is a new base-layer release, built by the flow from RTL to GDS.
Its RTL, kept in ``releases/2v0/rtl/`` (commit e000d9f), is that of release
1.0 with both patches taken in, so it holds the changes of releases 1.1 and
1.2 as RTL, and ``REVISION`` is 3, so ``ID`` reads 0x50430304. The RTL of
release 1.0 moved unchanged to ``releases/1v0/rtl/``, from which make still
builds releases 1.0 to 1.2. Each tie cell of ``revision_straps`` carries the
``keep`` attribute, because synthesis otherwise removes the cell of each pair
whose output drives nothing, and the pair would then be lost for a later
change in metal. The
synthesized netlist of release 2.0 holds all sixteen (``make r2-synth``). The
layout flow holds them from the floorplan on, because its removal of cells
that drive nothing and its repair of tie cells after global placement left 3
of the 16 in a first routed trial, and all 16 with them held (``make
r2-finish``). The
OR gate that the release 1.1 ECO added on ``ID`` bit 8 (R37) was a cell of the
routed database only and is not in release 2.0, whose netlist also holds none
of the other cells of that ECO.

The RTL of release 2.0 carries the changes for power of Section 13, with the
reset of the power group and the chain of search enables that the review of
the plan asked for (R47, R48). The results of the first synthesis and
placement of that RTL (commit 8c48264, ``make r2-synth``, ``make r2-place``
and ``make r2-check-floorplan``, six threads) are given below beside those of
the RTL before the change (commit 1c1bfe5, built the same way).

================================== ============== ==============
Figure                             Before Section After Section
                                   13             13
================================== ============== ==============
cells after synthesis              42,315         41,907
registers                          5,184          5,190
clock gates                        65             78
flops behind a gate                4,945 (95.4%)  4,995 (96.2%)
worst setup slack, placed, slow    0.28 ns        0.45 ns
================================== ============== ==============

Before the change the worst placed path ran from the EDGE products of the
shaper to their pair sums, and after it from ``u_nco_ram_a`` to its read-data
register. The flops behind a gate were counted on the synthesized netlist by
the gate that drives each flop's clock. Every new gate enable meets setup at
the slow corner with at least 1.5 ns to spare at its register's input, the
least being the carrier sum's (1.56 ns) and the delay line's write (1.95 ns),
both reached from the core reset, and the search's operand enable has
2.37 ns. The floorplan check passed (53.39% at the floorplan), and the
equivalence checker proved the placed netlist equal to the RTL (``make
r2-equivalence``).

Release 2.1, the RTL in ``rtl/``, is release 2.0 with two changes of the RTL,
and its layout is a new base-layer layout with the outline, pins and pin order
of release 2.0. ``CLIP_ENABLE`` is judged once for each sample, in its peak
decision, so the feedback-window reads follow the held slots alone and the
candidate test and the excess-gain read run whenever the search clock runs
(Section 4.7). The start of the memory test is judged in one cycle, and the
test raises its busy flag, which drops symbols, refuses table accesses and
shows as ``STATE`` bit 9, only for a start that it accepts (interface
specification, Section 8). ``REVISION`` is 4, so ``ID`` reads 0x50430404
(0x50430408 with ``CARRIERS = 8``).

12. Spare cells
===============

Spare cells and revision straps let a fault found after the base layers are
committed be mended by a change of metal alone. Release 1.2 added them to the
routed release 1.1 by an ECO. From release 2.0 the layout flow places them
with the rest of the logic (Sections 12.2 and 12.3). Every spare input is tied
low through the kit's tie cells and every spare output is left open. The spare
flops stay off the scan chains and off the clock tree. Section 10 of the
integration notes says how a change connects them.

A spare is known by its connections, not by its name. It is unused while every
output is open and every input is on its own cluster's tie-low nets, except
that the reset input of a spare flop may instead be on the cluster's tie-high
cell. An unused spare with any other input on the tie-high net fails the
inventory. A spare with an input off its cluster's tie nets, or with a
connected output, is used. A used spare may hold any input on its own
cluster's tie-low net or on its tie-high net, which makes a NAND2 with B on the
tie-high an inverter and an AOI21 with A2 on the tie-high a NOR2. An input of a
used spare that is open or on another cluster's tie net fails. A used spare
must drive a net, and a used spare flop must have its clock input off the tie
nets and its reset input off the tie-low nets. The inventory lists every used
spare and fails on a spare that breaks these rules. The same rule marks an
unused spare flop for the clock checks, where a flop whose clock input is on a
tie cell's net is unclocked and every other flop is a design flop.

12.1 Mix
--------

The mix follows the changes that this design's logic has taken so far. The two
fixes of release 1.1 took 18 cells: 7 two-input NOR gates (four with an
inverted input), 6 wide AND and NOR gates of an address decode and a read
condition, 2 inverters, 2 OR gates and an AND gate. The revision change of
release 1.2 takes eight two-input multiplexers and a buffer. A qualifying term
on an enable or a mask needs a NAND, NOR, AND or OR gate and often an inverter,
a decode of a few bits needs an AOI or OAI gate, a compare needs an XOR gate, a
choice of two sources needs a multiplexer, and a net that the change stretches
across a cluster's reach needs a strong buffer. A fix that delays or holds a
bit needs a flop with reset, whose reset input is held high like that of every
core flop, which takes its reset in the data path. Each cluster holds the cells
of the following table, whose last counts are those of the 60 clusters of
release 1.2.

=============== ================== ========== ======= ============
Function        Cell               In each    In all  Inputs each
=============== ================== ========== ======= ============
inverter        ``sg13g2_inv_2``   2          120     1
NAND, 2 inputs  ``sg13g2_nand2_1`` 2          120     2
NOR, 2 inputs   ``sg13g2_nor2_1``  2          120     2
AND, 2 inputs   ``sg13g2_and2_1``  1          60      2
OR, 2 inputs    ``sg13g2_or2_1``   1          60      2
XOR, 2 inputs   ``sg13g2_xor2_1``  1          60      2
multiplexer     ``sg13g2_mux2_1``  1          60      3
AOI 2-1         ``sg13g2_a21oi_1`` 1          60      3
OAI 2-1         ``sg13g2_o21ai_1`` 1          60      3
buffer, x8      ``sg13g2_buf_8``   1          60      1
flop with reset ``sg13g2_dfrbp_1`` 2          120     3
tie high        ``sg13g2_tiehi``   1          60      0
tie low         ``sg13g2_tielo``   4          240     0
=============== ================== ========== ======= ============

A cluster holds 16 spares with 32 inputs. The kit's cells allow a fanout of
eight, so the inputs share four tie-low cells. In release 1.2 the 60 clusters
hold 960 spares, 2.0% of the 47,642 logic cells of release 1.1 (fillers aside,
the layout has no tap cells), and 240 tie-low cells. Releases 2.0 and 2.1 place
64 clusters with 1,024 spares and 256 tie-low cells (Section 12.2). A spare flop has its clock, data and reset
inputs low, so it stays in reset and its output is 0 from the first cycle in a
four-state simulation.

12.2 Placement
--------------

Clusters stand on a lattice over the band between the keep-outs in front of
the two macro rows, from 141.46 to 822.44 um, over the core's width from 11.52
to 1,930.72 um. The lattice has 7 rows 113.5 um apart and 16 columns 128.0 um
apart, and a site stands where the row and the column number have the same
parity. Every point of the band then lies within (113.5 + 128.0) / 2 = 120.8 um
Manhattan distance of a site. A row below the band puts two sites in the
south-west pin gap, and a site over a macro, over a keep-out or within 5 um of
a macro's side is left out. The clock enters between the NCO macros, and the
clock root and a few buffers stand in the channels between the south macros,
beyond the lattice's reach, so each channel that holds logic gets one more site
at its mouth. This gives 56 lattice sites, 2 in the pin gap and 2 at channel
mouths.

The ECO places each cluster's cells at its site and the router's incremental
placement moves them to the nearest free sites, with no release 1.1 cell moved.
The reach of a logic cell is the Manhattan distance, centre to centre, to the
farthest spare type of the nearest cluster, taking the nearest cell of each
type. The 150 um limit leaves 29 um beyond the lattice's 120.8 um for the
spread of a cluster. The ECO stops when a spare lands more than 80 um from its
site, and the inventory of the routed layout fails when a logic cell lies
beyond 150 um of every complete cluster. Run r12 gave a worst reach of
145.9 um and a largest cluster radius of 54.7 um.

Release 2.0 keeps the mix and the lattice, and the flow inserts the clusters
(``flow/spares.tcl``, plan ``flow/spares.plan``) after global placement, scan
stitching and the repair of the placed design, just before detailed
placement. Every cell of a cluster is set on its site and the detailed
placement moves it to the nearest free place, together with the logic around
it. The spare cells and their tie nets are marked dont-touch, so no later
repair resizes, buffers or removes them, and the spare flops, whose clock
inputs are on tie nets and which come after the scan stitching, stay off the
clock tree and the scan chains. The SRAM clock taps of the clock tree stage aim
at the mean clock arrival of every flop, in which a spare flop would count with
an infinite arrival, so the clock tree hook of release 2.0
(``flow/cts_2v0.tcl``) takes the spare flops out while the taps are chosen and
puts them back unchanged. The clock tree does not exist yet when the
clusters are set, so the flow cannot see which channels it will use. Every
channel between neighbouring macros of one row therefore gets a site at its
mouth, three in the south row and two in the north row. The north gap between
the phase-to-I/Q and excess-gain tables holds logic up to the core's top edge,
138 um above the band, so a row of the lattice above the band keeps the one
site that falls in that gap, as the row below it keeps those of the pin gap.
This gives 64 clusters with 1,024 spares and 256 tie-low cells.

Release 2.1 keeps the mix, the lattice and the flow steps of release 2.0.
The spare inventory (``make r2-spares``) on the routed DEF of release 2.1,
from its release run r18, gave the figures below, beside those of a layout of
release 2.0 built by ``make r2-finish`` at commit f19f271. Without the north
gap's site the worst cell of the release 2.0 RTL lay 149.8 um away.

=============================== ================================== ==================================
Figure                          Release 2.1, run r18               Release 2.0, commit f19f271
=============================== ================================== ==================================
spares                          1,024, 2.16% of 47,458 logic cells 1,024, 2.17% of 47,118 logic cells
clusters, all complete          64                                 64
largest cluster radius          30.6 um                            35.6 um
worst reach                     141.8 um (limit 150 um)            142.5 um (limit 150 um)
=============================== ================================== ==================================

12.3 Revision straps
--------------------

``ID`` bits 15:8 hold the revision, 0 in release 1.0, 1 in release 1.1, 2 in
release 1.2, 3 in release 2.0 and 4 in release 2.1. Each bit comes from a
tie cell of the wrapper ``revision_straps`` (instance
``u_regport.u_control.u_revision``), which holds a tie-high cell ``u_high_N``
and a tie-low cell ``u_low_N`` for ``ID`` bit 8 + N. The bit's net runs from one cell of the pair to input ``A1`` of its
multiplexer ``eco_revision_N``, and the other cell has its output open. A
change of revision moves the net's end from one cell of the pair to the other,
and the RTL follows with the wrapper's ``REVISION`` parameter.

Such a change stays a few microns of wire on the lowest layers only while the
two cells of a pair stand side by side, that is, abut in one row or in two
adjacent rows. The tie cells are 1.92 um wide and 3.78 um tall. Both output
pins lie about 1.4 um from the cell's west edge, the tie-high pin 2.54 um and
the tie-low pin 0.86 um above the bottom of a cell in orientation N, and the
rows alternate between N and FS. Two abutting cells therefore have their pins
less than 1.92 + 0.10 = 2.02 um apart along the row. Across it, the pins are
1.68 um apart in one row and at most 2 x 3.78 - (2.54 + 0.86) = 4.16 um apart
in two adjacent rows. The limit of a pair is the sum of the two largest
offsets, as a Manhattan distance between pin centres:

    d(high, low) <= 2.02 + 4.16 = 6.2 um

Within it, the new wire is a via onto the other cell's Metal1 pin and a Metal2
wire of about one row height to the bit's net, and the old via is cut.
Farther apart, the wire crosses the Metal1 of other cells and the tracks of
other nets, and the change needs a longer route on more layers. The distance
from each strap to its multiplexer input is reported but not held to the
limit, because the change rejoins the net beside the pair and keeps the route
to the multiplexer.

The inventory of the routed release 1.2 (run r13) measured the pairs below.
The ECO set all sixteen straps on one point and left them to the legalizer,
which spread them over the free sites nearby.

====== ======= ========== ========== ======= ==================================
ID bit Pair    High to    Low to     In use  Routed wire of the bit's net
       (um)    input (um) input (um)         (um)
====== ======= ========== ========== ======= ==================================
8      3.7     76.9       80.6       low     Metal2 24.4, Metal3 15.3, Metal4 41.2
9      7.3     60.0       56.0       high    Metal2 6.3, Metal3 19.2, Metal4 34.9
10     11.4    29.4       37.4       low     Metal2 21.6, Metal3 15.8
11     12.7    23.8       21.3       low     Metal2 20.6, Metal3 1.0
12     9.5     44.3       47.8       low     Metal2 6.7, Metal3 5.3, Metal4 36.1
13     17.1    35.6       49.4       low     Metal2 4.8, Metal3 17.7, Metal4 26.9
14     11.2    23.9       30.5       low     Metal2 24.1, Metal3 7.7
15     9.5     33.8       43.3       low     Metal2 28.1, Metal3 15.8
====== ======= ========== ========== ======= ==================================

Only the pair of bit 8 stands side by side. The pairs of bits 9 to 15 are 7.3
to 17.1 um apart and are recorded as such (``STRAPS_APART`` in
``mk/eco2.mk``). The inventory fails on any other pair beyond the limit and on
a recorded pair that is side by side. No cell of release 1.2 moves.

Release 2.0 has no revision multiplexer. The bit's net runs from the strap in
use straight into the read logic of ``ID``, and both cells of each pair are
kept from synthesis on (Section 11). After the repair of the placed design the
flow sets each pair abutting in one row of orientation N, the row nearest to
the loads of its bit, with the strap in use on the side of the loads, and
fixes both cells (``flow/straps.tcl``). No later step moves or mirrors a fixed
cell, so both cells stand in R0 and the derivation above holds as it stands. A
strap mirrored about its vertical axis (S or FN) has its pin 0.52 um from the
west edge, which the derivation does not cover, and the inventory fails on it.
The inventory measures each strap to the nearest load of the bit's net in
place of the multiplexer input, and holds every bit to the limit, with no pair
recorded as apart (``make r2-spares``). Release 2.1 places its straps by the
same step. Its routed layout (run r18) gave the pairs below, with revision 4
in use. The pairs of the release 2.0 build of Section 12.2 also stood 3.5 to
3.7 um apart, with routes of 1.8 to 13.7 um on Metal2 and Metal3.

====== ======= ========== ========== ======= ==================
ID bit Pair    High to    Low to     In use  Routed wire of the
       (um)    load (um)  load (um)          bit's net (um)
====== ======= ========== ========== ======= ==================
8      3.5     5.4        5.2        low     Metal2 5.1
9      3.7     4.6        2.6        low     Metal2 2.8
10     3.5     4.6        4.8        high    Metal2 4.7
11     3.7     5.6        3.2        low     Metal2 2.8
12     3.5     6.2        2.8        low     Metal2 2.3
13     3.7     5.6        5.3        low     Metal2 5.5
14     3.5     6.2        2.8        low     Metal2 2.3
15     3.7     6.1        2.8        low     Metal2 2.3
====== ======= ========== ========== ======= ==================

13. Power
=========

Release 2.0 cuts the standard-cell power at full load by a tenth and keeps
both partial-load ratios within their limits. Function, latency, throughput,
the clip-weight loop, the ports and every output bit stay those of release
1.2, and no change touches a macro access, so the SRAM estimate stays as it
is. The power figures are taken at the typical corner over the windows of the
bench runs that sign-off and the power ratios use (integration notes, Section
6), and each ratio must also hold at the slow and fast corners. The targets
are given below beside the figures of release 1.2 (run r14, and run r13 for
the gated share).

================================== ============ ==================
Figure                             Release 1.2  Release 2.0 target
================================== ============ ==================
standard cells, full load          37.77 mW     at most 33.99 mW
standard cells, idle               4.64 mW      at most 4.64 mW
standard cells, two GMSK carriers  17.89 mW     at most 17.89 mW
idle against full load             12.28%       at most 15%
two GMSK against full load         47.37%       at most 50%
SRAMs at full load, est.           10.17 mW     at most 10.17 mW
design flops behind clock gates    95.4%        at least 90%
================================== ============ ==================

Every new gate enable comes from a register. Operand isolation in front of a
multiplier stays with clock-gated operand registers, and no gate is placed in
a multiplier path.

13.1 Where the power goes
-------------------------

Run r14 split the power of the routed release 1.2 at the typical corner by
class, by unit, by clock gate and by register group, with the activity of the
same three bench runs. Its simulations start from the same state as those of
the ratio runs, so its totals are those of the ratio runs. The classes are
given below in mW.

=============================== ========= ===== ========
Class                           Full load Idle  Two GMSK
=============================== ========= ===== ========
flop clock pins                 11.77     1.42  5.37
logic                           9.71      0.57  4.11
flop data                       8.77      0.42  4.07
clock buffers after a gate      5.09      0.00  1.99
clock buffers before the gates  2.10      2.10  2.10
clock gates                     0.31      0.14  0.24
scan path                       0.02      0.00  0.01
total                           37.77     4.65  17.89
=============================== ========= ===== ========

Each class is rounded on its own, so the idle total differs from that of the
ratio run (4.64 mW) in the last digit.

A flop that is clocked in every cycle draws about 6.3 uW at its clock pin
(``u_regport.u_access.read_data_q`` draws 0.200 mW for 32 bits that never
change). The gated tree adds 2.0 to 4.5 uW per flop for a gate that is open
in every cycle, in proportion to the share of cycles it is open. Of the flop
clock pins, 4.96 mW at full load, 1.33 mW at idle and 2.53 mW with two GMSK
carriers go to edges at which the register takes no new value. The units
that draw most are listed below in mW, without the clock tree (7.50, 2.24 and
4.33 mW). The flop clock-pin and flop data columns are parts of the full-load
figure.

======================= ====== ========== ========= ========= ===== ========
Unit                    Flops  Flop clock Flop data Full load Idle  Two GMSK
                               pins
======================= ====== ========== ========= ========= ===== ========
pulse shaper            876    2.04       1.63      5.42      0.24  1.06
mixer lane A            483    1.68       1.48      5.41      0.10  3.00
mixer lane B            483    1.68       1.47      5.41      0.12  2.92
carrier CICs, all four  1,212  1.67       2.20      4.98      0.24  2.57
peak search             262    1.32       0.29      2.06      0.14  0.21
carrier gain            103    0.32       0.30      1.05      0.11  0.59
SRAM wrappers           248    0.44       0.41      1.01      0.05  0.64
carrier sum             75     0.25       0.18      0.71      0.07  0.54
window sweep            54     0.28       0.09      0.57      0.05  0.05
delay-line control      59     0.30       0.12      0.55      0.14  0.52
window products         212    0.33       0.08      0.54      0.01  0.01
register port           462    0.45       0.04      0.53      0.45  0.49
excess gain             62     0.32       0.04      0.48      0.11  0.05
======================= ====== ========== ========= ========= ===== ========

Three causes carry most of the unused edges. The search clock runs in every
cycle at full load, yet the squared envelope loads once a composite frame. The
mixer multipliers are clocked in 75% of cycles at full load and 50% with two
GMSK carriers, but each stage takes a new value in only one cycle of each
carrier step (49.6 to 49.8% and 23.8 to 24.9%). The register port keeps 48
flops on the free-running clock that took no new value in any run.

13.2 Changes of the RTL
-----------------------

Each change moves register groups behind a gate that is open only in the
cycles in which the group loads. An edge that a gate removes is therefore one
at which the register would have kept its value, or one in reset or before
the register's first load after it, when its value is not used. Where such a
gate takes the
place of a load condition, the condition and its multiplexer can go. The
two-cycle multiplier (``pipelined_multiplier``) takes one clock for its partial
products and one for its final sum, and an instance that keeps a single gate
connects both to it.

The saving of each change is estimated from run r14 in three parts. The first
is the clock-pin power of the moved groups in the edges that are removed,
read from the register-group table of r14. The second is the part of the
gated tree that stops with them, taken at the tree power per flop that r14
gives for the gate they leave (2.0 to 3.2 uW per flop open in every cycle),
or at 3.0 uW for a new tree of fewer than 64 flops. The third is the cost of
the new cells, 8.6 uW for each enable register whose clock runs and 5 uW for
each gate cell whose clock runs (2.2 uW when it is closed). Only the first
part is measured. The changes are summarized below in mW, where a negative
figure is a cost. Each figure is rounded from the sum of its unrounded
parts.

==== ============================ ===== ===== ========= ===== ========
No.  Change                       Flops Gates Full load Idle  Two GMSK
==== ============================ ===== ===== ========= ===== ========
1    peak search by frame phase   343   +4    2.09      -0.02 -0.02
2    mixer stages                 784   +4    1.63      0.03  1.64
3    register port                48    +2    0.27      0.27  0.27
4    carrier sum                  38    0     0.15      -0.01 0.23
5    delay-line write data        32    +1    0.19      -0.01 0.21
6    carrier gain stages          59    +1    0.11      -0.01 0.05
7    shaper EDGE product stages   405   +1    0.64      -0.01 -0.01
all  sum of the changes           1,709 +13   5.08      0.24  2.37
==== ============================ ===== ===== ========= ===== ========

These estimates, and their parts in Sections 13.3 to 13.7, were derived from
an earlier version of the split in run r14 whose flop clock-pin and data
parts were divided differently, and they are kept as planned. Where a change
moves the whole of a gate or a register group in the tables of r14 as
committed, that split gives the figures below in mW, beside the sums of the
same rounded parts of the plan. A gate's figure holds the idle part of its
flops' clock pins and of its tree, and a group's figure its clock pins alone.

==== ========================================= ========= ========= ======== ========
No.  Parts                                     Full load Full load Two GMSK Two GMSK
                                               planned   r14       planned  r14
==== ========================================= ========= ========= ======== ========
1    clock pins of the operands, the partial   1.42      1.20      0        0
     products, the products, the power group
     and ``difference``
2    ``u_cg_multiply`` and ``u_cg_result`` of  1.61      1.40      1.62     1.42
     both lanes
3    clock pins of ``read_data_q`` and         0.29      0.30      0.29     0.30
     ``unclipped_q``
4    ``u_sum.u_cg_sum``                        0.16      0.14      0.23     0.20
5    clock pins of ``wdata_q``                 0.14      0.10      0.15     0.11
6    ``u_gain.u_cg_multiply``                  0.12      0.11      0.07     0.06
all  sum of the rows                           3.74      3.25      2.36     2.10
==== ========================================= ========= ========= ======== ========

Change 7 leaves its registers clocked in more cycles than they load, so no
figure of r14 gives its part.

13.3 Peak search
----------------

The search gate (``u_cfr.u_cg_search``) is open in every cycle at full load,
but 291 of its 396 flops take a new value in only 24.9% of cycles: the
operands (32 flops), the partial products (98) and products (64) of both
squares, and power, previous power and excess power (97). Each of these
stages loads in one frame phase. Four new gates in ``u_cfr`` take them, each
open in one phase of every frame in which the search gate is open, and three
small groups that load in the same phases join them. The gates are given
below, with the cycles of Section 6.1.

==================== ===== =========== =========================================
Gate                 Phase Cycles      Registers
==================== ===== =========== =========================================
``u_cg_operand``     0     ``4k + 39`` ``operand_i``, ``operand_q`` and
                                       ``excess_addr_q`` of ``u_search``,
                                       ``difference`` of ``u_slots``
``u_cg_partial``     1     ``4k + 40`` partial products of ``u_square_i`` and
                                       ``u_square_q``
``u_cg_square``      2     ``4k + 41`` products of ``u_square_i`` and
                                       ``u_square_q``, ``feedback_index``,
                                       ``apply_sample`` and ``apply_index`` of
                                       ``u_sweep``
``u_cg_power``       3     ``4k + 42`` ``power``, ``previous_power``,
                                       ``excess_power``
==================== ===== =========== =========================================

The four gates are enabled by a chain of registers. The enable of
``u_cg_operand`` runs on the free-running clock and is loaded with the next
state of frame phase 0 and of the search gate's enable together, so it is low
in every cycle of a core reset. The enables of ``u_cg_partial`` and
``u_cg_square`` run on the search clock, each taking the enable of the stage
before, and the early reset (``core_rst_next``) clears them, so they too are
low in every cycle of a core reset. The enable of ``u_cg_power`` runs on the
free-running clock and takes the square enable or the early reset. The power gate is therefore open in every cycle of a
core reset, and ``power``, ``previous_power`` and ``excess_power`` keep a
synchronous reset to zero, which gives ``P(-1) = 0`` of Section 4.7.

The frame phase of the search restarts with every reset. It locks to the
first composite strobe, in cycle 3, so its first phase 0 is cycle 7, which is
``4k + 39`` for ``k = -8``. The four gates open first in cycles 7, 8, 9 and
10 after a reset, and then in every frame in which the search gate is open,
the restart frame of Section 4.7 included. Each stage loads one cycle after
the stage before it within one frame, so the first load of the power group
after a reset is ``P(-8)``, squared from ``x(-8)``, and never a product left
from before the reset. The chain is low at the end of every frame, so all four
enables are low whenever the search clock stops. After a restart
``previous_power`` still holds the last power before the stop, and the peak
decision waits for two samples squared since the restart (Section 4.7).

The 53 flops that stay on the search clock load in other cycles or need a
reset: the slot state, the sweep sample and slot order, the two window
addresses and the peak decision.

At full load the change saves 1.57 mW of clock pins (operands 0.15, partial
products 0.45, products 0.29, power group 0.44, difference 0.09, sweep
indices 0.11, excess-gain address 0.04) and 0.58 mW of the search tree, which
draws 0.89 mW for 396 flops and of which 343 flops now run in a quarter of
the cycles. Four gates and four enable registers cost 0.05 mW, so the change
saves 2.09 mW. The search is stopped at idle and with two GMSK carriers, where
the change costs 0.02 mW.

13.4 Mixer lanes
----------------

The multiply gate of each lane (324 flops) is open in ``μ + 5`` and ``μ + 6``
of every step, but the partial products load only in ``μ + 5`` and the
products in ``μ + 6``. The result gate (68 flops) is open in ``μ + 7`` and
``μ + 8``, and the scaled sums load in the first of them and the saturated
lane outputs in the second. Each lane therefore gets one gate for each stage,
each enabled directly by a bit of the lane's valid pipeline, and the enable
registers of the two old gates go. The new gates are listed below.

==================== ========= =============================================
Gate                 Cycles    Registers
==================== ========= =============================================
``u_cg_partial``     ``μ + 5`` partial products of the four multipliers (196)
``u_cg_product``     ``μ + 6`` products of the four multipliers (128)
``u_cg_scaled``      ``μ + 7`` ``scaled_i``, ``scaled_q`` (36)
``u_cg_lane``        ``μ + 8`` ``lane_i``, ``lane_q`` (32)
==================== ========= =============================================

Each runs in 50% of cycles at full load and 25% with two GMSK carriers. A
step wastes one cycle of each stage at any load, so the clock pins save 1.19
mW in both lanes at full load and with two GMSK carriers alike (partial
products 0.60, products 0.39, scaled sums 0.11, lane outputs 0.10). The trees
save 0.42 mW at full load and 0.43 mW with two GMSK carriers, and the four
enable registers removed outweigh the four gates added by 0.01 mW. The change
saves 1.63 mW at full load, 1.64 mW with two GMSK carriers and 0.03 mW at
idle.

13.5 Carrier gain and shaper products
-------------------------------------

The gain multiplies the I and Q parts of a carrier in turn. Its multiply gate
(59 flops) is open in ``σ + 11`` to ``σ + 13``, while the partial products
load in ``σ + 11`` and ``σ + 12`` and the product in ``σ + 12`` and
``σ + 13``. It becomes ``u_gain.u_cg_partial`` (41 flops) and
``u_gain.u_cg_product`` (18 flops), each with its own enable register, and
each runs in 50% of cycles at full load and 25% with two GMSK carriers,
against 75% and 37.5%. The change saves 0.09 mW of clock pins and 0.03 mW of
tree at full load, 0.05 and 0.02 mW with two GMSK carriers, and the added
register costs 0.01 mW in every run. The net is 0.11 mW at full load and
0.05 mW with two GMSK carriers.

The EDGE products of the shaper work the same way. Their gate (405 flops) is
open in ``σ + 6`` to ``σ + 8`` of an EDGE carrier and becomes
``u_shaper.u_cg_partial`` (``σ + 6`` and ``σ + 7``, 245 flops) and
``u_shaper.u_cg_product`` (``σ + 7`` and ``σ + 8``, 160 flops). With three of
the four carriers on EDGE they run in 37.5% of cycles instead of 56.2%, which
saves 0.46 mW of clock pins and 0.19 mW of tree, 0.64 mW in all. With two GMSK
carriers and at idle no EDGE carrier runs, so the change only costs its
enable register and gate there (0.01 mW).

This last change raises the two-GMSK ratio by 0.9 points (Section 13.9). It
is taken because it is the largest saving left that changes neither the
clip-weight loop nor the schedule, and because the full-load target would
otherwise rest on the tree estimates. With half the estimated tree savings,
full load would be 33.9 mW without it, 0.1 mW from the target, and 33.4 mW
with it.

13.6 Register port
------------------

The read data of the core's access engine (``u_regport.u_access.read_data_q``,
32 flops) and the counter ``UNCLIPPED_PEAKS``
(``u_regport.u_control.unclipped_q``, 16 flops) run on the free-running clock
and took no new value in any r14 run, which cost 0.200 and 0.100 mW in every
run. Each gets a gate.

* ``u_regport.u_access.u_cg_read_data`` is open in ``a + 4`` of every access,
  when a completed access loads the data, and in every cycle in which the
  core's acknowledge is high, which includes the cycle in which the falling
  request clears the data. Its enable register takes the next state of the
  last access step or the acknowledge, so the gate follows the handshake
  alone, as the data register does (Section 9 of the interface
  specification), in reset too.
* ``u_regport.u_control.u_cg_count`` is open in every cycle of a core reset, in
  ``a + 2`` of every write to ``UNCLIPPED_PEAKS`` and in ``4n + 49`` for every
  peak ``n``, the cycle in which the event of a refused peak reaches the
  counter. Its enable register takes the peak flag of the search
  (``u_cfr.u_search``, high in ``4n + 48``) with the reset and the write
  decode.

The change saves 0.29 mW of clock pins in every run, less 0.02 mW for two
enable registers and two gates, so 0.27 mW at full load, at idle and with two
GMSK carriers. It gives the largest saving at idle, and the mixer change of
Section 13.4 the only other one. The four sticky
status bits stay on the free-running clock, because their events come from
four units.

13.7 Carrier sum and delay-line write data
------------------------------------------

The sum gate (``u_sum.u_cg_sum``, 38 flops of ``total_i`` and ``total_q``) is
open in every cycle of a frame of the sum, 100% of cycles at full load and
with two GMSK carriers. The total restarts at ``q = 3`` and changes only in
``μ + 9`` of a mixer step, when a lane presents a carrier (``q = 3`` for
carriers 0 and 1, ``q = 0`` for carriers 2 and 3). The gate is now enabled by
a new register that is high in those cycles of every frame of the sum and
during reset as before, while the old enable register keeps marking the frame
for the composite gate. It runs in 50% of cycles at full load and 25% with
two GMSK carriers. The change saves 0.12 mW of clock pins and 0.04 mW of tree
at full load, 0.17 and 0.06 mW with two GMSK carriers, less 0.01 mW for the
register, so 0.15 mW at full load and 0.23 mW with two GMSK carriers. Note
that with eight carriers a lane presents a carrier in every cycle and the
gate would save nothing.

The delay-line write data (``u_cfr.u_delay.wdata_q``, 32 flops) runs on the
base clock in every cycle in which the delay line runs, but loads only
``x(m)`` in cycle ``4m + 39`` and ``y(m)`` in cycle ``4m + 2W + 62`` for a
sample that a window touches (Section 4.9), in 30.9% of cycles at full load
and 24.9% with two GMSK carriers. A new gate ``u_cfr.u_delay.u_cg_write`` is
open in exactly those cycles. Its enable register runs on the free-running
clock, so that the gate opens in the first frame of a delay line that starts
again after idle. It takes the next state of frame phase 0 and of the base
gate's enable, or frame phase 2 with a write-back pending while the base gate
is open, and is low in every cycle of a core reset. The change saves 0.14 mW of clock pins and 0.07 mW of tree
at full load, 0.15 and 0.08 mW with two GMSK carriers, less 0.01 mW for the
register and gate, so 0.19 mW at full load and 0.21 mW with two GMSK
carriers.

No change alters what a reset clears (Section 2.2). The registers that move
behind a gate that is closed in reset carry no reset and are loaded before
their value is used. The power group keeps its reset behind a gate that is
open in every reset cycle (Section 13.3), and the sum and the counter keep
gates that are open in reset.

13.8 Timing and area
--------------------

No change adds logic in front of a multiplier or inside the two-cycle
multiply. Every new enable is a register, and all but four of them take
their inputs from registers of their own unit. The four paths below need
watching, and so does the clocking of the split multipliers.

* The enable of ``u_cfr.u_cg_operand`` has the cone of the search gate's own
  enable, which starts at the keyed flags of the symbol input at the west
  edge, plus one gate. The search enable crosses the die in the same way
  today.
* The enable of ``u_cfr.u_delay.u_cg_write`` has the cone of the base gate's
  enable, which starts at the same keyed flags and takes in the slot state
  and the count of the 63 frames of run-on.
* The enable of ``u_regport.u_control.u_cg_count`` takes the peak flag from
  the crest factor reduction to the register port through one OR gate. The
  event of a refused peak already makes the same journey from register to
  register.
* The enable of ``u_sum.u_cg_sum`` takes the last valid bit of both mixer
  lanes, which sit beside the carrier sum.
* The partial products and the product of one multiplier now sit behind
  different gates of one clock, so the path between them crosses gated
  branches, as the path from the operands to the partial products of every
  mixer lane already does. The clock tree balances these sinks like any
  others.

Removing the load conditions of the search registers shortens the paths into
``power``, ``previous_power`` and ``excess_power``, and about 170 load
multiplexers of the search registers can go. The new gates add 13 gate cells
(65 to 78). The new enable registers add 10 flops (four in the search, two in
the register port, and one more each in the sum, the delay line, the gain and
the shaper), and the mixers lose 4 (Section 13.4). Release 2.0 therefore has
5,190 design flops, of which 5,099 run on ``clk``. The gated share rises to
96.2% (Section 6.1).

13.9 Expected result
--------------------

The expected figures of release 2.0 are given below, the first three as
standard-cell power. They are estimates from the activity and layout of
release 1.2. Release 2.0 is judged by the power ratio run and by sign-off on
its own routed layout.

============================= =========== ======= =========== ===========
Figure                        Release 1.2 Change  Release 2.0 Target,
                                                  est.        at most
============================= =========== ======= =========== ===========
full load (mW)                37.77       -5.08   32.69       33.99
idle (mW)                     4.64        -0.24   4.40        4.64
two GMSK carriers (mW)        17.89       -2.37   15.52       17.89
idle against full load        12.28%              13.5%       15%
two GMSK against full load    47.37%              47.5%       50%
SRAMs at full load, est. (mW) 10.17       0       10.17       10.17
============================= =========== ======= =========== ===========

A saving at full load alone raises both ratios, so the two-GMSK ratio stays
within 50% only if the two-GMSK saving is at least half the full-load saving
less the margin of release 1.2, which is 0.5 x 37.77 - 17.89 = 1.00 mW. The
changes give 2.37 mW against 5.08 / 2 - 1.00 = 1.54 mW. Changes 1 and 7 act
at full load alone, and changes 2 to 5 save at partial load nearly as much as
at full load. The idle ratio rises to 13.5%, because full load falls much
further than idle.

No power run was made at the slow or fast corner for these changes. The
ratios at those corners are therefore estimated by scaling: each saving is
multiplied by the ratio of that corner's full load to the typical full load
of release 1.2, and taken off that corner's figures of release 1.2 (run r13,
integration notes Section 6). The estimates are given below.

======== ============ ========== ============ ==========
Corner   Idle, 1.2    Idle, 2.0  Two GMSK,    Two GMSK,
                      est.       1.2          2.0 est.
======== ============ ========== ============ ==========
slow     12.20%       13.4%      47.51%       47.6%
typical  12.28%       13.5%      47.37%       47.5%
fast     12.24%       13.4%      47.33%       47.4%
======== ============ ========== ============ ==========

The tree savings (1.33 mW at full load) are the least certain part. With half
of them, full load would be 33.35 mW and the two-GMSK ratio 47.4%, and
without them 34.02 mW, which misses the target. The flow steps of Section
13.10 are the reserve for that case.

13.10 Flow steps
----------------

Three steps of the flow are tried besides the RTL changes. Each is judged at
placement or after the clock tree by a power estimate with the activity of
the same three bench runs, before routing. A step is kept only if the
estimate falls and the placed timing of Section 9 still holds.

* The clock tree before the gates draws 2.10 mW in every run, 45% of idle and
  12% of the two-GMSK power. The routed netlist that r14 used has 113 buffers
  between ``clk`` and the gates, the free-running flops and the macros, 20 of
  them ``sg13g2_buf_16``, with 9 to 11 buffers from ``clk`` to a free-running
  flop and 3 to 9 to a gate. The free-running flops sit deepest because the
  tree pads them to the insertion delay of the gated branches. The step
  builds this part with fewer and smaller buffers, keeping the macro clock
  lead of Section 9. Change 3 also takes 48 flops off it. Judged after the
  clock tree.
* The trees after the gates draw 5.09 mW at full load, and 284 of the 1,079
  clock buffers drive at most four loads (r14). The step lets the tree
  builder fill its clusters up to the fanout limit of 8. Judged after the
  clock tree.
* Logic draws 9.71 mW and flop data 8.77 mW at full load. Once the placed
  timing is met, cells on paths with slack are sized down for power. Judged
  at placement, and again after the clock tree.

Run r16 judged the steps after the clock tree. A tree of x2 and x4 buffers
with an x8 root drew about 0.8 mW less at every load than the released
choice of cells, for about 0.4 ns more latency and 70 ps more spread, and it
is the tree of release 2.0. A tree of x2 buffers alone saved 0.6 mW more but
spread its arrivals over 0.6 to 0.7 ns, and sink clusters of at most 60 um
drew 0.6 mW more. Sizing for power after the tree resized about 1,000 cells
and saved under 0.1 mW, so it was not taken.

13.11 Changes not taken
-----------------------

The following register groups keep their clocks, for the reasons given.

* The window products and the scaler (``u_cfr.u_cg_window``, 213 flops, and
  ``u_cfr.u_scaler.u_cg_scale``, 162 flops) waste 0.36 and 0.14 mW of clock
  pins and tree at full load only. The feedback and apply reads interleave in
  every phase of the frame, and a gate for each stage would sit inside the
  fixed clip-weight loop.
* The window addresses ``fb_addr_q`` and ``apply_addr_q`` of the sweep (16
  flops, 0.09 mW) load in the cycle before each read, in any phase. A gate
  enable from a register would need the read decision a cycle earlier, inside
  the loop.
* The fill and tail counters of the delay line (12 flops, 0.07 mW) load on a
  reset, during the memory test and while the block is busy, in any cycle. A
  gate would need its own reset path and a flag that remembers a busy cycle.
* The free-running pipelines that make the gate enables (the shaper's stage
  flags, the mixers' valid bits and the gain's comb loads, 40 flops), the
  sticky status bits and the symbol pin register draw 0.31 mW in every run.
  They stay on the free-running clock because they produce the enables, the
  status events come from four units, and every input port is registered at
  the pin.

13.12 Measured result
---------------------

The routed release 2.0 of commit 47038b9 was measured by the power ratios at
every corner and by the power breakdown of run r14 at the typical corner (run
r16). The clock tree of Section 13.10 is built of x2 and x4 buffers with an
x8 root. The figures are standard-cell power.

============================= =========== =========== ===========
Figure                        Release 1.2 Release 2.0 Target,
                                                      at most
============================= =========== =========== ===========
full load (mW)                37.77       32.88       33.99
idle (mW)                     4.64        3.71        4.64
two GMSK carriers (mW)        17.89       15.21       17.89
idle against full load        12.28%      11.27%      15%
two GMSK against full load    47.37%      46.26%      50%
============================= =========== =========== ===========

At the slow corner the ratios are 11.17% and 46.39%, and at the fast corner
11.18% and 46.20%. Full load fell by 4.89 mW. The units that the changes touch
saved 3.20 mW in their flops and logic, against 5.08 mW expected for them
together with their part of the gated tree. The clock tree, which holds that
part and whose cells changed with Section 13.10, saved 1.80 mW against the
0.8 mW expected of the tree step alone (run r16). The ratios
fell rather than rose, because the smaller tree buffers save about 0.8 mW at
every load.
