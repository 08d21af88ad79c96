# ----------------------------------------------------------------------
# eco.mk
# ECO 1 on the routed release top: MAC port counters
# ----------------------------------------------------------------------

# Release 1.0's RTL and scripts stay as they are. The ECO's RTL and bench
# are patched copies; the ECO's layout starts from the release's routed
# database in its own flow variant of the top's work folder.

ECO_NAME      ?= eco1
ECO_BUILD     ?= build/$(ECO_NAME)
ECO_RTL       := $(ECO_BUILD)/rtl
ECO_TB        := $(ECO_BUILD)/tb
ECO_NETLIST   := $(ECO_BUILD)/synth/frag_top.v
ECO_PATCH     := $(ECO_BUILD)/patch.tcl
ECO_RESULTS   := $(TOP_ORFS)/results/asap7/frag_top/$(ECO_NAME)
ECO_FINAL     := $(ECO_BUILD)/final
ECO_CHAIN_ADD ?= 24
ECO_HOLD_MARGIN_PS ?= 10
ECO_SETUP_MARGIN_PS ?= 10

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(ECO_RTL)/.patched: $(wildcard rtl/*/*.sv) eco/rtl.patch
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -p2 -d $(ECO_RTL) --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_TB)/.patched: $(wildcard tb/*.sv tb/cells/*.sv) eco/tb.patch
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_TB)
	patch -p2 -d $(ECO_TB) --no-backup-if-mismatch < eco/tb.patch
	touch $@

frag_top-eco-sources: $(ECO_RTL)/.patched $(ECO_TB)/.patched

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The release's script, with the new unit kept whole so that its cells
# carry its name into the patch
ECO_TOP_SOURCES = $(wildcard $(ECO_RTL)/common/*.sv $(ECO_RTL)/top/*.sv)
ECO_SLICE_PORTS = $(wildcard $(ECO_RTL)/slice/*_pkg.sv) $(ECO_RTL)/slice/frag_slice.sv
define ECO_SYNTH_SCRIPT
foreach file {$(KIT_LIBS) $(SENSOR_LIB) $(BUFFER_SRAM_LIB)} { read_liberty $$file }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG* FAx1_ASAP7*}
unset_dont_use ICGx2_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $(TOP_THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy frag_regs frag_idalloc frag_alert frag_merge frag_framebuf frag_mac_stats
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4
set_layout_estimate -figures {leak_price 0.25}
read_rtl -top frag_top -blackbox frag_slice -ignore_assertions {$(ECO_SLICE_PORTS) $(ECO_TOP_SOURCES)}
link_design frag_top
read_sdc -read_dir /opt/signoff $(TOP_SDC)
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
synthesize -effort high
write_netlist $(ECO_NETLIST)
report_cell_usage > $(ECO_BUILD)/synth/cell_usage.txt
endef
export ECO_SYNTH_SCRIPT

$(ECO_NETLIST): $(ECO_RTL)/.patched $(TOP_SDC) $(SENSOR_LIB) tools/eco.mk
	mkdir -p $(@D)
	$(GATESYN) -e "$$ECO_SYNTH_SCRIPT" > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/synth/synth.log; false)
	grep -E 'FLOW-040|SEQ-011' $(ECO_BUILD)/synth/synth.log

# Cells of the new unit and the cones before its inputs, as Tcl
$(ECO_PATCH): $(ECO_NETLIST) flow/eco/netlist_patch.py
	$(PYTHON) flow/eco/netlist_patch.py --netlist $< --top frag_top --unit u_regs/u_mac_stats \
	  --clock clk --outputs read_value --out $@ > $(ECO_BUILD)/patch.log
	cat $(ECO_BUILD)/patch.log

frag_top-eco-synth: $(ECO_NETLIST) $(ECO_PATCH)

# ----------------------------------------------------------------------
# Layout from the release's routed database
# ----------------------------------------------------------------------

ECO_ORFS_ARGS = $(TOP_ORFS_ARGS) FLOW_VARIANT=$(ECO_NAME)

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO_PATCH) flow/eco/eco_mac_stats.tcl \
                             flow/scripts/top_route_eco.tcl $(TOP_CONFIG)
	rm -rf $(ECO_RESULTS) $(TOP_ORFS)/logs/asap7/frag_top/$(ECO_NAME) $(TOP_ORFS)/reports/asap7/frag_top/$(ECO_NAME)
	mkdir -p $(ECO_RESULTS) $(TOP_ORFS)/logs/asap7/frag_top/$(ECO_NAME) $(TOP_ORFS)/reports/asap7/frag_top/$(ECO_NAME)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_CHAIN_ADD=$(ECO_CHAIN_ADD) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	  $(MAKE) --no-print-directory $(ECO_ORFS_ARGS) RUN_SCRIPT=$(abspath flow/eco/eco_mac_stats.tcl) \
	  RUN_LOG_NAME_STEM=6_eco run > $(ECO_BUILD)/eco.log 2>&1 || (tail -30 $(ECO_BUILD)/eco.log; false)
	grep -E 'FLW-03[0-9][0-9]|FLW-017[0-9]' $(ECO_BUILD)/eco.log
	test -f $@

# extraction, final database, DEF and netlist, timing at each corner
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory $(ECO_ORFS_ARGS) TOP_STAGE=final do-6_final.sdc do-6_report
	cat $(TOP_ORFS)/reports/asap7/frag_top/$(ECO_NAME)/final_timing.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(SLICE_GDS)
	$(MAKE) --no-print-directory $(ECO_ORFS_ARGS) do-gds

$(ECO_FINAL)/frag_top.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL)/frag_top.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

frag_top-eco:       $(ECO_RESULTS)/6_1_fill.odb
frag_top-eco-final: $(ECO_FINAL)/frag_top.def $(ECO_FINAL)/frag_top.gds $(ECO_NETLIST) $(ECO_TB)/.patched

# whole sign-off run of the ECO
frag_top-eco-signoff: frag_top-eco-final $(TOP_FINAL)/frag_top.def
	$(SIGNOFF) run signoff/frag_top_$(ECO_NAME).toml -j $(TOP_THREADS)

.PHONY: frag_top-eco-sources frag_top-eco-synth frag_top-eco frag_top-eco-final frag_top-eco-signoff
