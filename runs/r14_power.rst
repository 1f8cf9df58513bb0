.. ============================================================================
.. r14_power.rst  Where the power of release 1.2 goes
.. ============================================================================

r14 Where the power of release 1.2 goes
=======================================

The power ratios of release 1.2 meet their limits, but nothing had shown
which units and which kinds of cell draw the power, or how much of it buys
nothing. This run breaks the standard-cell power of the routed release 1.2
(commit fa73326) down by unit, by class of cell and by clock gate, at the
typical corner, over the same steady windows and activity as the power
ratios. It also gives the ratios over the gap-free part of the steady window
(design review R40). The layout was not changed, so the figures describe
release 1.2 alone.

The netlist and parasitics are a copy of those that ``make`` rebuilt for
release 1.2 (``build/eco2/orfs/results/ihp-sg13g2/pollack_cfr/base``), in
``build/release_1v2``. Both runs below were made with that folder as
``GATE_RESULTS`` and ``build/gatelevel`` as ``GATE_WORK``.

Reproduction of r13
-------------------

The power ratios were run first (``make power-ratios CORNER=typ_1p20V_25C``,
375 s) and gave the r13 figures to the last digit::

      run       window ns sequential combinational    clock  leakage std cells SRAMs (est.) annotated
      workload     236055     20.539         9.730    7.505    0.010    37.774       10.167     99.4%
      idle         236055      1.832         0.569    2.236    0.009     4.637        0.346     99.4%
      two_gmsk     236336      9.440         4.119    4.333    0.009    17.892        6.161     99.4%
    POWER RATIOS PASS: typ_1p20V_25C idle 12.28%, two_gmsk 47.37% of full load (375 s)

The clock network figure of r13 (7.21 mW) is that of the sign-off's power
check, with its own extraction, and that check was not run here. The timing
tool's clock group on the nominal parasitics gives 7.505 mW, and that figure
is the one used below.

Method
------

``make power-breakdown`` (``scripts/power_breakdown.py`` and
``scripts/power_breakdown.tcl``, about 6 minutes) simulates the three runs
on the routed netlist in two states from the random start of seed 1, as the
power ratios do. The top of these simulations is written from the netlist
and also counts, within the window, the rising edges of every gated clock,
the cycles in which any bit of each register group changes (a group is the
flops of one name without the bit index, sampled on the falling edge of its
clock), and the reads and writes at every SRAM macro's pins. It takes the
name of the ratio runs' top, because the random start state follows the
hierarchy. Its activity files for ``workload`` and ``two_gmsk`` are then
byte for byte those of ``make power-ratios``, and the totals below equal
r13's. A first version with another top name started from another state and
gave 37.770, 4.619 and 17.700 mW, so the start state alone moves the
two-GMSK power by about 1%.

The timing tool reports the internal, switching and leakage power of every
instance (``report_power -instances``). A second report of the flops, with
every flop pin but the clock held at zero toggle rate and its duty kept,
gives the part due to the clock pin. The rest of each flop's power is its
data part, which includes the switching of its output net and the toggles
on its scan data pin. The duty must be kept because the clock pin's internal
power depends on the flop's state. With a zero duty some flops drew more
power quiet than in the run.

A combinational cell belongs to the units whose flops have it in the
backward cone of their D pins, traced up to flops, macros and ports. The
enable pin of a clock gate counts as a D pin of the gate's unit, and every
SRAM input pin as one of the SRAM wrappers. A cell in the cones of several
units is split evenly between them (1,023 cells). Cells that only scan data,
scan enable or reset pins reach form classes of their own, and cells in no
cone (the output port buffers) go with the unit that drives them. The same
even split between register groups gives the logic behind each group. The clock
network is every cell on the paths from ``clk`` and ``reg_clk`` to clock
pins (1,079 buffers and 65 gates), and its power is a unit of its own. The
SRAM figures come from the macros' typical Liberty views and are estimates.

A clock pulse in which no bit of a register group changes is counted as
idle. The idle part of a group's clock-pin power is that power times one
minus the ratio of new-value cycles to clock cycles. For a gated tree the
ratio is weighted by the bits of each group behind the gate. The idle parts
are estimates of what gating each group exactly to its new values would save.
They leave out the cost of the gates and enable registers that this takes.

Power by unit
-------------

The power of each unit in the three runs is given below (mW). The flop and
logic columns are those of the workload.

