# synthesis for both levels: gatesyn tools/synth.tcl top=NAME sdc=FILE out=DIR [files=PATTERNS] [blackbox=NAMES] [libs=FILES] [threads=N]
#     [effort=low|medium|high|max]

foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set option($key) $value
}
foreach key {top sdc out} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set top $option(top)
set out $option(out)
file mkdir $out

# libraries at the slow corner; the first one sets ps and fF
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
# the clock gate wrapper instantiates the kit's RVT gate
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $nldm/$macro.lib
}
if {[info exists option(libs)]} {
    foreach lib $option(libs) { read_liberty $lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells left out: weak drives as the platform does, flops without a scan twin, flops with set or
# reset, latches, and every RVT cell but the instantiated clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# a heavier price on SLVT keeps it within the leakage budget
set_layout_estimate -figures {leak_price 0.12}

# registers as in the RTL, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count [expr {[info exists option(threads)] ? $option(threads) : 1}]

set files [expr {[info exists option(files)] ? $option(files) : "rtl/*.v"}]
if {[info exists option(blackbox)]} {
    foreach box $option(blackbox) { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out/stages -effort [expr {[info exists option(effort)] ? $option(effort) : "medium"}]
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_netlist $out/$top.v
