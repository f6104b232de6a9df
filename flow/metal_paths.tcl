# The paths that the metal fix touched, in a database before and after it: setup at the slow
# corner or hold at the fast one, a corner a session.
set flow_corners $::env(PATHS_CORNER)
source flow/setup.tcl
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set endpoints {}
foreach pattern {u_regs.last_pivot_row* u_regs.read_q?0?* u_regs.read_q?1?*} {
  foreach inst [get_cells $pattern] {
    lappend endpoints [get_pins -of_objects $inst -filter "name == D"]
  }
}
set delay [expr {$::env(PATHS_CORNER) eq "slow" ? "max" : "min"}]
foreach pin $endpoints {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  puts [format "paths: %s %s %s slack %.1f ps from %s" $::env(PATHS_LABEL) $::env(PATHS_CORNER) \
    [get_full_name $pin] [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]]]
}
