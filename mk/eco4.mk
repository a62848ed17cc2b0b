# ECO 4 on the handed-off releases
#
# Release 1.3.1 is release 1.3 with ECO 4 built from spare cells on ECO 2's routed
# databases, and release 1.5.1 is release 1.5 with the same plan on its own routed
# databases: metal and vias only at both levels. Release 1.1, which has no spare cells,
# takes ECO 4's synthesized cones on ECO 1's routed databases as release 1.1.1. Each keeps
# its own view, hand-off, check and flat folders, since all three use the ECO name eco4.

ECO4_SPARES := eco/04_reset_sample_hold.spares
# Release 1.5.1's plan adds a spare buffer to release 1.3.1's, which it reads.
ECO4_R15_SPARES := eco/04_reset_sample_hold_r15.spares
# Release 1.5.1's top routes the ECO with branches and a clock keep-out.
ECO4_R15_TOP_ROUTE := flow/mfe_top/eco4_route_1333_si.tcl
# Each level's patch takes six spare gates, and release 1.5.1's channel seven.
ECO4_SPARES_USED := 6
ECO4_R15_CHANNEL_SPARES_USED := 7

eco4_folders = ECO_VIEW=$(BUILD)/eco4_$(1)_view ECO_HANDOFF=$(BUILD)/handoff_eco4_$(1) \
  ECO_CHECKS=$(BUILD)/checks_eco4_$(1) ECO_FLAT=$(BUILD)/flat_eco4_$(1)
eco4_r11_settings = ECO=eco4 ECO_RTL=$(ECO4_R11_DIR)/rtl ECO_BASE=_eco1 ECO_CONFIG_SUFFIX=_eco4 $(call eco4_folders,r11)
eco4_r13_settings = $(grade_settings) ECO=eco4 ECO_RTL=$(ECO4_R13_DIR)/rtl ECO_SPARES=$(ECO4_SPARES) ECO_BASE=_eco2 \
  ECO_CONFIG_SUFFIX=_$(GRADE)_eco4 $(call eco4_folders,r13)
eco4_r15_settings = $(si_settings) ECO=eco4 ECO_RTL=$(ECO4_R15_DIR)/rtl ECO_SPARES=$(ECO4_R15_SPARES) \
  ECO_SPARES_READ=$(ECO4_SPARES) ECO_ROUTE_SETTINGS_mfe_top=$(ECO4_R15_TOP_ROUTE) \
  ECO_CONFIG_SUFFIX=_$(GRADE)_si_eco4 $(call eco4_folders,r15)

.PHONY: eco4-layout-r11 eco4-layout-r13 eco4-layout-r15
eco4-layout-r11: eco4-rtl
	$(MAKE) --no-print-directory synth-eco-channel synth-eco-top eco-layout $(eco4_r11_settings)

eco4-layout-r13: eco4-rtl
	$(MAKE) --no-print-directory synth-eco-channel synth-eco-top eco-layout $(eco4_r13_settings)

eco4-layout-r15: eco4-rtl
	$(MAKE) --no-print-directory synth-eco-channel synth-eco-top eco-layout $(eco4_r15_settings)

# Sign-off runs and project checks of each release, on its ECO 4 view folder
ECO4_CHECKS := handoff signoff-channel signoff-top checks check-flat handoff-check handoff-compare \
  checks-bad check-flat-bad handoff-check-bad

.PHONY: $(foreach release,r11 r13 r15,$(addsuffix -eco4-$(release),$(ECO4_CHECKS)))
$(addsuffix -eco4-r11,$(ECO4_CHECKS)): %-eco4-r11:
	$(MAKE) --no-print-directory $*-eco $(eco4_r11_settings)

$(addsuffix -eco4-r13,$(ECO4_CHECKS)): %-eco4-r13:
	$(MAKE) --no-print-directory $*-eco $(eco4_r13_settings)

$(addsuffix -eco4-r15,$(ECO4_CHECKS)): %-eco4-r15:
	$(MAKE) --no-print-directory $*-eco $(eco4_r15_settings)

# Spare checks: release 1.3.1 has used ECO 2's four spares and ECO 4's six
.PHONY: check-spares-eco4-r13 check-spares-eco4-r15
check-spares-eco4-r13:
	$(MAKE) --no-print-directory check-spares-levels $(grade_settings) SPARES_STAGE=9_final SPARES_SUFFIX=_eco4 \
	  CHECK_SPARES_USED=$$(( $(ECO2_SPARES_USED) + $(ECO4_SPARES_USED) ))

check-spares-eco4-r15:
	$(MAKE) --no-print-directory check-spares-levels $(si_settings) SPARES_STAGE=9_final SPARES_SUFFIX=_eco4 \
	  CHECK_SPARES_USED=$(ECO4_SPARES_USED) CHECK_SPARES_USED_mfe_channel=$(ECO4_R15_CHANNEL_SPARES_USED)

