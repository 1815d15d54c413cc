# Production test checks

.PHONY: revision-test scan-bound scan-bound-test scan-capture scan-capture-test tap-sequence tap-sequence-test \
        mbist-force mbist-force-test

# Memory bounding in one capture, on the netlist that CHECK_STAGE selects
BOUND_DIR ?= $(CHECKS)/scan-bound

scan-bound: $(CHECK_DEPENDS)
	@bash scripts/scan_bound.sh $(CHECK_NETLIST) $(BOUND_DIR)

# The check must fail with one AND gate of the level-2 table's read data removed
scan-bound-test:
	@echo "scan-bound-test: tests/cases/scan_bound_open.py must fail"
	@rm -rf $(CHECKS)/scan-bound-test && mkdir -p $(CHECKS)/scan-bound-test
	@python3 tests/cases/scan_bound_open.py $(CHECK_NETLIST) $(CHECKS)/scan-bound-test/open.v --macro u_l2
	@bash scripts/expect_failure.sh scan-bound-test $(CHECKS)/scan-bound-test/scan-bound.log \
	    "[1-9][0-9]* of [0-9]+ flops with (QN|D) unknown (before|after) the capture" \
	    bash scripts/scan_bound.sh $(CHECKS)/scan-bound-test/open.v $(CHECKS)/scan-bound-test/run
	@echo "scan-bound-test: PASS"

# Capture on each clock alone and on all three, then unload every flop
CAPTURE_DIR ?= $(CHECKS)/scan-capture
CAPTURE_PATTERNS ?= 4
CAPTURE_SEED ?= 1

scan-capture: $(CHECK_DEPENDS)
	@bash scripts/scan_capture.sh $(CHECK_NETLIST) $(CAPTURE_DIR) $(CAPTURE_PATTERNS) $(CAPTURE_SEED)

# The check must fail with the falling-edge flops moved to the tail of their chains, and name the
# flop that shifts before the first of them samples it
scan-capture-test:
	@echo "scan-capture-test: tests/cases/scan_order_tail.py must fail"
	@rm -rf $(CHECKS)/scan-capture-test && mkdir -p $(CHECKS)/scan-capture-test
	@python3 tests/cases/scan_order_tail.py $(CHECK_NETLIST) $(CHECKS)/scan-capture-test/tail.v \
	    --lost $(CHECKS)/scan-capture-test/lost.txt
	@bash scripts/expect_failure.sh scan-capture-test $(CHECKS)/scan-capture-test/scan-capture.log \
	    "^chain +[0-9]+: $$(head -1 $(CHECKS)/scan-capture-test/lost.txt | sed 's/[][$$.*^\\]/\\&/g') \(position [0-9]+\) is never observed" \
	    bash scripts/scan_capture.sh $(CHECKS)/scan-capture-test/tail.v $(CHECKS)/scan-capture-test/run \
	    $(CAPTURE_PATTERNS) $(CAPTURE_SEED)
	@echo "scan-capture-test: PASS"

# Memory test sequence: the interface document's table against the TAP driver's
SEQUENCE_DOC ?= doc/interface.rst
SEQUENCE_DIR ?= $(CHECKS)/tap-sequence

tap-sequence: $(SOURCE_DEPENDS)
	@echo "tap-sequence: $(SEQUENCE_DOC) against $(BENCH_DIR)/mcw_tap_driver.sv"
	@rm -rf $(SEQUENCE_DIR) && mkdir -p $(SEQUENCE_DIR)
	@$(RTL_SIMULATION) $(SIMULATOR_TOP) mcw_tap_program_tb tests/netlist/mcw_tap_program_tb.sv $(BENCH_REVISION) $(BENCH_DIR)/mcw_tap_driver.sv \
	    > $(SEQUENCE_DIR)/listing.log 2>&1 || { tail -20 $(SEQUENCE_DIR)/listing.log; echo "tap-sequence: FAIL"; exit 1; }
	@python3 scripts/tap_sequence.py $(SEQUENCE_DOC) $(SEQUENCE_DIR)/listing.log

