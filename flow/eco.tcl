# The routed base under the next stepping's rules. The libraries are read with the fast corner
# first, for the XOR cells' hold arcs, and the typical corner too, since sign-off checks hold there.
set flow_corners {fast slow typical}
source flow/setup.tcl
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# BASE PARASITICS
# Every corner reads the base's extraction, before the constraints, as sign-off reads them. Nets
# that the round changes are estimated from their global routes.
foreach corner {fast slow typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# FROZEN
# Registers, clock gates and the banks keep their masters, and no clock net is buffered or
# resized. The start state of every cell but fill is kept for the change report.
set_dont_use {SDF* DFF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
    incr clock_nets
  }
}
puts "eco: $clock_nets clock nets held"

set start [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  dict set start_nets [$net getName] [lsort $pins]
}

# BASE HOLD CELLS
# The base's hold cell files come along, so that the cell mix counts both revisions' buffers.
foreach list_file [glob $::env(ECO_BASE_REPORTS)/*_hold_cells.txt] {
  file copy -force $list_file $reports/base_[file tail $list_file]
}

# ROUND
# Slew first, then hold at the endpoints that miss a margin over the 10 ps, and at no others,
# while setup keeps its own margin. The scan
# enable switches between the modes, so its tree is repaired with the scan controls free, as in
# the base's placement and routing.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_sdc $::env(SDC_FILE)
repair_hold_recorded $reports/eco_hold_cells.txt -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)

# PLACEMENT
# Cells of the start state that kept their master are locked, so only added and resized cells
# move. Each keeps the status it had afterwards.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  }
}
check_placement

# CHANGED NETS
# Every net whose pins changed or moved loses its wires and is routed again.
set moved [dict create]
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $state master x y
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    dict set moved $name $inst
  }
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  set changed [expr {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [lsort $pins]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The repair commands take the wires off the nets that they change, so the nets to route are
# counted as the signal nets left without wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr rerouted
  }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - [llength $added])}]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
  [llength $added] [llength $resized] [dict size $moved] $removed $rerouted]
set changes [open $reports/eco_changes.txt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach inst $resized {
  puts $changes "resized [$inst getName] [lindex [dict get $start [$inst getName]] 0] [[$inst getMaster] getName]"
}
dict for {name inst} $moved {
  puts $changes "moved $name [lrange [dict get $start $name] 1 2] [$inst getLocation]"
}
close $changes

# ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# SAVE
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# EXTRACTION
# The revision's timing is reported in sessions of one corner each, after this one.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {fast slow typical} {
  read_spef -corner $corner $results/6_final.spef
}
report_check_types -max_slew -max_capacitance -violators
report_regions $reports/eco_regions.rpt
report_cell_mix $reports/eco_cells.rpt
report_clock_slews $reports/eco_clock_slews.rpt
