# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
README_PICTURE := doc/images/mfe_top.png

.PHONY: handoff handoff-channel handoff-top picture

handoff: handoff-channel handoff-top

# Copy the channel's views, netlist, parasitics and constraints
handoff-channel: $(HANDOFF_VIEWS) $(CHANNEL_HANDOFF)/mfe_channel.gds $(FLOW_BUILD)/mfe_channel/9_final.odb
	@mkdir -p $(HANDOFF)/mfe_channel
	cp $(HANDOFF_VIEWS) $(CHANNEL_HANDOFF)/mfe_channel.gds $(CHANNEL_HANDOFF)/mfe_channel.v $(HANDOFF)/mfe_channel/
	cp $(FLOW_BUILD)/mfe_channel/9_final.spef $(HANDOFF)/mfe_channel/mfe_channel.spef
	cp constraints/mfe_channel.func.sdc constraints/mfe_channel.shift.sdc flow/mfe_channel/pin_order.txt $(HANDOFF)/mfe_channel/
	@ls $(HANDOFF)/mfe_channel

# Write the top's abstract and timing views, one corner a session, and copy the rest
handoff-top: $(FLOW_BUILD)/mfe_top/mfe_top.gds $(FLOW_BUILD)/mfe_top/9_final.odb flow/common/abstract.tcl
	@mkdir -p $(HANDOFF)/mfe_top
	@for corner in slow typical fast; do \
	  $(mfe_top_route_env) FLOW_HANDOFF=$(HANDOFF)/mfe_top FLOW_CORNERS=$$corner \
	    $(call pnr_run,flow/common/abstract.tcl,$(HANDOFF)/mfe_top/$$corner.log); \
	  grep '^saved' $(HANDOFF)/mfe_top/$$corner.log; \
	done
	cp $(FLOW_BUILD)/mfe_top/mfe_top.gds $(HANDOFF)/mfe_top/mfe_top.gds
	cp $(FLOW_BUILD)/mfe_top/9_final.v $(HANDOFF)/mfe_top/mfe_top.v
	cp $(FLOW_BUILD)/mfe_top/9_final.spef $(HANDOFF)/mfe_top/mfe_top.spef
	cp constraints/mfe_top.func.sdc constraints/mfe_top.shift.sdc flow/mfe_top/pin_order.txt $(HANDOFF)/mfe_top/
	@ls $(HANDOFF)/mfe_top

# Draw the small picture of the routed top for the README
picture: $(FLOW_BUILD)/mfe_top/9_final.odb flow/common/route_picture.tcl
	@mkdir -p $(dir $(README_PICTURE))
	QT_QPA_PLATFORM=offscreen $(mfe_top_route_env) FLOW_PICTURE=$(abspath $(README_PICTURE)) FLOW_PICTURE_WIDTH=1000 \
	  $(OPENROAD) -exit flow/common/route_picture.tcl > $(FLOW_BUILD)/mfe_top/readme_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/mfe_top/readme_picture.log; exit 1; }
	@echo "picture $(README_PICTURE)"
