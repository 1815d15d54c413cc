# Hand-off views

.PHONY: views views-readback views-readback-test

# Folders and inputs
# VIEWS_INPUT may name an earlier stage's folder for the read-back, which then needs a SPEF beside
# its database. The views target also copies the GDS from there.
VIEW_CORNERS := SS TT FF
VIEWS_INPUT ?= $(BUILD)/final
VIEWS ?= $(BUILD)/views
VIEWS_BUMPS ?= $(BUILD)/floorplan/bumps.txt
READBACK ?= $(VIEWS)/readback
READBACK_LEF ?= $(VIEWS)/mcw.lef
READBACK_CORNERS ?= $(VIEW_CORNERS)
READBACK_TEST ?= build/views-test/readback-test

VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/mcw_$(corner),.lib .ports .spef))
VIEW_BLOCK_FILES := $(addprefix $(VIEWS)/,mcw.raw.lef mcw.straps mcw.v mcw_physical.v)
VIEW_MODE_FILES := $(foreach mode,$(MODES),$(VIEWS)/mcw_$(mode).sdc)

$(VIEWS)/inputs: $(VIEWS_INPUT)/mcw.odb FORCE
	$(call stamp,$< $(VIEWS_INPUT)/mcw.spef $(VIEWS_BUMPS) flow/views.tcl flow/views_sdc.tcl flow/views_ports.tcl $(FLOW_COMMON),$(LAYOUT_VERSION) $(VIEW_CORNERS) $(MODES))

# Timing models, a corner a session
# The slow corner's session also writes the raw abstract, both netlists and the straps.
$(VIEW_CORNER_FILES) $(VIEW_BLOCK_FILES) &: $(VIEWS)/inputs
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner corner on $(VIEWS_INPUT)/mcw.odb"; \
	    FLOW_INPUT=$(VIEWS_INPUT)/mcw.odb FLOW_CORNER=$$corner FLOW_VIEWS=$(VIEWS) $(LAYOUT) flow/views.tcl \
	        > $(VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -30 $(VIEWS)/views_$$corner.log; echo "views: FAIL, log in $(VIEWS)/views_$$corner.log"; exit 1; }; \
	    grep -h "^views: wrote .*lib" $(VIEWS)/views_$$corner.log; \
	done

# Constraints of each mode, a mode a session
$(VIEW_MODE_FILES) &: $(VIEWS)/inputs
	@for mode in $(MODES); do \
	    FLOW_INPUT=$(VIEWS_INPUT)/mcw.odb FLOW_MODE=$$mode FLOW_VIEWS=$(VIEWS) $(LAYOUT) flow/views_sdc.tcl \
	        > $(VIEWS)/sdc_$$mode.log 2>&1 \
	        || { tail -30 $(VIEWS)/sdc_$$mode.log; echo "views: FAIL, log in $(VIEWS)/sdc_$$mode.log"; exit 1; }; \
	    grep -h "^views: wrote" $(VIEWS)/sdc_$$mode.log; \
	done

# Abstract with the supply pins at the bumps
$(VIEWS)/mcw.lef: $(VIEWS)/mcw.raw.lef $(VIEWS)/mcw.straps $(VIEWS_BUMPS) flow/views_lef.py
	@python3 flow/views_lef.py $(VIEWS)/mcw.raw.lef $(VIEWS)/mcw.straps $(VIEWS_BUMPS) $@

# Filled GDS, merged with the cell layouts
$(VIEWS)/mcw.gds: $(VIEWS_INPUT)/mcw.gds
	@cp $< $@
	@echo "views: copied $< to $@"

