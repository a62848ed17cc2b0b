# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_CHECK ?= $(HANDOFF)/check
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_TOLERANCE ?= 1.0
HANDOFF_KIT := $(PLATFORM_DIR)/lib/NLDM
HANDOFF_LEVELS := mfe_channel mfe_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_BAD_SDC := tests/cases/handoff_check/mfe_channel.func.sdc
HANDOFF_CONFIG_SUFFIX ?=
SIGNOFF ?= signoff
README_PICTURE := doc/images/mfe_top.png

.PHONY: handoff handoff-channel handoff-top picture

# Files of each level's hand-off folder
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _slow.lib _typical.lib _fast.lib .v .spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc)) \
  $(HANDOFF)/$(1)/pin_order.txt $(HANDOFF)/$(1)/pin_order.rst

handoff: handoff-channel handoff-top
handoff-channel: $(call handoff_files,mfe_channel)
	@echo "handoff: $(HANDOFF)/mfe_channel"
handoff-top: $(call handoff_files,mfe_top)
	@echo "handoff: $(HANDOFF)/mfe_top"

# Layout results that each level's hand-off reads
# The layout's files are read here, not named as prerequisites, so that the hand-off never
# starts the layout. Their content hash reruns the hand-off whenever a database changes.
handoff_channel_views := $(addprefix $(CHANNEL_HANDOFF)/mfe_channel,.lef _slow.lib _typical.lib _fast.lib)
handoff_sources_mfe_channel := $(handoff_channel_views) $(addprefix $(CHANNEL_HANDOFF)/mfe_channel,.def .gds)
handoff_sources_mfe_top := $(addprefix $(FLOW_BUILD)/mfe_top/,9_final.odb 9_final.def 9_final.spef mfe_top.gds) \
  $(handoff_channel_views)
handoff_def_mfe_channel := $(CHANNEL_HANDOFF)/mfe_channel.def
handoff_def_mfe_top := $(FLOW_BUILD)/mfe_top/9_final.def
handoff_macro_lefs_mfe_channel := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
handoff_macro_lefs_mfe_top := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(CHANNEL_HANDOFF)/mfe_channel.lef
handoff_macro_libs_mfe_channel := $(HANDOFF_KIT)/fakeram_256x64.lib
handoff_macro_libs_mfe_top := $(HANDOFF_KIT)/fakeram7_64x256.lib $(HANDOFF)/mfe_channel/mfe_channel_%corner.lib

# Refuse channel views that are older than the channel's routed layout
handoff_fresh_mfe_channel = cmp -s $(CHANNEL_HANDOFF)/mfe_channel.def $(FLOW_BUILD)/mfe_channel/9_final.def \
  || { echo "handoff: the channel views are older than its routed layout (make views-routed-channel)"; exit 1; }
handoff_fresh_mfe_top = [ $(FLOW_BUILD)/mfe_top/mfe_top.gds -nt $(FLOW_BUILD)/mfe_top/9_final.def ] \
  || { echo "handoff: the top's GDS is older than its routed layout (make gds-top)"; exit 1; }

$(HANDOFF_WORK)/%.sources: FORCE
	@mkdir -p $(@D)
	@for file in $(handoff_sources_$*); do \
	  if [ ! -f $$file ]; then echo "handoff: missing $$file"; exit 1; fi; \
	done
	@$(handoff_fresh_$*)
	@sha256sum $(handoff_sources_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: layout of $* changed"; fi

# Copy the channel's views and GDS, which mk/route.mk writes for the top's layout
$(addprefix $(HANDOFF)/mfe_channel/mfe_channel,.lef _slow.lib _typical.lib _fast.lib .gds) &: \
    $(HANDOFF_WORK)/mfe_channel.sources
	@mkdir -p $(HANDOFF)/mfe_channel
	cp $(handoff_channel_views) $(CHANNEL_HANDOFF)/mfe_channel.gds $(HANDOFF)/mfe_channel/

# Write the top's abstract and timing views, one corner a session
$(addprefix $(HANDOFF)/mfe_top/mfe_top,.lef _slow.lib _typical.lib _fast.lib) &: \
    $(HANDOFF_WORK)/mfe_top.sources flow/common/abstract.tcl
	@mkdir -p $(HANDOFF)/mfe_top
	@for corner in slow typical fast; do \
	  echo "handoff: mfe_top views at $$corner"; \
	  $(mfe_top_route_env) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_HANDOFF=$(HANDOFF)/mfe_top FLOW_CORNERS=$$corner \
	    $(call pnr_run,flow/common/abstract.tcl,$(HANDOFF_WORK)/mfe_top_$$corner.log); \
	  grep '^saved' $(HANDOFF_WORK)/mfe_top_$$corner.log; \
	done

$(HANDOFF)/mfe_top/mfe_top.gds: $(HANDOFF_WORK)/mfe_top.sources
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/mfe_top/mfe_top.gds $@

# Sequential cells whose clock gates pass the clock whatever their enables
# The kit's gate arcs hold a condition on the enables, and the timer passes no clock
# through a gate whose enable is held at 1, as the scan enable holds them in shift. The
# hand-off's constraints and timing runs read these copies in place of the kit's files.
HANDOFF_SEQ_LIBS := $(foreach vt,R L SL,$(foreach tag,SS TT FF,$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(tag)_nldm_220123.lib))
HANDOFF_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_KIT)/%.lib
	@mkdir -p $(@D)
	@if ! grep -q '$(HANDOFF_GATE_CONDITION)' $<; then echo "handoff: no clock gate condition in $<"; exit 1; fi
	sed 's/$(HANDOFF_GATE_CONDITION)//' $< > $@

