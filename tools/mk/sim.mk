# Simulator command line

SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(addprefix -v $(SIM_CELL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_RUN = $(SIM_TOOL) sim $(SIM_CELLS) -nospecify -f $(SIM_FILES) --top mfe_tb --seed $(SIM_SEED) \
  --threads $(THREADS) +period_ns=0.8333
