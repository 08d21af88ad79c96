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

build/xcheck/alert.f: designs/frag_top.json flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< tb/frag_top_alert_tb.sv > $@

# alert to stall at every slice's out_valid, at most four cycles
alert-latency: build/xcheck/alert.f
	$(POPPY) sim -f $< --top frag_top_alert_tb +limit=4 > build/xcheck/alert.log 2>&1 \
	  || (tail -12 build/xcheck/alert.log; false)
	grep -E '^alert_latency:|ALERT LATENCY' build/xcheck/alert.log

# a limit below the design's three cycles must fail
alert-latency-selftest: build/xcheck/alert.f
	! $(POPPY) sim -f $< --top frag_top_alert_tb +limit=2 > build/xcheck/alert_bad.log 2>&1
	grep -q 'ALERT LATENCY FAIL' build/xcheck/alert_bad.log

.PHONY: alert-latency alert-latency-selftest
