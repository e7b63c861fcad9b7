# ------------------------------------------------------------------
# tools.mk  command lines of synthesis and layout tools
# ------------------------------------------------------------------
# flow/flow.mk runs every step through these variables.

THREADS ?= 4

# synthesis: a script, with its settings in the environment
SYNTHESIZE    = gatesyn tools/synth.tcl

# layout: one OpenROAD script a stage
PLACE_ROUTE   = laypnr -threads $(THREADS) -no_splash -exit

# the layout tool's own commands and options, which the stage scripts
# call by procedures of neutral names
export LAYOUT_HOOKS = tools/hooks.tcl

# versions, as tools/README.rst lists them
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
