# Flow tools

THREADS ?= 4

# synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# place and route
PNR     ?= laypnr
PNR_RUN  = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# open place and route, for pictures
OPENROAD     ?= openroad
OPENROAD_RUN  = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# simulation
SIM ?= poppy

# equivalence
EQCHECK     ?= eqcheck
EQUIV_RUN    = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) THREADS=$(THREADS) tools/equiv.sh
EQUIV_RELEASE_RUN = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) THREADS=$(THREADS)

