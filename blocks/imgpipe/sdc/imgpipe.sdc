# imgpipe constraints

# Times are in ps and loads in fF. SIGNOFF_MODE selects func or test; with
# neither, both clocks reach the pipeline so that the flow repairs both modes.
source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set pix_period [expr {[info exists ::env(PIX_PERIOD)] ? $::env(PIX_PERIOD) : 1000}]
set mem_period 500
set bus_period 1000

# pixel clock and test clock
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name test_clk -period $pix_period [get_ports test_clk]
set_clock_uncertainty -setup 20 [get_clocks {pix_clk test_clk}]
set_clock_uncertainty -hold 10 [get_clocks {pix_clk test_clk}]

# The mux passes one of the two clocks at a time. In a sign-off mode the
# case analysis already stops one of them.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group pix_clk -group test_clk
}

# memory side
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]
set_clock_uncertainty -setup 20 [get_clocks mem_clk]
set_clock_uncertainty -hold 10 [get_clocks mem_clk]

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

# The SRAM view is typical only, so it carries a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x32]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# pixel input port
set pix_inputs [get_ports {pix_rst_n in_valid in_sof in_pixel*}]
set pix_outputs [get_ports in_ready]
set pix_clocks {}
if {$mode ne "test"} { lappend pix_clocks pix_clk }
if {$mode ne "func"} { lappend pix_clocks test_clk }
set add {}
foreach clock $pix_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.25 * $pix_period}] $pix_inputs {*}$add
  set_input_delay {*}$outside -min 0 $pix_inputs -add_delay
  set_output_delay {*}$outside -max [expr {0.25 * $pix_period}] $pix_outputs {*}$add
  set_output_delay {*}$outside -min 0 $pix_outputs -add_delay
  set add -add_delay
}

# memory-side output port
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 125 [get_ports {mem_rst_n out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {mem_rst_n out_ready}]
set_output_delay {*}$outside -max 125 [get_ports {out_valid out_word*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_word*}]

# register bus port
set outside [at_mean_arrival bus_clk]
set bus_inputs [get_ports {bus_rst_n bus_valid bus_write bus_addr* bus_wdata*}]
set_input_delay {*}$outside -max 250 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 250 [get_ports {bus_ready bus_rvalid bus_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {bus_ready bus_rvalid bus_rdata*}]

# Bound the crossings instead of cutting them. Each one passes a Gray
# pointer, a four-phase handshake, a reset or data held stable by them.
foreach {from to bound} [list \
    {pix_clk test_clk} mem_clk $mem_period \
    mem_clk {pix_clk test_clk} $mem_period \
    {pix_clk test_clk} bus_clk $pix_period \
    bus_clk {pix_clk test_clk} $pix_period] {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Each reset also reaches a synchronizer on the other side of the FIFO. A
# reset is held for four cycles, so one pixel period bounds that crossing.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports pix_rst_n] -to [get_clocks mem_clk]
set_max_delay $pix_period -ignore_clock_latency -from [get_ports mem_rst_n] -to [get_clocks {pix_clk test_clk}]
