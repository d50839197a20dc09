# Credit counters of 31: the layout ECO on the routed top

ECO_CREDIT31_RESULTS := $(ECO_CREDIT31)/flow/results/asap7/ingress_packer/base
ECO_CREDIT31_RTL     := $(addprefix $(ECO_CREDIT31)/src/,$(IP_RTL))
ECO_CREDIT31_CHANGED := u_read_scheduler.gen_port[*].credit_count[*]
# Setup margin of the repair on the new logic, against the routed extraction (ps)
ECO_CREDIT31_SETUP_MARGIN_PS ?= 50

.PHONY: eco-credit31-layout eco-credit31-equivalence eco-credit31-scan eco-credit31-picture

eco-credit31-layout: $(ECO_CREDIT31)/layout/done
eco-credit31-equivalence: $(ECO_CREDIT31)/equivalence/layout.pass

# The chains of the ECO netlist flushed against its own chain report
eco-credit31-scan: $(ECO_CREDIT31)/layout/done
	$(MAKE) --no-print-directory scan-shift-ingress_packer SCAN_TOP_NETLIST=$(ECO_CREDIT31)/final.v \
		SCAN_TOP_REPORT=$(ECO_CREDIT31)/scan_chains.txt SCAN_TOP_OUT=$(ECO_CREDIT31)/scan

# Synthesis of the patched sources, as the top's own
$(ECO_CREDIT31)/synth.inputs: FORCE | eco-credit31-sources
	$(call content_stamp,$(ECO_CREDIT31_RTL) $(IP_FUNC) $(IP_MACROS) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(IP_THREADS))

$(ECO_CREDIT31)/synth/done: THREADS = $(IP_THREADS)
$(ECO_CREDIT31)/synth/done: $(ECO_CREDIT31)/synth.inputs
	@rm -rf $(ECO_CREDIT31)/synth && mkdir -p $(ECO_CREDIT31)/synth
	$(call start_clock,$(ECO_CREDIT31)/synth)
	printf '%s\n' $(ECO_CREDIT31_RTL) > $(ECO_CREDIT31)/synth/sources.f
	$(call synthesize,ingress_packer,$(ECO_CREDIT31)/synth/sources.f,$(IP_FUNC),$(ECO_CREDIT31)/synth,$(IP_MACROS)) \
		> $(ECO_CREDIT31)/synth/synth.log 2>&1
	$(call stop_clock,$(ECO_CREDIT31)/synth)
	@touch $@

# Cones of the changed registers, with the register names of both netlists compared
$(ECO_CREDIT31)/cones.txt: $(ECO_CREDIT31)/synth/done $(IP)/final.v scripts/eco_cones.py scripts/netlist.py
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_CREDIT31)/synth/ingress_packer.v --routed $(IP)/final.v \
		--top ingress_packer --lef $(IP_VIEWS_FINAL)/port_deskew.lef $(IP_SLICE_LEF) \
		--changed '$(ECO_CREDIT31_CHANGED)' --out $@ | tee $(ECO_CREDIT31)/cones.log

# The ECO on the routed database, then the GDS merge of the final stage
# Only the top's final files are read, never the flow's stamps, so that no
# stage of the flow runs again.
ECO_CREDIT31_INPUTS := $(IP)/final.odb $(IP)/final.spef $(IP_REPORTS)/scan_chains.txt $(ECO_CREDIT31)/cones.txt \
	$(IP_VIEWS_FINAL)/port_deskew.lef $(IP_VIEWS_FINAL)/port_deskew_slow.lib $(IP_VIEWS_FINAL)/port_deskew_fast.lib \
	$(IP_PART_GDS) $(IP_FLOW)/eco_credit31.tcl $(IP_ECO_SCRIPTS) $(IP_FUNC)

