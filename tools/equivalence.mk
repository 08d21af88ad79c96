# ----------------------------------------------------------------------
# equivalence.mk
# Placed-netlist equivalence proof and scan shift simulation
# ----------------------------------------------------------------------

# Included by the project Makefile after tools/flow.mk, or run alone from
# the repository root:
#   make -f tools/equivalence.mk frag_slice-eqcheck frag_slice-scan-shift
# Each level in DFT_LEVELS (design:folder) gets DESIGN-eqcheck,
# DESIGN-scan-shift and a selftest of each on a damaged netlist.

ifeq ($(origin level_flow),undefined)
include tools/flow.mk
endif

DFT_LEVELS     ?= frag_slice:slice
DFT_THREADS    ?= 2
EQCHECK        ?= eqcheck
GATESYN        ?= gatesyn
POPPY          ?= poppy
LAYPNR         ?= /usr/local/bin/laypnr
PYTHON         ?= python3
FLOW_HOME      ?= /opt/orfs/flow

# A pass takes about 10 s at the slice, but a fault that the search can
# neither show nor rule out ends only when the budget runs out, so the
# budget is kept well inside CI's time (run dft_01).
EQCHECK_WALL_S ?= 600

DFT_KIT_LIBS   := $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
DFT_SRAM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
DFT_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_MODELS     := views/fakeram_256x128/fakeram_256x128.v

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------
# Job of the proof
# ----------------------------------------------------------------------

# $(1) design, $(2) netlist name in inputs/, $(3) libraries, $(4) clocks
# Scan is held off and the scan outputs are taken off both sides, so the
# placed netlist is compared in functional mode from the level's reset.
define eqcheck_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/$(2)', 'inputs/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(3)))]
mode: replace
clock: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(4)))]
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
golden_x: dont_care
coarse_cells: true
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['inputs/stages']
budget_wall_s: $(EQCHECK_WALL_S)
threads: $(DFT_THREADS)
report_json: report.json
log_file: eqcheck.log
endef

# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

define level_dft
$(1)_DFT            := build/$(2)_dft
$(1)_DFT_CLOCKS     ?= clk
$(1)_DFT_LIBS       ?= $$(DFT_KIT_LIBS) $$(DFT_SRAM_LIB)
$(1)_PLACED_NETLIST := $$($(1)_DFT)/netlist/$(1).v
$(1)_EQ             := $$($(1)_DFT)/eqcheck
$(1)_EQ_BAD         := $$($(1)_DFT)/eqcheck_selftest

# placed netlist, and its functional copy without the scan outputs
$$($(1)_PLACED_NETLIST) $$($(1)_EQ)/inputs/$(1).v &: $$($(1)_RESULTS)/3_place.odb flow/scripts/write_placed_netlist.tcl
	mkdir -p $$($(1)_DFT)/netlist $$($(1)_EQ)/inputs
	PLACED_ODB=$$< PLACED_NETLIST=$$($(1)_PLACED_NETLIST) FUNCTIONAL_NETLIST=$$($(1)_EQ)/inputs/$(1).v \
	  NETLIST_DROP_PORTS='scan_out*' $(LAYPNR) -exit -no_init flow/scripts/write_placed_netlist.tcl \
	  > $$($(1)_DFT)/netlist/write_netlist.log 2>&1 || (tail -20 $$($(1)_DFT)/netlist/write_netlist.log; false)

# Synthesis again, with its stage files as hints. The netlist must be
# the flow's own, byte for byte, or the hints would describe another.
$$($(1)_EQ)/inputs/stages/hints.lec: $$($(1)_NETLIST) $$($(1)_BUILD)/synth/files.f $$($(1)_SDC) tools/synth.tcl
	rm -rf $$(@D) $$($(1)_DFT)/synth
	mkdir -p $$(@D) $$($(1)_DFT)/synth
	NUM_CORES=$(DFT_THREADS) FLOW_HOME=$(FLOW_HOME) SYNTH_STAGES=$$(@D) $(GATESYN) tools/synth.tcl $(1) \
	  $$($(1)_BUILD)/synth/files.f $$($(1)_SDC) $$($(1)_DFT)/synth/$(1).v $$($(1)_DFT)/synth/reports \
	  > $$($(1)_DFT)/synth/synth.log 2>&1 || (tail -20 $$($(1)_DFT)/synth/synth.log; false)
	cmp $$($(1)_DFT)/synth/$(1).v $$($(1)_NETLIST)
	test -f $$@

# reference from the RTL, without the scan outputs
$$($(1)_EQ)/inputs/ref.v: $$($(1)_SOURCES)
	mkdir -p $$(@D)
	$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$($(1)_DFT_LIBS)) --remove-port scan_out \
	  --findings $$(@D)/findings.txt --threads $(DFT_THREADS) -o $$@ $$($(1)_SOURCES) \
	  > $$(@D)/ref.log 2>&1 || (tail -20 $$(@D)/ref.log; false)

