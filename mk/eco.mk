# Engineering change orders

# The patched copy stays at this path, which the ECO design descriptions name.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl -type f))

.PHONY: eco-rtl eco-inputs
eco-rtl: $(ECO_DIR)/rtl.applied

# Hash the frozen RTL and the patches, touching the file only when their contents change
$(ECO_DIR)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO inputs changed"; fi

# Copy the frozen RTL and apply every patch in order, without fuzz
$(ECO_DIR)/rtl.applied: $(ECO_DIR)/inputs.sha256
	@rm -rf $(ECO_DIR)/rtl $@
	@cp -r rtl $(ECO_DIR)/rtl
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply to rtl/"; exit 1; }; \
	done
	@touch $@
