# ----------------------------------------------------------------------
# flow.mk
# Synthesis and layout flow of one level, by design name
# ----------------------------------------------------------------------

# Included by the project Makefile, or run alone from the repository root:
#   make -f tools/flow.mk frag_slice-place
# Each level in FLOW_LEVELS (design:folder) gets the targets DESIGN-synth,
# -place, -def, -timing, -check, -early, -image and -views. A level's own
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
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$(abspath $$($(1)_ORFS)) \
	  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  place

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

# abstract and one Liberty view a corner, from the placed level
$(1)-views: $$($(1)_RESULTS)/3_place.odb
	mkdir -p $$($(1)_VIEWS) $$($(1)_BUILD)/views
	ABSTRACT_ODB=$$< ABSTRACT_LEF=$$($(1)_VIEWS)/$(1).lef \
	  $(LAYPNR) -exit -no_init flow/scripts/$(2)_abstract.tcl > $$($(1)_BUILD)/views/abstract.log 2>&1
	grep -v set_driving_cell $$($(1)_SDC) > $$($(1)_BUILD)/views/$(1)_views.sdc
	for corner in SS TT FF; do \
	  lower=$$$$(echo $$$$corner | tr A-Z a-z); \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$$$corner VIEW_ODB=$$< VIEW_SDC=$$($(1)_BUILD)/views/$(1)_views.sdc \
	    VIEW_LIB=$$($(1)_VIEWS)/$(1)_$$$$lower.lib \
	    $(LAYPNR) -exit -no_init flow/scripts/timing_view.tcl > $$($(1)_BUILD)/views/$$$$lower.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/views/$$$$lower.log; exit 1; }; \
	done

# picture of the placed level
$(1)-image: $$($(1)_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$$(abspath $$<) PLACED_IMAGE=$$(abspath doc/images/$(1)_placed.png) \
	  $(OPENROAD) -exit -no_init flow/scripts/placed_image.tcl > $$($(1)_BUILD)/placed/image.log 2>&1
	convert doc/images/$(1)_placed.png -colors 16 doc/images/$(1)_placed.png

.PHONY: $(1)-synth $(1)-place $(1)-def $(1)-timing $(1)-check $(1)-early $(1)-image $(1)-views
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_flow,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
