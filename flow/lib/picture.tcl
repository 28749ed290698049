source $env(BLOCK_SETUP)

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $env(DEF)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
