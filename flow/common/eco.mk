# ECO stage of both levels, between route and final

# Slack under which setup or hold is repaired (ps)
PD_ECO_SETUP_PS ?= 0
PD_ECO_HOLD_PS  ?= 0
IP_ECO_SETUP_PS ?= 0
IP_ECO_HOLD_PS  ?= 0
# Hold margin of the shift round (ps), against sign-off's extraction, which
# read hold about 10 ps below the flow's at the first pass
SHIFT_ECO_HOLD_MARGIN_PS ?= 10
# Hold margin of the top's output ports in the shift round (ps), for flat
# timing, where a port's hold counts from the mean arrival of every register,
# up to 33 ps later than the top's own mean at FF
IP_SHIFT_PORT_HOLD_MARGIN_PS ?= 50
# Slew limit of both rounds (ps), under the kit's 320 for the same reason
ECO_SLEW_LIMIT_PS ?= 290

ECO_SCRIPTS := flow/common/eco.tcl flow/common/eco_shift.tcl flow/common/stage_timing.tcl

# The top keeps the bands around the partitions free of new cells, as its
# placement did, and clears them ahead of the fill.
IP_ECO_SETTINGS := ECO_PLACE_SETUP_TCL=$(CURDIR)/flow/ingress_packer/eco_bands.tcl \
	ECO_FILL_SETUP_TCL=$(CURDIR)/flow/ingress_packer/fill_setup.tcl
IP_ECO_SCRIPTS := flow/ingress_packer/eco_bands.tcl flow/ingress_packer/fill_setup.tcl flow/ingress_packer/bands.tcl \
	flow/ingress_packer/tap_trim.tcl flow/ingress_packer/clock_taps.tsv

.PHONY: eco-port_deskew eco-ingress_packer

eco-port_deskew: $(PD)/eco/done
eco-ingress_packer: $(IP)/eco/done

# $(call eco_stage,level folder,flow command,results folder,setup ps,hold ps,shift constraints,
#   output port hold margin in shift, or 0 for the round's own, the level's own settings,
#   input database, or routed.odb)
# The ECO's database replaces the flow's 5_route.odb, which the final stage
# reads, only once both sessions have passed.
define eco_stage
	@rm -rf $(1)/eco && mkdir -p $(1)/eco
	$(call start_clock,$(1)/eco)
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT=$(abspath $(1))/$(or $(9),routed.odb) ECO_SETUP_PS=$(4) ECO_HOLD_PS=$(5) ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS) $(8)
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift_repair \
		ECO_INPUT=$(abspath $(1))/eco.odb ECO_SDC=$(6) ECO_REPORTS=$(abspath $(1))/eco/shift \
		ECO_SETUP_PS=$(4) ECO_HOLD_PS=$(5) ECO_HOLD_MARGIN_PS=$(SHIFT_ECO_HOLD_MARGIN_PS) \
		ECO_PORT_HOLD_MARGIN_PS=$(7) ECO_SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS) $(8)
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift
	cp $(1)/eco.odb $(3)/5_route.odb
	$(call stop_clock,$(1)/eco)
	@touch $(1)/eco/done
endef

$(PD)/eco.inputs: FORCE $(PD)/route/done
	$(call content_stamp,$(PD)/routed.odb $(PD_FLOW)/config.mk constraints/port_deskew.shift.sdc \
		$(ECO_SCRIPTS),$(PD_ECO_SETUP_PS) $(PD_ECO_HOLD_PS) $(SHIFT_ECO_HOLD_MARGIN_PS) $(ECO_SLEW_LIMIT_PS))

$(PD)/eco/done: $(PD)/eco.inputs
	$(call eco_stage,$(PD),$(pd_flow),$(PD_RESULTS),$(PD_ECO_SETUP_PS),$(PD_ECO_HOLD_PS),$(CURDIR)/constraints/port_deskew.shift.sdc,0)

$(IP)/eco.inputs: FORCE $(IP)/route/done
	$(call content_stamp,$(IP)/routed.odb $(IP_POST_SCRIPTS) constraints/ingress_packer.shift.sdc \
		$(ECO_SCRIPTS) $(IP_ECO_SCRIPTS),$(IP_ECO_SETUP_PS) $(IP_ECO_HOLD_PS) $(SHIFT_ECO_HOLD_MARGIN_PS) $(IP_SHIFT_PORT_HOLD_MARGIN_PS) $(ECO_SLEW_LIMIT_PS))

# The top's trunk taps are trimmed against the plan first, on the routed wires.
$(IP)/eco/done: $(IP)/eco.inputs
	$(ip_post_flow) run RUN_SCRIPT=$(CURDIR)/flow/ingress_packer/tap_trim.tcl RUN_LOG_NAME_STEM=5_4_tap_trim \
		TRIM_INPUT=$(abspath $(IP))/routed.odb TRIM_OUTPUT=$(abspath $(IP))/trimmed.odb
	$(call eco_stage,$(IP),$(ip_post_flow),$(IP_RESULTS),$(IP_ECO_SETUP_PS),$(IP_ECO_HOLD_PS),$(CURDIR)/constraints/ingress_packer.shift.sdc,$(IP_SHIFT_PORT_HOLD_MARGIN_PS),$(IP_ECO_SETTINGS),trimmed.odb)
