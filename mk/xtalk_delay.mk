# Crosstalk delay loss at the router's sign-off aim

XTALK_DELAY_BUILD := $(BUILD)/xtalk
XTALK_DELAY_THREADS ?= 1
XTALK_DELAY_TIMEOUT ?= 1800
XTALK_DELAY_TRACE ?= 10
XTALK_DELAY_HOOKS ?= tools/pnr_hooks.tcl
XTALK_DELAY_MODES := func shift
XTALK_DELAY_CORNERS := SS TT FF
# The refusals are shown on a channel's sign-off folder, the smaller of the two levels
XTALK_DELAY_BAD_SIGNOFF ?= $(BUILD)/signoff/mfe_channel_$(GRADE)_si_eco4
XTALK_DELAY_BAD := $(XTALK_DELAY_BUILD)/delay_bad

# One session: $(call xtalk_delay_session,SIGNOFF_DIR,MODE,CORNER,OUT,SCAN,HOOKS)
xtalk_delay_session = XTALK_SIGNOFF_DIR=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) XTALK_OUT=$(4) XTALK_SCAN=$(5) \
  XTALK_TRACE=$(XTALK_DELAY_TRACE) XTALK_THREADS=$(XTALK_DELAY_THREADS) FLOW_TOOL_HOOKS=$(6) \
  timeout $(XTALK_DELAY_TIMEOUT) $(PNR_TOOL) -exit scripts/xtalk_delay.tcl

.PHONY: xtalk-delay xtalk-delay-bad

