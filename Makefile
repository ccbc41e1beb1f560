SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# DESIGN
TOP        := guymon_dcr
LANES      := 5
PARAMETERS := LANES=$(LANES)
RTL        := rtl/dcr_pkg.sv $(filter-out rtl/dcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS     := $(sort $(wildcard tb/models/*.sv))
SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC  := constraints/$(TOP)_func.sdc
CLOCKS     := clk hclk tck

# LIBRARIES (SS, 0.63 V, 100 C)
FLOW_HOME  ?= /opt/orfs/flow
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VTS        := LVT RVT SLVT
CELL_LIBS  := $(foreach vt,$(VTS),$(foreach group,SEQ AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACROS     := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_128x64
LIBS       := $(CELL_LIBS) $(MACROS:%=$(LIB_DIR)/%.lib)

# CELL CHOICE
# Flops, latches and clock gates stay LVT. DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
SEQUENTIAL := DFF* DHL* DLL* ICG*
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* $(foreach vt,R SL,$(SEQUENTIAL:%=%_ASAP7_75t_$(vt)))
CLOCK_GATE := ICGx1_ASAP7_75t_L
SLVT_LIMIT := 0.25

# RUNS
BUILD           := build
FLOW_CONFIG     := flow/config.mk
THREADS         := 4
CHECK_THREADS   ?= $(THREADS)
SIGNOFF_CONFIG  := signoff/$(TOP).toml
SIGNOFF_SDC_DIR := /opt/signoff
PROOF_LAYOUT_NETLIST = $(BUILD)/flow/route/$(TOP).v
EARLY_INPUT     = $(FLOW_DIR)/place/$(TOP).def

# Rewrites the stamp $@ only when the content of the files $1 or the settings $2 change, so that
# a fresh checkout, whose files are all new, redoes nothing. Each make writes its own temporary
# file, since CI evaluates one stamp from several makes at once.
define content_stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $1 && echo '$2'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: all ci ci-layout ci-steps bench-groups views views-check lint bench synth equivalence equivalence-layout early signoff base-signoff eco-signoff eco-checks power-ir clean FORCE
.DELETE_ON_ERROR:

all: synth

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include crossing/crossing.mk
include lanes8/lanes8.mk
-include model/model.mk

# RELEASE 1.1 VIEWS
# The same views and read-back as release 1.0's, from the ECO's final database.
ECO_VIEWS_DIR := $(ECO_DIR)/views
$(eval $(call views_rules,$(ECO_VIEWS_DIR),$(ECO_FINAL),eco-views,$(ECO_VIEWS_DIR)/$(TOP).lef))
$(ECO_VIEWS_DIR)/written eco-views-check: FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_VIEWS_DIR)/written eco-views-check: export FLOW_VARIANT := $(ECO_NAME)

# BOTH RELEASES' VIEWS
views: base-views eco-views
views-check: base-views-check eco-views-check

# RELEASE 1.1 FROZEN EXCEPTIONS
# The sign-off configuration includes this file, generated from the ECO's lists and the two DEFs, and
# committed with its generator. A cell resized in place is no change of placement. Run it after a new
# ECO layout and commit the file when it changes.
ECO_FROZEN := signoff/$(TOP)_$(ECO_NAME)_frozen.toml

eco-frozen: $(ECO_FINAL)/timing.txt scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --compare $(ECO_WORK)/compare_report.txt --removed $(ECO_WORK)/removed_cells.txt \
	  --resized $(ECO_WORK)/resized_cells.txt --start-def $(FINAL_DIR)/$(TOP).def --final-def $(ECO_FINAL)/$(TOP).def \
	  --out $(ECO_FROZEN)
	@git diff --quiet -- $(ECO_FROZEN) 2>/dev/null || echo "eco-frozen: $(ECO_FROZEN) changed; commit it with the ECO"

# RELEASE 1.1 OWN CHECKS
# Scan shift, four-state reset (the patched RTL and the ECO netlist), SLVT share, workload power with
# the patched bench, and the floorplan and scan check, on the ECO layout, in a folder of their own.
ECO_CHECKS_DIR := $(ECO_DIR)/checks

eco-checks: eco-sources
	@test -s $(ECO_FINAL)/$(TOP).def || { echo "eco-checks: FAIL no ECO layout in $(ECO_FINAL)"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS_DIR=$(ECO_CHECKS_DIR) XCHECK_PATCH="$(ECO_PATCHES)" \
	  SCAN_DESIGN=$(ECO_FINAL)/$(TOP).def SLVT_DESIGN=$(ECO_FINAL)/$(TOP).def BENCH_SOURCE=$(ECO_SRC)/ \
	  POWER_NETLIST=$(ECO_FINAL)/$(TOP).v POWER_SPEF=$(ECO_FINAL)/$(TOP).spef || status=1; \
	$(MAKE) --no-print-directory xcheck CHECKS_DIR=$(ECO_CHECKS_DIR)/netlist XCHECK_NETLIST=$(ECO_FINAL)/$(TOP).v \
	  XCHECK_PATCH="$(ECO_PATCHES)" || status=1; \
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_DIR)/floorplan/$(TOP).def --placed $(ECO_FINAL)/$(TOP).def || status=1; \
	exit $$status

# LINT
lint:
	verilator --lint-only -Wall $(PARAMETERS:%=-G%) --top-module $(TOP) $(RTL) $(MODELS)

# BENCH
bench: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).bench

# The lock, design and bench groups alone.
bench-groups: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(TOP).bench_groups

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# equivalence proves the synthesized netlist, equivalence-layout the routed one (tools/tools.mk).

# EARLY SIGN-OFF
early: $(EARLY_INPUT) macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --early $(EARLY_INPUT) --out $(BUILD)/signoff/$(TOP).early

# SIGN-OFF
# Rebuilds both levels of release 1.4 from the sources, the five-lane block (build/lanes5) and the
# eight-lane derivative (build/lanes8), side by side, and then runs the whole sign-off of each with the
# project's own checks, one after the other, since one whole sign-off of the derivative takes most of
# the machine's memory. Releases 1.0 to 1.3 are built from their own release commits.
SIGNOFF_THREADS := 8
SIGNOFF_LOGS    := $(BUILD)/signoff/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: logs release_1.4_lanes5.log and release_1.4_lanes8.log in $(SIGNOFF_LOGS)"
	@$(MAKE) --no-print-directory lanes5-final lanes5-base-views > $(SIGNOFF_LOGS)/release_1.4_lanes5.log 2>&1 & lanes5=$$!; \
	$(MAKE) --no-print-directory lanes8-final lanes8-base-views > $(SIGNOFF_LOGS)/release_1.4_lanes8.log 2>&1 & lanes8=$$!; \
	status=0; \
	wait $$lanes5 || { status=1; echo "signoff: the layout of the five-lane block failed"; }; \
	wait $$lanes8 || { status=1; echo "signoff: the layout of the eight-lane block failed"; }; \
	$(MAKE) --no-print-directory lanes5-signoff >> $(SIGNOFF_LOGS)/release_1.4_lanes5.log 2>&1 || { status=1; echo "signoff: the five-lane block failed"; }; \
	$(MAKE) --no-print-directory lanes8-signoff >> $(SIGNOFF_LOGS)/release_1.4_lanes8.log 2>&1 || { status=1; echo "signoff: the eight-lane block failed"; }; \
	grep -hE '^SIGNOFF |^[a-z-]+: (PASS|FAIL)|^XCHECK|^power-ir:' $(SIGNOFF_LOGS)/release_1.4_lanes5.log $(SIGNOFF_LOGS)/release_1.4_lanes8.log; \
	exit $$status

# One level alone, on its final layout; lanes5-signoff and lanes8-signoff run it with their own names.
base-signoff: final base-views macro-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory power-ir || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory base-views-check || status=1; \
	exit $$status

# Release 1.1 alone, on the ECO layout.
eco-signoff: eco-layout eco-views macro-views
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP)_$(ECO_NAME) || status=1; \
	$(MAKE) --no-print-directory power-ir SIGNOFF_CONFIG=$(ECO_CONFIG) POWER_IR_NAME=$(TOP)_$(ECO_NAME) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	exit $$status

# POWER AND DROP PER WORKLOAD
# Power and drop on the final layout with each workload bench in turn, each run in its own folder.
# Every workload runs even after one has failed.
POWER_WORKLOADS := full quarter idle
POWER_IR_NAME   ?= $(TOP)

power-ir: macro-views
	@status=0; \
	for workload in $(POWER_WORKLOADS); do \
	  start=$$(date +%s); \
	  signoff run $(SIGNOFF_CONFIG) -D workload=$$workload -j $(THREADS) --only power,ir \
	    --out $(BUILD)/signoff/$(POWER_IR_NAME).power_$$workload || status=1; \
	  echo "power-ir: $$workload took $$(( $$(date +%s) - start )) s"; \
	done; \
	$(PYTHON) scripts/power_ir_table.py $(POWER_WORKLOADS:%=$(BUILD)/signoff/$(POWER_IR_NAME).power_%) \
	  | tee $(BUILD)/signoff/$(POWER_IR_NAME).power_ir.txt || status=1; \
	exit $$status

# CI
# Each level runs in parts side by side: the checks of its sources, and its layout at the release
# builds' four threads, so that CI builds the layouts that the release is built from. The early
# check starts on the placed layout as soon as it is written and runs beside the clock tree and
# routing. The sign-off groups take three threads. The early check is given six, with which the
# derivative's took 18 minutes against 24 on four, while it kept under two cores busy on average.
# The patched sources are written before the parts start. The checks' bad cases run with the
# five-lane level's sources.
CI_SOURCE_STEPS        := lint xcheck bench
CI_CASE_STEPS          := check-floorplan-cases scan-shift-cases
CI_LAYOUT_STEPS        := synth equivalence floorplan ir-early place
CI_PLACED_STEPS        := place-report check-floorplan scan-shift slvt cts global-route route equivalence-layout
LANES8_CI_SOURCE_STEPS := lint xcheck bench-groups
LANES8_CI_LAYOUT_STEPS := synth equivalence floorplan ir-early place
LANES8_CI_PLACED_STEPS := place-report check-floorplan scan-shift cts global-route route equivalence-layout
CI_CHECK_THREADS       := 3
CI_EARLY_THREADS       := 6

# $1 steps, $2 label of each output line, $3 threads of the sign-off runs
ci_part = ( $(MAKE) --no-print-directory ci-steps CI_RUN='$1' CHECK_THREADS=$(or $3,$(CI_CHECK_THREADS)) 2>&1 | sed -u 's/^/$2: /'; \
  exit $${PIPESTATUS[0]} )

ci:
	@$(MAKE) --no-print-directory lanes5-sources lanes8-sources lanes5-macro-views lanes8-macro-views
	@start=$$(date +%s); \
	status=0; \
	$(call ci_part,$(CI_SOURCE_STEPS:%=lanes5-%) $(CI_CASE_STEPS),five lanes sources) & lanes5_sources=$$!; \
	$(call ci_part,$(LANES8_CI_SOURCE_STEPS:%=lanes8-%),eight lanes sources) & lanes8_sources=$$!; \
	$(MAKE) --no-print-directory ci-layout CI_LABEL='five lanes' CI_PREFIX=lanes5- \
	  CI_FIRST='$(CI_LAYOUT_STEPS)' CI_REST='$(CI_PLACED_STEPS)' & lanes5_layout=$$!; \
	$(MAKE) --no-print-directory ci-layout CI_LABEL='eight lanes' CI_PREFIX=lanes8- \
	  CI_FIRST='$(LANES8_CI_LAYOUT_STEPS)' CI_REST='$(LANES8_CI_PLACED_STEPS)' & lanes8_layout=$$!; \
	for part in $$lanes5_sources $$lanes8_sources $$lanes5_layout $$lanes8_layout; do \
	  wait $$part || status=1; \
	done; \
	echo "ci: $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A level's layout up to placement, then the early check beside the later stages.
ci-layout:
	@$(call ci_part,$(addprefix $(CI_PREFIX),$(CI_FIRST)),$(CI_LABEL) layout) || exit 1; \
	$(call ci_part,$(CI_PREFIX)early,$(CI_LABEL) early,$(CI_EARLY_THREADS)) & early=$$!; \
	status=0; \
	$(call ci_part,$(addprefix $(CI_PREFIX),$(CI_REST)),$(CI_LABEL) layout) || status=1; \
	wait $$early || status=1; \
	exit $$status

ci-steps:
	@passed=0; \
	for step in $(CI_RUN); do \
	  start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $$step; then echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
	  passed=$$((passed + 1)); \
	  echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, 0 failed"

clean:
	rm -rf $(SYNTH_DIR) $(PROOF_DIRS) $(BUILD)/signoff/$(TOP).bench $(BUILD)/signoff/$(TOP).early
