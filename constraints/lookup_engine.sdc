# lookup_engine, functional mode (ps, fF)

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

# test controls are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads in the top
# The engine's timing views leave the driver out, because the top times its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# pipe interface
set pipe_inputs [get_ports {pipe_req_valid pipe_req_key[*] pipe_req_tag[*]}]
set pipe_outputs [get_ports {pipe_req_ready pipe_rsp_*}]
set_input_delay {*}$clk_edge -max 420 $pipe_inputs
set_input_delay {*}$clk_edge -min 0 $pipe_inputs
set_output_delay {*}$clk_edge -max 420 $pipe_outputs
set_output_delay {*}$clk_edge -min 0 $pipe_outputs

# spine: window, maintenance bus and the crossing's synchronous reset
set spine_inputs [get_ports {win maint_* xing_rst_n}]
set_input_delay {*}$clk_edge -max 450 $spine_inputs
set_input_delay {*}$clk_edge -min 0 $spine_inputs

# core_rst_n comes from a register of the top's reset tree beside the engine, not along the spine.
# It also gates pipe_req_ready, whose arc from it gets what the 420 ps output delay leaves.
set_input_delay {*}$clk_edge -max 250 [get_ports core_rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports core_rst_n]

# spine: consume offers and grants
set_input_delay {*}$clk_edge -max 350 [get_ports {grant[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {grant[*]}]
set_output_delay {*}$clk_edge -max 700 [get_ports {cons_*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {cons_*}]

# spine: early leaves and read-back
set spine_outputs [get_ports {lk_* rb_*}]
set_output_delay {*}$clk_edge -max 500 $spine_outputs
set_output_delay {*}$clk_edge -min 0 $spine_outputs

# register ring
set_input_delay {*}$ring_edge -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports carry no data in this mode, and get the pipe budget so that the chain ends stay short
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$clk_edge -max 420 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 420 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 2500 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_edge -max 2500 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[4]}]

# clk and ring_clk are asynchronous. Their only paths are the ring node's toggle crossings, whose
# data is held stable until the far side has seen the toggle, so one clk period bounds the skew
# between the held bits and the toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The raw resets are asynchronous and reach only the ring node's synchronizers and, for ring_rst_n,
# the clear of its output valid, which stops words at the first ring_clk edge of a ring reset.
# One clk period bounds them, so that every copy sees an assertion within a cycle of the others.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The node number is tied to a constant in the top, so its paths only need a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {ring_node[*]}]
set_false_path -hold -from [get_ports {ring_node[*]}]

# on-chip variation; the SRAM views are typical only and get twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_32x46 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
