# Synthesis, place and route, simulation and equivalence commands

THREADS ?= 6

# Synthesis
# $(call synthesize,top,source list,constraints,output folder,macro Liberty and LEF views)
SYNTHESIS        := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SDC_HELPER_DIR   := /opt/signoff
synthesize = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(THREADS) $(SDC_HELPER_DIR) $(5)

# Place and route
# The stock flow runs on it unchanged, and so do the layout scripts in flow/.
OPENROAD_EXE := /usr/local/bin/laypnr

# $(call layout_script,threads,script): a layout script of the project's own, run alone
layout_script = $(OPENROAD_EXE) -no_init -no_splash -threads $(1) -exit $(2)

# Simulation
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
include tools/sim.mk

# Equivalence
# $(call equivalence_reference,top,source list,reference,removed outputs,boxes)
# $(call equivalence_job,folder,reference,netlist,stages,top,clocks,constants,resets,removed outputs)
# $(call equivalence,folder)
EQUIVALENCE := eqcheck
EQUIVALENCE_BUDGET_S := 600
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(foreach box,$(5),--blackbox $(box)) \
	$(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
	--findings $(3).findings -o $(3) -f $(2)
equivalence_job = $(PYTHON) tools/eqcheck_job.py --folder $(1) --reference $(2) --netlist $(3) \
	--stages $(4) --top $(5) --clocks $(6) --constants $(7) --resets $(8) --remove $(9) \
	--libs $(EQUIVALENCE_LIBS) --budget $(EQUIVALENCE_BUDGET_S) --threads $(THREADS)
equivalence = cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
