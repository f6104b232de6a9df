set flow_corners slow
source flow/setup.tcl
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set report [open $reports/lanes.rpt w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "database $::env(ROUTED_ODB)"
say "parasitics $::env(SPEF_FILE)"
say ""

# UNITS
# A cell belongs to the unit of its instance path. Cells that the flow added (repair and hold
# buffers, the clock tree) carry no path and belong to no unit.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_solver\.g_lane\[(\d+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_solver\.u_([a-z]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_solver\.} $name]} {
    return solver
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set registers [dict create]
proc is_register {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::registers $name]} {
    dict set ::registers $name [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
  }
  return [dict get $::registers $name]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# CONES
# trace follows the combinational cells from a set of nets to the first registers, forward to
# their data inputs or backward to their outputs. Scan inputs are not data, so a scan chain never
# counts as a path. It returns the links of each net toward the start, and the registers reached
# with the net at each. collect walks the links back from some of those nets, which gives every
# net on the paths to those registers alone.
proc trace {start_nets direction} {
  set links [dict create]
  foreach net $start_nets {
    dict set links $net {}
  }
  set ends {}
  set pending $start_nets
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      set steps {}
      if {$direction eq "forward"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] ni {SI SE}} {
              lappend ends [list $inst $net]
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend steps [$output getNet]
            }
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
          lappend ends [list $inst $net]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend steps [$input getNet]
          }
        }
      }
      foreach step $steps {
        if {![dict exists $links $step]} {
          lappend next $step
        }
        dict lappend links $step $net
      }
    }
    set pending $next
  }
  return [list $links $ends]
}

proc collect {links end_nets} {
  set seen [dict create]
  set pending $end_nets
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      if {![dict exists $seen $net]} {
        dict set seen $net 1
        lappend next {*}[dict get $links $net]
      }
    }
    set pending $next
  }
  return [dict keys $seen]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  return [um [$wire getLength]]
}

# Routed wire on the paths to the registers of each unit. A net on the paths to several units is
# shared out evenly among them, so the units add up to the whole cone.
proc shared_wire {links units} {
  set users [dict create]
  set group_nets [dict create]
  dict for {name found} $units {
    set nets [collect $links [dict keys [dict get $found nets]]]
    dict set group_nets $name $nets
    foreach net $nets {
      dict incr users $net
    }
  }
  set lengths [dict create]
  dict for {name nets} $group_nets {
    set total 0.0
    foreach net $nets {
      set total [expr {$total + [net_length $net] / [dict get $users $net]}]
    }
    dict set lengths $name $total
  }
  return $lengths
}

# Registers reached by a trace, by unit: the instances and the nets at their inputs or outputs.
proc ends_by_unit {ends} {
  set units [dict create]
  foreach end $ends {
    lassign $end inst net
    set unit [unit_of [$inst getName]]
    dict set units $unit insts $inst 1
    dict set units $unit nets $net 1
  }
  return $units
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# FLOORPLAN
# The lane area lies east of the west cluster and below the north row. Its columns are centred on
# the four factor pairs, which is where the floorplan meant each lane to sit.
set core [$block getCoreArea]
set north_bottom [$core yMax]
set cluster_east [$core xMin]
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bank [bank_of [$inst getName]]
  if {![llength $bank]} {
    error "bank [$inst getName] matches no line of the bank file"
  }
  dict set banks $bank $inst
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < [dbu 0.048]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set cluster_east [expr {max($cluster_east, [$box xMax])}]
  }
}
if {[dict size $banks] != 20} {
  error "found [dict size $banks] banks, expected 20"
}
set area_x0 [um $cluster_east]
set area_y0 [um [$core yMin]]
set area_x1 [um [$core xMax]]
set area_y1 [um $north_bottom]

set pair_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pair_x [lindex [centre [list [dict get $banks [list factor_a $lane]] [dict get $banks [list factor_b $lane]]]] 0]
}
set column_edges [list $area_x0]
for {set lane 1} {$lane < 4} {incr lane} {
  lappend column_edges [expr {([lindex $pair_x [expr {$lane - 1}]] + [lindex $pair_x $lane]) / 2}]
}
lappend column_edges $area_x1
set band_count 4
set band_height [expr {($area_y1 - $area_y0) / $band_count}]

