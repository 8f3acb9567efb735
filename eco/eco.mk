# FUNCTIONAL ECO SOURCES
# An ECO level's RTL and testbench are the released ones with the ECO's patches applied, in a copy in the level's
# build folder, so the released sources stay as they are. The copy is made again when a source or a patch changes
# its content.
# A derivative takes eco1's patches first and then those of its folders, in the order that DERIVATIVE_DIRS gives.
# A metal revision takes its base's patches and then its own.
ECO_SRC := $(BUILD)/src
ECO_PATCHES := $(if $(DERIVATIVE_DIRS),$(sort $(wildcard eco/eco1/*.patch)) $(foreach dir,$(DERIVATIVE_DIRS),$(sort $(wildcard $(dir)/*.patch))))
ECO_PATCHES += $(if $(ECO),$(sort $(wildcard eco/$(ECO)/*.patch)))
ECO_SOURCES := $(if $(strip $(ECO_PATCHES)),$(ECO_SRC)/patched)
TB_SRC := $(if $(ECO_SOURCES),$(ECO_SRC)/tb,tb)

.PHONY: eco-src eco-src-always
eco-src: $(ECO_SOURCES)

ifneq ($(ECO_SOURCES),)
$(BUILD)/src.sha: eco-src-always
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv rtl/*.f tb/*.sv tb/*.svh tb/macros/*.v $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_SRC)/patched ]; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%: $(ECO_SRC)/patched ;
endif

# The ECO's bench must fail on the released RTL: the ECO's own run of the patched testbench, built on the
# released design files, has to end in BENCH FAIL. A metal revision's released RTL is its base level's.
ifneq ($(ECO),)
ECO_RELEASED_SRC := $(BUILD)/src-released
ECO_RELEASED_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BASE_DESIGN_JSON))
ECO_RELEASED_RUN := $(if $(METAL_ECO),ecc,reset)

.PHONY: eco-bench-released
eco-bench-released: $(ECO_SOURCES)
	$(if $(METAL_ECO),$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) eco-src)
	rm -rf $(ECO_RELEASED_SRC)
	mkdir -p $(ECO_RELEASED_SRC)
	cp -r tb $(ECO_RELEASED_SRC)/
	for patch in $(filter %/tb.patch,$(ECO_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_RELEASED_SRC) < $$patch || exit 1; done
	@if $(MAKE) --no-print-directory bench RUN=$(ECO_RELEASED_RUN) TB_SRC=$(ECO_RELEASED_SRC)/tb TB_RTL="$(ECO_RELEASED_RTL)" \
		TB_DIR=$(BUILD)/tb-released > $(BUILD)/tb-released.log 2>&1; then \
		echo "the ECO's run $(ECO_RELEASED_RUN) passed on the released RTL"; exit 1; \
	elif grep -q 'BENCH FAIL' $(BUILD)/tb-released/$(ECO_RELEASED_RUN).log; then \
		grep -m 3 'BENCH FAIL' $(BUILD)/tb-released/$(ECO_RELEASED_RUN).log; \
		echo "eco-bench-released: run $(ECO_RELEASED_RUN) fails on the released RTL, as it must"; \
	else tail -5 $(BUILD)/tb-released.log; echo "run $(ECO_RELEASED_RUN) failed on the released RTL without a BENCH FAIL"; exit 1; fi
endif
