# Under --no-guess the run also ends on the tool's own checks of a finished
# layout (hold, limits, cell pins on the grid), which a global placement
# cannot pass yet. Only the clock and constraint checks are kept.
check_run {clocked timed}
source flow/checks.tcl
