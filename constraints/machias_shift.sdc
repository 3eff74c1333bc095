source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# Every flop shifts, with the synchronized resets held inactive and the
# clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# No chain mixes the two clocks, so shift data never crosses. The
# functional crossings keep the bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# raw resets
# test_mode holds the synchronized resets inactive, but rst_n still gates
# the ready outputs directly.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# functional ports
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {pipe*_req_valid pipe*_req_key[*] pipe*_req_tag[*] cmd_valid cmd_data[*]}]
set clk_outputs [get_ports {pipe*_req_ready pipe*_rsp_* cmd_ready}]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
set ring_chains {2}
for {set engine 0} {$engine < 8} {incr engine} {
    lappend ring_chains [expr {7 + 5 * $engine}]
}
for {set chain 0} {$chain < 43} {incr chain} {
    set chain_outside $outside
    if {$chain in $ring_chains} {
        set chain_outside $ring_outside
    }
    set_input_delay {*}$chain_outside -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
