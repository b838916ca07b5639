# LAYOUT CHECKS

# Each check reads the routed DEF, or the layout that CHECK_DEF names, and
# prints one summary line. Its full log stays in the grade's checks folder.
CHECK_LOGS = $(BUILD)/checks

check-utilization check-spares check-decap: $(FLOW)/fill.odb
	@mkdir -p $(CHECK_LOGS)
	@$(PNR_RUN) scripts/$(subst -,_,$@).tcl > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; \
	  grep -E ': (PASS|FAIL)$$' $(CHECK_LOGS)/$@.log || tail -20 $(CHECK_LOGS)/$@.log; exit $$status

checks: check-utilization check-spares check-decap

.PHONY: check-utilization check-spares check-decap checks

# SAME LAYOUT

# Every layer of a GDS against a reference, such as a release's GDS kept
# outside the tree: make same-gds REFERENCE_GDS=FILE [CANDIDATE_GDS=FILE].
CANDIDATE_GDS ?= $(BUILD)/gds/$(TOP).gds

same-gds: $(CANDIDATE_GDS)
	@mkdir -p $(CHECK_LOGS)
	@test -n "$(REFERENCE_GDS)" || { echo "same-gds: no REFERENCE_GDS given: FAIL"; exit 1; }
	@klayout -zz -r scripts/xor_front.py -rd every=1 -rd reference=$(REFERENCE_GDS) -rd candidate=$(CANDIDATE_GDS) \
	  > $(CHECK_LOGS)/same-gds.log 2>&1; status=$$?; tail -1 $(CHECK_LOGS)/same-gds.log; exit $$status

.PHONY: same-gds

# THE KIT'S EXTRA RULES IN TILES

# The kit's deck for its extra rules runs a whole die as one job, and two
# of sign-off's sets of them do not end within a working day on this die
# (runs/extra-drc-3.rst). This runs the same deck, unchanged, on
# overlapping clips of the GDS that ships, and counts each marker once.
EXTRA_DRC_GDS ?= $(BUILD)/eco/gds/$(TOP).gds
EXTRA_DRC_GRID ?= --columns 6 --rows 4 --margin 50 --whole sealring
EXTRA_DRC_JOBS ?= 8
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

extra-drc-tiles: $(EXTRA_DRC_GDS)
	@mkdir -p $(CHECK_LOGS)
	@$(PYTHON_KLAYOUT) scripts/extra_drc_tiles.py --gds $< --top $(TOP) --out $(CHECK_LOGS)/extra_drc_tiles \
	  $(EXTRA_DRC_GRID) --jobs $(EXTRA_DRC_JOBS) > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; \
	  grep -E '^(tile|rule) |^  [0-9]+ touching |: (PASS|FAIL|PARTIAL)$$' $(CHECK_LOGS)/$@.log || tail -20 $(CHECK_LOGS)/$@.log; exit $$status

# The same script must fail on a small layout that breaks Act.d three
# times, once in the overlap of its two tiles and once in a cell checked
# whole.
extra-drc-tiles-bad:
	@mkdir -p $(CHECK_LOGS)/extra_drc_bad
	@$(PYTHON_KLAYOUT) tests/extra_drc/bad_layout.py $(CHECK_LOGS)/extra_drc_bad/bad.gds
	@! $(PYTHON_KLAYOUT) scripts/extra_drc_tiles.py --gds $(CHECK_LOGS)/extra_drc_bad/bad.gds --top bad_top \
	  --out $(CHECK_LOGS)/extra_drc_bad --columns 2 --rows 1 --margin 20 --whole frame --jobs 3 > $(CHECK_LOGS)/$@.log 2>&1
	@grep -q '^rule Act.d: 4 markers (1 in cell-frame, 3 in tiles)$$' $(CHECK_LOGS)/$@.log
	@grep -E '^rule |^  [0-9]+ touching |: FAIL$$' $(CHECK_LOGS)/$@.log
	@echo "extra-drc-tiles on a layout with three Act.d markers: failed as it must, 3 in tiles and 1 in the whole frame: PASS"

# THE KIT'S EXTRA RULES ON THE FILL

# Sign-off leaves the extra rules out at this size and the tiled run takes
# hours, so the fill's own width and space rules (MxFil.a1, MxFil.b and the
# like) run in seconds on the fill alone, whole and flat. Rules between the
# fill and other layers read empty layers here and are left to the tiled
# run.
FILL_DRC_GDS ?= $(BUILD)/gds/$(TOP).gds

fill-drc: $(FILL_DRC_GDS)
	@mkdir -p $(CHECK_LOGS)
	@$(PYTHON_KLAYOUT) scripts/extra_drc_tiles.py --gds $< --top $(TOP) --out $(CHECK_LOGS)/fill_drc --datatype 22 \
	  --columns 1 --rows 1 --margin 0 --jobs 1 --threads 4 > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; \
	  grep -E '^(tile|rule) |^  [0-9]+ touching |: (PASS|FAIL)$$' $(CHECK_LOGS)/$@.log || tail -20 $(CHECK_LOGS)/$@.log; exit $$status

# TOPMETAL2 BESIDE WIDE LINES

# The kit's TM2.bR, which sign-off's run of the kit's deck does not report
# between two wide lines, on the whole GDS.
WIDE_SPACE_GDS ?= $(BUILD)/gds/$(TOP).gds

wide-space: $(WIDE_SPACE_GDS)
	@mkdir -p $(CHECK_LOGS)
	@klayout -b -r scripts/wide_space.drc -rd input=$< -rd top_cell=$(TOP) -rd report=$(abspath $(CHECK_LOGS))/wide_space.lyrdb \
	  > $(CHECK_LOGS)/$@.log 2>&1; status=$$?; grep -q -E '^(ERROR|wide-space: .*: FAIL$$)' $(CHECK_LOGS)/$@.log && status=1; \
	  grep -q -E '^wide-space: .*: PASS$$' $(CHECK_LOGS)/$@.log || status=1; \
	  grep -E '^wide-space: ' $(CHECK_LOGS)/$@.log || tail -20 $(CHECK_LOGS)/$@.log; exit $$status

# Both checks must fail on a small layout with a fill piece whose neck is
# under 1 um and two wide TopMetal2 lines 4 um apart.
BAD_FILL_RING = $(CHECK_LOGS)/fill_ring_bad/bad.gds

$(BAD_FILL_RING): tests/extra_drc/bad_fill_ring.py
	@mkdir -p $(@D)
	@$(PYTHON_KLAYOUT) $< $@

fill-drc-bad: $(BAD_FILL_RING)
	@! $(MAKE) --no-print-directory fill-drc FILL_DRC_GDS=$< TOP=bad_fill_ring CHECK_LOGS=$(<D) > $(<D)/fill_drc_make.log 2>&1
	@grep -q '^rule M2Fil.a1: 2 markers (2 in tiles)$$' $(<D)/fill-drc.log
	@echo "fill-drc on a fill piece with a 0.99985 um neck: failed as it must on M2Fil.a1: PASS"

wide-space-bad: $(BAD_FILL_RING)
	@! $(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$< TOP=bad_fill_ring CHECK_LOGS=$(<D) > $(<D)/wide_space_make.log 2>&1
	@grep -q '^wide-space: 1 markers: FAIL$$' $(<D)/wide-space.log
	@echo "wide-space on two 10 um TopMetal2 lines 4 um apart: failed as it must on TM2.bR: PASS"

.PHONY: extra-drc-tiles extra-drc-tiles-bad fill-drc fill-drc-bad wide-space wide-space-bad
