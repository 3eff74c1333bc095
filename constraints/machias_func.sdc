source /opt/signoff/sdc.tcl

# clk's period in ps, and every bound below that derives from it. The layout is closed at the
# 1.125 GHz grade's 888 ps; each sign-off configuration names its grade's period (888 or 941)
# in CLK_PERIOD, and the flow's stages and flat timing pass it the same way.
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 888
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# Scan shift and the test overrides of resets and clock gates are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
# The block's timing views leave the driver out, because the chip times its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# crossings between clk and ring_clk
# The toggle synchronizers hold their data stable for two cycles of the
# receiving clock, so the data only has to arrive within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# raw resets
# Both resets are asynchronous and reach only synchronizers' first stages
# and, for ring_rst_n, the clear of each ring node's output valid, which
# stops words at the first ring_clk edge of a ring reset. One clk period
# bounds them, so that every copy sees an assertion within a cycle of the
# others.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# pipe ports
set outside [at_mean_arrival clk]
set pipe_inputs [get_ports {pipe*_req_valid pipe*_req_key[*] pipe*_req_tag[*]}]
set pipe_outputs [get_ports {pipe*_req_ready pipe*_rsp_*}]
set_input_delay {*}$outside -max 380 $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs
set_output_delay {*}$outside -max 380 $pipe_outputs
set_output_delay {*}$outside -min 0 $pipe_outputs

# command port
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max 500 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# The chains carry no data in this mode. Their ports keep a small delay on
# their own clock, so the paths from the west edge to the engines stay timed.
set ring_chains {2}
for {set engine 0} {$engine < 8} {incr engine} {
    lappend ring_chains [expr {7 + 5 * $engine}]
}
for {set chain 0} {$chain < 43} {incr chain} {
    set chain_outside $outside
    if {$chain in $ring_chains} {
        set chain_outside $ring_outside
    }
    set_input_delay {*}$chain_outside -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
