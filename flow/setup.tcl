set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# UNITS
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# LIBRARIES
# Each stage names the corners it reads in flow_corners (slow, fast, typical). The groups and
# their releases are the platform's; a later SIMPLE release at FF is left out.
set corner_tag {slow SS fast FF typical TT}
set cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $cell_groups {
      read_liberty -corner $corner \
        [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*] 0]
    }
  }
  # The memory has a typical view only, so every corner reads the same file.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# DONT USE
# DFFHQx4 has no scan twin, and the negative-edge flops serve no register of this block.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# BANKS
# Each bank is known by its instance path in the crossbar, as the bank file gives it: a set
# (factor_a, factor_b, base, vector, tile) and a number. bank_of returns both, or nothing.
set bank_patterns {}
set bank_file [open flow/banks.txt]
foreach line [split [read $bank_file] "\n"] {
  if {[regexp {^\s*([a-z_]+)\s+(\S+)} $line -> bank_set pattern]} {
    lappend bank_patterns $bank_set $pattern
  }
}
close $bank_file
proc bank_of {name} {
  set plain [string map {\\ {}} $name]
  foreach {bank_set pattern} $::bank_patterns {
    if {[regexp $pattern $plain -> index]} {
      return [list $bank_set $index]
    }
  }
  return {}
}

