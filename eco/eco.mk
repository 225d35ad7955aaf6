# RELEASE 1.1: THE SYMBOLS REGISTER AS AN ECO
# Release 1.0's sources stay as they are. The change is one patch, applied to
# a copy of the sources, and a scripted stage on the 1.0 top's final database.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/symbols.patch
ECO_COPIED := design.json $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

# PATCHED SOURCES
# The patch is applied to a fresh copy, and only files whose content changed
# replace those in the working copy, so a change to the benches does not make
# the RTL look newer than the synthesis. The patched design.json names files
# under the copy, as signoff reads every path from the project's root.
$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(ECO_COPIED)
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -p --parents $(ECO_COPIED) $(ECO_DIR)/src.new/
	patch -s -d $(ECO_DIR)/src.new -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	rsync -r --checksum --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@touch $@

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp ;

$(ECO_DIR)/design.json: $(ECO_SRC)/design.json
	jq --arg src $(ECO_SRC)/ '.files |= map($$src + .) | .bench.files |= map($$src + .) | .model = $$src + .model' $< > $@

.PHONY: eco-src
eco-src: $(ECO_DIR)/design.json

# SYNTHESIS
# The patched RTL through release 1.0's synthesis, unchanged. Its netlist is
# what the equivalence check holds the ECO's netlist to.
ECO_SYNTH_FILES := $(addprefix $(ECO_SRC)/,$(hist_engine_SYNTH_FILES))
$(ECO_SYNTH_FILES): $(ECO_DIR)/src.stamp ;

$(ECO_DIR)/1_synth.v: flow/synth.tcl $(ECO_SYNTH_FILES) $(hist_engine_MACRO_MODELS) $(BUILD_DIR)/hist_engine/settings/SYNTH \
    $(hist_engine_MACRO_LEFS) $(hist_engine_MACRO_LIBS_SS) $(hist_engine_MACRO_LIBS_FF)
	$(call run_tool,$(ECO_DIR)/logs/1_synth.log,$(hist_engine.run) LEVEL_DIR=$(ECO_DIR) SYNTH_FILES='$(ECO_SYNTH_FILES)' $(YOSYS) -c flow/synth.tcl)

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

# PATCH LOGIC
# The logic that the patch adds, mapped on its own with the top's libraries,
# cell bars and ABC script.
$(ECO_DIR)/symbols_logic.blif: eco/map_logic.tcl eco/symbols_logic.v $(BUILD_DIR)/hist_engine/settings/SYNTH
	@mkdir -p $(ECO_DIR)/reports
	$(call run_tool,$(ECO_DIR)/logs/map_logic.log,$(hist_engine.run) ECO_DIR=$(ECO_DIR) $(YOSYS) -c eco/map_logic.tcl)

# ECO STAGE
# From release 1.0's final top to the 1.1 database, netlist, DEF and chain
# order. Flops join the cost unit's gated clock (two at most on a leaf) and
# the two core chains.
ECO_SCAN_FLOP := SDFHx1_ASAP7_75t_R
ECO_LEAF_ADDED := 2
eco_settings := $(call write_settings,$(ECO_DIR)/settings/ECO,ECO_SCAN_FLOP=$(ECO_SCAN_FLOP) ECO_LEAF_ADDED=$(ECO_LEAF_ADDED))

eco_run = $(hist_engine.repair) LEVEL_DIR=$(ECO_DIR) ECO_SCAN_FLOP=$(ECO_SCAN_FLOP) ECO_LEAF_ADDED=$(ECO_LEAF_ADDED)
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def $(ECO_DIR)/5_2_scan_chains.txt &: \
    eco/symbols_eco.tcl flow/load.tcl flow/report.tcl $(ECO_DIR)/symbols_logic.blif \
    $(BUILD_DIR)/hist_engine/6_final.odb $(BUILD_DIR)/hist_engine/5_2_scan_chains.txt $(call sdc_files,hist_engine) \
    $(ECO_DIR)/settings/ECO $(BUILD_DIR)/hist_engine/settings/REPAIR $(BUILD_DIR)/hist_engine/settings/ROUTE $(BUILD_DIR)/hist_engine/settings/FILL
	$(call run_tool,$(ECO_DIR)/logs/eco.log,$(eco_run) ECO_START=$(BUILD_DIR)/hist_engine/6_final.odb \
	  ECO_START_CHAINS=$(BUILD_DIR)/hist_engine/5_2_scan_chains.txt ECO_LOGIC_BLIF=$(ECO_DIR)/symbols_logic.blif \
	  $(hist_engine.openroad) eco/symbols_eco.tcl)

$(ECO_DIR)/6_final.spef: flow/extract.tcl flow/load.tcl flow/report.tcl $(ECO_DIR)/6_final.odb $(call sdc_files,hist_engine)
	$(call run_tool,$(ECO_DIR)/logs/6_final_extract.log,$(eco_run) EXTRACT_NAME=6_final $(hist_engine.openroad) flow/extract.tcl)

$(ECO_DIR)/6_final.gds: flow/gds.py $(ECO_DIR)/6_final.def $(BUILD_DIR)/hist_engine/settings/GDS
	$(call run_tool,$(ECO_DIR)/logs/gds.log,$(hist_engine.run) LEVEL_DIR=$(ECO_DIR) $(KLAYOUT) -zz -r flow/gds.py)

