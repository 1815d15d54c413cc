# Release 1.2: a metal revision of the 1.1 base

# The base is rebuilt from the committed flow, checked against its recorded hashes, and changed
# in metal by eco/release-1.2.tcl. The RTL and bench of 1.2 are the base's with
# eco/release-1.2.patch applied, in a copy under build/eco.
ECO_PATCH := eco/release-1.2.patch
ECO_SOURCES := build/eco/src
ECO_STAGE := $(BUILD)/metal_eco
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL))
BASE_HASHES := runs/release-1.1.sha256

# Settings of the own checks and sign-off for 1.2
SIGNOFF_CONFIG := signoff/mcw_1_2.toml
SIGNOFF_STAGE := metal_eco
SIGNOFF_LAYOUT := $(ECO_SOURCES)/done $(ECO_STAGE)/mcw.gds $(ECO_STAGE)/mcw.png views
SOURCE_DEPENDS := $(ECO_SOURCES)/done
CHECK_RTL := $(ECO_RTL)
BENCH_DIR := $(ECO_SOURCES)/tb
DESIGN_FILE := eco/design.json
SPARES_USED := eco/spares-used.tsv
VIEWS_INPUT := $(ECO_STAGE)
ECO_CHECKS := mask-diff mask-diff-test

.PHONY: eco-sources eco-synth metal-eco base-hashes mask-diff mask-diff-test

# Patched copy of the RTL and bench
$(ECO_SOURCES)/inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(RTL) $(sort $(wildcard tb/*.sv)),)

$(ECO_SOURCES)/done: $(ECO_SOURCES)/inputs
	@echo "eco-sources: $(ECO_PATCH) on a copy of rtl/ and tb/"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	@cp -r rtl tb $(ECO_SOURCES)/
	@patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH) || { echo "eco-sources: FAIL, the patch does not apply"; exit 1; }
	@touch $@

eco-sources: $(ECO_SOURCES)/done

# Synthesis of the patched RTL, which the equivalence checks compare the revision with
build/eco/synth/inputs: $(ECO_SOURCES)/done FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl $(SDC),CONTEXTS=$(CONTEXTS) $(SYNTHESIS_VERSION))

build/eco/synth/mcw.v: build/eco/synth/inputs
	@echo "eco-synth: CONTEXTS=$(CONTEXTS), the patched RTL"
	@$(SYNTHESIS) $(@D) $(CONTEXTS) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; echo "eco-synth: FAIL"; exit 1; }
	@grep -hE "$(SYNTHESIS_SUMMARY)" $(@D)/synth.log || true

eco-synth: build/eco/synth/mcw.v

# The rebuilt base must equal the recorded 1.1 layout
base-hashes: $(BUILD)/final/mcw.gds
	@echo "base-hashes: $(BUILD)/final/mcw.def and mcw.gds against $(BASE_HASHES)"
	@sha256sum --check --strict $(BASE_HASHES) || { echo "base-hashes: FAIL, the rebuilt base differs from release 1.1"; exit 1; }

# Metal revision on the routed base
$(ECO_STAGE)/inputs: $(BUILD)/final/mcw.gds build/eco/synth/mcw.v FORCE
	$(call stamp,$(BUILD)/final/mcw.def $(BUILD)/final/mcw.gds eco/release-1.2.tcl $(FLOW_COMMON),$(LAYOUT_VERSION))

$(ECO_STAGE)/mcw.odb: $(ECO_STAGE)/inputs
	@$(MAKE) --no-print-directory base-hashes
	$(call layout,eco/release-1.2.tcl,$(BUILD)/final/mcw.odb,$(@D)/metal_eco.log)
	@grep -h "^metal-eco:" $(@D)/metal_eco.log

metal-eco: $(ECO_STAGE)/mcw.odb

# The floorplan writes the bump list beside its database
# Without this rule make looks for the file before the floorplan of a new build has run, and
# then holds it for missing when the views ask for it.
$(BUILD)/floorplan/bumps.txt: $(BUILD)/floorplan/mcw.odb
	@test -f $@

# GDS and picture of the revision
$(ECO_STAGE)/gds.inputs: $(ECO_STAGE)/mcw.odb FORCE
	$(call stamp,$(ECO_STAGE)/mcw.def flow/gds_merge.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO_STAGE)/mcw.gds: $(ECO_STAGE)/gds.inputs
	@echo "gds: $@"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_STAGE)/mcw.def -rd out=$@ -rd top=mcw \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd allow_empty='fake.*' > $(ECO_STAGE)/gds.log 2>&1 || { tail -20 $(ECO_STAGE)/gds.log; exit 1; }
	@tail -1 $(ECO_STAGE)/gds.log

$(ECO_STAGE)/mcw.png: $(ECO_STAGE)/mcw.gds flow/picture_gds.py
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_gds.py -rd gds=$< -rd out=$@ > $(ECO_STAGE)/picture.log 2>&1 \
	    || { tail -20 $(ECO_STAGE)/picture.log; exit 1; }

# Layers on which the revision differs from the base
# Only M1 to M7 and the vias V1 to V6 (GDS layers 19 to 70) may change.
MASK_LAYERS := 19,20,30,40,50,60,70,21,25,35,45,55,65

mask-diff: $(ECO_STAGE)/mcw.gds
	@$(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final/mcw.gds $(ECO_STAGE)/mcw.gds --may-change $(MASK_LAYERS)

# The comparison must fail on a gate shape moved by 4 nm
mask-diff-test: $(ECO_STAGE)/mcw.gds
	@echo "mask-diff-test: tests/cases/mask_move_shape.py must fail"
	@mkdir -p $(CHECKS)/mask-diff-test
	@$(PYTHON_EXE) tests/cases/mask_move_shape.py $(ECO_STAGE)/mcw.gds $(CHECKS)/mask-diff-test/moved.gds
	@bash scripts/expect_failure.sh mask-diff-test $(CHECKS)/mask-diff-test/mask-diff.log \
	    "gate 7/0 differs, and the revision may not change it" \
	    $(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final/mcw.gds $(CHECKS)/mask-diff-test/moved.gds --may-change $(MASK_LAYERS)
	@echo "mask-diff-test: PASS"
