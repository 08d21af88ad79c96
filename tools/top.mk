# ----------------------------------------------------------------------
# top.mk
# Synthesis and layout of frag_top from RTL to GDS
# ----------------------------------------------------------------------

# Run from the repository root:  make -f tools/top.mk frag_top-place
# or include it from the project Makefile in place of a frag_top entry in
# FLOW_LEVELS: the level flow's synthesis script has no slice or sensor
# view and cannot build the top. Synthesis needs no slice view, so the
# early sign-off can run on the netlist (TOP_EARLY_INPUT) before the slice
# is finished; layout takes the slice abstract and views from SLICE_VIEWS
# (make -f tools/flow.mk frag_slice-views) and the sensor's own views.

TOP_THREADS ?= 6
FLOW_HOME   ?= /opt/orfs/flow
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
PYTHON      ?= python3

TOP_BUILD   ?= build/top_flow
SLICE_VIEWS ?= build/views/frag_slice
TOP_CONFIG  := flow/top/config.mk
TOP_SDC     := constraints/frag_top_func.sdc
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/frag_top/base
TOP_NETLIST := $(TOP_BUILD)/synth/frag_top.v
TOP_DEF     := $(TOP_BUILD)/placed/frag_top.def
TOP_FINAL   := $(TOP_BUILD)/final
TOP_REPORTS := $(TOP_ORFS)/reports/asap7/frag_top/base
SLICE_GDS   ?= build/slice_flow/final/frag_slice.gds

