# Tools of the sign-off scripts

# gate-level simulation, in four states
SIGNOFF_GATESIM ?= tools/gatesim.sh
export SIM

# timing sessions on the flow's own databases and netlists
SIGNOFF_DB_RUN ?= $(PNR_RUN)
