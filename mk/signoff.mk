# Sign-off runs

SIGNOFF ?= signoff
SIGNOFF_OUT ?= $(BUILD)/signoff_runs
# Whole runs compare their figures with runs/signoff.csv. Renew the record only on
# purpose, with SIGNOFF_RECORD=--record, and commit the file.
SIGNOFF_RECORD ?=
CHANNEL_PLACED_DEF ?= $(BUILD)/flow/mfe_channel/6_place.def
TOP_PLACED_DEF ?= $(BUILD)/flow/mfe_top/6_place.def

.PHONY: bench-ci bench-top bench-channel bench-eco early-channel early-top layout layout-release signoff-channel signoff-top signoff-base signoff

# Run the bench with coverage and mutants at both levels, side by side
bench-ci:
	$(MAKE) --no-print-directory -j 2 bench-top bench-channel

bench-top:
	$(SIGNOFF) run signoff/mfe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench_top

bench-channel:
	$(SIGNOFF) run signoff/mfe_channel.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench_channel

# Run the ECO's sign-off benches, on the patched RTL, at both levels
bench-eco: eco-rtl
	$(SIGNOFF) run signoff/mfe_top_$(ECO).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top_$(ECO)
	$(SIGNOFF) run signoff/mfe_channel_$(ECO).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_channel_$(ECO)

# Hold constraints and taps to the limits before routing
early-channel: $(CHANNEL_PLACED_DEF)
	$(SIGNOFF) run signoff/mfe_channel.toml --early $(CHANNEL_PLACED_DEF) --out $(SIGNOFF_OUT)/early_channel

early-top: $(TOP_PLACED_DEF)
	$(SIGNOFF) run signoff/mfe_top.toml --early $(TOP_PLACED_DEF) --out $(SIGNOFF_OUT)/early_top

# Build every level to GDS and its hand-off views, in dependency order
layout:
	$(MAKE) --no-print-directory synth-channel
	$(MAKE) --no-print-directory views-channel
	$(MAKE) --no-print-directory views-routed-channel gds-channel
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory handoff

# Run every check, one level at a time
# Whole runs write to build/signoff/NAME, where the top's levels check reads the channel's verdict.
signoff-channel:
	$(SIGNOFF) run signoff/mfe_channel.toml -j 8 $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) run signoff/mfe_top.toml -j 8 $(SIGNOFF_RECORD)

# Release 1.0.1: rebuild everything, then judge both levels and run the project's own checks
signoff-base: layout
	@status=0; \
	for target in signoff-channel signoff-top checks check-flat handoff-check pin-tables-check \
	    checks-bad check-flat-bad handoff-check-bad pin-tables-check-bad; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Release 1.1: rebuild the release and apply the ECO to its routed databases
layout-release: layout
	$(MAKE) --no-print-directory eco-layout

# Both grades: build release 1.1 and the 1.333 GHz grade side by side, then judge each with
# the sign-off command, one whole run at a time, and with every project check
# Release 1.1's hand-off views come from the ECO's databases (build/handoff_eco1), the grade's
# from its own layout (build/handoff_1333). The layout logs lie in the build folder.
SIGNOFF_RELEASE_TARGETS := handoff-eco signoff-channel-eco signoff-top-eco checks-eco check-flat-eco handoff-check-eco \
  pin-tables-check checks-bad-eco check-flat-bad-eco handoff-check-bad-eco pin-tables-check-bad eco-check-bad \
  crossing-order crossing-order-sim crossing-order-sim-release crossing-order-bad

signoff:
	@start=$$(date +%s); mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory eco-rtl || exit 1; \
	echo "== layout of release 1.1 and of the 1.333 GHz grade, side by side"; \
	$(MAKE) --no-print-directory layout-release > $(BUILD)/layout_release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory layout-grade > $(BUILD)/layout_grade.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$release || { tail -30 $(BUILD)/layout_release.log; echo "signoff: the release's layout failed"; status=1; }; \
	wait $$grade || { tail -30 $(BUILD)/layout_grade.log; echo "signoff: the grade's layout failed"; status=1; }; \
	echo "signoff: layouts done after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	for target in $(SIGNOFF_RELEASE_TARGETS) signoff-grade; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
