# ----------------------------------------------------------------------
# slice_arcs.mk
# Slice timing with the full adder's CON to SN arcs
# ----------------------------------------------------------------------

# The kit's FAx1 has timing arcs from its CON output to its SN output,
# which the sign-off timer warns of when it reads the library (STA-1212)
# and still times (run slice_11). laypnr's timer times every path through
# them here as a second timer, on the sign-off run's own netlist and
# parasitics.
ADDER_BUILD  ?= build/slice_adder
ADDER_SLICE  ?= build/signoff/frag_slice
ADDER_CASES  := func_SS func_FF shift_SS shift_FF

# The sign-off run's files have no rule here: a missing one stops the
# target rather than starting a sign-off.
ADDER_INPUTS := $(ADDER_SLICE)/layout/final.v $(ADDER_SLICE)/parasitics/SS.spef $(ADDER_SLICE)/parasitics/FF.spef

adder_mode   = $(word 1,$(subst _, ,$(1)))
adder_corner = $(word 2,$(subst _, ,$(1)))

# ----------------------------------------------------------------------
# One mode and corner a session
# ----------------------------------------------------------------------

$(ADDER_BUILD)/%_summary.txt: flow/checks/slice_adder_timing.tcl constraints/frag_slice_func.sdc \
                              constraints/frag_slice_shift.sdc $(ADDER_INPUTS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) ADDER_REPORTS=$(ADDER_BUILD) \
	ADDER_MODE=$(call adder_mode,$*) ADDER_CORNER=$(call adder_corner,$*) \
	ADDER_NETLIST=$(ADDER_SLICE)/layout/final.v ADDER_SPEF=$(ADDER_SLICE)/parasitics/$(call adder_corner,$*).spef \
	ADDER_SDC=constraints/frag_slice_$(call adder_mode,$*).sdc \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/checks/slice_adder_timing.tcl > $(ADDER_BUILD)/$*.log 2>&1 \
	  || (tail -20 $(ADDER_BUILD)/$*.log; false)

# every case must have non-negative slack
frag_slice-adder-timing: $(foreach case,$(ADDER_CASES),$(ADDER_BUILD)/$(case)_summary.txt)
	$(PYTHON) flow/checks/flat_summary.py $^

# ----------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------

# Both bad inputs are made from the function constraints, one without
# its derates and one with the CON to SN arcs disabled, so that each
# follows any change to the constraints.
ADDER_SELFTEST := $(ADDER_BUILD)/selftest

frag_slice-adder-timing-selftest: flow/checks/slice_adder_timing.tcl constraints/frag_slice_func.sdc $(ADDER_INPUTS)
	rm -rf $(ADDER_SELFTEST) && mkdir -p $(ADDER_SELFTEST)
	sed '/^set_timing_derate/d' constraints/frag_slice_func.sdc > $(ADDER_SELFTEST)/no_derates.sdc
	cp constraints/frag_slice_func.sdc $(ADDER_SELFTEST)/no_adder_arcs.sdc
	echo 'set_disable_timing -from CON -to SN [get_lib_cells */FAx1_*]' >> $(ADDER_SELFTEST)/no_adder_arcs.sdc
	for bad in no_derates no_adder_arcs; do \
	  FLOW_HOME=$(FLOW_HOME) ADDER_REPORTS=$(ADDER_SELFTEST)/$$bad ADDER_MODE=func ADDER_CORNER=SS \
	  ADDER_NETLIST=$(ADDER_SLICE)/layout/final.v ADDER_SPEF=$(ADDER_SLICE)/parasitics/SS.spef \
	  ADDER_SDC=$(ADDER_SELFTEST)/$$bad.sdc \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) flow/checks/slice_adder_timing.tcl \
	    > $(ADDER_SELFTEST)/$$bad.log 2>&1 && exit 1; \
	  test ! -e $(ADDER_SELFTEST)/$$bad/func_SS_summary.txt || exit 1; \
	done
	grep -q 'adder: constraints not applied' $(ADDER_SELFTEST)/no_derates.log
	grep -q 'adder: no timed path runs through a CON to SN arc' $(ADDER_SELFTEST)/no_adder_arcs.log

.PHONY: frag_slice-adder-timing frag_slice-adder-timing-selftest
