# Usage: gatesyn tools/unit_synth.tcl TOP OUT_DIR MARGIN_PS RTL_FILES..
# Environment: PLATFORM_DIR, SYNTH_VT, SYNTH_THREADS.
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set margin [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# LIBRARIES
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
set lef_flavour {RVT R LVT L SLVT SL}
foreach vt $env(SYNTH_VT) {
    read_lef [glob $lef_dir/asap7sc7p5t_28_[dict get $lef_flavour $vt]_1x_*.lef]
}
set_dont_use {*DFFHQx4*}

# DESIGN
read_rtl -top $top {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

# SYNTHESIS
# The build aims MARGIN_PS inside the clock, because gatesyn spends all spare
# time on area and placement and scan need some. Reports use the clock as written.
read_sdc tests/unit/arith_unit.sdc
set_clock_uncertainty -setup [expr {30 + $margin}] [get_clocks clk]
synthesize -effort high

# RESULTS
set_clock_uncertainty -setup 30 [get_clocks clk]
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 1000 -format end > $out_dir/endpoints.txt
report_checks -path_count 3 > $out_dir/paths.txt
report_worst_slack -max > $out_dir/worst_slack.txt
write_netlist -flat $out_dir/$top.v
