# Place-and-route command lines

# Hooks that the layout scripts source, and that the stages count among their inputs
PNR_HOOKS := tools/pnr_hooks.tcl

# Run a layout script in batch mode: $(call pnr_run,SCRIPT,LOG)
pnr_run = FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Run a layout script with its output on the terminal: $(call pnr_script,SCRIPT)
pnr_script = FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit $(1)
