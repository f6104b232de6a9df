set rules [file dirname [info script]]

source $rules/rules.tcl
source $rules/../shift_mode.tcl
