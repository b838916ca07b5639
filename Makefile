SHELL = /bin/bash
TOP = sirsalis_chip

# SPEED GRADES

# The released 115 MHz grade is the default and builds in build/ itself.
# Another grade builds in a tree of its own, from its own design file, core
# period and sign-off configurations, as in make place GRADE=130.
GRADE ?= 115
ifeq ($(GRADE),115)
BUILD = build
LEVEL = sirsalis
DESIGN = design.json
else
BUILD = build/grade_$(GRADE)
LEVEL = sirsalis_$(GRADE)
DESIGN = design_$(GRADE).json
endif
GRADES = 115 130
export GRADE BUILD

FLOW = $(BUILD)/flow
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB = $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIBS = $(foreach macro,2P_256x32 1P_256x48 1P_512x64 1P_512x32 1P_256x16,$(SRAM_DIR)/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FILES = constraints/grade_$(GRADE).sdc constraints/common.sdc constraints/func.sdc constraints/bist.sdc constraints/scan.sdc
comma = ,
space = $(empty) $(empty)

include tools/tools.mk
include tests/units/unit.mk

all: place

include scripts/checks.mk
include tests/gate/gate.mk
include tests/lanes/lanes.mk

# CONTENT STAMPS

# A stage runs again only when the content of one of its inputs changed.
# Each stamp holds the checksums of its inputs and is rewritten only when
# they differ, so make's dates follow content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS

SYNTH = $(BUILD)/synth

$(SYNTH)/sources.txt: $(DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$(DESIGN)")); print("top", d["top"]); [print("include", i) for i in d["inc"]]; [print("file", f) for f in d["files"]]' > $@

$(SYNTH)/synth.sum: $(SYNTH)/sources.txt $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)

$(SYNTH)/$(TOP).v: $(SYNTH)/synth.sum
	$(SYNTH_RUN) $(SYNTH)/sources.txt $@ $(MAC_LANES) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH)/synth.log
	@touch $@

synth: $(SYNTH)/$(TOP).v

# LAYOUT STAGES

# A stage reads the database of the stage named as its second argument.
STAGE_INPUTS_floorplan = $(SYNTH)/$(TOP).v $(SDC_FILES)
STAGE_INPUTS_place = $(SDC_FILES)
STAGE_INPUTS_detail_place = $(SDC_FILES)

# A grade's own settings, if it has any, are an input of every stage.
GRADE_SETTINGS = $(wildcard flow/grade_$(GRADE).tcl)

define layout_stage
$(FLOW)/$(1).sum: flow/$(1).tcl flow/settings.tcl $(GRADE_SETTINGS) $(if $(2),$(FLOW)/$(2).odb) $(STAGE_INPUTS_$(1)) FORCE
	$$(stamp)

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	$$(PNR_RUN) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
	@touch $$@
endef
$(eval $(call layout_stage,floorplan,))
$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,scan_swap,macros))
$(eval $(call layout_stage,pdn,scan_swap))
$(eval $(call layout_stage,place,pdn))
$(eval $(call layout_stage,scan_stitch,place))
$(eval $(call layout_stage,spares,scan_stitch))
$(eval $(call layout_stage,detail_place,spares))

STAGE_INPUTS_cts = $(SDC_FILES)
STAGE_INPUTS_route = $(SDC_FILES)
STAGE_INPUTS_global_route = $(SDC_FILES) flow/route.tcl
STAGE_INPUTS_hold_eco = $(SDC_FILES)
$(eval $(call layout_stage,cts,detail_place))

# Decap goes in after the clock tree and before any routing.
$(eval $(call layout_stage,decap,cts))
$(FLOW)/decap.odb: export DECAP_FROM = cts
$(eval $(call layout_stage,route,decap))

# The route stage up to its repair on the global routes, for timing studies.
$(eval $(call layout_stage,global_route,decap))
$(eval $(call layout_stage,hold_eco,route))
$(eval $(call layout_stage,fill,hold_eco))

floorplan: $(FLOW)/macros.odb $(FLOW)/pdn.odb
place: $(FLOW)/detail_place.odb
cts: $(FLOW)/cts.odb
decap: $(FLOW)/decap.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb

