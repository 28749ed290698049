set block_dir [file dirname [file normalize [info script]]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

open_stage $env(PNR_DIR) 6_final

# the chip routes over the macro on M8 and M9 only, so each layer in use is closed over the whole outline
write_abstract_lef -bloat_occupied_layers $env(ABSTRACT)
