.PHONY: all
all:

include tools/sim.mk
