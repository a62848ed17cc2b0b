# Engineering change orders
#
# Each ECO has its own patched copy of the frozen RTL: ECO 1's copy holds
# eco/01_*.patch (release 1.1 and the 1.333 GHz grade's base), ECO 2's copy
# holds eco/01_*.patch and eco/02_*.patch (release 1.3), ECO 3's adds eco/03_*.patch
# (releases 1.4 and 1.5). ECO 4 holds logic_reset while a later reset is in the stage-1
# sample and rests the fabric port's assertions from shift until the next reset; its copies
# are those of releases 1.1.1 (ECO 1's with eco/04_reset_sample_hold_on_eco1.patch), 1.3.1
# (ECO 2's with eco/04_reset_sample_hold.patch) and 1.5.1 (ECO 3's with the same). A copy is
# rewritten only when the frozen RTL or one of its own patches changes.

# The patched copies stay at these paths, which the ECO design descriptions name.
ECO_DIR := build/eco
ECO2_DIR := build/eco2
ECO3_DIR := build/eco3
ECO4_R11_DIR := build/eco4_r11
ECO4_R13_DIR := build/eco4_r13
ECO4_R15_DIR := build/eco4_r15
ECO_PATCHES := $(sort $(wildcard eco/01_*.patch))
ECO2_PATCHES := $(sort $(wildcard eco/01_*.patch eco/02_*.patch))
ECO3_PATCHES := $(sort $(wildcard eco/01_*.patch eco/02_*.patch eco/03_*.patch))
ECO4_PATCH := eco/04_reset_sample_hold.patch
ECO4_R11_PATCHES := $(ECO_PATCHES) eco/04_reset_sample_hold_on_eco1.patch
ECO4_R13_PATCHES := $(ECO2_PATCHES) $(ECO4_PATCH)
ECO4_R15_PATCHES := $(ECO3_PATCHES) $(ECO4_PATCH)
ECO_SOURCES := $(sort $(shell find rtl -type f))

.PHONY: eco-rtl eco2-rtl eco3-rtl eco4-rtl eco-inputs
eco-rtl: $(ECO_DIR)/rtl.applied
eco2-rtl: $(ECO2_DIR)/rtl.applied
eco3-rtl: $(ECO3_DIR)/rtl.applied
eco4-rtl: $(ECO4_R11_DIR)/rtl.applied $(ECO4_R13_DIR)/rtl.applied $(ECO4_R15_DIR)/rtl.applied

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
$(eval $(call eco_copy,$(ECO4_R11_DIR),$(ECO4_R11_PATCHES)))
$(eval $(call eco_copy,$(ECO4_R13_DIR),$(ECO4_R13_PATCHES)))
$(eval $(call eco_copy,$(ECO4_R15_DIR),$(ECO4_R15_PATCHES)))
