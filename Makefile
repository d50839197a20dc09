# ingress_packer implementation flow
#
# Each stage keeps its database in build/<level>/ and reruns only when the
# content of its inputs changes: a stage's .inputs file holds their hashes and
# is rewritten only when one differs, so make's date test follows content.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD  := build
PYTHON ?= python3
LAYOUT_VIEWER ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: FORCE
FORCE:

# $(call content_stamp,files,settings): the recipe of a stage's .inputs file
# The thread count is left out of the settings: results do not depend on it.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Start and end of a stage's recipe, for its run time
start_clock = @date +%s > $(1)/start
stop_clock  = @echo "$$(( $$(date +%s) - $$(cat $(1)/start) )) s" > $(1)/runtime.txt

# $(call check_equivalence,level folder,stage,netlist,top,clocks,constants,resets,removed outputs)
# The job compares the netlist with the level's reference, using the stages
# that synthesis left as hints, and leaves a .pass file when it proves.
define check_equivalence
	@date +%s > $(1)/equivalence/$(2).start
	$(call equivalence_job,$(1)/equivalence/$(2),$(1)/equivalence/reference.v,$(3),$(1)/synth/stages,$(4),$(5),$(6),$(7),$(8))
	$(call equivalence,$(1)/equivalence/$(2)) > $(abspath $(1))/equivalence/$(2).log 2>&1
	@echo "$$(( $$(date +%s) - $$(cat $(1)/equivalence/$(2).start) )) s" > $(1)/equivalence/$(2).runtime
	@touch $(1)/equivalence/$(2).pass
endef

CI_OUT := $(BUILD)/ci

# ---------------------------------------------------------------------------
# port_deskew

