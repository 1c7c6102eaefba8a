# ============================================================================
# tools.mk : installed tool commands and thread counts
# ============================================================================

# synthesis
SYNTH_THREADS := 4
SYNTH         := gatesyn --no-guess tools/synth.tcl $(SYNTH_THREADS)

# place and route
PNR_THREADS := 8
PNR         := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation
SIM_THREADS := 2
SIM         := poppy sim --threads $(SIM_THREADS)
SIM_TOP     := --top-module
SIM_CHECK   := --lint-only
SIM_BENCH   := --timescale 1ns/1ps

# equivalence, whose job file takes LEC_THREADS as its threads key
LEC_THREADS := 4
LEC_WALL    := 1200
LEC         := eqcheck --config
LEC_RUN     := tools/equivalence.sh --threads $(LEC_THREADS) --wall $(LEC_WALL)
