# The metal-fix revision: revision 2's change made on the ECO revision's routed database by
# reconnecting spare and tie cells. No cell is added, removed, moved or resized.
set flow_corners {fast slow typical}
source flow/setup.tcl
read_db $::env(METAL_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

foreach corner {fast slow typical} {
  read_spef -corner $corner $::env(METAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# START STATE
# Every cell's master and place, fill and taps included, and every net's pins.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Cells by their plain name, without the escapes that the database keeps.
set cells_by_name [dict create]
foreach inst [$block getInsts] {
  dict set cells_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc register {pattern} {
  set found [dict values [dict filter $::cells_by_name key $pattern]]
  if {[llength $found] != 1} {
    error "metal: [llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}
proc cell {name} {
  if {![dict exists $::cells_by_name $name]} {
    error "metal: no cell $name"
  }
  return [dict get $::cells_by_name $name]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}
# The nets that carry a register's output, behind buffers and inverters that repair added, each
# with its polarity: 0 for the register's QN, 1 for its complement.
proc polarity_nets {net} {
  set nets [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || !([is_buffer $inst] || [is_inverter $inst])} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [dict exists $nets $out]} {
        continue
      }
      dict set nets $out [expr {[dict get $nets $current] ^ [is_inverter $inst]}]
      lappend queue $out
    }
  }
  return $nets
}
# The gates of a register's next-state cone to a depth of three gates, buffers passed, leaving
# out the cells that make the nets in skip.
proc next_state_gates {flop skip} {
  set gates {}
  set frontier [list [driver_of [$flop findITerm D]]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach gate $frontier {
      while {$gate ne "NULL" && [is_buffer $gate] && ![dict exists $skip [output_net $gate]]} {
        set gate [driver_of [$gate findITerm A]]
      }
      if {$gate eq "NULL" || [[$gate getMaster] isSequential] || $gate in $gates} {
        continue
      }
      if {[dict exists $skip [output_net $gate]]} {
        continue
      }
      lappend gates $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [driver_of $iterm]
        }
      }
    }
    set frontier $next
  }
  return $gates
}

# REGISTERS
set pivot_error [register {u_regs.pivot_error_q$*}]
set event [register {u_regs.events_q\[0\]$*}]
set rows {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend rows [register "u_regs.last_pivot_row\\\[$bit\\\]\$*"]
}
set pivot_error_nets [polarity_nets [output_net $pivot_error]]
set event_nets [polarity_nets [output_net $event]]

# LOGIC CHANGE
# Revision 1 loads PIVOT_ROW on pivot_error_q. Revision 2 loads it on
#   pivot_error_q & (~events_q[0] | event_clear[0])
# The second term is the hold term of EVENTS.PIVOT_ERROR's own next state, so the netlist already
# has it: the output of the gate in events_q[0]'s cone that reads events_q[0] back. A spare NAND2
# makes the new load enable's complement, which replaces ~pivot_error_q at the inputs of the row
# registers' cones:
#   pivot_capture_n = NAND2(pivot_error, hold term)
# pivot_error is taken from a net of that polarity that repair left, or else from a spare inverter.
set pivot_and_event [dict merge $pivot_error_nets $event_nets]
set hold_term {}
foreach gate [next_state_gates $event $pivot_and_event] {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [dict exists $event_nets [$iterm getNet]]} {
      lappend hold_term [output_net $gate]
    }
  }
}
set hold_term [lsort -unique $hold_term]
if {[llength $hold_term] != 1} {
  error "metal: [llength $hold_term] gates of events_q\[0\]'s cone read it back, expected one"
}
set hold_term [lindex $hold_term 0]
puts "metal: hold term of events_q\[0\] is [$hold_term getName]"

set targets {}
foreach row $rows {
  foreach gate [next_state_gates $row $pivot_and_event] {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [dict exists $pivot_error_nets $net]} {
        if {[dict get $pivot_error_nets $net] != 0} {
          error "metal: [$iterm getName] reads pivot_error_q true, expected its complement"
        }
        lappend targets $iterm
      }
    }
  }
}
set targets [lsort -unique $targets]
if {[llength $targets] < 2} {
  error "metal: [llength $targets] inputs of the row registers' cones read ~pivot_error_q, expected two or more"
}

