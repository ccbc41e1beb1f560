include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config_lanes8.mk

# FLOORPLAN
# A 48 x 30 um die with one small macro, one spare cluster and a chain of two flops.
export DIE_AREA              = 0 0 48 30
export CORE_AREA             = 2.16 2.16 45.36 27.81
export FLOORPLAN_UTILIZATION = 0.08

# SCAN
export SCAN_CHAINS = 1
export SCAN_CLOCKS = clk

# PLACEMENT
SPARE_LATTICE_PITCH ?= 20
SPARE_REACH         ?= 15
