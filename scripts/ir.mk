# Static drop of the top with the macros at chosen powers, apart from sign-off

IR_RUNS := $(BUILD)/ir_power
IR_THREADS ?= 4
IR_LIMIT_PCT ?= 2.5
IR_SUPPLY_V ?= 0.7

# The grid is solved in OpenROAD. On release 1.1's routed top at the macros'
# Liberty power every pin reads sign-off's voltage to 0.007 mV on both rails.
# The layout tool's own solver read 13% higher on VDD and 8% higher on VSS
# from the same layout, powers and sources.
IR_SOLVER ?= openroad

# Inputs
# Cell powers come from sign-off's own power run on its workload, and the
# sources from the top's sign-off configuration.
IR_DEF ?= $(BUILD)/ingress_packer/final.def
IR_POWER_TABLE ?= $(BUILD)/signoff/ingress_packer/power/instances.tsv
IR_PARTITION_POWER_TABLE ?= $(BUILD)/signoff/port_deskew/power/instances.tsv
IR_SOURCES ?= signoff/ingress_packer.common.toml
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

# $(call ir_grid,run,limit %,sources,output folder,layout,LEF files,power table,block tables)
# The solver reads its script line by line while it runs, so each run takes
# its own copy. An edit made during a run would otherwise splice two versions.
ir_grid = mkdir -p $(4) && cp scripts/ir_spec_power.tcl $(4)/ir_spec_power.tcl && \
	IR_OUT=$(4) IR_DEF=$(5) IR_TECH_LEF=$(IR_TECH_LEF) IR_LEFS="$(6)" IR_RC=$(IR_RC) \
	IR_POWER_TABLE=$(7) IR_BLOCK_TABLES="$(8)" \
	IR_MACRO_MW="$(IR_FIXED_$(1))" IR_MACRO_ADD_MW="$(IR_ADDED_$(1))" IR_SOURCES=$(3) \
	IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LIMIT_PCT=$(2) \
	$(IR_SOLVER) -no_init -no_splash -threads $(IR_THREADS) -exit $(4)/ir_spec_power.tcl

# $(call ir_solve,run,limit %,sources,output folder): both rails of the top in one session
ir_solve = $(call ir_grid,$(1),$(2),$(3),$(4),$(IR_DEF),$(IR_LEFS),$(IR_POWER_TABLE),port_deskew $(IR_PARTITION_POWER_TABLE))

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

# Flat drop of the whole block
# The partitions' own cells and grid replace their abstracts, so the current
# of every cell crosses every wire on its way to the bumps. Each level's own
# check holds the other's pins ideal and misses the wires between them. Only
# the specification's macro powers are judged. The macros' Liberty power is
# solved for comparison with sign-off.
IR_FLAT := $(IR_RUNS)/flat
IR_FLAT_LIMIT_PCT ?= 3.0
IR_PARTITION_DEF ?= $(BUILD)/port_deskew/final.def
IR_FLAT_LEFS := $(filter-out %/port_deskew.lef,$(IR_LEFS))
IR_FLAT_DEF := $(IR_FLAT)/ingress_packer.def
IR_FLAT_POWER_TABLE := $(IR_FLAT)/instances.tsv

# No limit is set on the Liberty run: it must only finish both rails.
IR_FLAT_OPEN_PCT := 100

# $(call ir_flat_solve,run,limit %,sources,output folder)
ir_flat_solve = $(call ir_grid,$(1),$(2),$(3),$(4),$(IR_FLAT_DEF),$(IR_FLAT_LEFS),$(IR_FLAT_POWER_TABLE),)

# $(call ir_flat_run,run,limit %,sources,output folder): the figures, and a
# failure unless the solve ended cleanly with both rails and a PASS line
define ir_flat_run
	@rm -rf $(4) && mkdir -p $(4)
	@status=0; $(call ir_flat_solve,$(1),$(2),$(3),$(4)) > $(4)/session.log 2>&1 || status=$$?; \
	grep -E '^(power|pass|FAIL|PASS)' $(4)/session.log \
		| sed -e 's/^pass \(drop.*\) (at most $(IR_FLAT_OPEN_PCT))/info \1/' -e '/within $(IR_FLAT_OPEN_PCT) %/d' \
		|| tail -n 5 $(4)/session.log; \
	[ $$status -eq 0 ] && grep -q ' drop/VDD: ' $(4)/session.log && grep -q ' drop/VSS: ' $(4)/session.log \
		&& grep -q '^PASS' $(4)/session.log \
		|| { echo "FAIL: the flat solve at $(1) powers did not pass on both rails (exit $$status), see $(4)/session.log"; exit 1; }
endef

$(IR_FLAT_DEF) $(IR_FLAT_POWER_TABLE) &: scripts/flat_def.py $(IR_DEF) $(IR_PARTITION_DEF) $(IR_POWER_TABLE) \
		$(IR_PARTITION_POWER_TABLE) $(IR_FLAT_LEFS)
	@mkdir -p $(IR_FLAT)
	$(PYTHON) scripts/flat_def.py --top $(IR_DEF) --top-power $(IR_POWER_TABLE) \
		--partition $(IR_PARTITION_DEF) $(IR_PARTITION_POWER_TABLE) $(addprefix --lef ,$(IR_FLAT_LEFS)) \
		--def-out $(IR_FLAT_DEF) --power-out $(IR_FLAT_POWER_TABLE)

.PHONY: ir-flat ir-flat-selftest

ir-flat: $(IR_FLAT_DEF) $(IR_FLAT_POWER_TABLE) scripts/ir_spec_power.tcl $(IR_SOURCES)
	@echo "flat drop at the specification's macro powers, at most $(IR_FLAT_LIMIT_PCT) %: $(IR_RUNS)/flat_spec/session.log"
	$(call ir_flat_run,spec,$(IR_FLAT_LIMIT_PCT),$(IR_SOURCES),$(IR_RUNS)/flat_spec)
	@echo "flat drop at the macros' Liberty power, for information and not judged: $(IR_RUNS)/flat_liberty/session.log"
	$(call ir_flat_run,liberty,$(IR_FLAT_OPEN_PCT),$(IR_SOURCES),$(IR_RUNS)/flat_liberty)

# Sources without the VDD list, which the flat solve must refuse
ir-flat-selftest: $(IR_FLAT_DEF) $(IR_FLAT_POWER_TABLE) scripts/ir_spec_power.tcl
	$(call expect,fail,ir_flat_sources_no_vdd,^FAIL: VDD has no readable source,$(call ir_flat_solve,spec,$(IR_FLAT_LIMIT_PCT),$(CASES)/ir_flat_sources_no_vdd.toml,$(SELFTEST)/ir_flat_sources_no_vdd))
