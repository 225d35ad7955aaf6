# MACROS
# The partition is a hardened block. Synthesis keeps it as a black box, and
# every later stage reads its abstract and its timing model for each corner.
# These are the partition's own final views once all four exist, and until
# then views written from its placed database (PARTITION VIEWS below).
# The bank SRAM has a typical view only, which serves every corner with the
# derate that the constraints put on it.
hist_engine_CORNER_ROLES := SS:slow TT:typical FF:fast
corner_role = $(patsubst $(1):%,%,$(filter $(1):%,$(hist_engine_CORNER_ROLES)))

hist_engine_FINAL_VIEWS := $(BUILD_DIR)/hist_partition/hist_partition.lef \
  $(foreach role,slow typical fast,$(BUILD_DIR)/hist_partition/hist_partition_$(role).lib)
ifeq ($(words $(wildcard $(hist_engine_FINAL_VIEWS))),4)
hist_engine_VIEWS_DIR ?= $(BUILD_DIR)/hist_partition
hist_engine_VIEWS_SOURCE ?= $(BUILD_DIR)/hist_partition/6_final.odb
else
hist_engine_VIEWS_DIR ?= $(BUILD_DIR)/hist_engine/views
hist_engine_VIEWS_SOURCE ?= $(BUILD_DIR)/hist_partition/5_3_detail_place.odb
endif

hist_engine_MACRO_NAMES := hist_partition fakeram7_64x28 pm_sensor
hist_engine_MACRO_MODELS := views/fakeram7_64x28.sv tb/pm_sensor_stimulus.sv views/pm_sensor.sv $(hist_partition_MACRO_MODELS)
hist_engine_MACRO_LEFS := $(hist_engine_VIEWS_DIR)/hist_partition.lef $(KIT_DIR)/lef/fakeram7_64x28.lef views/pm_sensor.lef
macro_libs = $(hist_engine_VIEWS_DIR)/hist_partition_$(call corner_role,$(1)).lib \
  $(KIT_LIB_DIR)/fakeram7_64x28.lib views/pm_sensor_$(call corner_role,$(1)).lib
hist_engine_MACRO_LIBS_SS := $(call macro_libs,SS)
hist_engine_MACRO_LIBS_TT := $(call macro_libs,TT)
hist_engine_MACRO_LIBS_FF := $(call macro_libs,FF)
hist_engine_MACRO_LIBS := $(hist_engine_MACRO_LIBS_SS)

# SYNTHESIS
# COST_LANES stays at its default. The partition's RTL and its SRAM model are
# read only to declare the black box, whose body must still elaborate, and the
# sensor model needs the bench's stimulus package for the same reason.
hist_engine_SYNTH_TOP := hist_engine
hist_engine_SYNTH_FILES ?= $(filter-out $(hist_engine_MACRO_MODELS),$(shell jq -r '.files[]' design.json))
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

# Reset synchronisers, each pair under its reset pin: the port, then the flops.
hist_engine_FLOORPLAN_RESET_SYNCHRONISERS := {core_rst_n u_core_reset_sync.stage_q_reg core_reset_n_reg} \
  {sensor_rst_n u_sensor_reset_sync.stage_q_reg sensor_reset_n_reg}

# Pins. The register port lies over the register file at the west end of the
# north edge. Stream data pins follow the partitions' own.
hist_engine_FLOORPLAN_REGISTER_PINS_WEST_UM := 6
hist_engine_FLOORPLAN_REGISTER_PINS_EAST_UM := 60
hist_engine_FLOORPLAN_PIN_LAYER_HORIZONTAL := M4
hist_engine_FLOORPLAN_PIN_LAYER_VERTICAL := M5

