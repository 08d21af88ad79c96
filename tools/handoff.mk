# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------

# The top's abstract and Liberty come from its routed database, one corner
# a session, with the slice and sensor views that the top was built with.
HANDOFF       ?= build/handoff
TOP_VIEW_DIR  := $(TOP_BUILD)/views
SLICE_RESULTS := build/slice_flow/orfs/results/asap7/frag_slice/base

$(TOP_VIEW_DIR)/frag_top.lef: $(TOP_RESULTS)/6_final.odb flow/scripts/top_abstract.tcl
	mkdir -p $(@D)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/top_abstract.tcl > $(TOP_VIEW_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/abstract.log; false)

$(TOP_VIEW_DIR)/frag_top_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_case_analysis $< > $@

$(TOP_VIEW_DIR)/frag_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_DIR)/frag_top_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_ODB=$< \
	  VIEW_BLOCK_LIBS="$(SLICE_VIEWS)/frag_slice_$*.lib views/droop_temp_sensor/droop_temp_sensor_$*.lib" \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEW_DIR)/frag_top_views.sdc VIEW_LIB=$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/timing_view.tcl > $(TOP_VIEW_DIR)/$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/$*.log; false)

frag_top-views: $(TOP_VIEW_DIR)/frag_top.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/frag_top_$(corner).lib)

# GDS, LEF, Liberty, netlist, parasitics and constraints of each level
handoff: frag_slice-final frag_slice-views frag_top-final frag_top-views
	mkdir -p $(HANDOFF)
	cp build/slice_flow/final/frag_slice.gds $(SLICE_VIEWS)/frag_slice.lef $(HANDOFF)/
	cp $(foreach corner,ss tt ff,$(SLICE_VIEWS)/frag_slice_$(corner).lib) $(HANDOFF)/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/frag_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/frag_slice.spef
	cp $(TOP_FINAL)/frag_top.gds $(TOP_VIEW_DIR)/frag_top.lef $(HANDOFF)/
	cp $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/frag_top_$(corner).lib) $(HANDOFF)/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/frag_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/frag_top.spef
	cp constraints/frag_slice_func.sdc constraints/frag_slice_shift.sdc $(HANDOFF)/
	cp constraints/frag_top_func.sdc constraints/frag_top_shift.sdc $(HANDOFF)/
	cp views/droop_temp_sensor/droop_temp_sensor.lef views/droop_temp_sensor/droop_temp_sensor_*.lib $(HANDOFF)/
	ls -l $(HANDOFF)

.PHONY: frag_top-views handoff

# picture of the routed top for the README
frag_top-routed-image: $(TOP_FINAL)/frag_top.def flow/scripts/layout_image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_WIDTH=900 \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(SLICE_VIEWS)/frag_slice.lef views/droop_temp_sensor/droop_temp_sensor.lef" \
	  IMAGE_FILE=doc/images/frag_top_routed.png \
	  $(OPENROAD) -exit -no_init flow/scripts/layout_image.tcl > $(TOP_BUILD)/final/image.log 2>&1

.PHONY: frag_top-routed-image
