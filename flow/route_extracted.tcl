# Two sessions on the detailed routes, by EXTRACTED_STEP: the register paths' hold at both corners,
# then port hold at the fast corner alone, as on the global routes. Each reads the open timer's
# extraction of the stage before, which gives the sign-off's hold within 0.1 ps. The global routes'
# estimate puts the clock pins 17 to 19 ps late at the fast corner, and unevenly, so endpoints that
# it repaired to 5 ps reached sign-off with 1 ps. Only the endpoints that miss are repaired here.
set step $::env(EXTRACTED_STEP)
set flow_corners [dict get {hold {fast slow} ports fast} $step]
source flow/setup.tcl
read_db $::env(ROUTE_IN)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# PARASITICS
# Nets that the repair changes are estimated from their global routes.
foreach corner $flow_corners {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$step eq "hold"} {
  leave_out_port_hold
}
report_worst_slack -max
report_worst_slack -min

# FROZEN
# The routed tree and the registers stay as they are, and cells that keep their master keep
# their place, so that only the repaired nets are routed again.
set_dont_use {SDF* ICG*}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# The detailed router takes a few nets far off their global routes (a 14 um lane net went 80 um
# over the banks on M7), so slew is repaired here too, in the first session, at the slow corner's
# extraction. Registers keep their masters, as their clock pins are routed.
global_route -start_incremental
if {$step eq "hold"} {
  set_dont_use {SDF* DFF* ICG* DHL* DLL*}
  repair_design -slew_margin 5
}
set cell_file [dict get {hold 4_route_extracted_hold_cells.txt ports 4_route_extracted_port_hold_cells.txt} $step]
repair_hold_recorded $reports/$cell_file -hold_margin 5 {*}$::env(HOLD_OPTIONS)

# PLACEMENT
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master x y status
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  }
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "extracted $step: $moved resized cells moved"
check_placement

# DETAILED ROUTE
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_extracted_$step.rpt
detailed_route -output_drc $reports/4_route_extracted_${step}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
write_db $::env(ROUTE_OUT)
write_def [file rootname $::env(ROUTE_OUT)].def

# REPORTS
# The database is written before extraction, which drops the router's patches.
if {$step eq "ports"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $::env(ROUTE_OUT)].spef
  report_design_area
  report_regions $reports/4_route_regions.rpt
  report_cell_mix $reports/4_route_cells.rpt
}
