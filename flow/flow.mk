# LAYOUT
FLOW_DIR      := $(BUILD)/flow
FLOW_NETLIST  ?= $(SYNTH_NETLIST)
FLOW_SDC      ?= $(SYNTH_SDC)
FLOW_RESULTS  := $(FLOW_DIR)/results/asap7/$(TOP)/base
FLOW_REPORTS  := $(FLOW_DIR)/reports/asap7/$(TOP)/base
FLOW_LOGS     := $(FLOW_DIR)/logs/asap7/$(TOP)/base
PYTHON        ?= python3

include tools/flow.mk

.PHONY: floorplan place place-report ir-early check-floorplan pictures congestion-picture spare-picture layout-tool-check cts global-route route final base-views base-views-check eco power-sources macro-views readme-picture

# Each stamp hashes the stage's scripts and the settings of config.mk up to the stage's own section,
# so a stage is redone only when something that it reads has changed.
# A level with settings of its own adds them to the hash, up to the same section.
config_up_to = $(shell for file in $(sort flow/config.mk $(FLOW_CONFIG)); do sed -n '1,/^# $1/p' $$file; done | sha256sum | cut -c1-16)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl

$(FLOW_DIR)/floorplan.sha256: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(FLOW_NETLIST) $(sort $(FLOW_SDC) $(SDC_FILES)) flow/scan_common.tcl $(FLOORPLAN_SCRIPTS),$(LAYOUT_VERSION) $(THREADS) $(call config_up_to,PLACEMENT))

$(FLOW_DIR)/floorplan/$(TOP).def: $(FLOW_DIR)/floorplan.sha256 | layout-tool-check
	@mkdir -p $(FLOW_RESULTS) $(@D)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(@D)/$(TOP).odb
	EXPORT_ODB=$(abspath $(@D)/$(TOP).odb) EXPORT_DEF=$(abspath $@) $(call flow_script,flow/export.tcl,export_floorplan) > /dev/null
	@grep -h '^floorplan:\|^pins:\|^scan:\|^macros: \(histogram\|region\)' $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/2_2_floorplan_macro.log

floorplan: $(FLOW_DIR)/floorplan/$(TOP).def

# EARLY IR DROP
# The limit is the specification's, as the sign-off limits state it. The run writes its table before
# it judges the drop, so the table stays when the limit is missed.
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(TOP).limits.toml)

$(FLOW_DIR)/ir/passed: $(FLOW_DIR)/floorplan/$(TOP).def flow/ir_early.tcl flow/bumps.tcl flow/layer_rc.tcl signoff/$(TOP).limits.toml
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/ir_early.txt
	IR_DIR=$(abspath $(@D)) IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(call flow_script,flow/ir_early.tcl,ir_early) > $(@D)/ir_early.log 2>&1; \
	  status=$$?; cat $(@D)/ir_early.txt 2>/dev/null || tail -n 20 $(@D)/ir_early.log; exit $$status
	@touch $@

ir-early: $(FLOW_DIR)/ir/passed

# PLACEMENT
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_fix.tcl

$(FLOW_DIR)/place.sha256: FORCE
	$(call content_stamp,flow/scan_common.tcl $(PLACE_SCRIPTS),$(call config_up_to,CLOCK TREE))

$(FLOW_DIR)/place/$(TOP).def: $(FLOW_DIR)/floorplan/$(TOP).def $(FLOW_DIR)/place.sha256
	@mkdir -p $(@D)
	@rm -f $(FLOW_REPORTS)/spare_cells.txt $(@D)/spare_cells.txt
	$(FLOW_MAKE) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(@D)/$(TOP).odb
	cp $(FLOW_REPORTS)/scan_chains.txt $(@D)/scan_chains.txt
	@if [ -f $(FLOW_REPORTS)/spare_cells.txt ]; then \
	  cp $(FLOW_REPORTS)/spare_cells.txt $(@D)/spare_cells.txt; \
	  grep -h '^revision:\|^spares:' $(FLOW_LOGS)/3_3_place_gp.log $(FLOW_LOGS)/3_5_place_dp.log; \
	fi
	EXPORT_ODB=$(abspath $(@D)/$(TOP).odb) EXPORT_DEF=$(abspath $@) $(call flow_script,flow/export.tcl,export_place) > /dev/null

place: $(FLOW_DIR)/place/$(TOP).def

