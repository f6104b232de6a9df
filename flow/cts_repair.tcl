# Two sessions, by REPAIR_STEP. Setup is repaired at the slow corner alone, where the port
# budgets' reference register is the one that sign-off picks there. Hold is then repaired at
# both corners, so that a hold buffer keeps the slow corner's setup, with the libraries read fast
# corner first: the platform's RVT XOR and XNOR cells at FF carry an arc that the slow corner's
# do not, and a session that links the slow corner first drops it at FF. Port hold waits for the
# global routes, because input hold turns on the tree's arrival at the port registers against the
# mean, and the routed tree runs faster than its estimate.
set step $::env(REPAIR_STEP)
set flow_corners [dict get {setup slow hold {fast slow}} $step]
source flow/setup.tcl
read_db $::env(REPAIR_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# REPAIR
if {$step eq "setup"} {
  repair_timing -setup
} else {
  leave_out_port_hold
  repair_hold_recorded $reports/3_cts_hold_cells.txt -hold_margin 5 {*}$::env(HOLD_OPTIONS)
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
if {$step eq "hold"} {
  report_design_area
  report_regions $reports/3_cts_regions.rpt
  report_cell_mix $reports/3_cts_cells.rpt
}

# SAVE
write_db $::env(REPAIR_OUT)
