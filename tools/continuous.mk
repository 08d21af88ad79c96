# ----------------------------------------------------------------------
# continuous.mk
# Release 2.1: ECO 2, continuous frames, on release 2.0
# ----------------------------------------------------------------------

CONT_BUILD ?= build/continuous
CONT_RTL   := $(CONT_BUILD)/rtl
CONT_TB    := $(CONT_BUILD)/tb

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# Copies of release 2.0's patched RTL and bench with the ECO's patches
$(CONT_RTL)/.patched: $(JUMBO_RTL)/.patched eco/continuous/rtl.patch
	rm -rf $(CONT_RTL)
	mkdir -p $(CONT_BUILD)
	cp -r $(JUMBO_RTL) $(CONT_RTL)
	rm -f $(CONT_RTL)/.patched
	patch -p2 -d $(CONT_RTL) --no-backup-if-mismatch < eco/continuous/rtl.patch
	touch $@

$(CONT_TB)/.patched: $(JUMBO_TB)/.patched eco/continuous/tb.patch
	rm -rf $(CONT_TB)
	mkdir -p $(CONT_BUILD)
	cp -r $(JUMBO_TB) $(CONT_TB)
	rm -f $(CONT_TB)/.patched
	patch -p2 -d $(CONT_TB) --no-backup-if-mismatch < eco/continuous/tb.patch
	touch $@

frag_top_continuous-sources: $(CONT_RTL)/.patched $(CONT_TB)/.patched

