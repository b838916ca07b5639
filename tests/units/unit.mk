# UNIT TESTS

# A test passes when the simulator exits cleanly and its testbench has
# printed a summary with no failure. A missing summary fails too.
UNIT_SIM = tools/sim_unit.sh
UNIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_TESTS = acs_parity fifo

UNIT_FILES_acs_parity = rtl/acs_array.sv rtl/acs_unit.sv rtl/clock_gate.sv \
  $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v
UNIT_FILES_fifo = rtl/smp_capture.sv rtl/smp_fifo.sv rtl/sync_2ff.sv

$(UNIT_TESTS:%=unit-%): unit-%: tests/units/%_tb.sv
	@mkdir -p build/units
	$(UNIT_SIM) $*_tb $< $(UNIT_FILES_$*) > build/units/$*.log 2>&1 || { tail -20 build/units/$*.log; exit 1; }
	@grep -E '^$*: [0-9]+ passed, 0 failed$$' build/units/$*.log

unit: $(UNIT_TESTS:%=unit-%)

.PHONY: unit $(UNIT_TESTS:%=unit-%)
