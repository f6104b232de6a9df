# Fast corner first, for hold repair through the XOR cells (see the clock tree's repair).
set flow_corners {fast slow}
source flow/setup.tcl
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# LAYERS
# Signals use M1 to M7, M1 for pin access only. M8 and M9 carry the supply mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $reports/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The routed tree runs faster than its estimate, clk's far more than aclk's, so aclk is balanced
# again on the global routes. The scan_en tree is repaired with the scan controls free, as in
# placement.
global_route -start_incremental
balance_aclk -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_sdc $::env(SDC_FILE)
repair_timing -setup
repair_hold_recorded $reports/4_route_hold_cells.txt -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $reports/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $results/4_route.odb
write_def $results/4_route.def

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/4_route.spef
read_spef $results/4_route.spef
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/4_route_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/4_route_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_regions $reports/4_route_regions.rpt
report_cell_mix $reports/4_route_cells.rpt
report_port_registers $reports/4_route_port_registers.rpt
report_clock_slews $reports/4_route_clock_slews.rpt