say [format "lane area: x %.1f to %.1f um, y %.1f to %.1f um, north row above" $area_x0 $area_x1 $area_y0 $area_y1]
say "factor pair centres: [lmap x $pair_x { format %.1f $x }] um"
say "lane columns: [lmap x $column_edges { format %.1f $x }] um"
say [format "bands of %.1f um, band 1 under the north row" $band_height]
say ""

# LANES AND UNITS
# Where each unit's cells are: their centre, the box of their centres, the middle 80% of them in x
# and y, the share of a lane's area in the column of its own factor pair, and the shares in the
# north row (between the banks), in each band of the lane area, and west of it.
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict lappend unit_cells $unit $inst
  }
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc place_of {x y} {
  global area_x0 area_y1 band_count band_height
  if {$y >= $area_y1} {
    return 0
  }
  if {$x < $area_x0} {
    return [expr {$band_count + 1}]
  }
  return [expr {1 + min($band_count - 1, int(($area_y1 - $y) / $band_height))}]
}

say [format "%-10s %6s %8s %13s %27s %13s %13s %7s  %s" unit cells "area um2" "centre um" "box um" \
  "x 10-90% um" "y 10-90% um" "column" "share: north row, bands 1 to 4, west"]
foreach unit [lsort [dict keys $unit_cells]] {
  set insts [dict get $unit_cells $unit]
  if {[llength $insts] < 10} {
    continue
  }
  set area 0.0
  set xs {}
  set ys {}
  set in_column 0.0
  set by_place [lrepeat [expr {$band_count + 2}] 0.0]
  if {[regexp {^lane (\d)} $unit -> lane]} {
    set column_x0 [lindex $column_edges $lane]
    set column_x1 [lindex $column_edges [expr {$lane + 1}]]
  } else {
    set column_x0 0.0
    set column_x1 0.0
  }
  foreach inst $insts {
    set part [cell_area $inst]
    set area [expr {$area + $part}]
    lassign [centre [list $inst]] x y
    lappend xs $x
    lappend ys $y
    if {$x >= $column_x0 && $x < $column_x1} {
      set in_column [expr {$in_column + $part}]
    }
    set place [place_of $x $y]
    lset by_place $place [expr {[lindex $by_place $place] + $part}]
  }
  lassign [centre $insts] centre_x centre_y
  set column_text [expr {$column_x1 > $column_x0 ? [format "%5.1f%%" [expr {100.0 * $in_column / $area}]] : "-"}]
  say [format "%-10s %6d %8.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %7s  %s" $unit \
    [llength $insts] $area $centre_x $centre_y [percentile $xs 0.0] [percentile $ys 0.0] [percentile $xs 1.0] \
    [percentile $ys 1.0] [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9] \
    $column_text [join [lmap part $by_place { format "%5.1f%%" [expr {100.0 * $part / $area}] }] " "]]
}
say ""

# Density of every standard cell, the flow's own included, in each band and in the north row
# between the banks.
set place_cells [lrepeat [expr {$band_count + 2}] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lassign [centre [list $inst]] x y
  set place [place_of $x $y]
  lset place_cells $place [expr {[lindex $place_cells $place] + [cell_area $inst]}]
}
set bank_area 0.0
foreach bank [dict keys $banks] {
  if {[lindex $bank 0] in {factor_a factor_b vector}} {
    set bank_area [expr {$bank_area + [cell_area [dict get $banks $bank]]}]
  }
}
set north_free [expr {([um [$core xMax]] - [um [$core xMin]]) * ([um [$core yMax]] - $area_y1) - $bank_area}]
say [format "north row between the banks: %.1f um2 of cells in %.1f um2, %.1f%%" \
  [lindex $place_cells 0] $north_free [expr {100.0 * [lindex $place_cells 0] / $north_free}]]
