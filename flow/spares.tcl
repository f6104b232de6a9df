# CLUSTER CONTENTS
# The placement stage sources this after the scan chains, with its block open. Each tie takes
# about half of a cluster's inputs, so both constants are at hand for a fix. A metal fix adds no
# cell, so it repairs its own timing from the cluster's inverters and buffers, which are LVT.
set cluster_cells {
  nand2 NAND2x1_ASAP7_75t_R 3 low
  nor2 NOR2x1_ASAP7_75t_R 3 high
  aoi21 AOI21x1_ASAP7_75t_R 2 low
  oai21 OAI21x1_ASAP7_75t_R 2 high
  inv INVx2_ASAP7_75t_L 2 high
  inv INVx4_ASAP7_75t_L 1 high
  buf BUFx2_ASAP7_75t_L 1 high
  buf BUFx4_ASAP7_75t_L 1 high
}
set spare_flop DFFHQNx1_ASAP7_75t_R

# GRID
set spare_pitch 30.0
set spare_reach 2.5            ;# half a cluster's width, um
set bank_halo 0.54             ;# the floorplan's halo around the banks
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set spare_columns [expr {max(1, round($core_width / $spare_pitch))}]
set spare_rows [expr {max(1, round($core_height / $spare_pitch))}]
set step_x [expr {$core_width / $spare_columns}]
set step_y [expr {$core_height / $spare_rows}]

# Banks with their halo and spare_reach around them, where no cluster point may lie.
# The west band, west of every bank, is the AXI side's, and its clusters get an aclk flop too.
set bank_boxes {}
set west_band [um [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$bank_halo + $spare_reach}]
    lappend bank_boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    set west_band [expr {min($west_band, [um [$box xMin]])}]
  }
}

proc spare_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc spare_inst {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc input_pins {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc output_pins {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

# CLUSTERS
set clock_nets [dict create clk [[$block findBTerm clk] getNet] aclk [[$block findBTerm aclk] getNet]]
set site_width 0.054
set row_height 0.270
set clusters 0
set skipped 0
set moved 0
set spare_area 0.0
set kept {}
set spare_flops {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $step_x}]
    set y [expr {$core_y + ($row + 0.5) * $step_y}]

    # A point on a bank moves along its row to the nearest place where the cluster clears every
    # bank, so that the channels and the gaps of the north row and the west cluster get their
    # own clusters. It is skipped if that is over half a pitch away.
    set candidates [list $x]
    foreach box $bank_boxes {
      lassign $box x0 y0 x1 y1
      if {$y > $y0 && $y < $y1} {
        lappend candidates $x0 $x1
      }
    }
    set best ""
    foreach candidate $candidates {
      set free [expr {$candidate >= $core_x + $spare_reach && $candidate <= $core_x + $core_width - $spare_reach}]
      foreach box $bank_boxes {
        lassign $box x0 y0 x1 y1
        if {$candidate > $x0 && $candidate < $x1 && $y > $y0 && $y < $y1} {
          set free 0
        }
      }
      if {$free && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
        set best $candidate
      }
    }
    if {$best eq "" || abs($best - $x) > $step_x / 2} {
      incr skipped
      continue
    }
    if {$best != $x} {
      incr moved
    }
    set x $best

    set prefix spare_r${row}_c${column}
    set ties [dict create low [spare_net ${prefix}_low] high [spare_net ${prefix}_high]]
    set cells [list [list tielo TIELOx1_ASAP7_75t_R low] [list tiehi TIEHIx1_ASAP7_75t_R high]]
    set odd [expr {($row + $column) % 2}]
    set members [concat $cluster_cells [list [expr {$odd ? "xnor2" : "xor2"}] \
      [expr {$odd ? "XNOR2x2_ASAP7_75t_R" : "XOR2x2_ASAP7_75t_R"}] 1 low]]
    set numbers [dict create]
    foreach {kind master count tie} $members {
      for {set index 0} {$index < $count} {incr index} {
        dict incr numbers $kind
        lappend cells [list ${kind}_[expr {[dict get $numbers $kind] - 1}] $master $tie]
      }
    }
    lappend cells [list dff_clk $spare_flop clk]
    if {$x < $west_band} {
      lappend cells [list dff_aclk $spare_flop aclk]
    }

    # Cells are laid out in two rows from the point, on the site grid, and legalized with the
    # rest by the detailed placement that follows.
    set left [expr {$core_x + $site_width * round(($x - 2.0 - $core_x) / $site_width)}]
    set bottom [expr {$core_y + $row_height * round(($y - $core_y) / $row_height)}]
    set cursor [list $left $left]
    set lane 0
    foreach cell $cells {
      lassign $cell kind master_name source
      set master [$db findMaster $master_name]
      set place_x [lindex $cursor $lane]
      set inst [spare_inst ${prefix}_$kind $master_name $place_x [expr {$bottom + $lane * $row_height}]]
      lset cursor $lane [expr {$place_x + [um [$master getWidth]]}]
      set lane [expr {1 - $lane}]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[string match TIE* $master_name]} {
        set net [dict get $ties $source]
        [lindex [output_pins $inst] 0] connect $net
        lappend kept $inst $net
      } elseif {$source in {clk aclk}} {
        [$inst findITerm CLK] connect [dict get $clock_nets $source]
        [$inst findITerm D] connect [dict get $ties low]
        lappend spare_flops $inst
      } else {
        foreach iterm [input_pins $inst] {
          $iterm connect [dict get $ties $source]
        }
        lappend kept $inst
      }
    }
    incr clusters
  }
}
global_connect

# Repair must leave the combinational spares, the ties and their nets as they are. The flops stay
# free, because the tree builder stops at a sink that it may not touch, and no repair
# has a reason to change them: their D is tied and their output drives nothing.
foreach object $kept {
  $object setDoNotTouch 1
}
puts [format "spares: %d clusters on a %d x %d grid of %.1f x %.1f um, %d moved off banks, %d skipped, %d flops (%d aclk), %.1f um2" \
  $clusters $spare_columns $spare_rows $step_x $step_y $moved $skipped [llength $spare_flops] \
  [llength [lsearch -all [lmap flop $spare_flops { $flop getName }] *_dff_aclk]] $spare_area]

# REVISION TIES
# Each bit of the ID's revision byte is read from one cell of its tie pair, and the other cell
# drives nothing, so the placer leaves it anywhere. It is put beside its partner, where a metal
# fix swaps the two, and both stay untouched by repair.
set pairs 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_regs\.g_revision\[\d+\]\.u_tie\.u_(high|low)$} $name -> side]} {
    continue
  }
  set net [[lindex [output_pins $inst] 0] getNet]
  $inst setDoNotTouch 1
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
  set partner [$block findInst [string map [dict get {low {u_low u_high} high {u_high u_low}} $side] [$inst getName]]]
  if {$partner eq "NULL"} {
    error "revision ties: $name has no partner"
  }
  if {$net eq "NULL" || [$net getITermCount] == 1} {
    lassign [$partner getLocation] partner_x partner_y
    $inst setLocation [expr {$partner_x + [[$partner getMaster] getWidth]}] $partner_y
  } else {
    incr pairs
  }
}
if {$pairs != 8} {
  error "revision ties: $pairs pairs with a loaded cell, expected 8"
}
puts "spares: 8 revision tie pairs kept side by side"
