# Simulator command lines of the netlist and reset checks

# Threads of one simulation; its compile takes THREADS
SIM_THREADS ?= 3

# $(call simulate,top,files,log,plusargs): compile and run at once, in four states from X
simulate = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(THREADS) \
	$(2) $(4) > $(3) 2>&1
