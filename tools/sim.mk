SIM_TOOLS_INCLUDED := 1

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
POPPY ?= poppy
POPPY_FLAGS = --threads 4 --seed 1 --timescale 1ns/1ps -nospecify

# kit cells that the RTL instantiates (clock gates, clock muxes), and the SRAM model of the project
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODELS = tb/models/fakeram_256x64.sv

SIM_DIR ?= build/sim
SIM_DESIGN = python3 scripts/sim/design.py
SIM_RUNS = python3 scripts/sim/runs.py

# $(call SIM_BUILD,DESIGN_JSON,DIR,MODELS) builds DIR/bench in two-state
SIM_BUILD = mkdir -p $(2) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module $$($(SIM_DESIGN) $(1) top) -Mdir $(2) -o bench $$($(SIM_DESIGN) $(1) files) $(3) $(KIT_CELL_MODELS)

# $(call SIM_RUN,DESIGN_JSON,DIR) runs every plusargs entry on DIR/bench
SIM_RUN = $(SIM_RUNS) $(1) -- $(2)/bench

# $(call SIM_FOUR_STATE,DESIGN_JSON,DIR,MODELS) compiles and runs every plusargs entry in four states
SIM_FOUR_STATE = mkdir -p $(2) && $(SIM_RUNS) $(1) -- $(POPPY) sim $(POPPY_FLAGS) --cache $(2) --top $(shell $(SIM_DESIGN) $(1) top) $(shell $(SIM_DESIGN) $(1) files) $(3) $(KIT_CELL_MODELS)
