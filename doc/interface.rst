.. ============================================================================
.. interface.rst  Ports, registers and request ordering
.. ============================================================================

=============================
Pollack-CFR interface
=============================

1. Ports
========

Every functional input is registered at the pin and every functional output
leaves from a register. The table below lists the ports by group.

============== ===== ====== ========== =========================================
Port           Dir   Width  Clock      Function
============== ===== ====== ========== =========================================
clk            in    1      -          core clock, 143 MHz
rst_n          in    1      clk        core reset, active low
sym_valid      in    1      clk        symbol strobe
sym_data       in    16     clk        symbol (Section 3.1 of the specification)
sym_frame      out   1      clk        high in shaper-frame cycle 0
iq_valid       out   1      clk        composite sample strobe, one cycle in 4
iq_data        out   32     clk        I in [31:16], Q in [15:0]
reg_clk        in    1      -          register-port clock, 50 MHz
reg_rst_n      in    1      reg_clk    register-port reset, active low
reg_req        in    1      reg_clk    four-phase request
reg_we         in    1      reg_clk    1 write, 0 read
reg_addr       in    14     reg_clk    word address
reg_wdata      in    32     reg_clk    write data
reg_ack        out   1      reg_clk    four-phase acknowledge
reg_rdata      out   32     reg_clk    read data, valid while reg_ack is high
bist_start     in    1      clk        memory test request, rising edge
bist_done      out   1      clk        memory test finished
bist_fail      out   1      clk        memory test found a fault
scan_en        in    1      -          scan enable (shift mode)
scan_in        in    8      -          scan chain inputs
scan_out       out   8      -          scan chain outputs
============== ===== ====== ========== =========================================

The scan ports are not registered. ``scan_out`` is tied low in the RTL and the
chains are stitched in the layout.

2. Symbol input and frame strobe
================================

``sym_frame`` is high in every cycle with ``f = 0`` once the core has left reset
(Section 2.1 of the specification) and low while it is in reset. A symbol for
carrier ``c`` must be presented, with ``sym_valid`` high, in the cycle
``4 * (c mod 4)`` cycles after a cycle in which ``sym_frame`` is high. The bus
has no back-pressure. Dropped symbols set status bits as listed in Section 3.2
of the specification.

3. Composite output
===================

``iq_valid`` is high for one cycle in every four. ``iq_data`` changes only in
cycles in which ``iq_valid`` is high, apart from its clearing by a core reset
(Section 9.1), and holds ``y(n)`` in the cycle ``4 * (n + 36) + D`` (Section 5
of the specification). Until the delay line has
been filled again after a reset or a memory test, and while the memory test
runs, ``iq_data`` is zero, whatever the delay line held before.

4. Register port protocol
=========================

