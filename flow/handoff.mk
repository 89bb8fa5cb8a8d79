# hand-off views, in a folder beside the build folder (build/handoff)
HANDOFF ?= $(dir $(BUILD))handoff
STA ?= sta
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ssn_tile_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ssn_tile_$(corner).spef)
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(HANDOFF)/ssn_tile_$(mode).sdc)
VIEW_CHECK = $(BUILD)/reports/handoff.txt

.PHONY: handoff views

handoff: $(VIEW_CHECK)

$(HANDOFF)/ssn_tile.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ssn_tile.v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ssn_tile.lef: $(BUILD)/final.odb $(call stamp,flow/handoff_lef.tcl)
	mkdir -p $(@D)
	$(call logged,VIEW_LEF=$@ $(OPENROAD_TCL) flow/handoff_lef.tcl,10_1_handoff_lef)
	test -s $@

# The views take sign-off's own extraction, since its timing is judged on it.
# The extraction runs ahead of the whole sign-off, whose rebuilt check
# compares the committed views with these.
VIEW_EXTRACTION ?= $(dir $(BUILD))signoff-extract

$(VIEW_EXTRACTION)/parasitics/SS.spef: $(BUILD)/final.odb $(BUILD)/final.gds
	$(call logged,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only parasitics -D build=$(BUILD) --out $(VIEW_EXTRACTION),10_0_handoff_extract)
	test -s $@

$(VIEW_SPEF): $(HANDOFF)/ssn_tile_%.spef: $(VIEW_EXTRACTION)/parasitics/SS.spef
	mkdir -p $(@D)
	corner=$*; extracted=$(VIEW_EXTRACTION)/parasitics/$${corner^^}.spef; \
	test -s $$extracted || { echo "handoff: $$extracted not found"; exit 1; }; \
	cp $$extracted $@

$(VIEW_LIBERTY): $(HANDOFF)/ssn_tile_%.lib: $(HANDOFF)/ssn_tile_%.spef $(BUILD)/final.odb \
  $(call stamp,$(CONSTRAINTS)/views/timing_model.sdc $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/common.sdc flow/corners.tcl flow/handoff_liberty.tcl)
	$(call logged,VIEW_CORNER=$* VIEW_SPEF=$< VIEW_LIBERTY=$@ $(OPENROAD_TCL) flow/handoff_liberty.tcl,10_2_handoff_liberty_$*)
	test -s $@

$(VIEW_SDC): $(HANDOFF)/ssn_tile_%.sdc: $(VIEW_SPEF) $(BUILD)/final.odb \
  $(call stamp,$(foreach mode,$(VIEW_MODES),$(CONSTRAINTS)/$(mode).sdc) $(CONSTRAINTS)/common.sdc flow/corners.tcl flow/handoff_sdc.tcl)
	$(call logged,HANDOFF=$(HANDOFF) VIEW_MODE=$* $(OPENROAD_TCL) flow/handoff_sdc.tcl,10_3_handoff_sdc_$*)
	test -s $@

# the abstract and timing views read back by the tools that the top will use,
# then the size of every file handed off
$(VIEW_CHECK): $(HANDOFF)/ssn_tile.lef $(VIEW_LIBERTY) $(HANDOFF)/ssn_tile.gds $(HANDOFF)/ssn_tile.v $(VIEW_SPEF) $(VIEW_SDC) \
  $(call stamp,flow/handoff_read_lef.tcl flow/handoff_read_liberty.tcl)
	$(call logged,VIEW_LEF=$< VIEW_PINS=$(BUILD)/reports/handoff_pins.txt $(OPENROAD_TCL) flow/handoff_read_lef.tcl,10_4_handoff_read_lef)
	! grep -E '^\[(WARNING|ERROR)' $(BUILD)/logs/10_4_handoff_read_lef.log
	for corner in $(VIEW_CORNERS); do \
	  $(call logged,VIEW_LIBERTY=$(HANDOFF)/ssn_tile_$$corner.lib VIEW_PINS=$(BUILD)/reports/handoff_pins.txt $(STA) -no_init -no_splash -exit flow/handoff_read_liberty.tcl,10_5_handoff_read_$$corner) || exit 1; \
	done
	grep -h -v '^\[INFO' $(BUILD)/logs/10_4_handoff_read_lef.log $(foreach corner,$(VIEW_CORNERS),$(BUILD)/logs/10_5_handoff_read_$(corner).log) > $@.new
	ls -l $(HANDOFF) >> $@.new
	mv $@.new $@

# the committed abstract and timing views, renewed from the last hand-off
VIEWS ?= views
views: $(VIEW_CHECK)
	mkdir -p $(VIEWS)
	cp $(HANDOFF)/ssn_tile.lef $(VIEW_LIBERTY) $(VIEWS)/
