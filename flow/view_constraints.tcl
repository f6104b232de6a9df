set flow_corners {slow fast}
source flow/setup.tcl
read_db $results/6_final.odb
foreach corner $flow_corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/ifs_$corner.spef
}

# CONSTRAINTS
# Port budgets count from a register at the tree's mean arrival, which the
# constraints find once the tree is built, so the file is written after it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_FILE)
