# INDEX-OFF ECO (RELEASE 1.1)
# Release 1.0's rtl/ and tb/ stay as they are. The patches in eco/index_off/ are applied to a copy,
# which the ECO's synthesis, bench and sign-off read.
ECO_NAME     := index_off
ECO_DIR      := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
ECO_RTL      := $(RTL:%=$(ECO_SRC)/%)
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).v
ECO_CONFIG   := signoff/$(TOP)_$(ECO_NAME).toml

.PHONY: eco-sources eco-synth eco-bench

# SOURCES
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_NAME))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/patched

# SYNTHESIS
# The same script and settings as release 1.0's synthesis.
$(eval $(call synth_rules,$(ECO_SYNTH),$(ECO_RTL),$(ECO_SRC)/patched))

eco-synth: $(ECO_NETLIST)

# BENCH
# The bench group that CI runs on the patched design; coverage and mutants run in the whole sign-off.
eco-bench: eco-sources macro-views
	signoff run $(ECO_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_$(ECO_NAME).bench

# COMPARE
# The patch is found between the two syntheses and bound to the netlist of release 1.0's final
# database. Release 1.0's results are only read here, so they are hashed rather than made.
ECO_THREADS   := 8
ECO_START     := $(FINAL_DIR)/$(TOP)
ECO_WORK      := $(ECO_DIR)/work
ECO_PATCH     := $(ECO_WORK)/patch.tcl
ECO_FLOW_DIR  := $(ECO_DIR)/flow
ECO_RESULTS   := $(ECO_FLOW_DIR)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_FINAL     := $(ECO_DIR)/final
ECO_PICTURE   := $(ECO_DIR)/pictures/eco_cells.png

.PHONY: eco-compare eco-compare-check eco-layout

$(ECO_WORK)/compare.sha256: FORCE
	@test -s $(ECO_START).v -a -s $(SYNTH_NETLIST) || { echo "eco: release 1.0 is not built in $(FINAL_DIR); run make final first"; exit 1; }
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_START).v scripts/eco_compare.py $(LIBS),$(ECO_NAME))

$(ECO_PATCH): $(ECO_NETLIST) $(ECO_WORK)/compare.sha256
	$(PYTHON) scripts/eco_compare.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --target $(ECO_START).v \
	  --liberty $(LIBS) --patch $@.new --report $(ECO_WORK)/compare_report.txt
	@mv $@.new $@

eco-compare: $(ECO_PATCH)

# The compare is run on a small pair that must give a patch, and on a netlist with a register
# renamed, which must stop it.
ECO_CASES := tests/cases/eco_compare

eco-compare-check:
	@mkdir -p $(ECO_WORK)/check
	$(PYTHON) scripts/eco_compare.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_new.v --liberty $(LIBS) \
	  --patch $(ECO_WORK)/check/good.tcl --report $(ECO_WORK)/check/good.txt
	@rm -f $(ECO_WORK)/check/bad.tcl
	@if $(PYTHON) scripts/eco_compare.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_renamed_register.v --liberty $(LIBS) \
	  --patch $(ECO_WORK)/check/bad.tcl --report $(ECO_WORK)/check/bad.txt; then \
	  echo "eco-compare-check: the renamed register was not caught"; exit 1; fi
	@test ! -e $(ECO_WORK)/check/bad.tcl || { echo "eco-compare-check: a patch was written for the bad input"; exit 1; }
	@echo "eco-compare-check: the good pair gave a patch and the renamed register stopped the compare"

# LAYOUT
# The ECO runs on a copy of release 1.0's final database in a flow folder of its own, under the
# variant index_off, and the stock finish then writes the final views from its 6_1_fill.odb. The
# runs take a pinned thread count, so that results repeat.
ECO_LAYOUT_TARGETS := $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/timing.txt $(ECO_FINAL)/eco_report.txt $(ECO_PICTURE)
$(ECO_LAYOUT_TARGETS): FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_LAYOUT_TARGETS): THREADS := $(ECO_THREADS)
$(ECO_LAYOUT_TARGETS): export FLOW_VARIANT := $(ECO_NAME)

$(ECO_WORK)/layout.sha256: FORCE
	$(call content_stamp,$(ECO_START).odb $(FLOW_RESULTS)/6_final.sdc flow/eco_index_off.tcl flow/scan_common.tcl \
	  flow/config.mk tools/flow.mk,$(LAYOUT_VERSION) $(ECO_THREADS) $(ECO_NAME))

# The layout follows the content of the patch, so a compare that finds the same patch redoes nothing.
$(ECO_WORK)/patch.sha256: $(ECO_PATCH) FORCE
	$(call content_stamp,$(ECO_PATCH),$(ECO_NAME))

$(ECO_FINAL)/$(TOP).gds: $(ECO_WORK)/patch.sha256 $(ECO_WORK)/layout.sha256 | layout-tool-check
	@mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_START).odb $(ECO_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_DIR=$(abspath $(ECO_WORK)) ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc \
	  ECO_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb) \
	  $(call flow_script,flow/eco_index_off.tcl,eco_$(ECO_NAME)) > $(ECO_WORK)/eco.log 2>&1 || { tail -n 30 $(ECO_WORK)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_WORK)/eco.log
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $(ECO_RESULTS)/6_final.odb $(@D)/$(TOP).odb
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/$(TOP).spef

# MODE CHECKS AND REPORT
$(ECO_FINAL)/timing.txt: $(ECO_FINAL)/$(TOP).gds flow/route_check.tcl
	$(call mode_checks,$(ECO_FINAL),6_final.odb,$(ECO_FINAL)/$(TOP).spef,$(ECO_WORK)/router_violations.rpt,$(ECO_FINAL)/$(TOP))
	cat $(addprefix $(ECO_FINAL)/checks_,$(MODES:=.txt)) > $@
	@cat $@

$(ECO_FINAL)/eco_report.txt: $(ECO_FINAL)/timing.txt
	@{ echo "ECO $(ECO_NAME) on $(ECO_START).odb"; \
	   sed -n 's/^\(compare points\|changed by kind\|new registers\|new gates against the target\): \(.\+\)/compare: \1: \2/p' $(ECO_WORK)/compare_report.txt | cut -c1-160; \
	   grep '^eco:' $(ECO_WORK)/eco.log; \
	   grep -h '^\(setup\|hold\)/\|^router_violations\|^unrouted_nets\|^unconstrained' $(addprefix $(ECO_FINAL)/checks_,$(MODES:=.txt)); } > $@
	@cat $@

# PICTURE
$(ECO_PICTURE): $(ECO_FINAL)/$(TOP).gds flow/eco_index_off_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO_FINAL)/$(TOP).def) PICTURE_FILE=$(abspath $@) \
	  PICTURE_CELLS=$(abspath $(ECO_WORK)/eco_cells.txt) \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/eco_index_off_picture.tcl) RUN_LOG_NAME_STEM=picture_eco > /dev/null
	@test -s $@

eco-layout: $(ECO_FINAL)/timing.txt $(ECO_FINAL)/eco_report.txt $(ECO_PICTURE)
