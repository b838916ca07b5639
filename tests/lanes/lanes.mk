# LANE COUNTS

# The chip bench runs on the RTL at one and three lanes, with lane_count.sv
# giving the count to the chip and to the bench, which expects it in CONFIG.
# Two lanes are the sign-off bench itself, apart from two long-period runs. The simulator and the kit's models
# are those of the gate-level checks. A run passes when the simulator exits
# cleanly and the bench has printed BENCH PASS.
#
# A run named TEST-N speeds up or slows down core_clk so that the rated
# stream, a symbol every 347.48 ns, takes N core cycles a symbol. LATENCY in
# every case is then 64 symbol periods of N cycles, as the host would set it
# for that rate. Other runs keep the bench's own clocks and rates.
LANES_DIR = build/lanes
LANES_SEED ?= 1
LANES_RTL ?= $(RTL_FILES)
LANES_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RATED_SYMBOL_NS = 347.48

# One lane has a slot of 74 cycles, so the runs that send 40 cycles a symbol
# would overflow the FIFO and take 76 instead. slow_bursty keeps its own 80.
# Two runs cannot pass at one lane:
#   resets  decodes at the reset value of LATENCY, 2,900 cycles, which is 38
#           symbol periods at 76 cycles and below the decision time of about
#           57, while at 40 cycles a symbol the FIFO overflows
#   flip    sets LATENCY to 3,600 cycles itself, 47 symbol periods at 76
LANE_RUNS_1 = regs bist slow_bursty workload-76 overflow-76 acquire_even-76 acquire_odd-76 late-76 limits-76

# At two lanes the acquire runs also go at 76 cycles a symbol, where the lock
# detector's flips come a slot earlier than at the rated 40.
LANE_RUNS_2 = acquire_even-76 acquire_odd-76

# Three lanes have a slot of 26 cycles and carry every run at the bench's own
# rates. The workload also runs at the rated 28 cycles a symbol, and the acquire
# runs at 26, the shortest slot, where a flip comes closest to the next slot.
LANE_RUNS_3 = regs resets overflow bist workload slow_bursty acquire_even acquire_odd late flip limits workload-28 \
  acquire_even-26 acquire_odd-26

LANE_TARGETS = $(LANE_RUNS_1:%=lanes-1-%) $(LANE_RUNS_2:%=lanes-2-%) $(LANE_RUNS_3:%=lanes-3-%)

# Words of a run's name: lane count, test and cycles a symbol.
lane_count = $(word 1,$(subst -, ,$*))
lane_test = $(word 2,$(subst -, ,$*))
lane_cycles = $(word 3,$(subst -, ,$*))
lane_period = $(shell awk 'BEGIN { printf "%.4f", $(RATED_SYMBOL_NS) / $(lane_cycles) }')

$(LANE_TARGETS): lanes-%:
	@rm -rf $(LANES_DIR)/$* && mkdir -p $(LANES_DIR)/$*/tests
	$(if $(lane_cycles),cp -r tests/cases $(LANES_DIR)/$*/tests/cases && \
	  sed -i "6s/.*/$$(printf '%04x' $$((64 * $(lane_cycles))))/" $(LANES_DIR)/$*/tests/cases/*/regs.hex,\
	  ln -s $(CURDIR)/tests/cases $(LANES_DIR)/$*/tests/cases)
	cd $(LANES_DIR)/$* && $(CURDIR)/$(GATE_SIM) sirsalis_tb $(LANES_SEED) --top lane_count -G MAC_LANES=$(lane_count) \
	  $(abspath $(LANES_RTL) $(LANES_BENCH) tests/lanes/lane_count.sv) $(GATE_MODELS) +test=$(lane_test) \
	  $(if $(lane_cycles),+period_ns=$(lane_period)) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -E '^FIGURE' $(LANES_DIR)/$*/run.log | sed 's/^/lanes-$*: /' || true
	@grep -qx 'BENCH PASS' $(LANES_DIR)/$*/run.log || { grep -E 'BENCH|rror' $(LANES_DIR)/$*/run.log | head -5; exit 1; }

lanes-1: $(LANE_RUNS_1:%=lanes-1-%)
lanes-2: $(LANE_RUNS_2:%=lanes-2-%)
lanes-3: $(LANE_RUNS_3:%=lanes-3-%)
lanes: lanes-1 lanes-2 lanes-3

.PHONY: lanes lanes-1 lanes-2 lanes-3 $(LANE_TARGETS)
