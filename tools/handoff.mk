# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels, their checks and reports
# ----------------------------------------------------------------------

# Included by the project Makefile after flow.mk, top.mk and flat.mk.
# Every file comes from the final databases of both levels; the top's
# abstract, Liberty and budgets are written one corner a session, with
# the slice and sensor views that the top was built with.
# The top's Liberty views are written one mode at a time as well: in the
# function mode scan_en is held at 0 as its constraints say, and the
# shift mode times the scan ports on the one clock. Written together
# from the function constraints with scan_en free, the view gave scan_en
# a setup arc of 2,410 ps against 412 ps from the timer (paths from
# scan_en into the registers of the divided clock). The slice has one
# clock, and its one view a corner agrees with its timer at every port.
HANDOFF          ?= build/handoff
HANDOFF_WORK     ?= build/handoff_work
HANDOFF_SAMPLE   ?= all
HANDOFF_SELFTEST ?= build/handoff_selftest
TOP_VIEW_DIR     ?= $(TOP_BUILD)/views
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_FINAL   ?= $(TOP_FINAL)
HANDOFF_TOP_SDC_PREFIX ?= constraints/frag_top
SLICE_RESULTS    := $(frag_slice_RESULTS)
SLICE_FINAL      := $(frag_slice_FINAL)
SLICE_VIEW_SDC   := $(frag_slice_BUILD)/views/frag_slice_views.sdc
SENSOR_VIEWS     ?= views/droop_temp_sensor
SENSOR_MODELS    ?= views/droop_temp_sensor
CORNERS          := ss tt ff
BUDGET_CORNERS   := ss ff
MODES            := func shift

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Mode constraints of each level, as PREFIX_func.sdc and PREFIX_shift.sdc
handoff_sdc_frag_slice = constraints/frag_slice
handoff_sdc_frag_top   = $(HANDOFF_TOP_SDC_PREFIX)

# Sign-off reports whose inputs and checks the README names
SLICE_SIGNOFF_REPORT ?= build/signoff/frag_slice/report.json
TOP_SIGNOFF_REPORT   ?= build/signoff/frag_top/report.json

# ----------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------

$(TOP_VIEW_DIR)/frag_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/scripts/top_abstract.tcl
	mkdir -p $(@D)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/top_abstract.tcl > $(TOP_VIEW_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/abstract.log; false)

# Each mode's constraints without set_driving_cell, which the view would
# count into every arc; case analysis stays
$(TOP_VIEW_DIR)/frag_top_%_views.sdc: $(HANDOFF_TOP_SDC_PREFIX)_%.sdc
	mkdir -p $(@D)
	grep -v -e set_driving_cell $< > $@

# $(1) mode, $(2) corner
define top_view
$(TOP_VIEW_DIR)/frag_top_$(1)_$(2).lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_VIEW_DIR)/frag_top_$(1)_views.sdc flow/scripts/timing_view.tcl
	mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(call upper,$(2)) VIEW_ODB=$$< \
	  VIEW_BLOCK_LIBS="$(SLICE_VIEWS)/frag_slice_$(2).lib $(SENSOR_VIEWS)/droop_temp_sensor_$(2).lib" \
	  VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEW_DIR)/frag_top_$(1)_views.sdc VIEW_LIB=$$@ \
	  $(LAYPNR) -exit -no_init flow/scripts/timing_view.tcl > $(TOP_VIEW_DIR)/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/$(1)_$(2).log; false)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call top_view,$(mode),$(corner)))))

TOP_VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),frag_top_$(mode)_$(corner).lib))

frag_top-views: $(TOP_VIEW_DIR)/frag_top.lef $(addprefix $(TOP_VIEW_DIR)/,$(TOP_VIEW_LIBS))

.PHONY: frag_top-views

# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------

