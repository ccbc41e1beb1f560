# RELEASE 1.4 OF THE FIVE-LANE BLOCK
# Release 1.1's function with the reset and crossing mends of crossing/, laid out afresh in release 1.0's
# outline and floorplan as guymon_dcr, in build/lanes5. Every target of this Makefile can be made for it
# as lanes5-TARGET, which runs it in a second make with its own sources, build folder and sign-off
# configuration. The eight-lane derivative takes the same patches (lanes8/lanes8.mk).
CROSSING_PATCHES := $(sort $(wildcard crossing/*.patch))
LANES5_BUILD     := $(BUILD)/lanes5
LANES5_SRC       := $(LANES5_BUILD)/src
LANES5_PATCHES   := $(ECO_PATCHES) $(CROSSING_PATCHES)
LANES5_RTL       := $(RTL:%=$(LANES5_SRC)/%) $(LANES5_SRC)/rtl/dcr_release_sync.sv
LANES5_MODELS    := $(MODELS:%=$(LANES5_SRC)/%)
LANES5_CONFIG    := signoff/guymon_dcr_lanes5.toml

.PHONY: lanes5-sources lanes5-picture lanes5-signoff

# SOURCES
$(LANES5_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(LANES5_PATCHES),lanes5)

$(LANES5_SRC)/patched: $(LANES5_SRC)/inputs.sha256
	@rm -rf $(LANES5_SRC)/rtl $(LANES5_SRC)/tb $@
	@cp -r rtl tb $(LANES5_SRC)/
	@for patch in $(LANES5_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(LANES5_SRC) < $$patch || exit 1; \
	done
	@touch $@

lanes5-sources: $(LANES5_SRC)/patched

# TARGETS
LANES5_MAKE = $(MAKE) --no-print-directory LANES=5 BUILD=$(LANES5_BUILD) RTL='$(LANES5_RTL)' MODELS='$(LANES5_MODELS)' \
  SIGNOFF_CONFIG=$(LANES5_CONFIG) BENCH_SOURCE=$(LANES5_SRC)/ SCAN_BENCH=$(LANES5_SRC)/tb/dcr_scan_tb.sv \
  XCHECK_PATCH='$(LANES5_PATCHES)'

lanes5-%: lanes5-sources
	+$(LANES5_MAKE) $*

# LAYOUT PICTURE
lanes5-picture: lanes5-sources
	+$(LANES5_MAKE) readme-picture README_PICTURE=doc/images/guymon_dcr_final.png

# SIGN-OFF
# The whole sign-off, power and drop per workload, own checks and view read-back, and the four-state
# reset check on the final netlist as well.
lanes5-signoff: lanes5-sources
	@status=0; \
	$(LANES5_MAKE) base-signoff || status=1; \
	$(LANES5_MAKE) xcheck CHECKS_DIR=$(LANES5_BUILD)/checks/netlist XCHECK_NETLIST=$(LANES5_BUILD)/flow/final/guymon_dcr.v || status=1; \
	exit $$status
