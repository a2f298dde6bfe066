# simulator commands: unit benches and the block bench in four states

SIM ?= poppy sim --threads 2 --build-threads 2
SIM_SEED ?= 1

# make unit-NAME runs tb/unit/NAME.f with top NAME_tb
unit-%: tb/unit/%.f
	$(SIM) -f $< --top $*_tb --seed $(SIM_SEED)