# Read the views back in a parent
# Each corner places the block from its abstract and model and times its ports, and the check
# compares what the parent saw with the netlist, the interface, the settings, the bumps and the
# block's own port timing.
# READBACK_ONLY=1 reads the views as they stand, without bringing them up to date first.
views-readback: $(if $(READBACK_ONLY),,$(VIEW_CORNER_FILES) $(VIEW_BLOCK_FILES) $(READBACK_LEF))
	@mkdir -p $(READBACK)
	@python3 flow/views_readback.py top $(VIEWS)/mcw.v $(READBACK)/mcw_top.v
	@status=0; for corner in $(READBACK_CORNERS); do \
	    echo "views-readback: $$corner corner, abstract $(READBACK_LEF)"; \
	    if ! FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$$corner FLOW_READBACK=$(READBACK) FLOW_ABSTRACT=$(READBACK_LEF) \
	            $(LAYOUT) flow/views_readback.tcl > $(READBACK)/readback_$$corner.log 2>&1; then \
	        tail -20 $(READBACK)/readback_$$corner.log; echo "views-readback: FAIL, $$corner session failed"; status=1; continue; fi; \
	    python3 flow/views_readback.py check --seen $(READBACK)/seen_$$corner.txt --netlist $(VIEWS)/mcw.v \
	        --liberty $(VIEWS)/mcw_$$corner.lib --block-ports $(VIEWS)/mcw_$$corner.ports --bumps $(VIEWS_BUMPS) \
	        > $(READBACK)/check_$$corner.txt 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)|^  [^ ]" $(READBACK)/check_$$corner.txt | grep -v " worst " ; \
	    tail -1 $(READBACK)/check_$$corner.txt; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-readback: PASS"; else echo "views-readback: FAIL"; exit 1; fi

# The read-back must fail on an abstract with one pin moved to another edge, on one with a pin
# dropped, and on the slow model read as the fast one
views-readback-test: $(VIEW_CORNER_FILES) $(VIEW_BLOCK_FILES) $(VIEWS)/mcw.lef
	@echo "views-readback-test: tests/cases/views_pin_moved.txt, views_pin_dropped.txt and views_fast_model_slow.sed must fail"
	@mkdir -p $(READBACK_TEST)
	@python3 tests/cases/views_lef_edit.py tests/cases/views_pin_moved.txt $(VIEWS)/mcw.lef $(READBACK_TEST)/pin_moved.lef
	@bash scripts/expect_failure.sh views-readback-test $(READBACK_TEST)/pin_moved.log "rd_beat is on the north .*expected south" \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-readback READBACK_ONLY=1 \
	    READBACK_LEF=$(READBACK_TEST)/pin_moved.lef READBACK=$(READBACK_TEST)/pin_moved READBACK_CORNERS=SS
	@python3 tests/cases/views_lef_edit.py tests/cases/views_pin_dropped.txt $(VIEWS)/mcw.lef $(READBACK_TEST)/pin_dropped.lef
	@bash scripts/expect_failure.sh views-readback-test $(READBACK_TEST)/pin_dropped.log "port desc_data\[63\] has no pin" \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-readback READBACK_ONLY=1 \
	    READBACK_LEF=$(READBACK_TEST)/pin_dropped.lef READBACK=$(READBACK_TEST)/pin_dropped READBACK_CORNERS=SS
	@rm -rf $(READBACK_TEST)/slow_model && mkdir -p $(READBACK_TEST)/slow_model
	@sed -f tests/cases/views_fast_model_slow.sed $(VIEWS)/mcw_SS.lib > $(READBACK_TEST)/slow_model/mcw_FF.lib
	@ln -s $(abspath $(VIEWS)/mcw_FF.ports $(VIEWS)/mcw.v) $(READBACK_TEST)/slow_model/
	@bash scripts/expect_failure.sh views-readback-test $(READBACK_TEST)/slow_model.log "hold slack -[0-9.]+ ps in the parent" \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory views-readback READBACK_ONLY=1 \
	    VIEWS=$(READBACK_TEST)/slow_model READBACK_LEF=$(VIEWS)/mcw.lef READBACK=$(READBACK_TEST)/slow_model/readback READBACK_CORNERS=FF
	@echo "views-readback-test: PASS"

views: $(VIEW_MODE_FILES) $(VIEWS)/mcw.gds views-readback
	@ls $(VIEWS)
