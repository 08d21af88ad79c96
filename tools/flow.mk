# ----------------------------------------------------------------------
# flow.mk
# Synthesis and layout flow of one level, by design name
# ----------------------------------------------------------------------

# Included by the project Makefile, or run alone from the repository root:
#   make -f tools/flow.mk THREADS=8 frag_slice-final
# Each level in FLOW_LEVELS (design:folder) gets the targets DESIGN-synth,
# -place, -def, -timing, -check, -early, -image, then -cts, -grt, -route,
# -fill, -report, -gds and -final past placement, and -views. Each stage
# starts from the database that the stage before it saved. A level's own
# variables (DESIGN_SOURCES, DESIGN_SDC, DESIGN_BUILD, DESIGN_EARLY_INPUT,
# DESIGN_VIEWS, DESIGN_SCRIPTS) may be set before this file is included.

FLOW_LEVELS ?= frag_slice:slice
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
PYTHON      ?= python3

# DFFHQx4 has no scan twin, so repair must not bring it back; the
# platform's own list is repeated because a setting replaces it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

define level_flow
$(1)_SOURCES ?= $$(wildcard rtl/$(2)/*_pkg.sv) $$(filter-out %_pkg.sv,$$(wildcard rtl/common/*.sv rtl/$(2)/*.sv))
$(1)_SDC     ?= constraints/$(1)_func.sdc
$(1)_BUILD   ?= build/$(2)_flow
$(1)_CONFIG  := flow/$(2)/config.mk
$(1)_ORFS    := $$($(1)_BUILD)/orfs
$(1)_RESULTS := $$($(1)_ORFS)/results/asap7/$(1)/base
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(1).v
$(1)_DEF     := $$($(1)_BUILD)/placed/$(1).def
$(1)_EARLY_INPUT ?= $$($(1)_DEF)
$(1)_VIEWS   ?= build/views/$(1)
$(1)_SCRIPTS ?= $$(wildcard flow/scripts/$(2)_*.tcl flow/scripts/scan_*.tcl)
$(1)_FINAL   := $$($(1)_BUILD)/final
$(1)_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$(abspath $$($(1)_ORFS)) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# synthesis
$$($(1)_BUILD)/synth/files.f: $$($(1)_SOURCES)
	mkdir -p $$(@D)
	printf '%s\n' $$($(1)_SOURCES) > $$@

$$($(1)_NETLIST): $$($(1)_BUILD)/synth/files.f $$($(1)_SDC) tools/synth.tcl
	NUM_CORES=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(1) \
	  $$($(1)_BUILD)/synth/files.f $$($(1)_SDC) $$@ $$($(1)_BUILD)/synth/reports \
	  > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|SEQ-011' $$($(1)_BUILD)/synth/synth.log
	cat $$($(1)_BUILD)/synth/reports/vt_share.txt

# layout through placement, from a clean folder each time
$$($(1)_RESULTS)/3_place.odb: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG) $$($(1)_SCRIPTS)
	rm -rf $$($(1)_ORFS)
	$$($(1)_ORFS_MAKE) place

# placed design as DEF, for the checks, the picture and sign-off
$$($(1)_DEF): $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$(@D)
	PLACED_ODB=$$< PLACED_DEF=$$@ $(LAYPNR) -exit -no_init flow/scripts/write_placed_def.tcl \
	  > $$(@D)/write_def.log 2>&1 || (tail -20 $$(@D)/write_def.log; false)

# constraints matched, endpoints constrained, macros legal, supplies joined
$$($(1)_BUILD)/placed/checks.txt: $$($(1)_RESULTS)/3_place.odb $$($(1)_SDC)
	mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$$< PLACED_SDC=$$($(1)_SDC) \
	  $(LAYPNR) -exit -no_init flow/scripts/placed_checks.tcl > $$@.log 2>&1 || (grep FAIL $$@.log; false)
	grep placed_checks $$@.log > $$@

$(1)-synth: $$($(1)_NETLIST)
$(1)-place: $$($(1)_BUILD)/placed/checks.txt
$(1)-def:   $$($(1)_DEF)

# placed timing at SS with the sign-off constraints of the func mode
$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_BUILD)/placed
	FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$$< PLACED_SDC=$$($(1)_SDC) PLACED_REPORTS=$$($(1)_BUILD)/placed \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/placed_timing.tcl \
	  > $$($(1)_BUILD)/placed/timing.log 2>&1 || (tail -30 $$($(1)_BUILD)/placed/timing.log; false)
	cat $$($(1)_BUILD)/placed/summary.txt

# floorplan and scan targets of the placed design
$(1)-check: $$($(1)_DEF)
	$(PYTHON) flow/checks/check_$(2)_floorplan.py --def $$< --config $$($(1)_CONFIG) \
	  --utilization 52

# constraints and taps before routing
$(1)-early: $$($(1)_EARLY_INPUT)
	$(SIGNOFF) run signoff/$(1).toml --early $$<

# ----------------------------------------------------------------------
# Past placement, one stage a call from its saved database
# ----------------------------------------------------------------------

# clock tree, then timing repair against it
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_SCRIPTS)
	$$($(1)_ORFS_MAKE) SLICE_STAGE=cts do-cts

# global route with repair on its parasitics; stops on overflow
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS_MAKE) SLICE_STAGE=grt do-5_1_grt
	cat $$($(1)_ORFS)/reports/asap7/$(1)/base/grt_timing.txt

# detailed route with antenna repair
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS_MAKE) do-5_2_route

# filler and decap cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_2_route.odb
	$$($(1)_ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final database, DEF and netlist, timing at each corner
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS_MAKE) SLICE_STAGE=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cat $$($(1)_ORFS)/reports/asap7/$(1)/base/final_timing.txt

# GDS merged with the cells' layouts
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS_MAKE) do-gds

# files that sign-off reads
$$($(1)_FINAL)/$(1).def: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.def $$@

$$($(1)_FINAL)/$(1).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(1)-cts:    $$($(1)_RESULTS)/4_cts.odb
$(1)-grt:    $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route:  $$($(1)_RESULTS)/5_2_route.odb
$(1)-fill:   $$($(1)_RESULTS)/5_route.odb
$(1)-report: $$($(1)_RESULTS)/6_final.odb
$(1)-gds:    $$($(1)_RESULTS)/6_final.gds
$(1)-final:  $$($(1)_FINAL)/$(1).def $$($(1)_FINAL)/$(1).gds $$($(1)_NETLIST)

# whole sign-off run of the level
$(1)-signoff: $(1)-final
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS)

# ----------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------

# Abstract of the routed level, and one Liberty view a corner, each in a
# session of its own, from extracted parasitics and the func constraints
# without set_driving_cell (which would be counted into every arc) and
# without case analysis (so that the scan arcs stay in the view).
$$($(1)_VIEWS)/$(1).lef: $$($(1)_RESULTS)/6_final.odb flow/scripts/$(2)_abstract.tcl
	mkdir -p $$(@D) $$($(1)_BUILD)/views
	ABSTRACT_ODB=$$< ABSTRACT_LEF=$$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/$(2)_abstract.tcl > $$($(1)_BUILD)/views/abstract.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/abstract.log; false)

$$($(1)_BUILD)/views/$(1)_views.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	grep -v -e set_driving_cell -e set_case_analysis $$< > $$@

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_BUILD)/views/$(1)_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) VIEW_ODB=$$< \
	  VIEW_SPEF=$$($(1)_RESULTS)/6_final.spef VIEW_SDC=$$($(1)_BUILD)/views/$(1)_views.sdc VIEW_LIB=$$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/timing_view.tcl > $$($(1)_BUILD)/views/$$*.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/$$*.log; false)

$(1)-views: $$($(1)_VIEWS)/$(1).lef $$(foreach corner,ss tt ff,$$($(1)_VIEWS)/$(1)_$$(corner).lib)

# picture of the placed level
$(1)-image: $$($(1)_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$$(abspath $$<) PLACED_IMAGE=$$(abspath doc/images/$(1)_placed.png) \
	  $(OPENROAD) -exit -no_init flow/scripts/placed_image.tcl > $$($(1)_BUILD)/placed/image.log 2>&1
	convert doc/images/$(1)_placed.png -colors 16 doc/images/$(1)_placed.png

.PHONY: $(1)-synth $(1)-place $(1)-def $(1)-timing $(1)-check $(1)-early $(1)-image $(1)-views \
        $(1)-cts $(1)-grt $(1)-route $(1)-fill $(1)-report $(1)-gds $(1)-final $(1)-signoff
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_flow,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
