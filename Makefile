# ----------------------------------------------------------------------
# Makefile                  build, test and sign-off of butterwort_mc
# ----------------------------------------------------------------------

SHELL        := /bin/bash
CONFIG       := signoff/butterwort_mc.toml
SIGNOFF_JOBS ?= 6

.PHONY: all ci ci-signoff ci-early signoff signoff-full lock
all: place

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The bench and mutants run beside the flow, so the two share the cores. CI places in a variant
# of its own without timing-driven placement, whose repair takes 20 to 40 minutes at this size
# and decides nothing that CI checks; the flow's own runs keep it.
CI_FLOW = FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0

ci:
	$(MAKE) -j2 $(CI_FLOW) ci-signoff ci-flow
	$(MAKE) $(CI_FLOW) ci-early check-floorplan

ci-signoff: kit
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff-ci

ci-early: ci-flow
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff-early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

lock:
	signoff lock

signoff: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
