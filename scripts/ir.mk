# Static drop of the top with the macros at chosen powers, apart from sign-off

IR_RUNS := $(BUILD)/ir_power
IR_THREADS ?= 4
IR_LIMIT_PCT ?= 2.5
IR_SUPPLY_V ?= 0.7
IR_SOURCE_UM ?= 2.0

# The grid is solved in OpenROAD, whose solver gave sign-off's figures to
# 0.02 mV on the routed top of a2c7ba8, and on that of fed1837 the same VSS
# figure and 1.1 mV less on VDD. The layout tool's own solver read 13% higher
# on VDD and 8% higher on VSS from the same layout, powers and sources.
IR_SOLVER ?= openroad

# Inputs
# Cell powers come from sign-off's own power run on its workload, and the
# sources from the top's sign-off configuration.
IR_DEF ?= $(BUILD)/ingress_packer/final.def
IR_POWER_TABLE ?= $(BUILD)/signoff/ingress_packer/power/instances.tsv
IR_PARTITION_POWER_TABLE ?= $(BUILD)/signoff/port_deskew/power/instances.tsv
IR_SOURCES ?= signoff/ingress_packer.toml
IR_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
IR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IR_TECH_LEF ?= $(IR_LEF_DIR)/asap7_tech_1x_201209.lef
IR_LEFS ?= $(foreach vt,L R SL,$(IR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(IR_LEF_DIR)/fakeregfile_64x64.lef $(IR_LEF_DIR)/fakeregfile_128x64.lef \
	$(BUILD)/port_deskew/views_final/port_deskew.lef

# Macro powers of each run, in mW
# spec: each macro at the specification's power in place of its own
# liberty: each macro at its own power in the workload, as sign-off counts now
# locked: each macro's own power plus the adders of the earlier locked limits
# (2 mW a slice, 3 mW a lane FIFO), to compare with sign-off runs made then
IR_FIXED_spec := fakeregfile_64x64 2.0 fakeregfile_128x64 3.0
IR_ADDED_locked := fakeregfile_64x64 2.0 fakeregfile_128x64 3.0

# $(call ir_solve,run,limit %,sources,output folder): both rails in one session
ir_solve = IR_OUT=$(4) IR_DEF=$(IR_DEF) IR_TECH_LEF=$(IR_TECH_LEF) IR_LEFS="$(IR_LEFS)" IR_RC=$(IR_RC) \
	IR_POWER_TABLE=$(IR_POWER_TABLE) IR_BLOCK_TABLES="port_deskew $(IR_PARTITION_POWER_TABLE)" \
	IR_MACRO_MW="$(IR_FIXED_$(1))" IR_MACRO_ADD_MW="$(IR_ADDED_$(1))" IR_SOURCES=$(3) \
	IR_SOURCE_UM=$(IR_SOURCE_UM) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LIMIT_PCT=$(2) \
	$(IR_SOLVER) -no_init -no_splash -threads $(IR_THREADS) -exit scripts/ir_spec_power.tcl

IR_INPUTS := scripts/ir_spec_power.tcl $(IR_DEF) $(IR_POWER_TABLE) $(IR_PARTITION_POWER_TABLE) $(IR_SOURCES)

.PHONY: ir-spec ir-liberty ir-locked ir-selftest

# Only a PASS line and a clean exit pass
ir-spec ir-liberty ir-locked: ir-%: $(IR_INPUTS)
	@rm -rf $(IR_RUNS)/$* && mkdir -p $(IR_RUNS)/$*
	@echo "drop at $* powers: $(IR_RUNS)/$*/session.log"
	@status=0; $(call ir_solve,$*,$(IR_LIMIT_PCT),$(IR_SOURCES),$(IR_RUNS)/$*) > $(IR_RUNS)/$*/session.log 2>&1 \
	|| status=$$?; grep -E '^(block|power|pass|FAIL|PASS)' $(IR_RUNS)/$*/session.log || tail -n 5 $(IR_RUNS)/$*/session.log; \
	grep -q '^PASS' $(IR_RUNS)/$*/session.log && exit $$status || exit 1

# Sources of a wider outline, which must fail on this layout
ir-selftest: $(IR_INPUTS)
	$(call expect,fail,ir_sources_other_die,^FAIL: the VDD source,$(call ir_solve,spec,$(IR_LIMIT_PCT),tests/cases/ir_sources_other_die.toml,$(SELFTEST)/ir_sources_other_die))
