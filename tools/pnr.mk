# Layout tool bindings

# Four or eight threads, so that two layout runs can share the machine.
PNR_THREADS ?= 8
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Settings of the layout tool's own, which each layout stage sources once the design is
# loaded
export PNR_SETTINGS := tools/pnr_settings.tcl
PNR_INPUTS := $(PNR_SETTINGS)

# The layout tool's own steps, which the clock tree and closing stages call by name
export PNR_STEPS := tools/pnr_steps.tcl
PNR_STEP_INPUTS := $(PNR_STEPS)
