set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/6_final.odb

# NETLIST
# Fillers and taps have no logic and no timing view, and the platform's
# simulation models lack the LVT and SLVT fillers, so they are left out.
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(VIEW_FILE)
