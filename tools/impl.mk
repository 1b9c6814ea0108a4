FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PLATFORM_DIR

# synthesis
SYNTHESIS = gatesyn
SYNTHESIS_THREADS ?= 8
SYNTHESIS_EFFORT ?= medium
# $(call synthesize,LEVEL,OUT_DIR,FILE_LIST,SDC,LOG)
synthesize = SYNTH_DIR=$(2) SYNTH_FILELIST=$(3) SYNTH_SDC=$(4) \
	SYNTH_THREADS=$(SYNTHESIS_THREADS) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
	$(SYNTHESIS) tools/synth/$(1).tcl > $(5) 2>&1
# a constraint that synthesis could not apply fails the run
synthesis_log_check = ! grep -E 'Warning: \[SDC-|^ERROR' $(1)
# $(call write_reference,TOP,FILE_LIST,REMOVED_PORTS,OUT,LOG); kit cells in the RTL come from the sequential library
REFERENCE_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
write_reference = $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(REFERENCE_LIBS)) -f $(2) \
	$(addprefix --remove-port ,$(3)) -o $(4) > $(5) 2>&1

# place and route; a stage script reads its inputs from FLOW_* in the environment
LAYOUT = laypnr
LAYOUT_THREADS ?= 8
# commands of this router that stage scripts reach through procs of their own
export FLOW_TOOL_HOOKS := tools/layout/hooks.tcl
# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -exit $(1) > $(2) 2>&1
# log lines that fail a stage: a constraint that matched nothing, or an error that the script let pass
LAYOUT_LOG_FAILS = \[WARNING STA-[0-9]+\] .*(not found|matched nothing)|\[ERROR
layout_log_check = ! grep -E '$(LAYOUT_LOG_FAILS)' $(1)

# equivalence of a netlist with its RTL; the job runs in a real folder with its inputs in in/
EQUIVALENCE = eqcheck
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_WALL ?= 1800
equivalence_job = tools/eqcheck/$(1).yaml
# $(call equivalence,LEVEL,FOLDER,LOG)
equivalence = sed -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	-e 's|@WALL@|$(EQUIVALENCE_WALL)|' $(call equivalence_job,$(1)) > $(2)/job.yaml && \
	cd $(2) && $(EQUIVALENCE) --config job.yaml > $(3) 2>&1

# $(call equivalence_run,JOB,FOLDER,HINTS), HINTS as a job list such as ['in/stages'] or [];
# the exit status goes to FOLDER/JOB.status, and only 0 is a proof
equivalence_run = sed -e 's|@PLATFORM@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
	-e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e "s|@HINTS@|$(3)|" $(call equivalence_job,$(1)) > $(2)/$(1).yaml && \
	( cd -P $(2) && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status )
# exit status of a run that found a difference, as against no answer or a refused input
EQUIVALENCE_DIFFERS := 1
# $(call equivalence_result,JOB,FOLDER): verdict and figures of a run, failing unless it was a proof
equivalence_result = echo '$(1):' && sed -n 's/.*\] Verdict: /  /p' $(2)/$(1).out && \
	grep -h -E '^"(comparison|counted|resources)"' $(2)/$(1).json | sed 's/^/  /' && test "$$(cat $(2)/$(1).status)" = 0
