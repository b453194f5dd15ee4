# ==============================================================================
# Makefile  Build, test and sign-off targets of the wds block
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF  = signoff run signoff/wds.toml
SIGNOFF_INT4 = signoff run signoff/wds_int4.toml
JOBS    ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all vectors model-test bench bench-lanes bench-int4 mutants coverage ci test early own-checks int4-own-checks int4-xcheck signoff signoff-base signoff-final handoff handoff-int4 \
	handoff-update-base handoff-update-int4 clean

all: flow-final

include flow/flow.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------

vectors:
	$(PYTHON) model/wds_vectors.py --out tests/cases
	$(PYTHON) model/wds_queue_error_vectors.py --out tests/cases

model-test:
	$(PYTHON) model/test_wds_model.py

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The block is built at two lanes; the bench also runs at the other lane
# counts of the accepted range, on the RTL only.
bench-lanes:
	$(PYTHON) scripts/bench_lanes/bench_lanes.py --lanes 3 --out build/bench_lanes/3
	$(PYTHON) scripts/bench_lanes/bench_lanes.py --lanes 4 --out build/bench_lanes/4

# The final revision's bench runs on the patched copy.
bench-int4: int4-src
	$(SIGNOFF_INT4) --only lock,design,bench --out build/signoff/int4-bench

mutants:
	$(SIGNOFF) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(JOBS) --out build/signoff/coverage

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

early: flow-global-place
	$(SIGNOFF) --early $(FLOW_ODB)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

ci: model-test bench bench-lanes bench-int4 xcheck int4-xcheck abstract-check mutants coverage flow-check early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both revisions are built to GDS, each with its ECO stage, and their views
# handed off. The final revision starts from the base's routed database, so
# its flow waits for the base's; two jobs let the base's sign-off run while
# the final revision is laid out. The base's sign-off then gets only
# SIGNOFF_JOBS_BESIDE jobs, since the final revision's detailed route holds
# twelve of the fifteen cores. Each revision's own checks run whatever its
# verdict, and any failure fails the target.
SIGNOFF_JOBS_BESIDE ?= 3

signoff:
	$(MAKE) --no-print-directory -j2 -k signoff-base signoff-final

signoff-base: flow-handoff
	$(SIGNOFF) -j $(SIGNOFF_JOBS_BESIDE) $(SIGNOFF_FLAGS) --out build/signoff/wds; verdict=$$?; \
		$(MAKE) --no-print-directory -k own-checks; checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

signoff-final: handoff-int4
	$(SIGNOFF_INT4) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wds_int4; verdict=$$?; \
		$(MAKE) --no-print-directory -k int4-own-checks; checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

# The final revision's checks read its patched RTL and its own build folder.
int4-own-checks: int4-src
	$(MAKE) CHECKS_RESULTS=$(INT4_BUILD)/results/asap7/wds/base CHECKS_BUILD=build/int4/checks CHECKS_REVISION=int4 \
		XCHECK_DESIGN=eco/int4/design.json CHECKS_UTILIZATION="--utilization 47 --tolerance 1.0" \
		xcheck vt-mix scan-shift port-clocks floorplan-check

int4-xcheck: int4-src
	$(MAKE) --no-print-directory CHECKS_BUILD=build/int4/checks XCHECK_DESIGN=eco/int4/design.json xcheck

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Each revision's views go to build/handoff/REVISION. The final revision's
# are built too once its routed database exists.
INT4_ROUTED = $(wildcard $(INT4_BUILD)/results/asap7/wds/base/6_final.odb)

handoff: flow-handoff $(if $(INT4_ROUTED),handoff-int4)

handoff-int4: int4-flow-handoff

# The abstract and the pin table are committed in handoff/REVISION.
handoff-update-base: flow-handoff-update

handoff-update-int4: int4-flow-handoff-update

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff build/handoff
