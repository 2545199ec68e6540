# Tool command lines, included by the Makefile

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis runs tools/synth.tcl, which takes its inputs from the environment. A constraint that
# it cannot run is only a warning there (SDC-002), so the log is searched for it.
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 && ! grep 'SDC-002' $(1)

# Stages source hooks from this folder for what only the router's own commands give
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks
LAYOUT_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# One layout stage: $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# A testbench, compiled and run at once: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# A gate-level netlist with the kit's cell models, which start from X: $(call simulate_netlist,FILE_LIST,TOP,SEED)
# Their specify blocks are left out, since every delay and limit in them is zero.
simulate_netlist = $(SIMULATOR) sim -nospecify -f $(1) --top $(2) --seed $(3)

# The same with a dump module as a second top: $(call simulate_netlist_vcd,FILE_LIST,TOP,DUMP_TOP,SEED)
simulate_netlist_vcd = $(SIMULATOR) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  -f $(1) --top $(2) --top $(3) --seed $(4)

# Equivalence reference: the RTL as read, flat, without the outputs named: $(call write_reference,FILE,PORTS,LOG)
write_reference = $(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions \
  $(addprefix --remove-port ,$(2)) --findings $(1).findings -o $(1) $(RTL_FILES) > $(3) 2>&1

# Equivalence job and its inputs, copied below it: $(call equiv_job,JOB_FILE,REFERENCE,NETLIST,STAGES)
equiv_job = python3 tools/equiv_job.py --job $(1) --top $(DESIGN) --reference $(2) --netlist $(3) --hints $(4) \
  --lib $(SLOW_LIBS) --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) --remove-port $(EQUIV_REMOVED_PORTS) \
  --budget-s $(EQUIV_BUDGET_S) --threads $(THREADS)

# An equivalence job, run in its own real folder: $(call prove_equal,JOB_FILE)
# The checker refuses a path through a link, and build/ may be one. Only exit 0 is a proof: 2 is no answer.
prove_equal = cd "$$(realpath $(dir $(1)))" && status=0 && \
  { $(EQUIVALENCE) --config $(notdir $(1)) > equiv.out 2>&1 || status=$$?; } && \
  { grep -h 'Verdict:' equiv.out || tail -20 equiv.out; } && exit $$status

# Versions, as each tool prints them
tool_versions = for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do $$tool --version | head -1; done
