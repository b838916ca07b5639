# LANE COUNTS

# The chip bench runs on the RTL at one and three lanes, with lane_count.sv
# giving the count to the chip and to the bench, which expects it in CONFIG.
# Two lanes are the sign-off bench itself, apart from two long-period runs. The simulator and the kit's models
# are those of the gate-level checks. A run passes when the simulator exits
# cleanly and the bench has printed BENCH PASS.
#
# Every run has core_clk at the grade's period, LANES_PERIOD_NS, which
# follows GRADE, as in make lanes GRADE=130. A run named TEST-N
# paces the source at core_clk divided by N, so that the rated stream takes N
# core cycles a symbol. LATENCY in every case is then 64 symbol periods of N
# cycles, as the host would set it for that rate. Other runs keep the bench's
# own rates.
LANES_DIR = $(BUILD)/lanes
LANES_SEED ?= 1
LANES_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
LANES_RTL ?= $(RTL_FILES)
LANES_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

# A run with a row of its own in signoff/pending (its name, then the period,
# as in 'lanes-3-acquire_odd-26 8.695 ns: ...') is a listed miss of the
# acquisition time, with its figure X given as 'X symbol periods'. It passes
# only when its first failure is the acquisition-time check at round(X) whole
# symbols or fewer, and a second run at that count (+acquisition_symbols)
# passes. The second run is needed because the bench stops at its first
# failure, before the bytes after lock and the final state. A listed run that
# passes at once fails the target, so that its row is removed.
LANES_PENDING = signoff/pending

# One lane has a slot of 74 cycles, so the runs that send 40 cycles a symbol
# would overflow the FIFO and take 76 instead. slow_bursty keeps its own 80.
# Two runs cannot pass at one lane:
#   resets  decodes at the reset value of LATENCY, 2,880 cycles, which is 38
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

# Simulator call, log $(1), plusargs $(2)
lane_sim = $(CURDIR)/$(GATE_SIM) sirsalis_tb $(LANES_SEED) --top lane_count -G MAC_LANES=$(lane_count) \
  $(abspath $(LANES_RTL) $(LANES_BENCH) tests/lanes/lane_count.sv) $(GATE_MODELS) +test=$(lane_test) \
  $(if $(lane_cycles),+symbol_cycles=$(lane_cycles)) +period_ns=$(LANES_PERIOD_NS) $(2) > $(1) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1); then passed=1; else passed=0; fi

# Listed acquisition-time miss
define lane_listed_miss
failure=$$(grep -m 1 'BENCH FAIL' run.log); echo "lanes-$*: $$failure"; \
symbols=$$(sed -nE 's/.*: bit_lock rose after ([0-9]+) symbols, later than the stated .*/\1/p' <<< "$$failure"); \
allowed=$$(grep -oE '[0-9][0-9,]*(\.[0-9]+)? symbol periods' <<< "$$listed" | head -1 | tr -d , | awk '{ print int($$1 + 0.5) }'); \
if [ -z "$$allowed" ]; then echo "lanes-$*: no figure in symbol periods in its row of $(LANES_PENDING)"; exit 1; fi; \
if [ -z "$$symbols" ]; then echo "lanes-$*: the first failure is not the acquisition time listed in $(LANES_PENDING)"; exit 1; fi; \
if [ $$symbols -gt $$allowed ]; then echo "lanes-$*: bit_lock after $$symbols symbols, above the $$allowed of $(LANES_PENDING)"; exit 1; fi; \
echo "lanes-$*: listed miss at $(LANES_PERIOD_NS) ns, $$symbols symbols against $$allowed in $(LANES_PENDING)"; \
$(call lane_sim,after_miss.log,+acquisition_symbols=$$symbols); \
if [ $$passed -eq 1 ]; then echo "lanes-$*: the rest of the run passes at +acquisition_symbols=$$symbols"; exit 0; fi; \
echo "lanes-$*: the rest of the run fails at +acquisition_symbols=$$symbols:"; grep -E 'BENCH|rror' after_miss.log | head -5; exit 1
endef

$(LANE_TARGETS): lanes-%:
	@rm -rf $(LANES_DIR)/$* && mkdir -p $(LANES_DIR)/$*/tests
	$(if $(lane_cycles),cp -r tests/cases $(LANES_DIR)/$*/tests/cases && \
	  sed -i "6s/.*/$$(printf '%04x' $$((64 * $(lane_cycles))))/" $(LANES_DIR)/$*/tests/cases/*/regs.hex,\
	  ln -s $(CURDIR)/tests/cases $(LANES_DIR)/$*/tests/cases)
	@cd $(LANES_DIR)/$* && $(call lane_sim,run.log); \
	  grep -E '^FIGURE' run.log | sed 's/^/lanes-$*: /'; \
	  listed=$$(awk -v key=lanes-$* -v period=$(LANES_PERIOD_NS) '$$1 == key && $$2 == period' $(CURDIR)/$(LANES_PENDING)); \
	  if [ $$passed -eq 1 ] && [ -n "$$listed" ]; then echo "lanes-$*: passed at $(LANES_PERIOD_NS) ns but is listed in $(LANES_PENDING)"; exit 1; fi; \
	  if [ $$passed -eq 1 ]; then exit 0; fi; \
	  if [ -n "$$listed" ]; then $(lane_listed_miss); fi; \
	  grep -E 'BENCH|rror' run.log | head -5; tail -5 run.log; exit 1

lanes-1: $(LANE_RUNS_1:%=lanes-1-%)
lanes-2: $(LANE_RUNS_2:%=lanes-2-%)
lanes-3: $(LANE_RUNS_3:%=lanes-3-%)
lanes: lanes-1 lanes-2 lanes-3

.PHONY: lanes lanes-1 lanes-2 lanes-3 $(LANE_TARGETS)