======================= ===== ====== ========== ========= ====== ======== ===== ========
Unit                    Flops Logic  Flop clock Flop data Logic  Workload Idle  Two GMSK
                                     pins                                       
======================= ===== ====== ========== ========= ====== ======== ===== ========
SRAM macros (est.)      0     0      0.000      0.000     0.000  10.167   0.346 6.161
clock tree              0     1,079  0.000      0.000     0.000  7.505    2.236 4.333
pulse shaper            876   7,803  2.044      1.627     1.745  5.416    0.239 1.055
mixer lane B            483   5,735  1.679      1.471     2.256  5.406    0.124 2.922
mixer lane A            483   5,605  1.679      1.479     2.246  5.405    0.103 2.998
peak search             262   2,380  1.316      0.288     0.457  2.061    0.135 0.207
carrier 3 CIC           303   977    0.418      0.579     0.286  1.282    0.062 0.178
carrier 1 CIC           303   977    0.417      0.564     0.278  1.260    0.060 1.106
carrier 2 CIC           303   985    0.419      0.523     0.280  1.222    0.060 0.175
carrier 0 CIC           303   967    0.417      0.532     0.270  1.220    0.060 1.108
carrier gain            103   1,263  0.319      0.298     0.428  1.045    0.110 0.590
SRAM wrappers           248   906    0.444      0.406     0.155  1.005    0.050 0.639
carrier sum             75    450    0.245      0.182     0.280  0.707    0.070 0.539
window sweep            54    581    0.280      0.088     0.205  0.573    0.048 0.048
delay-line control      59    368    0.300      0.121     0.130  0.551    0.143 0.522
window products         212   2,951  0.328      0.083     0.125  0.537    0.009 0.011
register port           462   1,506  0.446      0.044     0.041  0.530    0.447 0.487
excess gain             62    803    0.321      0.042     0.119  0.482    0.113 0.047
sample scaler           163   2,486  0.143      0.127     0.171  0.441    0.144 0.145
symbol input and mapper 94    319    0.118      0.022     0.007  0.146    0.111 0.130
output register         35    75     0.053      0.061     0.022  0.136    0.030 0.131
slot table              138   520    0.097      0.013     0.026  0.136    0.021 0.021
crest reducer control   13    31     0.070      0.048     0.014  0.132    0.124 0.131
memory test             40    582    0.031      0.002     0.076  0.109    0.031 0.072
carrier 3 NCO           25    145    0.033      0.044     0.025  0.103    0.007 0.009
carrier 1 NCO           25    146    0.033      0.042     0.024  0.100    0.007 0.099
carrier 0 NCO           25    141    0.034      0.039     0.020  0.092    0.008 0.092
reset and frame counter 10    20     0.048      0.022     0.008  0.078    0.075 0.077
carrier 2 NCO           25    147    0.034      0.028     0.014  0.076    0.007 0.009
scan path               0     69     0.000      0.000     0.018  0.018    0.000 0.009
total                   5,304 42,893 11.766     8.774     9.730  47.941   4.983 24.053
======================= ===== ====== ========== ========= ====== ======== ===== ========

The scan enable tree (1,205 cells), the reset tree (890), the 120 spare
flops with 780 spare cells, and the tie cells draw less than 0.5 uW each and
are left out of the table. Without the SRAM macros the totals are the r13
figures (37.774, 4.637 and 17.892 mW). The excess gain holds the peak
search's excess registers and the slot table's weight difference, and the
crest reducer control holds the registers of the crest reducer's top level.

Power by class
--------------

The power of each class of cell is given below (mW), with its internal,
switching and leakage parts in the workload. Each SRAM row gives the macro's
reads and writes a cycle in the workload.

