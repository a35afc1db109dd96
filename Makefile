THREADS ?= 8
TRACKER_DEPTH ?= 14

export THREADS TRACKER_DEPTH

.PHONY: all help
all: help

help:
	@echo "targets: bench model stack synth floorplan place cts route final signoff ci"

include $(wildcard mk/*.mk)
