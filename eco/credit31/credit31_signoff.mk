# Credit counters of 31: the ECO top judged as the release top is

ECO_CREDIT31_VIEWS       := $(ECO_CREDIT31)/views_final
ECO_CREDIT31_SIGNOFF_OUT ?= $(BUILD)/signoff/ingress_packer_eco_credit31
ECO_CREDIT31_HANDOFF     := $(BUILD)/handoff_eco_credit31

# The top's flow on the ECO's own flow folder
eco_credit31_flow = $(ip_post_flow) WORK_HOME=$(abspath $(ECO_CREDIT31))/flow

.PHONY: eco-credit31-views eco-credit31-clock-targets eco-credit31-signoff eco-credit31-ir-spec \
	eco-credit31-ir-flat eco-credit31-flat-timing eco-credit31-handoff

# Timing views and abstract, one mode and corner a session
# The view script reads the flow's final database and extraction, so the
# ECO's own are linked under those names.
eco-credit31-views: $(ECO_CREDIT31_VIEWS)/done

$(ECO_CREDIT31_VIEWS).inputs: FORCE $(ECO_CREDIT31)/layout/done
	$(call content_stamp,$(ECO_CREDIT31)/final.odb $(ECO_CREDIT31)/final.spef flow/common/views_final.tcl \
		$(IP_FUNC) $(IP_SHIFT),)

$(ECO_CREDIT31_VIEWS)/done: $(ECO_CREDIT31_VIEWS).inputs
	@rm -rf $(ECO_CREDIT31_VIEWS) && mkdir -p $(ECO_CREDIT31_VIEWS) $(ECO_CREDIT31_RESULTS)
	$(call start_clock,$(ECO_CREDIT31_VIEWS))
	ln -sf $(abspath $(ECO_CREDIT31))/final.odb $(ECO_CREDIT31_RESULTS)/6_final.odb
	ln -sf $(abspath $(ECO_CREDIT31))/final.spef $(ECO_CREDIT31_RESULTS)/6_final.spef
	for mode in func shift; do \
		for corner in slow typical fast; do \
			$(eco_credit31_flow) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views_final.tcl \
				RUN_LOG_NAME_STEM=views_final_$${mode}_$$corner VIEWS_SDC=$(CURDIR)/constraints/ingress_packer.$$mode.sdc \
				VIEWS_MODE=$$mode VIEWS_DIR=$(abspath $(ECO_CREDIT31_VIEWS)) || exit 1; \
		done; \
	done
	$(call stop_clock,$(ECO_CREDIT31_VIEWS))
	@touch $@

# Clock report
# The final stage's report session runs on the ECO's database in a flow
# folder of its own, with the constraints that the routed top's flow carried
# to its final stage. The ECO left the clock tree and the ports as they were,
# so those constraints still hold. The session extracts the layout again and
# writes the arrival table and the gate enable report to final/.
ECO_CREDIT31_FINAL_RESULTS := $(ECO_CREDIT31)/final/flow/results/asap7/ingress_packer/base

$(ECO_CREDIT31)/final/done: $(ECO_CREDIT31)/layout/done $(IP_RESULTS)/6_1_fill.sdc $(IP_PART_ARRIVALS) \
		$(IP_POST_SCRIPTS) $(IP_FLOW)/final.tcl $(IP_TAP_PLAN)
	@rm -rf $(ECO_CREDIT31)/final && mkdir -p $(ECO_CREDIT31_FINAL_RESULTS)
	$(call start_clock,$(ECO_CREDIT31)/final)
	ln -sf $(abspath $(ECO_CREDIT31))/final.odb $(ECO_CREDIT31_FINAL_RESULTS)/6_1_fill.odb
	cp $(IP_RESULTS)/6_1_fill.sdc $(ECO_CREDIT31_FINAL_RESULTS)/6_1_fill.sdc
	$(ip_post_flow) WORK_HOME=$(abspath $(ECO_CREDIT31))/final/flow LEVEL_BUILD=$(abspath $(ECO_CREDIT31)) \
		do-6_report > $(ECO_CREDIT31)/final/report.log 2>&1 || { tail -n 20 $(ECO_CREDIT31)/final/report.log; exit 1; }
	$(call stop_clock,$(ECO_CREDIT31)/final)
	@touch $@

