# ----------------------------------------------------------------------
# eco_checks.mk
# Own checks and hand-off views of the ECO layout
# ----------------------------------------------------------------------

# Included by the project Makefile after eco.mk, handoff.mk and dft_top.mk.
# Each check is the release's own target, run again in a sub-make with its
# inputs and build folder moved to the ECO's.

ECO_SIGNOFF       ?= build/signoff/frag_top_$(ECO_NAME)
ECO_CHECKS        ?= $(ECO_BUILD)/checks
ECO_HANDOFF       ?= $(ECO_BUILD)/handoff
ECO_DESIGN        ?= designs/frag_top_$(ECO_NAME).json
ECO_CHECK_BENCH   ?= $(ECO_TB)
ECO_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v

# ----------------------------------------------------------------------
# Files that no check may remake
# ----------------------------------------------------------------------

# Every sub-make takes these with -o. A layout rule reached from a check
# would otherwise run, and the top's placement rule starts by deleting
# the whole work folder of the top, the ECO's variant with it.
ECO_KEEP = $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.v 6_final.spef 6_final.def 6_final.gds) \
           $(ECO_FINAL)/frag_top.def $(ECO_FINAL)/frag_top.gds $(ECO_NETLIST) $(ECO_PATCH) \
           $(ECO_RTL)/.patched $(ECO_TB)/.patched \
           $(addprefix $(TOP_RESULTS)/,3_place.odb 3_6_place_repair_timing.odb 6_final.odb 6_final.gds) \
           $(TOP_FINAL)/frag_top.def $(TOP_FINAL)/frag_top.gds $(TOP_NETLIST) \
           $(addprefix $(frag_slice_RESULTS)/,3_place.odb 6_final.odb 6_final.gds) \
           $(frag_slice_FINAL)/frag_slice.def $(frag_slice_FINAL)/frag_slice.gds \
           $(SLICE_VIEWS)/frag_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/frag_slice_$(corner).lib)

ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_KEEP))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

ECO_CHECK_STEPS = flat-timing frag_top-scan-shift xcheck alert-latency ir-report keepout-wires vt-share \
                  frag_top-eco-floorplan frag_top-eco-floorplan-selftest

eco_check_flat-timing         = FLAT_TOP=$(ECO_SIGNOFF) FLAT_BUILD=$(ECO_BUILD)/flat
eco_check_frag_top-scan-shift = TOP_SCAN_NETLIST=$(ECO_FINAL_NETLIST) TOP_SCAN=$(ECO_BUILD)/dft
eco_check_xcheck              = XCHECK_DESIGN=$(ECO_DESIGN) XCHECK_BENCH=$(ECO_CHECK_BENCH) XCHECK_BUILD=$(ECO_BUILD)/xcheck
eco_check_alert-latency       = $(eco_check_xcheck)
eco_check_ir-report           = TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json
eco_check_keepout-wires       = KEEPOUT_DEF=$(ECO_FINAL)/frag_top.def
eco_check_vt-share            = VT_TOP_NETLIST=$(ECO_FINAL_NETLIST)

# The sub-makes hold the ECO's layout files old (-o), so a target built
# from them would not be made again after the layout changes: the scan
# shift's and the hand-off's outputs are removed first and made anew.

# Every check runs even when one before it fails; the target fails after.
frag_top-eco-checks:
	@rm -rf $(ECO_BUILD)/dft
	@failed=""; \
	$(foreach step,$(ECO_CHECK_STEPS),\
	  echo "frag_top-eco-checks: $(step)"; \
	  $(ECO_MAKE) $(step) $(eco_check_$(step)) || failed="$$failed $(step)";) \
	if [ -n "$$failed" ]; then echo "frag_top-eco-checks: failed:$$failed"; exit 1; fi; \
	echo "frag_top-eco-checks: every check passed"

.PHONY: frag_top-eco-checks

# ----------------------------------------------------------------------
# Floorplan on the final layout
# ----------------------------------------------------------------------

