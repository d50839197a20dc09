# ---------------------------------------------------------------------------
# ingress_packer

IP         := $(BUILD)/ingress_packer
IP_RTL     := rtl/ipk_pkg.sv $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/ingress_packer/*.sv)) \
              rtl/port_deskew/port_deskew.sv
IP_FUNC    := constraints/ingress_packer.func.sdc
IP_FLOW    := flow/ingress_packer
IP_RESULTS := $(IP)/flow/results/asap7/ingress_packer/base
IP_REPORTS := $(IP)/flow/reports/asap7/ingress_packer/base
IP_THREADS ?= 4

# The partition's abstract and timing views
IP_PARTITION := $(BUILD)/port_deskew/views
IP_SLICE_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
IP_SLICE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
IP_MACROS    := $(IP_SLICE_LIB) $(IP_SLICE_LEF) $(IP_PARTITION)/port_deskew_slow.lib $(IP_PARTITION)/port_deskew.lef

ip_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(IP_FLOW)/config.mk PROJECT_DIR=$(CURDIR) \
	LEVEL_BUILD=$(abspath $(IP)) PARTITION_VIEWS=$(abspath $(IP_PARTITION)) \
	WORK_HOME=$(abspath $(IP))/flow NUM_CORES=$(IP_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	-o $(abspath $(IP_RESULTS))/1_2_yosys.v -o $(abspath $(IP_RESULTS))/1_2_yosys.sdc

.PHONY: synth-ingress_packer floorplan-ingress_packer place-ingress_packer picture-ingress_packer

synth-ingress_packer: $(IP)/synth/done
floorplan-ingress_packer: $(IP)/floorplan/done
place-ingress_packer: $(IP)/place/done $(IP)/place.png

# Synthesis, with the partitions and slice macros as black boxes on their views
$(IP)/synth.inputs: FORCE $(IP_PARTITION)/done
	$(call content_stamp,$(IP_RTL) $(IP_FUNC) $(IP_MACROS) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(IP_THREADS))

$(IP)/synth/done: THREADS = $(IP_THREADS)
$(IP)/synth/done: $(IP)/synth.inputs
	@rm -rf $(IP)/synth && mkdir -p $(IP)/synth
	$(call start_clock,$(IP)/synth)
	printf '%s\n' $(IP_RTL) > $(IP)/synth/sources.f
	$(call synthesize,ingress_packer,$(IP)/synth/sources.f,$(IP_FUNC),$(IP)/synth,$(IP_MACROS)) \
		> $(IP)/synth/synth.log 2>&1
	cp $(IP)/synth/ingress_packer.v $(IP)/synth.v
	mkdir -p $(IP_RESULTS)
	cp $(IP)/synth/ingress_packer.v $(IP_RESULTS)/1_2_yosys.v
	cp $(IP_FUNC) $(IP_RESULTS)/1_2_yosys.sdc
	$(ip_flow) do-1_synth
	cp $(IP_RESULTS)/1_synth.odb $(IP)/synth.odb
	$(call stop_clock,$(IP)/synth)
	@touch $@

# Floorplan and power grid
$(IP)/floorplan.inputs: FORCE $(IP)/synth/done
	$(call content_stamp,$(IP)/synth.v $(IP_PARTITION)/port_deskew.lef $(IP_FLOW)/config.mk \
		$(IP_FLOW)/floorplan.py $(IP_FLOW)/pdn.tcl $(IP_FLOW)/pdn_clearance.tcl flow/common/scan_swap.tcl \
		$(IP_FLOW)/floorplan_def.tcl,$(IP_THREADS))

$(IP)/floorplan/done: $(IP)/floorplan.inputs
	@rm -rf $(IP)/floorplan && mkdir -p $(IP)/floorplan
	$(call start_clock,$(IP)/floorplan)
	$(PYTHON) $(IP_FLOW)/floorplan.py --partition-lef $(IP_PARTITION)/port_deskew.lef \
		--slice-lef $(IP_SLICE_LEF) --out-dir $(IP)/floorplan | tee $(IP)/floorplan/plan.txt
	$(ip_flow) do-floorplan
	cp $(IP_RESULTS)/2_floorplan.odb $(IP)/floorplan.odb
	$(ip_flow) run RUN_SCRIPT=$(CURDIR)/$(IP_FLOW)/floorplan_def.tcl RUN_LOG_NAME_STEM=floorplan_def \
		FLOORPLAN_DEF=$(abspath $(IP))/floorplan.def
	$(call stop_clock,$(IP)/floorplan)
	@touch $@

# Pin edges of the floorplan
.PHONY: check-ingress_packer
check-ingress_packer: $(IP)/floorplan/done
	$(PYTHON) flow/check_top_pins.py --def $(IP)/floorplan.def --partition-lef $(IP_PARTITION)/port_deskew.lef

# Global placement, repair at the slow corner and legalization
$(IP)/place.inputs: FORCE $(IP)/floorplan/done
	$(call content_stamp,$(IP)/floorplan.odb $(IP_FLOW)/config.mk $(IP_FLOW)/place_regions.tcl $(IP_FLOW)/port_buffers.tcl $(IP_FLOW)/bands.tcl \
		$(IP_FLOW)/place_repair.tcl $(IP_FLOW)/place_report.tcl flow/common/scan_stitch.tcl,$(IP_THREADS))

$(IP)/place/done: $(IP)/place.inputs
	@rm -rf $(IP)/place && mkdir -p $(IP)/place
	$(call start_clock,$(IP)/place)
	$(ip_flow) do-place
	cp $(IP_RESULTS)/3_place.odb $(IP)/placed.odb
	$(ip_flow) run RUN_SCRIPT=$(CURDIR)/$(IP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		PLACE_REPORT_DIR=$(abspath $(IP))/place
	$(call stop_clock,$(IP)/place)
	@touch $@

# Picture of the placement
picture-ingress_packer: $(IP)/place.png

$(IP)/place.png: $(IP)/place/done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ip_flow) run OPENROAD_EXE=$(LAYOUT_VIEWER) \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(abspath $(IP))/placed.def PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.25

# Equivalence of the synthesized and placed netlists against the RTL
# Only the top's own logic is compared: the partitions and the slice macros
# stay black boxes in the reference, as they are in the netlist.
IP_BOXES        := fakeregfile_64x64 port_deskew
IP_SCAN_OUTPUTS := scan_out_core scan_out_ring scan_out_port
IP_CLOCKS       := clk_core $(foreach lane,$(shell seq 0 15),rx_clk_$(lane)) ring_clk scan_clk
IP_RESETS       := core_rst_n=0 ring_rst_n=0

.PHONY: equivalence-ingress_packer early-ingress_packer

equivalence-ingress_packer: $(IP)/equivalence/synth.pass $(IP)/equivalence/place.pass

$(IP)/equivalence/reference.v: $(IP)/synth/done
	mkdir -p $(IP)/equivalence
	$(call equivalence_reference,ingress_packer,$(IP)/synth/sources.f,$@,$(IP_SCAN_OUTPUTS),$(IP_BOXES)) \
		> $(IP)/equivalence/reference.log 2>&1

$(IP)/equivalence/synth.pass: $(IP)/equivalence/reference.v
	$(call check_equivalence,$(IP),synth,$(IP)/synth.v,ingress_packer,$(IP_CLOCKS),scan_en=0,$(IP_RESETS),$(IP_SCAN_OUTPUTS))

$(IP)/equivalence/place.pass: $(IP)/equivalence/reference.v $(IP)/place/done
	$(call check_equivalence,$(IP),place,$(IP)/placed.v,ingress_packer,$(IP_CLOCKS),scan_en=0,$(IP_RESETS),$(IP_SCAN_OUTPUTS))

# Sign-off's early checks on the synthesized netlist
early-ingress_packer: $(IP)/synth/done
	signoff run signoff/ingress_packer.toml -j $(THREADS) --early $(IP)/synth.v --out $(CI_OUT)/early_ingress_packer
