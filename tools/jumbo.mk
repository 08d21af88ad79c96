# ----------------------------------------------------------------------
# jumbo.mk
# Release 1.1 derivative with 16 KB frame buffers
# ----------------------------------------------------------------------

# Sources are release 1.1's patched copies with the derivative's patch on
# top. Synthesis is the release's own top.mk target, called with the
# derivative's sources, constraints, SRAM and build folder.

JUMBO_BUILD ?= build/jumbo
JUMBO_RTL   := $(JUMBO_BUILD)/rtl
JUMBO_TB    := $(JUMBO_BUILD)/tb
JUMBO_FLOW  ?= build/jumbo_flow
JUMBO_SDC   := constraints/frag_top_jumbo_func.sdc
JUMBO_SRAM  := fakeram7_256x256

# The sub-make's layout rules clear $(JUMBO_FLOW)/orfs, which must never
# be the release's work folder
ifeq ($(strip $(JUMBO_FLOW)),)
$(error JUMBO_FLOW is empty)
endif
ifeq ($(abspath $(JUMBO_FLOW)),$(abspath build/top_flow))
$(error JUMBO_FLOW is the release's top build folder build/top_flow)
endif

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(JUMBO_RTL)/.patched: $(wildcard rtl/*/*.sv) eco/rtl.patch jumbo/rtl.patch
	rm -rf $(JUMBO_RTL)
	mkdir -p $(JUMBO_BUILD)
	cp -r rtl $(JUMBO_RTL)
	patch -p2 -d $(JUMBO_RTL) --no-backup-if-mismatch < eco/rtl.patch
	patch -p2 -d $(JUMBO_RTL) --no-backup-if-mismatch < jumbo/rtl.patch
	touch $@

$(JUMBO_TB)/.patched: $(wildcard tb/*.sv tb/cells/*.sv) eco/tb.patch jumbo/tb.patch
	rm -rf $(JUMBO_TB)
	mkdir -p $(JUMBO_BUILD)
	cp -r tb $(JUMBO_TB)
	patch -p2 -d $(JUMBO_TB) --no-backup-if-mismatch < eco/tb.patch
	patch -p2 -d $(JUMBO_TB) --no-backup-if-mismatch < jumbo/tb.patch
	touch $@

frag_top_jumbo-sources: $(JUMBO_RTL)/.patched $(JUMBO_TB)/.patched

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Expanded when the recipe runs, after the copy is patched
JUMBO_TOP_SOURCES = $(wildcard $(JUMBO_RTL)/common/*.sv $(JUMBO_RTL)/top/*.sv)
JUMBO_SLICE_PORTS = $(wildcard $(JUMBO_RTL)/slice/*_pkg.sv) $(JUMBO_RTL)/slice/frag_slice.sv

# The release's script keeps frag_mac_stats inside frag_regs, so the
# counters' cells are listed under u_regs.
frag_top_jumbo-synth: $(JUMBO_RTL)/.patched
	$(MAKE) --no-print-directory -f tools/top.mk frag_top-synth \
	  TOP_BUILD=$(JUMBO_FLOW) \
	  TOP_SOURCES='$(JUMBO_TOP_SOURCES)' \
	  SLICE_PORTS='$(JUMBO_SLICE_PORTS)' \
	  TOP_SDC=$(JUMBO_SDC) \
	  BUFFER_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
	  BUFFER_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
	  TOP_THREADS=$(TOP_THREADS)

.PHONY: frag_top_jumbo-sources frag_top_jumbo-synth

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The release's top.mk with the derivative's build folder, settings,
# constraints, SRAM and sources. Paths given to the layout flow are
# absolute, since they pass on to its own make.
JUMBO_TOP_ARGS = --no-print-directory -f tools/top.mk \
  TOP_BUILD=$(JUMBO_FLOW) \
  TOP_CONFIG=flow/jumbo/config.mk \
  TOP_SOURCES='$(JUMBO_TOP_SOURCES)' \
  SLICE_PORTS='$(JUMBO_SLICE_PORTS)' \
  TOP_SDC=$(abspath $(JUMBO_SDC)) \
  BUFFER_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
  BUFFER_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
  TOP_THREADS=$(TOP_THREADS)

JUMBO_RESULTS := $(JUMBO_FLOW)/orfs/results/asap7/frag_top/base
JUMBO_FINAL   := $(JUMBO_FLOW)/final

# top.mk's placement rule knows the release's scripts only, so a change
# to the derivative's own scripts removes the placed database first.
$(JUMBO_FLOW)/scripts.stamp: $(wildcard flow/jumbo/*.tcl) flow/jumbo/config.mk
	mkdir -p $(@D)
	rm -f $(JUMBO_RESULTS)/3_6_place_repair_timing.odb
	touch $@

# One stage a call, from the saved database of the stage before it
JUMBO_STAGES = place def timing route-estimate check cts grt route fill report gds final

$(addprefix frag_top_jumbo-,$(JUMBO_STAGES)): frag_top_jumbo-%: $(JUMBO_RTL)/.patched $(JUMBO_FLOW)/scripts.stamp
	$(MAKE) $(JUMBO_TOP_ARGS) frag_top-$*

# The slice is release 1.0's: its views and layout come from its own flow
$(addprefix frag_top_jumbo-,$(JUMBO_STAGES)): frag_slice-views
frag_top_jumbo-gds frag_top_jumbo-final: $(SLICE_GDS)

# The floorplan check's failing case for the spare flops
frag_top_jumbo-check-selftest: $(SLICE_VIEWS)/frag_slice.lef
	mkdir -p $(JUMBO_FLOW)
	! $(PYTHON) flow/checks/check_top_floorplan.py --def tests/cases/checks/top_spare_chained.def \
	  --config flow/jumbo/config.mk --lef $< --lef views/droop_temp_sensor/droop_temp_sensor.lef \
	  > $(JUMBO_FLOW)/check_selftest.txt
	grep -q 'FAIL scan/spares' $(JUMBO_FLOW)/check_selftest.txt

# Picture of the routed derivative
JUMBO_IMAGE := doc/images/frag_top_jumbo_routed.png

frag_top_jumbo-image: flow/scripts/layout_image.tcl
	mkdir -p $(JUMBO_FLOW)/image
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(JUMBO_FINAL)/frag_top.def IMAGE_WIDTH=1000 \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
	              $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef" \
	  IMAGE_FILE=$(JUMBO_IMAGE) \
	  $(OPENROAD) -exit -no_init flow/scripts/layout_image.tcl > $(JUMBO_FLOW)/image/image.log 2>&1 \
	  || (tail -20 $(JUMBO_FLOW)/image/image.log; false)

# whole sign-off run of the derivative, and its own checks after it
frag_top_jumbo-signoff: frag_top_jumbo-final frag_top_jumbo-sources
	$(SIGNOFF) run signoff/frag_top_jumbo.toml -j $(TOP_THREADS)

# The same with the release bars: no open item, figures as recorded
frag_top_jumbo-release: frag_top_jumbo-final frag_top_jumbo-sources
	$(SIGNOFF) run signoff/frag_top_jumbo.toml -j $(TOP_THREADS) --release

# The floorplan check among the own checks reads the placed DEF.
frag_top_jumbo-all:
	$(MAKE) --no-print-directory frag_top_jumbo-def frag_top_jumbo-signoff; status=$$?; \
	$(MAKE) --no-print-directory frag_top_jumbo-checks || status=1; \
	exit $$status

.PHONY: $(addprefix frag_top_jumbo-,$(JUMBO_STAGES)) frag_top_jumbo-check-selftest frag_top_jumbo-image \
        frag_top_jumbo-signoff frag_top_jumbo-release frag_top_jumbo-all

# ----------------------------------------------------------------------
# Own checks on the derivative's layout
# ----------------------------------------------------------------------

# Each is the release's own target in a sub-make with the derivative's
# inputs and build folders. The sub-makes hold every layout file old
# (-o), so that no check starts a layout run: the top's placement rule
# begins by deleting its work folder.
JUMBO_SIGNOFF := build/signoff/frag_top_jumbo
JUMBO_NETLIST := $(JUMBO_RESULTS)/6_final.v
JUMBO_KEEP = $(ECO_KEEP) \
             $(addprefix $(JUMBO_RESULTS)/,3_place.odb 3_6_place_repair_timing.odb 6_final.odb 6_final.v 6_final.gds) \
             $(JUMBO_FINAL)/frag_top.def $(JUMBO_FINAL)/frag_top.gds $(JUMBO_FLOW)/synth/frag_top.v \
             $(JUMBO_RTL)/.patched $(JUMBO_TB)/.patched
JUMBO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(JUMBO_KEEP))

JUMBO_CHECK_STEPS = flat-timing frag_top-scan-shift xcheck alert-latency ir-report keepout-wires vt-share

jumbo_check_flat-timing         = FLAT_TOP=$(JUMBO_SIGNOFF) FLAT_BUILD=$(JUMBO_FLOW)/flat \
                                  FLAT_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
                                  FLAT_SDC_PREFIX=constraints/frag_top_jumbo
jumbo_check_frag_top-scan-shift = TOP_SCAN_NETLIST=$(JUMBO_NETLIST) TOP_SCAN=$(JUMBO_FLOW)/dft \
                                  TOP_SCAN_MODELS='views/fakeram_256x128/fakeram_256x128.v views/$(JUMBO_SRAM)/$(JUMBO_SRAM).v \
                                  views/droop_temp_sensor/droop_temp_sensor_stub.sv'
jumbo_check_xcheck              = XCHECK_DESIGN=designs/frag_top_jumbo.json XCHECK_BENCH=$(JUMBO_TB) \
                                  XCHECK_BUILD=$(JUMBO_FLOW)/xcheck
jumbo_check_alert-latency       = $(jumbo_check_xcheck)
jumbo_check_ir-report           = TOP_SIGNOFF_REPORT=$(JUMBO_SIGNOFF)/report.json
jumbo_check_keepout-wires       = KEEPOUT_DEF=$(JUMBO_FINAL)/frag_top.def
jumbo_check_vt-share            = VT_TOP_NETLIST=$(JUMBO_NETLIST)

# Every check runs even when one before it fails; the target fails after.
# The floorplan check reads the placed DEF, as for the release.
frag_top_jumbo-checks:
	@rm -rf $(JUMBO_FLOW)/dft $(JUMBO_FLOW)/flat
	@failed=""; \
	$(foreach step,$(JUMBO_CHECK_STEPS),\
	  echo "frag_top_jumbo-checks: $(step)"; \
	  $(JUMBO_MAKE) $(step) $(jumbo_check_$(step)) || failed="$$failed $(step)";) \
	echo "frag_top_jumbo-checks: floorplan"; \
	$(PYTHON) flow/checks/check_top_floorplan.py --def $(JUMBO_FLOW)/placed/frag_top.def --config flow/jumbo/config.mk \
	  --lef $(SLICE_VIEWS)/frag_slice.lef --lef views/droop_temp_sensor/droop_temp_sensor.lef \
	  > $(JUMBO_FLOW)/floorplan.txt || failed="$$failed floorplan"; \
	tail -1 $(JUMBO_FLOW)/floorplan.txt; \
	if [ -n "$$failed" ]; then echo "frag_top_jumbo-checks: failed:$$failed"; exit 1; fi; \
	echo "frag_top_jumbo-checks: every check passed"

# The scan shift with a chained flop named as a spare must fail: the
# spares are counted apart, so the chains then hold one flop too many.
JUMBO_SCAN_SELFTEST := $(JUMBO_FLOW)/dft_selftest

frag_top_jumbo-scan-shift-selftest: TOP_SCAN_MODELS = views/fakeram_256x128/fakeram_256x128.v \
  views/$(JUMBO_SRAM)/$(JUMBO_SRAM).v views/droop_temp_sensor/droop_temp_sensor_stub.sv
frag_top_jumbo-scan-shift-selftest: tests/cases/checks/scan_shift_spare_chained.sed
	mkdir -p $(JUMBO_SCAN_SELFTEST)
	sed -f $< $(JUMBO_NETLIST) > $(JUMBO_SCAN_SELFTEST)/frag_top.v
	! cmp -s $(JUMBO_NETLIST) $(JUMBO_SCAN_SELFTEST)/frag_top.v
	! { $(call top_scan_run,$(JUMBO_SCAN_SELFTEST)/frag_top.v,$(JUMBO_SCAN_SELFTEST)); }
	grep -q 'scan_shift: total .* scan flops FAIL' $(JUMBO_SCAN_SELFTEST)/sim.log

.PHONY: frag_top_jumbo-checks frag_top_jumbo-scan-shift-selftest
