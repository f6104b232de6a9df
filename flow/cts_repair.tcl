# The libraries are read with the fast corner first. The platform's RVT XOR and XNOR cells at FF
# carry an arc that the slow corner's do not, and a session that links the slow corner first
# drops it at FF, which reads hold through those cells up to 9 ps better than a fast-corner session
# alone. Linked at FF, the slow corner's setup through them moves by under 0.1 ps.
set flow_corners {fast slow}
source flow/setup.tcl
read_db $results/3_cts_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_hold_recorded $reports/3_cts_hold_cells.txt -hold_margin 5
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/3_cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $reports/3_cts_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_regions $reports/3_cts_regions.rpt
report_cell_mix $reports/3_cts_cells.rpt
report_port_registers $reports/3_cts_port_registers.rpt
report_clock_slews $reports/3_cts_clock_slews.rpt

# SAVE
write_db $results/3_cts.odb
write_def $results/3_cts.def
