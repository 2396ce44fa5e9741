# TOOL COMMANDS
THREADS ?= 4

SYNTH      = gatesyn
SYNTH_TCL  = tools/synth.tcl
PNR        = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM        = poppy sim
VERILATE   = poppy verilate
EQUIV      = eqcheck --threads $(THREADS)

# Netlists land here, one folder per level
synth_dir     = build/synth/$(1)
synth_netlist = build/synth/$(1)/$(1).v

# SYNTHESIS
# The stamp holds the sha256 of every input, so a level is redone only when
# the content of its sources, constraints or script changes.
build/synth/%.v: build/synth/%.inputs.sha256
	@mkdir -p $(dir $@)
	@rm -f $@ $(dir $@)counts.txt
	nice $(SYNTH) $(SYNTH_TCL) $(notdir $*) $(dir $@) $(THREADS) > $(dir $@)synth.log 2>&1 \
	  || { tail -30 $(dir $@)synth.log; exit 1; }
	@grep -E '^(cells|wns|slvt)' $(dir $@)counts.txt || true

# PLACE-AND-ROUTE SCRIPTS
# $(call pnr_run,SCRIPT,LOG) runs one OpenROAD Tcl script in the router.
pnr_run = nice $(PNR) -log $(2) $(1)

# SIMULATION
# $(call sim_run,FILELIST,TOP,SEED,PLUSARGS)
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3) $(4)

# The top-level bench's four-state runs. SEED in the random start stands for
# the seed that a run gives with +random_start.
bench_env = FOURSTATE_SIM='$(SIM)' \
  FOURSTATE_RANDOM='--two-state=random:SEED --two-state-module tinamou_stb'

# EQUIVALENCE
# $(call equiv_run,LEVEL) proves the level's synthesized netlist equal to its RTL
equiv_run = nice tools/equiv.sh $(1) $(THREADS)

# $(call equiv_layout_run,LEVEL,DATABASE,FOLDER) proves the netlist of a layout database equal to the RTL
equiv_layout_run = nice tools/equiv.sh $(1) $(THREADS) $(2) $(3)
