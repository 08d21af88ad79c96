# ----------------------------------------------------------------------
# dft_top.mk
# Scan shift simulation of the routed top with its slices
# ----------------------------------------------------------------------

# Included by the project Makefile, or run alone from the repository root:
#   make -f tools/dft_top.mk frag_top-scan-shift frag_top-scan-shift-selftest
# The routed netlists come from frag_slice-report and frag_top-report;
# they have no rule here, so that a check never starts a layout run.

TOP_BUILD          ?= build/top_flow
frag_slice_BUILD   ?= build/slice_flow
FLOW_HOME          ?= /opt/orfs/flow
POPPY              ?= poppy
PYTHON             ?= python3
TOP_SCAN_THREADS   ?= 2

TOP_SCAN_NETLIST   ?= $(TOP_BUILD)/orfs/results/asap7/frag_top/base/6_final.v
SLICE_SCAN_NETLIST ?= $(frag_slice_BUILD)/orfs/results/asap7/frag_slice/base/6_final.v
TOP_SCAN           ?= build/top_dft
TOP_SCAN_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_SCAN_MODELS    := views/fakeram_256x128/fakeram_256x128.v views/fakeram7_64x256/fakeram7_64x256.v \
                      views/droop_temp_sensor/droop_temp_sensor_stub.sv
TOP_SCAN_CHECK     := flow/checks/scan_shift.py
TOP_SCAN_INPUTS    := $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) tb/scan_shift_tb.sv $(TOP_SCAN_CHECK)

# ----------------------------------------------------------------------
# Shift of every chain
# ----------------------------------------------------------------------

# $(1) top netlist, $(2) output folder
# The 180 chains and the scan flops of the top and its eight slices are
# read off the two netlists. The sensor is its empty pin stub, since
# nothing of it lies on a chain.
define top_scan_run
$(PYTHON) $(TOP_SCAN_CHECK) prepare --top frag_top --netlist $(1) $(SLICE_SCAN_NETLIST) --cells $(TOP_SCAN_CELLS) \
  --bench tb/scan_shift_tb.sv --models $(TOP_SCAN_MODELS) --out $(2) $(if $(TOP_SCAN_TAKEN),--taken $(TOP_SCAN_TAKEN)) \
&& { $(POPPY) sim -f $(2)/files.f --top scan_shift_tb -nospecify +define+SCAN_TOP=frag_top \
       -GCHAINS=$$(cat $(2)/chains.txt) -GSCAN_FLOPS=$$(cat $(2)/scan_flops.txt) \
       --seed 1 --threads $(TOP_SCAN_THREADS) > $(2)/sim.log 2>&1; status=$$?; \
     $(PYTHON) $(TOP_SCAN_CHECK) verdict --log $(2)/sim.log --chains $$(cat $(2)/chains.txt) \
     && test $$status -eq 0; }
endef

# $(1) top netlist, $(2) output folder
define top_scan_trace
mkdir -p $(2) && { $(PYTHON) $(TOP_SCAN_CHECK) trace --top frag_top --netlist $(1) $(SLICE_SCAN_NETLIST) \
  > $(2)/trace.txt; status=$$?; grep -v 'through u_slice' $(2)/trace.txt; test $$status -eq 0; }
endef

# Shift, then where each chain of the top starts and ends
frag_top-scan-shift: $(TOP_SCAN_INPUTS)
	$(call top_scan_run,$(TOP_SCAN_NETLIST),$(TOP_SCAN)/scan_shift)
	$(call top_scan_trace,$(TOP_SCAN_NETLIST),$(TOP_SCAN)/scan_shift)

# ----------------------------------------------------------------------
# Damaged copies, each of which must fail
# ----------------------------------------------------------------------

# Chain 165 fed from scan_in[166] must fail in the shift, and chain 170
# ending on the core reset synchronizer's first stage in the trace.
frag_top-scan-shift-selftest: $(TOP_SCAN_INPUTS) tests/cases/checks/scan_shift_top_cut_chain.sed \
                              tests/cases/checks/scan_shift_sync_end.py
	mkdir -p $(TOP_SCAN)/cut_chain $(TOP_SCAN)/sync_end
	sed -f tests/cases/checks/scan_shift_top_cut_chain.sed $(TOP_SCAN_NETLIST) > $(TOP_SCAN)/cut_chain/frag_top.v
	! cmp -s $(TOP_SCAN_NETLIST) $(TOP_SCAN)/cut_chain/frag_top.v
	! { $(call top_scan_run,$(TOP_SCAN)/cut_chain/frag_top.v,$(TOP_SCAN)/cut_chain); }
	grep -q 'chain 165 FAIL' $(TOP_SCAN)/cut_chain/sim.log
	$(PYTHON) tests/cases/checks/scan_shift_sync_end.py $(TOP_SCAN_NETLIST) $(TOP_SCAN)/sync_end/frag_top.v
	! { $(call top_scan_trace,$(TOP_SCAN)/sync_end/frag_top.v,$(TOP_SCAN)/sync_end); }
	grep -q 'chain 170 FAIL ends on the synchronizer first stage' $(TOP_SCAN)/sync_end/trace.txt

.PHONY: frag_top-scan-shift frag_top-scan-shift-selftest
