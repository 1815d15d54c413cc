# Own checks

.PHONY: checks checks-test scan-shift scan-shift-test reset-x reset-x-test vt-mix vt-mix-test \
        instance-power instance-power-test chain-balance chain-balance-test mbist-netlist mbist-netlist-test \
        utilization utilization-test pins pins-test route-layers route-layers-test \
        clock-trees clock-trees-test hold-buffers hold-buffers-test picture-final spares spares-test port-buffers port-buffers-test \
        output-hold output-hold-test macro-paths

# Design under check
# The checks read the final design. CHECK_STAGE=place reads the placed one, which has no clock
# trees or extracted wires, so the clock tree check fails there. CHECK_DEPENDS= checks the files
# as they stand, without bringing the layout up to date first.
CHECK_STAGE ?= final
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/mcw.v
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/mcw.def
CHECK_SPEF ?= $(BUILD)/$(CHECK_STAGE)/mcw.spef
CHECK_DEPENDS ?= $(BUILD)/$(CHECK_STAGE)/mcw.odb
CHECKS := build/checks

# Limits of the specification
SLVT_LIMIT_PCT := 35
# Idle standard-cell power, in percent of the workload's
IDLE_LIMIT_PCT := 15
# Power of one instance with its macros at the workload, release 3.0
WORKLOAD_LIMIT_MW := 45
# Power of one instance with its macros at idle, release 3.0
IDLE_TOTAL_LIMIT_MW := 5
UTILIZATION_FROZEN_PCT := 54
SPARE_REACH_UM := 30
CHAIN_SPREAD_PCT := $(shell sed -n 's/^set scan_balance_pct //p' flow/settings.tcl)

