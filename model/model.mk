# Murphi models of lane alignment and of the deskew pointer pipeline

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# Expected verdicts. A run that should pass must report no error over a
# non-empty state space; a run that should fail must stop on its message.
PASS := No error found
LOST := alignment lost with no lane fault
FIRST_COLUMN := first column after release is not payload column 1
OVERRUN := lane FIFO overrun
SLOW := acquisition takes too many marker periods
PAIRING := released column holds words of different index

# $(1) run, $(2) model, $(3) constants changed, $(4) expected verdict
define murphi_run
MODEL_LOGS += $(MODEL_BUILD)/$(1).log
$(MODEL_BUILD)/$(1).log: $(MODEL_DIR)/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	sed -e '' $(foreach s,$(3),-e 's/^  $(firstword $(subst =, ,$(s))) : .*;/  $(firstword $(subst =, ,$(s))) : $(lastword $(subst =, ,$(s)));/') $$< > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "$(1): over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = "$(PASS)" ]; then \
	  grep -q "$(PASS)" $(MODEL_BUILD)/$(1).out && [ $$$$status -eq 0 ] \
	    && ! grep -q "^	0 states" $(MODEL_BUILD)/$(1).out \
	    || { echo "$(1): expected no error"; tail -20 $(MODEL_BUILD)/$(1).out; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep "failed" $(MODEL_BUILD)/$(1).out | grep -q "$(4)" \
	    || { echo "$(1): expected '$(4)'"; tail -20 $(MODEL_BUILD)/$(1).out; exit 1; }; \
	fi
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).out | sed 's/^[[:space:]]*/$(1): /'
	@mv $(MODEL_BUILD)/$(1).out $$@
endef

# lane alignment, one kind of lane fault at a time
$(eval $(call murphi_run,alignment_slips,lane_alignment,,$(PASS)))
$(eval $(call murphi_run,alignment_markers,lane_alignment,SLIPS=0 CORRUPTIONS=2,$(PASS)))
$(eval $(call murphi_run,alignment_mixed,lane_alignment,SLIPS=1 CORRUPTIONS=1,$(PASS)))
$(eval $(call murphi_run,alignment_silence,lane_alignment,SLIPS=0 SILENCES=1,$(PASS)))
$(eval $(call murphi_run,alignment_lane_rule,lane_alignment,LANE_TRACKS_DRIFT=false,$(LOST)))
$(eval $(call murphi_run,alignment_miss_rule,lane_alignment,REALIGN_IS_HIT=false,$(LOST)))

# deskew pointer pipeline
$(eval $(call murphi_run,pipeline,deskew_pipeline,,$(PASS)))
$(eval $(call murphi_run,pipeline_occupancy,deskew_pipeline,DEPTH=10,$(OVERRUN)))
$(eval $(call murphi_run,pipeline_hold,deskew_pipeline,HOLD_AT_FLAG_ADDRESS=false,$(FIRST_COLUMN)))
$(eval $(call murphi_run,pipeline_backlog,deskew_pipeline,TIMEOUT_RESTARTS=false,$(OVERRUN)))
$(eval $(call murphi_run,pipeline_timeout,deskew_pipeline,TIMEOUT=4,$(SLOW)))
$(eval $(call murphi_run,pipeline_interval,deskew_pipeline,INTERVAL=12 DEPTH=16,$(SLOW)))
$(eval $(call murphi_run,pipeline_pairing,deskew_pipeline,INTERVAL=8 DEPTH=16,$(PAIRING)))

.PHONY: model
model: $(MODEL_LOGS)
	@echo "models: $(words $(MODEL_LOGS)) runs as expected"
