source $env(BLOCK_SETUP)
set column_dir [file dirname [file normalize [info script]]]
source $column_dir/../lib/stage.tcl
source $column_dir/column.tcl

set corners [list $env(CORNER)]
read_timing_libraries
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_verilog $env(NETLIST)
read_verilog $env(COLUMN_TOP)
link_design -hier ${design}_column
read_sdc $column_dir/constraints.tcl

# each copy's own parasitics, then the nets between the copies and from the column's ports, whose two halves the
# timer would otherwise leave unjoined at the copies' edges, without the resistance between them
read_spef -path u_copy0 $env(SPEF)
read_spef -path u_copy1 $env(SPEF)
read_spef $env(COLUMN_PARASITICS)

write_column_slacks $env(ROWS) $env(SKEWS)
