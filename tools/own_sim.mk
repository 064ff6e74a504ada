# Simulator bindings of the netlist checks

# Four-state netlist runs from an unknown start, compiled and run at once, on at most
# eight threads
NETLIST_SIM = poppy sim --timescale 1ns/1ps --threads 8
NETLIST_SIM_TOP = --top
