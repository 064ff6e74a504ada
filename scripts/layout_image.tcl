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

# Crop to the box in IMAGE_AREA, "x0 y0 x1 y1" in um, or draw the whole die
set area_option {}
set extent ""
if {[info exists ::env(IMAGE_AREA)] && [string trim $::env(IMAGE_AREA)] ne ""} {
  set area [string trim $::env(IMAGE_AREA)]
  if {[llength $area] != 4} {
    error "layout_image: IMAGE_AREA needs four numbers in um, x0 y0 x1 y1, not \"$area\""
  }
  foreach value $area {
    if {![string is double -strict $value]} {
      error "layout_image: IMAGE_AREA needs four numbers in um, x0 y0 x1 y1, not \"$area\""
    }
  }
  lassign $area x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    error "layout_image: IMAGE_AREA $area is an empty box"
  }
  set area_option [list -area $area]
  set extent " over $area um"
}

# Draw the signal wires, cells and macros, without the supply nets and the fillers,
# at the width that IMAGE_WIDTH gives (2400 pixels unless set)
set image_width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
puts "layout_image: drawing $design into $image_file$extent"
save_image -width $image_width {*}$area_option -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $image_file
