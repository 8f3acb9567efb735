# FUNCTIONAL ECO SOURCES
# An ECO level's RTL and testbench are the released ones with the ECO's patches applied, in a copy in the level's
# build folder, so the released sources stay as they are. The copy is made again when a source or a patch changes
# its content.
ECO_SRC := $(BUILD)/src
ECO_PATCHES := $(if $(ECO),$(sort $(wildcard eco/$(ECO)/*.patch)))
ECO_SOURCES := $(if $(ECO),$(ECO_SRC)/patched)
TB_SRC := $(if $(ECO),$(ECO_SRC)/tb,tb)

.PHONY: eco-src eco-src-always
eco-src: $(ECO_SOURCES)

ifneq ($(ECO),)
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