# POWER GRID
# M5 pairs every 5.4 um over the rows; M7 and M8 pairs every 5.4 um carry the
# partitions' current to their M6 pins; M9 pairs every 21.6 um are the block's
# supply pins.
hist_engine_PDN_SCRIPT := flow/hist_engine/pdn.tcl
hist_engine_PDN_M5_PITCH_UM := 5.4
hist_engine_PDN_M5_OFFSET_UM := 2.7
hist_engine_PDN_M7_PITCH_UM := 5.4
hist_engine_PDN_M8_PITCH_UM := 5.4
hist_engine_PDN_M9_PITCH_UM := 21.6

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

# PORT BUFFERS
# One at every port but the clocks, the specification's driver.
hist_engine_CTS_PORT_BUFFER := BUFx4_ASAP7_75t_R

# CLOCK TREE
# RVT buffers, as in the partitions, in clusters of up to 12 registers within
# 16 um. The tree is built to the plan's 54 ps, a tenth under the kit's 60 ps
# at TT, at every corner: in run 07, clusters of 16 within 20 um gave the
# core registers' leaves up to 53.5 ps at SS; three quarters of the load on
# each leaf keep them clear of the bar. The bank SRAMs take the clock of a leaf
# within 20 um of their clock pins, the one nearest to 40 ps before the
# registers' mean, through a buffer of their own, and so does any clock gate
# that the tree builder leaves on a branch or on the partitions' macro tree.
hist_engine_CTS_CLOCK_PORT := core_clk
hist_engine_CTS_CLOCK_PORTS := core_clk sensor_clk
hist_engine_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
hist_engine_CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
hist_engine_CTS_CLUSTER_SIZE := 12
hist_engine_CTS_CLUSTER_DIAMETER_UM := 16
hist_engine_CTS_BANK_MASTER := fakeram7_64x28
hist_engine_CTS_BANK_PIN := clk
hist_engine_CTS_EARLY_PS := 40
hist_engine_CTS_EARLY_REACH_UM := 20
hist_engine_CTS_BANK_TAP_BUFFER := BUFx12_ASAP7_75t_R
hist_engine_CTS_GATE_TAP_BUFFER := BUFx4_ASAP7_75t_R
hist_engine_CTS_LEAF_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
hist_engine_CTS_LEAF_SLEW_PS := 39
# Each partition's clock pin gets a buffer of its own on the nearest row, the
# stronger one where that row lies more than 10 um from the pin, across the
# next partition, so that the four pins see the same edge.
hist_engine_CTS_PARTITION_FAR_UM := 10
hist_engine_CTS_PARTITION_FAR_BUFFER := BUFx16f_ASAP7_75t_R
hist_engine_CTS_PARTITION_NEAR_BUFFER := BUFx4f_ASAP7_75t_R

# REPAIR
# At SS and FF together. The hold margin covers what extraction and the ECO's
# reroute take back: with 5 ps, one bank SRAM address missed hold at FF by
# 1.4 ps at sign-off. The setup margin covers the global route stage's own
# route, which read the stall path from hist_ready 15 ps worse than the
# tree stage's route did, with a margin of 10 ps.
hist_engine_REPAIR_CORNERS := SS FF
hist_engine_REPAIR_SETUP_MARGIN_PS := 25
hist_engine_REPAIR_HOLD_MARGIN_PS := 15
hist_engine_REPAIR_MAX_WIRE_UM := 200
hist_engine_REPAIR_MAX_SLEW_PS := 100

# ROUTING
# Signals and the clock tree reach M7, the only layer free over the
# partitions. M1 serves only the cells' pins.
hist_engine_ROUTE_SIGNAL_LAYERS := M2-M7
hist_engine_ROUTE_CLOCK_LAYERS := M4-M7
hist_engine_ROUTE_LAYER_ADJUSTMENT := 0.25
hist_engine_ROUTE_CROSSING_LAYER := M7
hist_engine_ROUTE_THREADS := 6

