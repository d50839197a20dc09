# ingress_packer from placement to GDS: trunk and clock tree, routing, finish

IP_VIEWS_FINAL     := $(BUILD)/port_deskew/views_final
IP_PART_ARRIVALS   := $(BUILD)/port_deskew/final/clock_arrivals.tsv
IP_PART_GDS        := $(BUILD)/port_deskew/final.gds
IP_TAP_PLAN        := $(IP_FLOW)/clock_taps.tsv
IP_ROUTE_SETUP_PS  ?= -50
IP_ROUTE_HOLD_PS   ?= -20

# The routed partition's views replace the placed ones from the tree on.
ip_post_flow = $(ip_flow) DESIGN_CONFIG=$(CURDIR)/$(IP_FLOW)/post_config.mk \
	PARTITION_VIEWS=$(abspath $(IP_VIEWS_FINAL)) PARTITION_CLOCK_ARRIVALS=$(abspath $(IP_PART_ARRIVALS)) \
	PARTITION_GDS=$(abspath $(IP_PART_GDS))

# $(call ip_clock_targets,stage): the clock target check on a stage's arrival table
define ip_clock_targets
	cp $(IP)/$(1)/clock_arrivals.tsv $(IP)/clock_arrivals.tsv
	$(PYTHON) scripts/clock_targets.py $(IP)/$(1)/clock_arrivals.tsv --plan $(IP_TAP_PLAN) \
		> $(IP)/$(1)/clock_targets.log 2>&1 || true
	cat $(IP)/$(1)/clock_targets.log
endef

.PHONY: cts-ingress_packer grt-ingress_packer route-ingress_packer final-ingress_packer \
	picture-route-ingress_packer

cts-ingress_packer: $(IP)/cts/done
grt-ingress_packer: $(IP)/grt/done
route-ingress_packer: $(IP)/route/done
final-ingress_packer: $(IP)/final/done
picture-route-ingress_packer: $(IP)/route.png

IP_POST_SCRIPTS := $(IP_FLOW)/post_config.mk $(IP_FLOW)/clock_report.tcl flow/common/gate_enables.tcl flow/common/stage_timing.tcl scripts/write_clock_arrivals.tcl

# Trunk, leaf trees, tap padding, and repair at both corners
$(IP)/cts.inputs: FORCE $(IP)/place/done $(IP_VIEWS_FINAL)/done
	$(call content_stamp,$(IP)/placed.odb $(IP_VIEWS_FINAL)/port_deskew.lef $(IP_VIEWS_FINAL)/port_deskew_slow.lib \
		$(IP_VIEWS_FINAL)/port_deskew_fast.lib $(IP_PART_ARRIVALS) $(IP_POST_SCRIPTS) $(IP_TAP_PLAN) \
		$(IP_FLOW)/trunk.tcl $(IP_FLOW)/held_nets.tcl $(IP_FLOW)/cts.tcl $(IP_FLOW)/route_setup.tcl $(IP_FLOW)/trunk_routing.tcl flow/common/cts_shift.tcl \
		constraints/ingress_packer.shift.sdc,)

