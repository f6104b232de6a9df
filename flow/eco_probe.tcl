# Hold slack of chosen endpoints in the survey's session (one corner, the base's extraction) or in
# the round's session (fast, slow and typical linked, each with the base's extraction), through the
# round's steps up to and after its hold repair. Nothing is saved.
set session $::env(PROBE_SESSION)
set flow_corners [expr {$session eq "survey" ? "fast" : "fast slow typical"}]
source flow/setup.tcl
read_db $::env(PROBE_ODB)
if {$session eq "survey"} {
  read_spef $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach corner $flow_corners {
    read_spef -corner $corner $::env(PROBE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set pins [lmap name $::env(PROBE_PINS) { get_pins $name }]

# REPORT
proc show {step} {
  foreach pin $::pins {
    foreach corner $::flow_corners {
      set corner_option [expr {$::session eq "survey" ? "" : "-corner $corner"}]
      set path [lindex [find_timing_paths -path_delay min -to $pin {*}$corner_option] 0]
      puts [format "probe: %-8s %-14s %-8s %s %.2f ps from %s" $::session $step $corner [get_full_name $pin] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
  foreach corner $::flow_corners {
    set corner_option [expr {$::session eq "survey" ? "" : "-corner $corner"}]
    set below [find_timing_paths -path_delay min {*}$corner_option -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(PROBE_MARGIN)]
    puts [format "probe: %-8s %-14s %-8s %d endpoints below %s ps" $::session $step $corner [llength $below] \
      $::env(PROBE_MARGIN)]
  }
}

show start
foreach pin $pins {
  report_checks -path_delay min -to $pin -format full_clock_expanded
}

# ROUND STEPS
if {$session eq "round"} {
  remove_fillers
  global_route -start_incremental
  report_parasitic_annotation
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  read_sdc $::env(SDC_FILE)
  show before_hold
  repair_hold_recorded $reports/probe_hold_cells.txt -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
  show after_hold
}