# $(1) design, $(2) final database, $(3) parasitics, $(4) views of the
# blocks inside, with CORNER in place of the corner's name
define level_budgets
$(HANDOFF)/$(1)_budgets_%.sdc: $(2) flow/scripts/handoff_budgets.tcl flow/scripts/handoff_budgets.py \
                               $(handoff_sdc_$(1))_func.sdc $(handoff_sdc_$(1))_shift.sdc
	mkdir -p $$(@D) $(HANDOFF_WORK)/budgets
	mode=$$$$(echo $$* | cut -d_ -f1); corner=$$$$(echo $$* | cut -d_ -f2); \
	FLOW_HOME=$(FLOW_HOME) BUDGET_CORNER=$$$$(echo $$$$corner | tr a-z A-Z) BUDGET_ODB=$(2) BUDGET_SPEF=$(3) \
	  BUDGET_BLOCK_LIBS="$$$$(echo '$(4)' | sed "s/CORNER/$$$$corner/g")" BUDGET_SDC=$(handoff_sdc_$(1))_$$$$mode.sdc \
	  BUDGET_CONSTRAINTS=$(HANDOFF_WORK)/budgets/$(1)_$$*.sdc BUDGET_CLOCKS=$(HANDOFF_WORK)/budgets/$(1)_$$*_clocks.txt \
	  $(LAYPNR) -exit -no_init flow/scripts/handoff_budgets.tcl > $(HANDOFF_WORK)/budgets/$(1)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/budgets/$(1)_$$*.log; exit 1; }; \
	$(PYTHON) flow/scripts/handoff_budgets.py --design $(1) --mode $$$$mode --corner $$$$(echo $$$$corner | tr a-z A-Z) \
	  --source $(handoff_sdc_$(1))_$$$$mode.sdc --constraints $(HANDOFF_WORK)/budgets/$(1)_$$*.sdc \
	  --clocks $(HANDOFF_WORK)/budgets/$(1)_$$*_clocks.txt --output $$@
endef

$(eval $(call level_budgets,frag_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,))
$(eval $(call level_budgets,frag_top,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.spef,\
  $(SLICE_VIEWS)/frag_slice_CORNER.lib $(SENSOR_VIEWS)/droop_temp_sensor_CORNER.lib))

HANDOFF_BUDGETS := $(foreach design,frag_slice frag_top,$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
                     $(HANDOFF)/$(design)_budgets_$(mode)_$(corner).sdc)))

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

# Hand-off name, where it comes from and, for a file that the final
# report writes beside the database, the database whose rule makes it
HANDOFF_COPIES := \
  frag_slice.gds:$(SLICE_FINAL)/frag_slice.gds \
  frag_slice.lef:$(SLICE_VIEWS)/frag_slice.lef \
  frag_slice.v:$(SLICE_RESULTS)/6_final.v:$(SLICE_RESULTS)/6_final.odb \
  frag_slice.spef:$(SLICE_RESULTS)/6_final.spef:$(SLICE_RESULTS)/6_final.odb \
  frag_top.gds:$(HANDOFF_TOP_FINAL)/frag_top.gds \
  frag_top.lef:$(TOP_VIEW_DIR)/frag_top.lef \
  frag_top.v:$(HANDOFF_TOP_RESULTS)/6_final.v:$(HANDOFF_TOP_RESULTS)/6_final.odb \
  frag_top.spef:$(HANDOFF_TOP_RESULTS)/6_final.spef:$(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(foreach corner,$(CORNERS),frag_slice_$(corner).lib:$(SLICE_VIEWS)/frag_slice_$(corner).lib \
                              droop_temp_sensor_$(corner).lib:$(SENSOR_VIEWS)/droop_temp_sensor_$(corner).lib) \
  $(foreach view,$(TOP_VIEW_LIBS),$(view):$(TOP_VIEW_DIR)/$(view)) \
  $(foreach design,frag_slice frag_top,$(foreach mode,$(MODES),$(design)_$(mode).sdc:$(handoff_sdc_$(design))_$(mode).sdc)) \
  droop_temp_sensor.lef:$(SENSOR_VIEWS)/droop_temp_sensor.lef \
  $(foreach view,droop_temp_sensor_model.sv droop_temp_sensor_pkg.sv droop_temp_sensor_stub.sv,\
    $(view):$(SENSOR_MODELS)/$(view))

define handoff_copy
$(HANDOFF)/$(1): $(or $(strip $(3)),$(strip $(2)))
	mkdir -p $$(@D)
	cp $(strip $(2)) $$@
endef
handoff_field = $(word $(2),$(subst :, ,$(1)))
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_field,$(copy),1),\
  $(call handoff_field,$(copy),2),$(call handoff_field,$(copy),3))))

