FLOW_DIR     := build/flow
FLOW_LIB     := $(FLOW_DIR)/lib
FLOW_STAMPS  := $(FLOW_DIR)/stamps
FLOW_THREADS := 4
ASAP7_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD     := FLOW_DIR=$(FLOW_DIR) openroad -threads $(FLOW_THREADS) -no_splash -exit

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

FLOW_COMMON := flow/load.tcl flow/cse/setup.tcl constraints/cse.sdc flow/cse/free_scan.sdc

PYTHON_EXE   ?= python3

.PHONY: synth floorplan place check early flow-ci picture FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# A stage reruns when the content of an input changes, never for its date
# alone. Each input is seen through a stamp that is rewritten only when its
# checksum changes.
$(FLOW_STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_inputs = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .md5,$(1)))

# Run-time copies of the kit's Liberty at SS. OpenSTA passes no rising edge
# through a clock gate held open by case analysis, so the copies drop the
# condition on the gate's falling arc, as sign-off does.
$(FLOW_LIB)/views.done:
	@mkdir -p $(FLOW_LIB)
	for vt in LVT SLVT RVT; do \
	  for group in SIMPLE AO OA INVBUF; do \
	    zcat $(ASAP7_NLDM)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_2*.lib.gz > $(FLOW_LIB)/asap7sc7p5t_$${group}_$${vt}_SS.lib; \
	  done; \
	  perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' \
	    $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib > $(FLOW_LIB)/asap7sc7p5t_SEQ_$${vt}_SS.lib; \
	done
	for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do \
	  cp $(ASAP7_NLDM)/$$macro.lib $(FLOW_LIB)/$$macro.lib; \
	done
	touch $@

$(FLOW_DIR)/1_synth.v: $(call flow_inputs,$(RTL_FILES) flow/synth.tcl flow/cse/setup.tcl) $(FLOW_LIB)/views.done
	FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(RTL_FILES)" yosys -q -l $(FLOW_DIR)/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(call flow_inputs,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/cse/floorplan.tcl \
    flow/cse/pdn.tcl flow/scan_replace.tcl $(FLOW_COMMON)) $(FLOW_LIB)/views.done
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -30 $(FLOW_DIR)/2_floorplan.log; rm -f $@; exit 1; }

# Placement fails on an unconstrained endpoint or a name that matches nothing
# in either sign-off mode, on an illegal macro and on an unconnected supply.
$(FLOW_DIR)/3_place.odb: $(call flow_inputs,$(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/cse/tx_lanes.tcl flow/scan_stitch.tcl \
    flow/place_checks.tcl flow/place_reports.tcl flow/check_setup.tcl $(FLOW_COMMON)) $(FLOW_LIB)/views.done
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -30 $(FLOW_DIR)/3_place.log; rm -f $@; exit 1; }
	for mode in func shift; do \
	  DATABASE=$@ MODE=$$mode $(OPENROAD) flow/check_setup.tcl > $(FLOW_DIR)/3_place_$$mode.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/3_place_$$mode.log; rm -f $@; exit 1; }; \
	done

check: $(FLOW_DIR)/3_place.odb
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { cat $(FLOW_DIR)/check_floorplan.log | grep -v STA-1212 | tail -30; exit 1; }
	@grep "^check" $(FLOW_DIR)/check_floorplan.log

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/cse.toml --early $< --out build/signoff-early

# The chain that CI runs, from a clean flow folder: synthesis to global
# placement with its constraint, macro and supply checks, the early sign-off
# run on the placed database, and the floorplan check.
flow-ci:
	rm -rf $(FLOW_STAMPS) $(FLOW_LIB) $(FLOW_DIR)/reports $(FLOW_DIR)/*.v $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check

picture: runs/place_layout.png

runs/place_layout.png: $(FLOW_DIR)/3_place.odb scripts/layout_picture.py
	DATABASE=$< DEF=$(FLOW_DIR)/3_place.def $(OPENROAD) flow/write_def.tcl > $(FLOW_DIR)/3_place_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/3_place.def $@ 800
