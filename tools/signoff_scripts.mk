# Tools of the sign-off scripts

# gate-level simulation, in four states
SIGNOFF_GATESIM ?= tools/gatesim.sh
export SIM