The register port is a four-phase request and acknowledge on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` is high until
   ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

The request passes to ``clk`` through a two-flop synchronizer, and the
acknowledge comes back through another. ``reg_ack`` rises 9 to 11 ``reg_clk``
cycles after the cycle in which ``reg_req`` rises. The front end takes a request
only after the synchronized acknowledge has been low for four ``reg_clk``
cycles, so back-to-back accesses may wait up to three cycles more.

In the core, an access runs for five ``clk`` cycles from its first cycle ``a``
(the cycle in which the synchronized request starts it). The guards of Section
6 are judged in cycle ``a + 1``. A table is accessed in cycle ``a + 2``, and a
register write takes effect from cycle ``a + 3``. A read samples its register
in cycle ``a + 4``. An access that follows a completed read starts at least
20 ``clk`` cycles after the read's cycle ``a + 4``, because the read's
acknowledge has to cross to ``reg_clk`` and the next request back first.

The table below places cycle ``a`` and the acknowledge against the clock edges.
Rising edges of ``reg_clk`` are numbered from 1, the first edge that samples
``reg_req`` high, and rising edges of ``clk`` from 1, the first after
``reg_clk`` edge 3. A request raised at a falling edge of ``reg_clk`` has its
edge 3 50 ns later. The table holds for a request that the front end takes
at once. A request that waits for the quiet acknowledge is taken at a later
edge, and the rows from edge 2 on move by the same number of ``reg_clk`` cycles.

=========================================================== ======= ====
Event                                                       Clock   Edge
=========================================================== ======= ====
``reg_req`` registered at the pin                           reg_clk 1
request taken by the front end                              reg_clk 2
request level and holding registers launched to the core    reg_clk 3
request level in the first synchronizer flop                clk     1
synchronized request high                                   clk     2
cycle ``a`` begins                                          clk     3
core acknowledge and read data launched (end of ``a + 4``)  clk     8
core acknowledge in the first synchronizer flop             reg_clk 6
``reg_ack`` rises and ``reg_rdata`` is valid at the pins    reg_clk 9
=========================================================== ======= ====

Cycle ``a`` is thus the third ``clk`` cycle after the one in which ``reg_clk``
edge 3 falls. A testbench places edge 3 in the middle of cycle ``a - 3`` to
aim an access at cycle ``a``. The ``clk`` edge 8 falls 49 to 56 ns after
``reg_clk`` edge 3, before ``reg_clk`` edge 6 at 60 ns, so ``reg_ack`` rises
in the ninth ``reg_clk`` cycle after the one in which ``reg_req`` rises.

The clocks are asynchronous, so a ``clk`` edge that falls too close after
``reg_clk`` edge 3 can miss the request level. Cycle ``a`` then begins one cycle
later, at ``clk`` edge 4, and the later ``clk`` rows move with it. In the same
way, ``reg_ack`` rises one ``reg_clk`` edge later when the acknowledge reaches
the ``reg_clk`` side too close before an edge. Each crossing adds at most one
cycle, which gives the 9 to 11 cycles stated above.

5. Register map
===============

Addresses are word addresses. Registers are 32 bits. Unmapped addresses read as
zero and ignore writes, and registers of carriers that are not present behave
the same way. Bits that a register does not list read as zero. No register
has a read side effect.

======= ================= ====== ============ =============================================
Address Name              Access Reset        Contents
======= ================= ====== ============ =============================================
0x0000  ID                RO     0x50430404   fields below
0x0001  CONTROL           RW     0            bit 0 CLIP_ENABLE
0x0002  STATUS            RW1C   0            sticky events, see below
0x0003  STATE             RO     0            bits [7:0] carrier keyed, bit 8 window in flight
                                              (Section 6), bit 9 memory test running
0x0004  CFR_THRESHOLD     RW     0xFFFFFFFF   T, 32 bits unsigned
0x0005  CFR_SHIFT         RW     16           s in bits [4:0]
0x0006  WINDOW_LENGTH     RW     16           W in bits [6:0], even, 2 to 64
0x0007  WINDOW_BASE       RW     0            base row in bits [7:0]
0x0008  UNCLIPPED_PEAKS   RO/W   0            count in bits [15:0]; any write clears it
0x0010+ CARRIER_GAIN[c]   RW     0x7FFF       G in bits [15:0], c = 0 to 7
0x0018+ CARRIER_FREQ[c]   RW     0            F in bits [23:0], c = 0 to 7
======= ================= ====== ============ =============================================

The ``ID`` register identifies the block and its release. Its fields are
listed below, with the value of the build with ``CARRIERS = 4``, which reads
0x50430404 (0x50430408 with ``CARRIERS = 8``).

===== ========= ======= ===================================================
Bits  Field     Value   Meaning
===== ========= ======= ===================================================
31:16 DEVICE    0x5043  Pollack-CFR
15:8  REVISION  4       release, set in metal (table below)
7:4   -         0
3:0   CARRIERS  4       number of carriers present, 4 to 8
===== ========= ======= ===================================================

Software tells the releases apart by bits 15:8 alone. The reads of every
release with ``CARRIERS = 4`` are listed below.

======= ========== ==========================================================
Release ID         Revision field
======= ========== ==========================================================
1.0     0x50430004 constant in the logic
1.1     0x50430104 constant in the logic
1.2     0x50430204 tie cells, one tie-high and one tie-low for each bit
2.0     0x50430304 tie cells
2.1     0x50430404 tie cells
======= ========== ==========================================================

From release 1.2 each bit of the field is connected to one of its two tie
cells, so a later revision is made by a change of metal alone and leaves the
logic as it is. Releases 1.1, 1.2 and 2.0 behave alike apart from this field.
Release 2.1 differs from release 2.0 in two rules: ``CLIP_ENABLE`` is judged
once for each sample, in its peak decision (Section 7), and a memory-test
start is judged in one cycle, so that a refused start changes nothing but
``BIST_REFUSED`` (Section 8). The faults of releases 1.0 and 2.0 and their
workarounds are listed in the integration notes (Section 9).

The ``STATUS`` bits are listed below. Writing 1 to a sticky bit clears it. A
sticky bit is set from the cycle given in the table, counted from the cycle
``t`` in which the symbol is at the pins, the first cycle ``a`` of the refused
access (Section 4) or the first cycle ``a_b`` in which ``bist_start`` is high
at the pin.

===== ================= ====== ============ ===========================================
Bit   Name              Kind   Set from     Set by
===== ================= ====== ============ ===========================================
0     SYMBOL_DROPPED    sticky ``t + 3``    symbol off its slot, for an absent carrier,
                                            or during the memory test (Section 8)
1     OVERRUN           sticky ``t + 3``    second symbol within 528 cycles, or a new
                                            burst while the carrier is still keyed
2     ACCESS_REFUSED    sticky ``a + 3``    table, window length or window base access
                                            refused (Section 6)
3     BIST_REFUSED      sticky ``a_b + 4``  start of the memory test refused (Section 8)
4     BIST_DONE         RO     -            copy of ``bist_done``
5     BIST_FAIL         RO     -            copy of ``bist_fail``
15:8  BIST_FAIL_RAM     RO     -            one fail bit per macro, in the order of
                                            Section 6 of the specification (bit 8
                                            ``u_pulse_ram``)
===== ================= ====== ============ ===========================================

A write of 1 whose cycle ``a + 2`` is the cycle before a bit is set leaves the
bit set. For example, ``SYMBOL_DROPPED`` is set from cycle ``t + 3`` for a
symbol at the pins in cycle ``t``, so a clearing write whose cycle ``a + 2`` is
``t + 2`` leaves it set. ``BIST_DONE`` and ``BIST_FAIL`` change in the same
cycle as their pins. A peak ``n`` that is refused for want of a slot (Section
4.7 of the specification) is counted in ``UNCLIPPED_PEAKS`` from cycle
``4n + 50`` on the count of Section 2.1 of the specification, so a write of
``UNCLIPPED_PEAKS`` whose cycle ``a + 2`` is ``4n + 49`` leaves the count at 1.

6. Tables
=========

The tables are mapped as below. A table access is performed only while the
table's readers are idle, and is otherwise refused.

============= ============================ ================================ ===============================
Address       Table                        Data                             Allowed while
============= ============================ ================================ ===============================
0x1000-0x11FF pulse, row r = (a-0x1000)/2  even a: bits 31:0, odd: 63:32    no carrier keyed
0x1200-0x12FF phase-to-I/Q                 bits 31:0                        no carrier keyed
0x1300-0x13FF NCO, written to both copies  bits 31:0, read from copy A      no carrier keyed
0x1400-0x14FF excess gain                  bits 15:0                        clipping disabled, no window in flight
0x1500-0x15FF window, written to both      bits 15:0, read from apply copy  clipping disabled, no window in flight
============= ============================ ================================ ===============================

``WINDOW_LENGTH`` and ``WINDOW_BASE`` have the window table's guard, for reads
and writes. A write of ``WINDOW_LENGTH`` whose whole 32-bit value is odd or
outside 2 to 64 is refused too. A write of ``WINDOW_LENGTH`` with carriers
keyed is performed when the guard allows it, and leaves the output unchanged
(Section 4.9 of the specification). For an accepted memory test, every table
access whose cycle ``a + 2`` falls in ``a_b + 3`` to ``a_b + 2,567`` is refused,
where ``a_b`` is the first cycle of ``bist_start`` high at the pin (Section 8).
``WINDOW_LENGTH`` and ``WINDOW_BASE`` are registers, so the memory test does
not refuse them. The readers' guard is judged in cycle ``a + 1`` of the access
(Section 4), and the memory-test condition in cycle ``a + 2``, in which the
access reaches the table. A refused access is acknowledged, changes
nothing, reads as zero and sets ``ACCESS_REFUSED``. A write returns zero on
``reg_rdata``.

A window is in flight, and ``STATE`` bit 8 is high, while any window slot is
held and after that until the last sample that a window touched has been
written back to the delay line (Section 4.9 of the specification). The
write-back address depends on ``WINDOW_LENGTH``, so the guard stays closed
until it has been taken. The table below gives the end of the last window,
counted from cycle ``F``, the first cycle in which no slot is held. For the
last sample ``m`` that a window touches, ``F = 4m + 2W + 56`` on the count of
Section 2.1 of the specification.

=============== ============================================================
Cycle           Event
=============== ============================================================
F - 5 to F - 2  apply-side window reads for sample ``m``, the last tap among them
F - 1           the last held slot is freed at the end of the cycle
F + 1           apply read of ``x(m)`` from the delay line
F + 6           write-back address taken from ``WINDOW_LENGTH``
F + 7           write-back of ``y(m)``, and the first cycle with ``STATE`` bit 8 low
=============== ============================================================

An access to the excess-gain or window table, ``WINDOW_LENGTH`` or
``WINDOW_BASE`` whose cycle ``a + 1`` falls in ``F + 6`` or earlier is refused.
From ``F + 7`` on it is allowed, if clipping is disabled. A read of ``STATE``
whose cycle ``a + 4`` falls in ``F + 6`` or earlier returns bit 8 high. Release
1.0 cleared the flag in cycle ``F`` already (integration notes, Section 9).

7. Ordering where requests meet
===============================

The outcome where two requests meet on one register, table or resource is
given below. Here ``a_b`` is the first cycle in which ``bist_start`` is high at
the pin (Section 8).

============================================== ===========================================================
Case                                           Outcome
============================================== ===========================================================
table access while its readers run             refused (Section 6)
crest factor table, WINDOW_LENGTH or           refused with its cycle ``a + 1`` up to ``F + 6``, allowed
WINDOW_BASE access as the last window ends     from ``F + 7`` (Section 6)
NCO table access with its cycle ``a + 1`` in   performed; its macro access in cycle ``a + 2`` meets the
the first cycle in which no carrier is keyed,  mixer's last NCO read of that carrier in the same macro,
after carrier 0 or 1 was the last keyed        and the table port wins. The output is unchanged, because
                                               the CIC sample of that mixer step is zero (Section 6.1 of
                                               the specification)
symbol and register write in the same cycle    independent; the symbol is handled, the write performed
gain or frequency write while carrier keyed    takes effect from the next sample the carrier computes
                                               after the core performs the write; software avoids it
                                               where exact samples matter
CLIP_ENABLE write during traffic               each sample is judged with the value of its peak decision,
                                               from the sample given below; windows in flight finish
CFR_THRESHOLD or CFR_SHIFT write while         takes effect from the sample given below. The compare and
clipping runs                                  the excess-gain index of one sample use the same threshold
WINDOW_LENGTH write while carriers are keyed,  performed; the output is unchanged, because the delay
clipping is disabled and no window is in       line keeps every sample in one word
flight
write of 1 to a STATUS bit with its cycle      the bit stays set (the new event wins)
``a + 2`` one cycle before the bit is set
again (Section 5)
write to UNCLIPPED_PEAKS with its cycle        the count becomes 1 (the new event wins)
``a + 2`` in ``4n + 49`` of a refused peak
``n`` (Section 5)
bist_start while, in cycle ``a_b + 2``, a      refused, BIST_REFUSED set from ``a_b + 4``, nothing else
carrier is keyed, clipping is enabled, a       changes (Section 8)
window is in flight or the test runs
symbol in its slot and bist_start, with no     a symbol at the pins in ``a_b + 1`` or earlier is accepted
other traffic                                  and the test refused with BIST_REFUSED. A symbol in
                                               ``a_b + 2`` or later is dropped with SYMBOL_DROPPED and the
                                               test runs
CONTROL write and bist_start, with no other    a write that sets CLIP_ENABLE with its cycle ``a + 3`` in
traffic                                        ``a_b + 2`` or earlier refuses the test. A write with its
                                               cycle ``a + 3`` in ``a_b + 3`` or later does not stop it
table access during the memory test            refused with its cycle ``a + 2`` in ``a_b + 3`` to
                                               ``a_b + 2,567`` of an accepted test (Section 6)
symbol during the memory test                  dropped, SYMBOL_DROPPED set, for a symbol at the pins in
                                               ``a_b + 2`` to ``a_b + 2,566`` of an accepted test
============================================== ===========================================================

A register write reaches the core in its cycle ``c = a + 3`` (Section 4).
``CLIP_ENABLE`` is judged once for each sample ``n``, in its peak decision in
cycle ``4n + 47`` on the count of Section 2.1 of the specification. The
feedback-window reads of a sample follow the held slots alone, and its
candidate test (cycle ``4n + 43``) and excess-gain read (cycle ``4n + 44``) run
whenever the search clock runs, whatever ``CLIP_ENABLE`` is. During traffic
the search clock runs while clipping is enabled or a window slot is held. Its
gate takes both from frame phase 3, the cycles ``4m + 42``, and changes in the
next cycle (Section 4.7 of the specification). ``CFR_THRESHOLD`` enters the
registered ``P(n) - T`` in cycle ``4n + 42``, and both the compare ``P(n) > T``
and the excess-gain index of sample ``n`` are taken from that register.
``CFR_SHIFT`` enters the index in cycle ``4n + 43``. The first sample that a
write affects is given below.

=============================== ==============================================================
Write, state of the search      First sample affected
=============================== ==============================================================
``CLIP_ENABLE`` = 0             the first ``n`` with ``4n + 47 >= c`` has its weight forced to
                                zero. Windows in flight finish
``CLIP_ENABLE`` = 1, search     the first ``n`` with ``4n + 47 >= c`` is the first sample
clock running in cycle ``c``    judged
(a slot is held)
``CLIP_ENABLE`` = 1, search     the search clock restarts in cycle ``4m + 43`` for the first
clock stopped in cycle ``c``    ``m`` with ``4m + 42 >= c``. Samples ``m`` and ``m + 1`` are
(no slot held)                  not judged, because the search has not squared both
                                ``x(n - 1)`` and ``x(n)`` for them, and ``m + 2`` is the
                                first sample judged
``CFR_THRESHOLD``               the first ``n`` with ``4n + 42 >= c``
``CFR_SHIFT``                   the first ``n`` with ``4n + 43 >= c``
=============================== ==============================================================

8. Memory test
==============

A rising edge of ``bist_start`` starts a March C- test of all eight macros
through their BIST ports. Let ``a_b`` be the first cycle in which ``bist_start``
is high at the pin. The start is judged once, in cycle ``a_b + 2``, and it is
accepted if in that cycle:

* no carrier is keyed, and no symbol at the pins in cycle ``a_b`` or
  ``a_b + 1`` has been accepted (such a symbol does not yet count as keyed),
* clipping is disabled,
* no window is in flight, and the decision of cycle ``a_b + 1`` found no peak
  (Section 4.8 of the specification),
* no test runs.

The conditions are not judged again, so a ``CONTROL`` write that takes effect
in cycle ``a_b + 3`` or later does not stop an accepted test. A refused start
changes nothing but ``BIST_REFUSED``, which is set from cycle ``a_b + 4``.

An accepted test clears ``bist_done``, ``bist_fail`` and ``BIST_FAIL_RAM``, so
``bist_done`` and ``bist_fail`` are low at the pins from cycle ``a_b + 5``. The
test runs, and ``STATE`` bit 9 is high, from cycle ``a_b + 3`` to
``a_b + 2,567``. It drops every symbol at the pins in cycles ``a_b + 2`` to
``a_b + 2,566`` and sets ``SYMBOL_DROPPED`` for it, and it refuses every table
access whose cycle ``a + 2`` falls in ``a_b + 3`` to ``a_b + 2,567`` (Section 6).
The frame counters keep running. The macros' BIST enable is high from cycle
``a_b + 5`` to ``a_b + 2,566``, and both the functional and the BIST memory
enables are low in the cycle before and the cycle after each change of it.
``bist_done`` is high at the pin from cycle ``a_b + 2,568`` and stays high
until the next accepted start, and ``bist_fail`` is high if any read
miscompared. The test leaves every macro all zero.

A ``bist_start`` that is high at the pin in cycle ``s + 2`` of a core reset
(Section 9.1) is not taken as a rising edge, whenever it rose.

8.1 Test sequence
-----------------

The test runs the six March C- elements below on all eight macros together,
with one access per cycle through the BIST port. A write sets every bit of the
word to the same value, all ones or all zeros, and every macro receives the
same write in the same cycle. In an element with two operations, each word is
read in one cycle and written in the next before the element moves to the next
word. A write is presented at the macro pins in the cycle given and stored at
the clock edge that ends it. The table gives, for each element, the cycle of the
write of word ``w`` (0 to 255) counted from cycle ``a_b``, and the cycles of its
first and last write.

======= ========= ========== ======= ===================== ====================== ======================
Element Direction Operations Written Write of word w       First write            Last write
======= ========= ========== ======= ===================== ====================== ======================
0       up        w0         zeros   ``a_b + 6 + w``       a_b + 6 (word 0)       a_b + 261 (word 255)
1       up        r0, w1     ones    ``a_b + 263 + 2w``    a_b + 263 (word 0)     a_b + 773 (word 255)
2       up        r1, w0     zeros   ``a_b + 775 + 2w``    a_b + 775 (word 0)     a_b + 1,285 (word 255)
3       down      r0, w1     ones    ``a_b + 1,797 - 2w``  a_b + 1,287 (word 255) a_b + 1,797 (word 0)
4       down      r1, w0     zeros   ``a_b + 2,309 - 2w``  a_b + 1,799 (word 255) a_b + 2,309 (word 0)
5       up        r0         -       -                     -                      -
======= ========= ========== ======= ===================== ====================== ======================

Element 5 only reads, word ``w`` in cycle ``a_b + 2,310 + w``, so the last
write of the test is that of word 0 in element 4.

8.2 Core reset during the test
------------------------------

A core reset stops the test. Let cycle ``r`` be the first cycle in which
``rst_n`` is low at the pin, so that the rising edge of ``clk`` that ends cycle
``r`` is the first to sample it low (the convention of Section 2.1 of the
specification). Every write of the test in cycle ``r + 2`` or earlier is
performed, and none after it. The length of the reset does not matter. A reset
first low in cycle ``a_b`` to ``a_b + 3`` leaves the tables as they were, and
one first low in cycle ``a_b + 2,307`` or later finds every write done.

Every word then keeps the value of its last write. Word ``w`` holds the data of
the last element whose write of ``w`` falls in cycle ``r + 2`` or earlier, and
its content from before the test if no element wrote it. For example, a reset
first low in cycle ``a_b + 601`` leaves words 0 to 170 all ones (element 1) and
words 171 to 255 all zeros (element 0). Software reloads the tables after such
a reset.

The register port reads the tables as Section 6 describes. The NCO table is read
from copy A (``u_nco_ram_a``) and the window table from the apply copy
(``u_window_apply_ram``). Both copies of each table receive the same test
writes, so they hold the same contents if they did before. A word that the
test wrote reads as 0xFFFFFFFF or 0x00000000 at both addresses of a pulse row
and in the phase-to-I/Q and NCO tables, and as 0x0000FFFF or 0x00000000 in
the excess-gain and window tables.

9. Resets
=========

Each reset passes through a pin register and further register stages before
it acts, so the outputs keep their normal behaviour for a few cycles after the
reset pin falls, and the block leaves reset a few cycles after it rises.

9.1 Core reset alone
--------------------

Let cycle ``r`` be the first cycle in which ``rst_n`` is low at the pin and
cycle ``s`` the first in which it is high again, so that the rising edges of
``clk`` that end them are the first to sample each level. The core registers
are held in reset from cycle ``r + 3`` to ``s + 2`` (Section 2.1 of the
specification), and cycle ``s + 4`` is cycle 0, the first with ``f = 0``. The
outputs follow the table below. An output may still change as in normal
operation up to the cycle in the second column.

============== ============ ================= ===========================================
Output         Normal up to Reset value from  After the reset
============== ============ ================= ===========================================
sym_frame      r + 2        r + 3, low        high first in cycle 0
iq_valid       r + 3        r + 4, low        high first in cycle 13
iq_data        r + 3        r + 4, zero       zero until the delay line is filled (Section 3)
bist_done      r + 3        r + 4, low        low until a test completes
bist_fail      r + 3        r + 4, low        low until a test completes
reg_ack        not affected
reg_rdata      not affected
============== ============ ================= ===========================================

``iq_data`` turns to zero in cycle ``r + 4`` although ``iq_valid`` is low then.
A symbol is treated according to the cycle in which it is at the pins, as
listed below.

===================== ===========================================================
Symbol in cycle       Outcome
===================== ===========================================================
up to r + 1           accepted if it is in its slot, then cleared by the reset
                      with the rest of the core, so it reaches no output and
                      leaves no status bit
r + 2 to s + 2        ignored, no status bit
s + 3                 dropped as off its slot, ``SYMBOL_DROPPED`` set
s + 4 (cycle 0) on    normal slot rules (Section 2)
===================== ===========================================================

While the core is in reset no new register access starts. A request that is
waiting is performed after the core leaves reset, in cycle 0 at the earliest.
An access whose cycle ``a + 4`` falls in ``r + 3`` or earlier completes and is
acknowledged, and a register that it wrote returns to its reset value. An
access whose cycle ``a + 4`` falls in ``r + 4`` or later is performed again
after the reset, which does no harm because no register has a read side
effect. The core's acknowledge and read data follow the handshake alone, so a
read acknowledged just before a core reset still returns its own data. After
the reset, all registers hold their reset values and software reprograms
them. The tables keep their contents.

9.2 Register-port reset alone
-----------------------------

Let cycle ``r`` be the first ``reg_clk`` cycle in which ``reg_rst_n`` is low at
the pin and ``s`` the first in which it is high again. ``reg_rst_n`` is held low
for at least three ``reg_clk`` cycles. The front end is held in reset from
``r + 2`` to ``s + 1``. ``reg_ack`` may still be high up to cycle ``r + 2`` and
is low from ``r + 3``. ``reg_rdata`` is not cleared. It can take the data of the
interrupted access (zero for a write) in cycle ``r + 3``, and keeps its value
from then on until the next acknowledge. A request that the reset cut is
followed by a new one in cycle ``r + 3`` or later, because ``reg_ack`` can
still rise up to cycle ``r + 2`` with the acknowledge of the interrupted
access.

After the reset, the front end takes a new request only once the synchronized
core acknowledge has been low for four ``reg_clk`` cycles, in cycle ``s + 6`` at
the earliest, so that a late acknowledge of the interrupted access from the
core side is never taken as the answer to a new request. The same wait applies
before every request. An interrupted write is performed once or not at all.
The core and its outputs are not affected.

9.3 First access after a reset
------------------------------

After a register-port reset of three cycles or more, a request raised in cycle
``s`` or later is taken once the condition of Section 9.2 holds and completes
normally. A request raised in the first cycle after the core leaves reset
completes normally. A symbol presented in its slot in the first frame after
reset is accepted.