.PHONY: frag_top_continuous-sources

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The release's synthesis with the ECO's sources: the netlist that
# equivalence checking compares the ECO's layout with
CONT_NETLIST      := $(CONT_BUILD)/synth/frag_top.v
CONT_TOP_SOURCES   = $(wildcard $(CONT_RTL)/common/*.sv $(CONT_RTL)/top/*.sv)
CONT_SLICE_PORTS   = $(wildcard $(CONT_RTL)/slice/*_pkg.sv) $(CONT_RTL)/slice/frag_slice.sv

$(CONT_NETLIST): $(CONT_RTL)/.patched
	$(MAKE) --no-print-directory -f tools/top.mk frag_top-synth \
	  TOP_BUILD=$(CONT_BUILD) \
	  TOP_SOURCES='$(CONT_TOP_SOURCES)' \
	  SLICE_PORTS='$(CONT_SLICE_PORTS)' \
	  TOP_SDC=$(JUMBO_SDC) \
	  BUFFER_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
	  BUFFER_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
	  TOP_THREADS=$(TOP_THREADS)

frag_top_continuous-synth: $(CONT_NETLIST)

# ----------------------------------------------------------------------
# Layout: the ECO script on release 2.0's final database
# ----------------------------------------------------------------------

# A flow variant of release 2.0's work folder. Release 2.0's database is
# read, never made here: as a prerequisite with a rule, a changed script
# of release 2.0 would start its whole layout again.
CONT_VARIANT := continuous
CONT_RESULTS := $(JUMBO_FLOW)/orfs/results/asap7/frag_top/$(CONT_VARIANT)
CONT_REPORTS := $(JUMBO_FLOW)/orfs/reports/asap7/frag_top/$(CONT_VARIANT)
CONT_LOGS    := $(JUMBO_FLOW)/orfs/logs/asap7/frag_top/$(CONT_VARIANT)
CONT_FINAL   := $(CONT_BUILD)/final

CONT_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/jumbo/config.mk) WORK_HOME=$(abspath $(JUMBO_FLOW)/orfs) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(JUMBO_FLOW)/synth/frag_top.v) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(SLICE_GDS)) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_ROUTER_TCL=$(abspath $(JUMBO_FLOW)/router.tcl) CTS_TOOL_ARGS='$(TOP_CTS_TOOL_ARGS)' \
  FLOW_VARIANT=$(CONT_VARIANT)

$(CONT_RESULTS)/6_1_fill.odb: flow/eco/eco_continuous.tcl flow/jumbo/config.mk
	test -f $(JUMBO_RESULTS)/6_final.odb
	rm -rf $(CONT_RESULTS) $(CONT_REPORTS) $(CONT_LOGS)
	mkdir -p $(CONT_RESULTS) $(CONT_REPORTS) $(CONT_LOGS)
	cp $(JUMBO_RESULTS)/6_final.odb $(CONT_RESULTS)/6_eco_start.odb
	cp $(JUMBO_RESULTS)/6_final.sdc $(CONT_RESULTS)/6_eco_start.sdc
	cp $(JUMBO_RESULTS)/5_route.sdc $(CONT_RESULTS)/5_route.sdc
	mkdir -p $(CONT_BUILD)
	$(MAKE) --no-print-directory $(CONT_ORFS_ARGS) RUN_SCRIPT=$(abspath flow/eco/eco_continuous.tcl) \
	  RUN_LOG_NAME_STEM=6_eco run > $(CONT_BUILD)/eco.log 2>&1 || (tail -30 $(CONT_BUILD)/eco.log; false)
	grep -E 'FLW-04[0-9][0-9]' $(CONT_BUILD)/eco.log
	test -f $@

# extraction, final database, DEF and netlist, timing at each corner
$(CONT_RESULTS)/6_final.odb: $(CONT_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory $(CONT_ORFS_ARGS) TOP_STAGE=final do-6_final.sdc do-6_report
	cat $(CONT_REPORTS)/final_timing.txt

$(CONT_RESULTS)/6_final.gds: $(CONT_RESULTS)/6_final.odb $(SLICE_GDS)
	$(MAKE) --no-print-directory $(CONT_ORFS_ARGS) do-gds

$(CONT_FINAL)/frag_top.def: $(CONT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(CONT_RESULTS)/6_final.def $@

$(CONT_FINAL)/frag_top.gds: $(CONT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

frag_top_continuous-eco:   $(CONT_RESULTS)/6_1_fill.odb
frag_top_continuous-final: $(CONT_FINAL)/frag_top.def $(CONT_FINAL)/frag_top.gds $(CONT_NETLIST) $(CONT_TB)/.patched

.PHONY: frag_top_continuous-synth frag_top_continuous-eco frag_top_continuous-final

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

CONT_SIGNOFF := build/signoff/frag_top_continuous

# whole sign-off run of the ECO, and the same with the release bars
frag_top_continuous-signoff: frag_top_continuous-final
	$(SIGNOFF) run signoff/frag_top_continuous.toml -j $(TOP_THREADS)

frag_top_continuous-release: frag_top_continuous-final
	$(SIGNOFF) run signoff/frag_top_continuous.toml -j $(TOP_THREADS) --release

.PHONY: frag_top_continuous-signoff frag_top_continuous-release

# ----------------------------------------------------------------------
# Own checks on the ECO's layout
# ----------------------------------------------------------------------

# Release 2.0's checks in sub-makes with the ECO's inputs, every layout
# file held old. The three spare flops that the ECO took into the logic
# count as chain flops.
CONT_NETLIST_FINAL := $(CONT_RESULTS)/6_final.v
CONT_TAKEN          = spare_registers_0_SDFHx1_10 spare_merge_west_0_SDFHx1_10 spare_merge_east_0_SDFHx1_10
CONT_KEEP = $(JUMBO_KEEP) \
            $(addprefix $(CONT_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds) \
            $(CONT_FINAL)/frag_top.def $(CONT_FINAL)/frag_top.gds $(CONT_NETLIST) $(CONT_RTL)/.patched $(CONT_TB)/.patched
CONT_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(CONT_KEEP))

cont_check_flat-timing         = FLAT_TOP=$(CONT_SIGNOFF) FLAT_BUILD=$(CONT_BUILD)/flat \
                                 FLAT_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(JUMBO_SRAM).lib \
                                 FLAT_SDC_PREFIX=constraints/frag_top_jumbo
cont_check_frag_top-scan-shift = TOP_SCAN_NETLIST=$(CONT_NETLIST_FINAL) TOP_SCAN=$(CONT_BUILD)/dft \
                                 TOP_SCAN_TAKEN='$(CONT_TAKEN)' \
                                 TOP_SCAN_MODELS='views/fakeram_256x128/fakeram_256x128.v views/$(JUMBO_SRAM)/$(JUMBO_SRAM).v \
                                 views/droop_temp_sensor/droop_temp_sensor_stub.sv'
cont_check_xcheck              = XCHECK_DESIGN=designs/frag_top_continuous.json XCHECK_BENCH=$(CONT_TB) \
                                 XCHECK_BUILD=$(CONT_BUILD)/xcheck
cont_check_alert-latency       = $(cont_check_xcheck)
cont_check_ir-report           = TOP_SIGNOFF_REPORT=$(CONT_SIGNOFF)/report.json
cont_check_keepout-wires       = KEEPOUT_DEF=$(CONT_FINAL)/frag_top.def
cont_check_vt-share            = VT_TOP_NETLIST=$(CONT_NETLIST_FINAL)

# The floorplan check reads release 2.0's placed DEF, since the ECO keeps
# every cell where it was (sign-off's frozen check); the ECO's chains are
# the scan shift check's.
frag_top_continuous-checks:
	@rm -rf $(CONT_BUILD)/dft $(CONT_BUILD)/flat
	@failed=""; \
	$(foreach step,$(JUMBO_CHECK_STEPS),\
	  echo "frag_top_continuous-checks: $(step)"; \
	  $(CONT_MAKE) $(step) $(cont_check_$(step)) || failed="$$failed $(step)";) \
	echo "frag_top_continuous-checks: floorplan"; \
	$(PYTHON) flow/checks/check_top_floorplan.py --def $(JUMBO_FLOW)/placed/frag_top.def --config flow/jumbo/config.mk \
	  --lef $(SLICE_VIEWS)/frag_slice.lef --lef views/droop_temp_sensor/droop_temp_sensor.lef \
	  > $(CONT_BUILD)/floorplan.txt || failed="$$failed floorplan"; \
	tail -1 $(CONT_BUILD)/floorplan.txt; \
	if [ -n "$$failed" ]; then echo "frag_top_continuous-checks: failed:$$failed"; exit 1; fi; \
	echo "frag_top_continuous-checks: every check passed"

# Without the taken spares named, the ECO's chains hold three flops too
# many for the scan shift check.
CONT_CHECK_SELFTEST := $(CONT_BUILD)/check_selftest

frag_top_continuous-check-selftest: TOP_SCAN_MODELS = views/fakeram_256x128/fakeram_256x128.v \
  views/$(JUMBO_SRAM)/$(JUMBO_SRAM).v views/droop_temp_sensor/droop_temp_sensor_stub.sv
frag_top_continuous-check-selftest:
	rm -rf $(CONT_CHECK_SELFTEST)
	mkdir -p $(CONT_CHECK_SELFTEST)
	! { $(call top_scan_run,$(CONT_NETLIST_FINAL),$(CONT_CHECK_SELFTEST)/scan); }
	grep -q 'scan_shift: total .* scan flops FAIL' $(CONT_CHECK_SELFTEST)/scan/sim.log

.PHONY: frag_top_continuous-checks frag_top_continuous-check-selftest

# ----------------------------------------------------------------------
# Hand-off views of release 2.1
# ----------------------------------------------------------------------

CONT_HANDOFF         ?= build/handoff_continuous
CONT_HANDOFF_WORK    ?= build/handoff_continuous_work
CONT_VIEW_DIR        ?= $(CONT_BUILD)/views
CONT_FLAT_SUMMARIES   = $(foreach case,$(FLAT_CASES),$(CONT_BUILD)/flat/$(case)_summary.txt)
CONT_HANDOFF_KEEP     = $(addprefix $(CONT_RESULTS)/,6_1_fill.odb 6_final.def 6_final.spef) \
                        $(SLICE_VIEW_SDC) $(CONT_FLAT_SUMMARIES)
CONT_FLAT_INPUTS      = $(foreach level,$(FLAT_SLICE) $(CONT_SIGNOFF),$(level)/layout/final.v \
                          $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

CONT_HANDOFF_VARS = ECO_HANDOFF_PASS=1 HANDOFF=$(CONT_HANDOFF) HANDOFF_WORK=$(CONT_HANDOFF_WORK) \
                    TOP_VIEW_DIR=$(CONT_VIEW_DIR) HANDOFF_TOP_RESULTS=$(CONT_RESULTS) \
                    HANDOFF_TOP_FINAL=$(CONT_FINAL) HANDOFF_TOP_SDC_PREFIX=$(JUMBO_SDC_PREFIX) \
                    HANDOFF_BUFFER_SRAM=$(JUMBO_SRAM) HANDOFF_SAMPLE=all \
                    TOP_SIGNOFF_REPORT=$(CONT_SIGNOFF)/report.json $(cont_check_flat-timing)

frag_top_continuous-handoff:
	rm -rf $(CONT_HANDOFF) $(CONT_HANDOFF_WORK) $(CONT_VIEW_DIR)
	@for summary in $(CONT_FLAT_SUMMARIES); do \
	  for input in $(CONT_FLAT_INPUTS); do \
	    if [ ! -e $$input ] || [ ! $$summary -nt $$input ]; then \
	      echo "frag_top_continuous-handoff: FAIL $$summary is missing or not newer than $$input"; exit 1; \
	    fi; \
	  done; \
	done
	$(CONT_MAKE) $(addprefix -o ,$(CONT_HANDOFF_KEEP)) handoff $(CONT_HANDOFF_VARS)

.PHONY: frag_top_continuous-handoff

# ----------------------------------------------------------------------
# Picture of the ECO
# ----------------------------------------------------------------------

CONT_IMAGE_FILE  := doc/images/frag_top_continuous_eco.png
CONT_IMAGE_BUILD := $(CONT_BUILD)/image
CONT_IMAGE_LEFS   = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/$(JUMBO_SRAM).lef \
                    $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef

# The DEFs are read, never made, as for release 2.0's picture.
frag_top_continuous-image: flow/scripts/spare_image.py
	$(PYTHON) flow/scripts/spare_image.py --def $(CONT_FINAL)/frag_top.def --start $(JUMBO_FINAL)/frag_top.def \
	  --lef $(CONT_IMAGE_LEFS) --out $(CONT_IMAGE_FILE) --width 1600

# release 2.0 against itself uses no spare cell, and a missing DEF can't be read
frag_top_continuous-image-selftest: flow/scripts/spare_image.py
	mkdir -p $(CONT_IMAGE_BUILD)
	! $(PYTHON) flow/scripts/spare_image.py --def $(JUMBO_FINAL)/frag_top.def --start $(JUMBO_FINAL)/frag_top.def \
	  --lef $(CONT_IMAGE_LEFS) --out $(CONT_IMAGE_BUILD)/unchanged.png > $(CONT_IMAGE_BUILD)/unchanged.txt
	grep -q 'spare_image: FAIL no spare cell used' $(CONT_IMAGE_BUILD)/unchanged.txt
	! $(PYTHON) flow/scripts/spare_image.py --def $(CONT_IMAGE_BUILD)/missing.def --start $(JUMBO_FINAL)/frag_top.def \
	  --lef $(CONT_IMAGE_LEFS) --out $(CONT_IMAGE_BUILD)/missing.png > $(CONT_IMAGE_BUILD)/missing.txt
	grep -q 'spare_image: FAIL no DEF' $(CONT_IMAGE_BUILD)/missing.txt

.PHONY: frag_top_continuous-image frag_top_continuous-image-selftest
