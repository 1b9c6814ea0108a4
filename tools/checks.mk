CHECKS_TOOLS_INCLUDED := 1

# simulator, four states
CHECK_SIM ?= poppy sim
CHECK_SIM_FLAGS = --threads 4 --seed 1 --timescale 1ns/1ps
CHECK_SIM_NETLIST_FLAGS = -nospecify

# $(call CHECK_SIM_RUN,CACHE_DIR,TOP,FILES,MORE) compiles and runs a bench, and fails on $error
CHECK_SIM_RUN = $(CHECK_SIM) $(CHECK_SIM_FLAGS) --cache $(1) --top $(2) $(4) $(3)

# timer for the flat run across the levels
CHECK_TIMER ?= laypnr
CHECK_TIMER_FLAGS = -threads 4 -no_splash -exit

# $(call CHECK_TIMER_RUN,SCRIPT,LOG)
CHECK_TIMER_RUN = $(CHECK_TIMER) $(CHECK_TIMER_FLAGS) -log $(2) $(1)