# GDS

# The routed DEF is streamed with the kit's cell layouts, and the kit's seal
# ring script then draws the ring round the die. The kit's fill script adds
# only the top metals: its Activ and poly step does not finish on a die of
# this size, and its metal fill leaves the logic under the density limit.
# Our own tiled fill does Activ, GatPoly and Metal1 to Metal5.
GDS = $(BUILD)/gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# Arguments: GDS folder, routed DEF. Each step has a stamp of its inputs, so
# a step runs again only when their content changed. The kit's seal ring
# script hands its width to the cell's extent along y and its height to x, so
# the die's sizes are passed crosswise.
define gds_steps
$(1)/merged.sum: $(2) scripts/gds.py FORCE
	$$(stamp)

$(1)/merged.gds: $(1)/merged.sum
	klayout -zz -r scripts/gds.py -rd def=$(2) -rd output=$$@ -rd die=$(1)/die.txt > $(1)/merge.log 2>&1 || { tail -20 $(1)/merge.log; exit 1; }
	@tail -1 $(1)/merge.log

$(1)/sealed.sum: $(1)/merged.gds FORCE
	$$(stamp)

$(1)/sealed.gds: $(1)/sealed.sum
	$$(KIT_KLAYOUT) -r $$(KIT_SCRIPTS)/sealring.py -rd input=$(1)/merged.gds -rd output=$$@ \
	  -rd width=$$$$(cut -d' ' -f2 $(1)/die.txt) -rd height=$$$$(cut -d' ' -f1 $(1)/die.txt) > $(1)/sealring.log 2>&1 || { tail -20 $(1)/sealring.log; exit 1; }

$(1)/top_metal_fill.sum: $(1)/sealed.gds FORCE
	$$(stamp)

$(1)/top_metal_fill.gds: $(1)/top_metal_fill.sum
	$$(KIT_KLAYOUT) -r $$(KIT_SCRIPTS)/filler.py -rd output_file=$$@ -rd no_activ -rd no_metal $(1)/sealed.gds > $(1)/top_metal_fill.log 2>&1 || { tail -20 $(1)/top_metal_fill.log; exit 1; }

$(1)/fill.sum: $(1)/top_metal_fill.gds scripts/fill.py FORCE
	$$(stamp)

$(1)/$(TOP).gds: $(1)/fill.sum
	klayout -zz -r scripts/fill.py -rd input=$(1)/top_metal_fill.gds -rd output=$$@ > $(1)/fill.log 2>&1 || { tail -20 $(1)/fill.log; exit 1; }
	@tail -1 $(1)/fill.log
endef

# The routed DEF is streamed with the kit's cell layouts, and the kit's seal
# ring script then draws the ring round the die. The kit's fill script adds
# only the top metals: its Activ and poly step does not finish on a die of
# this size, and its metal fill leaves the logic under the density limit.
# Our own tiled fill does Activ, GatPoly and Metal1 to Metal5.
$(eval $(call gds_steps,$(GDS),$(FLOW)/final.def))

$(FLOW)/final.def: $(FLOW)/fill.odb

gds: $(GDS)/$(TOP).gds

include eco/eco.mk

# HAND-OFF VIEWS

# Netlist, abstract, SPEF and constraints come with the typical view, and
# each corner's timing model from a session of its own.
VIEW_CORNERS = slow typ fast

# One set of views: its folder, and the database and GDS it is built from.
define view_set
$(1)/$(TOP)_%.lib: $(2) flow/views.tcl $(GRADE_SETTINGS) $(SDC_FILES)
	@mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_DB=$(2) VIEW_DIR=$(1) $$(PNR_RUN) flow/views.tcl > $(1)/views_$$*.log 2>&1 || { tail -20 $(1)/views_$$*.log; exit 1; }

$(1)/$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

views: $(VIEW_CORNERS:%=$(1)/$(TOP)_%.lib) $(1)/$(TOP).gds
endef

