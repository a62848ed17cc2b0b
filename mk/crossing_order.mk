# Crossing order binds

CROSSING_BUILD ?= $(BUILD)/crossing_order
CROSSING_DIR := tb/crossing_order
CROSSING_EXCEPTIONS := $(CROSSING_DIR)/exceptions.toml
CROSSING_LEVELS := mfe_channel mfe_top
CROSSING_TIMEOUT ?= 900
CROSSING_BAD := $(CROSSING_BUILD)/bad
# The lists, the binds and the bad inputs come from release 1.1.1
CROSSING_BASE = $(ECO4_R11_DIR)/rtl
CROSSING_BASE_DESIGN_mfe_channel := designs/mfe_channel_eco4.json
CROSSING_BASE_DESIGN_mfe_top := designs/mfe_top_eco4.json
# RTL and design descriptions of the simulated release: release 1.1.1 by default, release 1.0.1
# with crossing-order-sim-release and release 1.3.1 with crossing-order-sim-eco2
CROSSING_RTL ?= $(CROSSING_BASE)
CROSSING_DESIGN_mfe_channel ?= $(CROSSING_BASE_DESIGN_mfe_channel)
CROSSING_DESIGN_mfe_top ?= $(CROSSING_BASE_DESIGN_mfe_top)
# Bench entries that must fail for a reason of their own, as LEVEL.ENTRY with the entry's
# plus signs dropped and spaces as commas; a crossing order error in them still fails
CROSSING_MISSES ?=

.PHONY: crossing-order crossing-order-update crossing-order-lists crossing-order-bad crossing-order-sim crossing-order-sim-release \
  crossing-order-sim-eco2

