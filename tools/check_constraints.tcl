# Constraint check under --no-guess: any warning while the constraints are
# read stops the run. Its end judges only whether every register is clocked
# and every endpoint timed, not the slack of an unrepaired placement.
source flow/stages/constraints.tcl
check_run {clocked timed}
