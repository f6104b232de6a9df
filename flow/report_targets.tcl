set session $::env(TARGETS_SESSION)
set flow_corners [expr {$session eq "cells" ? "slow" : $session}]
source flow/setup.tcl
read_db $::env(TARGETS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set lines {}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::scale / $::scale}]
}

if {$session eq "cells"} {
  # CELL COUNT
  lappend lines "rule cells are all standard cells, clock tree cells and hold buffers included, but not taps, fillers, decaps or macros"
  set counted [dict create]
  set cell_area 0.0
  set vt_count [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set spare_count 0
  set spare_area 0.0
  set macro_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macro_count
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    dict set counted [$inst getName] 1
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^spare_r\d+_c\d+_} [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + [master_area $master]}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr vt_count ${vt}VT
    } else {
      dict incr vt_count other
    }
  }
  lappend lines [format "cells %d, area %.2f um2" [dict size $counted] $cell_area]
  dict for {vt count} $vt_count {
    lappend lines "vt $vt $count cells"
  }
  lappend lines [format "spares %d, area %.2f um2" $spare_count $spare_area]

  # HOLD BUFFERS
  # Every stage that repairs hold lists its added instances as "INSTANCE MASTER". A listed instance
  # counts once, at the area of the master it has now, as long as it is still in the design.
  set masters [dict create]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      dict set masters [$master getName] 1
    }
  }
  set hold_cells [dict create]
  foreach list_file $::env(TARGETS_HOLD_LISTS) {
    if {![file isfile $list_file]} {
      lappend lines "hold list $list_file missing"
      continue
    }
    set channel [open $list_file]
    set text [read $channel]
    close $channel
    set listed 0
    set present 0
    set resized 0
    set number 0
    set entries [expr {$text eq "" ? {} : [split [string trimright $text "\n"] "\n"]}]
    foreach line $entries {
      incr number
      if {![regexp {^(\S+) (\S+)$} $line -> name listed_master] || ![dict exists $masters $listed_master]} {
        lappend lines "hold list $list_file unparsed line $number: $line"
        continue
      }
      incr listed
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $counted $name]} {
        continue
      }
      incr present
      if {[[$inst getMaster] getName] ne $listed_master} {
        incr resized
      }
      dict set hold_cells $name [master_area [$inst getMaster]]
    }
    lappend lines "hold list $list_file: $listed listed, $present in the design, $resized resized since"
  }
  set hold_area 0.0
  foreach area [dict values $hold_cells] {
    set hold_area [expr {$hold_area + $area}]
  }
  lappend lines [format "hold buffers %d, area %.2f um2" [dict size $hold_cells] $hold_area]

  # OUTLINE
  # Starting utilization as the floorplan sized the core: the synthesized cells plus the macros over
  # the core area.
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lappend lines [format "die %.3f x %.3f um" \
    [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]]
  lappend lines [format "core %.3f x %.3f um" \
    [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]
  lappend lines [format "macros %d, area %.2f um2" $macro_count $macro_area]
  set netlist $::env(TARGETS_NETLIST)
  if {[file isfile $netlist]} {
    set synthesized 0
    set synthesized_area 0.0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(\S+)\s} $line -> word] && [dict exists $masters $word]} {
        set master [$db findMaster $word]
        if {![$master isBlock]} {
          incr synthesized
          set synthesized_area [expr {$synthesized_area + [master_area $master]}]
        }
      }
    }
    close $channel
    lappend lines [format "synthesized cells %d, area %.2f um2, from %s" $synthesized $synthesized_area $netlist]
  } else {
    lappend lines "synthesized netlist $netlist missing"
  }
} else {
  # TIMING
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  # The scan enable switches between the modes, so its tree is held to the limits too, with the
  # scan controls free as the sign-off's slew check reads them.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  read_spef $::env(TARGETS_SPEF)
  lappend lines "corner $session [dict get $corner_tag $session]"

  # PARASITICS
  # A SPEF of another revision leaves nets unannotated, and their slews would come from the
  # estimate. Only drivers of nets without loads, such as an unused adder output, may lack it.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set unloaded 0
  set partial -1
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
    } elseif {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        incr unloaded
      }
    }
  }
  lappend lines "parasitics $unannotated drivers unannotated, $unloaded of them without loads, $partial partly annotated"

  # CLOCK NETS
  # The tree is traced from the clock ports through buffers, inverters and clock gates, and ends
  # at whatever else its nets reach: register and bank clock pins.
  set clock_nets [dict create]
  set pending {}
  foreach port {clk aclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  lappend lines [format "clock nets %d traced, %d in the timer" \
    [dict size $clock_nets] [llength [sta::find_all_clk_nets]]]

  # TRANSITION
  # The larger of rise and fall at every pin of every signal net, ports included.
  set time_scale [expr {[sta::unit_scale time] / 1e-12}]
  set data_limit $::env(TARGETS_DATA_LIMIT)
  set worst [dict create clock 0.0 data 0.0]
  set where [dict create clock none data none]
  set pins [dict create clock 0 data 0]
  set over 0
  set clock_pin_names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "data"}]
    set net_pins [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
    foreach bterm [$net getBTerms] {
      lappend net_pins [sta::db_to_sta_pin $bterm]
    }
    foreach pin $net_pins {
      set slew [expr {[get_property $pin slew_max] * $time_scale}]
      dict incr pins $kind
      if {$kind eq "clock"} {
        dict set clock_pin_names [get_full_name $pin] 1
      } elseif {$slew > $data_limit} {
        incr over
      }
      if {$slew > [dict get $worst $kind]} {
        dict set worst $kind $slew
        dict set where $kind [get_full_name $pin]
      }
    }
  }
  set sinks [all_registers -clock_pins]
  set reached 0
  foreach pin $sinks {
    if {[dict exists $clock_pin_names [get_full_name $pin]]} {
      incr reached
    }
  }
  lappend lines "clock sinks $reached of [llength $sinks] register and bank clock pins"
  lappend lines [format "clock pins %d, worst %.1f ps at %s" \
    [dict get $pins clock] [dict get $worst clock] [dict get $where clock]]
  lappend lines [format "data limit %.1f ps" $data_limit]
  lappend lines [format "data pins %d, worst %.1f ps at %s, %d over the limit" \
    [dict get $pins data] [dict get $worst data] [dict get $where data] $over]
}

# REPORT
set report [open $reports/$session.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