# List the clk_fold paths into the divided clocks of one level: $(call crossing_list,LEVEL,NETLIST,LIST)
crossing_list = \
  echo "crossing-order: listing $(1) from $(2)"; \
  CROSSING_LEVEL=$(1) CROSSING_NETLIST=$(2) CROSSING_LIST=$(3) CROSSING_PLATFORM=$(PLATFORM_DIR) \
    timeout $(CROSSING_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/crossing_order_paths.tcl > $(3).log 2>&1; \
  status=$$?; grep '^crossing-order-paths' $(3).log; \
  if [ $$status -ne 0 ] || ! grep -q ': wrote ' $(3).log; then \
    echo "crossing-order: FAIL, no list of $(1) (exit $$status, see $(3).log)"; exit 1; fi

# Write the binds of one level from its list: $(call crossing_generate,LEVEL,LIST,RTL,EXCEPTIONS,OUTPUT)
crossing_generate = python3 scripts/crossing_order_generate.py --level $(1) --list $(2) --rtl $(3) \
  --exceptions $(4) --output $(5) || { echo "crossing-order: FAIL, cannot write the binds of $(1)"; exit 1; }

# Compare written binds with the committed ones: $(call crossing_compare,LEVEL,WRITTEN)
crossing_compare = \
  if cmp -s $(2) $(CROSSING_DIR)/$(1)_crossing_order.sv; then \
    echo "crossing-order: $(1) binds match the netlist"; \
  else \
    diff $(CROSSING_DIR)/$(1)_crossing_order.sv $(2) | head -20; \
    echo "crossing-order: FAIL, $(CROSSING_DIR)/$(1)_crossing_order.sv differs from the netlist's list (make crossing-order-update)"; \
    exit 1; \
  fi

# Synthesize release 1.1.1's RTL and list both levels
# The top reads no channel view, so its list does not move with the channel's layout.
crossing-order-lists: eco4-rtl
	@mkdir -p $(CROSSING_BUILD)
	@$(MAKE) --no-print-directory synth SYNTH_RTL=$(CROSSING_BASE) SYNTH_BUILD=$(CROSSING_BUILD)/synth CHANNEL_LIB= > $(CROSSING_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(CROSSING_BUILD)/synth.log; echo "crossing-order: FAIL, synthesis"; exit 1; }
	@for level in $(CROSSING_LEVELS); do \
	  list=$(CROSSING_BUILD)/$$level.tsv; netlist=$(CROSSING_BUILD)/synth/$$level/synth.v; \
	  if [ -s $$list ] && [ $$list -nt $$netlist ] && [ $$list -nt scripts/crossing_order_paths.tcl ] \
	    && [ $$list -nt constraints/$$level.func.sdc ]; then echo "crossing-order: $$list is current"; continue; fi; \
	  rm -f $$list; \
	  $(call crossing_list,$$level,$$netlist,$$list); \
	done

# List a release's sources of a level with its bench and the binds: $(call crossing_files,DESIGN,RTL,BINDS)
crossing_files = python3 -c 'import json, re, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  files = [re.sub(r"^build/eco[0-9a-z_]*/rtl", sys.argv[2], f) for f in d["files"]]; \
  macros = [sys.argv[2] + "/macros/" + m + ".sv" for m in ("fakeram7_64x256", "fakeram_256x64")]; \
  bench = [f for f in b["files"] if not f.startswith("tb/crossing_order/")]; \
  print("\n".join(macros + files + ["+incdir+" + i for i in b["inc"]] + bench + sys.argv[3:]))' $(1) $(2) $(3)

# Run every bench entry of a release at both levels in the simulator with the binds
crossing_channel_binds := $(CROSSING_DIR)/mfe_crossing_watch.sv $(CROSSING_DIR)/mfe_channel_crossing_order.sv
crossing_top_binds := $(crossing_channel_binds) $(CROSSING_DIR)/mfe_top_crossing_order.sv

crossing-order-sim: eco4-rtl
	@mkdir -p $(CROSSING_BUILD)/sim
	@$(call crossing_files,$(CROSSING_DESIGN_mfe_channel),$(CROSSING_RTL),$(crossing_channel_binds)) > $(CROSSING_BUILD)/sim/mfe_channel.f
	@$(call crossing_files,$(CROSSING_DESIGN_mfe_top),$(CROSSING_RTL),$(crossing_top_binds)) > $(CROSSING_BUILD)/sim/mfe_top.f
	@status=0; misses=0; \
	for level in mfe_channel mfe_top; do \
	  case $$level in mfe_channel) top=mfe_channel_tb ;; mfe_top) top=mfe_tb ;; esac; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $$(case $$level in mfe_channel) echo $(CROSSING_DESIGN_mfe_channel) ;; *) echo $(CROSSING_DESIGN_mfe_top) ;; esac) \
	    > $(CROSSING_BUILD)/sim/$$level.runs; \
	  while read -r args; do \
	    entry=$$level.$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(CROSSING_BUILD)/sim/$$entry.log; \
	    echo "crossing-order-sim: $$level $$args"; \
	    options=""; \
	    case "$$args" in *+power_up*) options="$(call SIM_ALL_ONES,mfe_top)" ;; esac; \
	    $(MAKE) --no-print-directory crossing-order-sim-run SIM_FILES=$(CROSSING_BUILD)/sim/$$level.f SIM_TOP=$$top \
	      SIM_OPTIONS="$$options" CROSSING_ARGS="$$args" < /dev/null > $$log 2>&1; code=$$?; \
	    if grep -qE 'crossing order: .*(changed at a clk|does not hold|is not (cleared|0))' $$log; then \
	      grep -m 5 -E 'BENCH FAIL|crossing order: .*(changed at a clk|does not hold|is not (cleared|0))' $$log; \
	      echo "  FAIL, a crossing order error, see $$log"; status=1; \
	    elif case " $(CROSSING_MISSES) " in *" $$entry "*) true ;; *) false ;; esac; then \
	      if [ $$code -ne 0 ] && grep -q 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	        grep -m 2 'BENCH FAIL' $$log | sed 's/^/  /'; misses=$$((misses + 1)); \
	        grep -c 'under exception' $$log | sed 's/^/  listed miss, fails on its own; registers changed under an exception: /'; \
	      else \
	        echo "  FAIL, a listed miss no longer fails (exit $$code), see $$log"; status=1; \
	      fi; \
	    elif [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      grep -c 'under exception' $$log | sed 's/^/  pass, registers changed under an exception: /'; \
	    else \
	      grep -m 5 -E 'BENCH FAIL|crossing order' $$log; echo "  FAIL (exit $$code), see $$log"; status=1; \
	    fi; \
	  done < $(CROSSING_BUILD)/sim/$$level.runs; \
	done; \
	if [ $$status -ne 0 ]; then echo "crossing-order-sim: FAIL"; exit 1; fi; \
	echo "crossing-order-sim: PASS, $$misses listed misses"

# Run the same binds in every bench entry of release 1.0.1, on the frozen RTL
# The top's reset entry is a listed miss there: the frozen RTL lets fab_req_ready rise for a
# reset sampled at R+12 and fails the room assertions in scan shift, which ECO 4 mends.
crossing-order-sim-release:
	$(MAKE) --no-print-directory crossing-order-sim CROSSING_RTL=rtl CROSSING_BUILD=$(CROSSING_BUILD)/release \
	  CROSSING_DESIGN_mfe_channel=designs/mfe_channel.json CROSSING_DESIGN_mfe_top=design.json \
	  CROSSING_MISSES="mfe_top.test=reset"

# Run the same binds in every bench entry of release 1.3.1, on its copy of the RTL
crossing-order-sim-eco2: eco4-rtl
	@echo "crossing-order-sim: release 1.3.1 from $(ECO4_R13_DIR)/rtl"
	@$(MAKE) --no-print-directory crossing-order-sim CROSSING_RTL=$(ECO4_R13_DIR)/rtl CROSSING_BUILD=$(CROSSING_BUILD)/eco4_r13 \
	  CROSSING_DESIGN_mfe_channel=designs/mfe_channel_1333_eco4.json CROSSING_DESIGN_mfe_top=designs/mfe_top_1333_eco4.json

.PHONY: crossing-order-sim-run
crossing-order-sim-run:
	$(SIM_RUN) $(CROSSING_ARGS)

# Check that the committed binds follow the netlists
crossing-order: crossing-order-lists
	@echo "== crossing-order"
	@for level in $(CROSSING_LEVELS); do \
	  $(call crossing_generate,$$level,$(CROSSING_BUILD)/$$level.tsv,$(CROSSING_BASE),$(CROSSING_EXCEPTIONS),$(CROSSING_BUILD)/$${level}_crossing_order.sv); \
	  $(call crossing_compare,$${level},$(CROSSING_BUILD)/$${level}_crossing_order.sv); \
	done
	@echo "crossing-order: PASS"

# Write the binds again after a change of the RTL, the constraints or the exceptions
crossing-order-update: crossing-order-lists
	@for level in $(CROSSING_LEVELS); do \
	  $(call crossing_generate,$$level,$(CROSSING_BUILD)/$$level.tsv,$(CROSSING_BASE),$(CROSSING_EXCEPTIONS),$(CROSSING_DIR)/$${level}_crossing_order.sv); \
	done

# Show that the check rejects five bad inputs
# A register missing from the list changes the binds, a lost clear of read_valid breaks the
# result window's exception, and the channel's reset run fails without the exceptions. A clear
# of read_pointer gated by fab_rsp_valid keeps its path in the list but fails the watch, and so
# does a valid of read_data that reads 1 at the edge after the change.
crossing-order-bad: crossing-order-lists
	@echo "== crossing-order-bad"
	@rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)/missing $(CROSSING_BAD)/clear $(CROSSING_BAD)/simulation \
	  $(CROSSING_BAD)/gated $(CROSSING_BAD)/valid
	@grep -v 'u_fold_sequencer.pair0_width\[3\]' $(CROSSING_BUILD)/mfe_channel.tsv > $(CROSSING_BAD)/missing/mfe_channel.tsv
	@( $(call crossing_generate,mfe_channel,$(CROSSING_BAD)/missing/mfe_channel.tsv,$(CROSSING_BASE),$(CROSSING_EXCEPTIONS),$(CROSSING_BAD)/missing/mfe_channel_crossing_order.sv); \
	  $(call crossing_compare,mfe_channel,$(CROSSING_BAD)/missing/mfe_channel_crossing_order.sv) ) > $(CROSSING_BAD)/missing/check.log 2>&1; \
	  $(call checks_expect_failure,crossing-order,$(CROSSING_BAD)/missing/check.log,differs from the netlist)
	@cp -r $(CROSSING_BASE) $(CROSSING_BAD)/clear/rtl
	@patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(CROSSING_BAD)/clear -i $(CURDIR)/$(CROSSING_DIR)/read_valid_clear.patch > /dev/null \
	  || { echo "crossing-order-bad: FAIL, read_valid_clear.patch does not apply"; exit 1; }
	@$(MAKE) --no-print-directory synth-channel SYNTH_RTL=$(CROSSING_BAD)/clear/rtl SYNTH_BUILD=$(CROSSING_BAD)/clear/synth > $(CROSSING_BAD)/clear/synth.log 2>&1 \
	  || { tail -20 $(CROSSING_BAD)/clear/synth.log; echo "crossing-order-bad: FAIL, synthesis"; exit 1; }
	@( $(call crossing_list,mfe_channel,$(CROSSING_BAD)/clear/synth/mfe_channel/synth.v,$(CROSSING_BAD)/clear/mfe_channel.tsv); \
	  $(call crossing_generate,mfe_channel,$(CROSSING_BAD)/clear/mfe_channel.tsv,$(CROSSING_BAD)/clear/rtl,$(CROSSING_EXCEPTIONS),$(CROSSING_BAD)/clear/mfe_channel_crossing_order.sv) ) \
	  > $(CROSSING_BAD)/clear/check.log 2>&1; \
	  $(call checks_expect_failure,crossing-order,$(CROSSING_BAD)/clear/check.log,u_read_unpack.read_[a-z]+ has no path from u_reset_align.logic_reset)
	@$(MAKE) --no-print-directory crossing-order-bad-simulation SIM_FILES=$(CROSSING_BAD)/simulation/files.f SIM_TOP=mfe_channel_tb
	@$(MAKE) --no-print-directory crossing-order-bad-gated SIM_FILES=$(CROSSING_BAD)/gated/files.f SIM_TOP=mfe_tb \
	  SIM_OPTIONS="$(call SIM_ALL_ONES,mfe_top)"
	@$(MAKE) --no-print-directory crossing-order-bad-valid SIM_FILES=$(CROSSING_BAD)/valid/files.f SIM_TOP=mfe_channel_tb

