# Crosstalk exposure and glitch estimate

XTALK_BUILD := $(BUILD)/xtalk
XTALK_BOUND ?= 0.25
XTALK_AGGRESSOR_PS ?= 10
XTALK_TIMEOUT ?= 600
XTALK_JUDGE_CASE := tests/cases/xtalk_judge
# Misses of the bars that stay open, each with its reason, as the pending list does for sign-off
XTALK_MISSES ?= runs/xtalk_misses.txt
# The refusals are shown on a channel's sign-off folder, the smaller of the two levels
XTALK_BAD_SIGNOFF ?= $(BUILD)/signoff/mfe_channel_$(GRADE)_si_eco4

xtalk_nets_run = timeout $(XTALK_TIMEOUT) python3 scripts/xtalk_nets.py $(1) --name $(2) --out $(3) \
  --bound $(XTALK_BOUND) --aggressor-ps $(XTALK_AGGRESSOR_PS)

# $(call xtalk_expect,CASE,LOG,PATTERN) after a run whose status is in $$status
xtalk_expect = if [ $$status -ne 1 ]; then echo "FAIL $(1): exit $$status where 1 was expected"; exit 1; fi; \
  grep -q -- "$(3)" $(2) || { echo "FAIL $(1): no line '$(3)' in $(2)"; exit 1; }; \
  echo "$(1): refused as expected: $$(grep -m1 '^FAIL' $(2))"

.PHONY: xtalk-nets xtalk-nets-bad xtalk-judge xtalk-judge-bad

# Measure one sign-off folder: SIGNOFF_DIR and NAME
xtalk-nets:
	@test -n "$(NAME)" || { echo "FAIL give NAME"; exit 1; }
	@test -d "$(SIGNOFF_DIR)" || { echo "FAIL sign-off folder $(SIGNOFF_DIR) is missing"; exit 1; }
	@mkdir -p $(XTALK_BUILD)/$(NAME)
	@set -o pipefail; start=$$(date +%s); \
	  $(call xtalk_nets_run,$(SIGNOFF_DIR),$(NAME),$(XTALK_BUILD)/$(NAME)) 2>&1 | tee $(XTALK_BUILD)/$(NAME)/xtalk_nets.log; \
	  status=$$?; echo "xtalk-nets $(NAME): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status


