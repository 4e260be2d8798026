POPPY ?= poppy
LAYPNR ?= laypnr

# four states from an unknown start, and cells without their timing
SIMULATE = $(POPPY) sim --threads 4 -nospecify --timescale 1ns/1ps

# a saved layout is read only by the place and route tool, so it writes the netlist of one
LAYOUT_NETLIST_RUN = $(LAYPNR) -threads 1 -no_splash -exit
