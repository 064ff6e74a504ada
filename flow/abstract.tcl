# Abstract and timing views of a routed level

set stage abstract
source flow/open.tcl
# The level's closed database, which the build names (FINAL_START in flow/flow.mk)
read_db $::env(START_DB)
tool_settings

# Constraints without the port drivers, which the arcs of a timing view would otherwise
# count a second time in the parent
set sdc_for_views 1
set ::clock_tree_built 1
read_timing_setup

# Nominal delays in the view, but for the SRAMs' own margin
# The parent derates the view's arcs as it does its own cells, so the view leaves out
# the derate that applies everywhere and keeps only the SRAMs' further 5%.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[llength $level_macros]} {
  set sram_cells [get_lib_cells [lmap master $level_macros { list */$master }]]
  set_timing_derate -cell_delay -early 0.95 $sram_cells
  set_timing_derate -cell_delay -late 1.05 $sram_cells
}

# Parasitics of the routed wires
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
set spef_file $build_dir/abstract/${design}_$corner.spef
file mkdir $build_dir/abstract
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Abstract with every used layer closed over the level, written with the SS view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}

# Timing view of this session's one corner
# With several corners loaded, a view would take the slow corner's clock to output.
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
