source $env(BLOCK_SETUP)

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $env(DEF)

# the small picture of the documents shows cells, macros and the clock tree, since signal wires hide them at that size
set width 1600
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists env(IMAGE_WIDTH)]} {
  set width $env(IMAGE_WIDTH)
  lappend options -display_option {Nets/Signal false}
}
save_image -width $width {*}$options $env(IMAGE)