$(IP)/cts/done: $(IP)/cts.inputs
	@rm -rf $(IP)/cts && mkdir -p $(IP)/cts
	$(call start_clock,$(IP)/cts)
	$(ip_post_flow) do-4_1_cts
	$(ip_post_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(IP_RESULTS)/4_cts.odb $(IP)/cts.odb
	$(call ip_clock_targets,cts)
	$(call stop_clock,$(IP)/cts)
	@touch $@

# Global route with repair
# The detailed route starts only if the global route left no overflow (the
# step fails on one) and timing is nearly met.
$(IP)/grt.inputs: FORCE $(IP)/cts/done
	$(call content_stamp,$(IP)/cts.odb $(IP_POST_SCRIPTS) $(IP_FLOW)/trunk_routing.tcl $(IP_FLOW)/route.tcl,)

$(IP)/grt/done: $(IP)/grt.inputs
	@rm -rf $(IP)/grt && mkdir -p $(IP)/grt
	$(call start_clock,$(IP)/grt)
	$(ip_post_flow) do-5_1_grt
	cp $(IP_RESULTS)/5_1_grt.odb $(IP)/grt.odb
	grep -E 'GRT-(9038|9010|9011|0018)' $(IP)/flow/logs/asap7/ingress_packer/base/5_1_grt.log \
		| tail -4 > $(IP)/grt/congestion.txt || true
	$(call ip_clock_targets,grt)
	$(call stop_clock,$(IP)/grt)
	@setup=$$(awk '/^worst slack max/ {print $$4; exit}' $(IP)/grt/timing.txt); \
	hold=$$(awk '/^worst slack min/ {print $$4; exit}' $(IP)/grt/timing.txt); \
	echo "global route: worst setup $$setup ps, worst hold $$hold ps"; \
	if [ -z "$$setup" ] || [ -z "$$hold" ]; then echo "global route: no timing figures"; exit 1; fi; \
	if awk -v s=$$setup -v h=$$hold 'BEGIN {exit !(s < $(IP_ROUTE_SETUP_PS) || h < $(IP_ROUTE_HOLD_PS))}'; then \
		echo "global route: timing too far from met for the detailed route"; exit 1; fi
	@touch $@

# Detailed route and filler cells
$(IP)/route.inputs: FORCE $(IP)/grt/done
	$(call content_stamp,$(IP)/grt.odb $(IP_FLOW)/post_config.mk $(IP_FLOW)/fill_setup.tcl $(IP_FLOW)/bands.tcl,)

$(IP)/route/done: $(IP)/route.inputs
	@rm -rf $(IP)/route && mkdir -p $(IP)/route
	$(call start_clock,$(IP)/route)
	$(ip_post_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(IP_RESULTS)/5_route.odb $(IP)/routed.odb
	cp $(IP_REPORTS)/5_route_drc.rpt $(IP)/route/drc.rpt
	$(call stop_clock,$(IP)/route)
	@touch $@

# Extraction, final timing, DEF, netlist and GDS
# The partitions' GDS comes from their own final stage. The slice macros
# ship no layout, so the GDS keeps them as empty cells.
$(IP)/final.inputs: FORCE $(IP)/eco/done
	$(call content_stamp,$(IP)/eco.odb $(IP_PART_GDS) $(IP_POST_SCRIPTS) $(IP_FLOW)/final.tcl,)

$(IP)/final/done: $(IP)/final.inputs
	@rm -rf $(IP)/final && mkdir -p $(IP)/final
	$(call start_clock,$(IP)/final)
	$(ip_post_flow) do-finish
	$(ip_post_flow) do-gds
	cp $(IP_RESULTS)/6_final.odb $(IP)/final.odb
	cp $(IP_RESULTS)/6_final.def $(IP)/final.def
	cp $(IP_RESULTS)/6_final.v $(IP)/final.v
	cp $(IP_RESULTS)/6_final.gds $(IP)/final.gds
	cp $(IP_RESULTS)/6_final.spef $(IP)/final.spef
	$(call ip_clock_targets,final)
	$(call stop_clock,$(IP)/final)
	@touch $@

# Small picture of the routed layout
$(IP)/route.png: $(IP)/final/done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ip_post_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=route_picture \
		PICTURE_DEF=$(abspath $(IP))/final.def PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.7

# Timing views and abstract of the routed top, one mode and corner a session
IP_VIEWS_OWN := $(IP)/views_final
IP_SHIFT     := constraints/ingress_packer.shift.sdc

.PHONY: views-final-ingress_packer signoff-ingress_packer
views-final-ingress_packer: $(IP_VIEWS_OWN)/done

$(IP_VIEWS_OWN).inputs: FORCE $(IP)/final/done
	$(call content_stamp,$(IP)/final.odb $(IP)/final.spef flow/common/views_final.tcl $(IP_FUNC) $(IP_SHIFT),)

$(IP_VIEWS_OWN)/done: $(IP_VIEWS_OWN).inputs
	@rm -rf $(IP_VIEWS_OWN) && mkdir -p $(IP_VIEWS_OWN)
	$(call start_clock,$(IP_VIEWS_OWN))
	for mode in func shift; do \
		for corner in slow typical fast; do \
			$(ip_post_flow) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views_final.tcl \
				RUN_LOG_NAME_STEM=views_final_$${mode}_$$corner VIEWS_SDC=$(CURDIR)/constraints/ingress_packer.$$mode.sdc \
				VIEWS_MODE=$$mode VIEWS_DIR=$(abspath $(IP_VIEWS_OWN)) || exit 1; \
		done; \
	done
	$(call stop_clock,$(IP_VIEWS_OWN))
	@touch $@

# The whole sign-off run, which needs the partition's own passing run
IP_SIGNOFF_OUT  ?= $(BUILD)/signoff/ingress_packer
IP_SIGNOFF_JOBS ?= 4

signoff-ingress_packer: $(IP)/final/done $(IP_VIEWS_FINAL)/done
	signoff run signoff/ingress_packer.toml --out $(IP_SIGNOFF_OUT) -j $(IP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