# Simulation sources and commands
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
               $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS ?= $(sort $(wildcard rtl/macros/*.v))
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['files']))")
RTL_SIMULATION = $(SIMULATOR) $(SIMULATOR_OPTIONS)
GATE_SIMULATION = $(SIMULATOR) $(SIMULATOR_OPTIONS) $(SIMULATOR_GATES)
export CELL_MODELS MACRO_MODELS BENCH_FILES RTL_SIMULATION GATE_SIMULATION SIMULATOR_TOP \
       SIMULATOR_ACTIVITY SIMULATOR_ACTIVITY_FROM SIMULATOR_ACTIVITY_SCOPE

# Power runs in OpenROAD, or in any tool that takes its commands
# A layout with its clock trees is timed with propagated clocks.
POWER_ENGINE ?= openroad -no_splash -exit -threads 4
POWER_CLOCKS ?= $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)
export POWER_ENGINE POWER_CLOCKS

# The clock tree check reads the layout tool's own database, so it runs in that tool
CHECK_LAYOUT ?= $(or $(LAYOUT_CHECKS),$(LAYOUT))

checks: scan-shift reset-x vt-mix instance-power chain-balance mbist-netlist utilization pins route-layers clock-trees \
        spares port-buffers

checks-test: scan-shift-test reset-x-test vt-mix-test instance-power-test chain-balance-test mbist-netlist-test \
             utilization-test pins-test route-layers-test clock-trees-test spares-test port-buffers-test

# Scan shift
SCAN_DIR ?= $(CHECKS)/scan-shift

scan-shift: $(CHECK_DEPENDS)
	@bash scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_DEF) $(SCAN_DIR)

# The shift must fail with a flop held out of shift, and the trace with two flops exchanged
scan-shift-test:
	@echo "scan-shift-test: tests/cases/scan_enable_tied.txt and scan_swap.txt must fail"
	@mkdir -p $(CHECKS)/scan-shift-test
	@python3 tests/cases/scan_edit.py tests/cases/scan_enable_tied.txt $(CHECK_NETLIST) $(CHECKS)/scan-shift-test/enable_tied.v
	@bash scripts/expect_failure.sh scan-shift-test $(CHECKS)/scan-shift-test/enable_tied.log "^chain  6: .* [1-9][0-9]* wrong" \
	    $(MAKE) --no-print-directory scan-shift CHECK_DEPENDS= CHECK_NETLIST=$(CHECKS)/scan-shift-test/enable_tied.v \
	    SCAN_DIR=$(CHECKS)/scan-shift-test/enable_tied
	@python3 tests/cases/scan_edit.py tests/cases/scan_swap.txt $(CHECK_NETLIST) $(CHECKS)/scan-shift-test/swap.v
	@bash scripts/expect_failure.sh scan-shift-test $(CHECKS)/scan-shift-test/swap.log "chain 3 differs .* at position 200" \
	    $(MAKE) --no-print-directory scan-shift CHECK_DEPENDS= CHECK_NETLIST=$(CHECKS)/scan-shift-test/swap.v \
	    SCAN_DIR=$(CHECKS)/scan-shift-test/swap
	@echo "scan-shift-test: PASS"

# Unknown outputs after reset
RESET_DIR ?= $(CHECKS)/reset-x
RESET_RTL ?= $(CHECK_RTL)
RESET_VIEWS ?= rtl netlist

reset-x: $(if $(filter netlist,$(RESET_VIEWS)),$(CHECK_DEPENDS))
	@RTL_FILES="$(RESET_RTL)" NETLIST=$(CHECK_NETLIST) bash scripts/reset_x.sh $(RESET_DIR) $(RESET_VIEWS)

# The RTL check must fail when CONTROL.enable has no reset
# The RTL under check (the base's, or a metal revision's patched copy) is copied flat into rtl/,
# where the bad input's patch finds it.
reset-x-test:
	@echo "reset-x-test: tests/cases/reset_enable_no_reset.patch must fail"
	@rm -rf $(CHECKS)/reset-x-test && mkdir -p $(CHECKS)/reset-x-test/rtl
	@cp $(CHECK_RTL) $(CHECKS)/reset-x-test/rtl/
	@patch -s -p1 -d $(CHECKS)/reset-x-test < tests/cases/reset_enable_no_reset.patch
	@bash scripts/expect_failure.sh reset-x-test $(CHECKS)/reset-x-test/reset-x.log "cell_ready is unknown" \
	    $(MAKE) --no-print-directory reset-x RESET_VIEWS=rtl RESET_DIR=$(CHECKS)/reset-x-test/run \
	    RESET_RTL="$(addprefix $(CHECKS)/reset-x-test/rtl/,$(notdir $(CHECK_RTL)))"
	@echo "reset-x-test: PASS"

# Threshold voltage mix
vt-mix: $(CHECK_DEPENDS)
	@python3 scripts/vt_mix.py $(CHECK_NETLIST) --limit $(SLVT_LIMIT_PCT)

vt-mix-test:
	@echo "vt-mix-test: tests/cases/vt_slvt_heavy.v must fail"
	@bash scripts/expect_failure.sh vt-mix-test $(CHECKS)/vt-mix-test/vt-mix.log "FAIL, SLVT 42.86%" \
	    $(MAKE) --no-print-directory vt-mix CHECK_DEPENDS= CHECK_NETLIST=tests/cases/vt_slvt_heavy.v
	@echo "vt-mix-test: PASS"

# Power of one instance at the workload and at idle, macros included
POWER_DIR ?= $(CHECKS)/instance-power
IDLE_ACTIVITY_EDIT ?=

instance-power: $(CHECK_DEPENDS)
	@IDLE_ACTIVITY_EDIT="$(IDLE_ACTIVITY_EDIT)" bash scripts/instance_power.sh $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) \
	    $(POWER_DIR) $(WORKLOAD_LIMIT_MW) $(IDLE_TOTAL_LIMIT_MW) $(IDLE_LIMIT_PCT)

# The check must fail on idle activity with every clock gate open, and with every macro clock
# pin toggling each cycle as in release 2.0
# The idle activity is doctored rather than the gates forced open in the simulation, because the
# register gates also act as the load enables of their registers.
instance-power-test:
	@echo "instance-power-test: idle activity from tests/cases/gates_open.py and macro_gates_open.py must fail"
	@bash scripts/expect_failure.sh instance-power-test $(CHECKS)/instance-power-test/gates-open.log \
	    "FAIL, idle standard-cell power" \
	    $(MAKE) --no-print-directory instance-power CHECK_DEPENDS= POWER_DIR=$(CHECKS)/instance-power-test/gates-open \
	    IDLE_ACTIVITY_EDIT="python3 tests/cases/gates_open.py"
	@bash scripts/expect_failure.sh instance-power-test $(CHECKS)/instance-power-test/macro-gates-open.log \
	    "FAIL, idle power [0-9.]+ mW with the macros" \
	    $(MAKE) --no-print-directory instance-power CHECK_DEPENDS= POWER_DIR=$(CHECKS)/instance-power-test/macro-gates-open \
	    IDLE_ACTIVITY_EDIT="python3 tests/cases/macro_gates_open.py"
	@echo "instance-power-test: PASS"

# Scan chain balance, in the DEF and in the netlist
chain-balance: $(CHECK_DEPENDS)
	@echo "chain-balance: $(CHECK_DEF) and $(CHECK_NETLIST), limit $(CHAIN_SPREAD_PCT)%"
	@mkdir -p $(CHECKS)/chain-balance
	@python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/settings.tcl --only chains; layout=$$?; \
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --balance $(CHAIN_SPREAD_PCT) > $(CHECKS)/chain-balance/netlist.log; \
	netlist=$$?; grep -E "^(scan chains:|  |FAIL)" $(CHECKS)/chain-balance/netlist.log; \
	if [ $$layout -eq 0 ] && [ $$netlist -eq 0 ]; then echo "chain-balance: PASS"; \
	else echo "chain-balance: FAIL"; exit 1; fi

chain-balance-test:
	@echo "chain-balance-test: tests/cases/chains_unbalanced.txt must fail"
	@mkdir -p $(CHECKS)/chain-balance-test
	@python3 tests/cases/scan_edit.py tests/cases/chains_unbalanced.txt $(CHECK_NETLIST) $(CHECKS)/chain-balance-test/unbalanced.v
	@bash scripts/expect_failure.sh chain-balance-test $(CHECKS)/chain-balance-test/chain-balance.log "spread [0-9.]+% is above" \
	    $(MAKE) --no-print-directory chain-balance CHECK_DEPENDS= CHECK_NETLIST=$(CHECKS)/chain-balance-test/unbalanced.v
	@echo "chain-balance-test: PASS"

# Memory test through the TAP on the netlist
MBIST_DIR ?= $(CHECKS)/mbist-netlist

mbist-netlist: $(CHECK_DEPENDS)
	@echo "mbist-netlist: $(CHECK_NETLIST), macro models $(MACRO_MODELS)"
	@rm -rf $(MBIST_DIR) && mkdir -p $(MBIST_DIR)
	@test -s $(CHECK_NETLIST) || { echo "mbist-netlist: FAIL, no netlist $(CHECK_NETLIST)"; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(CHECK_NETLIST) > $(MBIST_DIR)/mcw_rvt.v
	@$(GATE_SIMULATION) $(SIMULATOR_TOP) mcw_mbist_tb tests/netlist/mcw_mbist_tb.sv $(BENCH_REVISION) $(BENCH_DIR)/mcw_tap_driver.sv $(MBIST_DIR)/mcw_rvt.v \
	    $(CELL_MODELS) $(MACRO_MODELS) > $(MBIST_DIR)/simulation.log 2>&1; status=$$?; \
	grep -E "^(mbist|tap): " $(MBIST_DIR)/simulation.log; \
	if [ $$status -eq 0 ] && grep -q "^mbist: PASS" $(MBIST_DIR)/simulation.log; then \
	    echo "mbist-netlist: PASS, $$(sed -n 's/^FIGURE mbist_cycles //p' $(MBIST_DIR)/simulation.log) core cycles"; \
	else grep -q "^mbist: FAIL" $(MBIST_DIR)/simulation.log || tail -20 $(MBIST_DIR)/simulation.log; \
	    echo "mbist-netlist: FAIL"; exit 1; fi

# The check must fail on a level-1 count macro with a stuck bit, and name that macro
mbist-netlist-test:
	@echo "mbist-netlist-test: tests/cases/mbist_stuck_bit.patch must fail"
	@rm -rf $(CHECKS)/mbist-netlist-test && mkdir -p $(CHECKS)/mbist-netlist-test
	@cp -r rtl $(CHECKS)/mbist-netlist-test/rtl
	@patch -s -p1 -d $(CHECKS)/mbist-netlist-test < tests/cases/mbist_stuck_bit.patch
	@bash scripts/expect_failure.sh mbist-netlist-test $(CHECKS)/mbist-netlist-test/mbist-netlist.log "FAIL, status 0x4800, failing macros: u_cnt1$$" \
	    $(MAKE) --no-print-directory mbist-netlist CHECK_DEPENDS= MBIST_DIR=$(CHECKS)/mbist-netlist-test/run \
	    MACRO_MODELS="$(addprefix $(CHECKS)/mbist-netlist-test/,$(MACRO_MODELS))"
	@echo "mbist-netlist-test: PASS"

# Utilization after scan replacement on the frozen outline, and of the layout under check
# The figure at the freeze may differ from the specification's by rounding alone.
UTILIZATION_DEF ?= $(BUILD)/scan/mcw.def

utilization: $(CHECK_DEPENDS)
	@python3 scripts/utilization.py $(UTILIZATION_DEF) --frozen $(UTILIZATION_FROZEN_PCT) --tolerance 0.5 \
	    $(if $(filter-out $(UTILIZATION_DEF),$(CHECK_DEF)),--also $(CHECK_DEF))

utilization-test:
	@echo "utilization-test: tests/cases/utilization_cells_missing.def must fail"
	@bash scripts/expect_failure.sh utilization-test $(CHECKS)/utilization-test/utilization.log "FAIL, 32.42% after scan" \
	    $(MAKE) --no-print-directory utilization CHECK_DEPENDS= UTILIZATION_DEF=tests/cases/utilization_cells_missing.def \
	    CHECK_DEF=tests/cases/utilization_cells_missing.def
	@echo "utilization-test: PASS"

# Pin sides and layers
pins: $(CHECK_DEPENDS)
	@echo "pins: sides and layers in $(CHECK_DEF)"
	@python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/settings.tcl --only pins \
	    && echo "pins: PASS" || { echo "pins: FAIL"; exit 1; }

pins-test:
	@echo "pins-test: tests/cases/pins_wrong_layer.def must fail"
	@bash scripts/expect_failure.sh pins-test $(CHECKS)/pins-test/pins.log "cell_valid is on M5, expected M4" \
	    $(MAKE) --no-print-directory pins CHECK_DEPENDS= CHECK_DEF=tests/cases/pins_wrong_layer.def
	@echo "pins-test: PASS"

# Routing layers: signals up to M7, and only supplies on M8 and M9
route-layers: $(CHECK_DEPENDS)
	@echo "route-layers: wires and vias in $(CHECK_DEF)"
	@python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/settings.tcl --only layers \
	    && echo "route-layers: PASS" || { echo "route-layers: FAIL"; exit 1; }

route-layers-test:
	@echo "route-layers-test: tests/cases/route_layers_signal_on_m8.def must fail"
	@bash scripts/expect_failure.sh route-layers-test $(CHECKS)/route-layers-test/route-layers.log "signal wires on M8" \
	    $(MAKE) --no-print-directory route-layers CHECK_DEPENDS= CHECK_DEF=tests/cases/route_layers_signal_on_m8.def
	@echo "route-layers-test: PASS"

# Skew and insertion delay of each clock tree, on the extracted wires at both corners
# Neither the specification nor the constraints bound them, so the figures are reported and the
# check fails only where a tree can't be measured or a tree cell drives nothing.
TREE_DIR ?= $(CHECKS)/clock-trees
TREE_EDIT ?=
# Release 3.0 holds the core clock's register skew at SS to 100 ps (release 2.0: 126 ps).
TREE_SKEW_LIMIT_PS := 100

clock-trees: $(CHECK_DEPENDS)
	@echo "clock-trees: $(BUILD)/$(CHECK_STAGE)/mcw.odb with $(CHECK_SPEF)"
	@rm -rf $(TREE_DIR) && mkdir -p $(TREE_DIR)
	@status=0; for corner in SS FF; do \
	    FLOW_INPUT=$(BUILD)/$(CHECK_STAGE)/mcw.odb CLOCK_SPEF=$(CHECK_SPEF) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(TREE_DIR)/$$corner.txt CLOCK_EDIT="$(TREE_EDIT)" \
	    CLOCK_SKEW_LIMIT=$$([ $$corner = SS ] && echo $(TREE_SKEW_LIMIT_PS)) \
	        $(CHECK_LAYOUT) scripts/clock_trees.tcl > $(TREE_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -h "^clock-trees: " $(TREE_DIR)/$$corner.log; \
	    test -s $(TREE_DIR)/$$corner.txt && cat $(TREE_DIR)/$$corner.txt || { tail -5 $(TREE_DIR)/$$corner.log; status=1; }; \
	done; \
	echo "clock-trees: no limit on insertion delay in the specification or the constraints"; \
	if [ $$status -eq 0 ]; then echo "clock-trees: PASS, every register measured on a tree, core_clk skew within limit"; \
	else echo "clock-trees: FAIL"; exit 1; fi

# The check must fail when a leaf's registers hang on the clock port, off the tree, when a
# leaf buffer drives nothing, and when a slow leaf spreads the core clock
clock-trees-test:
	@echo "clock-trees-test: tests/cases/clock_trees_off_tree.tcl, clock_trees_idle_leaf.tcl and clock_trees_late_leaf.tcl must fail"
	@bash scripts/expect_failure.sh clock-trees-test $(CHECKS)/clock-trees-test/clock-trees.log \
	    "core_clk has [0-9]+ clock pins on its port net" \
	    $(MAKE) --no-print-directory clock-trees CHECK_DEPENDS= TREE_DIR=$(CHECKS)/clock-trees-test/run \
	    TREE_EDIT=tests/cases/clock_trees_off_tree.tcl
	@bash scripts/expect_failure.sh clock-trees-test $(CHECKS)/clock-trees-test/idle-leaf.log \
	    "1 tree cells drive nothing: clkbuf_leaf_[0-9]+_core_clk/Y" \
	    $(MAKE) --no-print-directory clock-trees CHECK_DEPENDS= TREE_DIR=$(CHECKS)/clock-trees-test/idle-leaf \
	    TREE_EDIT=tests/cases/clock_trees_idle_leaf.tcl
	@bash scripts/expect_failure.sh clock-trees-test $(CHECKS)/clock-trees-test/late-leaf.log \
	    "core_clk register skew [0-9.]+ ps at SS, over the limit" \
	    $(MAKE) --no-print-directory clock-trees CHECK_DEPENDS= TREE_DIR=$(CHECKS)/clock-trees-test/late-leaf \
	    TREE_EDIT=tests/cases/clock_trees_late_leaf.tcl
	@echo "clock-trees-test: PASS"

# Spare clusters against the plan: cells, own ties, open outputs, chains and reach
# A metal revision lists the spares that it uses in SPARES_USED.
SPARES_DIR ?= $(CHECKS)/spares
SPARES_USED ?=

spares: $(CHECK_DEPENDS)
	@echo "spares: $(CHECK_DEF)"
	@mkdir -p $(SPARES_DIR)
	@python3 scripts/spares.py $(CHECK_DEF) --reach $(SPARE_REACH_UM) --table $(SPARES_DIR)/clusters.tsv \
	    $(if $(SPARES_USED),--used $(SPARES_USED))

# The check must fail on a spare input taken off its tie
spares-test:
	@echo "spares-test: tests/cases/spares_cut_tie.py must fail"
	@mkdir -p $(CHECKS)/spares-test
	@python3 tests/cases/spares_cut_tie.py $(CHECK_DEF) $(CHECKS)/spares-test/cut.def
	@bash scripts/expect_failure.sh spares-test $(CHECKS)/spares-test/spares.log \
	    "spare_07_nand2x1_0 \(NAND2x1_ASAP7_75t_R\) is not free" \
	    $(MAKE) --no-print-directory spares CHECK_DEPENDS= CHECK_DEF=$(CHECKS)/spares-test/cut.def \
	    SPARES_DIR=$(CHECKS)/spares-test/run
	@echo "spares-test: PASS"

# Hold cells by class of end point
# Release 3.0 may use no more hold cells than release 2.0.
HOLD_CELL_LIMIT := 1508

hold-buffers: $(CHECK_DEPENDS)
	@mkdir -p $(CHECKS)/hold-buffers
	@python3 scripts/hold_buffers.py $(CHECK_NETLIST) --placed $(BUILD)/place/mcw.v --tree $(BUILD)/cts/mcw.v \
	    --lef $(GDS_LEFS) --table $(CHECKS)/hold-buffers/cells.tsv --limit $(HOLD_CELL_LIMIT)

# The check must fail on a netlist with more copies of its hold cells than the limit
hold-buffers-test:
	@echo "hold-buffers-test: tests/cases/hold_cells_over_limit.py must fail"
	@mkdir -p $(CHECKS)/hold-buffers-test
	@python3 tests/cases/hold_cells_over_limit.py $(CHECK_NETLIST) $(CHECKS)/hold-buffers-test/added.v --limit $(HOLD_CELL_LIMIT)
	@bash scripts/expect_failure.sh hold-buffers-test $(CHECKS)/hold-buffers-test/hold-buffers.log \
	    "FAIL, [0-9]+ hold cells, limit $(HOLD_CELL_LIMIT)" \
	    $(MAKE) --no-print-directory hold-buffers CHECK_DEPENDS= CHECK_NETLIST=$(CHECKS)/hold-buffers-test/added.v
	@echo "hold-buffers-test: PASS"

# Port buffers by their pins
# The block's timing model lumps the wire from a pin to its first cell at the pin, so each port
# buffer must stand by its pin (specification, section Pins).
PORT_BUFFER_REACH_UM := 5

port-buffers: $(CHECK_DEPENDS)
	@python3 scripts/port_buffers.py $(CHECK_DEF) --bound $(PORT_BUFFER_REACH_UM)

# The check must fail on a port buffer moved into the core
port-buffers-test:
	@echo "port-buffers-test: tests/cases/port_buffer_moved.py must fail"
	@mkdir -p $(CHECKS)/port-buffers-test
	@python3 tests/cases/port_buffer_moved.py $(CHECK_DEF) $(CHECKS)/port-buffers-test/moved.def
	@bash scripts/expect_failure.sh port-buffers-test $(CHECKS)/port-buffers-test/port-buffers.log \
	    "FAIL, 1 port buffers stand more than $(PORT_BUFFER_REACH_UM) um from their pins, worst port_buffer_cell_data_190_" \
	    python3 scripts/port_buffers.py $(CHECKS)/port-buffers-test/moved.def --bound $(PORT_BUFFER_REACH_UM)
	@echo "port-buffers-test: PASS"

# Output-port hold at FF as the hold repair at global route read it, against the whole
# sign-off run's routed reading
OUTPUT_HOLD_REPAIR ?= $(BUILD)/route/output_hold_FF.tsv
OUTPUT_HOLD_SIGNOFF ?= build/signoff/mcw/timing/func/FF/sta.tsv

output-hold:
	@echo "output-hold: $(OUTPUT_HOLD_REPAIR) against $(OUTPUT_HOLD_SIGNOFF)"
	@python3 scripts/output_hold.py $(OUTPUT_HOLD_REPAIR) $(OUTPUT_HOLD_SIGNOFF)

# The check must fail on a repair reading 25 ps off sign-off's
output-hold-test:
	@echo "output-hold-test: tests/cases/output_hold_shift.py must fail"
	@mkdir -p $(CHECKS)/output-hold-test
	@python3 tests/cases/output_hold_shift.py $(OUTPUT_HOLD_REPAIR) $(OUTPUT_HOLD_SIGNOFF) \
	    $(CHECKS)/output-hold-test/repair.tsv
	@bash scripts/expect_failure.sh output-hold-test $(CHECKS)/output-hold-test/output-hold.log \
	    "FAIL, 1 of 20 beyond 10 ps" \
	    python3 scripts/output_hold.py $(CHECKS)/output-hold-test/repair.tsv $(OUTPUT_HOLD_SIGNOFF)
	@echo "output-hold-test: PASS"

# Macro clock lead and the worst path at each side of every macro, at SS and FF, on the layout
# and parasitics of the whole sign-off run
MACRO_RUN ?= build/signoff/mcw
MACRO_DIR ?= $(CHECKS)/macro-paths

macro-paths:
	@echo "macro-paths: $(MACRO_RUN)/layout/final.odb"
	@rm -rf $(MACRO_DIR) && mkdir -p $(MACRO_DIR)
	@for corner in SS FF; do \
	    MACRO_INPUT=$(MACRO_RUN)/layout/final.odb MACRO_SPEF=$(MACRO_RUN)/parasitics/$$corner.spef \
	    MACRO_CORNER=$$corner MACRO_MODE=func MACRO_REPORT=$(MACRO_DIR)/$$corner.txt \
	    MACRO_SEQ_LIBERTY=$(MACRO_RUN)/liberty$(PLATFORM)/lib/NLDM \
	        openroad -no_splash -no_init -threads 4 -exit scripts/macro_paths.tcl > $(MACRO_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(MACRO_DIR)/$$corner.log; echo "macro-paths: FAIL at $$corner"; exit 1; }; \
	    test -s $(MACRO_DIR)/$$corner.txt || { echo "macro-paths: FAIL, no table at $$corner"; exit 1; }; \
	    sed -n '1,21p' $(MACRO_DIR)/$$corner.txt; \
	done

# Picture of the final layout for the README
PICTURE_DEPENDS ?= $(BUILD)/$(CHECK_STAGE)/mcw.odb

picture-final: $(PICTURE_DEPENDS)
	@echo "picture-final: $(BUILD)/$(CHECK_STAGE)/mcw_readme.png"
	@mkdir -p $(CHECKS)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_gds.py -rd def_file=$(BUILD)/$(CHECK_STAGE)/mcw.def \
	    -rd lefs="$(GDS_LEFS)" -rd out=$(BUILD)/$(CHECK_STAGE)/mcw_readme.png > $(CHECKS)/picture-final.log 2>&1 \
	    || { tail -20 $(CHECKS)/picture-final.log; exit 1; }
	@grep "^picture:" $(CHECKS)/picture-final.log
