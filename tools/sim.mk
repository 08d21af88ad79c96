# ----------------------------------------------------------------------
# sim.mk
# Own simulations with the four-state simulator
# ----------------------------------------------------------------------

POPPY ?= poppy

XCHECK_BUILD  ?= build/xcheck
XCHECK_DESIGN ?= designs/frag_top.json
XCHECK_BENCH  ?= tb

$(XCHECK_BUILD)/frag_top.f: $(XCHECK_DESIGN) flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< $(XCHECK_BENCH)/frag_top_xcheck_tb.sv > $@

# no control output unknown after the minimum-length reset
xcheck: $(XCHECK_BUILD)/frag_top.f
	$(POPPY) sim -f $< --top frag_top_xcheck_tb +reset_cycles=8 > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || (tail -5 $(XCHECK_BUILD)/xcheck.log; false)
	grep -E '^xcheck:|XCHECK' $(XCHECK_BUILD)/xcheck.log

# the same check without any reset must fail
xcheck-selftest: $(XCHECK_BUILD)/frag_top.f
	! $(POPPY) sim -f $< --top frag_top_xcheck_tb +reset_cycles=0 > $(XCHECK_BUILD)/xcheck_bad.log 2>&1
	grep -q 'XCHECK FAIL' $(XCHECK_BUILD)/xcheck_bad.log

.PHONY: xcheck xcheck-selftest

$(XCHECK_BUILD)/alert.f: $(XCHECK_DESIGN) flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< $(XCHECK_BENCH)/frag_top_alert_tb.sv > $@

# alert to stall at every slice's out_valid, at most four cycles
alert-latency: $(XCHECK_BUILD)/alert.f
	$(POPPY) sim -f $< --top frag_top_alert_tb +limit=4 > $(XCHECK_BUILD)/alert.log 2>&1 \
	  || (tail -12 $(XCHECK_BUILD)/alert.log; false)
	grep -E '^alert_latency:|ALERT LATENCY' $(XCHECK_BUILD)/alert.log

# a limit below the design's three cycles must fail
alert-latency-selftest: $(XCHECK_BUILD)/alert.f
	! $(POPPY) sim -f $< --top frag_top_alert_tb +limit=2 > $(XCHECK_BUILD)/alert_bad.log 2>&1
	grep -q 'ALERT LATENCY FAIL' $(XCHECK_BUILD)/alert_bad.log

.PHONY: alert-latency alert-latency-selftest

PROBE_BUILD ?= build/probe

$(PROBE_BUILD)/frag_top.f: designs/frag_top.json flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< tb/frag_top_probe_pkg.sv tb/frag_top_tb.sv tb/frag_top_probe.sv > $@

TOP_PROBE_RUNS = workload merge ids idwrite regs alert reset_core reset_axi reset_min mixed counters jumbo

# the top bench's runs with the slices' ports inside the top probed
top-probe: $(PROBE_BUILD)/frag_top.f
	for run in $(TOP_PROBE_RUNS); do \
	  $(POPPY) sim -f $< --top frag_top_tb --threads 1 --build-threads 2 +test=$$run +period_ns=0.941 \
	    > $(PROBE_BUILD)/$$run.log 2>&1 || { tail -12 $(PROBE_BUILD)/$$run.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(PROBE_BUILD)/$$run.log || { tail -12 $(PROBE_BUILD)/$$run.log; exit 1; }; \
	  echo "top-probe $$run: pass $$(grep -h '^FIGURE' $(PROBE_BUILD)/$$run.log | tr '\n' ' ')"; \
	done

# a jumbo limit below the design's 587 cycles must fail
top-probe-selftest: $(PROBE_BUILD)/frag_top.f
	! $(POPPY) sim -f $< --top frag_top_tb --threads 1 --build-threads 2 +test=jumbo +jumbo_limit=560 \
	  +period_ns=0.941 > $(PROBE_BUILD)/jumbo_bad.log 2>&1
	grep -q 'MISMATCH.*cycles from the last input word to the last output word, limit 560' $(PROBE_BUILD)/jumbo_bad.log

.PHONY: top-probe top-probe-selftest

# ----------------------------------------------------------------------
# Status counters from a testbench preload
# ----------------------------------------------------------------------

PRELOAD_BUILD ?= build/preload

$(PRELOAD_BUILD)/frag_top.f: designs/frag_top.json flow/checks/sim_filelist.py
	mkdir -p $(@D)
	$(PYTHON) flow/checks/sim_filelist.py $< tb/frag_top_preload_tb.sv > $@

# every status counter carried into each of its bytes from a preload
top-preload: $(PRELOAD_BUILD)/frag_top.f
	$(POPPY) sim -f $< --top frag_top_preload_tb --threads 1 --build-threads 2 +test=preload +period_ns=0.941 \
	  > $(PRELOAD_BUILD)/preload.log 2>&1 || { tail -12 $(PRELOAD_BUILD)/preload.log; exit 1; }
	grep -q '^BENCH PASS' $(PRELOAD_BUILD)/preload.log
	grep '^preload:' $(PRELOAD_BUILD)/preload.log

# bit 7 of every counter's fourth-byte increment inverted must fail
top-preload-selftest: $(PRELOAD_BUILD)/frag_top.f tests/cases/checks/preload_counter_bit7.sed
	mkdir -p $(PRELOAD_BUILD)/bit7
	sed -f tests/cases/checks/preload_counter_bit7.sed rtl/top/frag_event_counter.sv > $(PRELOAD_BUILD)/bit7/frag_event_counter.sv
	! cmp -s rtl/top/frag_event_counter.sv $(PRELOAD_BUILD)/bit7/frag_event_counter.sv
	sed 's#^rtl/top/frag_event_counter.sv$$#$(PRELOAD_BUILD)/bit7/frag_event_counter.sv#' $< > $(PRELOAD_BUILD)/bit7/frag_top.f
	! $(POPPY) sim -f $(PRELOAD_BUILD)/bit7/frag_top.f --top frag_top_preload_tb --threads 1 --build-threads 2 \
	  +test=preload +period_ns=0.941 > $(PRELOAD_BUILD)/bit7/preload.log 2>&1
	grep -q 'SLICE_FRAGMENTS of slice 4 reads 80000000' $(PRELOAD_BUILD)/bit7/preload.log

.PHONY: top-preload top-preload-selftest
