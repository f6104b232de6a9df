# One corner a session, with the extraction read before the constraints, as sign-off reads them:
# the port budgets count from the register nearest the mean clock arrival, and that register is
# picked when the constraints are read, from the parasitics and the corners then loaded.
set flow_corners $::env(REPORT_CORNER)
source flow/setup.tcl
read_db $::env(REPORT_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PATHS
set prefix $::env(REPORT_PREFIX)
set corner $::env(REPORT_CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set name [expr {$check eq "max" ? "setup" : "hold"}]
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/${prefix}_${name}_$corner.rpt
report_worst_slack -$check
report_tns

# PORT PATHS
# The five worst paths from the inputs and to the outputs, one a port, with the reference
# register that the budgets count from.
set ports [open $reports/${prefix}_ports_${name}_$corner.txt w]
foreach {side ports_of} {input all_inputs output all_outputs} {
  set option [expr {$side eq "input" ? "-from" : "-to"}]
  set found 0
  foreach path_end [find_timing_paths $option [$ports_of] -path_delay $check -group_path_count 5 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    puts $ports [format "%s %s %s %s %.2f" $side $name \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
    incr found
  }
  if {!$found} {
    error "report_timing: no $side port path at $corner"
  }
}
foreach clock {clk aclk} {
  puts $ports "reference $clock [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
close $ports
puts [read [open $reports/${prefix}_ports_${name}_$corner.txt]]

# CLOCKS AND CELLS
if {$corner eq "slow"} {
  report_clock_skew
  report_clock_latency
  report_port_registers $reports/${prefix}_port_registers.rpt
  report_clock_slews $reports/${prefix}_clock_slews.rpt
  report_cell_mix $reports/${prefix}_cells.rpt
}
