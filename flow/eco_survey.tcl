# The base as the revision's rules see it, one mode and corner a session: hold endpoints below the
# round's margin over the 10 ps uncertainty, and data nets near or over the 120 ps limit.
set flow_corners $::env(SURVEY_CORNER)
source flow/setup.tcl
read_db $::env(SURVEY_ODB)
read_spef $::env(SURVEY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set corner $::env(SURVEY_CORNER)
set mode $::env(SURVEY_MODE)
set report [open $reports/eco_survey_${mode}_$corner.rpt w]

# KINDS
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    return bank
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return other
}

# HOLD ENDPOINTS
set margin $::env(SURVEY_MARGIN)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set clock [get_name [get_property $path endpoint_clock]]
  set class "$clock [pin_kind $start] -> [pin_kind $end]"
  dict lappend classes $class [get_property $path slack]
}
set failing [llength [lsearch -all -inline -not [lmap path $paths { expr {[get_property $path slack] < 0.0 ? 1 : {}} }] {}]]
puts $report "$mode mode, $corner corner"
puts $report "hold endpoints below $margin ps: [llength $paths], below 0 ps: $failing"
dict for {class slacks} $classes {
  set worst [tcl::mathfunc::min {*}$slacks]
  puts $report [format "  %-40s %6d endpoints, worst %6.1f ps" $class [llength $slacks] $worst]
}
foreach path [lrange $paths 0 9] {
  puts $report [format "  %6.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# DATA NET TRANSITION
# Every load pin over 110 ps, grouped by its net's driver. The scan enable switches between the
# modes, so its tree is read with the scan controls free.
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > 110.0} {
    dict set nets [$net getName] $worst
  }
}
puts $report "data nets over 110 ps: [dict size $nets], over 120 ps: [llength [lsearch -all -inline -not [lmap {name slew} $nets { expr {$slew > 120.0 ? $name : {}} }] {}]]"
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  puts $report [format "  %6.1f ps  %-22s fanout %3d  %7.1f um  %s" $slew $master \
    [expr {[$net getITermCount] - 1}] $length $name]
}
close $report
puts [read [open $reports/eco_survey_${mode}_$corner.rpt]]
