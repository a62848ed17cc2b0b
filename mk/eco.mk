# Engineering change orders
#
# Each ECO has its own patched copy of the frozen RTL: ECO 1's copy holds
# eco/01_*.patch (release 1.1 and the 1.333 GHz grade's base), ECO 2's copy
# holds eco/01_*.patch and eco/02_*.patch (release 1.3). A copy is rewritten
# only when the frozen RTL or one of its own patches changes.

# The patched copies stay at these paths, which the ECO design descriptions name.
ECO_DIR := build/eco
ECO2_DIR := build/eco2
ECO3_DIR := build/eco3
ECO_PATCHES := $(sort $(wildcard eco/01_*.patch))
ECO2_PATCHES := $(sort $(wildcard eco/01_*.patch eco/02_*.patch))
ECO3_PATCHES := $(sort $(wildcard eco/01_*.patch eco/02_*.patch eco/03_*.patch))
ECO_SOURCES := $(sort $(shell find rtl -type f))

.PHONY: eco-rtl eco2-rtl eco3-rtl eco-inputs
eco-rtl: $(ECO_DIR)/rtl.applied
eco2-rtl: $(ECO2_DIR)/rtl.applied
eco3-rtl: $(ECO3_DIR)/rtl.applied

# $(call eco_copy,DIR,PATCHES): hash the frozen RTL and the patches, touching the
# hash only when their contents change, then copy the RTL and apply every patch
# in order, without fuzz
define eco_copy
$(1)/inputs.sha256: eco-inputs
	@mkdir -p $$(@D)
	@sha256sum $(ECO_SOURCES) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi

$(1)/rtl.applied: $(1)/inputs.sha256
	@rm -rf $(1)/rtl $$@
	@cp -r rtl $(1)/rtl
	@for patch in $(2); do \
	  echo "applying $$$$patch to $(1)"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(1) -i $(CURDIR)/$$$$patch \
	    || { echo "$$$$patch does not apply to rtl/"; exit 1; }; \
	done
	@touch $$@
endef

$(eval $(call eco_copy,$(ECO_DIR),$(ECO_PATCHES)))
$(eval $(call eco_copy,$(ECO2_DIR),$(ECO2_PATCHES)))
$(eval $(call eco_copy,$(ECO3_DIR),$(ECO3_PATCHES)))
