# Equivalence reference and job

# Level and output folder, from the project's root
set design [lindex $argv 0]
set out_dir [lindex $argv 1]
set netlist [lindex $argv 2]
file mkdir $out_dir/in
source flow/asap7.cfg.tcl

# Standard cells
set libs [kit_libs SS]
read_liberty $libs

# Sources, boxes, clocks and reset of the level
# The job holds the reset for long enough to pass the top's synchronizers.
set sources [concat rtl/psb_pkg.sv [lsort [glob rtl/lib/*.sv]]]
if {$design eq "psb_slice"} {
  set sources [concat $sources [lsort [glob rtl/slice/*.sv]]]
  set boxes {fakeram_256x128 fakeram7_64x28}
  set box_libs [macro_libs $boxes]
  set clocks {core_clk}
  set reset {core_rst_n: 0}
  set reset_cycles 2
} else {
  set sources [concat $sources [lsort [glob rtl/top/*.sv]] rtl/slice/psb_slice.sv]
  set boxes {fakeregfile_128x64 psb_slice}
  set box_libs [concat [macro_libs fakeregfile_128x64] [list [lindex $argv 3]]]
  set clocks {core_clk ring_clk}
  set reset {core_rst_n: 0, ring_rst_n: 0}
  set reset_cycles 4
}

# SRAMs and slices as boxes, compared at their pins; the reference takes their ports from
# the models and the job from their Liberty views
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
  if {[file exists tb/models/$box.sv]} {
    lappend sources tb/models/$box.sv
  }
}
read_rtl -top $design {*}$box_options {*}$sources

# Reference without the scan outputs, which only the netlist drives
remove_ports scan_out
write_reference -findings $out_dir/in/ref.findings $out_dir/in/ref.v

# Job from the template
set template [open tools/eqcheck/job.yaml.in]
set text [read $template]
close $template
set quoted_libs [join [lmap lib [concat $libs $box_libs] { format {'%s'} [file normalize $lib] }] ", "]
set quoted_clocks [join [lmap clock $clocks { format {'%s'} $clock }] ", "]
set control_rule [expr {[llength $clocks] > 1 ? "control_rule: off" : ""}]
set job [open $out_dir/job.yaml w]
puts -nonewline $job [string map [list @TOP@ $design @NETLIST@ [file tail $netlist] @LIBS@ $quoted_libs \
  @CLOCKS@ $quoted_clocks @CONTROL_RULE@ $control_rule @RESET@ $reset @RESET_CYCLES@ $reset_cycles] $text]
close $job
puts "eqcheck job: $out_dir/job.yaml"
