# Three sessions, by ROUTE_STEP, each on its own global routes. Setup is repaired at the slow
# corner alone and port hold at the fast corner alone, where the port budgets' reference
# register is the one that sign-off picks at each. The register paths' hold is repaired between
# them at both corners, fast corner first for the XOR cells' hold arcs, so that a hold buffer keeps
# the slow corner's setup, and slew is repaired after it at the slow corner's. The last session
# routes.
set step $::env(ROUTE_STEP)
set flow_corners [dict get {setup slow hold {fast slow} ports fast} $step]
source flow/setup.tcl
read_db $::env(ROUTE_IN)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# LAYERS
# Signals use M1 to M7, M1 for pin access only. M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/4_route_congestion_$step.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# REPAIR
global_route -start_incremental
switch $step {
  setup {
    # The routed tree runs faster than its estimate, clk's far more than aclk's, so aclk is
    # balanced again on the global routes. The scan_en tree is repaired with the scan controls
    # free, and slew to 5% inside the limit, as in placement. The constraints are read again
    # after, and setup is repaired on the paths that miss. Slew is repaired once more after, for
    # the buffers that the setup repair added. Then slack beyond 10 ps goes back to area and
    # leakage, before hold repair, which takes both corners.
    balance_aclk -global_routing
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 5
    read_sdc $::env(SDC_FILE)
    repair_timing -setup {*}$::env(ROUTE_SETUP_OPTIONS)
    repair_design -slew_margin 5
    repair_timing -recover_power 100 -setup_margin 10
  }
  hold {
    leave_out_port_hold
    repair_hold_recorded $reports/4_route_hold_cells.txt -hold_margin 5
    repair_design -slew_margin 5
  }
  ports {
    repair_hold_recorded $reports/4_route_port_hold_cells.txt -hold_margin 5 {*}$::env(HOLD_OPTIONS)
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_${step}_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
# Hold is repaired once more on the detailed routes' extraction (flow/route_extracted.tcl).
if {$step eq "ports"} {
  detailed_route -output_drc $reports/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  check_placement
  write_db $::env(ROUTE_OUT)
  write_def [file rootname $::env(ROUTE_OUT)].def
} else {
  write_db $::env(ROUTE_OUT)
}