# written by make itself, which expands a recipe before running it
$$($(1)_EQ)/job.yaml: tools/equivalence.mk
	$$(shell mkdir -p $$(@D))$$(file >$$@,$$(call eqcheck_job,$(1),$(1).v,$$($(1)_DFT_LIBS),$$($(1)_DFT_CLOCKS)))

# The proof runs in the physical folder (cd -P), since the checker
# refuses a path through the build link, and only its exit 0 passes.
$(1)-eqcheck: $$($(1)_EQ)/job.yaml $$($(1)_EQ)/inputs/ref.v $$($(1)_EQ)/inputs/$(1).v \
              $$($(1)_EQ)/inputs/stages/hints.lec
	cd -P $$($(1)_EQ) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { grep -h -E 'Verdict|diagnosis' run.log | tail -20; exit 1; }
	grep -h Verdict $$($(1)_EQ)/run.log

# The gate that drives the out_valid register's data pin, given another
# function, must be found: only exit 1, a difference, passes the selftest.
$(1)-eqcheck-selftest: $$($(1)_EQ)/job.yaml $$($(1)_EQ)/inputs/ref.v $$($(1)_EQ)/inputs/$(1).v \
                       $$($(1)_EQ)/inputs/stages/hints.lec tests/cases/checks/equivalence_gate_swap.py
	rm -rf $$($(1)_EQ_BAD)
	mkdir -p $$($(1)_EQ_BAD)/inputs
	cp -r $$($(1)_EQ)/inputs/ref.v $$($(1)_EQ)/inputs/ref.v.boxes $$($(1)_EQ)/inputs/stages $$($(1)_EQ_BAD)/inputs/
	$(PYTHON) tests/cases/checks/equivalence_gate_swap.py $$($(1)_EQ)/inputs/$(1).v $$($(1)_EQ_BAD)/inputs/$(1).v
	cp $$($(1)_EQ)/job.yaml $$($(1)_EQ_BAD)/job.yaml
	cd -P $$($(1)_EQ_BAD) && { $(EQCHECK) --config job.yaml > run.log 2>&1; test $$$$? -eq 1; } \
	  || { grep -h Verdict run.log; exit 1; }
	grep -h Verdict $$($(1)_EQ_BAD)/run.log

# scan shift of every chain, in the kit's cell models without timing
$(1)-scan-shift: $$($(1)_PLACED_NETLIST) tb/scan_shift_tb.sv flow/checks/scan_shift.py
	$$(call scan_shift_run,$(1),$$<,$$($(1)_DFT)/scan_shift)

# The same with the first flop of chain 3 fed from scan_in[4] must fail.
$(1)-scan-shift-selftest: $$($(1)_PLACED_NETLIST) tb/scan_shift_tb.sv flow/checks/scan_shift.py \
                          tests/cases/checks/scan_shift_cut_chain.sed
	mkdir -p $$($(1)_DFT)/scan_shift_selftest
	sed -f tests/cases/checks/scan_shift_cut_chain.sed $$< > $$($(1)_DFT)/scan_shift_selftest/$(1).v
	! cmp -s $$< $$($(1)_DFT)/scan_shift_selftest/$(1).v
	! { $$(call scan_shift_run,$(1),$$($(1)_DFT)/scan_shift_selftest/$(1).v,$$($(1)_DFT)/scan_shift_selftest); }
	grep -q 'chain 3 FAIL' $$($(1)_DFT)/scan_shift_selftest/sim.log

.PHONY: $(1)-eqcheck $(1)-eqcheck-selftest $(1)-scan-shift $(1)-scan-shift-selftest
endef

# $(1) design, $(2) netlist, $(3) output folder
# The chain count and the scan flop count are read off the netlist.
define scan_shift_run
$(PYTHON) flow/checks/scan_shift.py prepare --top $(1) --netlist $(2) --cells $(DFT_CELLS) \
  --bench tb/scan_shift_tb.sv --models $(DFT_MODELS) --out $(3) \
&& { $(POPPY) sim -f $(3)/files.f --top scan_shift_tb -nospecify +define+SCAN_TOP=$(1) \
       -GCHAINS=$$(cat $(3)/chains.txt) -GSCAN_FLOPS=$$(cat $(3)/scan_flops.txt) \
       --seed 1 --threads $(DFT_THREADS) > $(3)/sim.log 2>&1; status=$$?; \
     $(PYTHON) flow/checks/scan_shift.py verdict --log $(3)/sim.log --chains $$(cat $(3)/chains.txt) \
     && test $$status -eq 0; }
endef

$(foreach level,$(DFT_LEVELS),$(eval $(call level_dft,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))

# Tool-neutral names for the project Makefile and the documents
frag_slice-equivalence: frag_slice-eqcheck
frag_slice-equivalence-selftest: frag_slice-eqcheck-selftest

.PHONY: frag_slice-equivalence frag_slice-equivalence-selftest
