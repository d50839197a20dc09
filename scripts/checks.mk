# The project's own checks of the targets that sign-off does not measure

PYTHON ?= python3
CHECKS := build/checks

# Inputs, by default the latest synthesis and placement of each level
CHECK_NETLIST ?= synth
CHECK_LAYOUT ?= placed
PARTITION_NETLIST ?= build/port_deskew/$(CHECK_NETLIST).v
TOP_NETLIST ?= build/ingress_packer/$(CHECK_NETLIST).v
PARTITION_DEF ?= build/port_deskew/$(CHECK_LAYOUT).def
TOP_DEF ?= build/ingress_packer/$(CHECK_LAYOUT).def
CLOCK_ARRIVALS ?= build/ingress_packer/clock_arrivals.tsv
CLOCK_TAP_PLAN ?= flow/ingress_packer/clock_taps.tsv
GATE_ENABLES ?= build/ingress_packer/final/gate_enables.txt.tsv
PARTITION_GATE_ENABLES ?= build/port_deskew/final/gate_enables.txt.tsv
# Clock gates of each level: the top's four port gates, the cluster gate and
# the slices' write and read gates; the partition's four lane FIFO read gates
TOP_GATES := 7
PARTITION_GATES := 4
TOP_FLOORPLAN ?= build/ingress_packer/floorplan/floorplan.mk
XSTATE_RTL ?= rtl/ipk_pkg.sv $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/port_deskew/*.sv) \
	$(wildcard rtl/ingress_packer/*.sv))

# $(call run_check,log name,command): show the log and keep the command's status
run_check = @mkdir -p $(CHECKS); status=0; $(2) > $(CHECKS)/$(1).log 2>&1 || status=$$?; \
	cat $(CHECKS)/$(1).log; exit $$status

.PHONY: check-targets check-gated-share check-vt-share check-channel-width check-clock-targets check-gate-enables \
	check-xstate check-power-sources check-scripts-selftest check-invariants

check-targets: check-gated-share check-vt-share check-channel-width check-clock-targets check-gate-enables \
	check-xstate check-power-sources

check-gated-share:
	$(call run_check,gated_share,$(PYTHON) scripts/gated_share.py $(TOP_NETLIST) $(PARTITION_NETLIST))

check-vt-share:
	$(call run_check,vt_share,$(PYTHON) scripts/vt_share.py $(TOP_NETLIST) $(PARTITION_NETLIST))

check-channel-width:
	$(call run_check,channel_width,$(PYTHON) scripts/channel_width.py $(TOP_DEF) $(PARTITION_DEF))

check-clock-targets:
	$(call run_check,clock_targets,$(PYTHON) scripts/clock_targets.py $(CLOCK_ARRIVALS) --plan $(CLOCK_TAP_PLAN))

check-gate-enables:
	$(call run_check,gate_enables_top,$(PYTHON) scripts/gate_enables.py $(GATE_ENABLES) --gates $(TOP_GATES))
	$(call run_check,gate_enables_partition,$(PYTHON) scripts/gate_enables.py $(PARTITION_GATE_ENABLES) \
		--gates $(PARTITION_GATES))

# Sign-off's power sources against the bump grid of the built outline
check-power-sources:
	$(call run_check,power_sources,$(PYTHON) scripts/power_sources.py --floorplan $(TOP_FLOORPLAN) \
		--config signoff/ingress_packer.common.toml)

# Four-state reset check on the RTL
check-xstate:
	@mkdir -p $(CHECKS)/xstate
	@printf '%s\n' $(XSTATE_RTL) tests/xstate/xstate_tb.sv > $(CHECKS)/xstate/sources.f
	$(call run_check,xstate,$(call four_state_simulation,$(CHECKS)/xstate/sources.f,xstate_tb,1))
	@grep -q '^XSTATE PASS' $(CHECKS)/xstate.log

# Invariants of the deskew controller, proved on its RTL. Only a finished
# proof passes: an undecided induction exits non-zero as a failed one does.
check-invariants:
	@rm -rf $(CHECKS)/invariants
	$(call run_check,invariants,sby -f -d $(CHECKS)/invariants tests/cases/deskew_control_invariants.sby proof)
	@grep -q 'DONE (PASS' $(CHECKS)/invariants.log

# Each script on inputs that must fail, and on a few that must pass
SELFTEST := $(CHECKS)/selftest
CASES := tests/cases

# $(call expect,fail or pass,log name,line pattern,command)
define expect
	@mkdir -p $(SELFTEST)
	@status=0; $(4) > $(SELFTEST)/$(2).log 2>&1 || status=$$?; \
	if [ "$(1)" = fail ] && [ $$status -ne 0 ] && grep -q '$(3)' $(SELFTEST)/$(2).log; then \
		echo "selftest: $(2) fails as it must: $$(grep -m1 '$(3)' $(SELFTEST)/$(2).log)"; \
	elif [ "$(1)" = pass ] && [ $$status -eq 0 ] && grep -q '$(3)' $(SELFTEST)/$(2).log; then \
		echo "selftest: $(2) passes as it must"; \
	else \
		cat $(SELFTEST)/$(2).log; echo "selftest: $(2) was expected to $(1) (exit $$status)"; exit 1; \
	fi
endef

HANDOFF_CASE = cp -r $(CASES)/handoff $(SELFTEST)/$(1) && cd $(SELFTEST)/$(1) && $(2) && sha256sum tiny* > SHA256SUMS
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py $(SELFTEST)/$(1) --top tiny \
	--expect tiny.v tiny_slow.lib tiny.pin_order.tsv tiny.func.sdc

# $(call FLAT_DEF,top DEF,output name): the flat layout writer on the tiny top and partition
FLAT_DEF = $(PYTHON) scripts/flat_def.py --top $(1) --top-power $(CASES)/ir_flat_top.tsv \
	--partition $(CASES)/ir_flat_partition.def $(CASES)/ir_flat_partition.tsv --lef $(CASES)/ir_flat_cells.lef \
	--def-out $(SELFTEST)/$(2).def --power-out $(SELFTEST)/$(2).tsv

check-scripts-selftest:
	@mkdir -p $(SELFTEST) && rm -rf $(SELFTEST)/handoff_*
	@$(call HANDOFF_CASE,handoff_good,true)
	$(call expect,pass,handoff_good,^PASS handoff,$(call HANDOFF_CHECK,handoff_good))
	@$(call HANDOFF_CASE,handoff_empty,: > tiny_slow.lib)
	$(call expect,fail,handoff_empty,^FAIL handoff.*tiny_slow.lib empty,$(call HANDOFF_CHECK,handoff_empty))
	@$(call HANDOFF_CASE,handoff_unplaced,sed -i '/^a.1/d' tiny.pin_order.tsv)
	$(call expect,fail,handoff_unplaced,^FAIL handoff.*not in the pin order,$(call HANDOFF_CHECK,handoff_unplaced))
	@$(call HANDOFF_CASE,handoff_sourcing,echo 'source /opt/signoff/sdc.tcl' >> tiny.func.sdc)
	$(call expect,fail,handoff_sourcing,^FAIL handoff.*tiny.func.sdc:11: source /opt/signoff/sdc.tcl. a file outside the folder,$(call HANDOFF_CHECK,handoff_sourcing))
	@$(call HANDOFF_CASE,handoff_include,sed -i '1i `include "../cells.v"' tiny.v)
	$(call expect,fail,handoff_include,^FAIL handoff.*tiny.v:1: .include ../cells.v. a file outside the folder,$(call HANDOFF_CHECK,handoff_include))
	$(call expect,pass,gate_enables_met,^PASS gate_enables: .*: 5 gates,$(PYTHON) scripts/gate_enables.py \
		$(CASES)/gate_enables_met.tsv --gates 5)
	$(call expect,fail,gate_enables_gate_missing,^FAIL gate_enables: .* lists 5 gates. expected 7,$(PYTHON) scripts/gate_enables.py \
		$(CASES)/gate_enables_met.tsv --gates 7)
	$(call expect,fail,gate_enables_hold_missed,^FAIL gate_enables: u_clock_root.u_cluster_gate.u_icg setup,$(PYTHON) scripts/gate_enables.py \
		$(CASES)/gate_enables_hold_missed.tsv --gates 5)
	$(call expect,fail,gate_enables_unreadable,^FAIL gate_enables: unreadable row 6,$(PYTHON) scripts/gate_enables.py \
		$(CASES)/gate_enables_unreadable.tsv --gates 5)
	$(call expect,fail,power_sources_other_die,^FAIL power_sources,$(PYTHON) scripts/power_sources.py \
		--floorplan $(CASES)/power_sources_other_die.mk --config signoff/ingress_packer.common.toml)
	$(call expect,fail,gated_share_ungated,^FAIL gated_share,$(PYTHON) scripts/gated_share.py \
		$(CASES)/gated_share_top_ungated.v $(CASES)/gated_share_partition.v)
	$(call expect,pass,gated_share_gated,^PASS gated_share,$(PYTHON) scripts/gated_share.py \
		$(CASES)/gated_share_top_gated.v $(CASES)/gated_share_partition.v)
	$(call expect,fail,gated_share_missing_partition,^FAIL gated_share,$(PYTHON) scripts/gated_share.py \
		$(CASES)/gated_share_top_gated.v)
	$(call expect,fail,vt_share_slvt,^FAIL vt_share,$(PYTHON) scripts/vt_share.py $(CASES)/vt_share_slvt.def)
	$(call expect,fail,channel_width_wide,^FAIL channel_width: widest,$(PYTHON) scripts/channel_width.py \
		$(CASES)/channel_top_wide.def $(CASES)/channel_partition.def)
	$(call expect,fail,channel_width_dense,^FAIL channel_width: partition utilization,$(PYTHON) \
		scripts/channel_width.py $(CASES)/channel_top.def $(CASES)/channel_partition_dense.def)
	$(call expect,pass,channel_width,^PASS channel_width,$(PYTHON) scripts/channel_width.py \
		$(CASES)/channel_top.def $(CASES)/channel_partition.def)
	$(call expect,fail,clock_targets_skewed,^FAIL clock_targets,$(PYTHON) scripts/clock_targets.py \
		$(CASES)/clock_arrivals_skewed.tsv --plan $(CASES)/clock_taps.tsv)
	$(call expect,fail,clock_targets_unreadable,^FAIL clock_targets,$(PYTHON) scripts/clock_targets.py \
		$(CASES)/clock_arrivals_unreadable.tsv --plan $(CASES)/clock_taps.tsv)
	$(call expect,pass,clock_targets,^PASS clock_targets,$(PYTHON) scripts/clock_targets.py \
		$(CASES)/clock_arrivals.tsv --plan $(CASES)/clock_taps.tsv)
	$(call expect,pass,top_pins,^PASS top_pins,$(PYTHON) flow/check_top_pins.py --def $(CASES)/top_pins.def \
		--partition-lef $(CASES)/top_pins_partition.lef)
	@sed 's/\(- ring_out_[^;]*PLACED ( \)200 /\1516600 /' $(CASES)/top_pins.def > $(SELFTEST)/top_pins_ring_east.def
	$(call expect,fail,top_pins_ring_east,ring_out_valid: on the east edge,$(PYTHON) flow/check_top_pins.py \
		--def $(SELFTEST)/top_pins_ring_east.def --partition-lef $(CASES)/top_pins_partition.lef)
	@sed 's/\(- ring_clk [^;]*PLACED ( 200 \)[0-9]*/\160000/' $(CASES)/top_pins.def > $(SELFTEST)/top_pins_ring_high.def
	$(call expect,fail,top_pins_ring_high,ring_clk: 60.00 um from the SW corner,$(PYTHON) flow/check_top_pins.py \
		--def $(SELFTEST)/top_pins_ring_high.def --partition-lef $(CASES)/top_pins_partition.lef)
	@printf '%s\n' $(CASES)/xstate_bad.sv tests/xstate/xstate_tb.sv > $(SELFTEST)/xstate_bad.f
	$(call expect,fail,xstate_bad,^XSTATE FAIL,$(call four_state_simulation,$(SELFTEST)/xstate_bad.f,xstate_tb,1))
	$(call expect,fail,invariants_wrong,DONE .FAIL,sby -f -d $(SELFTEST)/invariants_wrong $(CASES)/deskew_control_invariants.sby wrong)
	@sed 's/u_part tiny_part + FIXED ( 3000 2000 ) N/u_part tiny_part + FIXED ( 3000 2000 ) FS/' \
		$(CASES)/ir_flat_top.def > $(SELFTEST)/ir_flat_top_rotated.def
	$(call expect,pass,flat_def,^flat_def: 4 components. 3 vias .1 renamed.,$(call FLAT_DEF,$(CASES)/ir_flat_top.def,flat_def))
	$(call expect,pass,flat_def_moved,^2,grep -c -F -e 'u_part/u_fifo tiny_memory + FIXED ( 4000 3000 ) N' \
		-e 'NEW M6 288 + SHAPE STRIPE ( 3000 4000 ) ( 11000 * )' $(SELFTEST)/flat_def.def)
	$(call expect,fail,flat_def_rotated,^FAIL flat_def: partition u_part .* is placed FS,$(call FLAT_DEF,$(SELFTEST)/ir_flat_top_rotated.def,flat_def_rotated))
	$(call expect,fail,flat_def_no_partition,^FAIL flat_def: u_part is a tiny_part. which has neither,$(PYTHON) scripts/flat_def.py \
		--top $(CASES)/ir_flat_top.def --top-power $(CASES)/ir_flat_top.tsv --lef $(CASES)/ir_flat_cells.lef \
		--def-out $(SELFTEST)/flat_def_no_partition.def --power-out $(SELFTEST)/flat_def_no_partition.tsv)

