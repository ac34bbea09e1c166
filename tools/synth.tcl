lassign $argv netlist report_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef

# Every inferred flop must have an SDFH twin for the scan swap after the
# floorplan. Scan flops, clock gates and the reset synchronizer cells come
# only from the RTL, and the thin cells are barred as in the layout flow.
# The full adder is barred because the timing model writer times its
# internal CON to SN arc apart from sign-off (tools/model_probe).
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFASRHQNx1_*
    DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
    FAx1_*
}

# Registers keep their names and stored polarity, so that sign-off can pair
# them with the RTL. Constant and equal registers are kept as well.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# macro defines from the design file, name=value each
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top sru {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates and reset synchronizers stay as written
set_dont_touch [get_cells {*.u_icg}]
set_dont_touch [get_cells {*.u_first_stage *.u_second_stage}]

# Port budgets count from the mean clock arrival at the registers, and the
# tree is balanced through the clock gates, so clocks are taken as ideal.
set_layout_estimate -figures {latency 0 latency_growth 0}

synthesize -stages $report_dir/stages

report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 -format end > $report_dir/endpoints.txt
report_checks -path_count 5 > $report_dir/paths.txt
report_self_check > $report_dir/self_check.txt
write_register_record $report_dir/registers.tsv
write_netlist $netlist
