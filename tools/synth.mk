# Synthesis tool bindings

SYNTH_THREADS ?= 8
SYNTH = gatesyn
SYNTH_SCRIPT_psb_slice = tools/synth_slice.tcl
SYNTH_SCRIPT_psb_top = tools/synth_top.tcl
