source flow/machias/libraries.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/machias_func.sdc
source $platform/setRC.tcl

# fill
# Every row gap is filled, decap first. Each flavour has its own fill, so a
# gap takes the implant of its neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# parasitics for the flat timing, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc constraints/machias_func.sdc

# reports
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end -sort_by_slack
    report_checks -path_delay max -corner $corner -fields {fanout cap slew} -digits 1
}
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