$(FLOW_DIR)/place/report.txt: $(FLOW_DIR)/place/$(TOP).def flow/place_report.tcl
	REPORT_FILE=$(abspath $@) $(call flow_script,flow/place_report.tcl,place_report) > $(@D)/report.log 2>&1 || { tail -n 20 $(@D)/report.log; exit 1; }
	@cat $@

place-report: $(FLOW_DIR)/place/report.txt

# CLOCK TREE
# The report runs in a session of its own on the saved tree, with the clock wires estimated as the
# tree was built.
CTS_SCRIPTS := flow/cts.tcl flow/cts_repair.tcl tools/flow.mk

$(FLOW_DIR)/cts.sha256: FORCE
	$(call content_stamp,$(CTS_SCRIPTS) $(FLOW_SDC),$(call config_up_to,GLOBAL ROUTE))

$(FLOW_DIR)/cts/$(TOP).def: $(FLOW_DIR)/place/$(TOP).def $(FLOW_DIR)/cts.sha256
	@mkdir -p $(@D)
	$(FLOW_MAKE) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $(@D)/$(TOP).odb
	EXPORT_ODB=$(abspath $(@D)/$(TOP).odb) EXPORT_DEF=$(abspath $@) $(call flow_script,flow/export.tcl,export_cts) > /dev/null

$(FLOW_DIR)/cts/report.txt: $(FLOW_DIR)/cts/$(TOP).def flow/stage_report.tcl
	REPORT_STAGE=cts REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement REPORT_FILE=$(abspath $@) \
	  $(call flow_script,flow/stage_report.tcl,cts_report) > $(@D)/report.log 2>&1 || { tail -n 20 $(@D)/report.log; exit 1; }
	@cat $@

cts: $(FLOW_DIR)/cts/report.txt

# GLOBAL ROUTE
# The router stops with an error where congestion leaves overflow, so a global route that is written
# has none. Its report gives the usage of each layer and the timing on the global routes.
GRT_SCRIPTS := flow/global_route.tcl flow/global_route_post.tcl tools/flow.mk

$(FLOW_DIR)/grt.sha256: FORCE
	$(call content_stamp,$(GRT_SCRIPTS),$(call config_up_to,DETAILED ROUTE))

$(FLOW_DIR)/grt/$(TOP).odb: $(FLOW_DIR)/cts/$(TOP).def $(FLOW_DIR)/grt.sha256
	@mkdir -p $(@D)
	$(FLOW_MAKE) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_DIR)/grt/report.txt: $(FLOW_DIR)/grt/$(TOP).odb flow/stage_report.tcl
	REPORT_STAGE=grt REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing REPORT_FILE=$(abspath $@) \
	  $(call flow_script,flow/stage_report.tcl,grt_report) > $(@D)/report.log 2>&1 || { tail -n 20 $(@D)/report.log; exit 1; }
	@grep -A12 'Final congestion report' $(FLOW_LOGS)/5_1_grt.log | grep -E '^(M[0-9]|Total)' | sed 's/^/route: /' >> $@
	@cat $@

global-route: $(FLOW_DIR)/grt/report.txt

# DETAILED ROUTE
# After the router, fillers go in and the wires are extracted once. Every mode is then timed in a
# session of its own on that extraction, and the checks of the routed design are judged against
# signoff/pending.
MODES   := func shift bist
PENDING := $(wildcard signoff/pending)

$(FLOW_DIR)/route.sha256: FORCE
	$(call content_stamp,tools/flow.mk,$(call config_up_to,FINISH))

# The ECO round repairs the last hold misses on the routed database with its extracted wires, routes
# the nets that it touched, and writes the database back, so that the finish and every later
# stage take it. The router violations of both routings are counted.
$(FLOW_DIR)/route/$(TOP).def: $(FLOW_DIR)/grt/$(TOP).odb $(FLOW_DIR)/route.sha256 flow/eco.tcl
	@mkdir -p $(@D)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ECO_DIR=$(abspath $(@D)) ECO_ODB=$(abspath $(FLOW_RESULTS)/5_route.odb) \
	  $(call flow_script,flow/eco.tcl,route_eco) > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	@grep '^eco:' $(@D)/eco.log
	cp $(FLOW_RESULTS)/5_route.odb $(@D)/$(TOP).odb
	cat $(FLOW_REPORTS)/5_route_drc.rpt $(@D)/eco_router_violations.rpt > $(@D)/router_violations.rpt
	EXPORT_ODB=$(abspath $(@D)/$(TOP).odb) EXPORT_DEF=$(abspath $@) EXPORT_VERILOG=$(abspath $(@D)/$(TOP).v) \
	  $(call flow_script,flow/export.tcl,export_route) > /dev/null

