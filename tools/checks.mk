# ----------------------------------------------------------------------------
# checks.mk : simulator command of the project's own checks
# ----------------------------------------------------------------------------

# The simulator is Poppy, through the wrapper beside this file.
SIMULATOR = tools/simulate