============================== ======== ========= ======= ======== ===== ======== ==============
Class                          Internal Switching Leakage Workload Idle  Two GMSK Reads / writes
============================== ======== ========= ======= ======== ===== ======== ==============
flop clock pins                11.762   0.000     0.004   11.766   1.417 5.369
logic                          3.292    6.414     0.005   9.711    0.568 4.109
flop data                      7.225    1.548     0.000   8.774    0.415 4.071
clock buffers after a gate     2.279    2.813     0.000   5.093    0.000 1.988
clock buffers before the gates 1.104    0.997     0.000   2.101    2.101 2.101
clock gates                    0.264    0.047     0.000   0.311    0.135 0.244
scan path                      0.012    0.006     0.000   0.018    0.000 0.009
``u_pulse_ram`` (est.)         3.578    0.000     0.000   3.578    0.045 1.811    0.500 / 0.000
``u_delay_ram`` (est.)         2.185    0.000     0.000   2.185    0.043 1.787    0.310 / 0.310
``u_nco_ram_a`` (est.)         1.888    0.000     0.000   1.888    0.043 0.968    0.500 / 0.000
``u_nco_ram_b`` (est.)         1.888    0.000     0.000   1.888    0.043 0.968    0.500 / 0.000
``u_phase_ram`` (est.)         0.273    0.000     0.000   0.273    0.043 0.499    0.062 / 0.000
``u_window_apply_ram`` (est.)  0.201    0.000     0.000   0.201    0.043 0.043    0.079 / 0.000
``u_window_fb_ram`` (est.)     0.102    0.000     0.000   0.102    0.043 0.043    0.030 / 0.000
``u_excess_ram`` (est.)        0.053    0.000     0.000   0.053    0.043 0.043    0.005 / 0.000
total                          36.106   11.825    0.010   47.941   4.983 24.053
============================== ======== ========= ======= ======== ===== ======== ==============

Flop clock pins are the largest class, 31% of standard-cell power at full
load. The clock buffers before the gates draw 2.10 mW in every run, 45% of
idle power. In the two-GMSK run the SRAMs read 0.25 words a cycle each for
the pulse and NCO tables and 0.123 for the phase table, and the delay line
reads and writes 0.25.

Clock gates and register groups
-------------------------------

Every gate is given below, largest tree first. The tree column is the power
of the gate and the buffers after it in the workload, and the idle columns
add the idle part of the tree and of the flop clock pins behind the gate
(mW). The shares are of the gate's clock cycles (%), and the new-value share
is weighted by the bits of each group behind the gate. At idle every gate
stays closed.

======================================================= ===== ===== ========= ========= ======== ========= ======== =========
Gate                                                    Flops Tree  Idle part Idle part Runs     New value Runs     New value
                                                                    workload  two GMSK  workload workload  two GMSK two GMSK