.PHONY: crossing-order-bad-simulation
crossing-order-bad-simulation:
	@printf '' > $(CROSSING_BAD)/simulation/exceptions.toml
	@$(call crossing_generate,mfe_channel,$(CROSSING_BUILD)/mfe_channel.tsv,$(CROSSING_BASE),$(CROSSING_BAD)/simulation/exceptions.toml,$(CROSSING_BAD)/simulation/mfe_channel_crossing_order.sv) \
	  > $(CROSSING_BAD)/simulation/generate.log
	@$(call crossing_files,$(CROSSING_BASE_DESIGN_mfe_channel),$(CROSSING_BASE),$(CROSSING_DIR)/mfe_crossing_watch.sv \
	  $(CROSSING_BAD)/simulation/mfe_channel_crossing_order.sv) > $(SIM_FILES)
	@echo "crossing-order: simulating the channel's reset run without exceptions"
	@( $(SIM_RUN) +test=reset +seed=2 ) > $(CROSSING_BAD)/simulation/check.log 2>&1; \
	  $(call checks_expect_failure,crossing-order,$(CROSSING_BAD)/simulation/check.log,crossing order: mfe_read_unpack.result_window changed at a clk_half edge)

# Synthesize the top with the gated clear, see that the list still holds its path, and run the
# power-up reset run, whose later resets find fab_rsp_valid already cleared
.PHONY: crossing-order-bad-gated
crossing-order-bad-gated:
	@cp -r $(CROSSING_BASE) $(CROSSING_BAD)/gated/rtl
	@patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(CROSSING_BAD)/gated -i $(CURDIR)/$(CROSSING_DIR)/read_pointer_gated_clear.patch > /dev/null \
	  || { echo "crossing-order-bad: FAIL, read_pointer_gated_clear.patch does not apply"; exit 1; }
	@$(MAKE) --no-print-directory synth-top SYNTH_RTL=$(CROSSING_BAD)/gated/rtl SYNTH_BUILD=$(CROSSING_BAD)/gated/synth CHANNEL_LIB= \
	  > $(CROSSING_BAD)/gated/synth.log 2>&1 \
	  || { tail -20 $(CROSSING_BAD)/gated/synth.log; echo "crossing-order-bad: FAIL, synthesis"; exit 1; }
	@$(call crossing_list,mfe_top,$(CROSSING_BAD)/gated/synth/mfe_top/synth.v,$(CROSSING_BAD)/gated/mfe_top.tsv)
	@$(call crossing_generate,mfe_top,$(CROSSING_BAD)/gated/mfe_top.tsv,$(CROSSING_BAD)/gated/rtl,$(CROSSING_EXCEPTIONS),$(CROSSING_BAD)/gated/mfe_top_crossing_order.sv)
	@echo "crossing-order: the gated list still holds a path from logic_reset to every cleared register"
	@$(call crossing_files,$(CROSSING_BASE_DESIGN_mfe_top),$(CROSSING_BAD)/gated/rtl,$(crossing_top_binds)) > $(SIM_FILES)
	@echo "crossing-order: simulating the top's power-up reset run with the clear of read_pointer gated"
	@( $(SIM_RUN) +test=reset +power_up +verilator+rand+reset+1 ) > $(CROSSING_BAD)/gated/check.log 2>&1; \
	  $(call checks_expect_failure,crossing-order,$(CROSSING_BAD)/gated/check.log,crossing order: exception response_pointer_reset: u_fabric_port.read_pointer is not cleared at the clk_half edge); \
	  grep -m 1 -o 'crossing order: exception [^(]*' $(CROSSING_BAD)/gated/check.log