# REGIONS
# Floorplan regions, found from the banks: the west band, the channel of each facing pair, the
# strip under the west cluster and the lane area. The report gives each region's cell density and
# whitespace over its rows.
proc report_regions {file} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set west [$core xMax]
  set cluster_east [$core xMin]
  set cluster_bottom [$core yMax]
  set north_bottom [$core yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {min($west, [$box xMin])}]
    if {[$core yMax] - [$box yMax] < 0.048 * $scale} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set cluster_east [expr {max($cluster_east, [$box xMax])}]
      set cluster_bottom [expr {min($cluster_bottom, [$box yMin])}]
    }
  }
  set regions [list \
    "west band" [list [$core xMin] [$core yMin] $west [$core yMax]] \
    "cluster strip" [list $west [$core yMin] $cluster_east $cluster_bottom] \
    "lanes" [list $cluster_east [$core yMin] [$core xMax] $north_bottom]]
  foreach left $macros {
    if {[$left getOrient] ne "MY"} {
      continue
    }
    set box [$left getBBox]
    foreach right $macros {
      set other [$right getBBox]
      if {[$right getOrient] eq "R0" && [$other yMin] == [$box yMin] && [$other xMin] > [$box xMax] \
          && [$other xMin] - [$box xMax] < 30 * $scale} {
        lappend regions "channel [bank_of [$left getName]]" [list [$box xMax] [$box yMin] [$other xMin] [$box yMax]]
      }
    }
  }

  set row_area [dict create]
  set cell_area [dict create]
  foreach {name box} $regions {
    dict set row_area $name 0.0
    dict set cell_area $name 0.0
  }
  foreach row [$block getRows] {
    set rect [$row getBBox]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
      set height [expr {min($y1, [$rect yMax]) - max($y0, [$rect yMin])}]
      if {$width > 0 && $height > 0} {
        dict set row_area $name [expr {[dict get $row_area $name] + $width * $height / $scale / $scale}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set rect [$inst getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach {name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
        dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
        break
      }
    }
  }
  set report [open $file w]
  puts $report [format "%-22s %10s %10s %8s %11s" region "rows um2" "cells um2" density whitespace]
  foreach {name box} $regions {
    set rows [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    puts $report [format "%-22s %10.1f %10.1f %7.1f%% %10.1f%%" $name $rows $cells $density [expr {100.0 - $density}]]
  }
  close $report
  puts [read [open $file]]
}

# HOLD CELLS
# Hold repair's cells are known by the stage that added them, not by their names: every instance
# that appears during the repair is listed with its master in the stage's hold cell file.
proc repair_hold_recorded {file args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold {*}$args
  set list [open $file w]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $list "[$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  close $list
  puts "hold repair: $added cells added, listed in $file"
}

# CELL MIX
# The shares that the targets cap: SLVT cells among all logic cells, and the area of hold buffers
# against the area of all logic cells. Taps, fillers and decaps are left out of both, and so is the
# spare-cell fabric, which the cell count and area include and name apart. Hold buffers are the
# cells that the hold cell files of the stages so far list.
proc report_cell_mix {file} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set hold_cells [dict create]
  foreach list_file [glob -nocomplain $::reports/*_hold_cells.txt] {
    set list [open $list_file]
    foreach line [split [read $list] "\n"] {
      if {[llength $line] == 2} {
        dict set hold_cells [lindex $line 0] 1
      }
    }
    close $list
  }
  set count [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^spare_r\d+_c\d+_} [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $cell_area}]
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr count $vt
    }
    if {[dict exists $hold_cells [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set report [open $file w]
  puts $report [format "cells %d, area %.1f um2, the spare fabric's %d cells and %.1f um2 among them" \
    $cells $area $spare_count $spare_area]
  set design_cells [expr {$cells - $spare_count}]
  set design_area [expr {$area - $spare_area}]
  foreach vt {R L SL} {
    puts $report [format "%-4s %6d cells, %5.1f%%" ${vt}VT [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $design_cells}]]
  }
  puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $design_area}]]
  close $report
  puts [read [open $file]]
}

# PORT REGISTERS
# The registers behind each port, found through repeaters, and their clock arrival against their
# clock's mean at the slow corner. Sign-off holds them within 5% of the period or 30 ps of it.
proc report_port_registers {file} {
  set block [ord::get_db_block]
  set clock_of [dict create]
  foreach clock {clk aclk} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $cell] $clock
    }
  }
  set means [dict create clk [mean_clock_arrival clk slow] aclk [mean_clock_arrival aclk slow]]
  set report [open $file w]
  set worst 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk aclk} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set registers {}
    set pending [list $net]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
      set next {}
      foreach current $pending {
        if {[$bterm getIoType] eq "INPUT"} {
          foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
              continue
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
              lappend next [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
          }
        } else {
          set driver [$current getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend next [[$inst findITerm A] getNet]
          } elseif {[string match SDF* $master]} {
            lappend registers $inst
          }
        }
      }
      set pending $next
    }
    foreach inst $registers {
      set name [get_full_name [sta::find_instance [$inst getName]]]
      if {![dict exists $clock_of $name]} {
        continue
      }
      set clock [dict get $clock_of $name]
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set offset [expr {$arrival - [dict get $means $clock]}]
      set worst [expr {max($worst, abs($offset))}]
      incr count
      puts $report [format "%-16s %-48s %-4s %7.1f ps %+6.1f ps" [$bterm getName] $name $clock $arrival $offset]
    }
  }
  close $report
  puts [format "port registers: %d, farthest %.1f ps from their clock's mean arrival (clk %.1f ps, aclk %.1f ps)" \
    $count $worst [dict get $means clk] [dict get $means aclk]]
}

# WORST PATHS BY UNIT
# One line per failing or nearest endpoint: slack, start, end, and the units that the path passes,
# read from the instance names. Buffers added by the flow have no unit and are passed over.
proc report_unit_paths {file count} {
  set report [open $file w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set units {}
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)\.[^.]*/[^/]*$} $name -> unit] && [lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    puts $report [format "%8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts $report "          through [join $units { > }]"
  }
  close $report
}

# AXI CLOCK BALANCE
# aclk reaches fewer registers than clk, so its tree is shorter. Buffers in a chain at its root
# delay it to clk's mean insertion at the slow corner, as the two clocks are timed as one at the
# pins. A buffer is added or taken off while that brings the two means closer.
proc balance_aclk {parasitics} {
  set block [ord::get_db_block]
  for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics $parasitics
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    set net [[$block findBTerm aclk] getNet]
    set chain {}
    while {[$net getITermCount] == 1 && [string match aclk_balance* [[[lindex [$net getITerms] 0] getInst] getName]]} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      lappend chain $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    if {$gap > 10.0} {
      insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name aclk_balance -net_name aclk_delayed
    } elseif {$gap < -10.0 && [llength $chain]} {
      remove_buffers [list [[lindex $chain end] getName]]
    } else {
      break
    }
  }
  puts [format "balance: clk %.1f ps, aclk %.1f ps at slow, %d buffers at the aclk root" \
    [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow] [llength $chain]]
}

# CLOCK PIN SLEW
# The largest slew at a register or bank clock pin over the corners read, which is the slow
# corner's. The constraints cap clock nets at 100 ps, and the sign-off holds clock pins to 60 ps
# at the typical corner, about 70 ps at the slow one.
proc report_clock_slews {file} {
  set worst 0.0
  set where ""
  set over 0
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk]] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > 70.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  set report [open $file w]
  puts $report [format "clock pin slew: %.1f ps at %s, %d pins over 70 ps" $worst $where $over]
  close $report
  puts [read [open $file]]
}

# PORT PATHS
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, from the corners then loaded. Sign-off reads one corner a session, so
# a session with both corners picks another register and reads port paths a few picoseconds off.
# Setup is therefore repaired in sessions of the slow corner alone, and port hold in sessions of
# the fast corner alone. A session with both corners repairs the register paths' hold and leaves
# the ports' hold out.
proc leave_out_port_hold {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk}} {
      lappend inputs $port
    }
  }
  set_false_path -hold -from $inputs
  set_false_path -hold -to [all_outputs]
}
