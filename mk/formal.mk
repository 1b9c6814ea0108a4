# formal proofs of the wide counters

SBY ?= sby
FORMAL_DIR := build/formal
FORMAL_PROOFS := lane_counters err_aggregate
FORMAL_TASKS := prove cover
FORMAL_FAULTS = $(sort $(wildcard tests/cases/formal/*.sed))

# each task also has its own time limit in its .sby file; this one ends a run that hangs
FORMAL_WALL ?= 600

.PHONY: formal formal-faults

# $(call formal_run,SBY_FILE,TASK,WORK_DIR) prints the first word of the task's status, or ERROR without one
formal_run = rm -rf $(3) && timeout $(FORMAL_WALL) $(SBY) -f -d $(3) $(1) $(2) > $(3).log 2>&1; \
	status=$$(awk 'NR == 1 {print $$1}' $(3)/status 2>/dev/null); echo "$${status:-ERROR}"

# the first failed assertion of a run, as file and line
formal_failed_line = grep -m 1 -o 'failed assertion .*' $(1) | sed 's/.* at //'

formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; start=$$(date +%s); \
	for proof in $(FORMAL_PROOFS); do \
		for task in $(FORMAL_TASKS); do \
			begin=$$(date +%s); \
			status=$$($(call formal_run,tb/formal/$$proof.sby,$$task,$(FORMAL_DIR)/$$proof-$$task)); \
			echo "$$proof $$task: $$status in $$(( $$(date +%s) - begin )) s"; \
			[ "$$status" = PASS ] || { failed=1; tail -n 5 $(FORMAL_DIR)/$$proof-$$task.log; }; \
		done; \
	done; \
	echo "FORMAL $$( [ $$failed = 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# each fault is a sed script named after its unit; the unit's source comes from the proof's own file list
formal-faults:
	@test -n "$(FORMAL_FAULTS)" || { echo "FAIL no fault under tests/cases/formal"; exit 2; }
	@mkdir -p $(FORMAL_DIR)/faults
	@failed=0; \
	for fault in $(FORMAL_FAULTS); do \
		name=$$(basename $$fault .sed); \
		proof=$${name%%-*}; \
		dir=$(FORMAL_DIR)/faults/$$name; \
		source=$$(awk -v file=$$proof.sv '$$1 == file {print $$2}' tb/formal/$$proof.sby 2>/dev/null); \
		if [ -z "$$source" ] || [ ! -f "$$source" ]; then \
			echo "$$name: FAIL, no source of $$proof in tb/formal/$$proof.sby"; failed=1; continue; \
		fi; \
		rm -rf $$dir && mkdir -p $$dir; \
		sed -f $$fault $$source > $$dir/$$proof.sv; \
		if cmp -s $$source $$dir/$$proof.sv; then \
			echo "$$name: FAIL, the fault changes nothing in $$source"; failed=1; continue; \
		fi; \
		sed "s|^$$proof.sv $$source\$$|$$proof.sv $$dir/$$proof.sv|" tb/formal/$$proof.sby > $$dir/$$proof.sby; \
		status=$$($(call formal_run,$$dir/$$proof.sby,prove,$$dir/prove)); \
		if [ "$$status" = FAIL ]; then \
			echo "$$name: caught, proof FAIL at $$($(call formal_failed_line,$$dir/prove.log))"; \
		else \
			echo "$$name: MISSED, proof $$status"; failed=1; \
		fi; \
	done; \
	echo "FORMAL FAULTS $$( [ $$failed = 0 ] && echo PASS || echo FAIL )"; \
	exit $$failed

CLEAN_DIRS += $(FORMAL_DIR)
