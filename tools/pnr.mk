# Layout tool bindings

# Four or eight threads, so that two layout runs can share the machine.
PNR_THREADS ?= 8
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