======================================================= ===== ===== ========= ========= ======== ========= ======== =========
``u_cfr.u_cg_search``                                   396   0.890 2.217     0.000     100.0    23.8      0.0      0.0
``u_shaper.u_cg_products``                              405   0.562 0.803     0.000     56.2     29.7      0.0      0.0
``u_mixer_a.u_cg_multiply``                             324   0.549 0.575     0.578     75.0     49.7      50.0     24.5
``u_mixer_b.u_cg_multiply``                             324   0.543 0.573     0.593     75.0     49.6      50.0     23.8
``u_cfr.u_cg_base``                                     59    0.187 0.357     0.376     100.0    27.7      100.0    23.7
``u_shaper.u_cg_sums``                                  118   0.179 0.208     0.000     56.2     32.8      0.0      0.0
``u_mixer_b.u_cg_result``                               68    0.159 0.135     0.137     75.0     49.6      50.0     24.5
``u_carrier[2].u_channel.u_cg_step``                    120   0.153 0.019     0.000     50.0     47.8      0.0      0.0
``u_carrier[3].u_channel.u_cg_step``                    120   0.152 0.018     0.000     50.0     47.9      0.0      0.0
``u_carrier[0].u_channel.u_cg_step``                    120   0.149 0.005     0.020     50.0     49.4      50.0     47.7
``u_cfr.u_cg_window``                                   213   0.148 0.361     0.000     28.0     6.8       0.0      0.0
``u_carrier[1].u_channel.u_cg_step``                    120   0.147 0.006     0.035     50.0     49.3      50.0     45.9
``u_gain.u_cg_multiply``                                59    0.122 0.113     0.057     75.0     49.3      37.5     24.6
``u_mixer_a.u_cg_result``                               68    0.102 0.115     0.115     75.0     49.8      50.0     24.9
``u_shaper.u_cg_symbols``                               80    0.097 0.002     0.000     37.5     37.1      0.0      0.0
``u_mixer_a.u_cg_operand``                              64    0.096 0.001     0.003     50.0     49.8      25.0     24.3
``u_sum.u_cg_sum``                                      38    0.092 0.136     0.204     100.0    49.8      100.0    24.9
``u_pulse_ram.u_cg_read``                               64    0.086 0.000     0.000     50.0     50.0      25.0     25.0
``u_mixer_b.u_cg_operand``                              64    0.082 0.002     0.006     50.0     49.7      25.0     23.7
``u_cfr.u_scaler.u_cg_scale``                           162   0.071 0.142     0.000     17.9     6.0       0.0      0.0
``u_shaper.u_cg_taps``                                  107   0.071 0.011     0.006     25.0     23.6      12.5     11.8
``u_nco_ram_b.u_cg_read``                               32    0.059 0.001     0.000     50.0     49.6      25.0     25.0
``u_nco_ram_a.u_cg_read``                               32    0.056 0.001     0.000     50.0     49.8      25.0     25.0
``u_shaper.u_cg_tap_stage``                             64    0.053 0.000     0.000     25.0     25.0      12.5     12.5
``u_carrier[0].u_channel.u_cg_comb``                    140   0.041 0.005     0.006     12.5     12.0      12.5     11.9
``u_carrier[3].u_channel.u_cg_comb``                    140   0.041 0.008     0.000     12.5     11.7      0.0      0.0
``u_carrier[2].u_channel.u_cg_comb``                    140   0.041 0.005     0.000     12.5     11.9      0.0      0.0
``u_carrier[1].u_channel.u_cg_comb``                    140   0.041 0.004     0.011     12.5     12.0      12.5     11.4
``u_mixer_b.u_cg_front``                                14    0.032 0.034     0.034     100.0    66.8      75.0     44.5
``u_output.u_cg_output``                                32    0.032 0.000     0.000     25.0     25.0      25.0     25.0
``u_carrier[2].u_channel.u_cg_nco``                     24    0.030 0.000     0.000     25.0     25.0      0.0      0.0
``u_carrier[0].u_channel.u_cg_nco``                     24    0.030 0.000     0.000     25.0     25.0      25.0     25.0
``u_mixer_a.u_cg_front``                                14    0.029 0.034     0.034     100.0    66.5      75.0     44.5
``u_gain.u_cg_output``                                  16    0.027 0.001     0.001     50.0     49.3      25.0     24.6
``u_delay_ram.u_cg_read``                               32    0.024 0.000     0.000     31.0     31.0      25.0     25.0
``u_sum.u_cg_composite``                                32    0.024 0.000     0.000     25.0     24.9      25.0     24.9
``u_carrier[3].u_channel.u_cg_nco``                     24    0.023 0.000     0.000     25.0     25.0      0.0      0.0
``u_carrier[1].u_channel.u_cg_nco``                     24    0.023 0.000     0.000     25.0     25.0      25.0     25.0
``u_shaper.u_cg_output``                                16    0.019 0.001     0.000     50.0     49.3      25.0     24.6
``u_gain.u_cg_operand``                                 19    0.018 0.000     0.000     25.0     25.0      12.5     12.5
``u_carrier[3].u_channel.u_cg_history``                 36    0.010 0.018     0.000     6.2      1.2       0.0      0.0
``u_carrier[0].u_channel.u_cg_history``                 36    0.010 0.018     0.019     6.3      1.2       6.2      1.2
``u_carrier[1].u_channel.u_cg_history``                 36    0.010 0.018     0.019     6.3      1.2       6.2      1.2
``u_window_apply_ram.u_cg_read``                        16    0.009 0.001     0.000     7.9      7.6       0.0      0.0
``u_carrier[2].u_channel.u_cg_history``                 36    0.008 0.017     0.000     6.3      1.1       0.0      0.0
``u_shaper.u_cg_address``                               7     0.008 0.000     0.000     25.0     25.0      12.5     12.5
``u_phase_ram.u_cg_read``                               32    0.008 0.001     0.001     6.2      5.8       12.3     11.8
``u_shaper.u_cg_gmsk_sum``                              32    0.007 0.001     0.001     6.3      6.0       12.5     12.3
``u_shaper.u_cg_gmsk_index``                            11    0.004 0.002     0.002     6.3      4.3       12.5     10.3
``u_input.carrier_state[2].present_carrier.u_cg_burst`` 9     0.004 0.001     0.000     6.3      5.6       0.0      0.0
``u_input.carrier_state[3].present_carrier.u_cg_burst`` 9     0.004 0.001     0.000     6.2      5.6       0.0      0.0
``u_input.carrier_state[1].present_carrier.u_cg_burst`` 9     0.004 0.001     0.001     6.3      5.6       6.2      5.6
``u_input.carrier_state[0].present_carrier.u_cg_burst`` 9     0.004 0.001     0.001     6.3      5.6       6.2      5.6
``u_cfr.u_slots.u_cg_slot``                             120   0.004 0.005     0.000     0.5      0.1       0.0      0.0
``u_window_fb_ram.u_cg_read``                           16    0.003 0.000     0.000     3.0      3.0       0.0      0.0
``u_shaper.u_cg_gmsk_quadrant``                         3     0.003 0.004     0.003     6.3      0.1       12.5     5.9
``u_mapper.u_cg_mapper``                                33    0.003 0.003     0.002     0.7      0.2       0.3      0.1
``u_input.u_cg_symbol``                                 8     0.002 0.001     0.001     0.7      0.5       0.4      0.3
``u_excess_ram.u_cg_read``                              16    0.002 0.000     0.000     0.5      0.5       0.0      0.0
``u_regport.u_control.u_cg_config``                     213   0.002 0.000     0.000     0.0      0.0       0.0      0.0
``u_regport.u_access.u_cg_capture``                     47    0.002 0.000     0.000     0.0      0.0       0.0      0.0
``u_regport.u_table.u_cg_table``                        45    0.002 0.000     0.000     0.0      0.0       0.0      0.0
``u_bist.u_cg_test``                                    35    0.002 0.000     0.000     0.0      0.0       0.0      0.0
``u_regport.u_front.u_cg_load``                         47    0.001 0.000     0.000     0.0      0.0       0.0      0.0
``u_regport.u_front.u_cg_capture``                      32    0.001 0.000     0.000     0.0      0.0       0.0      0.0
======================================================= ===== ===== ========= ========= ======== ========= ======== =========

