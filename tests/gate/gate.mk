# GATE-LEVEL CHECKS

# Both checks run the chip's netlist from an unknown state with the kit's
# cell, pad and SRAM models. A check passes when the simulator exits cleanly
# and its testbench has printed a summary with no failure. The broken
# variants run the same check on a copy of the netlist with one fault put in
# by script, and must fail.
GATE_SIM = tools/sim_gate.sh
GATE_SEED ?= 1
GATE_DIR = $(BUILD)/gate
NETLIST ?= $(FLOW)/final.v
STITCH_LOG ?= $(FLOW)/scan_stitch.log
GATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GATE_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(GATE_MACROS:%=$(GATE_KIT)/sg13g2_sram/verilog/%.v) \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Runs a testbench on a design and looks for its clean summary.
# Arguments: testbench, log name, design files, plusargs.
define gate_run
	$(GATE_SIM) $(1)_tb $(GATE_SEED) tests/gate/$(1)_tb.sv $(3) $(GATE_MODELS) $(4) > $(GATE_DIR)/$(2).log 2>&1 || { tail -20 $(GATE_DIR)/$(2).log; exit 1; }
	@grep -E '^$(1): [0-9]+ (chains|control outputs) passed, 0 failed$$' $(GATE_DIR)/$(2).log
endef

# SCAN SHIFT

# The chain lengths come from the netlist itself. The broken copy skips one
# flop of chain 2 and is shifted with the lengths of the intact netlist.
$(GATE_DIR)/chains.args: FORCE
	@mkdir -p $(@D)
	python3 scripts/gate_netlist.py trace $(NETLIST) --stitch-log $(STITCH_LOG) --plusargs $@ > $(GATE_DIR)/trace.log 2>&1 || { cat $(GATE_DIR)/trace.log; exit 1; }
	@tail -1 $(GATE_DIR)/trace.log

scan-shift: $(GATE_DIR)/chains.args
	$(call gate_run,scan_shift,scan_shift,$(NETLIST),$$(cat $<))

scan-shift-broken: $(GATE_DIR)/chains.args
	python3 scripts/gate_netlist.py break-chain $(NETLIST) $(GATE_DIR)/broken_chain.v
	$(call gate_run,scan_shift,scan_shift_broken,$(GATE_DIR)/broken_chain.v,$$(cat $<))

# RESET FROM X

reset-x:
	@mkdir -p $(GATE_DIR)
	$(call gate_run,reset_x,reset_x,$(NETLIST))

reset-x-rtl:
	@mkdir -p $(GATE_DIR)
	$(call gate_run,reset_x,reset_x_rtl,$(RTL_FILES))

# The copy has the reset pin of the bit_clk register tied high.
reset-x-broken:
	@mkdir -p $(GATE_DIR)
	python3 scripts/gate_netlist.py tie-reset $(NETLIST) $(GATE_DIR)/tied_reset.v --port bit_clk
	$(call gate_run,reset_x,reset_x_broken,$(GATE_DIR)/tied_reset.v)

gate: scan-shift reset-x reset-x-rtl

.PHONY: gate scan-shift scan-shift-broken reset-x reset-x-rtl reset-x-broken
