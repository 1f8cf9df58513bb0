# ==============================================================================
# pollack_cfr.sdc  Timing constraints for both modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# The sign-off run names the mode. Synthesis and layout read this file without
# one and time the functional clocks with scan_en left free, so that shift
# paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 40.0
    set port_period 40.0
} else {
    set core_period 6.993
    set port_period 20.0
}

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan enable low, which closes the scan data pins and
# leaves the clock gates to their own enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds scan enable high, so every flop takes its scan input and
# every clock gate is open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
    # tester timing on every port, chain 7 on reg_clk
    set core_inputs  [get_ports {sym_valid sym_data[*] rst_n bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_outputs [get_ports {sym_frame iq_valid iq_data[*] bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set port_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
    set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

    set_input_delay  {*}$core -max 18.0 $core_inputs
    set_input_delay  {*}$core -min  0.0 $core_inputs
    set_output_delay {*}$core -max 18.0 $core_outputs
    set_output_delay {*}$core -min  0.0 $core_outputs
    set_input_delay  {*}$port -max 18.0 $port_inputs
    set_input_delay  {*}$port -min  0.0 $port_inputs
    set_output_delay {*}$port -max 18.0 $port_outputs
    set_output_delay {*}$port -min  0.0 $port_outputs
    set_input_delay  {*}$core -max 18.0 [get_ports scan_en]
    set_input_delay  {*}$core -min  0.0 [get_ports scan_en]
} else {
    # symbols, west edge
    set_input_delay  {*}$core -max 3.5 [get_ports {sym_valid sym_data[*]}]
    set_input_delay  {*}$core -min 0.0 [get_ports {sym_valid sym_data[*]}]
    set_output_delay {*}$core -max 3.5 [get_ports sym_frame]
    set_output_delay {*}$core -min 0.0 [get_ports sym_frame]

    # composite output, east edge
    set_output_delay {*}$core -max 2.8 [get_ports {iq_valid iq_data[*]}]
    set_output_delay {*}$core -min 0.0 [get_ports {iq_valid iq_data[*]}]

    # register port, south edge
    set_input_delay  {*}$port -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
    set_input_delay  {*}$port -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
    set_output_delay {*}$port -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$port -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

    # reset and memory test, south edge
    set_input_delay  {*}$core -max 3.5 [get_ports {rst_n bist_start}]
    set_input_delay  {*}$core -min 0.0 [get_ports {rst_n bist_start}]
    set_output_delay {*}$core -max 3.5 [get_ports {bist_done bist_fail}]
    set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]

    # Scan data ports are idle in this mode. They get the budget of the other
    # south-edge test ports so that no scan endpoint is left untimed.
    set_input_delay  {*}$core -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_output_delay {*}$core -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay  {*}$port -max 3.5 [get_ports scan_in[7]]
    set_input_delay  {*}$port -min 0.0 [get_ports scan_in[7]]
    set_output_delay {*}$port -max 3.5 [get_ports scan_out[7]]
    set_output_delay {*}$port -min 0.0 [get_ports scan_out[7]]
}

# scan enable, free in the flow, on both clocks
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 3.5 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    set_input_delay {*}$port -max 3.5 -add_delay [get_ports scan_en]
    set_input_delay {*}$port -min 0.0 -add_delay [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Request and acknowledge cross through two-flop
# synchronizers, and the held address, data and read data are only sampled
# after the synchronized handshake, at least two cycles of the receiving clock
# later. One core period bounds every such path, whatever the clock tree.
set crossing_bound 6.993

# register port front end to core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core to register port front end
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between unrelated clocks: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
