# LOCK-POLARITY ECO

# The frozen sources stay as they are. The patch applies to a copy of the
# RTL, bench and documents, and the change itself is wired from a spare
# inverter into the signed-off routed database.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_FLOW = $(ECO)/flow
ECO_START ?= $(FLOW)/fill.odb
ECO_SIGNED_GDS ?= $(GDS)/$(TOP).gds

# PATCHED COPY

# Every hunk must match its context exactly, so that the patch fails on a
# base that it does not fit. The copy is patched aside and moved into place
# only when every hunk applied.
ECO_PATCH_FLAGS = --fuzz=0 --forward --batch --no-backup-if-mismatch

$(ECO)/src.sum: eco/bit_lock.patch $(DESIGN) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard doc/*.rst) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp $(DESIGN) $(ECO_SRC).new/design.json
	cp -r rtl tb doc $(ECO_SRC).new/
	patch -d $(ECO_SRC).new -p1 $(ECO_PATCH_FLAGS) --dry-run < eco/bit_lock.patch
	patch -d $(ECO_SRC).new -p1 $(ECO_PATCH_FLAGS) < eco/bit_lock.patch
	mv $(ECO_SRC).new $(ECO_SRC)

# Sign-off reads paths from the project's root, so the copy's design file
# names the patched sources there. Model and stimulus are the frozen ones.
$(ECO)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; source = sys.argv[1]; design = json.load(open(source + "/design.json")); \
	  design["files"] = [source + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [source + "/" + name for name in design["bench"]["files"]]; \
	  design["spec"] = source + "/" + design["spec"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

# SYNTHESIS OF THE PATCHED RTL

# Equivalence takes this netlist as the reference of the ECO netlist.
$(ECO)/synth/sources.txt: $(ECO)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("top", design["top"]); \
	  [print("include", name) for name in design["inc"]]; [print("file", name) for name in design["files"]]' $< > $@

$(ECO)/synth/synth.sum: $(ECO)/synth/sources.txt $(ECO)/src.sum tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)

$(ECO)/synth/$(TOP).v: $(ECO)/synth/synth.sum
	$(SYNTH_RUN) $(ECO)/synth/sources.txt $@ $(MAC_LANES) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@touch $@

# ECO STAGE

# The stage writes the start as DEF for the frozen comparison, then the ECO
# database, DEF, netlist and SPEF.
$(ECO_FLOW)/eco.sum: $(ECO_START) flow/eco.tcl flow/settings.tcl $(GRADE_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.sum
	ECO_START=$(ECO_START) $(PNR_RUN) flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	@grep -E '^(lock register|spare|ECO |bit_lock )' $(ECO_FLOW)/eco.log
	@touch $@

$(ECO_FLOW)/final.def: $(ECO_FLOW)/eco.odb

eco: $(ECO)/design.json $(ECO)/synth/$(TOP).v $(ECO_FLOW)/eco.odb

# GDS

# The same merge, seal ring and fill steps as the signed-off build.
ECO_GDS = $(ECO)/gds

$(eval $(call gds_steps,$(ECO_GDS),$(ECO_FLOW)/final.def))

eco-gds: $(ECO_GDS)/$(TOP).gds

# XOR

# Every layer through Contact of the ECO GDS must equal the signed-off GDS.
# The broken variant moves one inverter of the ECO GDS by one site and must
# fail on that difference.
ECO_XOR = $(ECO)/xor

eco-xor: $(ECO_GDS)/$(TOP).gds $(ECO_SIGNED_GDS)
	@mkdir -p $(ECO_XOR)
	klayout -zz -r scripts/xor_front.py -rd reference=$(ECO_SIGNED_GDS) -rd candidate=$(ECO_GDS)/$(TOP).gds > $(ECO_XOR)/xor.log 2>&1; status=$$?; \
	  tail -1 $(ECO_XOR)/xor.log; exit $$status

$(ECO_XOR)/moved_cell.gds: $(ECO_GDS)/$(TOP).gds
	@mkdir -p $(@D)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv_")); \
	  print("moved", instance.cell.name, "at", instance.trans); instance.transform(db.Trans(db.Vector(480, 0))); \
	  layout.write(sys.argv[2])' $< $@

eco-xor-broken: $(ECO_XOR)/moved_cell.gds $(ECO_SIGNED_GDS)
	klayout -zz -r scripts/xor_front.py -rd reference=$(ECO_SIGNED_GDS) -rd candidate=$< > $(ECO_XOR)/xor_broken.log 2>&1; status=$$?; \
	  tail -1 $(ECO_XOR)/xor_broken.log; \
	  if [ $$status -eq 0 ]; then echo "the XOR passed a GDS with a moved cell"; exit 1; fi; \
	  grep -q -E '^xor: (Activ|GatPoly|Cont)\.drawing .* differs' $(ECO_XOR)/xor_broken.log || { echo "the XOR failed for another reason"; exit 1; }

# LAYOUT CHECKS

# The checks read the ECO's DEF alone, so the signed-off database is taken
# as it is rather than remade for them.
eco-checks: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory -k -o $(FLOW)/fill.odb checks CHECK_DEF=$(ECO_FLOW)/final.def CHECK_LOGS=$(ECO)/checks

# The fill and TopMetal2 checks of the GDS that ships.
eco-drc: $(ECO_GDS)/$(TOP).gds
	$(MAKE) --no-print-directory -k fill-drc wide-space FILL_DRC_GDS=$< WIDE_SPACE_GDS=$< CHECK_LOGS=$(ECO)/checks

# GATE-LEVEL CHECKS

# The scan shift and the reset from an unknown state run on the ECO netlist,
# and the reset check also on the patched RTL. The chains are the signed-off
# build's, since the ECO adds no flop.
$(ECO_FLOW)/final.v: $(ECO_FLOW)/eco.odb

eco-gate: $(ECO_FLOW)/final.v $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -k gate NETLIST=$(ECO_FLOW)/final.v GATE_DIR=$(ECO)/gate \
	  RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"

# SIGN-OFF

# The sign-off command and the ECO's own checks all run, and the target
# fails if any of them failed.
eco-signoff: eco eco-gds $(ECO_SIGNED_GDS)
	@status=0; \
	signoff run signoff/$(LEVEL)_eco.toml --out $(ECO)/signoff $(SIGNOFF_FLAGS) || status=1; \
	for target in eco-xor eco-xor-broken eco-checks eco-drc eco-gate; do $(MAKE) --no-print-directory -k $$target || status=1; done; \
	exit $$status

.PHONY: eco eco-gds eco-xor eco-xor-broken eco-checks eco-drc eco-gate eco-signoff
