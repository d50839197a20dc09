# Credit counter maximum of 31: the frozen sources, copied and patched

ECO_CREDIT31         := $(BUILD)/eco_credit31
ECO_CREDIT31_PATCHES := eco/credit31/rtl.patch eco/credit31/tb.patch
ECO_CREDIT31_FROZEN  := $(shell find rtl tb -type f | sort)
ECO_CREDIT31_DESIGN  := designs/ingress_packer_eco_credit31.json

.PHONY: eco-credit31-sources eco-credit31-bench-four-state

eco-credit31-sources: $(ECO_CREDIT31)/src/done

$(ECO_CREDIT31)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_CREDIT31_FROZEN) $(ECO_CREDIT31_PATCHES),)

# patch exits 0 on a hunk that only fitted with an offset or fuzz, so its
# output is read too. Either means the frozen sources moved under the patch.
$(ECO_CREDIT31)/src/done: $(ECO_CREDIT31)/sources.inputs
	@rm -rf $(ECO_CREDIT31)/src && mkdir -p $(ECO_CREDIT31)/src
	cp -R rtl tb $(ECO_CREDIT31)/src/
	for patch in $(ECO_CREDIT31_PATCHES); do \
		if ! patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_CREDIT31)/src \
				< $$patch > $(ECO_CREDIT31)/patch.log 2>&1 \
			|| grep -q -E 'offset|fuzz' $(ECO_CREDIT31)/patch.log; then \
			cat $(ECO_CREDIT31)/patch.log; \
			echo "$$patch does not apply cleanly to the frozen sources"; \
			exit 1; \
		fi; \
	done
	@touch $@

# Testbench in four states on the patched copies, every run of the ECO's
# design. The design names the copies under build/, so the list is moved to
# this BUILD.
$(ECO_CREDIT31)/bench/files.f: $(ECO_CREDIT31_DESIGN) $(ECO_CREDIT31)/src/done
	@mkdir -p $(dir $@)
	$(PYTHON) -c "import json; d = json.load(open('$<')); print('\\n'.join(d['files'] + d['bench']['files']))" \
		| sed 's#^build/eco_credit31/#$(ECO_CREDIT31)/#' > $@

eco-credit31-bench-four-state: $(ECO_CREDIT31)/bench/files.f
	@failed=0; \
	for run in $$($(PYTHON) -c "import json; print(' '.join(p.replace(' ', '%') for p in json.load(open('$(ECO_CREDIT31_DESIGN)'))['bench']['plusargs']))"); do \
		args=$$(echo $$run | tr '%' ' '); \
		log=$(ECO_CREDIT31)/bench/$$(echo $$run | tr -d '+' | tr '%=' ',_').log; \
		if $(call bench_simulation,$<,ingress_packer_tb,1,$$args) > $$log 2>&1 \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$args"; \
		else echo "FAIL $$args"; failed=1; fi; \
	done; exit $$failed
