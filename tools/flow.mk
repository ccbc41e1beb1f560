# LAYOUT (laypnr under the ORFS scripts)
# The stock flow runs with laypnr in place of openroad, starting from the synthesis netlist. Its own
# synthesis targets are marked as made (-o), so that make never redoes synthesis.
LAYOUT_EXE     := /usr/local/bin/laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_EXE) -version 2>/dev/null)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_RESULTS)/1_2_yosys.v) \
  -o $(abspath $(FLOW_RESULTS)/1_2_yosys.v) -o $(abspath $(FLOW_RESULTS)/1_2_yosys.sdc) \
  'CTS_ARGS=$(LAYOUT_CTS_ARGS)'

# Runs one of the project's scripts in the layout tool with the flow's settings: $1 script, $2 log name.
flow_script = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath $1) RUN_LOG_NAME_STEM=$2

layout-tool-check:
	@test -n "$(LAYOUT_VERSION)" || { echo "laypnr is not installed"; exit 1; }

# CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and builds the latencies
# that the hook sets on register clock pins only with -latency_as_skew. The list replaces the
# stock one, so the flow's own tree settings are repeated as options. The doubled dollars leave the
# values to the flow's make, which reads them from flow/config.mk.
LAYOUT_CTS_ARGS = -buf_list {$$(CTS_BUF_LIST)} -root_buf $$(CTS_ROOT_BUF) -max_skew $$(CTS_MAX_SKEW) -latency_as_skew

# TIMING MODELS
# Settings that flow/views.tcl sources before it writes each corner's Liberty model.
LAYOUT_VIEWS_TCL := tools/views_model.tcl
