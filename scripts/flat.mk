# Flat timing of the top with its partitions, both modes at SS and FF

FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS ?= 1
FLAT_JOBS ?= 4

# Inputs
# By default the netlists and per-corner parasitics that sign-off timed.
# FLAT_SOURCE=flow takes the flow's own final netlist and its one extraction.
FLAT_SOURCE ?= signoff
FLAT_TOP_SIGNOFF ?= $(or $(IP_SIGNOFF_OUT),$(BUILD)/signoff/ingress_packer)
FLAT_PARTITION_SIGNOFF ?= $(or $(PD_SIGNOFF_OUT),$(BUILD)/signoff/port_deskew)
ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST ?= $(BUILD)/ingress_packer/final.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/port_deskew/final.v
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $(BUILD)/ingress_packer/final.spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_PARTITION_SPEF_$(corner) ?= $(BUILD)/port_deskew/final.spef))
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_SIGNOFF)/layout/final.v
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $(FLAT_TOP_SIGNOFF)/parasitics/$(corner).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_PARTITION_SPEF_$(corner) ?= $(FLAT_PARTITION_SIGNOFF)/parasitics/$(corner).spef))
endif

# Libraries of one corner: every threshold voltage, then both macros
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_liberty = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(FLAT_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(FLAT_LIB_DIR)/fakeregfile_64x64.lib $(FLAT_LIB_DIR)/fakeregfile_128x64.lib

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.txt)

# $(call flat_session,mode,corner): one session's report
# The stamp holds the inputs' names and contents, so a session reruns when
# either changes.
define flat_session
$(FLAT)/$(1)_$(2).inputs: FORCE
	$$(call content_stamp,scripts/flat_timing.tcl constraints/ingress_packer.$(1).sdc \
		constraints/port_deskew.$(1).sdc $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
		$(FLAT_TOP_SPEF_$(2)) $(FLAT_PARTITION_SPEF_$(2)),$(call flat_liberty,$(2)))

$(FLAT)/$(1)_$(2)/timing.txt: $(FLAT)/$(1)_$(2).inputs
	@rm -rf $(FLAT)/$(1)_$(2) && mkdir -p $(FLAT)/$(1)_$(2)
	$$(call start_clock,$(FLAT)/$(1)_$(2))
	@echo "flat timing $(1) $(2): $(FLAT)/$(1)_$(2)/session.log"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT)/$(1)_$(2) \
	FLAT_LIBERTY="$(call flat_liberty,$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
	FLAT_TOP_SDC=constraints/ingress_packer.$(1).sdc FLAT_PARTITION_SDC=constraints/port_deskew.$(1).sdc \
	FLAT_SDC_LIBRARY_DIR=$(SDC_HELPER_DIR) \
	$(call layout_script,$(FLAT_THREADS),scripts/flat_timing.tcl) \
		> $(FLAT)/$(1)_$(2)/session.log 2>&1 || { tail -n 5 $(FLAT)/$(1)_$(2)/session.log; exit 1; }
	$$(call stop_clock,$(FLAT)/$(1)_$(2))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: flat-timing flat-sessions flat-summary check-flat-selftest

# Four sessions side by side, one thread each, then the summary
flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-sessions
	$(MAKE) --no-print-directory flat-summary

flat-sessions: $(FLAT_REPORTS)

flat-summary:
	$(PYTHON) scripts/flat_summary.py --out $(FLAT)/summary.tsv --expect $(FLAT_SESSIONS) -- $(FLAT_REPORTS)

# The summary on reports that must fail, and on one that must pass
check-flat-selftest:
	$(call expect,fail,flat_missing_section,^FLAT FAIL,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_missing_section.tsv $(CASES)/flat_missing_section.txt)
	$(call expect,fail,flat_negative_hold,^FLAT FAIL,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_negative_hold.tsv $(CASES)/flat_negative_hold.txt)
	$(call expect,fail,flat_unparsed,^FLAT FAIL,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_unparsed.tsv $(CASES)/flat_unparsed.txt)
	$(call expect,fail,flat_scan_enable_off,^FLAT FAIL,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_scan_enable_off.tsv $(CASES)/flat_scan_enable_off.txt)
	$(call expect,fail,flat_shift_lane_timed,^FLAT FAIL,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_shift_lane_timed.tsv $(CASES)/flat_shift_lane_timed.txt)
	$(call expect,fail,flat_unconstrained_resets,^FLAT FAIL func FF: 18 input ports missing,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_unconstrained_resets.tsv $(CASES)/flat_unconstrained_resets.txt)
	$(call expect,pass,flat_shift_excepted,^FLAT PASS,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_shift_excepted.tsv --expect shift_FF -- $(CASES)/flat_shift_excepted.txt)
	$(call expect,fail,flat_shift_unconstrained_other,^FLAT FAIL shift FF: 1 unconstrained endpoint,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_shift_unconstrained_other.tsv $(CASES)/flat_shift_unconstrained_other.txt)
	$(call expect,fail,flat_shift_unconstrained_unnamed,^FLAT FAIL.*4 unconstrained endpoints counted but 1 named,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_shift_unconstrained_unnamed.tsv $(CASES)/flat_shift_unconstrained_unnamed.txt)
	$(call expect,pass,flat_met,^FLAT PASS,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_met.tsv --expect func_FF -- $(CASES)/flat_met.txt)
	$(call expect,pass,flat_shift_met,^FLAT PASS,$(PYTHON) scripts/flat_summary.py \
		--out $(SELFTEST)/flat_shift_met.tsv --expect shift_FF -- $(CASES)/flat_shift_met.txt)
