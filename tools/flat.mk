# ----------------------------------------------------------------------
# flat.mk
# Flat timing across both levels with extracted parasitics
# ----------------------------------------------------------------------

# Reads the final netlists and parasitics that sign-off extracted at each
# level, so both levels' whole runs come first.
FLAT_BUILD  ?= build/flat
FLAT_SLICE  ?= build/signoff/frag_slice
FLAT_TOP    ?= build/signoff/frag_top
FLAT_CASES  := func_SS func_FF shift_SS shift_FF
FLAT_SENSOR_VIEWS ?= views/droop_temp_sensor

# The sign-off runs' netlists and parasitics are inputs too, so that a new
# run of either level times the levels flat again. They have no rule
# here: a missing one stops the target rather than starting a sign-off.
# The rule names its targets, so that a missing input stops it even where
# an older summary is left; a plain pattern rule would not apply then, and
# the old summary would be read as it is.
FLAT_INPUTS := $(foreach level,$(FLAT_SLICE) $(FLAT_TOP),$(level)/layout/final.v \
                 $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)
FLAT_SUMMARIES := $(foreach case,$(FLAT_CASES),$(FLAT_BUILD)/$(case)_summary.txt)

$(FLAT_SUMMARIES): $(FLAT_BUILD)/%_summary.txt: flow/scripts/flat_timing.tcl constraints/frag_top_func.sdc constraints/frag_top_shift.sdc \
                             $(FLAT_INPUTS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) FLAT_REPORTS=$(FLAT_BUILD) FLAT_SENSOR_VIEWS=$(FLAT_SENSOR_VIEWS) \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/$*.log; false)

# every case must have non-negative slack
flat-timing: $(FLAT_SUMMARIES)
	$(PYTHON) flow/checks/flat_summary.py $^

.PHONY: flat-timing
