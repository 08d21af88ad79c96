# ----------------------------------------------------------------------
# release_2_2.mk
# Release 2.2: slice and top laid out afresh
# ----------------------------------------------------------------------

# Included by the project Makefile after continuous.mk. Release 2.2 is
# release 2.1's RTL and bench with the patches in release_2_2/, and each
# level is laid out from its own synthesis: the slice by flow.mk's rules
# and the top by top.mk's, in sub-makes with release 2.2's sources,
# folders and views.

R22_BUILD := build/release_2_2
R22_RTL   := $(R22_BUILD)/rtl
R22_TB    := $(R22_BUILD)/tb

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(R22_RTL)/.patched: $(CONT_RTL)/.patched release_2_2/rtl.patch
	rm -rf $(R22_RTL)
	mkdir -p $(R22_BUILD)
	cp -r $(CONT_RTL) $(R22_RTL)
	rm -f $(R22_RTL)/.patched
	patch -p2 -d $(R22_RTL) --no-backup-if-mismatch < release_2_2/rtl.patch
	touch $@

$(R22_TB)/.patched: $(CONT_TB)/.patched release_2_2/tb.patch release_2_2/slice_tb.patch
	rm -rf $(R22_TB)
	mkdir -p $(R22_BUILD)
	cp -r $(CONT_TB) $(R22_TB)
	rm -f $(R22_TB)/.patched
	patch -p2 -d $(R22_TB) --no-backup-if-mismatch < release_2_2/tb.patch
	patch -p2 -d $(R22_TB) --no-backup-if-mismatch < release_2_2/slice_tb.patch
	touch $@

release_2_2-sources: $(R22_RTL)/.patched $(R22_TB)/.patched