# Netlist, parasitics, constraints and pin order of a level: $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef &: $(HANDOFF_WORK)/$(1).sources scripts/handoff_netlist.tcl
	@echo "handoff: $(1) netlist and parasitics"
	@mkdir -p $(HANDOFF)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DEF=$(handoff_def_$(1)) \
	  HANDOFF_MACRO_LEFS="$(handoff_macro_lefs_$(1))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_splash -exit scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; rm -f $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef; exit 1; }

$(HANDOFF)/$(1)/pin_order.txt: flow/$(1)/pin_order.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/pin_order.rst: doc/generated/pin_order_$(1).rst
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Constraints of a level in one mode and corner: $(call handoff_sdc,LEVEL,MODE,CORNER)
# Each corner takes a session of its own, because the port budgets pick the register nearest
# the mean arrival at each corner, as sign-off does.
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).sources $(HANDOFF)/$(1)/$(1).spef constraints/$(1).$(2).sdc \
    scripts/handoff_sdc.tcl $(HANDOFF_SEQ_LIBS) $(filter $(HANDOFF)/%,$(subst %corner,$(3),$(handoff_macro_libs_$(1))))
	@echo "handoff: $(1) $(2) constraints at $(3)"
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_DEF=$(handoff_def_$(1)) HANDOFF_MACRO_LEFS="$(handoff_macro_lefs_$(1))" \
	  HANDOFF_SEQ_LIBS=$(HANDOFF_WORK)/liberty HANDOFF_MACRO_LIBS="$(handoff_macro_libs_$(1))" \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_CONSTRAINTS=constraints/$(1).$(2).sdc HANDOFF_SDC=$$@ \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))


# Draw the small picture of the top for the README from its merged GDS
# The GDS holds the channels' cells and wires, which the top's database shows as boxes.
picture: $(FLOW_BUILD)/mfe_top/mfe_top.gds scripts/gds_picture.py
	@mkdir -p $(dir $(README_PICTURE))
	$(KLAYOUT) -zz -r scripts/gds_picture.py -rd gds=$(FLOW_BUILD)/mfe_top/mfe_top.gds -rd out=$(README_PICTURE) \
	  -rd width=1000 > $(FLOW_BUILD)/mfe_top/readme_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/mfe_top/readme_picture.log; exit 1; }
	@grep '^gds-picture' $(FLOW_BUILD)/mfe_top/readme_picture.log

# Hand-off files in the timer against sign-off's slack report
.PHONY: handoff-check handoff-check-bad handoff-compare $(addprefix handoff-check-,$(HANDOFF_LEVELS))
handoff_layout_mfe_channel := $(CHANNEL_HANDOFF)/mfe_channel.def
handoff_layout_mfe_top := $(FLOW_BUILD)/mfe_top/9_final.def $(HANDOFF)/mfe_channel/mfe_channel_slow.lib