# Clock targets and gate enables on the ECO's own reports
eco-credit31-clock-targets: $(ECO_CREDIT31)/final/done
	$(MAKE) --no-print-directory check-clock-targets check-gate-enables CHECKS=$(ECO_CREDIT31)/checks \
		CLOCK_ARRIVALS=$(ECO_CREDIT31)/final/clock_arrivals.tsv GATE_ENABLES=$(ECO_CREDIT31)/final/gate_enables.txt.tsv

# The whole sign-off run of the ECO top
# Its levels check reads the partition's own run, which must have ended first.
eco-credit31-signoff: $(ECO_CREDIT31)/layout/done
	@if [ ! -f $(PD_SIGNOFF_OUT)/report.json ]; then \
		echo "eco-credit31-signoff: no partition sign-off in $(PD_SIGNOFF_OUT), run make signoff-port_deskew first"; exit 1; fi
	signoff run signoff/ingress_packer_eco_credit31.toml --out $(ECO_CREDIT31_SIGNOFF_OUT) -j $(IP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Static drop of the ECO top, with cell powers from the ECO's own sign-off
ECO_CREDIT31_IR := IR_DEF=$(ECO_CREDIT31)/final.def IR_POWER_TABLE=$(ECO_CREDIT31_SIGNOFF_OUT)/power/instances.tsv \
	IR_RUNS=$(ECO_CREDIT31)/ir_power

eco-credit31-ir-spec eco-credit31-ir-flat: eco-credit31-ir-%:
	$(MAKE) --no-print-directory ir-$* $(ECO_CREDIT31_IR)

# Flat timing of the ECO top with the partitions, from the two sign-off runs
eco-credit31-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_CREDIT31)/flat FLAT_TOP_SIGNOFF=$(ECO_CREDIT31_SIGNOFF_OUT)

# Hand-off
# The ECO kept every port and pin, so the pin order is the routed top's.
ECO_CREDIT31_PIN_ORDER := $(IP)/floorplan/pin_order.tsv

$(ECO_CREDIT31)/handoff_sdc.inputs: FORCE $(ECO_CREDIT31)/layout/done
	$(call content_stamp,$(ECO_CREDIT31)/final.odb $(ECO_CREDIT31)/final.spef flow/common/handoff_sdc.tcl \
		$(IP_FLOW)/config.mk $(IP_FLOW)/post_config.mk $(IP_VIEWS_FINAL)/port_deskew_slow.lib \
		$(IP_VIEWS_FINAL)/port_deskew_fast.lib $(IP_FUNC) $(IP_SHIFT),)

$(ECO_CREDIT31)/handoff_sdc/done: $(ECO_CREDIT31)/handoff_sdc.inputs
	$(call handoff_constraints,ingress_packer,$(ECO_CREDIT31),$(eco_credit31_flow))

ECO_CREDIT31_HANDOFF_LIBS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(ECO_CREDIT31_VIEWS)/ingress_packer_$(mode)_$(corner).lib))

# The ECO changes no port, pin or outline, so its abstract must be the
# release top's to the byte; a difference stops the hand-off.
eco-credit31-handoff: $(ECO_CREDIT31)/layout/done $(ECO_CREDIT31_VIEWS)/done $(ECO_CREDIT31)/handoff_sdc/done
	@cmp $(IP)/views_final/ingress_packer.lef $(ECO_CREDIT31_VIEWS)/ingress_packer.lef || \
		{ echo "eco-credit31-handoff: the ECO's abstract differs from the release top's"; exit 1; }
	$(call handoff_level,ingress_packer,$(ECO_CREDIT31),$(ECO_CREDIT31_HANDOFF_LIBS),$(ECO_CREDIT31_HANDOFF),$(ECO_CREDIT31_PIN_ORDER))
