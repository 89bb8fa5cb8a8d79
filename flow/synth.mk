LANES ?= 6
BUILD ?= build/ssn_tile
SYNTH_TOP ?= ssn_tile
SYNTH_PERIOD_PS ?= 1000

# sources from the design description when there is one
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INCLUDE_DIRS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
endif
RTL_FILES ?=
SYNTH_INCLUDE_DIRS ?=

# slow corner libraries
# ABC maps to the listed threshold flavors only, and the first one gives the flip-flops and ties
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= L R
SYNTH_FIRST_VT := $(firstword $(SYNTH_VT))
SYNTH_LIB_NAMES := $(foreach vt,$(SYNTH_VT), \
  asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib)
SYNTH_SEQ_LIBS := $(foreach vt,$(SYNTH_VT),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

$(BUILD)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/synth.v: export SYNTH_TOP := $(SYNTH_TOP)
$(BUILD)/synth.v: export LANES := $(LANES)
$(BUILD)/synth.v: export BUILD := $(BUILD)
$(BUILD)/synth.v: export RTL_FILES := $(RTL_FILES)
$(BUILD)/synth.v: export SYNTH_INCLUDE_DIRS := $(SYNTH_INCLUDE_DIRS)
$(BUILD)/synth.v: export SYNTH_PERIOD_PS := $(SYNTH_PERIOD_PS)
$(BUILD)/synth.v: export SYNTH_LIB_FILES := $(addprefix $(BUILD)/lib/,$(SYNTH_LIB_NAMES)) $(SYNTH_SEQ_LIBS)
$(BUILD)/synth.v: export SYNTH_FLOP_LIB := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_FIRST_VT)VT_SS_nldm_220123.lib
$(BUILD)/synth.v: export SYNTH_MACRO_LIBS := $(SYNTH_MACRO_LIBS)
# ABC's input driver and output load, the latter about four buffer inputs in fF
$(BUILD)/synth.v: export SYNTH_DRIVER := BUFx2_ASAP7_75t_$(SYNTH_FIRST_VT)
$(BUILD)/synth.v: export SYNTH_LOAD := 3.898
$(BUILD)/synth.v: export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_$(SYNTH_FIRST_VT) H
$(BUILD)/synth.v: export SYNTH_TIELO := TIELOx1_ASAP7_75t_$(SYNTH_FIRST_VT) L
$(BUILD)/synth.v: $(addprefix $(BUILD)/lib/,$(SYNTH_LIB_NAMES)) $(call stamp,$(RTL_FILES) flow/synth.tcl) \
  $(call settings,synth,SYNTH_TOP LANES RTL_FILES SYNTH_INCLUDE_DIRS SYNTH_PERIOD_PS SYNTH_VT)
	mkdir -p $(BUILD)
	$(call logged,yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log,1_synth)
	cat $(BUILD)/synth_cells.txt

.PHONY: synth
synth: $(BUILD)/synth.v
