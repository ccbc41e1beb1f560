# SHORT CHECKS
# The simulator is reached only through SIMULATE.
CHECKS_DIR ?= $(BUILD)/checks
SIMULATE   ?= tools/simulate.sh
PYTHON     ?= python3

.PHONY: checks xcheck scan-shift slvt power-workloads power-split check-floorplan-cases scan-shift-cases

checks: xcheck scan-shift slvt power-workloads

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT copies differ from them in the cell names alone.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CHECKS_DIR)/cells

$(CELL_MODELS)/models.stamp:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v $(CELL_MODEL_DIR)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# FOUR-STATE RESET CHECK
# RTL by default. XCHECK_NETLIST runs a netlist instead, and XCHECK_PATCH lists patches to a copy of the RTL and bench.
XCHECK_NETLIST ?=
XCHECK_PATCH   ?=

xcheck: $(if $(XCHECK_NETLIST),$(CELL_MODELS)/models.stamp)
	@SIMULATE=$(SIMULATE) scripts/xcheck.sh --out $(CHECKS_DIR)/xcheck \
	  $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST) --cells $(CELL_MODELS),$(PARAMETERS:%=--parameter %)) \
	  $(XCHECK_PATCH:%=--patch %)

# SCAN SHIFT
# The final DEF once it exists, else the placed one. The list of spares is looked up when the recipe
# runs, after the placement that writes it.
LEF_DIR     := $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS   := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(MACROS:%=$(LEF_DIR)/%.lef)
SCAN_DESIGN ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).def) $(FLOW_DIR)/place/$(TOP).def)
SCAN_BENCH  ?= tb/dcr_scan_tb.sv
SCAN_SPARES ?= $(wildcard $(FLOW_DIR)/place/spare_cells.txt)

scan-shift: $(CELL_MODELS)/models.stamp
	@$(PYTHON) scripts/scan_shift.py \
	  $(if $(filter %.def,$(SCAN_DESIGN)),--def $(SCAN_DESIGN) $(SCAN_LEFS:%=--lef %),--netlist $(SCAN_DESIGN)) \
	  --cells $(CELL_MODELS) --simulator $(SIMULATE) --top $(TOP) --bench $(SCAN_BENCH) --out $(CHECKS_DIR)/scan \
	  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

# SCAN SHIFT CASE
# A netlist with one plain flop outside the chains must stop the check before the simulation.
scan-shift-cases: $(CELL_MODELS)/models.stamp
	@mkdir -p $(CHECKS_DIR)/cases
	@if $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_unchained_flop.v --cells $(CELL_MODELS) \
	  --out $(CHECKS_DIR)/cases/scan_shift > $(CHECKS_DIR)/cases/scan_shift.txt 2>&1; then \
	  echo "scan-shift-cases: FAIL the unchained flop was not caught"; exit 1; fi
	@grep -q '^scan-shift: FAIL 1 flops are in no chain' $(CHECKS_DIR)/cases/scan_shift.txt \
	  || { echo "scan-shift-cases: FAIL the unchained flop stopped the check for another reason"; cat $(CHECKS_DIR)/cases/scan_shift.txt; exit 1; }
	@echo "scan-shift-cases: PASS $$(cat $(CHECKS_DIR)/cases/scan_shift.txt)"

# FLOORPLAN CHECK CASES
# The two outline cases must fail. Every spare case must print exactly the FAIL lines of its
# failures.txt and fail, or pass where that file is empty. The spare cases take the derivative's
# settings with the small outline of tests/cases/check_floorplan_spares.mk.
FLOORPLAN_CASE = $(PYTHON) scripts/check_floorplan.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --floorplan tests/cases/$1/layout.def --placed tests/cases/$1/layout.def --config $2 --limits signoff/$3.limits.toml \
  > $(CHECKS_DIR)/cases/$1.txt
SPARE_CASES    = $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/check_floorplan_spare_*/failures.txt))))

check-floorplan-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@status=0; \
	for outline in check_floorplan_bad:flow/config.mk:guymon_dcr check_floorplan_bad_lanes8:flow/config_lanes8.mk:guymon_dcr_lanes8; do \
	  IFS=: read -r name config limits <<< "$$outline"; \
	  if $(call FLOORPLAN_CASE,$$name,$$config,$$limits); then \
	    echo "check-floorplan-cases: FAIL $$name passed"; status=1; \
	  else \
	    echo "check-floorplan-cases: $$name $$(tail -n 1 $(CHECKS_DIR)/cases/$$name.txt)"; \
	  fi; \
	done; \
	for name in $(SPARE_CASES); do \
	  $(call FLOORPLAN_CASE,$$name,tests/cases/check_floorplan_spares.mk,guymon_dcr_lanes8); \
	  code=$$?; \
	  grep '^FAIL' $(CHECKS_DIR)/cases/$$name.txt > $(CHECKS_DIR)/cases/$$name.failures; \
	  expected=$$([ -s tests/cases/$$name/failures.txt ] && echo 1 || echo 0); \
	  if [ $$code -ne $$expected ] || ! cmp -s $(CHECKS_DIR)/cases/$$name.failures tests/cases/$$name/failures.txt; then \
	    echo "check-floorplan-cases: FAIL $$name exits $$code, against the FAIL lines of tests/cases/$$name/failures.txt:"; \
	    diff tests/cases/$$name/failures.txt $(CHECKS_DIR)/cases/$$name.failures; status=1; \
	  else \
	    echo "check-floorplan-cases: $$name $$(tail -n 1 $(CHECKS_DIR)/cases/$$name.txt)"; \
	    sed 's/^/  /' $(CHECKS_DIR)/cases/$$name.failures; \
	  fi; \
	done; \
	echo "check-floorplan-cases: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# SLVT SHARE
