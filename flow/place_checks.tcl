set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $::env(PLACE_ODB)
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every name in the constraints must match an object, and every endpoint must
# be timed. Endpoints that check_setup calls unconstrained pass only where a
# set_max_delay times them (the reset synchronizers' first stages).
tee -variable sdc_text -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend faults "constraints: $line"
  }
}
tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  tee -variable path_text -quiet [list report_checks -to $pins -format end]
  if {![regexp {MET|VIOLATED} $path_text]} {
    lappend faults "unconstrained endpoint: $name"
  }
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name: outside the die"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "checks: [llength $macros] macros"

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $reports/place_checks_placement.rpt} message]} {
  lappend faults "placement: $message"
}

# SUPPLIES
# Every supply pin of every cell and macro is on its net, and each net is one piece.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "supply: [expr {$open_supplies - 10}] more supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/place_checks_$net.rpt} message]} {
    lappend faults "supply: $net: $message"
  }
}

# VERDICT
foreach fault $faults {
  puts "checks: $fault"
}
if {[llength $faults]} {
  error "checks: [llength $faults] faults in the placed design"
}
puts "checks: placed design clean"
