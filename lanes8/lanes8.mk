# RELEASE 1.2: THE EIGHT-LANE DERIVATIVE
# Release 1.1's patched sources at LANES = 8 under the top module guymon_dcr_lanes8, laid out and
# signed off as a level of its own in build/lanes8. Every target of this Makefile can be made for
# the derivative as lanes8-TARGET, which runs it in a second make with the derivative's names.
LANES8_TOP     := guymon_dcr_lanes8
LANES8_BUILD   := $(BUILD)/lanes8
LANES8_SRC     := $(LANES8_BUILD)/src
LANES8_PATCHES := $(ECO_PATCHES) $(CROSSING_PATCHES) $(sort $(wildcard lanes8/*.patch))
LANES8_RTL     := $(patsubst %/guymon_dcr.sv,%/$(LANES8_TOP).sv,$(RTL:%=$(LANES8_SRC)/%)) $(LANES8_SRC)/rtl/dcr_metal_revision.sv $(LANES8_SRC)/rtl/dcr_release_sync.sv
LANES8_MODELS  := $(MODELS:%=$(LANES8_SRC)/%) $(LANES8_SRC)/tb/models/TIEHIx1_ASAP7_75t_L.sv $(LANES8_SRC)/tb/models/TIELOx1_ASAP7_75t_L.sv

.PHONY: lanes8-sources lanes8-picture lanes8-signoff

# SOURCES
# The copy of rtl/ and tb/ takes release 1.1's patches, the reset and crossing mends of release 1.4 and
# then the derivative's own, which renames the top, sets the lane count, gives the TAP its own part
# number and adds the tie cells of the revision field with their models.
$(LANES8_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(LANES8_PATCHES),$(LANES8_TOP))

$(LANES8_SRC)/patched: $(LANES8_SRC)/inputs.sha256
	@rm -rf $(LANES8_SRC)/rtl $(LANES8_SRC)/tb $@
	@cp -r rtl tb $(LANES8_SRC)/
	@for patch in $(LANES8_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(LANES8_SRC) < $$patch || exit 1; \
	done
	@touch $@

lanes8-sources: $(LANES8_SRC)/patched

# TARGETS OF THE DERIVATIVE
# The second make takes the derivative's top, lane count, build folder, sources and layout settings
# on its command line, so that every rule of the released level serves it unchanged. Synthesis keeps
# all eight tie cells of the revision field with their bit nets, because a metal change must find the
# open tie of each pair still in place.
LANES8_DONT_TOUCH_CELLS := u_metal_revision/g_bit*
LANES8_DONT_TOUCH_NETS  := revision[*]

LANES8_MAKE = $(MAKE) --no-print-directory TOP=$(LANES8_TOP) LANES=8 BUILD=$(LANES8_BUILD) \
  RTL='$(LANES8_RTL)' MODELS='$(LANES8_MODELS)' FLOW_CONFIG=flow/config_lanes8.mk \
  DONT_TOUCH_CELLS='$(LANES8_DONT_TOUCH_CELLS)' DONT_TOUCH_NETS='$(LANES8_DONT_TOUCH_NETS)' \
  BENCH_SOURCE=$(LANES8_SRC)/ SCAN_BENCH=$(LANES8_SRC)/tb/dcr_scan_tb.sv XCHECK_PATCH='$(LANES8_PATCHES)'

lanes8-%: lanes8-sources
	+$(LANES8_MAKE) $*

# LAYOUT PICTURE
# The routed derivative for its run record, committed with this rule as its generator.
lanes8-picture: lanes8-sources
	+$(LANES8_MAKE) readme-picture README_PICTURE=runs/images/$(LANES8_TOP)_final.png

# SIGN-OFF
# The released level's sign-off, power and drop per workload, own checks and view read-back, and the
# four-state reset check on the final netlist as well.
lanes8-signoff: lanes8-sources
	@status=0; \
	$(LANES8_MAKE) base-signoff || status=1; \
	$(LANES8_MAKE) xcheck CHECKS_DIR=$(LANES8_BUILD)/checks/netlist XCHECK_NETLIST=$(LANES8_BUILD)/flow/final/$(LANES8_TOP).v || status=1; \
	exit $$status
