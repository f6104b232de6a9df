# One corner a session, in the open timer, which extracts the layout itself and reads the
# constraints after, as sign-off does. The port budgets count from the register nearest the mean
# clock arrival, and that register is picked when the constraints are read. In the router's timer,
# on the same layout and extraction, the pick fell on another of the registers that lie within a
# hundredth of a picosecond of the mean, 5 ps apart in latency, and no common clock path was
# credited between that register and a port register, which put the AXI inputs' hold 9 ps below
# the sign-off's. The router's own extraction moved the pick too.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(REPORT_DEF)
set flow_corners [list $::env(REPORT_CORNER)]
source flow/setup.tcl

# EXTRACTION
# The extraction rules and the technology LEF hold no via resistance, so the cut layers take the
# platform's first.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/$::env(REPORT_PREFIX)_$::env(REPORT_CORNER).spef
write_spef $spef
read_spef $spef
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
# The five worst paths from the inputs and to the outputs of each clock, one a port, with the
# reference register that the budgets count from.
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
  report_check_types -max_slew -max_capacitance -violators
  report_clock_skew
  report_clock_latency
  report_port_registers $reports/${prefix}_port_registers.rpt
  report_clock_slews $reports/${prefix}_clock_slews.rpt
  report_cell_mix $reports/${prefix}_cells.rpt
}