$(FLOW_DIR)/route/$(TOP).spef: $(FLOW_DIR)/route/$(TOP).def flow/extract.tcl
	EXTRACT_ODB=5_route.odb EXTRACT_SDC=5_route.sdc EXTRACT_SPEF=$(abspath $@) \
	  $(call flow_script,flow/extract.tcl,route_extract) > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }

# $1 stage folder, $2 database, $3 parasitics, $4 router report, $5 stem of the written constraints
define mode_checks
	@for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_SDC=$(abspath constraints/$(TOP)_$$mode.sdc) CHECK_ODB=$2 CHECK_SPEF=$(abspath $3) \
	  $(if $5,CHECK_SDC_OUT=$(abspath $5)_$$mode.sdc) \
	  CHECK_FILE=$(abspath $1/checks_$$mode.txt) CHECK_LAYOUT=$$([ $$mode = func ] && echo 1 || echo 0) CHECK_DRC_REPORT=$(abspath $4) \
	  $(call flow_script,flow/route_check.tcl,$(notdir $1)_check_$$mode) > $1/check_$$mode.log 2>&1 \
	    || { tail -n 20 $1/check_$$mode.log; exit 1; }; \
	done
endef

$(FLOW_DIR)/route/passed: $(FLOW_DIR)/route/$(TOP).spef flow/route_check.tcl scripts/check_route.py $(PENDING)
	@rm -f $@
	$(call mode_checks,$(FLOW_DIR)/route,5_route.odb,$(FLOW_DIR)/route/$(TOP).spef,$(FLOW_DIR)/route/router_violations.rpt)
	$(PYTHON) scripts/check_route.py --top $(TOP) --modes $(MODES) --pending signoff/pending $(addprefix $(FLOW_DIR)/route/checks_,$(MODES:=.txt))
	@touch $@

route: $(FLOW_DIR)/route/passed

# FINISH
# The stock finish writes the final database, netlist, DEF and SPEF, and merges the GDS. The SRAMs
# have no layout of their own, which GDS_ALLOW_EMPTY allows.
FINAL_DIR := $(FLOW_DIR)/final

