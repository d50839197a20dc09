# port_deskew after placement

PD_VIEWS_FINAL    := $(PD)/views_final
PD_SIGNOFF_OUT    ?= $(BUILD)/signoff/port_deskew
PD_SIGNOFF_JOBS   ?= 4
PD_ROUTE_SETUP_PS ?= -50
PD_ROUTE_HOLD_PS  ?= -20

.PHONY: cts-port_deskew grt-port_deskew route-port_deskew final-port_deskew \
	views-final-port_deskew picture-route-port_deskew signoff-port_deskew

cts-port_deskew: $(PD)/cts/done
grt-port_deskew: $(PD)/grt/done
route-port_deskew: $(PD)/route/done
final-port_deskew: $(PD)/final/done
views-final-port_deskew: $(PD_VIEWS_FINAL)/done
picture-route-port_deskew: $(PD)/route.png

# Clock tree, with setup and hold repair at both corners, then hold in shift
$(PD)/cts.inputs: FORCE $(PD)/place/done
	$(call content_stamp,$(PD)/placed.odb $(PD_FUNC) constraints/port_deskew.shift.sdc $(PD_FLOW)/config.mk \
		$(PD_FLOW)/cts_setup.tcl $(PD_FLOW)/cts.tcl flow/common/cts_shift.tcl $(PD_FLOW)/clock_report.tcl flow/common/gate_enables.tcl flow/common/stage_timing.tcl \
		scripts/write_clock_arrivals.tcl,)

$(PD)/cts/done: $(PD)/cts.inputs
	@rm -rf $(PD)/cts && mkdir -p $(PD)/cts
	$(call start_clock,$(PD)/cts)
	$(pd_flow) do-4_1_cts
	$(pd_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(PD_RESULTS)/4_cts.odb $(PD)/cts.odb
	$(call stop_clock,$(PD)/cts)
	@touch $@

# Global route with repair
# The detailed route starts only if the global route left no overflow (the
# step fails on one) and timing is nearly met.
$(PD)/grt.inputs: FORCE $(PD)/cts/done
	$(call content_stamp,$(PD)/cts.odb $(PD_FLOW)/config.mk $(PD_FLOW)/route_setup.tcl $(PD_FLOW)/route.tcl \
		$(PD_FLOW)/clock_report.tcl flow/common/gate_enables.tcl flow/common/stage_timing.tcl,)

$(PD)/grt/done: $(PD)/grt.inputs
	@rm -rf $(PD)/grt && mkdir -p $(PD)/grt
	$(call start_clock,$(PD)/grt)
	$(pd_flow) do-5_1_grt
	cp $(PD_RESULTS)/5_1_grt.odb $(PD)/grt.odb
	grep -E 'GRT-(9038|9010|9011|0018)' $(PD)/flow/logs/asap7/port_deskew/base/5_1_grt.log \
		| tail -4 > $(PD)/grt/congestion.txt
	$(call stop_clock,$(PD)/grt)
	@setup=$$(awk '/^worst slack max/ {print $$4; exit}' $(PD)/grt/timing.txt); \
	hold=$$(awk '/^worst slack min/ {print $$4; exit}' $(PD)/grt/timing.txt); \
	echo "global route: worst setup $$setup ps, worst hold $$hold ps"; \
	if [ -z "$$setup" ] || [ -z "$$hold" ]; then echo "global route: no timing figures"; exit 1; fi; \
	if awk -v s=$$setup -v h=$$hold 'BEGIN {exit !(s < $(PD_ROUTE_SETUP_PS) || h < $(PD_ROUTE_HOLD_PS))}'; then \
		echo "global route: timing too far from met for the detailed route"; exit 1; fi
	@touch $@

# Detailed route and filler cells
$(PD)/route.inputs: FORCE $(PD)/grt/done
	$(call content_stamp,$(PD)/grt.odb $(PD_FLOW)/config.mk,)

$(PD)/route/done: $(PD)/route.inputs
	@rm -rf $(PD)/route && mkdir -p $(PD)/route
	$(call start_clock,$(PD)/route)
	$(pd_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PD_RESULTS)/5_route.odb $(PD)/routed.odb
	cp $(PD_REPORTS)/5_route_drc.rpt $(PD)/route/drc.rpt
	$(call stop_clock,$(PD)/route)
	@touch $@

# Extraction, final timing, DEF, netlist and GDS
# The lane FIFO macros ship no layout, so the GDS keeps them as empty cells.
$(PD)/final.inputs: FORCE $(PD)/eco/done
	$(call content_stamp,$(PD)/eco.odb $(PD_FLOW)/config.mk $(PD_FLOW)/final.tcl $(PD_FLOW)/clock_report.tcl flow/common/gate_enables.tcl flow/common/stage_timing.tcl,)

$(PD)/final/done: $(PD)/final.inputs
	@rm -rf $(PD)/final && mkdir -p $(PD)/final
	$(call start_clock,$(PD)/final)
	$(pd_flow) do-finish
	$(pd_flow) do-gds
	cp $(PD_RESULTS)/6_final.odb $(PD)/final.odb
	cp $(PD_RESULTS)/6_final.def $(PD)/final.def
	cp $(PD_RESULTS)/6_final.v $(PD)/final.v
	cp $(PD_RESULTS)/6_final.gds $(PD)/final.gds
	cp $(PD_RESULTS)/6_final.spef $(PD)/final.spef
	$(call stop_clock,$(PD)/final)
	@touch $@

# Timing views and abstract of the routed partition, one corner a session
$(PD_VIEWS_FINAL).inputs: FORCE $(PD)/final/done
	$(call content_stamp,$(PD)/final.odb $(PD)/final.spef flow/common/views_final.tcl $(PD_FUNC) \
		constraints/port_deskew.views.sdc,)

$(PD_VIEWS_FINAL)/done: $(PD_VIEWS_FINAL).inputs
	@rm -rf $(PD_VIEWS_FINAL) && mkdir -p $(PD_VIEWS_FINAL)
	$(call start_clock,$(PD_VIEWS_FINAL))
	for corner in slow typical fast; do \
		$(pd_flow) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views_final.tcl \
			RUN_LOG_NAME_STEM=views_final_$$corner VIEWS_SDC=$(CURDIR)/constraints/port_deskew.views.sdc \
			VIEWS_DIR=$(abspath $(PD_VIEWS_FINAL)); \
	done
	$(call stop_clock,$(PD_VIEWS_FINAL))
	@touch $@

# Picture of the routed layout
$(PD)/route.png: $(PD)/final/done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(pd_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=route_picture \
		PICTURE_DEF=$(abspath $(PD))/final.def PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.4

# The whole sign-off run
signoff-port_deskew: $(PD)/final/done
	signoff run signoff/port_deskew.toml --out $(PD_SIGNOFF_OUT) -j $(PD_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