# See the measure refuse a missing SPEF, an unparsed SPEF line and a group without a net
xtalk-nets-bad:
	@test -s $(XTALK_BAD_SIGNOFF)/parasitics/SS.spef || { echo "FAIL $(XTALK_BAD_SIGNOFF)/parasitics/SS.spef is missing"; exit 1; }
	@rm -rf $(XTALK_BUILD)/bad && mkdir -p $(XTALK_BUILD)/bad
	@for case in missing unparsed nogroup; do \
	  mkdir -p $(XTALK_BUILD)/bad/$$case/parasitics; \
	  ln -s $(abspath $(XTALK_BAD_SIGNOFF))/layout $(abspath $(XTALK_BAD_SIGNOFF))/timing $(XTALK_BUILD)/bad/$$case/; \
	done
	@sed '1000a *BOGUS_SECTION 1' $(XTALK_BAD_SIGNOFF)/parasitics/SS.spef > $(XTALK_BUILD)/bad/unparsed/parasitics/SS.spef
	@sed -E 's/\bscan_mode\b/scan_mode_renamed/g' $(XTALK_BAD_SIGNOFF)/parasitics/SS.spef > $(XTALK_BUILD)/bad/nogroup/parasitics/SS.spef
	@for bad in missing:'^FAIL xtalk input: SPEF .*/SS.spef is missing' \
	    unparsed:'^FAIL xtalk input: unparsed line 1001 of the SPEF' \
	    nogroup:'^FAIL xtalk input: group scan_mode finds no net'; do \
	  case=$${bad%%:*}; expected=$${bad#*:}; \
	  echo "xtalk-nets on the $$case case"; \
	  $(call xtalk_nets_run,$(XTALK_BUILD)/bad/$$case,bad_$$case,$(XTALK_BUILD)/bad/$$case/out) \
	    > $(XTALK_BUILD)/bad/$$case.log 2>&1; status=$$?; \
	  $(call xtalk_expect,$$case,$(XTALK_BUILD)/bad/$$case.log,$$expected); \
	  test ! -e $(XTALK_BUILD)/bad/$$case/out/glitch_summary.json || { echo "FAIL $$case: a summary was written"; exit 1; }; \
	done
	@rm -f $(XTALK_BUILD)/bad/*/parasitics/SS.spef
	@echo "xtalk-nets-bad: every bad input was refused"

# Judge one release: NAME, with the glitch and delay summaries in build/xtalk/NAME
xtalk-judge:
	@test -n "$(NAME)" || { echo "FAIL give NAME"; exit 1; }
	@mkdir -p $(XTALK_BUILD)/$(NAME)
	@set -o pipefail; python3 scripts/xtalk_judge.py $(XTALK_BUILD)/$(NAME) --misses $(XTALK_MISSES) \
	  | tee $(XTALK_BUILD)/$(NAME)/xtalk_judge.log

# See the judge pass a good pair of summaries and fail each altered copy
xtalk-judge-bad:
	@rm -rf $(XTALK_BUILD)/judge_bad && mkdir -p $(XTALK_BUILD)/judge_bad
	@echo "xtalk-judge on the good summaries"
	@python3 scripts/xtalk_judge.py $(XTALK_JUDGE_CASE) > $(XTALK_BUILD)/judge_bad/good.log 2>&1 \
	  || { cat $(XTALK_BUILD)/judge_bad/good.log; echo "FAIL the good summaries were not passed"; exit 1; }
	@grep -q '^XTALK PASS$$' $(XTALK_BUILD)/judge_bad/good.log || { echo "FAIL no XTALK PASS on the good summaries"; exit 1; }
	@for case in row negative ends over missing nan; do \
	  mkdir -p $(XTALK_BUILD)/judge_bad/$$case && cp $(XTALK_JUDGE_CASE)/*.json $(XTALK_BUILD)/judge_bad/$$case/; \
	done
	@cd $(XTALK_BUILD)/judge_bad && python3 -c 'import json; \
	  edit = lambda path, change: (lambda data: (change(data), json.dump(data, open(path, "w"))))(json.load(open(path))); \
	  edit("row/delay_summary.json", lambda d: d["rows"].pop(3)); \
	  edit("negative/delay_summary.json", lambda d: d["rows"][7].update(worst_slack_less_loss_ns=-0.004, \
	    below_zero=[dict(endpoint="u_reset_align.warn$$_DFF_P_/D", slack_less_loss_ns=-0.004)])); \
	  edit("ends/delay_summary.json", lambda d: d["rows"][7].update(worst_slack_less_loss_ns=-0.004)); \
	  edit("over/glitch_summary.json", lambda d: (d["groups"]["reset"].update(worst=0.31, over=1), d["over"].append("net100"))); \
	  edit("nan/glitch_summary.json", lambda d: d["groups"]["align"].update(worst=float("nan")))'
	@rm $(XTALK_BUILD)/judge_bad/missing/delay_summary.json
	@echo "xtalk-judge on the over case with its miss listed"
	@name=$$(python3 -c 'import json; print(json.load(open("$(XTALK_JUDGE_CASE)/glitch_summary.json"))["name"])'); \
	  echo "$$name glitch:reset a listed miss" > $(XTALK_BUILD)/judge_bad/listed.txt; \
	  python3 scripts/xtalk_judge.py $(XTALK_BUILD)/judge_bad/over --misses $(XTALK_BUILD)/judge_bad/listed.txt \
	    > $(XTALK_BUILD)/judge_bad/listed.log 2>&1 || { cat $(XTALK_BUILD)/judge_bad/listed.log; echo "FAIL the listed miss was not held open"; exit 1; }; \
	  grep -q '^XTALK OPEN (1 listed misses)$$' $(XTALK_BUILD)/judge_bad/listed.log || { echo "FAIL no XTALK OPEN on the listed miss"; exit 1; }; \
	  echo "listed: held open as expected"; \
	  echo "xtalk-judge on the negative case with its end listed above its floor and below it"; \
	  echo "$$name delay:shift/SS/hold@u_reset_align.warn\$$_DFF_P_/D>=-0.005 a listed miss" > $(XTALK_BUILD)/judge_bad/floor_held.txt; \
	  python3 scripts/xtalk_judge.py $(XTALK_BUILD)/judge_bad/negative --misses $(XTALK_BUILD)/judge_bad/floor_held.txt \
	    > $(XTALK_BUILD)/judge_bad/floor_held.log 2>&1 || { cat $(XTALK_BUILD)/judge_bad/floor_held.log; echo "FAIL the listed end was not held open"; exit 1; }; \
	  grep -q '^XTALK OPEN (1 listed misses)$$' $(XTALK_BUILD)/judge_bad/floor_held.log || { echo "FAIL no XTALK OPEN on the listed end"; exit 1; }; \
	  echo "$$name delay:shift/SS/hold@u_reset_align.warn\$$_DFF_P_/D>=-0.003 a listed miss" > $(XTALK_BUILD)/judge_bad/floor.txt; \
	  python3 scripts/xtalk_judge.py $(XTALK_BUILD)/judge_bad/negative --misses $(XTALK_BUILD)/judge_bad/floor.txt \
	    > $(XTALK_BUILD)/judge_bad/floor.log 2>&1; status=$$?; \
	  $(call xtalk_expect,floor,$(XTALK_BUILD)/judge_bad/floor.log,^FAIL delay row shift/SS/hold: .* below its listed floor of -0.0030 ns); \
	  echo "xtalk-judge on the good summaries with a stale miss listed"; \
	  python3 scripts/xtalk_judge.py $(XTALK_JUDGE_CASE) --misses $(XTALK_BUILD)/judge_bad/listed.txt \
	    > $(XTALK_BUILD)/judge_bad/stale.log 2>&1; status=$$?; \
	  $(call xtalk_expect,stale,$(XTALK_BUILD)/judge_bad/stale.log,^FAIL listed miss glitch:reset of .* no longer occurs)
	@for bad in row:'^FAIL delay row func/TT/hold is missing' \
	    negative:'^FAIL delay row shift/SS/hold: slack less crosstalk loss is -0.0040 ns' \
	    ends:'^FAIL delay row shift/SS/hold: the worst slack less loss -0.0040 ns is not among its ends below 0' \
	    over:'^FAIL glitch group reset: 1 nets over the bound' \
	    missing:'^FAIL .*/delay_summary.json is missing' \
	    nan:'^FAIL glitch group align worst is nan, not a finite number'; do \
	  case=$${bad%%:*}; expected=$${bad#*:}; \
	  echo "xtalk-judge on the $$case case"; \
	  python3 scripts/xtalk_judge.py $(XTALK_BUILD)/judge_bad/$$case > $(XTALK_BUILD)/judge_bad/$$case.log 2>&1; status=$$?; \
	  $(call xtalk_expect,$$case,$(XTALK_BUILD)/judge_bad/$$case.log,$$expected); \
	  grep -q '^XTALK PASS' $(XTALK_BUILD)/judge_bad/$$case.log && { echo "FAIL $$case: XTALK PASS was printed"; exit 1; }; \
	done; echo "xtalk-judge-bad: the good summaries pass and every altered copy fails"
