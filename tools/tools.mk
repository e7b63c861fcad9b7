# ------------------------------------------------------------------
# tools.mk  command lines of synthesis and layout tools
# ------------------------------------------------------------------
# flow/flow.mk runs every step through these variables.

THREADS ?= 4

# synthesis: a script, with its settings in the environment
SYNTHESIZE    = gatesyn tools/synth.tcl

# layout: one OpenROAD script a stage
PLACE_ROUTE   = laypnr -threads $(THREADS) -no_splash -exit

# versions, as tools/README.rst lists them
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
