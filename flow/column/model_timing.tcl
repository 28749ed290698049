source $env(BLOCK_SETUP)
set column_dir [file dirname [file normalize [info script]]]
source $column_dir/column.tcl

read_liberty $env(MODEL)
read_verilog $env(COLUMN_TOP)
link_design ${design}_column
read_sdc $column_dir/constraints.tcl

write_column_slacks $env(ROWS) $env(SKEWS)
