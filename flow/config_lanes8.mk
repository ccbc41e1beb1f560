include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export DESIGN_NAME     = guymon_dcr_lanes8
export DESIGN_NICKNAME = guymon_dcr_lanes8
export DESIGN_SDC      = $(PROJECT_DIR)/constraints/guymon_dcr_lanes8_func.sdc
export SDC_FILE        = $(DESIGN_SDC)

# FLOORPLAN
# The eight-lane outline, sized at 63% from the derivative's first synthesis with its scan flops and
# macros, at 1.6:1 with the height a whole number of 2.16 um macro rows.
export DIE_AREA  = 0 0 248.832 155.52
export CORE_AREA = 2.16 2.16 246.672 153.36

# The last bump row lies about 37 um below the core's top edge, so stage 1 of the through bus sits on
# that row rather than under its north pins.
export THRU_STAGE1_ON_BUMP_ROW = 1

# The position tables stand in one row along the north edge, and the reorder buffer's macros beside it.
export TABLES_ON_NORTH_ROW = 1

# Every horizontal wire through the near-match array crosses the M2-to-M5 supply stacks under each M5
# strap, and where a VDD and VSS pair put the stacks of both nets into one gcell column, the global
# router found the crossing one track short. The straps of the two nets are interleaved instead.
export M5_STRAPS_INTERLEAVED = 1

# PLACEMENT
# Placement takes the released level's settings. Clusters of spare cells for metal-only changes are
# added once the chains are stitched, one every 20 um, so that every cell lies within 15 um of one
# and a change is wired short. Detailed placement legalises them with the logic, and its hook then
# fixes the spares and the revision ties, which no later step may move.
export SPARE_LATTICE_PITCH   = 20
export SPARE_REACH           = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_fix.tcl

# CLOCK TREE
# The stage-1 band lies 37 um below the thru_in pins and gets its gated clock about 65 ps before the
# mean arrival that the port budget counts from, so its input paths need stronger port buffers than
# the released level's. Repair after the tree and in the route round keeps 20 ps of setup in hand.
export SETUP_SLACK_MARGIN = 20

# GLOBAL ROUTE
# Global routing takes the released level's settings.

# DETAILED ROUTE
# The test-mode tree that reaches 2,006 clock gates, and hold buffers of the route round, broke the
# 0.32 ns slew limit at SS on the extracted wires (33 pins), so the route round repairs slew too.
export ROUTE_ECO_REPAIR_DESIGN = 1