# FILL
# Fill of every threshold voltage, so that each gap takes the implant of the
# cells beside it.
hist_engine_FILL_CELLS := $(foreach vt,$(KIT_VTS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

# ECO
# Parasitics extracted with the kit's rules, which have one corner. Hold
# misses left on the extracted layout get a buffer beside their endpoint.
hist_engine_ECO_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
hist_engine_ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
# A net that a partition drives, whose driver the top cannot size, and whose
# extracted slew reads over the kit's 320 ps at SS, gets a buffer on the row
# nearest the partition's pin (merge_data[68] read 341 ps in run 10). The
# ECO leaves every other net that a partition drives as it is routed, and
# adds no hold buffer on one whose endpoint meets hold: the incremental
# router took such nets round the partitions in run 11, from 46 to 93 ps of
# slew to 360 to 403 ps.
hist_engine_ECO_MAX_SLEW_PS := 320
hist_engine_ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_R
hist_engine_ECO_KEEP_MACRO_NETS := 1

# GDS
# The kit's layer map and cell layouts, and the partition's own GDS. The bank
# SRAM has no layout in the kit and the sensor none of its own, so their
# cells stay empty, as does the lane SRAM inside the partition.
hist_engine_GDS_LAYER_TECH := $(KIT_DIR)/KLayout/asap7.lyt
hist_engine_GDS_FILES := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
  $(BUILD_DIR)/hist_partition/6_final.gds
hist_engine_GDS_ALLOW_EMPTY := fakeram7_.*|fakeregfile_.*|pm_sensor

$(eval $(call flow_level,hist_engine))

# BACK END
$(foreach stage,CTS REPAIR ROUTE FILL ECO GDS,$(call write_settings,$(BUILD_DIR)/hist_engine/settings/$(stage),$(call stage_text,hist_engine,$(stage))))
hist_engine.repair = $(hist_engine.run) CORNERS='$(strip $(hist_engine_REPAIR_CORNERS))'
hist_engine.openroad = $(OPENROAD) -exit -no_init -threads $(THREADS)

$(BUILD_DIR)/hist_engine/6_1_cts.odb: flow/hist_engine/cts.tcl flow/hist_engine/top_common.tcl flow/load.tcl flow/report.tcl \
    $(BUILD_DIR)/hist_engine/5_3_detail_place.odb $(call sdc_files,hist_engine) \
    $(BUILD_DIR)/hist_engine/settings/CTS $(BUILD_DIR)/hist_engine/settings/REPAIR $(BUILD_DIR)/hist_engine/settings/TIMING \
    $(BUILD_DIR)/hist_engine/settings/ROUTE
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_1_cts.log,$(hist_engine.repair) $(hist_engine.openroad) flow/hist_engine/cts.tcl)

$(BUILD_DIR)/hist_engine/6_2_global_route.odb: flow/hist_engine/global_route.tcl flow/load.tcl flow/report.tcl \
    $(BUILD_DIR)/hist_engine/6_1_cts.odb $(call sdc_files,hist_engine) $(BUILD_DIR)/hist_engine/settings/ROUTE
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_2_global_route.log,$(hist_engine.repair) $(hist_engine.openroad) flow/hist_engine/global_route.tcl)

$(BUILD_DIR)/hist_engine/6_3_detail_route.odb: flow/detail_route.tcl flow/load.tcl \
    $(BUILD_DIR)/hist_engine/6_2_global_route.odb $(BUILD_DIR)/hist_engine/settings/ROUTE
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_3_detail_route.log,$(hist_engine.run) $(hist_engine.openroad) flow/detail_route.tcl)

$(BUILD_DIR)/hist_engine/6_4_fill.odb: flow/fill.tcl flow/load.tcl $(BUILD_DIR)/hist_engine/6_3_detail_route.odb $(BUILD_DIR)/hist_engine/settings/FILL
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_4_fill.log,$(hist_engine.run) $(hist_engine.openroad) flow/fill.tcl)

# Extraction runs in a session of its own, since it rewrites the wires in
# memory.
$(BUILD_DIR)/hist_engine/%.spef: flow/extract.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/hist_engine/%.odb $(call sdc_files,hist_engine) \
    $(BUILD_DIR)/hist_engine/settings/ECO
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/$*_extract.log,$(hist_engine.repair) EXTRACT_NAME=$* $(hist_engine.openroad) flow/extract.tcl)

