source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $result_dir/8_detail_place.def

save_image -width 1600 $result_dir/${level}_placed.png
