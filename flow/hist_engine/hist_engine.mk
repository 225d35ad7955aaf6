# MACROS
# The partition is a hardened block. Synthesis keeps it as a black box, and
# every later stage reads the abstract and the timing model written from the
# partition's own placed database (VIEWS below). The bank SRAM has a typical
# view only, which serves every corner with the derate that the constraints
# put on it.
hist_engine_VIEWS_DIR := $(BUILD_DIR)/hist_engine/views
hist_engine_VIEWS_SOURCE ?= $(BUILD_DIR)/hist_partition/5_3_detail_place.odb
hist_engine_VIEWS_CORNER := SS

hist_engine_MACRO_NAMES := hist_partition fakeram7_64x28 pm_sensor
hist_engine_MACRO_MODELS := views/fakeram7_64x28.sv tb/pm_sensor_stimulus.sv views/pm_sensor.sv $(hist_partition_MACRO_MODELS)
hist_engine_MACRO_LEFS := $(hist_engine_VIEWS_DIR)/hist_partition.lef $(KIT_DIR)/lef/fakeram7_64x28.lef views/pm_sensor.lef
hist_engine_MACRO_LIBS := $(hist_engine_VIEWS_DIR)/hist_partition_$(hist_engine_VIEWS_CORNER).lib \
  $(KIT_LIB_DIR)/fakeram7_64x28.lib views/pm_sensor_slow.lib

# SYNTHESIS
# COST_LANES stays at its default. The partition's RTL and its SRAM model are
# read only to declare the black box, whose body must still elaborate, and the
# sensor model needs the bench's stimulus package for the same reason.
hist_engine_SYNTH_TOP := hist_engine
hist_engine_SYNTH_FILES ?= $(filter-out $(hist_engine_MACRO_MODELS),$(shell jq -r '.files[]' designs/hist_engine.json))
hist_engine_SYNTH_VTS := RVT LVT
hist_engine_SYNTH_LIBS = $(call kit_libs,SS,$(hist_engine_SYNTH_VTS))
hist_engine_SYNTH_FLOP_LIB = $(firstword $(filter %SEQ_$(firstword $(hist_engine_SYNTH_VTS))_SS_nldm_220123.lib,$(hist_engine_SYNTH_LIBS)))
hist_engine_SYNTH_CLOCK_PS := 1000
hist_engine_SYNTH_ABC_SCRIPT = $(hist_partition_SYNTH_ABC_SCRIPT)
hist_engine_SYNTH_DRIVER_CELL := BUFx2_ASAP7_75t_R
hist_engine_SYNTH_LOAD_FF := 4.0
hist_engine_SYNTH_TIEHI := TIEHIx1_ASAP7_75t_R H
hist_engine_SYNTH_TIELO := TIELOx1_ASAP7_75t_R L
hist_engine_SYNTH_BUFFER := BUFx2_ASAP7_75t_R A Y

# SCAN
# Two chains on core_clk and one on sensor_clk; the partitions' eight chains
# pass through their own pins. The reset synchronisers (asynchronous clear)
# and the sensor's falling-edge pin registers have no scan twin and stay out.
hist_engine_SCAN_ENABLE := scan_en
hist_engine_SCAN_CHAINS := {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] core_clk} {scan_in[10] scan_out[10] sensor_clk}
hist_engine_SCAN_EXCLUDE := u_core_reset_sync.* u_sensor_reset_sync.* core_reset_n_reg sensor_reset_n_reg macro_enable_reg macro_trim*
hist_engine_SCAN_BUFFER := BUFx2_ASAP7_75t_R
hist_engine_SCAN_COLUMN_UM := 4.32

# FLOORPLAN
hist_engine_FLOORPLAN_SCRIPT := flow/hist_engine/floorplan.tcl

# The block is the partition's width plus the side margins, and from north to
# south the margin, four partitions, two channels and the band. The band is the
# largest of three heights: the top's cells and banks at the specification's
# utilisation over the block's width (with the keep-outs added), the sensor's
# 22 um keep-out plus rows beside it for the buses that pass it, and the height
# at which the east side, which holds the banks, stays at that utilisation on
# its own with the cells spread evenly.
hist_engine_FLOORPLAN_UTILIZATION := 54
hist_engine_FLOORPLAN_MARGIN_NORTH_UM := 2.0
hist_engine_FLOORPLAN_MARGIN_SIDE_UM := 1.5
hist_engine_FLOORPLAN_CHANNEL_UM := 2.0

# The sensor stands at R0, its centre 20 um west of the block's centre and
# 40 um from the merge adder, which lies under the partitions' merge pins
# 20 um east of the centre. Eight rows beside its keep-out carry the bank read
# bus to the cost unit (84 bits) and the readings on M2, M4 and M6.
hist_engine_FLOORPLAN_SENSOR_HALO_UM := 4.0
hist_engine_FLOORPLAN_SENSOR_OFFSET_UM := -20
hist_engine_FLOORPLAN_SENSOR_SIDE_ROWS := 8

