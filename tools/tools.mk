THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck

# EQUIVALENCE

# The placed netlist is proved against the word-level design that synthesis
# read, register by register. The chains exist in the netlist alone, so a
# copy of it has the scan enable of every scan flop and the scan output pads
# tied low as in the RTL, since eqcheck takes the pads for black boxes and a
# constant on scan_en would not pass through its pad. eqcheck refuses inputs
# in its working folder and paths through links, so it runs in the real
# build folder with its inputs one folder down.
EQUIV_DIR = $(realpath build)/equiv

$(EQUIV_DIR)/in/net.v: build/flow/detail_place.odb tools/equiv_netlist.py
	mkdir -p $(@D)
	python3 tools/equiv_netlist.py build/flow/detail_place.v $@ --tie-pads scan_out --tie-low "sg13g2_sdf.*/SCE"
	cp build/synth/words.v $(@D)/words.v
	rm -rf $(@D)/stages
	cp -r build/synth/stages $(@D)/stages

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml.in
	mkdir -p $(@D)
	sed -e 's#@TOP@#$(TOP)#g' -e 's#@THREADS@#$(THREADS)#' -e 's#@LIBS@#$(STDCELL_LIB), $(IO_LIB), $(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))#' $< > $@

equiv: $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) --config job.yaml

.PHONY: equiv