# Run the channel's reset run with binds whose valid of read_data is inverted, so it reads 1
.PHONY: crossing-order-bad-valid
crossing-order-bad-valid:
	@sed 's/^valid = "u_read_unpack.read_valid"/valid = "~u_read_unpack.read_valid"/' $(CROSSING_EXCEPTIONS) > $(CROSSING_BAD)/valid/exceptions.toml
	@grep -q '^valid = "~u_read_unpack' $(CROSSING_BAD)/valid/exceptions.toml \
	  || { echo "crossing-order-bad: FAIL, no valid of read_data to invert"; exit 1; }
	@$(call crossing_generate,mfe_channel,$(CROSSING_BUILD)/mfe_channel.tsv,$(CROSSING_BASE),$(CROSSING_BAD)/valid/exceptions.toml,$(CROSSING_BAD)/valid/mfe_channel_crossing_order.sv) \
	  > $(CROSSING_BAD)/valid/generate.log
	@$(call crossing_files,$(CROSSING_BASE_DESIGN_mfe_channel),$(CROSSING_BASE),$(CROSSING_DIR)/mfe_crossing_watch.sv \
	  $(CROSSING_BAD)/valid/mfe_channel_crossing_order.sv) > $(SIM_FILES)
	@echo "crossing-order: simulating the channel's reset run with the valid of read_data inverted"
	@( $(SIM_RUN) +test=reset +seed=2 ) > $(CROSSING_BAD)/valid/check.log 2>&1; \
	  $(call checks_expect_failure,crossing-order,$(CROSSING_BAD)/valid/check.log,crossing order: exception binding_reset: valid ~u_read_unpack.read_valid is not 0 at the clk_half edge after the change); \
	  grep -m 1 -o 'crossing order: exception [^(]*after the change' $(CROSSING_BAD)/valid/check.log
