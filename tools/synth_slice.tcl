# Stash slice synthesis

# Output folder, threads and RTL folder, from the project's root
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_dir [lindex $argv 2]
file mkdir $out_dir
source flow/asap7.cfg.tcl
set_thread_count $threads

# Libraries at SS
read_liberty [concat [kit_libs SS] [macro_libs {fakeram_256x128 fakeram7_64x28}]]
read_lef $tech_lef
read_lef $cell_lefs
flow_source $rc_script

# Keep scan cells and clock gates out of the mapping
# Scan flops are swapped in after the floorplan, and the only clock gates are those
# that the RTL instantiates.
set_dont_use [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7*}]

# Registers as written
# The sign-off's RTL check pairs registers by name, so none may be joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top psb_slice $rtl_dir/psb_pkg.sv [lsort [glob $rtl_dir/lib/*.sv]] [lsort [glob $rtl_dir/slice/*.sv]]
read_sdc -read_dir /opt/signoff constraints/psb_slice.sdc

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
write_netlist $out_dir/psb_slice.v
