.. ============================================================================
.. r13_spares_draft.rst  Spare checks by connection, straps and clock leaves
.. ============================================================================

r13 Spare checks on release 1.2 (draft)
=======================================

The checks of the spare cells are now made sound on the routed release 1.2,
which stays as released. The layout was rebuilt from scratch with ``make
eco2-layout`` on four threads (releases 1.0, 1.1 and 1.2 in 3 minutes), and its
routed DEF equals the digest of the release (c38f5292). No cell, wire or
layout script changed. Scripts, configuration, broken inputs and documents
did.

Cause and fix
-------------

Release 1.2 recognised a spare flop by its name. The frozen table excepted
``spare_c*_dfrbp_1_*`` from the clock-tree comparison, the hand-off SDC check
allowed those names to be unclocked, and the clock report counted every
``spare_*`` flop as an unused spare, so a spare flop on a clock leaf passed
all three unseen (design review R29). The inventory now finds each spare's
state from the DEF's nets. A spare is unused while every input is on a tie net
of its own cluster (a flop's reset may take the tie-high cell) and every
output is open. Any other spare is used, is listed with its connections and
must drive a net, and a used spare flop must be clocked and out of reset. The
frozen exception is now the list of the 120 tied spare flops, which
``scripts/spare_frozen.py`` writes from the inventory into
``signoff/spare_flops.toml``. The configuration includes that file, and
``make eco2-spares`` fails when the list differs from the inventory's tied
flops. The clock report and the hand-off SDC check classify a flop by the net
on its clock pin: a tie cell's net marks an unused spare, and every other flop
is a design flop, whatever its name.

The cluster table gave the nearest net of any clock with fewer than eight
loads, measured to its driver (R31). It now traces each clock from its port
and gives, for every cluster, the nearest leaf with room of ``clk``, the
nearest free-running leaf of ``clk`` and the nearest leaf of ``reg_clk``,
each with its driver and clock gate, measured to the leaf's nearest sink.
Integration notes 10.6 state the re-check that a new clock load needs and the
longest wire for it, reasoned from wire delay.

Nothing measured the revision straps (R33). The inventory now gives each
pair's separation, each strap's distance to its multiplexer input and the
route of each bit's net, against a side-by-side limit of 6.2 um derived in
specification Section 12.3. Integration notes 10.5 said that the LEF stays as
it is after a metal-only change (R30). They now list the LEF rebuilt, compared
with the last release and reissued on any change.

Spare inventory
---------------

On the routed release 1.2 the inventory gave the following (``make
eco2-spares``)::

    clock leaves of clk with room, nearest: 444, farthest nearest sink from a cluster centre: 233.5 um
    clock leaves of clk with room, free-running: 9, farthest nearest sink from a cluster centre: 967.8 um
    clock leaves of reg_clk with room, nearest: 5, farthest nearest sink from a cluster centre: 2054.2 um
    ID bit   pair um  high um   low um  in use  change um  routed um
    8            3.7     76.9     80.6     low        3.7  Metal2 24.4, Metal3 15.3, Metal4 41.2
    9            7.3     60.0     56.0    high        7.3  Metal2 6.3, Metal3 19.2, Metal4 34.9
    ID bit 9: the pair is not side by side (7.3 um), as recorded
    ...
    13          17.1     35.6     49.4     low       17.1  Metal2 4.8, Metal3 17.7, Metal4 26.9
    ID bit 13: the pair is not side by side (17.1 um), as recorded
    ...
    spare cells: 960 (2.01% of 47667 logic cells), unused: 960, used: 0, tie cells: 240
    tied spare flops: 120
    largest cluster radius: 54.7 um
    worst reach: 145.9 um, from rebuffer4536 to cluster c20 (limit 150 um)
    PASS  every unused spare tied in its own cluster, every used one driving a net, every logic cell within 150 um of a complete cluster
    PASS  the frozen exception of signoff/pollack_cfr.toml is exactly the 120 tied spare flops

Every one of the 960 spares is tied in its own cluster, and every spare flop
has clock and data on tie-low nets and its reset on a tie-low net. Only the
strap pair of ``ID`` bit 8 stands side by side. The legalizer spread the
sixteen straps, which the ECO had set on one point, so the pairs of bits 9 to
15 stand 7.3 to 17.1 um apart and every strap stands 21 to 81 um from its
multiplexer input. The pairs of bits 9 to 15 are recorded as apart in
``mk/eco2.mk`` and in specification Section 12.3, to be placed side by side by
the next release that may change base layers.

The clock leaves of the cluster table are summarized below (figures of
``spare_clusters.tsv``).

=================== ====== ======= ======= ======== ================== ===================
Leaf kind           Leaves Nearest Median  Farthest Drivers of the     Nearest leaf behind
                    with   (um)    (um)    (um)     nearest leaves     a clock gate
                    room
=================== ====== ======= ======= ======== ================== ===================
``clk``, nearest    444    4.6     28.4    233.5    x1 4, x2 16, x4    54 of 60
                                                    25, x8 8, x16 6,
                                                    gate 1
``clk``, free       9      8.8     197.2   967.8    x1 5, x4 19, x8    none
                                                    17, x16 19
``reg_clk``         5      15.8    826.2   2,054.2  x8 58, x16 2       48 of 60
=================== ====== ======= ======= ======== ================== ===================

The 208.5 um of run r12 was the distance to the driver of a net of either
clock. With the drive resistance of each leaf's driver at the fast corner, the
nearest ``clk`` leaf of every cluster but ``c04`` takes a spare flop within
the 30 ps rule of integration notes 10.6 (``c04``: 233.5 um on a x2 buffer,
about 33 ps).

Clock report, hand-off check and frozen table
---------------------------------------------

The clock report on the routed release 1.2 is unchanged in its figures at
both corners (``make clock-report`` on the 1.2 results, slow corner shown),
and still fails when 100% is asked for::

    clock gating: 4945 of 5184 design flops behind a clock gate (95.4%), 0 behind other logic
    clock gating: 4945 of 5304 flops with 120 tied flops counted as ungated (93.2%)
    spare flops clocked, counted as design flops: 0
    CLOCK REPORT PASS  95.4% of design flops and 93.2% of all flops gated

The hand-off SDC session of the functional mode at the slow corner on the
views of release 1.2 gave::

    PASS check_setup: clean, 120 flops unclocked with their clock pin tied
    SLACK setup 0.448579 hold 0.264218

``signoff run signoff/pollack_cfr.toml --only frozen`` with the list included
from ``signoff/spare_flops.toml`` (``signoff validate`` read the configuration
first) gave::

    PASS  frozen       7 of 7 items passed, 95 s
            note: clock_tree: frozen.except allows 120 changes

Before and after
----------------

The table below compares how release 1.2 was judged in r12 and now.

============================== ================================ ================================
Item                           r12                              r13
============================== ================================ ================================
Spare recognised by            name ``spare_cNN_TYPE_L``        connections of its pins
Used spares                    not seen                         listed, must drive a net
Frozen exception               ``spare_c*_dfrbp_1_*``           120 names, held to the inventory
Unclocked flop allowed         by name                          clock pin on a tie net
Clock report, unused flop      any ``spare_*`` flop             clock pin on a tie net
Nearest clock leaf             208.5 um, either clock, to the   ``clk`` 233.5 um, free-running
                               driver                           ``clk`` 967.8 um, ``reg_clk``
                                                                2,054.2 um, to the nearest sink
Strap pairs side by side       stated for every pair            measured: bit 8 only (3.7 um)
============================== ================================ ================================

Broken inputs
-------------

Each new check was seen to fail once on a copy of a real input (``make
eco2-bad-cases``, which CI runs, and ``make eco2-handoff-bad``)::

    PASS  spare_clocked_bad                 15 s  fails as expected (exit 1): FAIL  used spare spare_c01_dfrbp_1_a drives nothing: CLK=clknet_leaf_13__00293_
    PASS  strap_apart_bad                    7 s  fails as expected (exit 1): FAIL  ID bit 8: the pair is 22.9 um apart, side by side is at most 6.2 um
    PASS  spare_list_bad                     0 s  fails as expected (exit 1): FAIL  the frozen exception of signoff/pollack_cfr.toml differs from the inventory's 119 tied spare flops (1 not tied, 0 not excepted)
    spare flops clocked, counted as design flops: 1: spare_c01_dfrbp_1_a (clknet_leaf_13__00293_, gated)
    PASS  spare_clocked_bad: the clock report counts the clocked spare flop as a design flop
    FAIL check_setup: unclocked, not tied: spare_c01_dfrbp_1_a/CLK, 119 flops unclocked with their clock pin tied
    PASS  handoff_unclocked_bad: the hand-off SDC check fails on an unclocked flop whose clock pin is not tied

In ``spare_clocked_bad`` the clock pin of ``spare_c01_dfrbp_1_a`` moves from
its tie-low net to ``clknet_leaf_13__00293_``, the ``clk`` leaf nearest its
cluster. The inventory also printed ``used spare flop spare_c01_dfrbp_1_a is
held in reset by the tie-low net`` and counted 119 tied spare flops, and the
clock report counted 5,185 design flops (4,946 gated) and 119 tied flops. The
old exception was also seen to fail the new list check: on the configuration
of r12, ``scripts/spare_frozen.py`` reported the wildcard as not a tied spare
flop and all 120 flops as not excepted. The clock report's earlier broken
input (400 tied flops planted) now fails with ``86.7% of all flops gated with
520 tied flops`` on the routed release 1.2. The earlier cases of the
inventory (``tests/cases/spares_bad``) gained the tie nets that the state
check needs and fail as before.

Revision 3
----------

Revision 3 (``ID`` 0x50430304) changes ``ID`` bit 8 alone, from ``u_low_0``
to ``u_high_0``. Bit 9 stays on ``u_high_1``. The two cells of bit 8 abut in
one row. From the routed DEF the bit's net reaches ``u_low_0`` through Metal3
and a Metal2 drop, and Metal3 passes over the output pin of ``u_high_0``. The
change cuts the Via1 on ``u_low_0`` and adds a Via1 on ``u_high_0``, 2.9 um
of Metal2 on a free track and a Via2 onto the net's Metal3. Integration notes
10.4 promised a wire of a few microns in Metal1 and Metal2 for every bit and
pairs side by side. That is wrong in two ways: seven of the eight pairs are
not side by side, and even for bit 8 the change touches Via1, Metal2 and
Via2, not Metal1. 10.4 now says so, gives the wires of revision 3, and names
what follows the change (the net keeps its name, the RTL parameter, the bench
and four-state revision). The wires were worked out from the DEF and were not
routed or checked by the router or the DRC deck.

Failed on the way and not checked
---------------------------------

* A first limit of 5.7 um (one cell width and one row height) was too tight
  for two tie cells stacked in rows of opposite orientation, whose pins can be
  4.16 um apart across the rows. The limit is now 6.2 um. The figures and the
  pairs recorded as apart did not change.
* The longest wire for a new clock load (integration notes 10.6) rests on the
  kit's clock wire figures and the delay tables' slopes. No spare flop was
  connected and timed.
* The hand-off SDC session was run for the functional mode at the slow corner
  only. ``make eco2-views``, ``make eco2-gatelevel``, ``make signoff`` and CI
  were not run on these commits, and the frozen check was the only sign-off
  check run.
* A change of revision was not routed, and no release 1.3 was built.
