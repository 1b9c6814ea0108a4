.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all signoff views clean FORCE

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

all: $(ALL_TARGETS)

signoff: $(SIGNOFF_TARGETS)

views: $(VIEW_TARGETS)

clean:
	rm -rf $(CLEAN_DIRS)

FORCE:
