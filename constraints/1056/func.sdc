set rules [file dirname [info script]]

source $rules/rules.tcl
source $rules/../func_mode.tcl
