# Cell models from the kit's Liberty

# Read the functions of every cell in both threshold flavours
# Cells without a function in Liberty (the clock gates) are left out, and have their own
# models among the tests.
source flow/asap7.cfg.tcl
set output $::env(OUTPUT)
foreach lib [kit_libs SS] {
  puts "cell models: reading $lib"
  yosys read_liberty -ignore_miss_func $lib
}
file mkdir [file dirname $output]
yosys write_verilog -noattr $output
puts "cell models: wrote $output"
