# RELEASE 1.1.1: SENSOR_READING AFTER A CORE RESET
# Release 1.1's sources and database stay as they are. The mend is one patch,
# applied after the SYMBOLS patch to a copy of the sources, and a scripted
# stage on release 1.1's final top.
READING_DIR := $(BUILD_DIR)/reading
READING_SRC := $(READING_DIR)/src
READING_PATCHES := eco/symbols.patch eco/reading.patch

# PATCHED SOURCES
$(READING_DIR)/src.stamp: $(READING_PATCHES) $(ECO_COPIED)
	@rm -rf $(READING_DIR)/src.new && mkdir -p $(READING_DIR)/src.new $(READING_SRC)
	cp -p --parents $(ECO_COPIED) $(READING_DIR)/src.new/
	for patch in $(READING_PATCHES); do patch -s -d $(READING_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -r --checksum --delete $(READING_DIR)/src.new/ $(READING_SRC)/
	@rm -rf $(READING_DIR)/src.new
	@touch $@

$(READING_SRC)/design.json: $(READING_DIR)/src.stamp ;

$(READING_DIR)/design.json: $(READING_SRC)/design.json
	jq --arg src $(READING_SRC)/ '.files |= map($$src + .) | .bench.files |= map($$src + .) | .model = $$src + .model' $< > $@

.PHONY: reading-src
reading-src: $(READING_DIR)/design.json

# SYNTHESIS
# The reference of the equivalence check, from release 1.0's synthesis.
READING_SYNTH_FILES := $(addprefix $(READING_SRC)/,$(hist_engine_SYNTH_FILES))
$(READING_SYNTH_FILES): $(READING_DIR)/src.stamp ;

$(READING_DIR)/1_synth.v: flow/synth.tcl $(READING_SYNTH_FILES) $(hist_engine_MACRO_MODELS) $(BUILD_DIR)/hist_engine/settings/SYNTH \
    $(hist_engine_MACRO_LEFS) $(hist_engine_MACRO_LIBS_SS) $(hist_engine_MACRO_LIBS_FF)
	$(call run_tool,$(READING_DIR)/logs/1_synth.log,$(hist_engine.run) LEVEL_DIR=$(READING_DIR) SYNTH_FILES='$(READING_SYNTH_FILES)' $(YOSYS) -c flow/synth.tcl)

.PHONY: reading-synth
reading-synth: $(READING_DIR)/1_synth.v

# ECO STAGE
# From release 1.1's final top to the 1.1.1 database, netlist, DEF and chain
# order.
READING_INVERTER := INVx1_ASAP7_75t_R
reading_settings := $(call write_settings,$(READING_DIR)/settings/ECO,READING_INVERTER=$(READING_INVERTER))

reading_run = $(hist_engine.repair) LEVEL_DIR=$(READING_DIR) READING_INVERTER=$(READING_INVERTER)
$(READING_DIR)/6_final.odb $(READING_DIR)/6_final.v $(READING_DIR)/6_final.def $(READING_DIR)/5_2_scan_chains.txt &: \
    eco/reading_eco.tcl flow/load.tcl flow/report.tcl $(ECO_DIR)/6_final.odb $(ECO_DIR)/5_2_scan_chains.txt \
    $(call sdc_files,hist_engine) $(READING_DIR)/settings/ECO $(BUILD_DIR)/hist_engine/settings/REPAIR \
    $(BUILD_DIR)/hist_engine/settings/ROUTE $(BUILD_DIR)/hist_engine/settings/FILL
	$(call run_tool,$(READING_DIR)/logs/eco.log,$(reading_run) ECO_START=$(ECO_DIR)/6_final.odb \
	  $(hist_engine.openroad) eco/reading_eco.tcl)
	cp $(ECO_DIR)/5_2_scan_chains.txt $(READING_DIR)/5_2_scan_chains.txt

$(READING_DIR)/6_final.spef: flow/extract.tcl flow/load.tcl flow/report.tcl $(READING_DIR)/6_final.odb $(call sdc_files,hist_engine)
	$(call run_tool,$(READING_DIR)/logs/6_final_extract.log,$(reading_run) EXTRACT_NAME=6_final $(hist_engine.openroad) flow/extract.tcl)

$(READING_DIR)/6_final.gds: flow/gds.py $(READING_DIR)/6_final.def $(BUILD_DIR)/hist_engine/settings/GDS
	$(call run_tool,$(READING_DIR)/logs/gds.log,$(hist_engine.run) LEVEL_DIR=$(READING_DIR) $(KLAYOUT) -zz -r flow/gds.py)

.PHONY: reading reading-gds
reading: $(READING_DIR)/design.json $(READING_DIR)/1_synth.v $(READING_DIR)/6_final.odb $(READING_DIR)/6_final.spef
reading-gds: $(READING_DIR)/6_final.gds

# HAND-OFF VIEWS
$(READING_DIR)/hist_engine.lef: flow/abstract.tcl flow/load.tcl $(READING_DIR)/6_final.odb $(BUILD_DIR)/hist_engine/settings/VIEWS
	$(call run_tool,$(READING_DIR)/logs/7_abstract.log,$(hist_engine.run) LEVEL_DIR=$(READING_DIR) $(hist_engine.openroad) flow/abstract.tcl)

$(call block_models,$(READING_DIR))

.PHONY: reading-views
reading-views: $(READING_DIR)/6_final.gds $(READING_DIR)/6_final.v $(READING_DIR)/6_final.spef $(READING_DIR)/hist_engine.lef \
    $(call block_model_files,$(READING_DIR))

# OWN CHECKS
# Release 1.1's checks and chain lengths, on the 1.1.1 database.
READING_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hist_engine_reading

.PHONY: reading-final-floorplan-check reading-flat-timing reading-vt-check reading-ir-check reading-scan-chains \
  reading-scan-shift reading-four-state reading-checks
reading-final-floorplan-check: $(READING_DIR)/6_final.odb checks/floorplan_check.py
	$(hist_engine.run) CHECK_DB=$(READING_DIR)/6_final.odb CHECK_PARTITION_DB=$(BUILD_DIR)/hist_partition/6_final.odb CHECK_ROUTED=1 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/floorplan_check.py

reading-flat-timing: checks/flat_timing.tcl $(READING_DIR)/6_final.v $(READING_DIR)/6_final.spef \
    $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/6_final.spef $(call sdc_files,hist_engine)
	env FLAT_OUT=$(READING_DIR)/flat_timing FLAT_CLOCK_SLEW_PS=$(hist_engine_CLOCK_SLEW_BAR_PS) \
	  FLAT_LIBS_SS='$(call flat_libs,SS)' FLAT_LIBS_TT='$(call flat_libs,TT)' FLAT_LIBS_FF='$(call flat_libs,FF)' \
	  FLAT_TOP_NETLIST=$(READING_DIR)/6_final.v FLAT_TOP_SPEF=$(READING_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD_DIR)/hist_partition/6_final.v FLAT_PARTITION_SPEF=$(BUILD_DIR)/hist_partition/6_final.spef \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl

reading-vt-check: checks/vt_share.py $(READING_DIR)/6_final.odb $(BUILD_DIR)/hist_partition/6_final.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/vt_share.py \
	  hist_engine=$(READING_DIR)/6_final.odb hist_partition=$(BUILD_DIR)/hist_partition/6_final.odb

reading-ir-check: checks/sensor_ir.py $(READING_DIR)/6_final.odb
	env CHECK_DB=$(READING_DIR)/6_final.odb CHECK_IR_DIR=$(READING_SIGNOFF_DIR)/ir CHECK_TYPICAL_LIB=$(firstword $(KIT_LIBS_TT)) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/sensor_ir.py

reading-scan-chains: checks/scan_check.py $(READING_DIR)/6_final.odb
	env CHECK_DB=$(READING_DIR)/6_final.odb CHECK_CHAINS='$(ECO_TOP_CHAINS)' CHECK_NON_SCAN='$(ECO_TOP_NON_SCAN)' \
	  CHECK_MAX_CHAIN_FLOPS='$(ECO_TOP_CHAIN_FLOPS)' $(OPENROAD) -exit -no_init -python checks/scan_check.py

reading-scan-shift: checks/scan_shift.sh $(READING_DIR)/6_final.v $(READING_DIR)/5_2_scan_chains.txt
	bash checks/scan_shift.sh $(READING_DIR)/6_final.v $(READING_DIR)/5_2_scan_chains.txt $(READING_DIR)/scan_shift \
	  $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/5_2_scan_chains.txt

reading-four-state:
	$(MAKE) four-state-netlist FOUR_STATE_ENGINE_NETLIST=$(READING_DIR)/6_final.v FOUR_STATE_DIR=$(READING_DIR)/four_state

reading-checks: reading-final-floorplan-check reading-flat-timing reading-vt-check reading-ir-check reading-scan-chains \
  reading-scan-shift reading-four-state

# LAYOUT PICTURE
$(READING_DIR)/reports/layout.png: flow/hist_engine/layout_gds_image.py $(READING_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	$(call run_tool,$(READING_DIR)/logs/layout_image.log,env IMAGE_GDS=$(READING_DIR)/6_final.gds \
	  IMAGE_LEFS='$(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef views/pm_sensor.lef' \
	  IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/hist_engine/layout_gds_image.py)
.PHONY: reading-image
reading-image: $(READING_DIR)/reports/layout.png