set band_area [expr {($area_x1 - $area_x0) * $band_height}]
for {set band 1} {$band <= $band_count} {incr band} {
  say [format "band %d: %.1f um2 of cells in %.1f um2, %.1f%%" $band [lindex $place_cells $band] $band_area \
    [expr {100.0 * [lindex $place_cells $band] / $band_area}]]
}
say ""

# REGIONS
report_regions $reports/lanes_regions.rpt
puts $report [string trimright [read [open $reports/lanes_regions.rpt]]]
puts $report ""

# BANK TO LANE
# Read data leaves a bank for the crossbar's register beside it, then fans out to every lane.
# Write data reaches a bank from lane registers through the crossbar's select, whose own cone
# (the sequencer's slot) is listed with it. Wire is routed length per data bit. Distance is from
# the centre of the bank's data pins to the centre of the lane registers reached, which are
# counted for each lane.
set crossbar_registers {}
say "bank to lane, routed wire per data bit and distance (um)"
say [format "%-10s %7s %13s %13s %13s %13s %15s  %s" bank "to reg" "lane 0" "lane 1" "lane 2" "lane 3" \
  "lane registers" "write cone, wire per data bit (registers)"]
foreach bank [lsort [dict keys $banks]] {
  if {[lindex $bank 0] ni {factor_a factor_b vector}} {
    continue
  }
  set inst [dict get $banks $bank]
  set read_nets {}
  set read_pins {}
  set write_nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match rd_out* $pin]} {
      lappend read_nets [$iterm getNet]
      set box [$iterm getBBox]
      lappend read_pins [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    } elseif {[string match wd_in* $pin]} {
      lappend write_nets [$iterm getNet]
    }
  }
  set bits [llength $read_nets]
  set pins_at [list [expr {[tcl::mathop::+ {*}[lmap pin $read_pins { lindex $pin 0 }]] / $bits}] \
    [expr {[tcl::mathop::+ {*}[lmap pin $read_pins { lindex $pin 1 }]] / $bits}]]

  lassign [trace $read_nets forward] links ends
  set bank_registers [lsort -unique [lmap end $ends { lindex $end 0 }]]
  set to_register [expr {[tcl::mathop::+ {*}[lmap net [dict keys $links] { net_length $net }]] / $bits}]
  lappend crossbar_registers {*}$bank_registers

  lassign [trace [output_nets $bank_registers] forward] links ends
  set units [ends_by_unit $ends]
  set lengths [shared_wire $links $units]
  set cells {}
  set counts {}
  for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $units "lane $lane"]} {
      lappend cells "-"
      lappend counts 0
      continue
    }
    set reached [dict keys [dict get $units "lane $lane" insts]]
    lappend cells [format "%6.1f %6.1f" [expr {[dict get $lengths "lane $lane"] / $bits}] \
      [distance $pins_at [centre $reached]]]
    lappend counts [llength $reached]
  }

  lassign [trace $write_nets backward] links ends
  set units [ends_by_unit $ends]
  set sources [lmap {unit length} [shared_wire $links $units] {
    format "%s %.1f (%d)" [expr {$unit eq "" ? "other" : $unit}] [expr {$length / $bits}] \
      [dict size [dict get $units $unit insts]]
  }]
  say [format "%-10s %7.1f %13s %13s %13s %13s %15s  %s" [join $bank _] $to_register {*}$cells [join $counts /] \
    [join [lsort $sources] ", "]]
}
set crossbar_registers [lsort -unique $crossbar_registers]
say ""

