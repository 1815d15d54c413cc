# mcw build

include tools/tools.mk

BUILD := build/flow
CONTEXTS := 32
MODES := func shift capture mbist
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL := $(sort $(wildcard rtl/*.v))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_HOOKS) $(SDC)
export FLOW_BUILD := $(BUILD)

# Sources of the own checks and sign-off
# A metal revision of this base keeps its stages, patched sources and sign-off configuration in
# eco/, whose make include sets these before the defaults below.
-include $(wildcard eco/*.mk)
SIGNOFF_CONFIG ?= signoff/mcw.toml
SIGNOFF_STAGE ?= final
SIGNOFF_LAYOUT ?= layout views
CHECK_RTL ?= $(RTL)
BENCH_DIR ?= tb
BENCH_REVISION ?= revision/mcw_revision.sv
DESIGN_FILE ?= design.json
SOURCE_DEPENDS ?=

.PHONY: all synth floorplan place report report-sta picture check check-test design-check sdc-check \
        early equivalence ci-flow ci clean FORCE cts route eco final gds layout signoff signoff-release ir-layers function
.DELETE_ON_ERROR:
.SECONDARY:

all: place report report-sta picture check

# Content stamps
# A stage's stamp lists the sums of its inputs and changes only when one of them does, so a stage
# reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run a layout stage: $(1) script, $(2) input, $(3) log
define layout
	@echo "$(notdir $(@D)): $(1) on $(2)"
	@FLOW_INPUT=$(2) $(LAYOUT) $(1) > $(3) 2>&1 || { tail -30 $(3); echo "$(notdir $(@D)): FAIL, log in $(3)"; exit 1; }
	@grep -h "Design area" $(3) | tail -1 || true
endef

# Synthesis
$(BUILD)/synth/inputs: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SDC),CONTEXTS=$(CONTEXTS) $(SYNTHESIS_VERSION))

$(BUILD)/synth/mcw.v: $(BUILD)/synth/inputs
	@echo "synth: CONTEXTS=$(CONTEXTS), $(words $(RTL)) RTL files"
	@$(SYNTHESIS) $(@D) $(CONTEXTS) $(RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; echo "synth: FAIL"; exit 1; }
	@grep -hE "$(SYNTHESIS_SUMMARY)" $(@D)/synth.log || true
	@python3 scripts/cell_counts.py $@ > $(@D)/counts.txt || true
	@head -30 $(@D)/counts.txt

synth: $(BUILD)/synth/mcw.v

# Floorplan: die, macros, taps, pins and power grid
$(BUILD)/floorplan/inputs: $(BUILD)/synth/mcw.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/floorplan/mcw.odb: $(BUILD)/floorplan/inputs
	$(call layout,flow/floorplan.tcl,$(BUILD)/synth/mcw.v,$(@D)/floorplan.log)
	@python3 flow/power_sources.py --check $(@D)/bumps.txt signoff/mcw_common.toml

floorplan: $(BUILD)/floorplan/mcw.odb

# Scan flops
$(BUILD)/scan/inputs: $(BUILD)/floorplan/mcw.odb FORCE
	$(call stamp,$< flow/scan_replace.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/scan/mcw.odb: $(BUILD)/scan/inputs
	$(call layout,flow/scan_replace.tcl,$(BUILD)/floorplan/mcw.odb,$(@D)/scan.log)

# First global placement
$(BUILD)/global/inputs: $(BUILD)/scan/mcw.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/global/mcw.odb: $(BUILD)/global/inputs
	$(call layout,flow/global_place.tcl,$(BUILD)/scan/mcw.odb,$(@D)/global.log)

# Spare cell clusters
$(BUILD)/spares/inputs: $(BUILD)/global/mcw.odb FORCE
	$(call stamp,$< flow/spares.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/spares/mcw.odb: $(BUILD)/spares/inputs
	$(call layout,flow/spares.tcl,$(BUILD)/global/mcw.odb,$(@D)/spares.log)
	@grep -h "^spares: [0-9]* clusters" $(@D)/spares.log

# Scan chains
$(BUILD)/stitch/inputs: $(BUILD)/spares/mcw.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/stitch/mcw.odb: $(BUILD)/stitch/inputs
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/spares/mcw.odb,$(@D)/stitch.log)
	@tail -1 $(@D)/stitch.log

# Placement
$(BUILD)/place/inputs: $(BUILD)/stitch/mcw.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/place/mcw.odb: $(BUILD)/place/inputs
	$(call layout,flow/place.tcl,$(BUILD)/stitch/mcw.odb,$(@D)/place.log)

place: $(BUILD)/place/mcw.odb

# Clock trees and timing repair at both corners
$(BUILD)/cts/inputs: $(BUILD)/place/mcw.odb FORCE
	$(call stamp,$< flow/clock_tree.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/cts/mcw.odb: $(BUILD)/cts/inputs
	$(call layout,flow/clock_tree.tcl,$(BUILD)/place/mcw.odb,$(@D)/cts.log)
	@grep -h "^clock: after" $(@D)/cts.log

cts: $(BUILD)/cts/mcw.odb

# Global and detailed routing
$(BUILD)/route/inputs: $(BUILD)/cts/mcw.odb FORCE
	$(call stamp,$< flow/route.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/route/mcw.odb: $(BUILD)/route/inputs
	$(call layout,flow/route.tcl,$(BUILD)/cts/mcw.odb,$(@D)/route.log)
	@grep -h "^route:" $(@D)/route.log

route: $(BUILD)/route/mcw.odb

# Timing repair on the routed wires
$(BUILD)/eco/inputs: $(BUILD)/route/mcw.odb FORCE
	$(call stamp,$< flow/eco.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

# Each mode and corner is repaired in a session of its own, on the layout that the one before left.
ECO_MODES := func capture mbist shift
ECO_CORNERS := SS FF

$(BUILD)/eco/mcw.odb: $(BUILD)/eco/inputs
	@input=$(BUILD)/route/mcw.odb; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "eco: $$mode mode at $$corner on $$input"; \
	    FLOW_INPUT=$$input FLOW_MODE=$$mode FLOW_CORNER=$$corner $(LAYOUT) flow/eco.tcl > $(@D)/eco_$${mode}_$$corner.log 2>&1 \
	        || { tail -30 $(@D)/eco_$${mode}_$$corner.log; echo "eco: FAIL, log in $(@D)/eco_$${mode}_$$corner.log"; exit 1; }; \
	    grep -h "^eco: $$mode" $(@D)/eco_$${mode}_$$corner.log | tail -2; \
	    input=$(@D)/$${mode}_$$corner.odb; \
	done; done; cp $$input $@

eco: $(BUILD)/eco/mcw.odb

# Fill, final netlist and parasitics
$(BUILD)/final/inputs: $(BUILD)/eco/mcw.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/final/mcw.odb: $(BUILD)/final/inputs
	$(call layout,flow/final.tcl,$(BUILD)/eco/mcw.odb,$(@D)/final.log)
	@grep -h "^final:" $(@D)/final.log

final: $(BUILD)/final/mcw.odb

# GDS merge of the final DEF with the cell layouts
# The kit ships no layout for its SRAM models, which stay black boxes.
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/gds.inputs: $(BUILD)/final/mcw.odb FORCE
	$(call stamp,$(BUILD)/final/mcw.def flow/gds_merge.py,$(GDS_LEFS) $(GDS_CELLS))

$(BUILD)/final/mcw.gds: $(BUILD)/final/gds.inputs
	@echo "gds: $@"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$(BUILD)/final/mcw.def -rd out=$@ -rd top=mcw \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd allow_empty='fake.*' > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

gds: $(BUILD)/final/mcw.gds

# Picture of the routed layout, drawn from the GDS
$(BUILD)/final/mcw.png: $(BUILD)/final/mcw.gds flow/picture_gds.py
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_gds.py -rd gds=$< -rd out=$@ > $(BUILD)/final/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	@test -s $@

layout: gds $(BUILD)/final/mcw.png

# Whole sign-off of the final layout
# The layout, the views, the whole run with its record and the own checks on the final netlist.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_OWN_CHECKS := checks checks-test revision-test scan-bound scan-bound-test scan-capture scan-capture-test \
                      mbist-force mbist-force-test tap-sequence tap-sequence-test views-readback-test \
                      hold-buffers hold-buffers-test output-hold output-hold-test macro-paths picture-final $(ECO_CHECKS)

signoff: $(SIGNOFF_LAYOUT)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --record || failed="$$failed whole-run"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_STAGE=$(SIGNOFF_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; echo "signoff: every step passed"

# Release bars on the same build, in a folder of their own
signoff-release: $(SOURCE_DEPENDS)
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release

# Drop of each layer on a run's layout, at its worst pin and at each count macro
# The drop maps need OpenROAD's GUI module, which runs offscreen.
IR_RUN ?= build/signoff/mcw
IR_LAYERS := build/ir-layers

ir-layers:
	@mkdir -p $(IR_LAYERS)
	@for net in VDD VSS; do \
	    IR_RUN=$(IR_RUN) IR_NET=$$net IR_OUT=$(IR_LAYERS) QT_QPA_PLATFORM=offscreen \
	        openroad -no_splash -gui -exit -threads 2 scripts/ir_layers.tcl > $(IR_LAYERS)/$$net.log 2>&1 \
	        || { tail -5 $(IR_LAYERS)/$$net.log; echo "ir-layers: FAIL"; exit 1; }; \
	    python3 scripts/ir_split.py $(IR_LAYERS) $$net --radius 2; \
	    for macro in u_cnt1 u_cnt2_even u_cnt2_odd; do \
	        python3 scripts/ir_split.py $(IR_LAYERS) $$net --instance $$macro.u_macro --radius 1; \
	    done; \
	done

# Timing of each mode at the placement
REPORTS := $(foreach mode,$(MODES),$(BUILD)/place/report/$(mode).summary.txt)

$(BUILD)/place/report/%.inputs: $(BUILD)/place/mcw.odb FORCE
	$(call stamp,$< flow/report.tcl flow/report_sta.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(BUILD)/place/report/%.summary.txt: $(BUILD)/place/report/%.inputs
	@echo "report: $* mode"
	@FLOW_INPUT=$(BUILD)/place/mcw.odb FLOW_MODE=$* $(LAYOUT) flow/report.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; echo "report: FAIL"; exit 1; }
	@head -4 $@

report: $(REPORTS)

# The same modes in the static timer, on the layout's wire estimates
# Layout reads some chains slower where case analysis holds a pin, so each mode is read a second time.
$(BUILD)/place/report/%.sta.txt: $(BUILD)/place/report/%.inputs
	@echo "report-sta: $* mode"
	@FLOW_MODE=$* sta -no_splash -exit flow/report_sta.tcl > $(@D)/$*.sta.log 2>&1 || { tail -20 $(@D)/$*.sta.log; exit 1; }
	@head -1 $@

report-sta: $(foreach mode,$(MODES),$(BUILD)/place/report/$(mode).sta.txt)

# Picture of the placed layout
$(BUILD)/place/picture.inputs: $(BUILD)/place/mcw.odb FORCE
	$(call stamp,$(BUILD)/place/mcw.def flow/picture.tcl,)

$(BUILD)/place/mcw.png: $(BUILD)/place/picture.inputs
	@echo "picture: $@"
	@FLOW_INPUT=$(BUILD)/place/mcw.def FLOW_OUTPUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }
	@test -s $@

picture: $(BUILD)/place/mcw.png

# Own checks of the placed design
check: $(BUILD)/place/mcw.odb
	@echo "check: floorplan and scan targets"
	@python3 scripts/check_floorplan.py $(BUILD)/place/mcw.def --settings flow/settings.tcl
	@echo "check: threshold voltage mix"
	@python3 scripts/cell_counts.py $(BUILD)/place/mcw.v > $(BUILD)/place/counts.txt; status=$$?; tail -1 $(BUILD)/place/counts.txt; exit $$status

# The check must fail on a pin moved to the wrong side
check-test:
	@echo "check-test: tests/cases/pin_wrong_side.def must fail"
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/pin_wrong_side.def --settings flow/settings.tcl --only pins \
	        > $(BUILD)/check_test.log 2>&1; then \
	    cat $(BUILD)/check_test.log; echo "check-test: FAIL, the bad pin passed"; exit 1; fi
	@grep "FAIL" $(BUILD)/check_test.log
	@grep -q "cell_valid is on the east edge" $(BUILD)/check_test.log || { echo "check-test: FAIL, wrong reason"; exit 1; }
	@echo "check-test: PASS"

design-check: $(BUILD)/place/mcw.odb
	@echo "design-check: macros and supply pins"
	@FLOW_INPUT=$< $(LAYOUT) flow/check_design.tcl > $(BUILD)/place/check_design.log 2>&1 || { grep FAIL $(BUILD)/place/check_design.log; tail -5 $(BUILD)/place/check_design.log; exit 1; }
	@tail -1 $(BUILD)/place/check_design.log

# Every mode's constraints match the design and leave no endpoint open
sdc-check: $(REPORTS)
	@echo "sdc-check: names that match nothing and unconstrained endpoints"
	@status=0; for mode in $(MODES); do \
	    if grep -E '$(LAYOUT_UNMATCHED)' $(BUILD)/place/report/$$mode.log; then \
	        echo "sdc-check: FAIL, $$mode constraints name what is not there"; status=1; fi; \
	    if ! grep -q "^unconstrained endpoints 0$$" $(BUILD)/place/report/$$mode.summary.txt; then \
	        grep "^unconstrained" $(BUILD)/place/report/$$mode.summary.txt; \
	        echo "sdc-check: FAIL, $$mode has unconstrained endpoints"; status=1; fi; \
	done; test $$status -eq 0 && echo "sdc-check: PASS"

# Early sign-off of the constraints and taps
early: $(BUILD)/place/mcw.odb
	signoff run signoff/mcw.toml --early $(BUILD)/place/mcw.def

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below.
EQUIVALENCE_LIBS := $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
                    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lib/NLDM/$(macro).lib)

equivalence: $(BUILD)/place/mcw.odb
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	@FLOW_INPUT=$< FLOW_OUTPUT=$(BUILD)/equivalence/in/net.v $(LAYOUT) flow/equivalence_netlist.tcl > $(BUILD)/equivalence/netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/equivalence/netlist.log; exit 1; }
	@$(REFERENCE) -G CONTEXTS=$(CONTEXTS) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	    -o $(BUILD)/equivalence/in/ref.v $(RTL) > $(BUILD)/equivalence/reference.log 2>&1 || { tail -20 $(BUILD)/equivalence/reference.log; exit 1; }
	@cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call equivalence_job,$(BUILD)/equivalence/job.yaml,$(EQUIVALENCE_LIBS))
	@cd $$(cd $(BUILD)/equivalence && pwd -P) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    if [ $$status -eq 0 ]; then echo "equivalence: PASS"; else echo "equivalence: FAIL ($$status)"; exit 1; fi

# Flow that CI runs: synthesis to placement, with the checks that must stop a landing
ci-flow: place sdc-check design-check check check-test

# Testbench, mutants and coverage on the RTL
function: $(SOURCE_DEPENDS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j 8

ci:
	@passed=0; failed=0; \
	for step in function revision-test mbist-force mbist-force-test ci-flow early equivalence; do \
	    echo "== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks of what sign-off does not measure, production test and hand-off views
include scripts/checks.mk
include scripts/test.mk
include flow/views.mk
