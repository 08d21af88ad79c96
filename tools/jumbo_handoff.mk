# ----------------------------------------------------------------------
# jumbo_handoff.mk
# Hand-off views of the 16 KB buffer derivative
# ----------------------------------------------------------------------

# Included by the project Makefile after jumbo.mk and handoff.mk. The
# release's hand-off runs again in a sub-make with the derivative's top,
# constraints, frame-buffer SRAM, sign-off report and flat timing; the
# slice and sensor views are the release's.

JUMBO_HANDOFF      ?= build/handoff_jumbo
JUMBO_HANDOFF_WORK ?= build/handoff_jumbo_work
JUMBO_VIEW_DIR     ?= $(JUMBO_FLOW)/views
JUMBO_SDC_PREFIX   := $(JUMBO_SDC:%_func.sdc=%)

# ----------------------------------------------------------------------
# Files that the sub-make reads and never makes
# ----------------------------------------------------------------------

# Besides the layout files of every level, the derivative's flat timing
# (written by frag_top_jumbo-checks) and the slice's view constraints
# are taken as they are: both folders belong to other flows, and the
# checkout's timestamps would otherwise start their rules again.
JUMBO_FLAT_SUMMARIES = $(foreach case,$(FLAT_CASES),$(JUMBO_FLOW)/flat/$(case)_summary.txt)
JUMBO_HANDOFF_KEEP   = $(addprefix $(JUMBO_RESULTS)/,6_1_fill.odb 6_final.def 6_final.spef) \
                       $(SLICE_VIEW_SDC) $(JUMBO_FLAT_SUMMARIES)

# Netlists and parasitics that the flat timing read
JUMBO_FLAT_INPUTS = $(foreach level,$(FLAT_SLICE) $(JUMBO_SIGNOFF),$(level)/layout/final.v \
                      $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

JUMBO_HANDOFF_VARS = ECO_HANDOFF_PASS=1 HANDOFF=$(JUMBO_HANDOFF) HANDOFF_WORK=$(JUMBO_HANDOFF_WORK) \
                     TOP_VIEW_DIR=$(JUMBO_VIEW_DIR) HANDOFF_TOP_RESULTS=$(JUMBO_RESULTS) \
                     HANDOFF_TOP_FINAL=$(JUMBO_FINAL) HANDOFF_TOP_SDC_PREFIX=$(JUMBO_SDC_PREFIX) \
                     HANDOFF_BUFFER_SRAM=$(JUMBO_SRAM) HANDOFF_SAMPLE=all \
                     TOP_SIGNOFF_REPORT=$(JUMBO_SIGNOFF)/report.json $(jumbo_check_flat-timing)

# The sub-make holds its inputs old, so nothing it wrote before would be
# made again after the layout changes: its folders are removed first. A
# flat report older than the sign-off run that it times stops the target.
frag_top_jumbo-handoff:
	rm -rf $(JUMBO_HANDOFF) $(JUMBO_HANDOFF_WORK) $(JUMBO_VIEW_DIR)
	@for summary in $(JUMBO_FLAT_SUMMARIES); do \
	  for input in $(JUMBO_FLAT_INPUTS); do \
	    if [ ! -e $$input ] || [ ! $$summary -nt $$input ]; then \
	      echo "frag_top_jumbo-handoff: FAIL $$summary is missing or not newer than $$input"; exit 1; \
	    fi; \
	  done; \
	done
	$(JUMBO_MAKE) $(addprefix -o ,$(JUMBO_HANDOFF_KEEP)) handoff $(JUMBO_HANDOFF_VARS)

.PHONY: frag_top_jumbo-handoff
