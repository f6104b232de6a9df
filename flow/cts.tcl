set flow_corners {slow fast}
source flow/setup.tcl
read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The platform's clock wire is 51 ohm/um; the tree is routed on M4 to M7, which M5 represents.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# BANK CLOCKS
# Each bank is clocked through a clock gate of its own. The gates leave the tree builder's sinks, or
# it would put the banks on a macro tree of their own and clock them well before the registers
# around them. They are hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set bank_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend bank_gates [list $inst $sink]
      $iterm disconnect
      break
    }
  }
}
puts "cts: [llength $bank_gates] bank clock gates held off the tree"

# TREES
# The sign-off holds clock pins to 60 ps at the typical corner, about 70 ps at the slow one, so
# the tree is built to that rather than to the constraints' 100 ps. Word gates of the lane
# contexts drive 32 registers each and otherwise stay unbuffered at 80 ps.
set_max_transition 70 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Each bank's gate is placed at the bank's clock pin and clocked from the nearest net that feeds
# leaf buffers of clk registers outside the clock gates. The gate stands in the place of a leaf
# buffer, so the bank is clocked with the registers around it.
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
# The gate drives the bank's 25 fF clock pin. An ICGx1 takes 170 ps there at the slow corner, about
# four times a leaf buffer, so the gate gets the drive of a leaf buffer.
set bank_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $bank_gates {
  lassign $entry gate iterm
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set feed [[[$leaf findITerm A] getNet] getFirstOutput]
    lassign [[expr {$feed eq "NULL" ? $leaf : [$feed getInst]}] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate swapMaster $bank_gate_master
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation [expr {$x + [dbu 2.0]}] $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# AXI CLOCK BALANCE
balance_aclk -placement
read_sdc $::env(SDC_FILE)

# SAVE
write_db $results/3_cts_tree.odb
