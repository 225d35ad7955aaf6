# MACROS
# The lane SRAM has a typical view only, which serves every corner with the
# derate that the constraints put on it.
hist_partition_MACRO_NAMES := fakeregfile_64x64
hist_partition_MACRO_MODELS := views/fakeregfile_64x64.sv
hist_partition_MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_64x64.lef
hist_partition_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib

# SYNTHESIS
hist_partition_SYNTH_TOP := hist_partition
hist_partition_SYNTH_FILES ?= $(filter-out $(hist_partition_MACRO_MODELS),$(shell jq -r '.files[]' designs/hist_partition.json 2>/dev/null))

# RVT and LVT only. Synthesis maps for delay and would take SLVT wherever it
# helps, while the specification allows 32% of the cells, so SLVT is left to
# timing repair, which swaps cells on failing paths only. Flops, ties and the
# feedthrough buffer come from the first threshold voltage named.
hist_partition_SYNTH_VTS := RVT LVT
hist_partition_SYNTH_LIBS = $(call kit_libs,SS,$(hist_partition_SYNTH_VTS))
hist_partition_SYNTH_FLOP_LIB = $(firstword $(filter %SEQ_$(firstword $(hist_partition_SYNTH_VTS))_SS_nldm_220123.lib,$(hist_partition_SYNTH_LIBS)))
hist_partition_SYNTH_TIEHI := TIEHIx1_ASAP7_75t_R H
hist_partition_SYNTH_TIELO := TIELOx1_ASAP7_75t_R L
hist_partition_SYNTH_BUFFER := BUFx2_ASAP7_75t_R A Y

# ABC restructures for delay (SOP balancing and choice-based resynthesis)
# before it maps. Its default script keeps the lane's carry terms as a chain
# of OR3 gates: 990 ps from the SRAM clock to the forward register at SS
# without wires, against 740 ps with this script, for 7% more cell area.
hist_partition_SYNTH_ABC_SCRIPT := +strash;&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&put;buffer;upsize,{D};dnsize,{D}

# ABC's delay target is the core clock period at SS, in ps. Each input is taken
# as driven by the smallest legal buffer, and each gate output as loaded by
# about four inputs and a short wire.
hist_partition_SYNTH_CLOCK_PS := 1000
hist_partition_SYNTH_DRIVER_CELL := BUFx2_ASAP7_75t_R
hist_partition_SYNTH_LOAD_FF := 4.0

# SCAN
# Two chains on core_clk, balanced, each stitched along its own half of the
# partition after global placement, and a buffer beside each chain's last
# flop drives its scan_out. Every flop of the partition is scanned.
hist_partition_SCAN_ENABLE := scan_en
hist_partition_SCAN_CHAINS := {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}
hist_partition_SCAN_EXCLUDE :=
hist_partition_SCAN_BUFFER := BUFx2_ASAP7_75t_R

# The chain order runs up and down columns 4.32 um wide, so that a step
# between neighbouring flops is a few microns.
hist_partition_SCAN_COLUMN_UM := 4.32

# FLOORPLAN
hist_partition_FLOORPLAN_SCRIPT := flow/floorplan.tcl

# The specification's utilisation sets the die from the cell and SRAM area of
# the scanned netlist. The die is 29.16 um high: 106 rows and a row's height
# south and north of them, so that the outermost rails keep their vias. The
# 28.0 um SRAM touches the north edge and leaves two rows south of it. The
# partition is as low as the SRAM allows, so that four of them and the top's
# band stack to the block's 3:2 outline (about 221 x 148 um).
hist_partition_FLOORPLAN_UTILIZATION := 54
hist_partition_FLOORPLAN_ROWS := 106
hist_partition_FLOORPLAN_CORE_MARGIN_UM := 0.27

# East of the last SRAM a strip holds the output FIFO and the lit_out_data pin
# escape on M4, which the SRAM obstructs.
hist_partition_FLOORPLAN_EAST_STRIP_UM := 4.32

# Keep-outs around each SRAM. The west side faces its 208 signal pins and
# leaves the router room to fan them out on M2 and M3. The east side leaves a
# channel for M2 and M3 wires that pass north and south beside the SRAM, which
# obstructs M1 to M3. The row under each SRAM stays free for the read data
# wires that run from its pins to the merge chain in the south rows.
hist_partition_FLOORPLAN_HALO_WEST_UM := 1.08
hist_partition_FLOORPLAN_HALO_EAST_UM := 0.54
hist_partition_FLOORPLAN_HALO_SOUTH_UM := 0.27

# Taps 25 um apart in each row, offset by half in alternate rows, and endcaps
# on every row segment keep each cell within about 13 um of a tap. The kit
# allows 30 um.
hist_partition_FLOORPLAN_TAP_DISTANCE_UM := 25

# Pins. The merge bus leaves 20 um east of the centre, where the top's adder
# sits. Bus pins stand three tracks apart so that the top reaches each one
# with a via stack.
hist_partition_FLOORPLAN_MERGE_OFFSET_UM := 20
hist_partition_FLOORPLAN_PIN_TRACKS := 3

# POWER GRID
hist_partition_PDN_SCRIPT := flow/pdn_partition.tcl