$(BUILD_DIR)/hist_engine/6_final.odb $(BUILD_DIR)/hist_engine/6_final.def $(BUILD_DIR)/hist_engine/6_final.v &: \
    flow/eco.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/hist_engine/6_4_fill.odb $(BUILD_DIR)/hist_engine/6_4_fill.spef \
    $(call sdc_files,hist_engine) $(BUILD_DIR)/hist_engine/settings/ECO $(BUILD_DIR)/hist_engine/settings/REPAIR \
    $(BUILD_DIR)/hist_engine/settings/ROUTE $(BUILD_DIR)/hist_engine/settings/FILL
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_5_eco.log,$(hist_engine.repair) $(hist_engine.openroad) flow/eco.tcl)

$(BUILD_DIR)/hist_engine/6_final.gds: flow/gds.py $(BUILD_DIR)/hist_engine/6_final.def $(BUILD_DIR)/hist_partition/6_final.gds \
    $(BUILD_DIR)/hist_engine/settings/GDS
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/6_6_gds.log,$(hist_engine.run) $(KLAYOUT) -zz -r flow/gds.py)

.PHONY: hist_engine-cts hist_engine-global-route hist_engine-route hist_engine-fill hist_engine-eco hist_engine-gds
hist_engine-cts: $(BUILD_DIR)/hist_engine/6_1_cts.odb
hist_engine-global-route: $(BUILD_DIR)/hist_engine/6_2_global_route.odb
hist_engine-route: $(BUILD_DIR)/hist_engine/6_3_detail_route.odb
hist_engine-fill: $(BUILD_DIR)/hist_engine/6_4_fill.odb
hist_engine-eco: $(BUILD_DIR)/hist_engine/6_final.odb $(BUILD_DIR)/hist_engine/6_final.spef
hist_engine-gds: $(BUILD_DIR)/hist_engine/6_final.gds

# PARTITION VIEWS
# Interim views, written from the partition's placed database: the abstract
# once and the timing model in one session per corner.
hist_engine_INTERIM_VIEWS := $(BUILD_DIR)/hist_engine/views
$(hist_engine_INTERIM_VIEWS)/hist_partition.lef: flow/hist_engine/partition_abstract.tcl flow/load.tcl $(hist_engine_VIEWS_SOURCE)
	@mkdir -p $(dir $@)
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/views_abstract.log,$(hist_partition.run) VIEWS_DIR=$(hist_engine_INTERIM_VIEWS) VIEWS_SOURCE=$(hist_engine_VIEWS_SOURCE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hist_engine/partition_abstract.tcl)

$(hist_engine_INTERIM_VIEWS)/hist_partition_%.lib: flow/hist_engine/partition_timing_model.tcl flow/load.tcl $(hist_engine_VIEWS_SOURCE) $(call sdc_files,hist_partition) \
    $(BUILD_DIR)/hist_partition/settings/VIEWS
	@mkdir -p $(dir $@)
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/views_timing_$*.log,$(hist_partition.run) CORNERS=$(patsubst %:$*,%,$(filter %:$*,$(hist_engine_CORNER_ROLES))) VIEWS_DIR=$(hist_engine_INTERIM_VIEWS) VIEWS_ROLE=$* VIEWS_SOURCE=$(hist_engine_VIEWS_SOURCE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hist_engine/partition_timing_model.tcl)

$(BUILD_DIR)/hist_engine/1_synth.v $(BUILD_DIR)/hist_engine/2_scan.odb: $(hist_engine_MACRO_LEFS) $(hist_engine_MACRO_LIBS_SS) $(hist_engine_MACRO_LIBS_FF)

