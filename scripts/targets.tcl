# Targets of the project's own checks

# Clock tree, in ps
# Each placed slice meets its stated insertion within the tolerance. Flat insertion
# counts from the core_clk pin to every flop and SRAM clock pin, across both levels.
set slice_insertion_tolerance_ps 25.0
set flat_insertion_max_ps 600.0
set flat_skew_max_ps 100.0

# Clock of the cluster, in ps
# The cluster balances the cores and the mesh router to this insertion at SS. The
# block's sinks stand in the window below it at SS, the port registers in the narrower
# one.
set cluster_insertion_ps 600.0
set sink_window_ps {500.0 600.0}
set port_register_window_ps {550.0 600.0}

# Cells, in percent
set hold_buffer_area_max_pct 10.0
set slvt_cells_max_pct 28.0

# Floorplan
# The routed slice stands within one point of the stated utilization.
set partition_utilization_pct 54.0
set partition_utilization_tolerance_pct 1.0
set channel_width_max_um 12.0

# Spare cells
# The spares take about 1% of each level's standard-cell area, and at least 0.8%, and
# every other standard cell lies within 30 um of a cluster.
set spare_area_aim_pct 1.0
set spare_area_min_pct 0.8
set spare_distance_max_um 30.0