# BROADCAST
# Each lane's FMA result register drives the substitution bus to every other lane's operand
# collector in the same cycle, and the solver's registered multiplier and pivot buses, which then
# drive every lane. Wire is routed length per result bit, or per bus register for the second leg.
# Distance is between the centres of the registers at both ends.
set results_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_solver\.g_lane\[(\d+)\]\.u_lane\.u_fma\.y\[\d+\]} [string map {\\ {}} [$inst getName]] -> lane]} {
    dict lappend results_of $lane $inst
  }
}
say "result broadcast, routed wire per result bit and distance (um)"
say [format "%-7s %13s %13s %13s %13s %13s" from "lane 0" "lane 1" "lane 2" "lane 3" solver]
set bus_registers {}
for {set lane 0} {$lane < 4} {incr lane} {
  set sources [dict get $results_of $lane]
  if {[llength $sources] != 32} {
    error "lane $lane has [llength $sources] result registers, expected 32"
  }
  set source_at [centre $sources]
  lassign [trace [output_nets $sources] forward] links ends
  set units [ends_by_unit $ends]
  set lengths [shared_wire $links $units]
  set cells {}
  foreach unit {{lane 0} {lane 1} {lane 2} {lane 3} solver} {
    if {$unit eq "lane $lane"} {
      lappend cells own
    } elseif {![dict exists $units $unit]} {
      lappend cells "-"
    } else {
      set reached [centre [dict keys [dict get $units $unit insts]]]
      lappend cells [format "%6.1f %6.1f" [expr {[dict get $lengths $unit] / 32.0}] [distance $source_at $reached]]
    }
  }
  if {[dict exists $units solver]} {
    lappend bus_registers {*}[dict keys [dict get $units solver insts]]
  }
  say [format "%-7s %13s %13s %13s %13s %13s" "lane $lane" {*}$cells]
}

set bus_registers [lsort -unique $bus_registers]
set bus_at [centre $bus_registers]
lassign [trace [output_nets $bus_registers] forward] links ends
set units [ends_by_unit $ends]
set lengths [shared_wire $links $units]
set cells {}
foreach unit {{lane 0} {lane 1} {lane 2} {lane 3}} {
  set reached [centre [dict keys [dict get $units $unit insts]]]
  lappend cells [format "%6.1f %6.1f" [expr {[dict get $lengths $unit] / [llength $bus_registers]}] \
    [distance $bus_at $reached]]
}
say [format "%-7s %13s %13s %13s %13s  (per bus register, %d registers)" solver {*}$cells [llength $bus_registers]]
say ""

# WORST PATHS
# Setup at the slow corner with the given parasitics: the ten worst paths, the units that each
# passes, and the box that its pins span. Then the worst path of each crossbar and broadcast leg.
proc path_line {path_end} {
  set units {}
  set xs {}
  set ys {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
    lassign [centre [list $inst]] x y
    lappend xs $x
    lappend ys $y
  }
  set box [format "x %.1f to %.1f, y %.1f to %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  return [format "%7.1f  %s -> %s\n         through %s, %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $units " > "] $box]
}

say "worst setup paths at the slow corner (ps)"
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  say [path_line $path_end]
}
say ""

set bank_cells [get_cells [lmap inst [dict values $banks] { $inst getName }]]
set result_cells [get_cells [lmap inst [concat {*}[dict values $results_of]] { $inst getName }]]
set legs [list \
  "bank read to its register" [list -from $bank_cells] \
  "bank register to lane" [list -from [get_cells [lmap inst $crossbar_registers { $inst getName }]]] \
  "bank inputs" [list -to $bank_cells] \
  "result broadcast" [list -from $result_cells]]
say "worst setup path of each leg (ps)"
foreach {leg options} $legs {
  set path_end [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_end]} {
    error "no path for $leg"
  }
  say "$leg"
  say [path_line [lindex $path_end 0]]
}

# The worst result path overall may stay in its own lane, so the worst one into another lane
# is looked for among the nearest endpoints.
set found 0
foreach path_end [find_timing_paths -path_delay max -from $result_cells -group_path_count 500 \
    -endpoint_path_count 1 -sort_by_slack] {
  set from [unit_of [get_full_name [get_property $path_end startpoint]]]
  set to [unit_of [get_full_name [get_property $path_end endpoint]]]
  if {[string match "lane *" $to] && $to ne $from} {
    say "result broadcast to another lane"
    say [path_line $path_end]
    set found 1
    break
  }
}
if {!$found} {
  error "no result path into another lane among the 500 nearest endpoints"
}
close $report
