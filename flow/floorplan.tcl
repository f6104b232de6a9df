# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
set flow_corners slow
source flow/setup.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design ifs
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]

# OUTLINE
# The outline was sized at RTL freeze, from the synthesized cells before scan plus the macros, at
# 52% and 1.5:1: 628 rows of 4,710 sites. It is fixed since, so that every configuration has the
# same outline and the speed grade drops in for the 960 MHz block.
set rows 628
set sites 4710
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
puts [format "outline: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# BANKS
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set bank [bank_of [$inst getName]]
  if {![llength $bank]} {
    error "bank [$inst getName] matches no line of the bank file"
  }
  dict set banks $bank [$inst getName]
}
if {[dict size $banks] != 20} {
  error "found [dict size $banks] banks, expected 20"
}

# LANE AREA
# Cells of the lanes, by instance path, against the lane area's width below.
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_solver\.g_lane\[\d+\]\.} [string map {\\ {}} [$inst getName]]]} {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# MACROS
# Banks stand in facing pairs, pins toward a shared channel: the west bank of a pair is mirrored
# (MY), so that its pin edge faces east. All twelve factor and vector banks line the north edge.
# The lane area takes the east of the core, as wide as the lanes' cells needed at 55% below the
# north row at freeze, and the factor pairs are spread evenly along its north edge. No lane is
# tied to a pair: the crossbar connects every lane to every bank, so the placer lays each lane
# as a band along the row. The vector pairs
# stand west of the lane area, above the base and tile pairs of the west cluster, and the west
# band keeps the rest for the AXI side. Rows of banks are 0.48 um apart, because a bank's lowest
# pin lies 48 nm from its edge and the router cannot reach it beside the obstruction of a bank
# right below. Heights are rounded down to 48 nm, which puts every bank pin on an M4 track.
set bank_width 8.36
set bank_height 42.0
set channel 14.04
set row_gap 0.48
set pair_width [expr {2 * $bank_width + $channel}]
# The width was set at RTL freeze from the lanes' synthesized cells (11,649 um2) and is fixed
# since, with the outline, so that the banks and the exchange pins stand where they did in every
# configuration.
set lane_width 166.037
set cluster_east [expr {$core_x + $core_width - $lane_width}]
set pairs [list [expr {$cluster_east - 2 * $pair_width}] [expr {$cluster_east - $pair_width}]]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pairs [expr {$cluster_east + ($lane + 0.5) * $lane_width / 4 - $pair_width / 2}]
}
set columns [concat {*}[lmap west_x $pairs { list $west_x [expr {$west_x + $bank_width + $channel}] }]]

# The west band holds the AXI side. Its rows end in taps at both ends, so it needs no 14 um, but
# it must hold a few cells between them.
set west_band [expr {[lindex $columns 0] - $core_x}]
if {$west_band < 5.0} {
  error [format "west band of %.2f um: the core is too narrow for six bank pairs" $west_band]
}
puts [format "macros: lanes %.1f um wide for %.0f um2 of lane cells (%.0f%% below the north row), west band %.1f um" \
  $lane_width $lane_area [expr {100.0 * $lane_area / ($lane_width * ($core_height - $bank_height))}] $west_band]

set north_row {
  {vector 0} {vector 1} {vector 2} {vector 3}
  {factor_a 0} {factor_b 0} {factor_a 1} {factor_b 1}
  {factor_a 2} {factor_b 2} {factor_a 3} {factor_b 3}
}
set cluster_upper {{base 0} {base 1} {base 2} {base 3}}
set cluster_lower {{tile 0} {tile 1} {tile 2} {tile 3}}
set y [expr {0.048 * floor(($core_y + $core_height - $bank_height) / 0.048 + 1e-6)}]
foreach row [list $north_row $cluster_upper $cluster_lower] {
  foreach {west_bank east_bank} $row {west_x east_x} $columns {
    if {$west_bank eq ""} {
      break
    }
    place_macro -macro_name [dict get $banks $west_bank] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [dict get $banks $east_bank] -location [list $east_x $y] -orientation R0 -exact
  }
  set y [expr {$y - $bank_height - $row_gap}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
set macro_halo 0.54
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins go in the order of the pin-order file: west and east edges from south to north on M4,
# the south edge from west to east on M5. The exchange pins are centred on the west cluster's
# east edge, so that input registers fall toward the cluster and drain registers toward the lanes.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set pins [dict create west {} south {} east {}]
set order_file [open flow/pin_order.txt]
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge pin
  dict lappend pins $edge $pin
}
close $order_file

proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}
proc place_edge {edge names first last layer} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($last - $first) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west  { set location [list 0 [on_track $along 0.012 0.048]] }
      east  { set location [list $die_width [on_track $along 0.012 0.048]] }
      south { set location [list [on_track $along 0.012 0.048] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
set edge_keepout 4.0
place_edge west [dict get $pins west] [expr {$core_y + $edge_keepout}] \
  [expr {$core_y + $core_height - $edge_keepout}] M4
place_edge east [dict get $pins east] [expr {$core_y + $edge_keepout}] \
  [expr {$core_y + $core_height - $edge_keepout}] M4
set exchange_pitch 0.432
set exchange_centre [expr {[lindex $columns 3] + $bank_width}]
set exchange_span [expr {$exchange_pitch * ([llength [dict get $pins south]] - 1)}]
place_edge south [dict get $pins south] [expr {$exchange_centre - $exchange_span / 2}] \
  [expr {$exchange_centre + $exchange_span / 2}] M5

# POWER GRID
# M1 and M2 rails, M5 and M6 straps, M7 risers, and an M8 and M9 mesh under the modeled bumps.
# M5 crosses the banks' M4 supply bars. The cut pitches keep V6 and V8 arrays at the kit's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo 0.54
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.8
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# POWER SOURCES
# The chip's bump array is modeled as 16 um pads on a 40 um pitch, centred on the die, with VDD and
# VSS alternating. Each pad feeds its net's M9 straps beneath it, at three points along each strap.
# The points go to the sign-off's power sources and to the drop analysis of the last stage.
set bump_pitch 40.0
set pad_size 16.0
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {($die_width - $bump_pitch * ($bump_columns - 1)) / 2}]
set first_y [expr {($die_height - $bump_pitch * ($bump_rows - 1)) / 2}]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
      }
    }
  }
}
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $x - $pad_size / 2 || $x0 > $x + $pad_size / 2} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        dict lappend sources $net_name [list [expr {($x0 + $x1) / 2}] [expr {$y + $offset}]]
      }
    }
  }
}
set toml [open $results/power_sources.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  set vsrc [open $results/$net_name.vsrc w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc [format "%.3f, %.3f, 1.6, %s" {*}$point [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
  }
  close $vsrc
}
close $toml
puts "power: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points, $bump_columns x $bump_rows pads"

# SAVE
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