# Report of the final flat run, wherever FLAT_BUILD put it
HANDOFF_FLAT := $(foreach case,$(FLAT_CASES),$(foreach part,summary worst paths skew latency,\
                  $(HANDOFF)/flat/$(case)_$(part).txt))

# The summary's rule in flat.mk writes the other files of its case too.
define flat_copy
$(HANDOFF)/flat/$(1)_$(2).txt: $(FLAT_BUILD)/$(1)_summary.txt
	mkdir -p $$(@D)
	cp $(FLAT_BUILD)/$(1)_$(2).txt $$@
endef
$(foreach case,$(FLAT_CASES),$(foreach part,summary worst paths skew latency,$(eval $(call flat_copy,$(case),$(part)))))

HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(word 1,$(subst :, ,$(copy)))) \
                 $(HANDOFF_BUDGETS) $(HANDOFF_FLAT)

# ----------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------

# Each check leaves its report in $(HANDOFF)/checks and runs again at
# every call, since it is short and its verdict goes into the README.
HANDOFF_CHECKS := lef-frag_slice lef-frag_top flat \
                  $(foreach corner,$(CORNERS),liberty-frag_slice-$(corner)) \
                  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),liberty-frag_top_$(mode)-$(corner))) \
                  $(foreach corner,$(CORNERS),liberty-droop_temp_sensor-$(corner))

handoff_check_lef-frag_slice = $(PYTHON) flow/checks/lef_check.py --lef $(HANDOFF)/frag_slice.lef \
  --def $(SLICE_FINAL)/frag_slice.def --blocked M1 M2 M3 M4 M5

handoff_check_lef-frag_top = $(PYTHON) flow/checks/lef_check.py --lef $(HANDOFF)/frag_top.lef \
  --def $(HANDOFF_TOP_FINAL)/frag_top.def --blocked M1 M2 M3 M4 M5 M6 M7 --grid-layers M8 M9 --open M8 M9

handoff_check_flat = $(PYTHON) flow/checks/flat_summary.py $(foreach case,$(FLAT_CASES),$(HANDOFF)/flat/$(case)_summary.txt)

# The sensor's views hold the data sheet's figures at every corner: outputs
# 180 ps after clk, inputs 90 ps of setup and 25 ps of hold.
$(foreach corner,$(CORNERS),$(eval handoff_check_liberty-droop_temp_sensor-$(corner) = \
  $(PYTHON) flow/checks/liberty_check.py --lib $(HANDOFF)/droop_temp_sensor_$(corner).lib \
    --datasheet setup=90 hold=25 delay=180))

# $(1) view's name before the corner, $(2) corner, $(3) database,
# $(4) parasitics, $(5) SDC of the view, $(6) views of the blocks inside.
# Every port is compared (HANDOFF_SAMPLE = all); a number takes that
# many ports, evenly spread, for a quicker look.
handoff_arcs = FLOW_HOME=$(FLOW_HOME) ARCS_CORNER=$(call upper,$(2)) ARCS_SAMPLE=$(HANDOFF_SAMPLE) \
  ARCS_ODB=$(strip $(3)) ARCS_SPEF=$(strip $(4)) ARCS_SDC=$(strip $(5)) ARCS_BLOCK_LIBS="$(strip $(6))" \
  ARCS_REPORT=$(HANDOFF_WORK)/checks/$(1)_$(2)_paths.txt \
  $(LAYPNR) -exit -no_init flow/checks/liberty_arcs.tcl > $(HANDOFF_WORK)/checks/$(1)_$(2).log 2>&1 \
  && $(PYTHON) flow/checks/liberty_check.py --lib $(HANDOFF)/$(1)_$(2).lib \
       --paths $(HANDOFF_WORK)/checks/$(1)_$(2)_paths.txt

