set rules_dir [file dirname [info script]]

source $rules_dir/rules.tcl
source $rules_dir/../shift_mode.tcl
