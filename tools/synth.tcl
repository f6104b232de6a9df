set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM's Liberty, in ns and
# pF, comes last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
# A configuration's defines (the revision) come in SYNTH_DEFINES.
foreach define $env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top ifs {*}$rtl_files
set_reset_inputs {rst_n aresetn}

# Registers keep their names, values and polarity, so that the sign-off
# equivalence check pairs them with the RTL. Modules stay only as groups of
# cells, for the counts by unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $env(SYNTH_THREADS)

# CONSTRAINTS
set clock_tree_built 0
# A configuration's constraints source the shared mode files one folder up, and a line that
# can't be read is only a warning here, so a missing clock stops the run.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $env(SYNTH_SDC)
if {[llength [get_clocks -quiet {clk aclk}]] != 2} {
    error "synthesis: $env(SYNTH_SDC) defined no clk and aclk"
}

# An always-enabled gate would otherwise be removed with its enable.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The revision's tie pairs stay with their nets, so that the revision byte is read from them
# and a metal-only fix finds both cells of each pair.
set revision_ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $revision_ties] != 16} {
    error "synthesis: [llength $revision_ties] tie cells in the RTL, expected the revision's 16"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
write_netlist -flat -paths $out_dir/ifs.v