SLVT_DESIGN ?= $(firstword $(wildcard $(FINAL_DIR)/$(TOP).def $(FLOW_DIR)/place/$(TOP).def) $(SYNTH_NETLIST))

slvt:
	@$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT)

# WORKLOAD POWER
# The final netlist with its parasitics once the flow has written them, else the synthesis netlist
# alone. The simulations and the power runs read one copy of the netlist, so that a new synthesis
# meanwhile cannot mix two. The dumps take about 4 GB and are deleted once the power run has passed.
POWER_FINAL    = $(wildcard $(FINAL_DIR)/$(TOP).v)
POWER_NETLIST ?= $(or $(POWER_FINAL),$(SYNTH_NETLIST))
POWER_SPEF    ?= $(if $(POWER_FINAL),$(wildcard $(FINAL_DIR)/$(TOP).spef))
POWER_SDC     ?= constraints/$(TOP)_func.sdc
POWER_DIR     := $(CHECKS_DIR)/power
POWER_RUNS    := workload quarter idle
POWER_LIBS    := $(foreach vt,$(VTS),$(foreach group,SEQ AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
                 $(MACROS:%=$(LIB_DIR)/%.lib)
BENCH_SOURCE  ?=
BENCH_FILES   := $(addprefix $(BENCH_SOURCE),tb/dcr_ref_model.sv tb/dcr_tb_pkg.sv tb/dcr_ahb_master.sv tb/dcr_index_engine.sv \
                 tb/dcr_tap_driver.sv tb/guymon_dcr_tb.sv tb/dcr_power_tb.sv)

power-workloads: $(CELL_MODELS)/models.stamp
	@test -s $(POWER_NETLIST) || { echo "power: FAIL netlist $(POWER_NETLIST) not found"; exit 1; }
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	@cp $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	@{ echo $(POWER_DIR)/netlist.v; ls $(CELL_MODELS)/*.v; ls $(BENCH_SOURCE)tb/models/*.sv | grep -v '_ASAP7_75t_[A-Z]*\.sv$$'; printf '%s\n' $(BENCH_FILES); } > $(POWER_DIR)/files.f
	@for run in $(POWER_RUNS); do \
	  $(SIMULATE) --gates dcr_power_tb $(POWER_DIR)/files.f +test=$$run +vcd=$(POWER_DIR)/$$run.vcd \
	    > $(POWER_DIR)/$$run.log 2>&1 || { echo "power: FAIL the $$run run (log $(POWER_DIR)/$$run.log)"; exit 1; }; \
	done
	@cp $(POWER_SPEF) $(POWER_DIR)/netlist.spef 2>/dev/null || true
	@$(PYTHON) scripts/power.py --top $(TOP) --netlist $(POWER_DIR)/netlist.v --source $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --sdc $(POWER_SDC) $(POWER_LIBS:%=--lib %) --runs $(POWER_DIR) --out $(POWER_DIR)/report
	@$(if $(POWER_KEEP_DUMPS),true,rm -f $(POWER_DIR)/*.vcd)

# POWER BY CELL GROUP
# Splits the standard-cell power of the three runs by cell group and unit: clock buffers by the gate above
# them, flops by the kind of clock that they get, hold buffers by the unit whose paths they fix. It reads
# the dumps that power-workloads keeps with POWER_KEEP_DUMPS=1, or that a failed power check leaves.
POWER_KEEP_DUMPS ?=

power-split:
	@test -s $(POWER_DIR)/netlist.v -a -s $(POWER_DIR)/netlist.spef || { echo "power split: FAIL no routed netlist with parasitics in $(POWER_DIR)"; exit 1; }
	@$(PYTHON) scripts/power_split.py --top $(TOP) --netlist $(POWER_DIR)/netlist.v --spef $(POWER_DIR)/netlist.spef \
	  --sdc $(POWER_SDC) $(POWER_LIBS:%=--lib %) --runs $(POWER_DIR) --out $(POWER_DIR)/split