# HAND-OFF VIEWS
# The block's abstract, and its late and early timing models written one
# corner a session from the functional constraints without port drivers or
# derates.
hist_engine_VIEWS_SDC := constraints/hist_engine.func.sdc
$(call write_settings,$(BUILD_DIR)/hist_engine/settings/VIEWS,$(call stage_text,hist_engine,VIEWS))

$(BUILD_DIR)/hist_engine/hist_engine.lef: flow/abstract.tcl flow/load.tcl $(BUILD_DIR)/hist_engine/6_final.odb \
    $(BUILD_DIR)/hist_engine/settings/VIEWS
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/7_abstract.log,$(hist_engine.run) $(hist_engine.openroad) flow/abstract.tcl)

# The timing models come from flat timing of both levels, one session a
# corner, which writes the late model and the early one beside it
# (flow/hist_engine/block_timing_model.tcl). block_models FOLDER makes
# the rules for the top's 6_final.v and 6_final.spef in FOLDER and puts the
# models there, so that another database of the top gets the same files.
define block_model_rules
$(1)/hist_engine_$(2).lib $(1)/hist_engine_$(2)_early.lib &: flow/hist_engine/block_timing_model.tcl \
    $(1)/6_final.v $(1)/6_final.spef $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/6_final.spef \
    $(call sdc_files,hist_engine) $(BUILD_DIR)/hist_engine/settings/VIEWS
	$$(call run_tool,$(1)/logs/7_timing_$(2).log,env BLOCK_LIBS='$$(call flat_libs,$(VIEW_CORNER_$(2)))' \
	  BLOCK_TOP_NETLIST=$(1)/6_final.v BLOCK_TOP_SPEF=$(1)/6_final.spef \
	  BLOCK_PARTITION_NETLIST=$(BUILD_DIR)/hist_partition/6_final.v BLOCK_PARTITION_SPEF=$(BUILD_DIR)/hist_partition/6_final.spef \
	  BLOCK_SDC=$(hist_engine_VIEWS_SDC) BLOCK_VIEW=$(2) \
	  BLOCK_LIB=$(1)/hist_engine_$(2).lib BLOCK_EARLY_LIB=$(1)/hist_engine_$(2)_early.lib \
	  $$(STA) -no_init -no_splash -threads $$(THREADS) -exit flow/hist_engine/block_timing_model.tcl)
endef
block_models = $(foreach view,$(VIEWS),$(eval $(call block_model_rules,$(1),$(view))))
block_model_files = $(foreach view,$(VIEWS),$(1)/hist_engine_$(view).lib $(1)/hist_engine_$(view)_early.lib)
$(call block_models,$(BUILD_DIR)/hist_engine)

.PHONY: hist_engine-handoff
hist_engine-handoff: $(BUILD_DIR)/hist_engine/6_final.gds $(BUILD_DIR)/hist_engine/6_final.v $(BUILD_DIR)/hist_engine/6_final.spef \
    $(BUILD_DIR)/hist_engine/hist_engine.lef $(call block_model_files,$(BUILD_DIR)/hist_engine)

.PHONY: hist_engine-views hist_engine-floorplan-check hist_engine-image
hist_engine-views: $(hist_engine_MACRO_LEFS) $(hist_engine_MACRO_LIBS_SS) $(hist_engine_MACRO_LIBS_TT) $(hist_engine_MACRO_LIBS_FF)

# REPORTS
hist_engine-floorplan-check: $(BUILD_DIR)/hist_engine/5_3_detail_place.odb checks/floorplan_check.py
	$(hist_engine.run) CHECK_DB=$(BUILD_DIR)/hist_engine/5_3_detail_place.odb CHECK_PARTITION_DB=$(hist_engine_VIEWS_SOURCE) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/floorplan_check.py

