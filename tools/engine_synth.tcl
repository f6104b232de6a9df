# Usage: gatesyn tools/engine_synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
# ENGINE_LANES, when set, gives the lane count for a size estimate.
set options {}
if {[info exists env(ENGINE_LANES)]} {
    lappend options -parameter LANES=$env(ENGINE_LANES)
}
read_rtl -top ifs_solver {*}$options {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc tests/unit/engine_unit.sdc
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_worst_slack -max > $out_dir/worst_slack.txt
write_netlist -flat -paths $out_dir/ifs_solver.v