# The check must fail on a table whose wait is shorter than the driver's
tap-sequence-test:
	@echo "tap-sequence-test: tests/cases/tap_sequence_wait.sed must fail"
	@rm -rf $(CHECKS)/tap-sequence-test && mkdir -p $(CHECKS)/tap-sequence-test
	@sed -f tests/cases/tap_sequence_wait.sed doc/interface.rst > $(CHECKS)/tap-sequence-test/interface.rst
	@$(RTL_SIMULATION) $(SIMULATOR_TOP) mcw_tap_program_tb tests/netlist/mcw_tap_program_tb.sv $(BENCH_REVISION) $(BENCH_DIR)/mcw_tap_driver.sv \
	    > $(CHECKS)/tap-sequence-test/listing.log 2>&1
	@bash scripts/expect_failure.sh tap-sequence-test $(CHECKS)/tap-sequence-test/tap-sequence.log \
	    "step 7, TCK cycles: the document says '160', the driver '200'" \
	    python3 scripts/tap_sequence.py $(CHECKS)/tap-sequence-test/interface.rst $(CHECKS)/tap-sequence-test/listing.log
	@echo "tap-sequence-test: PASS"

# Memory test with one read bit of each macro type forced, on the RTL
FORCE_DIR ?= $(CHECKS)/mbist-force
FORCE_MUTANTS := tests/cases/sram_64x64.mismatch.sed tests/cases/sram_64x64.compare_check.sed

mbist-force: $(SOURCE_DEPENDS)
	@RTL_FILES="$(CHECK_RTL)" BENCH_DIR=$(BENCH_DIR) BENCH_REVISION=$(BENCH_REVISION) bash scripts/mbist_force.sh $(FORCE_DIR)

# The check must fail on each mutant of the level-1 count macro's BIST compare
mbist-force-test: $(SOURCE_DEPENDS)
	@echo "mbist-force-test: $(FORCE_MUTANTS) must fail"
	@rm -rf $(CHECKS)/mbist-force-test && mkdir -p $(CHECKS)/mbist-force-test
	@for edit in $(FORCE_MUTANTS); do \
	    name=$$(basename $$edit .sed); \
	    RTL_FILES="$(CHECK_RTL)" BENCH_DIR=$(BENCH_DIR) BENCH_REVISION=$(BENCH_REVISION) bash scripts/expect_failure.sh mbist-force-test $(CHECKS)/mbist-force-test/$$name.log \
	        "u_cnt1 stuck: status 0x4000, expected 0x4800" \
	        bash scripts/mbist_force.sh $(CHECKS)/mbist-force-test/$$name $$edit || exit 1; \
	done
	@echo "mbist-force-test: PASS"

# The testbench must fail on an RTL whose revision field has one bit flipped
# The message it must fail with is read from the expected revision, bit 0 of ID flipped, so that a
# new revision changes only revision/.
REVISION_EDIT := tests/cases/mcw_ring.revision_bit.sed
REVISION_ID := $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f]*\);.*/\1/p" $(BENCH_REVISION) | tr A-F a-f)
REVISION_FLIPPED := $(shell printf '%08x' $$((0x$(REVISION_ID) ^ 1)))

revision-test: $(SOURCE_DEPENDS)
	@test -n "$(REVISION_ID)" || { echo "revision-test: FAIL, no ID_VALUE in $(BENCH_REVISION)"; exit 1; }
	@echo "revision-test: $(REVISION_EDIT) must fail the testbench with ID 0x$(REVISION_FLIPPED)"
	@rm -rf $(CHECKS)/revision-test && mkdir -p $(CHECKS)/revision-test
	@RTL_FILES="$(CHECK_RTL)" BENCH_REVISION=$(BENCH_REVISION) bash scripts/expect_failure.sh revision-test \
	    $(CHECKS)/revision-test/bench.log "MISMATCH .*: ID reads 0x$(REVISION_FLIPPED), expected 0x$(REVISION_ID)" \
	    bash scripts/revision_bench.sh $(CHECKS)/revision-test/run $(REVISION_EDIT) release_errors
	@echo "revision-test: PASS"
