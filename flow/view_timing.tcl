set flow_corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
read_db $results/6_final.odb
read_spef $::env(VIEWS_DIR)/ifs_$::env(VIEW_CORNER).spef

# TIMING MODEL
# The functional constraints come without their driving cells, which name the
# slow library and stand in for the chip's own drivers. Each corner is written in
# a session of its own, so that no other corner's delays reach its model.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ifs_$::env(VIEW_CORNER) -cell_name ifs $::env(VIEW_FILE)
