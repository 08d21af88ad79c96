# ----------------------------------------------------------------------
# bench_cases.mk
# Derivative bench runs on broken RTL copies
# ----------------------------------------------------------------------

# Included after the other make includes, whose variables it uses. The
# target's sub-make reads this file alone, with those variables given on
# its command line.

BENCH_CASES_BUILD   ?= build/bench_cases
BENCH_CASES_DIR     := tests/cases/bench_jumbo
BENCH_CASES_JOBS    ?= 4
BENCH_CASES_TIMEOUT ?= 600
BENCH_CASES_TB      ?= $(JUMBO_TB)

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# Every case except the release is a patch of the same name on the
# derivative's patched RTL. The release is release 1.1's RTL as the ECO
# patch makes it. For each run of a case, the run must fail and its log
# hold the pattern (grep -E). The unbroken copy, design, runs every run
# that a case uses and must pass each, so that a failure is the case's own.
BENCH_CASES = design release_1_1 mac_last_high axi_reset_core store_reset_lost reset_sync_late \
              merge_draw stage_enable_ignored stage_packet_cut

bench_design_runs = jumbo alert reset_core reset_axi merge regs

bench_release_1_1_runs  = jumbo alert
bench_release_1_1_jumbo = MAC port [01] frame [0-9]+ of [0-9]+ beats: mac_valid low in [0-9]+ cycles inside it
bench_release_1_1_alert = slice [0-7]: [0-9]+ frames left its buffer during the stall, [0-9]+ were whole in it

bench_mac_last_high_runs       = reset_core
bench_mac_last_high_reset_core = MAC port [01] frame [0-9]+ beat 0 of [0-9]+: mac_last 1

bench_axi_reset_core_runs      = reset_axi
bench_axi_reset_core_reset_axi = CONFIG read first after an AXI reset

bench_store_reset_lost_runs       = reset_core
bench_store_reset_lost_reset_core = core resets: slice [0-7] still has [0-9]+ frames due

bench_reset_sync_late_runs       = reset_core
bench_reset_sync_late_reset_core = access in the first cycle after a core reset was cut off

bench_merge_draw_runs  = merge
bench_merge_draw_merge = merge: frames of [0-9]+ words ready together at the buffers after a frame of slices 2 and 6 came out wrong

bench_stage_enable_ignored_runs = regs
bench_stage_enable_ignored_regs = slice [1357] took a first word at cycle [0-9]+ with its enable low

bench_stage_packet_cut_runs = regs
bench_stage_packet_cut_regs = slice [1357] stopped taking its packet at word [0-9]+

# ----------------------------------------------------------------------
# Copies and runs
# ----------------------------------------------------------------------

BENCH_CASE_RESULTS = $(BENCH_CASES:%=$(BENCH_CASES_BUILD)/%/result)

# The RTL folder as the design's file list names it
bench_case_design_file = $(if $(filter release_1_1,$(1)),designs/frag_top_eco1.json,designs/frag_top_jumbo.json)
bench_case_base        = $(if $(filter release_1_1,$(1)),build/eco1/rtl,build/jumbo/rtl)

# Run $(2) of case $(1): a design run must pass, a case's run must fail
# with its pattern. A run cut off by the time limit is neither.
define bench_case_run
timeout $(BENCH_CASES_TIMEOUT) $(POPPY) sim -f $(@D)/bench.f --top frag_top_tb --threads 1 --build-threads 1 \
  +test=$(2) +period_ns=0.941 > $(@D)/$(2).log 2>&1; \
status=$$?; \
if [ "$(1)" = design ]; then \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@D)/$(2).log; then verdict=passed; else verdict="FAILED on the design"; fi; \
elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && ! grep -q '^BENCH PASS' $(@D)/$(2).log \
     && grep -Eq '$(bench_$(1)_$(2))' $(@D)/$(2).log; then \
  verdict=caught; \
else \
  verdict=MISSED; \
fi; \
printf '%-22s %-12s %s\n' $(1) $(2) "$$verdict" >> $@.part;
endef

$(BENCH_CASES_BUILD)/%/result:
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(if $(filter release_1_1,$*),rtl,$(JUMBO_RTL)) $(@D)/rtl
	rm -f $(@D)/rtl/.patched
	$(if $(filter release_1_1,$*),patch -s -p2 -d $(@D)/rtl --no-backup-if-mismatch < eco/rtl.patch)
	$(if $(filter design release_1_1,$*),,test -s $(BENCH_CASES_DIR)/$*.patch)
	$(if $(filter design release_1_1,$*),,patch -s -p2 -d $(@D)/rtl --no-backup-if-mismatch < $(BENCH_CASES_DIR)/$*.patch)
	$(PYTHON) flow/checks/sim_filelist.py $(call bench_case_design_file,$*) \
	  $(BENCH_CASES_TB)/frag_top_probe_pkg.sv $(BENCH_CASES_TB)/frag_top_tb.sv \
	  | sed 's#^$(call bench_case_base,$*)/#$(@D)/rtl/#' > $(@D)/bench.f
	! grep -q '^build/\(eco1\|jumbo\)/rtl/' $(@D)/bench.f
	rm -f $@.part
	@$(foreach run,$(bench_$*_runs),$(call bench_case_run,$*,$(run)))
	mv $@.part $@