# The top's floorplan check is written for the placed DEF, and the ECO
# has none. On a final DEF two kinds of item cannot pass, as release 1.0's
# own final DEF shows: the corridor items, since routing blockages are
# not kept in the final DEF, and srams/buffers, since repair buffers of
# the later stages join no group. Those items must read as on release
# 1.0's final DEF, from which the ECO started, and every other item must
# pass. Cell counts are left out of the comparison, because the ECO's own
# repair buffers on a frame buffer's nets join no group either.
ECO_PLACED_ITEMS    = corridor/M[1-7]|srams/buffers
ECO_PLACED_COUNTS   = s/[0-9]+ cells of/N cells of/; s/[0-9]+ in none/N in none/
ECO_FLOORPLAN_ARGS  = --config $(TOP_CONFIG) --lef $(SLICE_VIEWS)/frag_slice.lef \
                      --lef views/droop_temp_sensor/droop_temp_sensor.lef

# $(1) final DEF, $(2) reference DEF, $(3) output folder
define eco_floorplan
mkdir -p $(3); \
$(PYTHON) flow/checks/check_top_floorplan.py --def $(1) $(ECO_FLOORPLAN_ARGS) > $(3)/layout.txt; \
$(PYTHON) flow/checks/check_top_floorplan.py --def $(2) $(ECO_FLOORPLAN_ARGS) > $(3)/reference.txt; \
grep -E '^(PASS|FAIL) ($(ECO_PLACED_ITEMS)):' $(3)/layout.txt | sed -E '$(ECO_PLACED_COUNTS)' > $(3)/layout_placed.txt; \
grep -E '^(PASS|FAIL) ($(ECO_PLACED_ITEMS)):' $(3)/reference.txt | sed -E '$(ECO_PLACED_COUNTS)' > $(3)/reference_placed.txt; \
grep '^FAIL' $(3)/layout.txt | grep -v -E '^FAIL ($(ECO_PLACED_ITEMS)):' > $(3)/failed.txt; \
{ cat $(3)/layout.txt; \
  if [ -s $(3)/failed.txt ] || ! grep -q '^[0-9]* passed, ' $(3)/layout.txt; then \
    echo "FLOORPLAN FAIL"; \
  elif ! grep -q '^[0-9]* passed, ' $(3)/reference.txt || ! cmp -s $(3)/reference_placed.txt $(3)/layout_placed.txt; then \
    echo "FLOORPLAN FAIL placement items differ from $(2)"; \
  else \
    echo "FLOORPLAN PASS, $$(wc -l < $(3)/layout_placed.txt) placement items as in $(2)"; \
  fi; } > $(3)/verdict.txt; \
cat $(3)/verdict.txt; \
grep -q '^FLOORPLAN PASS' $(3)/verdict.txt
endef

frag_top-eco-floorplan:
	$(call eco_floorplan,$(ECO_FINAL)/frag_top.def,$(TOP_FINAL)/frag_top.def,$(ECO_CHECKS)/floorplan)

# A placed top with known faults must fail on its own items, and release
# 1.0's final DEF against it on the placement items.
frag_top-eco-floorplan-selftest:
	! { $(call eco_floorplan,tests/cases/checks/top_floorplan_bad.def,$(TOP_FINAL)/frag_top.def,$(ECO_CHECKS)/floorplan_bad); }
	grep -q '^FAIL sensor/orientation' $(ECO_CHECKS)/floorplan_bad/failed.txt
	! { $(call eco_floorplan,$(TOP_FINAL)/frag_top.def,tests/cases/checks/top_floorplan_bad.def,$(ECO_CHECKS)/floorplan_reference); }
	grep -q '^FLOORPLAN FAIL placement items differ' $(ECO_CHECKS)/floorplan_reference/verdict.txt

.PHONY: frag_top-eco-floorplan frag_top-eco-floorplan-selftest

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The release's hand-off with the ECO's top: views, budgets, copies, flat
# timing and the checks of each
ECO_HANDOFF_VARS = ECO_HANDOFF_PASS=1 HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_CHECKS)/handoff_work TOP_VIEW_DIR=$(ECO_CHECKS)/views \
                   HANDOFF_TOP_RESULTS=$(ECO_RESULTS) HANDOFF_TOP_FINAL=$(ECO_FINAL) \
                   TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json $(eco_check_flat-timing)

frag_top-eco-handoff:
	rm -rf $(ECO_HANDOFF) $(ECO_CHECKS)/views $(ECO_CHECKS)/handoff_work
	$(ECO_MAKE) handoff $(ECO_HANDOFF_VARS)

.PHONY: frag_top-eco-handoff