The carrier step, NCO and comb gates, the SRAM read gates, the operand gates
and the output register take a new value in nearly every cycle their clock
runs, so they waste little (the four step gates together 0.05 mW). The 239
flops on a free-running clock draw 1.31 mW on their clock pins in the
workload and 1.41 mW at idle, of which 0.93 and 1.33 mW are idle pulses.
About half of the idle figure (0.71 mW in 117 flops) is the enable registers
of the gates and the valid pipelines, which must run, and the largest of the
rest are the register-port registers of part 5 below.

The register groups with the largest idle part in the workload are given
below (mW of clock-pin power, shares in % of ``clk`` cycles). A row that
names several groups gives their sum and the mean of their shares.

================================================ ==== ================= ===== ========= ========= ========= ========= ========= =========
Group                                            Bits Clock             Clock Idle part Idle part Runs      New value Runs      New value
                                                                        pins  workload  two GMSK  workload  workload  two GMSK  two GMSK
================================================ ==== ================= ===== ========= ========= ========= ========= ========= =========
``u_cfr.u_search.u_square_*.partial_*``          98   ``u_cg_search``   0.491 0.368     0.000     100.0     24.9      0.0       0.0
``u_mixer_*.u_multiplier_*.product``             256  ``u_cg_multiply`` 0.912 0.306     0.312     75.0      49.7      50.0      24.2
``u_cfr.u_search.u_square_i``, ``_q.product``    64   ``u_cg_search``   0.328 0.246     0.000     100.0     24.9      0.0       0.0
``u_regport.u_access.read_data_q``               32   free-running      0.200 0.200     0.200     100.0     0.0       100.0     0.0
``u_cfr.u_search.excess_power``                  33   ``u_cg_search``   0.166 0.124     0.000     100.0     24.9      0.0       0.0
``u_cfr.u_search.power``                         32   ``u_cg_search``   0.161 0.121     0.000     100.0     24.9      0.0       0.0
``u_cfr.u_search.previous_power``                32   ``u_cg_search``   0.161 0.121     0.000     100.0     24.9      0.0       0.0
``u_cfr.u_search.operand_i``, ``operand_q``      32   ``u_cg_search``   0.152 0.114     0.000     100.0     24.9      0.0       0.0
``u_cfr.u_delay.wdata_q``                        32   ``u_cg_base``     0.151 0.104     0.113     100.0     30.9      100.0     24.9
``u_cfr.u_slots.difference``                     20   ``u_cg_search``   0.107 0.104     0.000     100.0     3.6       0.0       0.0
``u_regport.u_control.unclipped_q``              16   free-running      0.100 0.100     0.100     100.0     0.0       100.0     0.0
``u_sum.total_i``, ``total_q``                   38   ``u_cg_sum``      0.180 0.090     0.134     100.0     49.8      100.0     24.9
``u_shaper.single_rounded``                      33   ``u_cg_sums``     0.092 0.049     0.000     56.2      26.1      0.0       0.0
``u_input.pin_data_q``                           7    free-running      0.044 0.043     0.043     100.0     1.4       100.0     0.7
================================================ ==== ================= ===== ========= ========= ========= ========= ========= =========