# Power by group, unit and origin from the sign-off runs, and the strip nets
# The ECO's folders hold only the final stage, so the stage files come from each release's
# base layout, whose cells and masters the spare ECOs keep.
.PHONY: power-breakdown-eco4-r13 power-breakdown-eco4-r15
power-breakdown-eco4-r13:
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_channel NAME=mfe_channel_$(GRADE)_eco4
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_eco4
	$(MAKE) --no-print-directory strip-nets NAME=mfe_top_$(GRADE)_eco4

power-breakdown-eco4-r15:
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_channel NAME=mfe_channel_$(GRADE)_si_eco4 \
	  FLOW_DIR=$(SI_FLOW)/mfe_channel SYNTH=$(LP_SYNTH)/mfe_channel/synth.v
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_si_eco4 \
	  FLOW_DIR=$(SI_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v
	$(MAKE) --no-print-directory strip-nets POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_si_eco4 \
	  FLOW_DIR=$(SI_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v

# Picture of release 1.5.1's top for the README, from the ECO's GDS
.PHONY: picture-eco4-r15
picture-eco4-r15:
	$(MAKE) --no-print-directory picture-eco $(eco4_r15_settings) README_PICTURE=doc/images/mfe_top_1333_si_eco4.png

# Proof that the channel's control survivor 96 of release 1.5.1 changes no output
# The mutant inverts bit 0 of hold_count where the count stays at 0, so the count then steps
# between 0 and 1, which hold_count > 1 never tells apart. Sign-off's own proof leaves it
# undecided on release 1.5.1's RTL. The bad input inverts bit 0 of the count's next value
# instead, which ends the hold early.
HOLD_COUNT_DIR := $(BUILD)/hold_count_proof
HOLD_COUNT_SECONDS ?= 600

.PHONY: hold-count-proof hold-count-proof-bad hold-count-run
hold-count-proof: eco4-rtl
	@$(MAKE) --no-print-directory hold-count-run HOLD_COUNT_CASE=mutant HOLD_COUNT_PATCH=formal/hold_count/hold_count_mutant.patch \
	  HOLD_COUNT_EXPECT=pass

hold-count-proof-bad: eco4-rtl
	@$(MAKE) --no-print-directory hold-count-run HOLD_COUNT_CASE=bad HOLD_COUNT_PATCH=formal/hold_count/hold_count_bad.patch \
	  HOLD_COUNT_EXPECT=fail

# Copy the stage, patch and rename the mutant, and prove the pair by induction
hold-count-run:
	@rm -rf $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE) && mkdir -p $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant
	@cp $(ECO4_R15_DIR)/rtl/mfe_reset_align.sv $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -s -d $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant \
	  -i $(CURDIR)/$(HOLD_COUNT_PATCH) || { echo "FAIL $(HOLD_COUNT_PATCH) does not apply"; exit 1; }
	@sed -i 's/^module mfe_reset_align (/module mfe_reset_align_mutant (/' $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant/mfe_reset_align.sv
	@grep -q '^module mfe_reset_align_mutant (' $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant/mfe_reset_align.sv \
	  || { echo "FAIL the mutant copy was not renamed"; exit 1; }
	@{ \
	  printf '[options]\nmode prove\ndepth 20\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang --top hold_count_miter hold_count_miter.sv mfe_reset_align.sv mutant_reset_align.sv\n'; \
	  printf 'prep -top hold_count_miter\n\n[files]\n'; \
	  echo $(CURDIR)/formal/hold_count/hold_count_miter.sv; \
	  echo $(CURDIR)/$(ECO4_R15_DIR)/rtl/mfe_reset_align.sv; \
	  echo "mutant_reset_align.sv $(CURDIR)/$(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/mutant/mfe_reset_align.sv"; \
	} > $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/proof.sby
	@echo "hold-count-proof: release 1.5.1's stage against $(HOLD_COUNT_PATCH), must $(HOLD_COUNT_EXPECT)"
	@cd $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE) && timeout $(HOLD_COUNT_SECONDS) sby -f proof.sby > proof.log 2>&1; \
	  grep -E 'summary: (successful|engine_0 .* returned|  (failed|reached))|Assert failed|DONE' proof.log \
	    | sed 's/^SBY *[0-9:]* *//; s/^/  /' | head -8; \
	  if [ "$(HOLD_COUNT_EXPECT)" = pass ]; then \
	    grep -q 'DONE (PASS, rc=0)' proof.log && echo "  pass" || { echo "  FAIL, see $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/proof.log"; exit 1; }; \
	  else \
	    grep -q 'DONE (FAIL, rc=2)' proof.log && grep -qE 'Assert failed in hold_count_miter: .*(warn|logic_reset)_equal' proof.log \
	      && echo "  fails as expected" || { echo "  the proof did not fail on an output, see $(HOLD_COUNT_DIR)/$(HOLD_COUNT_CASE)/proof.log"; exit 1; }; \
	  fi