$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/route/passed
	@mkdir -p $(@D)
	$(FLOW_MAKE) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@
	cp $(FLOW_RESULTS)/6_final.odb $(@D)/$(TOP).odb
	cp $(FLOW_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.spef $(@D)/$(TOP).spef

$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/$(TOP).gds ;

$(FINAL_DIR)/timing.txt: $(FINAL_DIR)/$(TOP).gds flow/route_check.tcl
	$(call mode_checks,$(FINAL_DIR),6_final.odb,$(FINAL_DIR)/$(TOP).spef,$(FLOW_DIR)/route/router_violations.rpt,$(FINAL_DIR)/$(TOP))
	cat $(addprefix $(FINAL_DIR)/checks_,$(MODES:=.txt)) > $@
	@cat $@

$(FINAL_DIR)/report.txt: $(FINAL_DIR)/$(TOP).gds flow/stage_report.tcl
	REPORT_STAGE=final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=$(abspath $(FINAL_DIR)/$(TOP).spef) REPORT_FILE=$(abspath $@) \
	  $(call flow_script,flow/stage_report.tcl,final_report) > $(@D)/report.log 2>&1 || { tail -n 20 $(@D)/report.log; exit 1; }
	@cat $@

final: $(FINAL_DIR)/timing.txt $(FINAL_DIR)/report.txt $(FLOW_DIR)/pictures/final.png

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session that loads that corner alone, and the Liberty
# from constraints without the driving cells, which would count the input driver into every arc.
# With several corners loaded, the fast model would take the slow clock-to-output.
CORNER_NAMES := slow typical fast

# HAND-OFF READ-BACK
# Each view is read once, in a fresh session, by the tool that takes it in: the abstract and each
# corner's model by OpenROAD around a one-instance wrapper, the netlist with each corner's SPEF by
# OpenROAD, and the GDS by KLayout. The judge fails on a read that failed or left a figure out, and
# compares each model with the block's own timing at its corner, edge by edge, on the ports listed here.
VIEWS_CHECK_PORTS := ing_tvalid ing_tdata[0] fp_valid desc_ready idx_rsp_valid thru_in_data[0] ahb_hwrite ahb_hready tms \
                     ing_tready fp_ready desc_valid idx_req_valid thru_out_data[0] \
                     ahb_hrdata[0] ahb_hrdata[2] ahb_hrdata[5] ahb_hrdata[10] ahb_hrdata[17] ahb_hrdata[31]
VIEWS_TOLERANCE   := 5
KLAYOUT_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# $1 views folder, $2 final folder of the layout, $3 target name, $4 abstract that the check reads
# (VIEWS_CHECK_LEF points the check of release 1.0 at another abstract). The layout sessions read the
# final database of the flow folder that FLOW_DIR names for these targets.
define views_rules
$1/written: $2/timing.txt flow/views.tcl flow/views_abstract.tcl tools/flow.mk $$(LAYOUT_VIEWS_TCL)
	@mkdir -p $$(@D)
	@rm -f $$@
	VIEWS_DIR=$$(abspath $$(@D)) VIEWS_TOP=$$(TOP) \
	  $$(call flow_script,flow/views_abstract.tcl,views_abstract) > $$(@D)/views_abstract.log 2>&1 \
	    || { tail -n 20 $$(@D)/views_abstract.log; exit 1; }
	@for corner in $$(CORNER_NAMES); do \
	  VIEWS_DIR=$$(abspath $$(@D)) VIEWS_CORNER=$$$$corner \
	  VIEWS_CONSTRAINTS=$$(abspath constraints) VIEWS_TOP=$$(TOP) VIEWS_TOOL_SETTINGS=$$(abspath $$(LAYOUT_VIEWS_TCL)) \
	  $$(call flow_script,flow/views.tcl,views_$$$$corner) CORNERS=$$$$corner > $$(@D)/views_$$$$corner.log 2>&1 \
	    || { tail -n 20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	cp $2/$$(TOP).gds $2/$$(TOP).v $$(addprefix $2/$$(TOP)_,$$(MODES:=.sdc)) $$(@D)/
	@ls -l $$(@D)
	@touch $$@

$3: $1/written

$3-check: $1/written flow/views_check.tcl flow/views_check.sdc scripts/check_gds.py scripts/check_views.py
	@rm -rf $1/check
	@mkdir -p $1/check
	@status=0; \
	for corner in $$(CORNER_NAMES); do \
	  for part in model block; do \
	    CHECK_PART=$$$$part VIEWS_CORNER=$$$$corner VIEWS_TOP=$$(TOP) VIEWS_DIR=$$(abspath $1) \
	    CHECK_LEF=$$(abspath $4) CHECK_DIR=$$(abspath $1/check) \
	    CHECK_FILE=$$(abspath $1/check)/$$$${part}_$$$$corner.txt CHECK_SDC=$$(abspath flow/views_check.sdc) \
	    CHECK_PORTS='$$(VIEWS_CHECK_PORTS)' \
	    $$(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$$(abspath flow/views_check.tcl) \
	      RUN_LOG_NAME_STEM=views_check_$$$${part}_$$$$corner CORNERS=$$$$corner > $1/check/$$$${part}_$$$$corner.log 2>&1 \
	      || { echo "$3-check: the $$$$part read-back at $$$$corner failed"; tail -n 5 $1/check/$$$${part}_$$$$corner.log; status=1; }; \
	  done; \
	done; \
	$$(KLAYOUT_PYTHON) scripts/check_gds.py $1/$$(TOP).gds --out $1/check/gds.txt > $1/check/gds.log 2>&1 \
	  || { echo "$3-check: the GDS read-back failed"; tail -n 5 $1/check/gds.log; status=1; }; \
	$$(PYTHON) scripts/check_views.py --top $$(TOP) --dir $1/check --corners $$(CORNER_NAMES) \
	  --ports $$(foreach port,$$(VIEWS_CHECK_PORTS),'$$(port)') --tolerance $$(VIEWS_TOLERANCE) \
	  --table $1/check/comparison.txt || status=1; \
	exit $$$$status
endef

VIEWS_DIR       := $(FLOW_DIR)/views
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/$(TOP).lef
$(eval $(call views_rules,$(VIEWS_DIR),$(FINAL_DIR),base-views,$(VIEWS_CHECK_LEF)))

# ECO
# The ECO round is part of the route stage.
eco: $(FLOW_DIR)/route/$(TOP).def

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) \
  --limits signoff/$(TOP).limits.toml --lef-dir $(FLOW_HOME)/platforms/asap7/lef

check-floorplan: $(FLOW_DIR)/floorplan/$(TOP).def $(FLOW_DIR)/place/$(TOP).def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_DIR)/floorplan/$(TOP).def --placed $(FLOW_DIR)/place/$(TOP).def

# PICTURES
$(FLOW_DIR)/pictures/%.png: $(FLOW_DIR)/%/$(TOP).def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture_$* > /dev/null
	@test -s $@

# The placement picture is drawn only once a placement exists.
pictures: $(FLOW_DIR)/pictures/floorplan.png $(if $(wildcard $(FLOW_DIR)/place/$(TOP).def),$(FLOW_DIR)/pictures/place.png)

# CONGESTION PICTURE
# A heat map of the global route for the run records, committed with this rule as its generator.
# It draws the global-route database of the build unless CONGESTION_ODB names another, and
# CONGESTION_RUN names the picture after the run.
CONGESTION_ODB     ?= $(FLOW_DIR)/grt/$(TOP).odb
CONGESTION_RUN     ?= grt
CONGESTION_DIR     := $(FLOW_DIR)/congestion
CONGESTION_PICTURE := runs/images/global_route_$(CONGESTION_RUN).png

congestion-picture: $(CONGESTION_ODB) flow/congestion_export.tcl flow/congestion_picture.tcl
	@mkdir -p $(CONGESTION_DIR) $(dir $(CONGESTION_PICTURE))
	CONGESTION_ODB=$(abspath $<) CONGESTION_DEF=$(abspath $(CONGESTION_DIR)/$(CONGESTION_RUN).def) \
	  CONGESTION_GRID=$(abspath $(CONGESTION_DIR)/$(CONGESTION_RUN).grid) \
	  $(call flow_script,flow/congestion_export.tcl,congestion_$(CONGESTION_RUN)) > $(CONGESTION_DIR)/$(CONGESTION_RUN).log 2>&1 \
	  || { tail -n 20 $(CONGESTION_DIR)/$(CONGESTION_RUN).log; exit 1; }
	@grep '^congestion:' $(CONGESTION_DIR)/$(CONGESTION_RUN).log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(CONGESTION_DIR)/$(CONGESTION_RUN).def) \
	  PICTURE_GRID=$(abspath $(CONGESTION_DIR)/$(CONGESTION_RUN).grid) PICTURE_FILE=$(abspath $(CONGESTION_PICTURE)) \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/congestion_picture.tcl) \
	  RUN_LOG_NAME_STEM=picture_congestion_$(CONGESTION_RUN) > /dev/null
	@test -s $(CONGESTION_PICTURE)