.PHONY: release_2_2-sources

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# flow.mk's slice rules with release 2.2's sources and folders. Expanded
# when a recipe runs, after the copy is patched.
R22_SLICE_BUILD   := build/slice_2_2_flow
R22_SLICE_VIEWS   := build/views/frag_slice_2_2
R22_SLICE_SIGNOFF := build/signoff/frag_slice_2_2
R22_SLICE_RESULTS := $(R22_SLICE_BUILD)/orfs/results/asap7/frag_slice/base
R22_SLICE_GDS     := $(R22_SLICE_BUILD)/final/frag_slice.gds
R22_SLICE_SOURCES  = $(wildcard $(R22_RTL)/slice/*_pkg.sv) $(R22_RTL)/common/frag_clock_gate.sv \
                     $(R22_RTL)/common/frag_sram.sv $(filter-out %_pkg.sv,$(wildcard $(R22_RTL)/slice/*.sv))

R22_SLICE_VARS = frag_slice_SOURCES='$(R22_SLICE_SOURCES)' frag_slice_BUILD=$(R22_SLICE_BUILD) \
                 frag_slice_VIEWS=$(R22_SLICE_VIEWS) frag_slice_DFT=build/slice_2_2_dft \
                 ADDER_SLICE=$(R22_SLICE_SIGNOFF) ADDER_BUILD=build/slice_2_2_adder

# Layout files that no check may make again: the slice's placement rule
# starts by deleting its work folder.
R22_SLICE_KEEP = $(R22_SLICE_BUILD)/synth/files.f $(R22_SLICE_BUILD)/synth/frag_slice.v \
                 $(addprefix $(R22_SLICE_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb \
                                                   6_final.odb 6_final.gds) \
                 $(R22_SLICE_BUILD)/final/frag_slice.def $(R22_SLICE_GDS) $(R22_SLICE_BUILD)/placed/frag_slice.def \
                 $(R22_SLICE_VIEWS)/frag_slice.lef $(foreach corner,ss tt ff,$(R22_SLICE_VIEWS)/frag_slice_$(corner).lib)
R22_SLICE_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(R22_SLICE_KEEP)) $(R22_SLICE_VARS)

R22_SLICE_STAGES = synth place def timing cts grt route fill report gds final views

$(addprefix frag_slice_2_2-,$(R22_SLICE_STAGES)): frag_slice_2_2-%: $(R22_RTL)/.patched
	$(MAKE) --no-print-directory frag_slice-$* $(R22_SLICE_VARS)

# constraints and taps on the placed slice
frag_slice_2_2-early: frag_slice_2_2-def
	$(SIGNOFF) run signoff/frag_slice_2_2.toml --early $(R22_SLICE_BUILD)/placed/frag_slice.def

# whole sign-off run, and the same with the release bars
frag_slice_2_2-signoff: frag_slice_2_2-final frag_slice_2_2-views release_2_2-sources
	$(SIGNOFF) run signoff/frag_slice_2_2.toml -j $(THREADS)

# R22_BARS=--record writes a first record where --release would compare it
R22_BARS ?= --release

frag_slice_2_2-release: frag_slice_2_2-final frag_slice_2_2-views release_2_2-sources
	$(SIGNOFF) run signoff/frag_slice_2_2.toml -j $(THREADS) $(R22_BARS)

# Release 1.0's own checks of the slice on release 2.2's layout: the
# second timer with the full adder's arcs, equivalence of the placed
# netlist, and the scan shift of every chain. Placement's own checks
# (floorplan, equivalence, scan shift) are CI's.
R22_SLICE_CHECK_STEPS = frag_slice-adder-timing frag_slice-adder-timing-selftest frag_slice-equivalence \
                        frag_slice-scan-shift

frag_slice_2_2-checks:
	@failed=""; \
	$(foreach step,$(R22_SLICE_CHECK_STEPS),\
	  echo "frag_slice_2_2-checks: $(step)"; \
	  $(R22_SLICE_MAKE) $(step) || failed="$$failed $(step)";) \
	if [ -n "$$failed" ]; then echo "frag_slice_2_2-checks: failed:$$failed"; exit 1; fi; \
	echo "frag_slice_2_2-checks: every check passed"

# CI's steps on the placed slice
frag_slice_2_2-check frag_slice_2_2-equivalence frag_slice_2_2-scan-shift: frag_slice_2_2-%: frag_slice_2_2-def
	$(R22_SLICE_MAKE) frag_slice-$*

.PHONY: $(addprefix frag_slice_2_2-,$(R22_SLICE_STAGES)) frag_slice_2_2-early frag_slice_2_2-signoff \
        frag_slice_2_2-release frag_slice_2_2-checks frag_slice_2_2-check frag_slice_2_2-equivalence \
        frag_slice_2_2-scan-shift

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

R22_FLOW        ?= build/top_2_2_flow
R22_CONFIG      := flow/release_2_2/config.mk
R22_SENSOR      := views/droop_temp_sensor_2_2
R22_SIGNOFF     := build/signoff/frag_top_2_2
R22_RESULTS     := $(R22_FLOW)/orfs/results/asap7/frag_top/base
R22_FINAL       := $(R22_FLOW)/final
R22_NETLIST     := $(R22_FLOW)/synth/frag_top.v
R22_TOP_SOURCES  = $(wildcard $(R22_RTL)/common/*.sv $(R22_RTL)/top/*.sv)
R22_SLICE_PORTS  = $(wildcard $(R22_RTL)/slice/*_pkg.sv) $(R22_RTL)/slice/frag_slice.sv

ifeq ($(strip $(R22_FLOW)),)
$(error R22_FLOW is empty)
endif

# top.mk with release 2.2's folder, settings, sources, slice and sensor.
# Paths given to the layout flow are absolute, since they pass on to its
# own make.
R22_TOP_ARGS = --no-print-directory -f tools/top.mk \
  TOP_BUILD=$(R22_FLOW) \
  TOP_CONFIG=$(R22_CONFIG) \
  TOP_SOURCES='$(R22_TOP_SOURCES)' \
  SLICE_PORTS='$(R22_SLICE_PORTS)' \
  TOP_SDC=$(abspath $(JUMBO_SDC)) \
  BUFFER_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
  BUFFER_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
  SLICE_VIEWS=$(R22_SLICE_VIEWS) \
  SLICE_GDS=$(R22_SLICE_GDS) \
  SENSOR_VIEWS=$(abspath $(R22_SENSOR)) \
  TOP_THREADS=$(TOP_THREADS)

# top.mk's placement rule knows the release's scripts only, so a change
# to release 2.0's or 2.2's own scripts removes the placed database first.
$(R22_FLOW)/scripts.stamp: $(wildcard flow/jumbo/*.tcl flow/release_2_2/*.tcl) flow/jumbo/config.mk $(R22_CONFIG)
	mkdir -p $(@D)
	rm -f $(R22_RESULTS)/3_6_place_repair_timing.odb
	touch $@

R22_TOP_STAGES = synth place def timing route-estimate check cts grt route fill report gds final

$(addprefix frag_top_2_2-,$(R22_TOP_STAGES)): frag_top_2_2-%: $(R22_RTL)/.patched $(R22_FLOW)/scripts.stamp
	$(MAKE) $(R22_TOP_ARGS) frag_top-$*

# The slice's views come from its own flow; synthesis needs none.
$(addprefix frag_top_2_2-,$(filter-out synth,$(R22_TOP_STAGES))): frag_slice_2_2-views
frag_top_2_2-gds frag_top_2_2-final: frag_slice_2_2-final

# constraints of the delivered top on its synthesized netlist (CI)
frag_top_2_2-early: frag_top_2_2-synth
	$(SIGNOFF) run signoff/frag_top_2_2.toml --early $(R22_NETLIST)

# Whole sign-off run, and the same with the release bars. The layout's
# result depends on TOP_THREADS, the sign-off run's on nothing but its
# inputs, so its own count can be larger.
R22_SIGNOFF_THREADS ?= $(TOP_THREADS)

# The top's levels check and its power read the slice's whole run on the
# slice's GDS as it is, so that run comes first: made here when its
# report is missing or older than the GDS.
$(R22_SLICE_SIGNOFF)/report.json: $(R22_SLICE_GDS)
	$(MAKE) --no-print-directory frag_slice_2_2-release

frag_top_2_2-signoff: frag_top_2_2-final release_2_2-sources $(R22_SLICE_SIGNOFF)/report.json
	$(SIGNOFF) run signoff/frag_top_2_2.toml -j $(R22_SIGNOFF_THREADS)

frag_top_2_2-release: frag_top_2_2-final release_2_2-sources $(R22_SLICE_SIGNOFF)/report.json
	$(SIGNOFF) run signoff/frag_top_2_2.toml -j $(R22_SIGNOFF_THREADS) $(R22_BARS)

.PHONY: $(addprefix frag_top_2_2-,$(R22_TOP_STAGES)) frag_top_2_2-early frag_top_2_2-signoff frag_top_2_2-release

# ----------------------------------------------------------------------
# Own checks of the top
# ----------------------------------------------------------------------

# Release 2.0's checks in sub-makes with release 2.2's inputs, every
# layout file of both levels held old.
R22_FINAL_NETLIST := $(R22_RESULTS)/6_final.v
R22_KEEP = $(R22_SLICE_KEEP) \
           $(addprefix $(R22_RESULTS)/,3_place.odb 3_6_place_repair_timing.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
                                       5_route.odb 6_1_fill.odb 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds) \
           $(R22_FINAL)/frag_top.def $(R22_FINAL)/frag_top.gds $(R22_NETLIST) $(R22_FLOW)/placed/frag_top.def \
           $(R22_RTL)/.patched $(R22_TB)/.patched
R22_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(R22_KEEP))

R22_SRAM_MODELS = views/fakeram_256x128/fakeram_256x128.v views/$(JUMBO_SRAM)/$(JUMBO_SRAM).v \
                  views/droop_temp_sensor/droop_temp_sensor_stub.sv

r22_check_flat-timing         = FLAT_TOP=$(R22_SIGNOFF) FLAT_SLICE=$(R22_SLICE_SIGNOFF) FLAT_BUILD=$(R22_FLOW)/flat \
                                FLAT_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
                                FLAT_SDC_PREFIX=constraints/frag_top_jumbo FLAT_SENSOR_VIEWS=$(R22_SENSOR)
r22_check_frag_top-scan-shift = TOP_SCAN_NETLIST=$(R22_FINAL_NETLIST) SLICE_SCAN_NETLIST=$(R22_SLICE_RESULTS)/6_final.v \
                                TOP_SCAN=$(R22_FLOW)/dft TOP_SCAN_MODELS='$(R22_SRAM_MODELS)'
r22_check_xcheck              = XCHECK_DESIGN=designs/frag_top_2_2.json XCHECK_BENCH=$(R22_TB) \
                                XCHECK_BUILD=$(R22_FLOW)/xcheck
r22_check_alert-latency       = $(r22_check_xcheck)
r22_check_ir-report           = TOP_SIGNOFF_REPORT=$(R22_SIGNOFF)/report.json \
                                SLICE_SIGNOFF_REPORT=$(R22_SLICE_SIGNOFF)/report.json
r22_check_keepout-wires       = KEEPOUT_DEF=$(R22_FINAL)/frag_top.def
r22_check_vt-share            = VT_TOP_NETLIST=$(R22_FINAL_NETLIST) VT_SLICE_NETLIST=$(R22_SLICE_RESULTS)/6_final.v

R22_CHECK_STEPS = flat-timing frag_top-scan-shift xcheck alert-latency ir-report keepout-wires vt-share

# Every check runs even when one before it fails; the target fails after.
# The floorplan check reads the placed DEF.
frag_top_2_2-checks:
	@rm -rf $(R22_FLOW)/dft $(R22_FLOW)/flat
	@failed=""; \
	$(foreach step,$(R22_CHECK_STEPS),\
	  echo "frag_top_2_2-checks: $(step)"; \
	  $(R22_MAKE) $(step) $(r22_check_$(step)) || failed="$$failed $(step)";) \
	echo "frag_top_2_2-checks: floorplan"; \
	$(PYTHON) flow/checks/check_top_floorplan.py --def $(R22_FLOW)/placed/frag_top.def --config $(R22_CONFIG) \
	  --lef $(R22_SLICE_VIEWS)/frag_slice.lef --lef $(R22_SENSOR)/droop_temp_sensor.lef \
	  > $(R22_FLOW)/floorplan.txt || failed="$$failed floorplan"; \
	tail -1 $(R22_FLOW)/floorplan.txt; \
	if [ -n "$$failed" ]; then echo "frag_top_2_2-checks: failed:$$failed"; exit 1; fi; \
	echo "frag_top_2_2-checks: every check passed"

# The floorplan check's failing case for the spare flops, and the scan
# shift with a chained flop named as a spare
frag_top_2_2-check-selftest:
	mkdir -p $(R22_FLOW)
	! $(PYTHON) flow/checks/check_top_floorplan.py --def tests/cases/checks/top_spare_chained.def \
	  --config $(R22_CONFIG) --lef $(R22_SLICE_VIEWS)/frag_slice.lef --lef $(R22_SENSOR)/droop_temp_sensor.lef \
	  > $(R22_FLOW)/check_selftest.txt
	grep -q 'FAIL scan/spares' $(R22_FLOW)/check_selftest.txt

R22_SCAN_SELFTEST := $(R22_FLOW)/dft_selftest

frag_top_2_2-scan-shift-selftest: TOP_SCAN_MODELS = $(R22_SRAM_MODELS)
frag_top_2_2-scan-shift-selftest: SLICE_SCAN_NETLIST = $(R22_SLICE_RESULTS)/6_final.v
frag_top_2_2-scan-shift-selftest: tests/cases/checks/scan_shift_spare_chained.sed
	mkdir -p $(R22_SCAN_SELFTEST)
	sed -f $< $(R22_FINAL_NETLIST) > $(R22_SCAN_SELFTEST)/frag_top.v
	! cmp -s $(R22_FINAL_NETLIST) $(R22_SCAN_SELFTEST)/frag_top.v
	! { $(call top_scan_run,$(R22_SCAN_SELFTEST)/frag_top.v,$(R22_SCAN_SELFTEST)); }
	grep -q 'scan_shift: total .* scan flops FAIL' $(R22_SCAN_SELFTEST)/sim.log

.PHONY: frag_top_2_2-checks frag_top_2_2-check-selftest frag_top_2_2-scan-shift-selftest

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

R22_HANDOFF        ?= build/handoff_2_2
R22_HANDOFF_WORK   ?= build/handoff_2_2_work
R22_VIEW_DIR       ?= $(R22_FLOW)/views
R22_FLAT_SUMMARIES  = $(foreach case,$(FLAT_CASES),$(R22_FLOW)/flat/$(case)_summary.txt)
R22_HANDOFF_KEEP    = $(R22_SLICE_BUILD)/views/frag_slice_views.sdc $(R22_FLAT_SUMMARIES)
R22_FLAT_INPUTS     = $(foreach level,$(R22_SLICE_SIGNOFF) $(R22_SIGNOFF),$(level)/layout/final.v \
                        $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

R22_HANDOFF_VARS = ECO_HANDOFF_PASS=1 HANDOFF=$(R22_HANDOFF) HANDOFF_WORK=$(R22_HANDOFF_WORK) \
                   TOP_VIEW_DIR=$(R22_VIEW_DIR) HANDOFF_TOP_RESULTS=$(R22_RESULTS) \
                   HANDOFF_TOP_FINAL=$(R22_FINAL) HANDOFF_TOP_SDC_PREFIX=$(JUMBO_SDC_PREFIX) \
                   HANDOFF_BUFFER_SRAM=$(JUMBO_SRAM) HANDOFF_SAMPLE=all \
                   SENSOR_VIEWS=$(R22_SENSOR) SLICE_VIEWS=$(R22_SLICE_VIEWS) \
                   TOP_SIGNOFF_REPORT=$(R22_SIGNOFF)/report.json SLICE_SIGNOFF_REPORT=$(R22_SLICE_SIGNOFF)/report.json \
                   $(R22_SLICE_VARS) $(r22_check_flat-timing)

# The sub-make holds its inputs old, so its folders are removed first. A
# flat report older than the sign-off runs that it times stops the target.
frag_top_2_2-handoff:
	rm -rf $(R22_HANDOFF) $(R22_HANDOFF_WORK) $(R22_VIEW_DIR)
	@for summary in $(R22_FLAT_SUMMARIES); do \
	  for input in $(R22_FLAT_INPUTS); do \
	    if [ ! -e $$input ] || [ ! $$summary -nt $$input ]; then \
	      echo "frag_top_2_2-handoff: FAIL $$summary is missing or not newer than $$input"; exit 1; \
	    fi; \
	  done; \
	done
	$(R22_MAKE) $(addprefix -o ,$(R22_HANDOFF_KEEP)) handoff $(R22_HANDOFF_VARS)

.PHONY: frag_top_2_2-handoff

# ----------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------

R22_IMAGE := doc/images/frag_top_2_2_routed.png

frag_top_2_2-image: flow/scripts/layout_image.tcl
	mkdir -p $(R22_FLOW)/image
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(R22_FINAL)/frag_top.def IMAGE_WIDTH=1000 \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
	              $(R22_SLICE_VIEWS)/frag_slice.lef $(R22_SENSOR)/droop_temp_sensor.lef" \
	  IMAGE_FILE=$(R22_IMAGE) \
	  $(OPENROAD) -exit -no_init flow/scripts/layout_image.tcl > $(R22_FLOW)/image/image.log 2>&1 \
	  || (tail -20 $(R22_FLOW)/image/image.log; false)

.PHONY: frag_top_2_2-image

# ----------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------

function-frag_slice_2_2: release_2_2-sources
	$(SIGNOFF) run signoff/frag_slice_2_2.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_slice_2_2.function

function-frag_top_2_2: release_2_2-sources
	$(SIGNOFF) run signoff/frag_top_2_2.toml -j $(THREADS) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/frag_top_2_2.function

.PHONY: function-frag_slice_2_2 function-frag_top_2_2

# ----------------------------------------------------------------------
# Failing bench cases
# ----------------------------------------------------------------------

# Each fix's run on the RTL before the fix must fail with its message, and
# on release 2.2's RTL pass, so that each failure is the fix's own. The
# runs use the four-state simulator of the project's own simulations.
R22_CASES_BUILD   ?= build/bench_2_2
R22_TOP_BENCH      = $(R22_TB)/frag_top_probe_pkg.sv $(R22_TB)/frag_top_tb.sv
R22_CASES_TIMEOUT ?= 900

# Messages, as extended regular expressions
r22_message_frame_gap      = ^MISMATCH cycle [0-9]+: MAC port [01] frame [0-9]+ of [0-9]+ beats: mac_valid low in [0-9]+ cycles inside it with continuous frames set
r22_message_response_lost  = ^MISMATCH cycle [0-9]+: (write|read of VERSION) with rst_n falling [0-9]+ cycles? after its response: s_axi_[br]valid fell at cycle [0-9]+ before its transfer, core reset acting from cycle [0-9]+ to [0-9]+
r22_message_checksum_field = packet [0-9]+: frame [0-9]+ sent, but its (UDP|TCP) checksum field \(bytes [0-9]+ and [0-9]+\) lies on the .+ of the outer IPv[46] header \(bytes [0-9]+ to [0-9]+\); expected a drop with cause 0

# $(1) case, $(2) design file, $(3) bench top, $(4) bench files, $(5) run's
# plusargs, $(6) variable of the message, empty for the design itself
define r22_case
mkdir -p $(R22_CASES_BUILD)/$(1); \
$(PYTHON) flow/checks/sim_filelist.py $(2) $(4) > $(R22_CASES_BUILD)/$(1)/bench.f || failed="$$failed $(1)"; \
timeout $(R22_CASES_TIMEOUT) $(POPPY) sim -f $(R22_CASES_BUILD)/$(1)/bench.f --top $(3) --threads 1 --build-threads 1 \
  $(5) +period_ns=0.941 > $(R22_CASES_BUILD)/$(1)/run.log 2>&1; \
status=$$?; \
log=$(R22_CASES_BUILD)/$(1)/run.log; \
if [ -z "$(6)" ]; then \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then verdict=passed; else verdict="FAILED on the design"; fi; \
elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && ! grep -q '^BENCH PASS' $$log && grep -Eq '$($(6))' $$log; then \
  verdict=caught; \
else \
  verdict=MISSED; \
fi; \
printf '%-24s %-28s %s\n' $(1) '$(5)' "$$verdict" | tee -a $(R22_CASES_BUILD)/summary.txt; \
case "$$verdict" in passed|caught) ;; *) failed="$$failed $(1)";; esac;
endef

release_2_2-bench-cases: release_2_2-sources
	@rm -rf $(R22_CASES_BUILD)
	@mkdir -p $(R22_CASES_BUILD)
	@failed=""; \
	$(call r22_case,slice_design,designs/frag_slice_2_2.json,frag_slice_tb,$(R22_TB)/frag_slice_tb.sv,+test=malformed,) \
	$(call r22_case,slice_release_1_0,designs/frag_slice.json,frag_slice_tb,$(R22_TB)/frag_slice_tb.sv,+test=malformed,r22_message_checksum_field) \
	$(call r22_case,top_design_merge,designs/frag_top_2_2.json,frag_top_tb,$(R22_TOP_BENCH),+test=merge,) \
	$(call r22_case,top_frame_gap,designs/frag_top_continuous.json,frag_top_tb,$(R22_TOP_BENCH),+test=merge,r22_message_frame_gap) \
	$(call r22_case,top_design_reset_core,designs/frag_top_2_2.json,frag_top_tb,$(R22_TOP_BENCH),+test=reset_core,) \
	$(call r22_case,top_response_lost,designs/frag_top_continuous.json,frag_top_tb,$(R22_TOP_BENCH),+test=reset_core +max_errors=1000,r22_message_response_lost) \
	if [ -n "$$failed" ]; then echo "release_2_2-bench-cases: failed:$$failed"; exit 1; fi; \
	echo "release_2_2-bench-cases: every case caught, release 2.2's RTL passed every run"

.PHONY: release_2_2-bench-cases
