.. ============================================================================
.. r09_closure.rst  Sign-off inside the frozen outline, worst paths
.. ============================================================================

r09 Sign-off inside the frozen outline
======================================

The sign-off limits now hold the outline that was frozen at RTL freeze, as
goals on the die area (1,887,460 to 1,887,480 um2), width (1,942.91 to
1,942.93 um) and height (971.45 to 971.47 um), which entered the limits file
in ``signoff/`` at 48292c5. The layout of e3e07e6 was rebuilt from
committed files (``make finish views picture``, eight threads). Its routed
picture came out byte for byte as committed, and the whole sign-off passed
(eight threads, 14 minutes, run ``so_r09``)::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pollack_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

No figure moved against ``runs/signoff.csv``, so the run did not record.

Worst paths
-----------

The excerpts below are from the sign-off's own reports of that run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, which list five paths a
group). The reg_clk to clk bound has no path among them, and its worst path
comes from a timing session of the project's own on the same database,
parasitics and effective constraints. Each path is followed by what limits it
and what would be tried first if the clock period were cut by 10%
(6.29 ns, which takes 0.70 ns from every ``clk`` setup path).

Five worst setup paths, ``func``, slow corner (group ``clk``)::

    0.3885 u_carrier[1].u_channel.input_step_q   -> u_carrier[1].u_channel.integral3_back[19]
    0.4034 u_mixer_a.sample_q_operand[0]          -> u_mixer_a.u_multiplier_qc.partial_low[22]
    0.4147 u_shaper.taps[41]                      -> u_shaper.edge_product[2].u_multiplier.partial_high[22]
    0.4232 u_cfr.u_scaler.scale[3]                -> u_cfr.u_scaler.u_scale_i.partial_low[23]
    0.4233 u_cfr.u_scaler.scale[3]                -> u_cfr.u_scaler.u_scale_i.partial_low[24]

The first path in full, shortened in the middle::

     4   60.6121    0.2198    0.5281    2.1583 ^ u_carrier[1].u_channel.input_step_q$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    5.5625    0.1022    0.1520    2.3102 v _39245_/Y (sg13g2_nand2_1)
     ...                                          (17 sg13g2_a21oi_1 in a row)
     1    3.0389    0.0652    0.0759    7.6235 v _58081_/Y (sg13g2_o21ai_1)
                                        7.6236   data arrival time
     ...
                    0.0817    0.0012    8.4853 ^ u_carrier[1].u_channel.integral3_back[19]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                             -0.2100    8.2753   clock uncertainty
                              0.0732    8.3485   clock reconvergence pessimism
                             -0.3364    8.0121   library setup time
                                        0.3885   slack (MET)

The table splits each of the five into its parts. Launch and capture are the
clock arrivals at the two registers (the capture less one period), and the
data path is the clock-to-output and logic delay from the launch register.

====== =================================== ====== ======= ===== ====== ================
Slack  Path                                Launch Capture Cells Data   Skew cost (CRPR)
====== =================================== ====== ======= ===== ====== ================
0.3885 CIC third integrator, 4-operand add 1.630  1.492   33    5.993  0.065 (0.073)
0.4034 mixer A operand into multiplier     1.819  1.547   37    5.826  0.216 (0.056)
0.4147 shaper tap into EDGE multiplier     1.681  1.486   29    5.914  0.122 (0.073)
0.4232 window apply scale into multiplier  1.618  1.493   34    6.007  0.000 (0.126)
0.4233 the same, next bit                  1.618  1.493   34    6.007  0.000 (0.126)
====== =================================== ====== ======= ===== ====== ================

All five are set by cell delay: 29 to 37 cells of 0.15 to 0.23 ns each, with
loads of 3 to 23 fF, so no wire on them is long. The first is the third CIC
integrator, which adds four 20-bit operands in one cycle (a ripple of 17
``a21oi`` cells). The other four are the first cycle of a two-cycle 16 x 16
multiply (partial products of the low or high half of one operand). None is
an SRAM access: in the project's own session the worst SRAM read (delay line
``A_DOUT[2]`` to its register, 5.48 ns access) has +1.245 ns and the worst
SRAM input (``A_WEN`` of the apply window) +1.853 ns.
With a 10% shorter period these paths would miss by about 0.3 ns. The CIC
integrator would first be split so that the two older operands are added a
cycle earlier and only a three-operand add remains, or mapped to a carry-save
tree. The multipliers would move their internal register so that the first
cycle holds fewer partial-product rows. The mixer A operand registers would
also be given a shorter gated branch (see the skew below), which alone is
worth 0.2 ns on the second path.

Worst hold, ``func``, fast corner::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_shaper.edge_product[0].u_multiplier.partial_low[19]$_DFF_P_
                    0.0286    0.0044    0.6285 ^ u_regport.u_access.addr_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    0.6285 v input external delay
     1   21.0975    0.0502    0.0632    0.6935 v scan_in_buffer_0/X (sg13g2_buf_1)
                    0.0505    0.0027    0.6962 v u_shaper.edge_product[0].u_multiplier.partial_low[19]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                    0.0319    0.0016    0.6783 ^ u_shaper.edge_product[0].u_multiplier.partial_low[19]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    0.7283   clock uncertainty
                             -0.0969    0.6314   library hold time
                                        0.0648   slack (MET)