The whole table of every gate and every group of at least 4 bits is written
by ``make power-breakdown`` to ``breakdown.rst`` in its work folder. In all,
idle clock pulses cost 4.96 mW of flop clock-pin power in the workload,
2.53 mW with two GMSK carriers and 1.33 mW at idle.

Avoidable power, largest first
------------------------------

The parts below are clock pulses that load no new value, and logic that
toggles for registers that do not load, each with its cause in the release
1.2 RTL. The figures for clock pulses are the idle parts of the flop clock
pins and of the gated tree from the tables above. Those for logic are the
power of the cells named in the cause, taken from the same per-instance
reports (mW). All are estimates of what exact gating would save.

= ========================================= ========= ========= ========= ===============================================
# Part                                      Full load Idle run  Two GMSK  Cause
= ========================================= ========= ========= ========= ===============================================
1 peak search, excess and sweep registers   2.22      0         0         ``u_cg_search`` is enabled by clipping alone, so
  behind ``u_cfr.u_cg_search``                                            396 flops are clocked every cycle. They load
                                                                          once a composite sample through
                                                                          ``frame_phase`` enable multiplexers, and the two
                                                                          squaring multipliers recompute the same product
                                                                          from held operands.
2 mixer and gain multipliers, mixer result  1.51      0         1.48      ``u_cg_multiply`` opens on ``valid[3] |
  stages                                                                  valid[4]`` over both stages of each pipelined
                                                                          multiplier, so the partial and product
                                                                          registers take two pulses for each sample.
                                                                          ``u_cg_result`` does the same over ``scaled_*``
                                                                          and ``lane_*``, and the gain multiplier
                                                                          likewise.
3 shaper EDGE products and sums             1.01      0         0         ``products_enable_q`` and ``sums_enable_q`` hold
                                                                          each gate open for three cycles (``edge_stage``
                                                                          4 to 6 and 6 to 8) over three pipeline stages.
4 window products and sample scaler         0.50      0         0         ``u_cg_window`` runs in 28.0% of cycles while a
                                                                          window is held, and its registers take a new
                                                                          value in 6.8%. ``u_cg_scale`` runs in 17.9%
                                                                          against 6.0%.
5 free-running register-port and input      0.49      0.49      0.49      ``read_data_q``, ``unclipped_q`` and
  registers                                                               ``sticky_q`` run on ``clk`` and change only at an
                                                                          access, a status event or an unclipped peak.
                                                                          ``u_input.pin_data_q`` changes in 1.4% of
                                                                          cycles.
6 delay-line control behind                 0.36      0         0.38      The base clock runs every cycle while a carrier
  ``u_cfr.u_cg_base``                                                     is keyed. ``wdata_q`` loads in 31% of cycles,
                                                                          ``fill`` and ``tail`` never.
7 ``frame_phase`` fan-out in the crest      0.34      0.31      0.32      The four ``u_cfr.frame_phase`` flops run free and
  reducer                                                                 drive 103 buffers and the selects of 447
                                                                          enable multiplexers of the registers in part 1,
                                                                          which toggle every other cycle in every run,
                                                                          also while those registers' clocks are stopped.
8 carrier sum accumulator                   0.14      0         0.20      ``u_cg_sum`` runs every cycle while a carrier is
                                                                          keyed. With four carriers the lanes deliver in
                                                                          two cycles of four, so ``total_*`` adds zeros in
                                                                          the others.
9 EDGE multipliers of the shaper in GMSK    not       0         0.25      The five EDGE multipliers take ``taps``, which
  slots                                     separated                     loads for GMSK slots too, so their partial
                                                                          products and the ``symbols`` logic toggle while
                                                                          the products gate stays closed. In the workload
                                                                          the same happens in the GMSK slots, but that
                                                                          share was not separated from the EDGE slots.