PD         := $(BUILD)/port_deskew
PD_RTL     := rtl/ipk_pkg.sv $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/port_deskew/*.sv))
PD_FUNC    := constraints/port_deskew.func.sdc
PD_FLOW    := flow/port_deskew
PD_RESULTS := $(PD)/flow/results/asap7/port_deskew/base
PD_REPORTS := $(PD)/flow/reports/asap7/port_deskew/base
PD_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
PD_MACROS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
PD_SCAN_OUTPUTS := scan_out_core scan_out_rx scan_out_ring
PD_BOXES   := fakeregfile_128x64
PD_CLOCKS  := clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 ring_clk scan_clk
PD_RESETS  := core_reset=1 ring_reset=1 rx_rst_n_0=0 rx_rst_n_1=0 rx_rst_n_2=0 rx_rst_n_3=0

pd_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PD_FLOW)/config.mk PROJECT_DIR=$(CURDIR) \
	LEVEL_BUILD=$(abspath $(PD)) WORK_HOME=$(abspath $(PD))/flow \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	-o $(abspath $(PD_RESULTS))/1_2_yosys.v -o $(abspath $(PD_RESULTS))/1_2_yosys.sdc

.PHONY: synth-port_deskew floorplan-port_deskew place-port_deskew views-port_deskew \
	check-port_deskew equivalence-port_deskew early-port_deskew picture-port_deskew congestion-port_deskew

synth-port_deskew: $(PD)/synth/done
floorplan-port_deskew: $(PD)/floorplan/done
place-port_deskew: $(PD)/place/done

# Synthesis
$(PD)/synth.inputs: FORCE
	$(call content_stamp,$(PD_RTL) $(PD_FUNC) $(PD_MACROS) $(SYNTHESIS_SCRIPT) tools/tools.mk,)

$(PD)/synth/done: $(PD)/synth.inputs
	@rm -rf $(PD)/synth && mkdir -p $(PD)/synth
	$(call start_clock,$(PD)/synth)
	printf '%s\n' $(PD_RTL) > $(PD)/synth/sources.f
	$(call synthesize,port_deskew,$(PD)/synth/sources.f,$(PD_FUNC),$(PD)/synth,$(PD_MACROS)) \
		> $(PD)/synth/synth.log 2>&1
	cp $(PD)/synth/port_deskew.v $(PD)/synth.v
	mkdir -p $(PD_RESULTS)
	cp $(PD)/synth/port_deskew.v $(PD_RESULTS)/1_2_yosys.v
	cp $(PD_FUNC) $(PD_RESULTS)/1_2_yosys.sdc
	$(pd_flow) do-1_synth
	cp $(PD_RESULTS)/1_synth.odb $(PD)/synth.odb
	$(call stop_clock,$(PD)/synth)
	@touch $@

# Floorplan, power grid and scan swap
$(PD)/floorplan.inputs: FORCE $(PD)/synth/done
	$(call content_stamp,$(PD)/synth.v $(PD_FUNC) $(PD_FLOW)/config.mk $(PD_FLOW)/floorplan.py \
		$(PD_FLOW)/pdn.tcl flow/common/scan_swap.tcl,)

$(PD)/floorplan/done: $(PD)/floorplan.inputs
	@rm -rf $(PD)/floorplan && mkdir -p $(PD)/floorplan
	$(call start_clock,$(PD)/floorplan)
	$(PYTHON) $(PD_FLOW)/floorplan.py --netlist $(PD)/synth.v --lef $(PD_LEFS) --out $(PD)/floorplan
	$(pd_flow) do-floorplan
	cp $(PD_RESULTS)/2_floorplan.odb $(PD)/floorplan.odb
	$(call stop_clock,$(PD)/floorplan)
	@touch $@

# Global placement, scan stitch, repair and legalization
$(PD)/place.inputs: FORCE $(PD)/floorplan/done
	$(call content_stamp,$(PD)/floorplan.odb $(PD_FLOW)/config.mk flow/common/scan_stitch.tcl \
		$(PD_FLOW)/place_regions.tcl $(PD_FLOW)/place_repair.tcl $(PD_FLOW)/export.tcl,)

$(PD)/place/done: $(PD)/place.inputs
	@rm -rf $(PD)/place && mkdir -p $(PD)/place
	$(call start_clock,$(PD)/place)
	$(pd_flow) do-place
	cp $(PD_RESULTS)/3_place.odb $(PD)/placed.odb
	cp $(PD_REPORTS)/scan_chains.txt $(PD)/place/scan_chains.txt
	$(pd_flow) run RUN_SCRIPT=$(CURDIR)/$(PD_FLOW)/export.tcl RUN_LOG_NAME_STEM=export
	$(call stop_clock,$(PD)/place)
	@touch $@

# Timing views and abstract for the top, one corner a session
views-port_deskew: $(PD)/views/done

$(PD)/views.inputs: FORCE $(PD)/place/done
	$(call content_stamp,$(PD)/placed.odb $(PD_FLOW)/views.tcl $(PD_FLOW)/config.mk $(PD_FUNC),)

$(PD)/views/done: $(PD)/views.inputs
	@rm -rf $(PD)/views && mkdir -p $(PD)/views
	$(call start_clock,$(PD)/views)
	for corner in slow typical fast; do \
		$(pd_flow) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/$(PD_FLOW)/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner; \
	done
	$(call stop_clock,$(PD)/views)
	@touch $@

# Trial global route of the placement, for its congestion map
congestion-port_deskew: $(PD)/place/done
	$(pd_flow) run RUN_SCRIPT=$(CURDIR)/$(PD_FLOW)/congestion.tcl RUN_LOG_NAME_STEM=congestion \
		| tee $(PD)/place/congestion.log

# Picture of the placement
picture-port_deskew: $(PD)/place.png

$(PD)/place.png: $(PD)/place/done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(pd_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(abspath $(PD)/placed.def) PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.1

# Flow checks, and the floorplan and scan targets, on the placed design
check-port_deskew: $(PD)/place/done
	$(pd_flow) run RUN_SCRIPT=$(CURDIR)/$(PD_FLOW)/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks
	$(PYTHON) flow/check_floorplan.py --def $(PD)/placed.def --netlist $(PD)/synth.v \
		--config $(PD_FLOW)/config.mk --lef $(PD_LEFS)

# Equivalence of the synthesized and of the placed netlist against the RTL
equivalence-port_deskew: $(PD)/equivalence/synth.pass $(PD)/equivalence/place.pass

$(PD)/equivalence/reference.v: $(PD)/synth/done
	mkdir -p $(PD)/equivalence
	$(call equivalence_reference,port_deskew,$(PD)/synth/sources.f,$@,$(PD_SCAN_OUTPUTS),$(PD_BOXES)) \
		> $(PD)/equivalence/reference.log 2>&1

$(PD)/equivalence/synth.pass: $(PD)/equivalence/reference.v
	$(call check_equivalence,$(PD),synth,$(PD)/synth.v,port_deskew,$(PD_CLOCKS),scan_en=0,$(PD_RESETS),$(PD_SCAN_OUTPUTS))

$(PD)/equivalence/place.pass: $(PD)/equivalence/reference.v $(PD)/place/done
	$(call check_equivalence,$(PD),place,$(PD)/placed.v,port_deskew,$(PD_CLOCKS),scan_en=0,$(PD_RESETS),$(PD_SCAN_OUTPUTS))

# Sign-off's early checks on the placed layout
early-port_deskew: $(PD)/place/done
	signoff run signoff/port_deskew.toml -j $(THREADS) --early $(PD)/placed.def --out $(CI_OUT)/early_port_deskew

# ---------------------------------------------------------------------------
# Other levels, the stages after placement, the model and the project's own checks

-include flow/*/targets.mk
-include flow/*/post.mk
include flow/common/eco.mk
-include model/model.mk
include scripts/checks.mk
-include scripts/scan.mk
-include scripts/flat.mk
include scripts/ir.mk
include scripts/picture.mk

# ---------------------------------------------------------------------------
# Testbench in four states, every run of design.json

BENCH_OUT := build/bench

.PHONY: bench-four-state

$(BENCH_OUT)/files.f: design.json
	@mkdir -p $(BENCH_OUT)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\\n'.join(d['files'] + d['bench']['files']))" > $@

bench-four-state: $(BENCH_OUT)/files.f
	@failed=0; \
	for run in $$($(PYTHON) -c "import json; print(' '.join(p.replace(' ', '%') for p in json.load(open('design.json'))['bench']['plusargs']))"); do \
		args=$$(echo $$run | tr '%' ' '); \
		if $(call bench_simulation,$(BENCH_OUT)/files.f,ingress_packer_tb,1,$$args) > $(BENCH_OUT)/run.log 2>&1 \
			&& [ "$$(tail -n 1 $(BENCH_OUT)/run.log)" = "BENCH PASS" ]; then echo "PASS $$args"; \
		else echo "FAIL $$args"; failed=1; fi; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# CI

.PHONY: ci model-test function-port_deskew function-ingress_packer

model-test:
	$(PYTHON) -m pytest -q model

# Sign-off's design, bench, coverage and mutant checks, from the sources alone
function-port_deskew function-ingress_packer: function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$*

# The scan check's self-test runs on the placed partition, whose chains are
# already stitched.
.PHONY: check-scan-placed
check-scan-placed: $(PD)/place/done
	$(MAKE) --no-print-directory check-scan-selftest SCAN_SELFTEST_NETLIST=$(PD)/placed.v

CI_STEPS := model-test check-scripts-selftest check-xstate check-invariants \
	synth-port_deskew place-port_deskew check-port_deskew equivalence-port_deskew check-scan-placed check-flat-selftest \
	early-port_deskew early-ingress_packer check-ingress_packer function-port_deskew function-ingress_packer

# Every step runs in its own make, reports one line and its time, and make ci
# fails if any step failed.
ci:
	@mkdir -p $(CI_OUT); : > $(CI_OUT)/times.txt; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$step $$verdict $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/times.txt; \
		echo "ci: $$verdict $$step"; \
	done; \
	awk '{ printf "%-26s %s %6d s\n", $$1, $$2, $$3 }' $(CI_OUT)/times.txt; \
	exit $$failed

# ---------------------------------------------------------------------------
# Hand-off views

# Each level's folder holds its GDS, abstract, Liberty for each corner (the
# top's for each mode as well), routed netlist, parasitics for each corner,
# the constraints of each mode as the timer writes them, and the pin order
# from its floorplan.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-port_deskew handoff-ingress_packer

handoff: handoff-port_deskew handoff-ingress_packer

# Constraints for the hand-off
# Each mode's constraints are read on the routed database and written out by
# the timer, with every port budget fixed to its reference pin. A fresh
# session then reads the written file without the sign-off command's SDC
# procedures and fails unless the worst slack at each corner, the
# unconstrained endpoints and the slack of every endpoint come out the same.
# $(call handoff_constraints,level,level build,flow command)
define handoff_constraints
	@rm -rf $(2)/handoff_sdc && mkdir -p $(2)/handoff_sdc
	$(call start_clock,$(2)/handoff_sdc)
	for mode in func shift; do \
		$(3) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			HANDOFF_DB=$(abspath $(2))/final.odb HANDOFF_SPEF=$(abspath $(2))/final.spef \
			HANDOFF_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
			HANDOFF_WRITE=$(abspath $(2))/handoff_sdc/$(1).$$mode.sdc \
			HANDOFF_TIMING=$(abspath $(2))/handoff_sdc/$(1).$$mode.project_timing.txt || exit 1; \
		$(3) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_$$mode \
			HANDOFF_DB=$(abspath $(2))/final.odb HANDOFF_SPEF=$(abspath $(2))/final.spef \
			HANDOFF_SDC=$(abspath $(2))/handoff_sdc/$(1).$$mode.sdc \
			HANDOFF_TIMING=$(abspath $(2))/handoff_sdc/$(1).$$mode.handoff_timing.txt \
			HANDOFF_EXPECT=$(abspath $(2))/handoff_sdc/$(1).$$mode.project_timing.txt || exit 1; \
	done
	$(call stop_clock,$(2)/handoff_sdc)
	@touch $(2)/handoff_sdc/done
endef

$(PD)/handoff_sdc.inputs: FORCE $(PD)/final/done
	$(call content_stamp,$(PD)/final.odb $(PD)/final.spef flow/common/handoff_sdc.tcl $(PD_FLOW)/config.mk \
		$(PD_FUNC) constraints/port_deskew.shift.sdc,)

$(PD)/handoff_sdc/done: $(PD)/handoff_sdc.inputs
	$(call handoff_constraints,port_deskew,$(PD),$(pd_flow))

# The top is timed with the routed partition's views.
$(IP)/handoff_sdc.inputs: FORCE $(IP)/final/done $(IP_VIEWS_FINAL)/done
	$(call content_stamp,$(IP)/final.odb $(IP)/final.spef flow/common/handoff_sdc.tcl $(IP_FLOW)/config.mk \
		$(IP_FLOW)/post_config.mk $(IP_VIEWS_FINAL)/port_deskew_slow.lib $(IP_VIEWS_FINAL)/port_deskew_fast.lib \
		$(IP_FUNC) $(IP_SHIFT),)

$(IP)/handoff_sdc/done: $(IP)/handoff_sdc.inputs
	$(call handoff_constraints,ingress_packer,$(IP),$(ip_post_flow))

# The kit's extraction rules hold one process corner, so every corner's
# parasitics file is the same extraction under that corner's name.
# $(call handoff_level,level,level build,Liberty files,hand-off folder,pin order)
define handoff_level
	@rm -rf $(4)/$(1) && mkdir -p $(4)/$(1)
	cp $(2)/final.gds $(4)/$(1)/$(1).gds
	cp $(2)/final.v $(4)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp $(2)/final.spef $(4)/$(1)/$(1)_$$corner.spef; done
	cp $(2)/views_final/$(1).lef $(3) $(4)/$(1)/
	cp $(2)/handoff_sdc/$(1).func.sdc $(2)/handoff_sdc/$(1).shift.sdc $(4)/$(1)/
	cp $(5) $(4)/$(1)/$(1).pin_order.tsv
	cd $(4)/$(1) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	$(PYTHON) scripts/handoff_check.py $(4)/$(1) --top $(1) --expect $(1).gds $(1).v $(1).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(notdir $(3)) $(1).func.sdc $(1).shift.sdc $(1).pin_order.tsv
endef

PD_HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(PD_VIEWS_FINAL)/port_deskew_$(corner).lib)
IP_HANDOFF_LIBS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(IP_VIEWS_OWN)/ingress_packer_$(mode)_$(corner).lib))

handoff-port_deskew: $(PD)/final/done $(PD_VIEWS_FINAL)/done $(PD)/handoff_sdc/done
	$(call handoff_level,port_deskew,$(PD),$(PD_HANDOFF_LIBS),$(HANDOFF),$(PD)/floorplan/pin_order.tsv)

handoff-ingress_packer: $(IP)/final/done $(IP_VIEWS_OWN)/done $(IP)/handoff_sdc/done
	$(call handoff_level,ingress_packer,$(IP),$(IP_HANDOFF_LIBS),$(HANDOFF),$(IP)/floorplan/pin_order.tsv)

# ---------------------------------------------------------------------------
# Sign-off of every level from the sources

# The partition is built and signed off first, because the top is placed and
# timed with its views and its sign-off needs the partition's passing run.
# Every step runs even when an earlier one fails, and the verdicts are listed
# at the end.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

SIGNOFF_STEPS := eco-port_deskew final-port_deskew views-final-port_deskew signoff-port_deskew \
	eco-ingress_packer final-ingress_packer signoff-ingress_packer ir-spec ir-flat \
	check-targets-final scan-shift flat-timing handoff

.PHONY: signoff check-targets-final

check-targets-final:
	$(MAKE) --no-print-directory check-targets CHECK_NETLIST=final CHECK_LAYOUT=final

signoff:
	@mkdir -p $(BUILD); : > $(BUILD)/signoff_steps.txt; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$step $$verdict $$(( $$(date +%s) - start )) s" >> $(BUILD)/signoff_steps.txt; \
	done; \
	awk '{ printf "%-26s %s %6d s\n", $$1, $$2, $$3 }' $(BUILD)/signoff_steps.txt; \
	exit $$failed