# The sign-off configuration reads the patched design.json and synthesis too.
.PHONY: eco eco-gds
eco: $(ECO_DIR)/design.json $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef
eco-gds: $(ECO_DIR)/6_final.gds

# HAND-OFF VIEWS
# The abstract and the timing models of the 1.1 top, from the ECO database.
$(ECO_DIR)/hist_engine.lef: flow/abstract.tcl flow/load.tcl $(ECO_DIR)/6_final.odb $(BUILD_DIR)/hist_engine/settings/VIEWS
	$(call run_tool,$(ECO_DIR)/logs/7_abstract.log,$(hist_engine.run) LEVEL_DIR=$(ECO_DIR) $(hist_engine.openroad) flow/abstract.tcl)

$(call block_models,$(ECO_DIR))

.PHONY: eco-views
eco-views: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/hist_engine.lef \
    $(call block_model_files,$(ECO_DIR))

# OWN CHECKS
# The top's checks on the ECO database: flat timing of both levels, the
# chains, the floorplan, the SLVT share and the drop at the sensor's pins.
# The chains are the plan's lengths for release 1.1.
ECO_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hist_engine_eco
ECO_TOP_CHAINS := scan_in[8] scan_out[8] core_clk;scan_in[9] scan_out[9] core_clk;scan_in[10] scan_out[10] sensor_clk
ECO_TOP_CHAIN_FLOPS := 1055 1055 34
ECO_TOP_NON_SCAN := u_core_reset_sync.* u_sensor_reset_sync.* core_reset_n_reg sensor_reset_n_reg macro_enable_reg macro_trim*

.PHONY: eco-final-floorplan-check eco-flat-timing eco-vt-check eco-ir-check eco-scan-chains eco-scan-shift eco-four-state eco-checks
eco-final-floorplan-check: $(ECO_DIR)/6_final.odb checks/floorplan_check.py
	$(hist_engine.run) CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_PARTITION_DB=$(BUILD_DIR)/hist_partition/6_final.odb CHECK_ROUTED=1 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/floorplan_check.py

eco-flat-timing: checks/flat_timing.tcl $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
    $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/6_final.spef $(call sdc_files,hist_engine)
	env FLAT_OUT=$(ECO_DIR)/flat_timing FLAT_CLOCK_SLEW_PS=$(hist_engine_CLOCK_SLEW_BAR_PS) \
	  FLAT_LIBS_SS='$(call flat_libs,SS)' FLAT_LIBS_TT='$(call flat_libs,TT)' FLAT_LIBS_FF='$(call flat_libs,FF)' \
	  FLAT_TOP_NETLIST=$(ECO_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD_DIR)/hist_partition/6_final.v FLAT_PARTITION_SPEF=$(BUILD_DIR)/hist_partition/6_final.spef \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl

eco-vt-check: checks/vt_share.py $(ECO_DIR)/6_final.odb $(BUILD_DIR)/hist_partition/6_final.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/vt_share.py \
	  hist_engine=$(ECO_DIR)/6_final.odb hist_partition=$(BUILD_DIR)/hist_partition/6_final.odb

eco-ir-check: checks/sensor_ir.py $(ECO_DIR)/6_final.odb
	env CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_IR_DIR=$(ECO_SIGNOFF_DIR)/ir CHECK_TYPICAL_LIB=$(firstword $(KIT_LIBS_TT)) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/sensor_ir.py

eco-scan-chains: checks/scan_check.py $(ECO_DIR)/6_final.odb
	env CHECK_DB=$(ECO_DIR)/6_final.odb CHECK_CHAINS='$(ECO_TOP_CHAINS)' CHECK_NON_SCAN='$(ECO_TOP_NON_SCAN)' \
	  CHECK_MAX_CHAIN_FLOPS='$(ECO_TOP_CHAIN_FLOPS)' $(OPENROAD) -exit -no_init -python checks/scan_check.py

eco-scan-shift: checks/scan_shift.sh $(ECO_DIR)/6_final.v $(ECO_DIR)/5_2_scan_chains.txt
	bash checks/scan_shift.sh $(ECO_DIR)/6_final.v $(ECO_DIR)/5_2_scan_chains.txt $(ECO_DIR)/scan_shift \
	  $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/5_2_scan_chains.txt

eco-four-state:
	$(MAKE) four-state-netlist FOUR_STATE_ENGINE_NETLIST=$(ECO_DIR)/6_final.v FOUR_STATE_DIR=$(ECO_DIR)/four_state

eco-checks: eco-final-floorplan-check eco-flat-timing eco-vt-check eco-ir-check eco-scan-chains eco-scan-shift eco-four-state

# LAYOUT PICTURE
# doc/layout.png is this picture of the 1.1 top.
$(ECO_DIR)/reports/layout.png: flow/hist_engine/layout_gds_image.py $(ECO_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	$(call run_tool,$(ECO_DIR)/logs/layout_image.log,env IMAGE_GDS=$(ECO_DIR)/6_final.gds \
	  IMAGE_LEFS='$(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef views/pm_sensor.lef' \
	  IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/hist_engine/layout_gds_image.py)
.PHONY: eco-image
eco-image: $(ECO_DIR)/reports/layout.png
