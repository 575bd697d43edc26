BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include mk/sim.mk
include mk/grades.mk
include mk/synth.mk
include mk/tile.mk
include mk/top.mk
include mk/check.mk
include mk/formal.mk
include mk/variants.mk
include mk/signoff.mk
include mk/power.mk
include mk/decks.mk
include mk/release.mk

.PHONY: all test ci signoff clean

all: place-tile place-top

test: ci

clean:
	rm -rf $(BUILD)/*
