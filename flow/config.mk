FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_SCRIPTS)/..)

# DESIGN
export DESIGN_NAME     = guymon_dcr
export DESIGN_NICKNAME = guymon_dcr
export PLATFORM        = asap7
export DESIGN_SDC      = $(PROJECT_DIR)/constraints/guymon_dcr_func.sdc
export SDC_FILE        = $(DESIGN_SDC)

# LIBRARIES
# Timing is judged at SS and FF. The SRAMs have one typical view, which both corners read.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_NAMES     = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CELL CHOICE
# The platform sets this list with a plain assignment, so it is overridden here. Registers and clock
# gates stay LVT, DFFHQx4 has no scan twin, and scan flops may be sized among the LVT ones.
# The platform bars every weak cell (*xp*). The HB delay cells are left free here, because the
# input ports' hold at a minimum delay of 0 then costs one delay cell a bit, not a string of buffers.
# The patterns name the first letters of the other weak cells of the library.
WEAK_CELLS = $(foreach initial,A I M N O X,$(initial)*xp*_ASAP7*) HAxp5_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS) DFFHQx4* \
  $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# SCAN
# The TAP's own flops stay out of the chains. One chain holds the hclk flops and the rest the clk flops.
export SCAN_CHAINS = 16
export SCAN_CLOCKS = clk hclk

# FLOORPLAN
# The outline is frozen at the floorplan of the RTL freeze, so that a netlist change moves the
# utilisation and never the die.
export DIE_AREA              = 0 0 222.912 139.32
export CORE_AREA             = 2.16 2.16 220.752 137.16
export FLOORPLAN_UTILIZATION = 0.63
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 2.16
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# One site of padding on each side of every cell spreads the logic where the horizontal layers crowd
# at the die centre. The density target leaves room for that padding. The routability mode inflates
# cells in the near-match array until the placer's RC metric is under 0.8, where 0.9 left the
# global router 31 edges over reduced capacity there and 0.7 left 22.
export PLACE_DENSITY                      = 0.68
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL              = $(FLOW_SCRIPTS)/scan_stitch.tcl
export GLOBAL_PLACEMENT_ARGS              = -routability_target_rc_metric 0.8

# CLOCK TREE
# A BUFx12 root at the die centre with BUFx4 to BUFx12 below it. Skew is held to the 30 ps that a
# port register may stray from the mean arrival. The project's hook repairs timing after the tree,
# with 10 ps of hold kept in hand for the difference between the flow's extraction and sign-off's.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF           = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW           = 30
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/layer_rc.tcl

# HAND-OFF VIEWS
# The views are written at TT as well, where the SRAMs again take their one typical view.
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
