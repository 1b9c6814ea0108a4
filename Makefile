.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all signoff signoff-targets views clean FORCE

include $(wildcard tools/*.mk)
# releases 1.3 and 1.4 take their file lists from the releases before them, so they come last
include $(filter-out mk/capture.mk mk/fix.mk,$(wildcard mk/*.mk))
include mk/capture.mk
include mk/fix.mk

all: $(ALL_TARGETS)

# independent levels and releases side by side, at most SIGNOFF_JOBS recipes at a time, the tile's
# sign-off runs and the DRC draws on SIGNOFF_CORES, the top's on TOP_SIGNOFF_CORES, and each layout
# stage on its own pinned thread count
SIGNOFF_JOBS ?= 3
signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff-targets

signoff-targets: $(SIGNOFF_TARGETS)

views: $(VIEW_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