# Power of each macro and clock gate before and after the macro clock gates
# (runs/power_recovery.rst). By default the tables are made again from the
# excerpts kept in runs/power_recovery/. To take them from sign-off runs, set
# the four reports and figures, and PR_EXCERPTS=1 to rewrite the excerpts.
PR := runs/power_recovery
PR_PD_BEFORE ?= $(PR)/port_deskew_before.tsv
PR_PD_AFTER ?= $(PR)/port_deskew_after.tsv
PR_PD_BEFORE_FIGURES ?= $(PR)/port_deskew_before_figures.json
PR_PD_AFTER_FIGURES ?= $(PR)/port_deskew_after_figures.json
PR_IP_BEFORE ?= $(PR)/ingress_packer_before.tsv
PR_IP_AFTER ?= $(PR)/ingress_packer_after.tsv

.PHONY: power-recovery
power-recovery:
	$(PYTHON) scripts/power_recovery.py --out $(PR)/tables.rst $(if $(PR_EXCERPTS),--excerpts $(PR)) \
		--level port_deskew $(PR_PD_BEFORE) $(PR_PD_AFTER) \
		--figures port_deskew $(PR_PD_BEFORE_FIGURES) $(PR_PD_AFTER_FIGURES) \
		--macros port_deskew 'u_fifo\d\.u_ram' --gates port_deskew '.*u_icg' \
		--level ingress_packer $(PR_IP_BEFORE) $(PR_IP_AFTER) \
		--macros ingress_packer 'u_output_fifo\.gen_slice\[\d+\]\.u_slice\.u_ram' --gates ingress_packer '.*u_icg'
