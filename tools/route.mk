# Command lines of the clock tree, routing and finishing stages, and of the GDS stream. Included after flow.mk,
# whose layout_command and timed they reuse.

# The tree builder's own options: the bound on skew and the slew aimed at on register clock pins, in ps.
CTS_ARGS ?= -max_skew 30 -max_slew 45

cts_command = CTS_ARGS="$(CTS_ARGS)" $(call layout_command,cts)
route_command = $(call layout_command,route)
repair_command = SIGNOFF_SPEF="$(SIGNOFF_SPEF)" $(call layout_command,repair)
finish_command = $(call layout_command,finish)

# the GDS is streamed by KLayout from the routed DEF
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds_command = $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/final.def --top ffa_engine \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
  --allow-empty 'fakeram_256x64' --out $(BUILD_DIR)/ffa_engine.gds > $(BUILD_DIR)/logs/gds.log 2>&1
stream_gds = $(call timed,gds,gds_command)
