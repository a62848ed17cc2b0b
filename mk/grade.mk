# Speed grade 1.333 GHz: release 1.1's RTL laid out again at 750 ps
#
# The grade has its own synthesis, layout and hand-off folders beside the 1.2 GHz
# release's, and reads the patched RTL copy that the ECO rules write. Every
# recipe gets MFE_GRADE, which selects the grade's periods in the constraints.

GRADE := 1333
GRADE_SYNTH := $(BUILD)/synth_$(GRADE)
GRADE_FLOW := $(BUILD)/flow_$(GRADE)
GRADE_HANDOFF := $(BUILD)/handoff_$(GRADE)
grade_settings = MFE_GRADE=$(GRADE) SYNTH_RTL=$(ECO_DIR)/rtl SYNTH_BUILD=$(GRADE_SYNTH) FLOW_BUILD=$(GRADE_FLOW) \
  FLOW_CONFIG_NAME=grade_$(GRADE) ROUTE_SETTINGS_NAME=route_settings_$(GRADE) HANDOFF=$(GRADE_HANDOFF)

.PHONY: layout-grade place-channel-grade place-top-grade

# Build both levels of the grade to GDS and its hand-off views
layout-grade: eco-rtl
	$(MAKE) --no-print-directory layout $(grade_settings)

# Stop the grade at placement, to judge a change there
place-channel-grade: eco-rtl
	$(MAKE) --no-print-directory synth-channel place-channel $(grade_settings)

place-top-grade: eco-rtl
	$(MAKE) --no-print-directory synth-top place-top $(grade_settings)
