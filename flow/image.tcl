source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $result_dir/8_detail_place.def

# supply straps hide the cells, so the picture leaves them out
set width [dict get {rxquad 800 calcorr 1600} $level]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $result_dir/${level}_placed.png
