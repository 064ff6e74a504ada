# Power grid

set stage pdn
source flow/open.tcl
read_db $build_dir/floorplan.odb
tool_settings
read_timing_setup

# Supply nets on every cell
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach link $core_links {
  lassign $link from to cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $from $to]
  } else {
    add_pdn_connect -grid core -layers [list $from $to] -cut_pitch $cut_pitch
  }
}

# Grids over the macros
foreach grid $macro_grids {
  set name [dict get $grid name]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells [dict get $grid cells] -halo [dict get $grid halo]
  foreach strap [dict get $grid straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach link [dict get $grid links] {
    lassign $link from to cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $from $to]
    } else {
      add_pdn_connect -grid $name -layers [list $from $to] -cut_pitch $cut_pitch
    }
  }
}

# Build and check each supply net
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage pdn