= ========================================= ========= ========= ========= ===============================================

Together they come to 6.56 mW at full load, 3.11 mW with two GMSK carriers
and 0.79 mW at idle, about 17% of standard-cell power in each run. The logic
table of ``breakdown.rst`` lists the logic in the D-input cones of every
register group. Logic in the cones of groups whose clock never runs draws
0.084 mW in the workload, 0.506 mW at idle and 0.660 mW with two GMSK
carriers, and parts 7 and 9 are the traced causes of most of it. No SRAM read
was found whose word goes unused, and the reads a cycle match the schedule
for four carriers. The clock buffers before the gates (2.10 mW in every run)
are not counted as avoidable. Of them, 12 of the 24 ``buf_16`` and 91 of the
263 ``buf_8`` cells of the whole clock network drive at most four loads, but
run r05 found that a tree of buffers of strength 8 at most drew no less.

Note that the ratios are taken against full load, so a saving at full load
alone raises them. Parts 1, 3 and 4 together (3.73 mW, workload only) would
take full load to 34.04 mW and the two-GMSK ratio to 52.6%, over its limit.
All nine parts together would give 31.21 mW at full load, 3.84 mW idle
(12.3%) and 14.78 mW with two GMSK carriers (47.4%), so the ratios would stay
where they are while every run draws less. These sums are estimates from
the figures above and were not checked on a changed RTL or layout.

Power ratios over the gap-free window
-------------------------------------

Output sample n of the steady window leaves 4 cycles (27.972 ns) after
sample n − 1, and the window starts with the frame of its first sample, so
sample n starts at the window's start plus 27.972 ns times n minus the first
sample. Carrier 3 of ``workload`` is silent from sample 5,437 to 5,566 and
carrier 1 of ``two_gmsk`` from 4,503 to 4,632. The gaps and the gap-free
parts (``workload`` samples 19 to 5,436, ``two_gmsk`` 9 to 4,502) in ns are
given below.

======== ============== ================== ============== ================== ====================
Run      Window samples Window (ns)        Gap samples    Gap (ns)           Gap share
======== ============== ================== ============== ================== ====================
workload 19 to 8,457    229,147 to 465,202 5,437 to 5,566 380,699 to 384,336 130 of 8,439, 1.54%
two_gmsk 9 to 8,457     174,601 to 410,937 4,503 to 4,632 300,307 to 303,944 130 of 8,449, 1.54%
======== ============== ================== ============== ================== ====================

``make power-breakdown`` takes the activity of each gap-free part, from the
window's start to the gap's start (``workload`` 229,147 to 380,699 ns,
``two_gmsk`` 174,601 to 300,307 ns). The power over both windows at the
typical corner is given below. Idle keeps its own window and is judged
against each full load.

================== ================== =========== ========== ======== =============
Run                Window (ns)        Std cells   Ratio      Limit    SRAMs,
                                      (mW)                            est. (mW)
================== ================== =========== ========== ======== =============
workload           229,147 to 465,202 37.774      100%                10.167
workload, gap-free 229,147 to 380,699 38.137      100%                10.301
idle               106,398 to 342,453 4.637       12.28%     15%      0.346
idle, gap-free     106,398 to 342,453 4.637       12.16%     15%      0.346
two_gmsk           174,601 to 410,937 17.892      47.37%     50%      6.161
two_gmsk, gap-free 174,601 to 300,307 17.938      47.03%     50%      6.166
================== ================== =========== ========== ======== =============

Full load over the gap-free part is 0.96% above the window's. The gap-free
part also leaves out the 2,891 samples after the gap, so the difference is
not the gap's alone. The two-GMSK ratio over the gap-free part is 0.34
points lower than over the window, not higher, because the two-GMSK power
rises by 0.26% only. Both ratios stay within their limits either way.

What was not run
----------------

Only the typical corner was taken. The SRAM figures rest on the macros'
Liberty views and are estimates. The sign-off's power check, and so its
clock figure of 7.21 mW, was not rerun. The idle parts and the projected
ratios above are estimates that were not checked by changing the RTL or the
layout. The attribution of a combinational cell shared by several cones is
an even split. Logic that toggles while its result is not loaded was traced
only where the result's clock never runs (parts 7 and 9), and the clock-tree
sizing was not tried again. A run with missing inputs fails
(``POWER BREAKDOWN FAIL: missing .../6_final.v, .../6_final.spef``).
