# SPEED GRADE 1200
# Release 1.1's function with the core clock at 833 ps. Both levels build in a
# folder of their own, from a copy of the sources with the SYMBOLS patch and
# the grade's patch applied, and keep their level names, so every stage, rule
# and check of the 1 GHz grade serves them. Settings that differ are set here
# with override, which later plain assignments leave alone.
BUILD_DIR ?= build/grade_1200
GRADE_SRC := $(BUILD_DIR)/src
GRADE_PATCHES := eco/symbols.patch eco/reading.patch grade/1200.patch
GRADE_COPIED := design.json designs/hist_partition.json $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)
GRADE_PERIOD_NS := 0.833

# PATCHED SOURCES
# Only files whose content changed replace those in the copy, so a change to a
# bench leaves the synthesis alone.
$(BUILD_DIR)/src.stamp: $(GRADE_PATCHES) $(GRADE_COPIED)
	@rm -rf $(BUILD_DIR)/src.new && mkdir -p $(BUILD_DIR)/src.new $(GRADE_SRC)
	cp -p --parents $(GRADE_COPIED) $(BUILD_DIR)/src.new/
	for patch in $(GRADE_PATCHES); do patch -s -d $(BUILD_DIR)/src.new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -r --checksum --delete $(BUILD_DIR)/src.new/ $(GRADE_SRC)/
	@rm -rf $(BUILD_DIR)/src.new
	@touch $@

# The design files that sign-off reads name files under the copy, the grade's
# period and its constraints.
grade_design = jq --arg src $(GRADE_SRC)/ --argjson period $(GRADE_PERIOD_NS) --arg level $(2) \
  '.files |= map($$src + .) | .bench.files |= map($$src + .) | .model = $$src + .model \
   | (.clocks[] | select(.port == "core_clk")) |= (.period_ns = $$period | .target_ns = $$period) \
   | .flow.sdc = ["constraints/\($$level)_1200.func.sdc", "constraints/\($$level)_1200.shift.sdc"]' $(1)

$(BUILD_DIR)/design.json: $(BUILD_DIR)/src.stamp
	$(call grade_design,$(GRADE_SRC)/design.json,hist_engine) > $@

$(BUILD_DIR)/hist_partition.json: $(BUILD_DIR)/src.stamp
	$(call grade_design,$(GRADE_SRC)/designs/hist_partition.json,hist_partition) > $@

.PHONY: grade-src
grade-src: $(BUILD_DIR)/design.json $(BUILD_DIR)/hist_partition.json

# SYNTHESIS
# The patch adds one RTL file to both levels' lists.
GRADE_ADDED_RTL := rtl/hist_late_select.sv
override hist_partition_SYNTH_FILES := $(addprefix $(GRADE_SRC)/,$(filter-out views/%,$(shell jq -r '.files[]' designs/hist_partition.json)) $(GRADE_ADDED_RTL))
override hist_engine_SYNTH_FILES := $(addprefix $(GRADE_SRC)/,$(filter-out views/% tb/%,$(shell jq -r '.files[]' design.json)) $(GRADE_ADDED_RTL))
$(sort $(hist_partition_SYNTH_FILES) $(hist_engine_SYNTH_FILES)): | $(BUILD_DIR)/src.stamp ;

override hist_partition_SYNTH_CLOCK_PS := 833
override hist_engine_SYNTH_CLOCK_PS := 833

# SCAN
# The reset synchroniser's port copies have an asynchronous clear, as its
# other stages have, and stay out of the chains with them.
override hist_engine_SCAN_EXCLUDE := u_core_reset_sync.* u_sensor_reset_sync.* core_reset_n_reg core_port_reset_n* \
  sensor_reset_n_reg macro_enable_reg macro_trim*

# TIMING
override hist_partition_TIMING_SDCS := constraints/hist_partition_1200.func.sdc constraints/hist_partition_1200.shift.sdc
override hist_partition_VIEWS_SDC := constraints/hist_partition_1200.func.sdc
override hist_engine_TIMING_SDCS := constraints/hist_engine_1200.func.sdc constraints/hist_engine_1200.shift.sdc
override hist_engine_VIEWS_SDC := constraints/hist_engine_1200.func.sdc

# FLOORPLAN
# The partition keeps the 1 GHz grade's tiles, so both outlines stay as they
# are: 214.704 x 29.16 um and 217.782 x 154.44 um.
override hist_partition_FLOORPLAN_TILE_UM := 26.298

# POWER GRID
# The partitions' current reaches their M6 pins through the top's M7 and M8
# pairs. Pairs every 2.7 um halve the runs along the pins, and M7 straps of
# 0.416 um give VSS its margin at the partitions' full power. Corridors keep
# 0.288 um straps, and none right over the register port's and the merge
# pins' columns, for the wires that cross the partitions there (plan,
# Release 1.2, Power grids). Each corridor is west edge, east edge, width.
override hist_engine_PDN_M7_PITCH_UM := 2.7
override hist_engine_PDN_M7_WIDTH_UM := 0.416
override hist_engine_PDN_M7_CORRIDOR_UM := 40 53 0.288 53 62.5 0 62.5 85 0.288 115 121.5 0.288 121.5 132 0 132 140 0.288
override hist_engine_PDN_M8_PITCH_UM := 2.7
override hist_engine_PDN_M8_WIDTH_UM := 0.85

