# Layout picture of a level

# Level and files
set design $::env(DESIGN)
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set build_dir [file dirname $def_file]
set corner SS
source flow/asap7.cfg.tcl
source flow/$design.cfg.tcl

# Read the kit, the macros and the blocks
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $level_macros {
  read_lef $lef_dir/$master.lef
}
foreach view $block_views {
  read_lef [dict get $view lef]
}
read_def $def_file

# Draw cells and macros without wires or power
puts "layout_image: drawing $design into $image_file"
save_image -width 1200 -display_option {Nets/* false} $image_file
