# Tool commands

# Synthesis: gatesyn with its own Tcl script
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: the stock flow's steps and the project's hooks run in laypnr
ROUTER = /usr/local/bin/laypnr
LAYOUT_SESSION = $(ROUTER) -no_splash -threads $(NUM_CORES) -exit

# The router's own extraction and repair steps, which the ECO script calls
ECO_HOOKS = tools/eco_hooks.tcl

# Equivalence: the RTL written as a flat reference, then eqcheck on a job file,
# against the synthesized netlist with gatesyn's stages as hints, and from the
# synthesized netlist to a placed one register by register
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib))
EQUIV_CHECK = eqcheck --config
EQUIV_RTL_JOB = tools/eqcheck_job.yaml.in
EQUIV_GATES_JOB = tools/eqcheck_gates_job.yaml.in