# PLACEMENT
# Setup is repaired against ideal clocks before the tree, so that placement is
# judged against the period. The register port's registers, its pin gates and
# their four reset copies stand in the band's top rows below its pins (pins at
# x 54 to 62 um on the north edge, box x 40 to 76 um), the nearest rows to the
# pins that the band has: 64 um of wire over P0 and P1 in place of the 90 to
# 115 um that placement chose in top run 20, where the register port missed
# by 97 ps. The north margin beside the pins (7 rows) cannot take them: with
# the input registers there, their outputs drove the long wires to the write
# decode (top run 21, -1,293 ps before repair); with the read side alone, its
# local nets, next to 75 pins within 8 um, were routed through the band and
# back (top run 22, reg_rdata[29] behind 21 repeaters, -319 ps after the tree).
override hist_partition_PLACE_REPAIR_SETUP_MARGIN_PS := 10
override hist_engine_PLACE_REPAIR_SETUP_MARGIN_PS := 10
override hist_engine_PLACE_REGIONS := register_port {40.0 84.0 76.0 90.72} \
  {u_register_file.write_q_reg u_register_file.address_q* u_register_file.write_data_q* u_register_file.request_q_reg \
   u_register_file.ack_q_reg u_register_file.read_data_q* u_core_reset_sync.gen_port_copy.gen_copy?0?.port_q_reg \
   u_core_reset_sync.gen_port_copy.gen_copy?1?.port_q_reg u_core_reset_sync.gen_port_copy.gen_copy?2?.port_q_reg \
   u_core_reset_sync.gen_port_copy.gen_copy?3?.port_q_reg port:reg_rdata* port:reg_ack}

# The partition's repairs leave at most 64 loads on a net: a placement buffer
# (BUFx24) drove 123 loads of a lane's forward select, which the global route
# estimate kept within four fifths of the slew limit and the extracted layout
# read at 355 ps at FF (partition run 11, limit 320).
override hist_partition_PLACE_MAX_FANOUT := 64

# REPAIR
# In the partition, slew is repaired to four fifths of the kit's limit: a
# placement buffer driving 124 loads of a lane's forward select reached
# 331 ps at FF once routed, against 320 ps. The hold margin covers what
# extraction took back at FF (from -7.0 ps at global route to -13.7 ps).
override hist_partition_REPAIR_SLEW_MARGIN_PCT := 20
override hist_partition_REPAIR_HOLD_MARGIN_PS := 10

# ECO
# An endpoint over 30 um from its net's driver that meets hold gets no hold
# buffer: beside the register after the register port's input wires a BUFx2
# took 169 ps at SS (top run 20), and beside the driver the rerouted wire
# went round the partitions (top runs 23 and 27). An endpoint that meets hold
# with less than 40 ps of setup slack gets none either (top run 29).
override hist_engine_ECO_HOLD_LONG_WIRE_UM := 30
override hist_engine_ECO_HOLD_SETUP_GUARD_PS := 40

# ROUTING
# The partition's merge pins lie on the south edge under lane 4's SRAM
# (x 122.6 to 130.9 um), so its merge wires reach them over the SRAM on M4 and
# M6. With the final budgets the first global route there overflowed by 111
# (M4 26, M6 85, every one within that column) with a quarter of each layer
# held back for detailed routing; with 15% held back on M4 and M6 it
# overflowed by none (the same tree stage's database).
override hist_partition_ROUTE_LAYER_ADJUSTMENTS := M4 0.15 M6 0.15

# CLOCK TREE
# Each SRAM's clock buffer stands under an M5 supply pair.
override hist_partition_CTS_EARLY_BUFFER_ON_STRAP := 1
# At the top, a leaf takes at most 24 stray registers, and strays without room
# get leaves of their own: the register port's registers in the band's top
# rows stand 16 to 22 um from the tree's leaf buffers, and the clean top
# (top run 24) hung 106 of them on one leaf (239 ps of edge at SS).
override hist_engine_CTS_STRAY_LEAF_MAX := 24
override hist_engine_CTS_STRAY_BUFFER := BUFx8_ASAP7_75t_R
# A stray moves at most one cluster diameter to a leaf (top run 29: moves of
# up to 24 um left a leaf at 62.4 ps of edge at TT).
override hist_engine_CTS_STRAY_REACH_UM := 16

# OWN CHECKS
# The grade's ceiling on utilisation in the partition and the band east of
# the sensor (plan, Release 1.2, Floorplan).
FLAT_SDC_NAME := hist_engine_1200
override hist_engine_CHECK_UTILISATION_CEILING_PCT := 64.8

# HAND-OFF
# The grade's views, from its own top, go into grade_1200/ of the hand-off
# folder, and the view check times them at 833 ps.
HANDOFF_TOP_DIR := $(BUILD_DIR)/hist_engine
HANDOFF_RELEASE := 1.2
HANDOFF_CORE_PERIOD_PS := 833
HANDOFF_SETUP_FALSE_INPUTS := scan_in*
