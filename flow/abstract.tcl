# Slice views for the top

set stage abstract
source flow/open.tcl
read_db $build_dir/place.odb

# Constraints without the port drivers, which the arcs of a timing view would otherwise
# count a second time at the top
set sdc_for_views 1
read_timing_setup
estimate_parasitics -placement

# Abstract with every used layer closed over the slice, written with the SS view
file mkdir $build_dir/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}

# Timing view of this session's one corner
# With several corners loaded, a view would take the slow corner's clock to output.
write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
