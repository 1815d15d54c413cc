# Tool command lines

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Synthesis message with the final timing estimate
SYNTHESIS_SUMMARY = FLOW-040

# Layout
LAYOUT = laypnr -threads 8 -no_splash -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Layout runs of the own checks and the views, at four threads beside other runs
LAYOUT_CHECKS = laypnr -threads 4 -no_splash -exit

# Procedures that hold the layout tool's own commands and options, sourced by every stage
export FLOW_HOOKS := tools/layout_hooks.tcl

# Messages of a constraint that names nothing or does nothing
LAYOUT_UNMATCHED = STA-0363|STA-0366|STA-0471|STA-0391|not found|does nothing

# Simulation
SIMULATOR = poppy sim

# Simulator options: threads, top module, kit cell models run without their timing blocks,
# and a SAIF of the nets from a start time in the bench's precision (1 ps) inside a scope
SIMULATOR_OPTIONS = --threads 4
SIMULATOR_TOP = --top
SIMULATOR_GATES = -nospecify
SIMULATOR_ACTIVITY = --activity
SIMULATOR_ACTIVITY_FROM = --activity-from
SIMULATOR_ACTIVITY_SCOPE = --activity-scope

# Equivalence
# The reference is the RTL without the scan outputs. The job lists every clock, holds scan_en
# low and leaves the crossings unchecked, as the design has three asynchronous clocks.
REFERENCE = gatesyn ref --top mcw --remove-port scan_out
EQUIVALENCE = eqcheck --config
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Write the job of the equivalence check: $(1) job file, $(2) Liberty files
define equivalence_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'mcw'"; \
	   echo "verilog_design2_top: 'mcw'"; \
	   echo "liberty_files: [$$(printf "'%s', " $(2) | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk', 'tck']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 8"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(1)
endef
