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
	$(MAKE) $(CI_FLOW) ci-early check-floorplan check-reset-skew

ci-signoff: kit
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-early: ci-flow
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff-early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

lock:
	signoff lock

# The whole sign-off run and the project's own checks all run, and the target fails if any of
# them failed. The picture of the routed design is refreshed on the way. SIGNOFF_ARGS=--record
# writes runs/signoff.csv.
signoff: final
	@status=0; \
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out build/signoff \
	    $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks sim-icarus-reset || status=1; \
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) picture-routed || status=1; \
	exit $$status
