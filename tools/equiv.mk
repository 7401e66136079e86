# ----------------------------------------------------------------------------
# equiv.mk : equivalence command for the Makefile
# ----------------------------------------------------------------------------

# The proof is eqcheck through the script beside this file. It stands apart
# from tools.mk, whose hash is an input of every stage of the flow.
EQUIVALENCE = tools/equiv.sh
