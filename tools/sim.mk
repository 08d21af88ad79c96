# ----------------------------------------------------------------------
# sim.mk
# Own simulations with the four-state simulator
# ----------------------------------------------------------------------

POPPY ?= poppy

build/xcheck/frag_top.f: designs/frag_top.json flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< tb/frag_top_xcheck_tb.sv > $@

# no control output unknown after the minimum-length reset
xcheck: build/xcheck/frag_top.f
	$(POPPY) sim -f $< --top frag_top_xcheck_tb +reset_cycles=8 > build/xcheck/xcheck.log 2>&1 \
	  || (tail -5 build/xcheck/xcheck.log; false)
	grep -E '^xcheck:|XCHECK' build/xcheck/xcheck.log

# the same check without any reset must fail
xcheck-selftest: build/xcheck/frag_top.f
	! $(POPPY) sim -f $< --top frag_top_xcheck_tb +reset_cycles=0 > build/xcheck/xcheck_bad.log 2>&1
	grep -q 'XCHECK FAIL' build/xcheck/xcheck_bad.log

.PHONY: xcheck xcheck-selftest
