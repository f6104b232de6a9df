set flow_corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
read_db $results/6_final.odb
source $platform/setRC.tcl

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