TOP_SOURCES := $(wildcard rtl/common/*.sv rtl/top/*.sv)
SLICE_PORTS := $(wildcard rtl/slice/*_pkg.sv) rtl/slice/frag_slice.sv
TOP_EARLY_INPUT ?= $(TOP_DEF)
KIT_LIBS    := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SENSOR_VIEWS ?= views/droop_temp_sensor
SENSOR_LIB  := $(SENSOR_VIEWS)/droop_temp_sensor_ss.lib
BUFFER_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
BLOCK_LIBS  := $(SENSOR_LIB) $(SLICE_VIEWS)/frag_slice_ss.lib $(BUFFER_SRAM_LIB)
BUFFER_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, so repair must not bring it back; the
# platform's own list is repeated because a setting replaces it.
# FAx1 has timing arcs from its CON output to its SN output. This
# tool's timer follows them, and so does the sign-off timer (its
# STA-1212 is a warning at library read; run slice_11), but this tool's
# Liberty writer leaves output-to-output arcs out of a block's view, so
# the top's hand-off view of a port whose worst path runs through a full
# adder misses that arc (mac_ready[0] at SS, 3.72 ps, run top_11). The
# top therefore uses no FAx1.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1_ASAP7*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The kit's libraries come first, since the first sets the units (ps).
# The sensor and the frame-buffer SRAM resolve to their Liberty cells,
# and frag_slice stays a black box whose ports come from its RTL. The
# units that the floorplan places by region are kept whole, so that
# their cells carry the unit's name.
# Synthesis times 5% over the constraints' derate, as at the slice, to
# leave margin for placement.
define TOP_SYNTH_SCRIPT
foreach file {$(KIT_LIBS) $(SENSOR_LIB) $(BUFFER_SRAM_LIB)} { read_liberty $$file }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG* FAx1_ASAP7*}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $(TOP_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy frag_regs frag_idalloc frag_alert frag_merge frag_framebuf
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4
set_layout_estimate -figures {leak_price 0.25}
read_rtl -top frag_top -blackbox frag_slice -ignore_assertions {$(SLICE_PORTS) $(TOP_SOURCES)}
link_design frag_top
read_sdc -read_dir /opt/signoff $(TOP_SDC)
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
synthesize -effort high
write_netlist $(TOP_NETLIST)
report_cell_usage > $(TOP_BUILD)/synth/cell_usage.txt
report_checks -path_count 20 -digits 1 > $(TOP_BUILD)/synth/paths.txt
endef
export TOP_SYNTH_SCRIPT

$(TOP_NETLIST): $(TOP_SOURCES) $(SLICE_PORTS) $(TOP_SDC) $(SENSOR_LIB) tools/top.mk
	mkdir -p $(@D)
	$(GATESYN) -e "$$TOP_SYNTH_SCRIPT" > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|SEQ-011' $(TOP_BUILD)/synth/synth.log

# ----------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------

TOP_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_ORFS)) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(SLICE_GDS)) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_ROUTER_TCL=$(abspath $(TOP_ROUTER_TCL)) CTS_TOOL_ARGS='$(TOP_CTS_TOOL_ARGS)'

# Settings of the router's own, sourced by every stage through
# flow/scripts/top_wire_rc.tcl. Its repairs would also buffer every net
# into or over a slice against crosstalk, which no limit asks for (18,599
# buffers at global route, and overflow), so those cures are turned off.
TOP_ROUTER_TCL := $(TOP_BUILD)/router.tcl
define TOP_ROUTER_SETTINGS
set_signoff_parts -noise_cures 0
endef
export TOP_ROUTER_SETTINGS

$(TOP_ROUTER_TCL): tools/top.mk
	mkdir -p $(@D)
	printf '%s\n' "$$TOP_ROUTER_SETTINGS" > $@

# Clock gates may be copied towards their registers, so that a gate
# enabled from a port is clocked nearer the registers' latency.
TOP_CTS_TOOL_ARGS = -clone_clock_gates

# From a clean folder each time, with a setup repair after detailed
# placement; the clock tree starts from the repaired placement, so it
# takes the place of the flow's 3_place.odb.
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl \
                            $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef $(TOP_ROUTER_TCL)
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) place place_repair_timing
	cp $@ $(TOP_RESULTS)/3_place.odb

# Placed design as DEF, for the checks, the picture and sign-off
$(TOP_DEF): $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	PLACED_ODB=$< PLACED_DEF=$@ $(LAYPNR) -exit -no_init flow/scripts/write_placed_def.tcl \
	  > $(@D)/write_def.log 2>&1 || (tail -20 $(@D)/write_def.log; false)

frag_top-synth: $(TOP_NETLIST)
frag_top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb
frag_top-def:   $(TOP_DEF)

# Placed timing at SS of the top's own logic, slices and sensor by their views
frag_top-timing: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(TOP_BUILD)/placed
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_ODB=$< PLACED_SDC=$(TOP_SDC) \
	  PLACED_REPORTS=$(TOP_BUILD)/placed PLACED_LIBS='$(BLOCK_LIBS)' \
	  $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) flow/scripts/top_timing.tcl \
	  > $(TOP_BUILD)/placed/timing.log 2>&1 || (tail -30 $(TOP_BUILD)/placed/timing.log; false)
	cat $(TOP_BUILD)/placed/summary.txt

# The same on global routes, as a cross-check of the placement estimate
frag_top-route-estimate: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(TOP_BUILD)/placed
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_ODB=$< PLACED_SDC=$(TOP_SDC) \
	  PLACED_REPORTS=$(TOP_BUILD)/placed PLACED_LIBS='$(BLOCK_LIBS)' \
	  $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) flow/scripts/top_route_estimate.tcl \
	  > $(TOP_BUILD)/placed/route_estimate.log 2>&1 || (tail -30 $(TOP_BUILD)/placed/route_estimate.log; false)
	cat $(TOP_BUILD)/placed/route_summary.txt

# Static drop estimate of the grid, each slice taken at IR_SLICE_MW
IR_SLICE_MW ?= 40
frag_top-ir: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(TOP_BUILD)/placed
	FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$< PLACED_SDC=$(TOP_SDC) PLACED_REPORTS=$(TOP_BUILD)/placed \
	  PLACED_LIBS='$(SENSOR_VIEWS)/droop_temp_sensor_tt.lib $(SLICE_VIEWS)/frag_slice_tt.lib $(BUFFER_SRAM_LIB)' \
	  IR_SLICE_MW=$(IR_SLICE_MW) $(LAYPNR) -exit -no_init -threads $(TOP_THREADS) flow/scripts/top_ir.tcl \
	  > $(TOP_BUILD)/placed/ir.log 2>&1 || (tail -30 $(TOP_BUILD)/placed/ir.log; false)
	grep -E 'Total power|Worstcase IR drop|Percentage drop' $(TOP_BUILD)/placed/ir.log

# Floorplan targets of the placed design
frag_top-check: $(TOP_DEF)
	$(PYTHON) flow/checks/check_top_floorplan.py --def $< --config $(TOP_CONFIG) \
	  --lef $(SLICE_VIEWS)/frag_slice.lef --lef $(SENSOR_VIEWS)/droop_temp_sensor.lef

# The floorplan check seen failing on a placed top with known faults
frag_top-check-selftest: $(SLICE_VIEWS)/frag_slice.lef
	mkdir -p $(TOP_BUILD)
	! $(PYTHON) flow/checks/check_top_floorplan.py --def tests/cases/checks/top_floorplan_bad.def \
	  --config $(TOP_CONFIG) --lef $< --lef $(SENSOR_VIEWS)/droop_temp_sensor.lef \
	  > $(TOP_BUILD)/check_selftest.txt
	grep -q 'FAIL sensor/orientation' $(TOP_BUILD)/check_selftest.txt
	grep -q 'FAIL channels/width' $(TOP_BUILD)/check_selftest.txt
	grep -q 'FAIL corridor/M1' $(TOP_BUILD)/check_selftest.txt
	grep -q 'FAIL scan/chains' $(TOP_BUILD)/check_selftest.txt

# Constraints and taps before routing, on the placed DEF or the netlist
frag_top-early: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/frag_top.toml --early $<

# Picture of the placed top
frag_top-image: $(TOP_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(abspath $<) \
	  PLACED_LEFS='$(abspath $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef) $(BUFFER_SRAM_LEF)' \
	  PLACED_IMAGE=$(abspath doc/images/frag_top_placed.png) \
	  $(OPENROAD) -exit -no_init flow/scripts/top_image.tcl > $(TOP_BUILD)/placed/image.log 2>&1

# ----------------------------------------------------------------------
# Past placement, one stage a call from its saved database
# ----------------------------------------------------------------------

# clock tree, then the constraints read again and timing repaired
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) TOP_STAGE=cts do-cts
	cat $(TOP_REPORTS)/cts_timing.txt

# global route with repair on its parasitics
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) TOP_STAGE=grt do-5_1_grt
	cat $(TOP_REPORTS)/grt_timing.txt

# detailed route with antenna repair
$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) do-5_2_route

# filler and decap cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final database, DEF and netlist, timing at each corner
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) TOP_STAGE=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $(TOP_REPORTS)/final_timing.txt

# GDS merged with the slices' layout
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE_GDS)
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) do-gds

# files that sign-off reads
$(TOP_FINAL)/frag_top.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/frag_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

frag_top-cts:    $(TOP_RESULTS)/4_cts.odb
frag_top-grt:    $(TOP_RESULTS)/5_1_grt.odb
frag_top-route:  $(TOP_RESULTS)/5_2_route.odb
frag_top-fill:   $(TOP_RESULTS)/5_route.odb
frag_top-report: $(TOP_RESULTS)/6_final.odb
frag_top-gds:    $(TOP_RESULTS)/6_final.gds
frag_top-final:  $(TOP_FINAL)/frag_top.def $(TOP_FINAL)/frag_top.gds $(TOP_NETLIST)

# whole sign-off run of the top
frag_top-signoff: frag_top-final
	$(SIGNOFF) run signoff/frag_top.toml -j $(TOP_THREADS)

# One ORFS stage at a time, for work on the floorplan (STAGE=floorplan, place)
frag_top-stage: $(TOP_NETLIST)
	$(MAKE) --no-print-directory $(TOP_ORFS_ARGS) $(STAGE)

.PHONY: frag_top-synth frag_top-place frag_top-def frag_top-timing frag_top-route-estimate frag_top-ir frag_top-check \
        frag_top-check-selftest frag_top-early frag_top-image frag_top-stage frag_top-cts frag_top-grt frag_top-route \
        frag_top-fill frag_top-report frag_top-gds frag_top-final frag_top-signoff
