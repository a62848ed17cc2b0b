# Simulator command line

SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(addprefix -v $(SIM_CELL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_TOP ?= mfe_tb
SIM_RUN = $(SIM_TOOL) sim $(SIM_CELLS) -nospecify -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
  --threads $(THREADS) $(SIM_OPTIONS) +period_ns=0.8333
# Start from all ones, the state that no reset test reaches otherwise
SIM_ALL_ONES = --two-state=1 --two-state-module $(1)
# Start from all zeros
SIM_ALL_ZEROS = --x-initial 0
