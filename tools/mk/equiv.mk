# Equivalence rules

EQUIV_BUILD ?= $(BUILD)/equiv
SYNTH_BUILD ?= $(BUILD)/synth
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_lib_list := $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# Prove the channel netlist against its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved build folder with the inputs one folder below.
.PHONY: equiv-channel
equiv-channel: $(SYNTH_BUILD)/mfe_channel/synth.v
	@echo "== equivalence of mfe_channel"
	@set -e; \
	mkdir -p $(EQUIV_BUILD)/mfe_channel; \
	dir=$$(realpath $(EQUIV_BUILD)/mfe_channel); \
	rm -rf "$$dir/inputs" "$$dir/report.json"; \
	mkdir -p "$$dir/inputs"; \
	echo "writing the reference"; \
	$(SYNTH_TOOL) ref --top mfe_channel $(addprefix --lib ,$(EQUIV_LIBS)) -o "$$dir/inputs/reference.v" \
	  --findings "$$dir/findings.txt" $(SYNTH_SOURCES) > "$$dir/reference.log" 2>&1 \
	  || { tail -20 "$$dir/reference.log"; exit 1; }; \
	cp $(SYNTH_BUILD)/mfe_channel/synth.v "$$dir/inputs/synth.v"; \
	cp -r $(SYNTH_BUILD)/mfe_channel/stages "$$dir/inputs/stages"; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/synth.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'mfe_channel'"; \
	  echo "verilog_design2_top: 'mfe_channel'"; \
	  echo "liberty_files: [$(equiv_lib_list)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_fold']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	} > "$$dir/job.yaml"; \
	echo "proving the netlist in $$dir"; \
	status=0; (cd "$$dir" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1) || status=$$?; \
	tail -3 "$$dir/equiv.log"; \
	if [ $$status -ne 0 ]; then echo "equivalence of mfe_channel: FAILED (exit $$status)"; exit 1; fi; \
	echo "equivalence of mfe_channel: proved"
