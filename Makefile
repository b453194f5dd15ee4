# ==============================================================================
# Makefile  Build, test and sign-off targets of the wds block
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF  = signoff run signoff/wds.toml
SIGNOFF_INT4 = signoff run signoff/wds_int4.toml
JOBS    ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all vectors model-test bench bench-lanes bench-int4 mutants coverage ci test early own-checks signoff handoff clean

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

# The project's own checks run whatever the verdict, and either failing fails
# the target.
signoff: flow-final
	$(SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wds; verdict=$$?; \
		$(MAKE) -k own-checks; checks=$$?; \
		test $$verdict -eq 0 -a $$checks -eq 0

handoff: flow-handoff

clean:
	rm -rf build/flow build/signoff build/handoff
