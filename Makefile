# ==============================================================================
# Makefile  Build, test and sign-off targets of the wds block
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF  = signoff run signoff/wds.toml
SIGNOFF_INT4 = signoff run signoff/wds_int4.toml
JOBS    ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all vectors model-test bench bench-lanes bench-int4 mutants coverage ci test early own-checks int4-own-checks signoff handoff handoff-int4 \
	handoff-update-base handoff-update-int4 clean

all: flow-final

include flow/flow.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------

vectors:
	$(PYTHON) model/wds_vectors.py --out tests/cases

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

ci: model-test bench bench-lanes bench-int4 xcheck mutants coverage flow-check early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both revisions are built to GDS, each with its ECO stage, and their views
# handed off; the final revision starts from the base's routed database. The
# project's own checks run whatever the verdicts, and any failure fails the
# target.
signoff: flow-final int4-flow-final handoff
	$(SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wds; base=$$?; \
		$(SIGNOFF_INT4) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wds_int4; final=$$?; \
		$(MAKE) -k own-checks; checks=$$?; \
		$(MAKE) -k int4-own-checks; final_checks=$$?; \
		test $$base -eq 0 -a $$final -eq 0 -a $$checks -eq 0 -a $$final_checks -eq 0

# The final revision's layout checks read its own build folder.
int4-own-checks: int4-src
	$(MAKE) CHECKS_RESULTS=$(INT4_BUILD)/results/asap7/wds/base CHECKS_BUILD=build/int4/checks \
		vt-mix scan-shift port-clocks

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