# TARGET CHECKS
# Each prints PASS or FAIL lines and exits non-zero on a miss. The drop check
# reads the sign-off run's node voltages, so it follows that run.
STA ?= sta
hist_engine_FLAT_DIR := $(BUILD_DIR)/hist_engine/flat_timing
# The clock tree is built a tenth under the kit's 60 ps clock-pin slew at TT,
# and the flat timing holds every corner and mode to that figure.
hist_engine_CLOCK_SLEW_BAR_PS := 54
hist_engine_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hist_engine
FLAT_SDC_NAME ?= hist_engine
flat_libs = $(KIT_LIBS_$(1)) $(hist_partition_MACRO_LIBS) $(KIT_LIB_DIR)/fakeram7_64x28.lib views/pm_sensor_$(call corner_role,$(1)).lib

.PHONY: hist_engine-final-floorplan-check hist_engine-flat-timing hist_engine-vt-check hist_engine-ir-check hist_engine-checks
hist_engine-final-floorplan-check: $(BUILD_DIR)/hist_engine/6_final.odb checks/floorplan_check.py
	$(hist_engine.run) CHECK_DB=$(BUILD_DIR)/hist_engine/6_final.odb CHECK_PARTITION_DB=$(BUILD_DIR)/hist_partition/6_final.odb CHECK_ROUTED=1 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/floorplan_check.py

hist_engine-flat-timing: checks/flat_timing.tcl $(BUILD_DIR)/hist_engine/6_final.v $(BUILD_DIR)/hist_engine/6_final.spef \
    $(BUILD_DIR)/hist_partition/6_final.v $(BUILD_DIR)/hist_partition/6_final.spef $(call sdc_files,hist_engine)
	env FLAT_OUT=$(hist_engine_FLAT_DIR) FLAT_CLOCK_SLEW_PS=$(hist_engine_CLOCK_SLEW_BAR_PS) FLAT_SDC_NAME=$(FLAT_SDC_NAME) \
	  FLAT_LIBS_SS='$(call flat_libs,SS)' FLAT_LIBS_TT='$(call flat_libs,TT)' FLAT_LIBS_FF='$(call flat_libs,FF)' \
	  FLAT_TOP_NETLIST=$(BUILD_DIR)/hist_engine/6_final.v FLAT_TOP_SPEF=$(BUILD_DIR)/hist_engine/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD_DIR)/hist_partition/6_final.v FLAT_PARTITION_SPEF=$(BUILD_DIR)/hist_partition/6_final.spef \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl

hist_engine-vt-check: checks/vt_share.py $(BUILD_DIR)/hist_engine/6_final.odb $(BUILD_DIR)/hist_partition/6_final.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/vt_share.py \
	  hist_engine=$(BUILD_DIR)/hist_engine/6_final.odb hist_partition=$(BUILD_DIR)/hist_partition/6_final.odb

hist_engine-ir-check: checks/sensor_ir.py $(BUILD_DIR)/hist_engine/6_final.odb
	env CHECK_DB=$(BUILD_DIR)/hist_engine/6_final.odb CHECK_IR_DIR=$(hist_engine_SIGNOFF_DIR)/ir \
	  CHECK_TYPICAL_LIB=$(firstword $(KIT_LIBS_TT)) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -python checks/sensor_ir.py

hist_engine-checks: hist_engine-final-floorplan-check hist_engine-flat-timing hist_engine-vt-check hist_engine-ir-check

# LAYOUT PICTURE
# Drawn from the block's final GDS: the partitions' and the top's cells, and
# the outlines of the lane SRAMs, bank SRAMs and sensor, which are empty
# cells in the GDS, from their abstracts. doc/layout.png is this file.
$(BUILD_DIR)/hist_engine/reports/layout.png: flow/hist_engine/layout_gds_image.py $(BUILD_DIR)/hist_engine/6_final.gds
	@mkdir -p $(dir $@)
	$(call run_tool,$(BUILD_DIR)/hist_engine/logs/layout_image.log,env IMAGE_GDS=$(BUILD_DIR)/hist_engine/6_final.gds \
	  IMAGE_LEFS='$(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef views/pm_sensor.lef' \
	  IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/hist_engine/layout_gds_image.py)
hist_engine-image: $(BUILD_DIR)/hist_engine/reports/layout.png
