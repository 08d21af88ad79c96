# ----------------------------------------------------------------------
# Makefile
# Builds, checks and signs off mollendo-frag
# ----------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

# The slice is built from its own files and the two wrappers that it
# uses, so that a change to a wrapper of the top leaves it as it is.
frag_slice_SOURCES = $(wildcard rtl/slice/*_pkg.sv) rtl/common/frag_clock_gate.sv rtl/common/frag_sram.sv \
                     $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv))

FLOW_LEVELS = frag_slice:slice
include tools/flow.mk

# The top synthesizes with the slice as a black box, so CI's early run
# needs no slice view
TOP_EARLY_INPUT = build/top_flow/synth/frag_top.v
include tools/top.mk
include tools/eco.mk
include tools/jumbo.mk
include tools/sim.mk
include tools/flat.mk
include tools/slice_arcs.mk
include tools/handoff.mk
include tools/equivalence.mk
include tools/dft_top.mk
include tools/eco_checks.mk
include tools/jumbo_handoff.mk
include tools/bench_cases.mk
include tools/continuous.mk
include tools/release_2_2.mk

# The hand-off holds the ECO's views too; the ECO's own pass through the
# release's hand-off targets does not recurse.
ifndef ECO_HANDOFF_PASS
handoff: frag_top-eco-handoff
endif

LEVELS = frag_slice frag_top

.PHONY: all ci test model-test cases function function-frag_slice function-frag_top function-frag_top_eco1 \
        function-frag_top_jumbo function-frag_top_continuous \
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

function: function-frag_slice function-frag_top function-frag_top_eco1 function-frag_top_jumbo \
          function-frag_top_continuous function-frag_slice_2_2 function-frag_top_2_2

# coverage and mutants run with the bench from the first landing on
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function-frag_slice:
	$(SIGNOFF) run signoff/frag_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_slice.function

function-frag_top:
	$(SIGNOFF) run signoff/frag_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top.function

# ECO 1 on its patched RTL and bench
function-frag_top_eco1: frag_top-eco-sources
	$(SIGNOFF) run signoff/frag_top_eco1.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top_eco1.function

# The 16 KB buffer derivative on its patched RTL and bench
function-frag_top_jumbo: frag_top_jumbo-sources
	$(SIGNOFF) run signoff/frag_top_jumbo.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top_jumbo.function

# Release 2.1 (ECO 2) on its patched RTL and bench
function-frag_top_continuous: frag_top_continuous-sources
	$(SIGNOFF) run signoff/frag_top_continuous.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top_continuous.function

# ----------------------------------------------------------------------
# Own checks seen failing on a bad input
# ----------------------------------------------------------------------

check-selftest: xcheck-selftest alert-latency-selftest top-probe-selftest frag_slice-equivalence-selftest \
                frag_slice-scan-shift-selftest top-preload-selftest
	mkdir -p $(PROOF_BUILD)
	! $(YOSYS) -q -l $(PROOF_BUILD)/stall_held_reset_one.log -p 'tcl tests/proofs/stall_held_reset.tcl 1'
	grep -q 'model found: FAIL' $(PROOF_BUILD)/stall_held_reset_one.log
	! $(PYTHON) flow/checks/flat_summary.py tests/cases/checks/flat_summary_negative.txt
	! $(PYTHON) flow/checks/ir_report.py --block tests/cases/checks/ir_top_vdda_high.json \
	  --top tests/cases/checks/ir_top_vdda_high.json
	! $(PYTHON) flow/checks/vt_share.py tests/cases/checks/vt_share_slvt_heavy.v
	! $(PYTHON) flow/checks/keepout_wires.py --def tests/cases/checks/keepout_wire_cross.def
	mkdir -p $(HANDOFF_SELFTEST)
	! $(PYTHON) flow/checks/lef_check.py --lef tests/cases/checks/lef_check_bad.lef \
	  --def tests/cases/checks/lef_check_block.def --blocked M1 --grid-layers M8 M9 --open M8 M9 \
	  > $(HANDOFF_SELFTEST)/lef_check.txt
	grep -q 'FAIL size' $(HANDOFF_SELFTEST)/lef_check.txt && grep -q 'FAIL direction' $(HANDOFF_SELFTEST)/lef_check.txt \
	  && grep -q 'FAIL shape' $(HANDOFF_SELFTEST)/lef_check.txt && grep -q 'FAIL obstruction M8' $(HANDOFF_SELFTEST)/lef_check.txt \
	  && grep -q 'FAIL wires' $(HANDOFF_SELFTEST)/lef_check.txt
	! $(PYTHON) flow/checks/liberty_check.py --lib tests/cases/checks/liberty_check_bad.lib \
	  --paths tests/cases/checks/liberty_check_paths.txt > $(HANDOFF_SELFTEST)/liberty_check.txt
	grep -q 'FAIL in_data.4. setup rise' $(HANDOFF_SELFTEST)/liberty_check.txt \
	  && grep -q 'FAIL scan_en setup rise' $(HANDOFF_SELFTEST)/liberty_check.txt
	! $(PYTHON) flow/checks/liberty_check.py --lib tests/cases/checks/liberty_check_bad.lib \
	  --datasheet setup=90 hold=25 delay=180
	! $(PYTHON) flow/checks/report_figures.py drops frag_top=tests/cases/checks/ir_top_vdda_high.json

# The top's floorplan check reads the slice abstract, which CI does not
# build, so its failing case with misplaced frame-buffer SRAMs runs with
# the top's own checks in make signoff.
frag_top-floorplan-selftest: $(SLICE_VIEWS)/frag_slice.lef
	mkdir -p $(TOP_BUILD)
	! $(PYTHON) flow/checks/check_top_floorplan.py --def tests/cases/checks/top_framebuf_bad.def \
	  --config flow/top/config.mk --lef $(SLICE_VIEWS)/frag_slice.lef \
	  --lef views/droop_temp_sensor/droop_temp_sensor.lef > $(TOP_BUILD)/check_framebuf_selftest.txt
	for item in count orientation tracks pairs tier out_pins keepout halo; do \
	  grep -q "FAIL srams/$$item" $(TOP_BUILD)/check_framebuf_selftest.txt || exit 1; \
	done

.PHONY: frag_top-floorplan-selftest

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

YOSYS       ?= yosys
PROOF_BUILD ?= build/proofs

# the egress stall flag's reset value stuck at 0 changes no output
proof-stall-held:
	mkdir -p $(PROOF_BUILD)
	$(YOSYS) -q -l $(PROOF_BUILD)/stall_held_reset.log -p 'tcl tests/proofs/stall_held_reset.tcl 0'
	grep 'stall_held_reset:' $(PROOF_BUILD)/stall_held_reset.log

.PHONY: proof-stall-held

# ----------------------------------------------------------------------
# Own checks on the signed-off levels
# ----------------------------------------------------------------------

# static drop of every rail, both levels added, against the 2% target
ir-report:
	$(PYTHON) flow/checks/ir_report.py --block $(SLICE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

# no other signal wire below M8 over the sensor and its keep-out
KEEPOUT_DEF ?= $(TOP_FINAL)/frag_top.def

keepout-wires:
	$(PYTHON) flow/checks/keepout_wires.py --def $(KEEPOUT_DEF)

# SLVT share of each level's final netlist
VT_SLICE_NETLIST ?= build/slice_flow/orfs/results/asap7/frag_slice/base/6_final.v
VT_TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v

vt-share:
	$(PYTHON) flow/checks/vt_share.py $(VT_SLICE_NETLIST)
	$(PYTHON) flow/checks/vt_share.py $(VT_TOP_NETLIST)

.PHONY: ir-report keepout-wires vt-share

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Gathered from the runs that make them: the alert simulation, both
# levels' sign-off reports, the final netlists and databases, the scan
# shift simulations and the top bench's workload run. Every report is
# written even when one before it fails; the target fails after.
ALERT_LOG      ?= build/xcheck/alert.log
SLICE_SCAN_LOG ?= build/slice_dft/scan_shift/sim.log
TOP_SCAN_LOG   ?= build/top_dft/scan_shift/sim.log
TOP_BENCH_LOG  ?= build/signoff/frag_top/bench/run.test=workload.log

REPORT_STEPS = \
  "alert_latency:grep -E '^alert_latency:|ALERT LATENCY' $(ALERT_LOG)" \
  "ir_drop:$(PYTHON) flow/checks/ir_report.py --block $(SLICE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)" \
  "ir_share:$(PYTHON) flow/checks/report_figures.py drops frag_slice=$(SLICE_SIGNOFF_REPORT) frag_top=$(TOP_SIGNOFF_REPORT)" \
  "slvt_slice:$(PYTHON) flow/checks/vt_share.py $(SLICE_RESULTS)/6_final.v" \
  "slvt_top:$(PYTHON) flow/checks/vt_share.py $(TOP_RESULTS)/6_final.v" \
  "scan:$(PYTHON) flow/checks/report_figures.py chains frag_slice=$(SLICE_SCAN_LOG) frag_top=$(TOP_SCAN_LOG)" \
  "mac_rate:$(PYTHON) flow/checks/report_figures.py figures 'frag_top=$(TOP_BENCH_LOG)'"

reports: alert-latency $(REPORTS)/layout_frag_slice.txt $(REPORTS)/layout_frag_top.txt
	@mkdir -p $(REPORTS); failed=""; \
	for step in $(REPORT_STEPS); do \
	  name=$${step%%:*}; \
	  eval "$${step#*:}" > $(REPORTS)/$$name.txt 2>&1 || failed="$$failed $$name"; \
	  cat $(REPORTS)/$$name.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "reports: failed:$$failed"; exit 1; fi; \
	echo "reports: written to $(REPORTS)"

.PHONY: reports

# ----------------------------------------------------------------------
# Sign-off of release 2.2 from a clean checkout
# ----------------------------------------------------------------------

# The patched sources and the slice's layout and views come first, since
# the top's layout reads them. The slice's whole sign-off run with the
# release bars then runs beside the top's layout. The top's whole run
# with the release bars starts only once the slice's has ended, since its
# levels check reads the slice's report (a whole run empties its folder
# first) and its power counts each slice at that report's figure; the
# slice's own checks run beside it. The top's flat timing, own checks,
# failing bench cases and hand-off come last. Each step runs even when an
# earlier one fails, and the target fails after, naming each failed step.
# A release's first run takes R22_BARS=--record, which writes the record
# that --release compares.
SIGNOFF_LOG          := build/make_signoff
SIGNOFF_R22_SLICE     = frag_slice_2_2-release
SIGNOFF_R22_LAYOUT    = frag_top_2_2-def frag_top_2_2-final
SIGNOFF_R22_TOP       = frag_top_2_2-release
SIGNOFF_R22_CHECKS    = frag_slice_2_2-checks
SIGNOFF_R22_LAST      = frag_top_2_2-checks frag_top_2_2-check-selftest frag_top_2_2-scan-shift-selftest \
                        release_2_2-bench-cases frag_top_2_2-handoff

# Each step's make runs one job at a time: the layout flow's own make
# breaks under a parallel job server.
define run_r22_steps
@for step in $(1); do \
  $(MAKE) --no-print-directory -j 1 $$step || echo $$step >> $(SIGNOFF_LOG)/failed.txt; \
done
endef

signoff-r22-slice:
	$(call run_r22_steps,$(SIGNOFF_R22_SLICE))

signoff-r22-layout:
	$(call run_r22_steps,$(SIGNOFF_R22_LAYOUT))

signoff-r22-top:
	$(call run_r22_steps,$(SIGNOFF_R22_TOP))

signoff-r22-checks:
	$(call run_r22_steps,$(SIGNOFF_R22_CHECKS))

signoff-r22-last:
	$(call run_r22_steps,$(SIGNOFF_R22_LAST))

signoff:
	@rm -rf $(SIGNOFF_LOG)
	@mkdir -p $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory release_2_2-sources frag_slice_2_2-views frag_slice_2_2-final frag_slice_2_2-def \
	  || echo frag_slice_2_2-views >> $(SIGNOFF_LOG)/failed.txt
	@$(MAKE) --no-print-directory -j 2 signoff-r22-slice signoff-r22-layout
	@$(MAKE) --no-print-directory -j 2 signoff-r22-top signoff-r22-checks
	@$(MAKE) --no-print-directory signoff-r22-last
	@if [ -s $(SIGNOFF_LOG)/failed.txt ]; then \
	  echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_LOG)/failed.txt)"; exit 1; \
	fi
	@echo "make signoff: every step passed"

.PHONY: signoff signoff-r22-slice signoff-r22-layout signoff-r22-top signoff-r22-checks signoff-r22-last

# ----------------------------------------------------------------------
# Releases 2.0 and 2.1 from a clean checkout
# ----------------------------------------------------------------------

# The slice's views come first. The slice's whole sign-off run and its
# own checks then run beside the derivative's layout, its whole run with
# the release bars and the ECO's layout (release 2.1). The ECO's whole run
# with the release bars follows, beside release 2.0's flat timing, own
# checks, failing bench cases and hand-off, and the ECO's own checks,
# failing bench cases, picture check and hand-off come last. Each step
# runs even when an earlier one fails, and the target fails after,
# naming each failed step.
SIGNOFF_2_LOG       := build/make_signoff_release_2
SIGNOFF_SLICE_STEPS  = frag_slice-signoff frag_slice-adder-timing frag_slice-adder-timing-selftest \
                       frag_slice-equivalence frag_slice-scan-shift
SIGNOFF_JUMBO_STEPS  = frag_top_jumbo-def frag_top_jumbo-release frag_top_continuous-final
SIGNOFF_AFTER_STEPS  = frag_top_jumbo-checks frag_top_jumbo-check-selftest frag_top_jumbo-scan-shift-selftest \
                       frag_top_jumbo-bench-cases frag_top_jumbo-handoff
SIGNOFF_CONT_STEPS   = frag_top_continuous-release
SIGNOFF_LAST_STEPS   = frag_top_continuous-checks frag_top_continuous-check-selftest \
                       frag_top_continuous-bench-case frag_top_continuous-image-selftest frag_top_continuous-handoff

# Each step's make runs one job at a time: the layout flow's own make
# breaks under a parallel job server.
define run_steps
@for step in $(1); do \
  $(MAKE) --no-print-directory -j 1 $$step || echo $$step >> $(SIGNOFF_2_LOG)/failed.txt; \
done
endef

signoff-slice-steps:
	$(call run_steps,$(SIGNOFF_SLICE_STEPS))

signoff-jumbo-steps:
	$(call run_steps,$(SIGNOFF_JUMBO_STEPS))

signoff-after-steps:
	$(call run_steps,$(SIGNOFF_AFTER_STEPS))

signoff-continuous-steps:
	$(call run_steps,$(SIGNOFF_CONT_STEPS))

signoff-last-steps:
	$(call run_steps,$(SIGNOFF_LAST_STEPS))

signoff-release-2:
	@rm -rf $(SIGNOFF_2_LOG)
	@mkdir -p $(SIGNOFF_2_LOG)
	@$(MAKE) --no-print-directory frag_slice-views || echo frag_slice-views >> $(SIGNOFF_2_LOG)/failed.txt
	@$(MAKE) --no-print-directory -j 2 signoff-slice-steps signoff-jumbo-steps
	@$(MAKE) --no-print-directory -j 2 signoff-continuous-steps signoff-after-steps
	@$(MAKE) --no-print-directory signoff-last-steps
	@if [ -s $(SIGNOFF_2_LOG)/failed.txt ]; then \
	  echo "make signoff-release-2: failed: $$(tr '\n' ' ' < $(SIGNOFF_2_LOG)/failed.txt)"; exit 1; \
	fi
	@echo "make signoff-release-2: every step passed"

.PHONY: signoff-release-2 signoff-slice-steps signoff-jumbo-steps signoff-after-steps signoff-continuous-steps signoff-last-steps

# ----------------------------------------------------------------------
# Releases 1.0 and 1.1 from a clean checkout
# ----------------------------------------------------------------------

# The slice is signed off first, since the top's run needs it, then
# release 1.0's top and ECO 1 (release 1.1), with the own checks and the
# hand-off of both. Each step runs even when an earlier one fails.
SIGNOFF_RELEASE_1_STEPS = frag_slice-signoff frag_slice-views frag_top-signoff frag_top-eco-signoff \
                flat-timing frag_slice-adder-timing frag_slice-adder-timing-selftest ir-report xcheck alert-latency top-probe frag_slice-equivalence \
                frag_slice-scan-shift frag_top-scan-shift frag_top-check frag_top-check-selftest \
                frag_top-floorplan-selftest keepout-wires vt-share handoff handoff-check reports \
                frag_top-eco-checks

signoff-release-1:
	@failed=""; \
	for step in $(SIGNOFF_RELEASE_1_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-release-1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-release-1: every step passed"

.PHONY: signoff-release-1

# ----------------------------------------------------------------------
# Picture of ECO 1
# ----------------------------------------------------------------------

ECO_IMAGE_DEF   ?= build/eco1/final/frag_top.def
ECO_IMAGE_START ?= build/top_flow/final/frag_top.def
ECO_IMAGE_FILE  := doc/images/frag_top_eco1.png
ECO_IMAGE_BUILD := build/eco_image
ECO_IMAGE_LEFS   = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                   $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef

# The DEFs are read, never made: as prerequisites they would let the
# layout targets rebuild the release, whose placement deletes its database.
frag_top-eco-image: flow/scripts/eco_image.py
	$(PYTHON) flow/scripts/eco_image.py --def $(ECO_IMAGE_DEF) --start $(ECO_IMAGE_START) \
	  --lef $(ECO_IMAGE_LEFS) --out $(ECO_IMAGE_FILE) --width 1600

# the release against itself adds nothing, and a missing DEF can't be read
frag_top-eco-image-selftest: flow/scripts/eco_image.py
	mkdir -p $(ECO_IMAGE_BUILD)
	! $(PYTHON) flow/scripts/eco_image.py --def $(ECO_IMAGE_START) --start $(ECO_IMAGE_START) \
	  --lef $(ECO_IMAGE_LEFS) --out $(ECO_IMAGE_BUILD)/unchanged.png > $(ECO_IMAGE_BUILD)/unchanged.txt
	grep -q 'FAIL no added cells' $(ECO_IMAGE_BUILD)/unchanged.txt
	! $(PYTHON) flow/scripts/eco_image.py --def $(ECO_IMAGE_BUILD)/missing.def --start $(ECO_IMAGE_START) \
	  --lef $(ECO_IMAGE_LEFS) --out $(ECO_IMAGE_BUILD)/missing.png > $(ECO_IMAGE_BUILD)/missing.txt
	grep -q 'FAIL no DEF' $(ECO_IMAGE_BUILD)/missing.txt

.PHONY: frag_top-eco-image frag_top-eco-image-selftest

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks of release 1.0's levels and of release 2.2's run
# side by side, beside the other steps in order, at CI_THREADS each. The
# slice that CI places is release 2.2's, and the early sign-off runs on
# it, on release 2.2's synthesized top and on release 1.0's.
CI_THREADS ?= 3
CI_STEPS    = model-test check-selftest xcheck alert-latency top-probe top-preload proof-stall-held \
              frag_slice_2_2-place frag_slice_2_2-check frag_slice_2_2-equivalence frag_slice_2_2-scan-shift \
              frag_slice_2_2-early frag_top_2_2-early frag_top-early

test:
	$(MAKE) --no-print-directory -j 5 --output-sync=recurse THREADS=$(CI_THREADS) TOP_THREADS=$(CI_THREADS) \
	  function-frag_slice function-frag_top function-frag_slice_2_2 function-frag_top_2_2 test-steps

test-steps:
	$(MAKE) --no-print-directory -j 1 $(CI_STEPS)

.PHONY: test-steps

ci: test

clean:
	rm -rf build/*