This is the scan input of chain 0 into the first flop of the chain, which the
functional mode times with the south-edge test budget (0 to 3.5 ns against the
mean clock arrival). It is limited by the port budget: the input counts from
the reference register's clock at 0.63 ns and the first flop is clocked at
0.68 ns. The next worst are the delay-line write data into the SRAM pins
(+0.087 ns) and ``rst_n`` into its pin register (+0.088 ns). A shorter period
does not change hold.

Worst ``shift`` path, slow corner. The worst is the clk to reg_clk crossing
below (+5.550 ns, the same path as in ``func``). In the ``clk`` group it is an
output port::

    Startpoint: u_bist.fail_q$_SDFFE_PP0P_
    Endpoint: bist_fail (output port clocked by clk)
                            -18.0000   23.4619   output external delay
                                       -3.5288   data arrival time
                                       19.9331   slack (MET)

It is limited by the port budget (18 ns of the 40 ns shift period) and not by
the core clock, so a shorter ``func`` period leaves it unchanged.

Worst ``reg_clk`` path, ``func``, slow corner::

    Startpoint: u_regport.u_front.reg_rdata_q[31]$_DFF_P_
    Endpoint: reg_rdata[31] (output port clocked by reg_clk)
     2   91.3336    0.5827    0.7262    1.4745 ^ u_regport.u_front.reg_rdata_q[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1   45.2338    0.2936    0.4701    1.9446 ^ output121/X (sg13g2_buf_1)
                             -9.0000   11.5347   output external delay
                                        9.5827   slack (MET)

It is limited by the 9 ns port budget and by the 91 fF wire from the register
to the output buffer at the pin. The register port runs on its own 20 ns
clock, so a shorter core period leaves it unchanged.

Crossing bound, clk to reg_clk (both modes), slow corner::

    Startpoint: u_regport.u_access.read_data_q[13]$_DFFE_PP_
    Endpoint: u_regport.u_front.reg_rdata_q[13]$_DFF_P_
     3  122.9995    0.7796    0.8839    0.8839 ^ u_regport.u_access.read_data_q[13]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                    0.7814    0.0327    0.9166 ^ u_regport.u_front.reg_rdata_q[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              6.9930    6.9930   max_delay
                             -0.5269    6.4661   library setup time
                                        5.5495   slack (MET)

Crossing bound, reg_clk to clk, slow corner (own timing session)::

    Startpoint: u_regport.u_front.hold_addr_q[2]$_DFF_P_
    Endpoint: u_regport.u_access.addr_q[2]$_DFF_P_
     2    0.1015    0.6460    0.7693    0.7693 ^ u_regport.u_front.hold_addr_q[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                    0.6476    0.0282    0.7975 ^ u_regport.u_access.addr_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              6.9930    6.9930   max_delay
                             -0.5017    6.4913   library setup time
                                        5.6939   slack (MET)

Both bounds are one core period with clock latency ignored. The data is one
register output on a long wire (100 to 123 fF, slew 0.65 to 0.78 ns), which
also raises the capturing flop's setup time to 0.5 ns. Both would keep about
4.8 ns with a 10% shorter period, since the bound shrinks with the period.

Clock skew
----------

The sign-off's ``clock_skew_ns`` of 0.250 ns is the spread of clock arrival
over the 5,093 ``clk`` registers at the slow corner. A timing session of the
project's own on the same database puts its ends at the window products'
feedback sum registers (``u_cfr.u_products.feedback_sum_q``, 1.557 ns with the
late derate) and the mixer A operand registers (``u_mixer_a.sample_q_operand``,
1.820 ns). The median is 1.672 ns and 98% of the registers lie within 1.571
to 1.801 ns. The ends are gated branches: the tree builder balances a branch
behind a clock gate coarsely, since the gate (0.16 to 0.23 ns) and a subtree
of two or three buffers of its own follow a tap that was chosen for the
ungated registers.

To see what moved, the r07 layout (df42df4) was rebuilt from committed files
in a separate checkout, and both layouts were read in the same own session
(the flow's extracted parasitics, slow corner, no derate):

=============================== =============== ===============
Clock arrival, ``clk``          r07 (df42df4)   r09 (48292c5)
=============================== =============== ===============
registers                       5,039           5,093
spread                          0.171 ns        0.254 ns
earliest                        window products window products
                                1.363 ns        1.352 ns
latest                          register-port   mixer A operands
                                control 1.534   1.606 ns
mixer A sample operands         1.400 ns        1.606 ns
median                          1.426 ns        1.472 ns
=============================== =============== ===============

The early end stayed where it was. The late end moved because the tree below
the gate of the mixer A operand registers (``u_mixer_a.u_cg_operand``) now has
three buffer levels where r07's had two (13 buffers against 9), which puts its
64 registers 0.15 to 0.21 ns later than in r07. The gain registers moved by 0.08 ns in the
same way. The sign-off reads 0.188 and 0.250 ns for the two layouts, close to
this session's figures.

The skew does cost slack. On the second path above, the operand registers are
clocked 0.27 ns after the multiplier's registers, which costs 0.216 ns after
pessimism removal; on the worst path it costs 0.065 ns. The worst slack is set
by the CIC integrator's logic depth, so the skew does not set the block's
figure today, but a shorter period would meet it first on the mixer.