$(foreach corner,$(CORNERS),$(eval handoff_check_liberty-frag_slice-$(corner) = \
  $(call handoff_arcs,frag_slice,$(corner),$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,\
    $(SLICE_VIEW_SDC),)))
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval handoff_check_liberty-frag_top_$(mode)-$(corner) = \
  $(call handoff_arcs,frag_top_$(mode),$(corner),$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.spef,\
    $(TOP_VIEW_DIR)/frag_top_$(mode)_views.sdc,$(SLICE_VIEWS)/frag_slice_$(corner).lib $(SENSOR_VIEWS)/droop_temp_sensor_$(corner).lib))))

# Every check runs even when one before it fails; the README then names
# each file with the check that covers it, and the target fails after.
handoff-check: $(HANDOFF_FILES) $(SLICE_VIEW_SDC) $(foreach mode,$(MODES),$(TOP_VIEW_DIR)/frag_top_$(mode)_views.sdc)
	@mkdir -p $(HANDOFF)/checks $(HANDOFF_WORK)/checks; failed=""; \
	$(foreach check,$(HANDOFF_CHECKS),\
	  { $(handoff_check_$(check)); } > $(HANDOFF)/checks/$(check).txt 2>&1 || failed="$$failed $(check)"; \
	  tail -1 $(HANDOFF)/checks/$(check).txt | sed 's/^/$(check): /';) \
	$(PYTHON) flow/scripts/handoff_readme.py --handoff $(HANDOFF) \
	  --signoff frag_slice=$(SLICE_SIGNOFF_REPORT) --signoff frag_top=$(TOP_SIGNOFF_REPORT) \
	  --layout frag_slice=$(SLICE_FINAL)/frag_slice.def --layout frag_top=$(HANDOFF_TOP_FINAL)/frag_top.def \
	  || failed="$$failed readme"; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check passed"

# GDS, LEF, Liberty, netlist, parasitics, constraints and budgets of each
# level, the sensor's views and the flat timing report, with their checks
handoff: $(HANDOFF_FILES) handoff-check
	ls -l $(HANDOFF)

.PHONY: handoff handoff-check

# ----------------------------------------------------------------------
# Figures of the final layouts for the reports
# ----------------------------------------------------------------------

REPORTS ?= build/reports

# Utilization, clock insertion delay and skew of a level at SS and FF,
# one corner a session. $(1) design, $(2) final database, $(3)
# parasitics, $(4) views of the blocks inside with CORNER for the corner
define level_figures
$(REPORTS)/layout_$(1).txt: $(2) constraints/$(1)_func.sdc flow/checks/layout_figures.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/reports
	rm -f $$@
	for corner in ss ff; do \
	  FLOW_HOME=$(FLOW_HOME) FIGURES_CORNER=$$$$(echo $$$$corner | tr a-z A-Z) FIGURES_ODB=$(2) FIGURES_SPEF=$(3) \
	    FIGURES_SDC=constraints/$(1)_func.sdc FIGURES_BLOCK_LIBS="$$$$(echo '$(4)' | sed "s/CORNER/$$$$corner/g")" \
	    FIGURES_REPORT=$$@ $(LAYPNR) -exit -no_init flow/checks/layout_figures.tcl \
	    > $(HANDOFF_WORK)/reports/$(1)_$$$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/reports/$(1)_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	cat $$@
endef

$(eval $(call level_figures,frag_slice,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,))
$(eval $(call level_figures,frag_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,\
  $(SLICE_VIEWS)/frag_slice_CORNER.lib $(SENSOR_VIEWS)/droop_temp_sensor_CORNER.lib))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# routed top with its kinds of instances told apart, for the README
IMAGE_FILE ?= doc/images/frag_top_routed.png

frag_top-routed-image: $(TOP_FINAL)/frag_top.def flow/scripts/layout_image.tcl
	mkdir -p $(dir $(IMAGE_FILE)) $(HANDOFF_WORK)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$< IMAGE_WIDTH=1000 \
	  IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef) \
	              $(SLICE_VIEWS)/frag_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef" \
	  IMAGE_FILE=$(IMAGE_FILE) \
	  $(OPENROAD) -exit -no_init flow/scripts/layout_image.tcl > $(HANDOFF_WORK)/image.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/image.log; false)

.PHONY: frag_top-routed-image
