# ----------------------------------------------------------------------
# Makefile
# Builds, checks and signs off mollendo-frag
# ----------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

FLOW_LEVELS = frag_slice:slice
include tools/flow.mk

# The top synthesizes with the slice as a black box, so CI's early run
# needs no slice view
TOP_EARLY_INPUT = build/top_flow/synth/frag_top.v
include tools/top.mk
include tools/sim.mk
include tools/flat.mk
include tools/handoff.mk
include tools/eqcheck.mk
include tools/dft_top.mk

LEVELS = frag_slice frag_top

.PHONY: all ci test model-test cases function function-frag_slice function-frag_top \
        check-selftest clean

all: frag_slice-place frag_top-place

# ----------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_frag_model.py

cases:
	$(PYTHON) model/gen_slice_cases.py
	$(PYTHON) model/gen_top_cases.py
	git diff --exit-code -- tests/cases

# ----------------------------------------------------------------------
# Function: lock, design, bench and mutants at each level
# ----------------------------------------------------------------------

function: function-frag_slice function-frag_top

# coverage and mutants run with the bench from the first landing on
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function-frag_slice:
	$(SIGNOFF) run signoff/frag_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_slice.function

function-frag_top:
	$(SIGNOFF) run signoff/frag_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top.function

# ----------------------------------------------------------------------
# Own checks seen failing on a bad input
# ----------------------------------------------------------------------

check-selftest: xcheck-selftest alert-latency-selftest frag_slice-equivalence-selftest \
                frag_slice-scan-shift-selftest
	! $(PYTHON) flow/checks/flat_summary.py tests/cases/checks/flat_summary_negative.txt
	! $(PYTHON) flow/checks/ir_report.py --block tests/cases/checks/ir_top_vdda_high.json \
	  --top tests/cases/checks/ir_top_vdda_high.json
	! $(PYTHON) flow/checks/vt_share.py tests/cases/checks/vt_share_slvt_heavy.v
	! $(PYTHON) flow/checks/keepout_wires.py --def tests/cases/checks/keepout_wire_cross.def

# ----------------------------------------------------------------------
# Own checks on the signed-off levels
# ----------------------------------------------------------------------

# static drop of every rail, both levels added, against the 2% target
ir-report:
	$(PYTHON) flow/checks/ir_report.py --block build/signoff/frag_slice/report.json \
	  --top build/signoff/frag_top/report.json

# no other signal wire below M8 over the sensor and its keep-out
keepout-wires:
	$(PYTHON) flow/checks/keepout_wires.py --def $(TOP_FINAL)/frag_top.def

# SLVT share of each level's final netlist
vt-share:
	$(PYTHON) flow/checks/vt_share.py build/slice_flow/orfs/results/asap7/frag_slice/base/6_final.v
	$(PYTHON) flow/checks/vt_share.py $(TOP_RESULTS)/6_final.v

.PHONY: ir-report keepout-wires vt-share

# ----------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------

# Each step runs even when an earlier one fails, and the target fails if
# any did. The slice is signed off first, since the top's run needs it.
SIGNOFF_STEPS = frag_slice-signoff frag_slice-views frag_top-signoff \
                flat-timing ir-report xcheck alert-latency frag_slice-equivalence \
                frag_slice-scan-shift frag_top-scan-shift keepout-wires vt-share handoff

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

test: model-test check-selftest xcheck alert-latency function frag_slice-place frag_slice-check \
      frag_slice-equivalence frag_slice-scan-shift frag_slice-early frag_top-early

ci: test

clean:
	rm -rf build/*
