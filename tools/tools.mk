# SYNTHESIS (gatesyn)
# $1 folder, $2 RTL files, $3 what must be made before the RTL can be read
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Instances and nets that synthesis keeps as written (set_dont_touch); release 1.0 names none.
DONT_TOUCH_CELLS :=
DONT_TOUCH_NETS  :=

define synth_rules
$1/inputs.sha256: $3 FORCE
	$$(call content_stamp,$2 $$(SDC_FILES) $$(LIBS) tools/synth.tcl,$$(SYNTH_VERSION) $$(TOP) $$(PARAMETERS) $$(DONT_USE) $$(CLOCK_GATE) $$(SLVT_LIMIT) $$(DONT_TOUCH_CELLS) $$(DONT_TOUCH_NETS))

$1/$$(TOP).v: $1/inputs.sha256
	@test -n "$$(SYNTH_VERSION)" || { echo "gatesyn is not installed"; exit 1; }
	@echo "synthesis of $$(TOP) into $1"
	@rm -rf $1/stages $1/hints
	@SYNTH_TOP='$$(TOP)' SYNTH_OUT='$1' SYNTH_FILES='$2' SYNTH_PARAMETERS='$$(PARAMETERS)' \
	SYNTH_SDC='$$(SYNTH_SDC)' SYNTH_SDC_DIR='$$(SIGNOFF_SDC_DIR)' SYNTH_LIBS='$$(LIBS)' \
	SYNTH_DONT_USE='$$(DONT_USE)' SYNTH_CLOCK_GATE='$$(CLOCK_GATE)' SYNTH_SLVT_LIMIT='$$(SLVT_LIMIT)' SYNTH_THREADS='$$(THREADS)' \
	SYNTH_DONT_TOUCH_CELLS='$$(DONT_TOUCH_CELLS)' SYNTH_DONT_TOUCH_NETS='$$(DONT_TOUCH_NETS)' \
	gatesyn tools/synth.tcl > $1/synth.log 2>&1 || { tail -n 30 $1/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|^kept ' $1/synth.log || true
	@cat $1/summary.txt
endef

$(eval $(call synth_rules,$(SYNTH_DIR),$(RTL)))

# EQUIVALENCE (gatesyn ref, eqcheck)
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# resolved folder with its inputs one level down. A layout netlist holds the scan chains, so it is compared
# in functional mode, with scan_en and test_mode held low and the scan outputs taken off both sides.
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)
EQCHECK_WALL_S  := 3600
EQCHECK_HINTS   := $(SYNTH_DIR)/hints
EQCHECK_CLOCKS  := $(CLOCKS)
EQCHECK_SCAN    := scan_out
EQCHECK_UNSCAN  := sed -e '/^ *$(EQCHECK_SCAN),$$/d' -e 's/^ *output \(.*\) $(EQCHECK_SCAN);/ wire \1 $(EQCHECK_SCAN);/'
EQCHECK_HOLD    := constants: {scan_en: 0, test_mode: 0}

# $1 folder, $2 netlist, $3 1 for a netlist with scan chains
define eqcheck_rules
$1/inputs.sha256: $2 FORCE
	$$(call content_stamp,$2 $$(RTL) $$(LIBS) tools/eqcheck.yaml,$$(EQCHECK_VERSION) $$(SYNTH_VERSION) $$(TOP) $$(PARAMETERS) $$(EQCHECK_CLOCKS) $$(EQCHECK_WALL_S) $3)

$1/passed: $1/inputs.sha256
	@test -n "$$(EQCHECK_VERSION)" || { echo "eqcheck is not installed"; exit 1; }
	@echo "equivalence of $2 with the RTL in $1"
	@rm -rf $1/in $1/job.yaml $$@
	@mkdir -p $1/in
	@gatesyn ref --top $$(TOP) $$(addprefix -G ,$$(PARAMETERS)) $$(addprefix --lib ,$$(LIBS)) \
	  $(if $(filter 1,$3),--remove-port $$(EQCHECK_SCAN)) \
	  --findings $1/in/reference.findings -o $1/in/reference.v $$(RTL) \
	  > $1/reference.log 2>&1 || { tail -n 30 $1/reference.log; exit 1; }
	@$(if $(filter 1,$3),$$(EQCHECK_UNSCAN),cat) $2 > $1/in/netlist.v
	@cp -r $$(EQCHECK_HINTS) $1/in/hints
	@sed -e "s|@TOP@|$$(TOP)|g" \
	    -e "s|@LIBS@|$$(patsubst %,'%',$$(LIBS))|" -e "s|@CLOCKS@|$$(patsubst %,'%',$$(EQCHECK_CLOCKS))|" \
	    -e "s|' '|', '|g" -e "s|@WALL@|$$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$$(THREADS)|" \
	    tools/eqcheck.yaml > $1/job.yaml
	@$(if $(filter 1,$3),echo '$$(EQCHECK_HOLD)' >> $1/job.yaml)
	@cd "$$$$(realpath $1)" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -E 'Verdict' eqcheck.out || tail -n 20 eqcheck.out; \
	  test $$$$status -eq 0 || { echo "eqcheck exit $$$$status"; exit 1; }
	@touch $$@
endef

EQCHECK_DIR        := $(BUILD)/eqcheck
EQCHECK_LAYOUT_DIR := $(BUILD)/eqcheck-layout
$(eval $(call eqcheck_rules,$(EQCHECK_DIR),$(SYNTH_NETLIST),0))
$(eval $(call eqcheck_rules,$(EQCHECK_LAYOUT_DIR),$(PROOF_LAYOUT_NETLIST),1))
PROOF_DIRS         := $(EQCHECK_DIR) $(EQCHECK_LAYOUT_DIR)

equivalence: $(EQCHECK_DIR)/passed

equivalence-layout: $(EQCHECK_LAYOUT_DIR)/passed