# The signed-off build, and the ECO build from its own database and GDS.
$(eval $(call view_set,$(BUILD)/views,$(FLOW)/fill.odb,$(GDS)/$(TOP).gds))
$(eval $(call view_set,$(BUILD)/views_eco,$(BUILD)/eco/flow/eco.odb,$(BUILD)/eco/gds/$(TOP).gds))

# The pad list is read from the signed-off layout, checked against the
# floorplan's pad order and written to doc/pads.rst, which is committed.
pads: $(FLOW)/final.def scripts/pad_list.tcl scripts/read_layout.tcl
	$(PNR_RUN) scripts/pad_list.tcl

.PHONY: views pads

# CHECKS

floorplan-check: $(FLOW)/detail_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

early: $(FLOW)/detail_place.odb
	signoff run signoff/$(LEVEL).toml --early $(FLOW)/detail_place.def

# Placed timing of the functional and BIST modes at the slow corner.
$(FLOW)/timing_%.rpt: $(FLOW)/detail_place.odb flow/report_placed.tcl constraints/%.sdc constraints/common.sdc
	MODE=$* $(PNR_RUN) flow/report_placed.tcl > $@ 2>&1
	@grep -E '^(worst|tns|group)' $@

timing: $(FLOW)/timing_func.rpt $(FLOW)/timing_bist.rpt

# PICTURE

runs/layout.png: $(FLOW)/detail_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl > $(FLOW)/picture.log 2>&1

picture: runs/layout.png

# TIMING STUDY

# Setup paths by class (macro reads and inputs, ports, logic by unit) and
# hold by mode on a stage's database, with the global routes made again,
# and a picture of the layout at that stage.
STUDY_STAGE ?= global_route

$(FLOW)/timing_classes_$(STUDY_STAGE).rpt: $(FLOW)/$(STUDY_STAGE).odb flow/timing_classes.tcl $(GRADE_SETTINGS)
	STAGE=$(STUDY_STAGE) $(PNR_RUN) flow/timing_classes.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(classes|hold) ' $@

runs/grade-$(GRADE)-$(subst _,-,$(STUDY_STAGE)).png: $(FLOW)/timing_classes_$(STUDY_STAGE).rpt scripts/picture.tcl
	PICTURE_DEF=$(FLOW)/$(STUDY_STAGE).def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl > $(FLOW)/picture_$(STUDY_STAGE).log 2>&1

study: runs/grade-$(GRADE)-$(subst _,-,$(STUDY_STAGE)).png

.PHONY: all synth floorplan place cts decap global-route route gds timing floorplan-check early picture study

# SIGN-OFF

# The landing checks of the function: lock, design, the bench, coverage and
# mutants. They take longest in CI, so they get eight of its jobs.
FUNCTION_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/$(LEVEL).toml --only $(FUNCTION_CHECKS) --out build/signoff/function_$(LEVEL) -j $(FUNCTION_JOBS)

# The landing checks together, with one summary line.
ci:
	scripts/ci.sh

# WHOLE SIGN-OFF

# A grade is rebuilt to GDS, then the sign-off command and the project's own
# checks all run, and then the ECO build and its sign-off. The target fails
# if any of them failed. Pass SIGNOFF_FLAGS=--record to renew
# runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS = gate checks fill-drc wide-space fill-drc-bad wide-space-bad eco-signoff

grade-signoff: gds
	@status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory -k $$target || status=1; done; \
	exit $$status

# Every grade, each in its own tree. A grade's two sign-off runs follow one
# another, so at most two run at a time, which the machine's memory allows.
# With --record the grades run one after another, since both renew
# runs/signoff.csv.
signoff:
	@mkdir -p build; status=0; pids=""; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade grade-signoff > build/signoff_$$grade.log 2>&1 & \
	  $(if $(findstring --record,$(SIGNOFF_FLAGS)),wait $$! || status=1,pids="$$pids $$!"); \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "grade $$grade:"; grep -E '^SIGNOFF |: (PASS|FAIL)' build/signoff_$$grade.log; done; \
	exit $$status

.PHONY: grade-signoff signoff

# STIMULUS

cases:
	python3 model/generate.py

.PHONY: function ci cases
