# The typical corner alone, for the static drop. Timing is reported in sessions of one corner
# each, after this one.
set flow_corners typical
source flow/setup.tcl
read_db $results/4_route.odb
source $platform/setRC.tcl

# FILL
# Fillers only: decaps beside routed wires can break their spacing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# SAVE
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# EXTRACTION
# The constraints are read after the extraction, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_design_area

# STATIC DROP
# An estimate before the sign-off's own: typical corner, a tenth of the cycles switching, and
# 1.2 mW for each bank, fed at the modeled bumps. The platform gives M8 and M9 no resistance, so
# they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3 -corner typical
  }
}
report_power -corner typical
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner typical -vsrc $results/$net_name.vsrc \
    -error_file $reports/6_final_$net_name.grid -voltage_file $reports/6_final_$net_name.voltage.csv
}
