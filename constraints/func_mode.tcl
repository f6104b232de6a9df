set constraints [file dirname [info script]]

source $constraints/clocks_func.tcl

# MODE
# Functional mode holds both scan controls low. The tester alone raises them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $constraints/boundary.tcl
source $constraints/ports_func.tcl
source $constraints/resets.tcl