# Run sign-off's slack check alone on the same layout, in a folder of its own
# An ECO's hand-off is judged against its own configuration, such as signoff/mfe_channel_eco1.toml.
$(HANDOFF_CHECK)/slack_%/report.json: $(HANDOFF_WORK)/%.sources constraints/%.func.sdc constraints/%.shift.sdc \
    signoff/%$(HANDOFF_CONFIG_SUFFIX).toml
	@echo "handoff-check: sign-off slack of $*$(HANDOFF_CONFIG_SUFFIX)"
	@mkdir -p $(HANDOFF_CHECK)
	@$(SIGNOFF) run signoff/$*$(HANDOFF_CONFIG_SUFFIX).toml --only slack --out $(HANDOFF_CHECK)/slack_$* -j $(HANDOFF_THREADS) \
	  > $(HANDOFF_CHECK)/slack_$*.log 2>&1; tail -1 $(HANDOFF_CHECK)/slack_$*.log
	@if [ ! -f $@ ]; then echo "handoff-check: sign-off wrote no slack report for $*"; exit 1; fi

# Time one mode and corner in a session of its own: $(call handoff_timing,LEVEL,MODE,CORNER,SDC,LOG[,SETTINGS])
# Only the kit's Liberty and the macros' views are read besides the level's own files.
handoff_timing = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_THREADS=1 HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_SEQ_LIBS=$(HANDOFF_WORK)/liberty \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(4) \
  HANDOFF_MACRO_LIBS="$(handoff_macro_libs_$(1))" HANDOFF_TYPICAL_ONLY="fakeram*" $(6) \
  timeout $(HANDOFF_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl > $(5) 2>&1

# Judge some sessions of a level: $(call handoff_judge,LEVEL,LOGS)
handoff_judge = python3 scripts/handoff_judge.py --level $(1) --report $(HANDOFF_CHECK)/slack_$(1)/report.json \
  $(addprefix --layout ,$(handoff_layout_$(1))) --kit $(HANDOFF_KIT) --tolerance $(HANDOFF_TOLERANCE) $(2)

handoff_check_logs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(1)_$(mode)_$(corner).log))

# Time every mode and corner of a level, the corners of a mode side by side: $(call handoff_check_level,LEVEL)
define handoff_check_level
handoff-check-$(1): $(call handoff_files,$(1)) $(HANDOFF_SEQ_LIBS) $(HANDOFF_CHECK)/slack_$(1)/report.json
	@echo "== handoff-check $(1)"
	@$(foreach mode,$(HANDOFF_MODES),echo "handoff-check: timing $(1) in $(mode)"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(mode),$(corner),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc,$(HANDOFF_CHECK)/$(1)_$(mode)_$(corner).log) & ) wait;)
	@$(call handoff_judge,$(1),$(call handoff_check_logs,$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_level,$(level))))

handoff-check:
	@status=0; verdicts=""; \
	for level in $(HANDOFF_LEVELS); do \
	  if $(MAKE) --no-print-directory handoff-check-$$level; then verdicts="$$verdicts $$level:PASS"; \
	  else verdicts="$$verdicts $$level:FAIL"; status=1; fi; \
	done; \
	for verdict in $$verdicts; do echo "handoff-check: $$verdict"; done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	exit $$status

# Show that the check rejects constraints that name a port the channel does not have
handoff-check-bad: $(call handoff_files,mfe_channel) $(HANDOFF_SEQ_LIBS) $(HANDOFF_CHECK)/slack_mfe_channel/report.json
	@echo "== handoff-check-bad"
	@mkdir -p $(HANDOFF_CHECK)/bad
	@( $(call handoff_timing,mfe_channel,func,slow,$(HANDOFF_BAD_SDC),$(HANDOFF_CHECK)/bad/mfe_channel_func_slow.log); \
	  $(call handoff_judge,mfe_channel,$(HANDOFF_CHECK)/bad/mfe_channel_func_slow.log) ) > $(HANDOFF_CHECK)/bad/check.log 2>&1; \
	  $(call checks_expect_failure,handoff-check,$(HANDOFF_CHECK)/bad/check.log,port .step_spare. not found)

# Pin order tables for the documents
PIN_TABLES := $(foreach level,$(HANDOFF_LEVELS),doc/generated/pin_order_$(level).rst)
PIN_TABLES_BUILD := $(HANDOFF_WORK)/pin_tables
PIN_TABLES_BAD := tests/cases/pin_tables/pin_order_mfe_channel.rst
pin_table_run = python3 scripts/pin_order_table.py --level $(1) --order flow/$(1)/pin_order.txt --config flow/$(1)/config.tcl --output $(2)

.PHONY: pin-tables pin-tables-check pin-tables-check-bad
pin-tables: $(PIN_TABLES)

