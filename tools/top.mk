# ------------------------------------------------------------------
# top.mk  command line of the top's synthesis
# ------------------------------------------------------------------
# flow/top.mk runs the top's synthesis through this variable and its
# layout through PLACE_ROUTE of tools/tools.mk.

SYNTHESIZE_TOP = gatesyn tools/synth_top.tcl
