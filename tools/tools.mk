# ----------------------------------------------------------------------------
# tools.mk : commands of the team tools for the Makefile
# ----------------------------------------------------------------------------

# Synthesis is gatesyn with the script beside this file. The run record makes
# the exit code tell whether the run came to its end.
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# The router is laypnr, which runs the flow's OpenROAD scripts.
ROUTER = laypnr -exit -no_init -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
