set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/6_final.odb

# ABSTRACT
# The block uses every routing layer, M8 and M9 for its grid, so each layer is
# blocked over the whole outline and the chip reaches the block at its pins only.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
