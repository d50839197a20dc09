# Simulator command lines for the four-state reset check

SIMULATOR ?= poppy
SIMULATION_THREADS ?= 2

# The clock gate wrapper instantiates the kit's ICG cell, whose model comes
# from the platform. It is read as a library so that none of its cells
# becomes a top.
KIT_SEQUENTIAL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call four_state_simulation,source list,top,seed)
four_state_simulation = $(SIMULATOR) sim -v $(KIT_SEQUENTIAL_MODELS) -f $(1) --top $(2) --seed $(3) \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# $(call bench_simulation,source list,top,seed,plusargs): one testbench run in
# four states, with the bench's time precision
bench_simulation = $(call four_state_simulation,$(1),$(2),$(3)) --timescale 1ns/1fs $(4) +period_ns=1.0

# $(call gate_simulation,source list,top,cell models): a routed netlist on the
# kit's cell models, whose timing blocks carry no delays and are left out
GATE_SIMULATION_THREADS ?= 3
gate_simulation = $(SIMULATOR) sim -nospecify $(foreach model,$(3),-v $(model)) -f $(1) --top $(2) --seed 1 \
	--timescale 1ns/1ps --threads $(GATE_SIMULATION_THREADS) --build-threads $(GATE_SIMULATION_THREADS)
