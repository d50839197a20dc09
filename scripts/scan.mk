# Scan shift simulation of the routed netlists

SCAN := $(BUILD)/scan

# Inputs
SCAN_PARTITION_NETLIST ?= $(BUILD)/port_deskew/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/ingress_packer/final.v
SCAN_PARTITION_REPORT ?= $(BUILD)/port_deskew/flow/reports/asap7/port_deskew/base/scan_chains.txt
SCAN_TOP_REPORT ?= $(BUILD)/ingress_packer/flow/reports/asap7/ingress_packer/base/scan_chains.txt
SCAN_PARTITION_OUT ?= $(SCAN)/port_deskew
SCAN_TOP_OUT ?= $(SCAN)/ingress_packer
SCAN_EXTRA_SHIFTS ?= 20

# Models
# Only the RVT cells have models in the kit. The bench maps the other
# thresholds onto them.
SCAN_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v \
	SIMPLE_RVT_TT_201020.v)
SCAN_MACRO_MODELS := rtl/common/fakeregfile_128x64.sv rtl/common/fakeregfile_64x64.sv

# Shift mode
# In shift the top sends scan_clk down its clk_core and ring_clk branches, so
# the partition alone gets it on all three pins. The resets are held inactive,
# so nothing but scan_en holds the clock gates open.
SCAN_PARTITION_MODE := --clock scan_clk --clock clk_core --clock ring_clk \
	--set scan_mode=1 --set scan_en=1 --set 'rx_rst_n_*=1'
SCAN_TOP_MODE := --clock scan_clk --set scan_mode=1 --set scan_en=1 --set '*rst_n*=1'

# $(call scan_flush,output folder,top,netlists,chain report,mode)
# The chains are traced in the netlist, then flushed in the simulator. Only a
# SCAN PASS line, no SCAN FAIL line and a clean exit pass. The simulator may
# print its warning count after the verdict.
define scan_flush
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); status=0; \
	{ $(PYTHON) scripts/scan_chains.py $(3) --top $(2) --out $(1) --report $(4) \
		--kit-models $(SCAN_CELL_MODELS) --macro-models $(SCAN_MACRO_MODELS) \
		--extra-shifts $(SCAN_EXTRA_SHIFTS) $(5) && \
	$(call gate_simulation,$(1)/sources.f,scan_shift_tb,$(SCAN_CELL_MODELS)); } > $(1)/shift.log 2>&1 \
		|| status=$$?; \
	cat $(1)/shift.log; \
	echo "scan: $(2) in $$(( $$(date +%s) - start )) s, log $(1)/shift.log"; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(1)/shift.log || grep -q '^SCAN FAIL' $(1)/shift.log; then \
		grep -q '^SCAN FAIL' $(1)/shift.log || echo "SCAN FAIL: $(2) ended without a verdict (exit $$status)"; \
		exit 1; \
	fi
endef

.PHONY: scan-shift scan-shift-port_deskew scan-shift-ingress_packer check-scan-selftest

# Both levels run, whatever the first one gives.
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-port_deskew || status=1; \
	$(MAKE) --no-print-directory scan-shift-ingress_packer || status=1; \
	exit $$status

scan-shift-port_deskew:
	$(call scan_flush,$(SCAN_PARTITION_OUT),port_deskew,$(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_REPORT),$(SCAN_PARTITION_MODE))

# The partitions run from their own routed netlist, so the chains through them are real.
scan-shift-ingress_packer:
	$(call scan_flush,$(SCAN_TOP_OUT),ingress_packer,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(SCAN_TOP_REPORT),$(SCAN_TOP_MODE))

# Self-test on copies of the partition's netlist
# One copy has a scan input tied low, which the trace must find. The other has
# a flop's clock tied low, which only the shift can find.
SCAN_SELFTEST := $(SCAN)/selftest
SCAN_SELFTEST_NETLIST ?= $(SCAN_PARTITION_NETLIST)

check-scan-selftest: SELFTEST := $(SCAN_SELFTEST)
check-scan-selftest:
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) tests/cases/scan_break_chain.py $(SCAN_SELFTEST_NETLIST) $(SCAN_SELFTEST)/open_scan_input.v \
		--fault open-scan-input
	$(PYTHON) tests/cases/scan_break_chain.py $(SCAN_SELFTEST_NETLIST) $(SCAN_SELFTEST)/stopped_clock.v \
		--fault stopped-clock
	$(call expect,fail,scan_open_scan_input,^SCAN FAIL: 0 of .* [1-9][0-9]* findings,$(MAKE) --no-print-directory \
		scan-shift-port_deskew SCAN_PARTITION_NETLIST=$(SCAN_SELFTEST)/open_scan_input.v \
		SCAN_PARTITION_OUT=$(SCAN_SELFTEST)/open_scan_input)
	$(call expect,fail,scan_stopped_clock,^SCAN FAIL: 1 of .* 0 findings,$(MAKE) --no-print-directory \
		scan-shift-port_deskew SCAN_PARTITION_NETLIST=$(SCAN_SELFTEST)/stopped_clock.v \
		SCAN_PARTITION_OUT=$(SCAN_SELFTEST)/stopped_clock)
	$(call expect,pass,scan_intact,^SCAN PASS,$(MAKE) --no-print-directory scan-shift-port_deskew \
		SCAN_PARTITION_NETLIST=$(SCAN_SELFTEST_NETLIST) SCAN_PARTITION_OUT=$(SCAN_SELFTEST)/intact)
