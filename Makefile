.PHONY: all
all:

include tools/sim.mk
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
