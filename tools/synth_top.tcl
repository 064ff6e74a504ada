# Top level synthesis

# Output folder, threads and the slice's timing view, from the project's root
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set slice_lib [lindex $argv 2]
file mkdir $out_dir
source flow/asap7.cfg.tcl
set_thread_count $threads

# Libraries at SS, the slices as placed blocks
read_liberty [concat [kit_libs SS] [macro_libs {fakeregfile_128x64}] [list $slice_lib]]
read_lef $tech_lef
read_lef $cell_lefs
flow_source $rc_script

# Keep scan cells and clock gates out of the mapping
set_dont_use [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7*}]

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each pop buffer whole, so that the floorplan can place all of its cells in the
# north strip above its slice
set_keep_hierarchy -in_place psb_pop_buffer

# Sources, without the slice's, which stands as its Liberty cell
read_rtl -top psb_top rtl/psb_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/top/*.sv]]
read_sdc -read_dir /opt/signoff constraints/psb_top.sdc

# Keep the RTL's clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/psb_top.v
