set flow_corners slow
source flow/setup.tcl
read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. The two have different pin lists, so
# each flop is rebuilt under its own name rather than swapped in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops made scannable"

# GLOBAL PLACEMENT
# The lanes get no fences. Each reaches all twelve north banks through the crossbar, so the placer
# stretches it along the north row as a band, and which lane takes which band is its own choice.
set place_density 0.60
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Sixteen chains, stitched by location. Each clock gets chains in proportion to its flops, so no
# chain mixes clk and aclk. A domain's flops are cut into bands of equal count by height, and a
# chain snakes through its band in an even number of strips, starting and ending at the east edge
# where its ports are. No chain may end on the first flop of a synchronizer.
set chain_count 16
set domains {}
set chained 0
foreach clock {clk aclk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      lappend flops $flop
    }
  }
  dict set domains $clock $flops
  incr chained [llength $flops]
}
if {$chained != $swapped} {
  error "scan: $chained of $swapped scan flops are clocked by clk or aclk"
}
set aclk_chains [expr {max(1, round($chain_count * [llength [dict get $domains aclk]] / double($chained)))}]
set domain_chains [dict create clk [expr {$chain_count - $aclk_chains}] aclk $aclk_chains]

proc first_sync_stage {flop} {
  if {![regexp {sync} [$flop getName]]} {
    return 0
  }
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  return [expr {![string match SDFH* [[$source getMaster] getName]] || ![regexp {sync} [$source getName]]}]
}

set strip_height 5.0
set chains {}
dict for {clock flops} $domains {
  set placed [lsort -real -index 2 [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $flop [um $x] [um $y]
  }]]
  set bands [dict get $domain_chains $clock]
  set per_band [expr {double([llength $placed]) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $placed [expr {round($band * $per_band)}] [expr {round(($band + 1) * $per_band) - 1}]]
    set bottom [lindex $members 0 2]
    set top [lindex $members end 2]
    set strips [expr {2 * max(1, round(($top - $bottom) / (2 * $strip_height)))}]
    set keyed [lmap member $members {
      lassign $member flop x y
      set strip [expr {min($strips - 1, int($strips * ($y - $bottom) / max($top - $bottom, 0.001)))}]
      list $flop [expr {$strip % 2 ? $x : -$x}] $strip
    }]
    set order [lmap member [lsort -integer -index 2 [lsort -real -index 1 $keyed]] { lindex $member 0 }]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_sync_stage [lindex $order $last]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [lindex $order $last]]
    lappend chains [list [expr {($bottom + $top) / 2}] $clock $order]
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : ""}
    }] ""]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [lindex $inputs 0]
  }
}
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

set index 0
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain mean_y clock order
  set previous [port_net scan_in\[$index\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  # The port was tied low until now; the tie and buffers left with no load go too.
  set port [$block findBTerm scan_out\[$index\]]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    remove_unloaded $tied
  }
  $port connect $previous
  puts [format "scan: chain %2d on %-4s %4d flops, band at %.1f um" $index $clock [llength $order] $mean_y]
  incr index
}

# SPARE CELLS
# The fabric comes after the chains, so its flops stay plain and off them, and before the tree,
# which hangs its flops on clk and aclk.
source flow/spares.tcl

# REPAIR
# The functional constraints hold scan_en at 0, which hides its tree from repair, and the shift
# mode then finds its slews over the limit. The tree is repaired with the scan controls free, and
# the constraints are read again after.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
# Slew is repaired to 5% inside the limit, since the sign-off's extraction reads a few
# picoseconds above the router's estimate.
repair_design -slew_margin 5
read_sdc $::env(SDC_FILE)

# DETAILED PLACEMENT
detailed_placement
check_placement

# SPARE PLACES
# Repair after the tree may move cells off the supply rails that sag most, and a spare or a
# revision tie moved that way leaves its cluster or its partner. Both are locked once legal.
set locked 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_r\d+_c\d+_} $name] || [regexp {^u_regs\.g_revision\[\d+\]\.u_tie\.u_(high|low)$} $name]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "spares: $locked spare and revision tie cells locked in place"

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/2_place_setup.rpt
report_worst_slack -max
report_tns
report_unit_paths $reports/2_place_paths.rpt 30
report_design_area
report_regions $reports/2_place_regions.rpt
report_cell_mix $reports/2_place_cells.rpt

# SAVE
write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