doc/generated/pin_order_%.rst: flow/%/pin_order.txt flow/%/config.tcl scripts/pin_order_table.py
	@mkdir -p $(@D)
	$(call pin_table_run,$*,$@)

# Compare tables with a fresh generation: $(call pin_tables_compare,LEVEL:TABLE ...)
pin_tables_compare = \
  mkdir -p $(PIN_TABLES_BUILD); status=0; \
  for pair in $(1); do \
    level=$${pair%%:*}; table=$${pair\#*:}; fresh=$(PIN_TABLES_BUILD)/pin_order_$$level.rst; \
    $(call pin_table_run,$$level,$$fresh) || status=1; \
    if [ ! -f $$table ]; then echo "pin-tables-check: $$table is missing"; status=1; \
    elif ! diff -u $$table $$fresh; then echo "pin-tables-check: $$table differs from a fresh generation (make pin-tables)"; status=1; \
    else echo "pin-tables-check: $$table is current"; fi; \
  done; \
  if [ $$status -ne 0 ]; then echo "pin-tables-check: FAIL"; exit 1; fi; \
  echo "pin-tables-check: PASS"

pin-tables-check:
	@$(call pin_tables_compare,$(foreach level,$(HANDOFF_LEVELS),$(level):doc/generated/pin_order_$(level).rst))

# Show that the check rejects a table whose rows no longer follow the pin order
pin-tables-check-bad:
	@mkdir -p $(PIN_TABLES_BUILD)
	@( $(call pin_tables_compare,mfe_channel:$(PIN_TABLES_BAD)) ) > $(PIN_TABLES_BUILD)/bad.log 2>&1; \
	  $(call checks_expect_failure,pin-tables-check,$(PIN_TABLES_BUILD)/bad.log,$(PIN_TABLES_BAD) differs from a fresh generation)

# Top timing by the channel's views against flat timing of the same layout
# The flat runs read the channel's netlist and parasitics in place of its view, and the
# project's constraints, as make check-flat does. That check runs beside them with its own
# extraction.
HANDOFF_COMPARE := $(HANDOFF_CHECK)/compare
handoff_flat = HANDOFF_FLAT_NETLIST=$(HANDOFF)/mfe_channel/mfe_channel.v HANDOFF_FLAT_SPEF=$(HANDOFF)/mfe_channel/mfe_channel.spef \
  HANDOFF_MACRO_LIBS="$(HANDOFF_KIT)/fakeram7_64x256.lib $(HANDOFF_KIT)/fakeram_256x64.lib"
handoff_compare_logs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/$(1)_$(mode)_$(corner).log))

handoff-compare: $(call handoff_files,mfe_channel) $(call handoff_files,mfe_top) $(HANDOFF_SEQ_LIBS)
	@echo "== handoff-compare"
	@mkdir -p $(HANDOFF_COMPARE)
	@$(foreach mode,$(HANDOFF_MODES),echo "handoff-compare: timing mfe_top in $(mode)"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,mfe_top,$(mode),$(corner),$(HANDOFF)/mfe_top/mfe_top.$(mode).$(corner).sdc,$(HANDOFF_COMPARE)/views_$(mode)_$(corner).log) & ) wait; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,mfe_top,$(mode),$(corner),constraints/mfe_top.$(mode).sdc,$(HANDOFF_COMPARE)/flat_$(mode)_$(corner).log,$(handoff_flat)) & ) wait;)
	@echo "handoff-compare: make check-flat on the same layout"
	@$(MAKE) --no-print-directory check-flat FLAT_BUILD=$(HANDOFF_COMPARE)/check_flat FLAT_THREADS=$(HANDOFF_THREADS) \
	  FLAT_TOP_FINAL=$(FLOW_BUILD)/mfe_top/9_final FLAT_CHANNEL_FINAL=$(CHANNEL_HANDOFF)/mfe_channel \
	  FLAT_CHANNEL_LEF=$(CHANNEL_HANDOFF)/mfe_channel.lef > $(HANDOFF_COMPARE)/check_flat.log 2>&1; \
	  grep -E '^check-flat: [a-z]+_[a-z]+ ' $(HANDOFF_COMPARE)/check_flat.log || true
	@python3 scripts/handoff_compare.py --views $(call handoff_compare_logs,views) --flat $(call handoff_compare_logs,flat) \
	  --check-flat $(addprefix $(HANDOFF_COMPARE)/check_flat/,$(addsuffix .log,$(FLAT_SESSIONS))) \
	  --output $(HANDOFF_COMPARE)/views_vs_flat.rst
