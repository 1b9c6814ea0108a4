SETTLING_TOOLS_INCLUDED := 1

# $(call SETTLING_SIM,CACHE_DIR,TOP,FILES) compiles once into the cache and runs one seed, given as {seed};
# the later --seed takes the place of the one in POPPY_FLAGS
SETTLING_SIM = $(POPPY) sim $(POPPY_FLAGS) --seed {seed} --cache $(1) --top $(2) $(3)