# SPARES
# The nearest unused spare of each kind to the logic that it joins.
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set used {}
proc nearest_spare {pattern point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  dict for {name inst} $::cells_by_name {
    if {![string match spare_* $name] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {$name in $::used || [output_net $inst] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal: no unused spare $pattern is left"
  }
  lappend ::used [string map {\\ {}} [$best getName]]
  puts [format "metal: spare %s (%s) taken, %.1f um from the logic" [$best getName] \
    [[$best getMaster] getName] [um $best_distance]]
  return $best
}
# Spares, their tie nets and the revision's ties are dont_touch, so that repair leaves them.
# The fix frees exactly the cells and nets that it edits.
proc free {object} {
  if {$object ne "NULL"} {
    $object setDoNotTouch 0
  }
}
proc reconnect {iterm net} {
  free [$iterm getInst]
  free [$iterm getNet]
  free $net
  $iterm disconnect
  $iterm connect $net
}
proc new_output {spare pin name} {
  free $spare
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$spare findITerm $pin] connect $net
  return $net
}

set logic_centre [centre [concat $rows [list $pivot_error $event]]]
global_route -start_incremental

set pivot_error_net NULL
dict for {net polarity} $pivot_error_nets {
  if {$polarity == 1} {
    set pivot_error_net $net
    break
  }
}
if {$pivot_error_net eq "NULL"} {
  set inverter [nearest_spare INVx* $logic_centre]
  reconnect [$inverter findITerm A] [output_net $pivot_error]
  set pivot_error_net [new_output $inverter Y metal_pivot_error]
}
puts "metal: pivot_error_q taken from [$pivot_error_net getName]"
set nand [nearest_spare NAND2x* $logic_centre]
reconnect [$nand findITerm A] $pivot_error_net

# The hold term's gate is a small gate of the EVENTS register's cone, which can sit some 20 um from
# the row registers. A spare buffer beside it drives the wire to the NAND2, so that the gate keeps
# its own load and the wire's slew stays within the revision's 120 ps.
set hold_gate [[$hold_term getFirstOutput] getInst]
set buffer [nearest_spare BUFx* [centre [list $hold_gate]]]
reconnect [$buffer findITerm A] $hold_term
set hold_term_net [new_output $buffer Y metal_hold_term]
reconnect [$nand findITerm B] $hold_term_net
set capture_n_net [new_output $nand Y metal_pivot_capture_n]
foreach iterm $targets {
  puts "metal: [$iterm getName] from [[$iterm getNet] getName] to metal_pivot_capture_n"
  reconnect $iterm $capture_n_net
}

# REVISION
# Each ID bit is read from one cell of its tie pair. A bit whose value changes swaps the pair's
# two cells between their nets, so the read net keeps its name and its wires end at the other cell.
set revision $::env(METAL_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
  set high [cell "u_regs.g_revision\[$bit\].u_tie.u_high"]
  set low [cell "u_regs.g_revision\[$bit\].u_tie.u_low"]
  set want [expr {($revision >> $bit) & 1}]
  set from [expr {$want ? $low : $high}]
  set to [expr {$want ? $high : $low}]
  set read_net [output_net $from]
  if {$read_net eq "NULL" || [$read_net getITermCount] < 2} {
    continue
  }
  set spare_net [output_net $to]
  set from_pin [lindex [lmap iterm [$from getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set to_pin [lindex [lmap iterm [$to getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  free $from
  free $to
  free $read_net
  $from_pin disconnect
  if {$spare_net ne "NULL"} {
    free $spare_net
    $to_pin disconnect
    $from_pin connect $spare_net
  }
  $to_pin connect $read_net
  puts "metal: revision bit $bit now read from [$to getName]"
}

# CHANGED NETS
# Every net whose pins changed loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "metal: [llength $touched] nets touched: [join $touched { }]"

# ROUTE
global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# BASE LAYERS
# The fix fails if any cell, fill and taps included, changed its master, place or orientation.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    puts "metal: cell $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
  error "metal: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $start]}] added"
}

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
set changes [open $reports/metal_changes.txt w]
puts $changes "spares [join [lsort -unique $used] { }]"
puts $changes "nets [join $touched { }]"
close $changes
report_checks -path_delay max -through [get_nets {metal_pivot_error metal_hold_term metal_pivot_capture_n}] \
  -format full_clock_expanded -fields {slew cap fanout} > $reports/metal_paths_setup.rpt
report_checks -path_delay min -through [get_nets {metal_pivot_error metal_hold_term metal_pivot_capture_n}] \
  -format full_clock_expanded -fields {slew cap fanout} > $reports/metal_paths_hold.rpt
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
