# Check command lines

# Write a level's netlist from a layout database: $(call checks_netlist,DATABASE,VERILOG,LOG)
checks_netlist = CHECK_DB=$(1) CHECK_VERILOG=$(2) $(PNR_TOOL) -exit scripts/write_netlist.tcl > $(3) 2>&1 \
  || { tail -20 $(3); echo "netlist of $(1) not written"; exit 1; }

# Run a testbench in four states with zero-delay cells: $(call checks_simulate,FILE_LIST,TOP,LOG)
# The exit status is left to the caller, which also reads the PASS line.
checks_simulate = timeout $(CHECKS_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(CHECKS_THREADS) > $(3) 2>&1