# SPARE PICTURE
# The spare clusters of the routed block over its macros, for the run records, committed with this
# rule as its generator.
SPARE_PICTURE := runs/images/$(TOP)_spares.png

spare-picture: $(FINAL_DIR)/$(TOP).def flow/spare_picture.tcl
	@mkdir -p $(dir $(SPARE_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $(SPARE_PICTURE)) \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/spare_picture.tcl) RUN_LOG_NAME_STEM=picture_spares \
	  | grep '^picture:'
	@test -s $(SPARE_PICTURE)

# BUMP FEED POINTS FOR SIGN-OFF
# The early IR run writes the feed points of the bump lattice; the sign-off configuration includes them.
BUMP_SOURCES := signoff/$(TOP)_bumps.toml

power-sources: $(FLOW_DIR)/ir/passed
	@{ echo "# Generated by flow/bumps.tcl (make power-sources): feed points of the 50 um VDD and VSS bump"; \
	   echo "# checkerboard on the M9 straps under each pad, for the drop at the real bumps."; \
	   sed 's/^sources\./power.sources./' $(FLOW_DIR)/ir/sources.toml; } > $(BUMP_SOURCES)
	@git diff --quiet -- $(BUMP_SOURCES) 2>/dev/null || echo "power-sources: $(BUMP_SOURCES) changed; commit it with the floorplan"

# MACRO POWER VIEWS
# Typical views of the SRAMs without their placeholder power, for the sign-off power and drop.
MACRO_VIEWS := $(MACROS:%=$(BUILD)/macro_views/%.lib)

$(BUILD)/macro_views/%.lib: $(LIB_DIR)/%.lib scripts/macro_power_view.py
	$(PYTHON) scripts/macro_power_view.py $< $@

macro-views: $(MACRO_VIEWS)

# README PICTURE
# A small picture of the routed block for the README, committed with this rule as its generator.
README_PICTURE := doc/images/$(TOP)_final.png

readme-picture: $(FINAL_DIR)/$(TOP).def flow/picture.tcl
	@mkdir -p $(dir $(README_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $(README_PICTURE)) PICTURE_WIDTH=1200 \
	  $(FLOW_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture_readme > /dev/null
	@test -s $(README_PICTURE)