# Measure one sign-off folder: SIGNOFF_DIR and NAME
# The six sessions and the scan_en session run side by side, one thread each.
xtalk-delay:
	@test -n "$(NAME)" || { echo "FAIL give NAME"; exit 1; }
	@test -d "$(SIGNOFF_DIR)" || { echo "FAIL sign-off folder $(SIGNOFF_DIR) is missing"; exit 1; }
	@rm -rf $(XTALK_DELAY_BUILD)/$(NAME)/logs $(XTALK_DELAY_BUILD)/$(NAME)/delay_summary.* \
	  $(XTALK_DELAY_BUILD)/$(NAME)/*_*.tsv $(XTALK_DELAY_BUILD)/$(NAME)/scan_en.*
	@mkdir -p $(XTALK_DELAY_BUILD)/$(NAME)/logs
	@start=$$(date +%s); out=$(XTALK_DELAY_BUILD)/$(NAME); pids=""; \
	for mode in $(XTALK_DELAY_MODES); do for corner in $(XTALK_DELAY_CORNERS); do \
	  echo "xtalk-delay $(NAME): starting $$mode/$$corner"; \
	  $(call xtalk_delay_session,$(SIGNOFF_DIR),$$mode,$$corner,$$out,0,$(XTALK_DELAY_HOOKS)) \
	    > $$out/logs/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	echo "xtalk-delay $(NAME): starting the scan_en session"; \
	$(call xtalk_delay_session,$(SIGNOFF_DIR),shift,SS,$$out,1,$(XTALK_DELAY_HOOKS)) > $$out/logs/scan_en.log 2>&1 & \
	pids="$$pids $$!"; status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -hE '^xtalk-delay .*(ends change|reaches)' $$out/logs/*.log; \
	if [ $$status -ne 0 ]; then \
	  grep -hE '^(FAIL|Error)' $$out/logs/*.log; \
	  echo "FAIL xtalk-delay $(NAME): a session failed or timed out, see $$out/logs"; exit 1; \
	fi; \
	python3 scripts/xtalk_delay_summary.py $$out --signoff $(SIGNOFF_DIR) --name $(NAME) || exit 1; \
	echo "xtalk-delay $(NAME): done in $$(( $$(date +%s) - start )) s"


# See the measure refuse a missing SPEF, a missing sign-off slack file and an aim that changes nothing
xtalk-delay-bad:
	@test -s $(XTALK_DELAY_BAD_SIGNOFF)/parasitics/SS.spef \
	  || { echo "FAIL $(XTALK_DELAY_BAD_SIGNOFF)/parasitics/SS.spef is missing"; exit 1; }
	@rm -rf $(XTALK_DELAY_BAD) && mkdir -p $(XTALK_DELAY_BAD)/nospef/parasitics $(XTALK_DELAY_BAD)/noslacks/timing/func/TT
	@signoff=$(abspath $(XTALK_DELAY_BAD_SIGNOFF)); \
	ln -s $$signoff/layout $$signoff/timing $(XTALK_DELAY_BAD)/nospef/; \
	ln -s $$signoff/layout $$signoff/parasitics $(XTALK_DELAY_BAD)/noslacks/; \
	ln -s $$signoff/timing/func/TT/sta.tcl $$signoff/timing/func/TT/effective.sdc $(XTALK_DELAY_BAD)/noslacks/timing/func/TT/
	@{ cat $(XTALK_DELAY_HOOKS); echo; echo '# Keep the crosstalk terms off whatever is asked'; \
	  echo 'rename coupling_aim intact_coupling_aim'; \
	  echo 'proc coupling_aim {crosstalk} { intact_coupling_aim 0 }'; } > $(XTALK_DELAY_BAD)/inert_hooks.tcl
	@for bad in nospef:$(XTALK_DELAY_BAD)/nospef:func:SS:$(XTALK_DELAY_HOOKS):'^FAIL xtalk-delay func/SS: SPEF .*/SS.spef is missing' \
	    noslacks:$(XTALK_DELAY_BAD)/noslacks:func:TT:$(XTALK_DELAY_HOOKS):'^FAIL xtalk-delay func/TT: sign-off slacks .*/sta.tsv are missing' \
	    inert:$(XTALK_DELAY_BAD_SIGNOFF):func:SS:$(XTALK_DELAY_BAD)/inert_hooks.tcl:'^FAIL xtalk-delay func/SS: the crosstalk terms change no slack'; do \
	  IFS=: read -r case signoff mode corner hooks expected <<< "$$bad"; \
	  echo "xtalk-delay on the $$case case"; \
	  mkdir -p $(XTALK_DELAY_BAD)/$$case.out; \
	  $(call xtalk_delay_session,$$signoff,$$mode,$$corner,$(XTALK_DELAY_BAD)/$$case.out,0,$$hooks) \
	    > $(XTALK_DELAY_BAD)/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL $$case: exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q -- "$$expected" $(XTALK_DELAY_BAD)/$$case.log \
	    || { echo "FAIL $$case: no line '$$expected' in $(XTALK_DELAY_BAD)/$$case.log"; exit 1; }; \
	  test ! -e $(XTALK_DELAY_BAD)/$$case.out/$${mode}_$$corner.tsv || { echo "FAIL $$case: slacks were written"; exit 1; }; \
	  echo "$$case: refused as expected: $$(grep -m1 '^FAIL' $(XTALK_DELAY_BAD)/$$case.log)"; \
	done
	@echo "xtalk-delay on a folder without the func/SS results"
	@python3 scripts/xtalk_delay_summary.py $(XTALK_DELAY_BAD)/nospef.out --signoff $(XTALK_DELAY_BAD_SIGNOFF) --name bad \
	  > $(XTALK_DELAY_BAD)/summary.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL summary: exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q '^FAIL xtalk-delay summary: func/SS has no session result' $(XTALK_DELAY_BAD)/summary.log \
	    || { echo "FAIL summary: no refusal of the missing mode and corner"; exit 1; }; \
	  test ! -e $(XTALK_DELAY_BAD)/nospef.out/delay_summary.json || { echo "FAIL summary: a summary was written"; exit 1; }; \
	  echo "summary: refused as expected: $$(grep -m1 '^FAIL' $(XTALK_DELAY_BAD)/summary.log)"
	@echo "xtalk-delay-bad: every bad input was refused"
