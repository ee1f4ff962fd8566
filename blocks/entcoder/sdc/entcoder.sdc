# entcoder constraints

# Times are in ps and loads in fF. SIGNOFF_MODE selects func or test; with
# neither, both clocks reach the core so that the flow repairs both modes.
source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 690}]
set out_period 500
set bus_period 1000

# core clock and test clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name test_clk -period $core_period [get_ports test_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk test_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk test_clk}]

# The mux passes one of the two clocks at a time. In a sign-off mode the
# case analysis already stops one of them.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group core_clk -group test_clk
}

# output side
create_clock -name out_clk -period $out_period [get_ports out_clk]
set_clock_uncertainty -setup 20 [get_clocks out_clk]
set_clock_uncertainty -hold 10 [get_clocks out_clk]

# register bus
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 20 [get_clocks bus_clk]
set_clock_uncertainty -hold 10 [get_clocks bus_clk]

# Hold the mode select in each sign-off mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "test"} {
  set_case_analysis 1 [get_ports test_mode]
}

# owner's dont-touch set: synchronizers and the clock mux
# It binds the sign-off modes and pwrec only. The flow leaves these cells
# free because its hold repair stops (RSZ-3009) when every load of a net is
# dont-touch, and the tree builder must reconnect their clock pins (ODB-0370).
if {$mode ne "flow" && [info commands set_dont_touch] ne ""} {
  set_dont_touch [get_cells {*u_clkmux *u_clkmux_sel}]
  set_dont_touch [get_cells -hierarchical {*_sync.meta* *_sync.q*}]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# core input port, a quarter of the period each way
set core_inputs [get_ports {core_rst_n in_valid in_symbol* in_last in_empty}]
set core_outputs [get_ports in_ready]
set core_clocks {}
if {$mode ne "test"} { lappend core_clocks core_clk }
if {$mode ne "func"} { lappend core_clocks test_clk }
set add {}
foreach clock $core_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $core_inputs {*}$add
  set_input_delay {*}$outside -min 0 $core_inputs -add_delay
  set_output_delay {*}$outside -max [expr {0.25 * $core_period}] $core_outputs {*}$add
  set_output_delay {*}$outside -min 0 $core_outputs -add_delay
  set add -add_delay
}

# output port
set outside [at_mean_arrival out_clk]
set out_inputs [get_ports {out_rst_n out_ready}]
set out_outputs [get_ports {out_valid out_word* out_bits* out_first out_last out_error out_table*}]
set_input_delay {*}$outside -max 125 $out_inputs
set_input_delay {*}$outside -min 0 $out_inputs
set_output_delay {*}$outside -max 125 $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs

# register bus port
set outside [at_mean_arrival bus_clk]
set bus_inputs [get_ports {bus_rst_n bus_valid bus_write bus_addr* bus_wdata*}]
set bus_outputs [get_ports {bus_ready bus_rvalid bus_rdata*}]
set_input_delay {*}$outside -max 250 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 250 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Bound the crossings instead of cutting them, each by one core period.
# Core and output side: the FIFO's Gray pointers and the words that they
# release. Core and bus: the four-phase request and acknowledge, the active
# flag and the status bits, all through synchronizers, and the holding
# registers, which stay still while the builder reads them.
foreach {from to} {
    {core_clk test_clk} out_clk
    out_clk {core_clk test_clk}
    {core_clk test_clk} bus_clk
    bus_clk {core_clk test_clk}} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# out_rst_n also reaches the FIFO write side's reset synchronizer on the
# core clock. A reset is held for four cycles, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports out_rst_n] -to [get_clocks {core_clk test_clk}]