# M5 pairs every 5.4 um in the logic, so that no rail runs more than 2.7 um
# from a strap. M6 pairs every 4.86 um (18 rows), six across the partition's
# height, are the supply pins that the top's M7 straps meet. At 5.4 um only
# five fit in 29.16 um, the top rows lay 4.6 um from the last pair, and the
# static drop there read 0.998% against the partition's 1.0%.
hist_partition_PDN_M5_PITCH_UM := 5.4
hist_partition_PDN_M6_PITCH_UM := 4.86

# PLACEMENT
# Target density above the cells' share of the free rows (41%), so that each
# lane's logic packs against its SRAM. At 0.62, 0.50 and 0.45 global routing
# found no overflow, and the two lower densities needed 9% and 15% more wire.
hist_partition_PLACE_DENSITY := 0.62
hist_partition_PLACE_PORT_BUFFER := BUFx2_ASAP7_75t_R

# TIMING
# The first file is the functional mode, which drives placement and its report.
hist_partition_TIMING_SDCS := constraints/hist_partition.func.sdc constraints/hist_partition.shift.sdc
hist_partition_TIMING_CLOCK_LAYER := M5

# The placement report adds the worst path into these pins, the lane loop's
# end at each SRAM's write data.
hist_partition_TIMING_REPORT_PINS := */wdata_in*

$(eval $(call flow_level,hist_partition))

# REPAIR
# Timing repair after the tree, at global route and in the ECO sees setup at
# SS and hold at FF in one session. The lane SRAM's typical view stands in at
# both. A few ps of hold margin cover the difference between the flow's
# parasitics and extraction, and hold reads a little worse in flat timing.
hist_partition_REPAIR_CORNERS := SS FF
hist_partition_REPAIR_SETUP_MARGIN_PS := 10
hist_partition_REPAIR_HOLD_MARGIN_PS := 5

# CLOCK TREE
# An RVT tree, as are the flops. Clusters of up to 20 flops within 20 um, about
# one lane tile's logic across.
hist_partition_CTS_CLOCK_PORT := core_clk
hist_partition_CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
hist_partition_CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
hist_partition_CTS_CLUSTER_SIZE := 20
hist_partition_CTS_CLUSTER_DIAMETER_UM := 20

# The SRAM clock pins see the clock about 40 ps before the registers, which
# covers the macro's 50 ps input hold against the lane registers. The two
# pins load 50 fF, so each SRAM has a strong buffer of its own (about 60 ps
# at SS). A branch buffer in each half drives four of them and joins the tree
# within 60 um.
hist_partition_CTS_EARLY_PINS := rclk wclk
hist_partition_CTS_EARLY_PS := 40
hist_partition_CTS_EARLY_BUFFER := BUFx16f_ASAP7_75t_R
hist_partition_CTS_EARLY_BRANCH_BUFFER := BUFx12_ASAP7_75t_R
hist_partition_CTS_EARLY_REACH_UM := 60

# ROUTING
# Signals on M1 to M6, the specification's layers for a partition, and the
# clock tree on M4 to M6, around M5, whose resistance the tree was built for.
# The stock adjustment keeps a quarter of every layer's tracks in reserve.
hist_partition_ROUTE_SIGNAL_LAYERS := M1-M6
hist_partition_ROUTE_CLOCK_LAYERS := M4-M6
hist_partition_ROUTE_LAYER_ADJUSTMENT := 0.25
hist_partition_ROUTE_THREADS := 6

# FILL
# Fill of each threshold voltage, so that every gap matches the implant of
# the cells beside it.
hist_partition_FILL_CELLS := $(foreach vt,$(KIT_VTS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

# ECO
# Parasitics extracted with the kit's rules, which have one corner. Hold
# misses left on the extracted layout get a buffer beside their endpoint.
hist_partition_ECO_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
hist_partition_ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# GDS
# Streamed with the kit's layer map and cell layouts. The lane SRAM has no
# layout in the kit, so its cell stays empty, as in the kit's own flow.
hist_partition_GDS_LAYER_TECH := $(KIT_DIR)/KLayout/asap7.lyt
hist_partition_GDS_FILES := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
hist_partition_GDS_ALLOW_EMPTY := fakeregfile_.*

# VIEWS
# The functional constraints, read without their port drivers and derates:
# the top applies its own to the views.
hist_partition_VIEWS_SDC := constraints/hist_partition.func.sdc
# The edge at the clock pin, which the top's tree delivers through a buffer
# of its own at each of the four pins: at global route in a trial on top run
# 09's tree, 20.2 to 22.4 ps at SS, 14.8 to 16.0 ps at TT and 11.1 to 14.0 ps
# at FF. The model assumes the middle of each range, so that it errs by at
# most 1.5 ps of edge at any pin. A slower edge delays the partition's own
# tree: with an ideal edge the model read 18 ps less insertion at SS than
# with 48 ps.
hist_partition_VIEWS_CLOCK_PORT := core_clk
hist_partition_VIEWS_CLOCK_EDGE_PS := SS 21 TT 15 FF 13

$(eval $(call flow_level_back,hist_partition))