$(ECO_CREDIT31)/layout/done: $(ECO_CREDIT31_INPUTS)
	@rm -rf $(ECO_CREDIT31)/layout $(ECO_CREDIT31)/flow && mkdir -p $(ECO_CREDIT31)/layout
	$(call start_clock,$(ECO_CREDIT31)/layout)
	$(ip_post_flow) run WORK_HOME=$(abspath $(ECO_CREDIT31))/flow RUN_SCRIPT=$(CURDIR)/$(IP_FLOW)/eco_credit31.tcl \
		RUN_LOG_NAME_STEM=eco_credit31 ECO_INPUT=$(abspath $(IP))/final.odb ECO_SPEF=$(abspath $(IP))/final.spef \
		ECO_CONES=$(abspath $(ECO_CREDIT31))/cones.txt ECO_SCAN_REPORT=$(abspath $(IP_REPORTS))/scan_chains.txt \
		ECO_SDC=$(CURDIR)/$(IP_FUNC) ECO_SETUP_MARGIN_PS=$(ECO_CREDIT31_SETUP_MARGIN_PS) \
		ECO_OUT=$(abspath $(ECO_CREDIT31))/layout $(IP_ECO_SETTINGS)
	cp $(ECO_CREDIT31)/layout/final.odb $(ECO_CREDIT31)/layout/final.def $(ECO_CREDIT31)/layout/final.v $(ECO_CREDIT31)/layout/final.spef $(ECO_CREDIT31)/
	cp $(ECO_CREDIT31)/layout/scan_chains.txt $(ECO_CREDIT31)/scan_chains.txt
	mkdir -p $(ECO_CREDIT31_RESULTS)
	cp $(ECO_CREDIT31)/final.def $(ECO_CREDIT31_RESULTS)/6_final.def
	$(ip_post_flow) WORK_HOME=$(abspath $(ECO_CREDIT31))/flow do-gds
	cp $(ECO_CREDIT31_RESULTS)/6_final.gds $(ECO_CREDIT31)/final.gds
	$(call stop_clock,$(ECO_CREDIT31)/layout)
	@touch $@

# Equivalence of the ECO netlist with the patched sources
$(ECO_CREDIT31)/equivalence/reference.v: $(ECO_CREDIT31)/synth/done
	mkdir -p $(ECO_CREDIT31)/equivalence
	$(call equivalence_reference,ingress_packer,$(ECO_CREDIT31)/synth/sources.f,$@,$(IP_SCAN_OUTPUTS),$(IP_BOXES)) \
		> $(ECO_CREDIT31)/equivalence/reference.log 2>&1

$(ECO_CREDIT31)/equivalence/layout.pass: $(ECO_CREDIT31)/equivalence/reference.v $(ECO_CREDIT31)/layout/done
	$(call check_equivalence,$(ECO_CREDIT31),layout,$(ECO_CREDIT31)/final.v,ingress_packer,$(IP_CLOCKS),scan_en=0,$(IP_RESETS),$(IP_SCAN_OUTPUTS))

# Picture of the change over the routed top: added cells and the nets routed
# again, in the area of the added cells. Highlights need the viewer's window,
# which is drawn offscreen.
ECO_CREDIT31_PICTURE ?= runs/ingress_packer_eco_credit31.png
ECO_CREDIT31_PICTURE_WIDTH ?= 1400

eco-credit31-picture: $(ECO_CREDIT31_PICTURE)

$(ECO_CREDIT31_PICTURE): $(ECO_CREDIT31)/layout/done $(IP_FLOW)/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ip_post_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) OR_ARGS=-gui \
		WORK_HOME=$(abspath $(ECO_CREDIT31))/flow RUN_SCRIPT=$(CURDIR)/$(IP_FLOW)/eco_picture.tcl \
		RUN_LOG_NAME_STEM=eco_picture PICTURE_DEF=$(abspath $(ECO_CREDIT31))/final.def \
		ECO_CHANGES=$(abspath $(ECO_CREDIT31))/layout/changes.txt PICTURE_FILE=$(abspath $@) \
		PICTURE_WIDTH=$(ECO_CREDIT31_PICTURE_WIDTH)
	@test -s $@
