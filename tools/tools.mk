THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
SIM_RUN = poppy sim
EQUIV_RUN = $(CURDIR)/tools/equiv_run.sh

# EQUIVALENCE

# The placed netlist is proved equal to the word-level design that synthesis
# read in two jobs, each register by register: the synthesized netlist
# against that design with the synthesis stages as hints, then the placed
# netlist against the synthesized one. The stages end at the synthesized
# netlist, so a single job from the word-level design to the placed netlist
# found no hint for the repair buffers and resized cells and took 29 minutes.
# The chains exist in the placed netlist alone, so a copy of it has the scan
# enable of every scan flop tied low, and both netlists have the scan output
# pads tied low as in the RTL, since eqcheck takes the pads for black boxes
# and a constant on scan_en would not pass through its pad. eqcheck refuses
# inputs in its working folder and paths through links, so each job runs in
# the real build folder with its inputs one folder down.
EQUIV_DIR = $(realpath build)$(BUILD:build%=%)/equiv
EQUIV_LIBS = $(STDCELL_LIB), $(IO_LIB), $(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))
EQUIV_GOLDEN_synth = words.v
EQUIV_KEYS_synth = "coarse_cells: words" "hints: ['in/stages']"
EQUIV_GOLDEN_place = synth.v

$(EQUIV_DIR)/synth/in/net.v: $(BUILD)/synth/$(TOP).v tools/equiv_netlist.py
	mkdir -p $(@D)
	python3 tools/equiv_netlist.py $< $@ --tie-pads scan_out
	cp $(BUILD)/synth/words.v $(@D)/words.v
	rm -rf $(@D)/stages
	cp -r $(BUILD)/synth/stages $(@D)/stages

$(EQUIV_DIR)/place/in/net.v: $(FLOW)/detail_place.odb $(EQUIV_DIR)/synth/in/net.v tools/equiv_netlist.py
	mkdir -p $(@D)
	python3 tools/equiv_netlist.py $(FLOW)/detail_place.v $@ --tie-pads scan_out --tie-low "sg13g2_sdf.*/SCE"
	cp $(EQUIV_DIR)/synth/in/net.v $(@D)/synth.v

$(EQUIV_DIR)/%/job.yaml: tools/equiv.yaml.in
	mkdir -p $(@D)
	sed -e 's#@TOP@#$(TOP)#g' -e 's#@THREADS@#$(THREADS)#' -e 's#@LIBS@#$(EQUIV_LIBS)#' -e 's#@GOLDEN@#$(EQUIV_GOLDEN_$*)#' $< > $@
	$(if $(EQUIV_KEYS_$*),printf '%s\n' $(EQUIV_KEYS_$*) >> $@)

.PRECIOUS: $(EQUIV_DIR)/%/job.yaml

equiv-%: $(EQUIV_DIR)/%/in/net.v $(EQUIV_DIR)/%/job.yaml
	cd $(EQUIV_DIR)/$* && $(EQUIV_RUN) job.yaml

equiv: equiv-synth
	$(MAKE) --no-print-directory equiv-place

.PHONY: equiv