# Bank SRAMs in four columns, one per symbol lane, with room for about five
# hold buffers an input in the gap west of each column, and a strip at the
# east end for the histogram output registers.
hist_engine_FLOORPLAN_BANK_GAP_UM := 4.32
hist_engine_FLOORPLAN_BANK_HALO_UM := 0.5
hist_engine_FLOORPLAN_HIST_STRIP_UM := 5.4

hist_engine_FLOORPLAN_TAP_DISTANCE_UM := 25

# Pins. The register port lies over the register file at the west end of the
# north edge. Stream data pins follow the partitions' own.
hist_engine_FLOORPLAN_REGISTER_PINS_WEST_UM := 6
hist_engine_FLOORPLAN_REGISTER_PINS_EAST_UM := 60
hist_engine_FLOORPLAN_PIN_LAYER_HORIZONTAL := M4
hist_engine_FLOORPLAN_PIN_LAYER_VERTICAL := M5

# POWER GRID
# M7 pairs every 10.8 um meet the partitions' M6 pins; M8 and M9 pairs every
# 21.6 um. The M9 straps are the block's supply pins.
hist_engine_PDN_SCRIPT := flow/hist_engine/pdn.tcl
hist_engine_PDN_M7_PITCH_UM := 10.8
hist_engine_PDN_UPPER_PITCH_UM := 21.6

# PLACEMENT
# The band's height spreads the cells over about 38% of its rows. A target
# density a little above that keeps the placer from packing the east side,
# where the banks already take a fifth of the area, beyond the specification's
# utilisation. A cap on that side alone pushes cells over the partitions
# instead of across the sensor.
hist_engine_PLACE_DENSITY := 0.42

# Signals may use M7, the only layer over the partitions, so the placer's
# congestion estimate must see it (M2 to M6 leaves nothing over them).
hist_engine_PLACE_ROUTING_LAYERS := M2-M7

# Global placement leaves some merge and scan registers over P1 and P0, drawn
# toward P0's pins, up to about 35 um from the nearest rows, so legalisation
# must reach that far.
hist_engine_PLACE_MAX_DISPLACEMENT_UM := 30 45

# TIMING
hist_engine_TIMING_SDCS := constraints/hist_engine.func.sdc constraints/hist_engine.shift.sdc
hist_engine_TIMING_CLOCK_LAYER := M5

$(eval $(call flow_level,hist_engine))

# PARTITION VIEWS
# Written from the partition's database, the abstract once and the timing
# model in one session per corner.
$(hist_engine_VIEWS_DIR)/hist_partition.lef: flow/hist_engine/partition_abstract.tcl flow/load.tcl $(hist_engine_VIEWS_SOURCE)
	@mkdir -p $(dir $@)
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/views_abstract.log,$(hist_partition.run) VIEWS_DIR=$(hist_engine_VIEWS_DIR) VIEWS_SOURCE=$(hist_engine_VIEWS_SOURCE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hist_engine/partition_abstract.tcl)

$(hist_engine_VIEWS_DIR)/hist_partition_%.lib: flow/hist_engine/partition_timing_model.tcl flow/load.tcl $(hist_engine_VIEWS_SOURCE) $(hist_partition_TIMING_SDCS)
	@mkdir -p $(dir $@)
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/views_timing_$*.log,$(hist_partition.run) CORNERS=$* VIEWS_DIR=$(hist_engine_VIEWS_DIR) VIEWS_SOURCE=$(hist_engine_VIEWS_SOURCE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hist_engine/partition_timing_model.tcl)

$(BUILD_DIR)/hist_engine/1_synth.v $(BUILD_DIR)/hist_engine/2_scan.odb: $(hist_engine_MACRO_LEFS) $(hist_engine_MACRO_LIBS)

.PHONY: hist_engine-views hist_engine-floorplan-check hist_engine-image
hist_engine-views: $(hist_engine_VIEWS_DIR)/hist_partition.lef $(foreach corner,$(KIT_CORNERS),$(hist_engine_VIEWS_DIR)/hist_partition_$(corner).lib)

# REPORTS
hist_engine-floorplan-check: $(BUILD_DIR)/hist_engine/5_3_detail_place.odb checks/floorplan_check.py
	$(hist_engine.run) CHECK_DB=$(BUILD_DIR)/hist_engine/5_3_detail_place.odb CHECK_PARTITION_DB=$(hist_engine_VIEWS_SOURCE) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/floorplan_check.py

$(BUILD_DIR)/hist_engine/reports/layout.png: flow/hist_engine/layout_image.tcl $(BUILD_DIR)/hist_engine/5_3_detail_place.odb
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/layout_image.log,$(hist_engine.run) IMAGE_DB=$(BUILD_DIR)/hist_engine/5_3_detail_place.odb IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -gui flow/hist_engine/layout_image.tcl)
hist_engine-image: $(BUILD_DIR)/hist_engine/reports/layout.png