# ----------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------

# Every case runs even when one before it is missed; the target fails if
# a case's run passes or lacks its message, or if the design fails a run.
frag_top_jumbo-bench-cases: frag_top_jumbo-sources
	rm -rf $(BENCH_CASES_BUILD)
	$(MAKE) --no-print-directory -f tools/bench_cases.mk -j $(BENCH_CASES_JOBS) POPPY=$(POPPY) PYTHON=$(PYTHON) \
	  JUMBO_RTL=$(JUMBO_RTL) JUMBO_TB=$(JUMBO_TB) BENCH_CASES_BUILD=$(BENCH_CASES_BUILD) $(BENCH_CASE_RESULTS)
	@cat $(BENCH_CASE_RESULTS) > $(BENCH_CASES_BUILD)/summary.txt
	@cat $(BENCH_CASES_BUILD)/summary.txt
	@if grep -Eq 'MISSED|FAILED' $(BENCH_CASES_BUILD)/summary.txt; then \
	  echo "frag_top_jumbo-bench-cases: failed"; exit 1; \
	fi
	@echo "frag_top_jumbo-bench-cases: every case caught, the design passed every run"

.PHONY: frag_top_jumbo-bench-cases

# ----------------------------------------------------------------------
# Continuous frames on release 2.0's RTL
# ----------------------------------------------------------------------

# Release 2.1's bench in run counters, whose last phase is the MTU 1,500
# workload with CONFIG bit 9 set, on release 2.0's patched RTL, which
# reads the bit as 0 and keeps its gaps inside frames: the run must fail
# with the gap message. On release 2.1's RTL it must pass, so that the
# failure is the missing bit's. CONT_TB is set in continuous.mk, which the
# Makefile includes after this file.
BENCH_CONT_BUILD ?= build/bench_continuous
BENCH_CONT_CASES := design release_2_0
BENCH_CONT_RUN   := counters
BENCH_CONT_GAP   := MAC port [01] frame [0-9]+ of [0-9]+ beats: mac_valid low in [0-9]+ cycles inside it with continuous frames set

bench_cont_design_file      = designs/frag_top_continuous.json
bench_cont_release_2_0_file = designs/frag_top_jumbo.json

frag_top_continuous-bench-case: frag_top_jumbo-sources frag_top_continuous-sources
	rm -rf $(BENCH_CONT_BUILD)
	$(foreach case,$(BENCH_CONT_CASES),\
	  mkdir -p $(BENCH_CONT_BUILD)/$(case); \
	  $(PYTHON) flow/checks/sim_filelist.py $(bench_cont_$(case)_file) \
	    $(CONT_TB)/frag_top_probe_pkg.sv $(CONT_TB)/frag_top_tb.sv > $(BENCH_CONT_BUILD)/$(case)/bench.f;)
	@failed=""; \
	for case in $(BENCH_CONT_CASES); do \
	  log=$(BENCH_CONT_BUILD)/$$case/$(BENCH_CONT_RUN).log; \
	  timeout $(BENCH_CASES_TIMEOUT) $(POPPY) sim -f $(BENCH_CONT_BUILD)/$$case/bench.f --top frag_top_tb \
	    --threads 1 --build-threads 1 +test=$(BENCH_CONT_RUN) +period_ns=0.941 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$case = design ]; then \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then verdict=passed; else verdict="FAILED on the design"; fi; \
	  elif [ $$status -ne 0 ] && [ $$status -ne 124 ] && ! grep -q '^BENCH PASS' $$log \
	       && grep -Eq '$(BENCH_CONT_GAP)' $$log; then \
	    verdict=caught; \
	  else \
	    verdict=MISSED; \
	  fi; \
	  printf '%-22s %-12s %s\n' $$case $(BENCH_CONT_RUN) "$$verdict" | tee -a $(BENCH_CONT_BUILD)/summary.txt; \
	  grep -E '^MISMATCH|^FIGURE cont_|^BENCH' $$log | head -4; \
	  case "$$verdict" in passed|caught) ;; *) failed="$$failed $$case";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "frag_top_continuous-bench-case: failed:$$failed"; exit 1; fi; \
	echo "frag_top_continuous-bench-case: release 2.0's RTL caught, release 2.1's RTL passed"

.PHONY: frag_top_continuous-bench-case
