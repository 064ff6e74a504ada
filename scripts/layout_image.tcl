# Layout picture of a level

# Level and files
set design $::env(DESIGN)
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set build_dir [file dirname $def_file]
if {[file tail $build_dir] eq "final"} {
  set build_dir [file dirname $build_dir]
}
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

# Draw the signal wires, cells and macros, without the supply nets and the fillers,
# at the width that IMAGE_WIDTH gives (2400 pixels unless set)
set image_width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
puts "layout_image: drawing $design into $image_file"
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $image_file
