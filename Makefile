SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
LEVEL ?= hist_partition

# A speed grade builds in a folder of its own with its own settings.
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
BUILD_DIR ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
export THREADS

.PHONY: all synth scan floorplan pdn global-place place ci-flow clean
all: place

# KIT
# Libraries are named by corner and threshold voltage, and every tool reads the
# kit in place. Macro views come from each level's settings.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RC_TCL := $(KIT_DIR)/setRC.tcl
KIT_SITE := asap7sc7p5t
KIT_TAP_CELL := TAPCELL_ASAP7_75t_R
KIT_VTS := RVT LVT SLVT
KIT_CORNERS := SS TT FF

vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
kit_lefs = $(foreach vt,$(1),$(KIT_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

KIT_LEFS := $(call kit_lefs,$(KIT_VTS))
KIT_LIBS_SS := $(call kit_libs,SS,$(KIT_VTS))
KIT_LIBS_TT := $(call kit_libs,TT,$(KIT_VTS))
KIT_LIBS_FF := $(call kit_libs,FF,$(KIT_VTS))

# Cells that no tool may choose. The weak xp and x1p sizes are barred as in the
# kit's own flow, because their pins are hard to reach at our density and a
# 1 GHz target at SS needs the stronger sizes anyway. DFFHQx4 and DFFLQx4 have
# no scan twin, scan flops are only placed by the scan swap, and clock gates
# only where the RTL instantiates them. The RTL infers no latch, so a latch in
# the netlist stops synthesis. The flop with an asynchronous clear stays for
# the reset synchronisers, the only registers that the RTL writes with one.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*

export KIT_DIR KIT_LIB_DIR KIT_TECH_LEF KIT_RC_TCL KIT_SITE KIT_TAP_CELL KIT_LEFS
export KIT_LIBS_SS KIT_LIBS_TT KIT_LIBS_FF KIT_DONT_USE

# LEVELS
# A level's settings are make variables named LEVEL_STAGE_NAME. Its tools see
# them as environment variables without the level prefix (STAGE_NAME). Every
# stage has a settings file that is rewritten only when the text of its own
# settings (and of the kit and macro settings) changes, so a changed value
# reruns that stage and those after it, and nothing before it.
level_vars = $(sort $(filter $(1)_$(2)%,$(.VARIABLES)))
level_env = $(foreach v,$(call level_vars,$(1),),$(patsubst $(1)_%,%,$(v))='$(strip $($(v)))')
stage_text = $(foreach v,$(sort $(filter KIT_%,$(.VARIABLES))) $(call level_vars,$(1),MACRO_) $(call level_vars,$(1),$(2)_),$(v)='$(strip $($(v)))')

define write_settings
$(shell mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); })
endef

# run_tool LOG, COMMAND: the tool's output goes to its log only, and a failure
# shows the end of that log.
define run_tool
@mkdir -p $(dir $(1))
@echo "[$(notdir $(basename $(1)))] $(1)"
@start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }; \
  echo "[$(notdir $(basename $(1)))] done in $$(( $$(date +%s) - start )) s"
endef

# flow_level NAME: the stages of one level, from RTL through detailed placement.
# A level's mode SDCs and the common SDC that they source, for prerequisites.
sdc_files = $($(1)_TIMING_SDCS) $(subst .func.,.common.,$(filter %.func.sdc,$($(1)_TIMING_SDCS)))

define flow_level

$$(foreach stage,SYNTH SCAN FLOORPLAN PDN PLACE TIMING,$$(call write_settings,$(BUILD_DIR)/$(1)/settings/$$(stage),$$(call stage_text,$(1),$$(stage))))
$(1).run = env LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) $$(call level_env,$(1))

$(BUILD_DIR)/$(1)/1_synth.v: flow/synth.tcl $$($(1)_SYNTH_FILES) $$($(1)_MACRO_MODELS) $(BUILD_DIR)/$(1)/settings/SYNTH
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/1_synth.log,$$($(1).run) $(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/$(1)/2_scan.odb: flow/scan_swap.tcl flow/load.tcl $(BUILD_DIR)/$(1)/1_synth.v $(BUILD_DIR)/$(1)/settings/SCAN
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/2_scan.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scan_swap.tcl)

$(BUILD_DIR)/$(1)/3_floorplan.odb: $$($(1)_FLOORPLAN_SCRIPT) flow/load.tcl $(BUILD_DIR)/$(1)/2_scan.odb $(BUILD_DIR)/$(1)/settings/FLOORPLAN
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/3_floorplan.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) $$($(1)_FLOORPLAN_SCRIPT))

$(BUILD_DIR)/$(1)/4_pdn.odb: $$($(1)_PDN_SCRIPT) flow/load.tcl $(BUILD_DIR)/$(1)/3_floorplan.odb $(BUILD_DIR)/$(1)/settings/PDN
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/4_pdn.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) $$($(1)_PDN_SCRIPT))

$(BUILD_DIR)/$(1)/5_1_global_place.odb: flow/place.tcl flow/load.tcl $(BUILD_DIR)/$(1)/4_pdn.odb $$(call sdc_files,$(1)) $(BUILD_DIR)/$(1)/settings/PLACE $(BUILD_DIR)/$(1)/settings/TIMING
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/5_1_global_place.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/place.tcl)

$(BUILD_DIR)/$(1)/5_2_scan_stitch.odb: flow/scan_stitch.tcl flow/load.tcl $(BUILD_DIR)/$(1)/5_1_global_place.odb $(BUILD_DIR)/$(1)/settings/SCAN
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/5_2_scan_stitch.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scan_stitch.tcl)

$(BUILD_DIR)/$(1)/5_3_detail_place.odb: flow/detail_place.tcl flow/load.tcl $(BUILD_DIR)/$(1)/5_2_scan_stitch.odb $$(call sdc_files,$(1)) $(BUILD_DIR)/$(1)/settings/PLACE $(BUILD_DIR)/$(1)/settings/TIMING
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/5_3_detail_place.log,$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/detail_place.tcl)

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-ci-flow $(1)-openroad $(1)-clean
$(1)-synth: $(BUILD_DIR)/$(1)/1_synth.v
$(1)-scan: $(BUILD_DIR)/$(1)/2_scan.odb
$(1)-floorplan: $(BUILD_DIR)/$(1)/3_floorplan.odb
$(1)-pdn: $(BUILD_DIR)/$(1)/4_pdn.odb
$(1)-global-place: $(BUILD_DIR)/$(1)/5_1_global_place.odb
$(1)-place: $(BUILD_DIR)/$(1)/5_3_detail_place.odb

# The CI's flow check: each mode's constraints, the macros, the placement and
# the supplies of the placed database. It runs on the legalised database,
# because the power grid check counts cells that are off their rows as
# unconnected, and the chains are stitched by then.
$(1)-ci-flow: $(BUILD_DIR)/$(1)/5_3_detail_place.odb flow/check_flow.tcl flow/load.tcl $$(call sdc_files,$(1))
	@for sdc in $$($(1)_TIMING_SDCS); do \
	  log=$(BUILD_DIR)/$(1)/logs/check_flow.$$$$(basename $$$$sdc .sdc).log; \
	  echo "[check_flow] $$$$sdc"; \
	  $$($(1).run) CHECK_DB=$(BUILD_DIR)/$(1)/5_3_detail_place.odb CHECK_SDC=$$$$sdc \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_flow.tcl > $$$$log 2>&1 \
	    || { grep -E '^(CHECK|\[ERROR)' $$$$log; tail -5 $$$$log; echo "FAILED: see $$$$log"; exit 1; }; \
	  grep '^CHECK' $$$$log; \
	done

# Any OpenROAD script in the level's environment, for reports and debugging.
$(1)-openroad:
	$$($(1).run) $(OPENROAD) -exit -no_init -threads $(THREADS) $$(SCRIPT)

$(1)-clean:
	rm -rf $(BUILD_DIR)/$(1)/[0-9]_* $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_*.lib $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
endef

# flow_level_back NAME: the stages of one level after placement, from the
# clock tree to the final database, its GDS and its hand-off views. Each stage
# reads the checkpoint of the one before, so a changed script or setting
# reruns that stage and those after it.
define flow_level_back

$$(foreach stage,REPAIR CTS ROUTE FILL ECO GDS VIEWS,$$(call write_settings,$(BUILD_DIR)/$(1)/settings/$$(stage),$$(call stage_text,$(1),$$(stage))))
$(1).repair = $$($(1).run) CORNERS='$$(strip $$($(1)_REPAIR_CORNERS))'
$(1).openroad = $(OPENROAD) -exit -no_init -threads $(THREADS)

$(BUILD_DIR)/$(1)/6_1_cts.odb: flow/cts.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/$(1)/5_3_detail_place.odb $$(call sdc_files,$(1)) \
    $(BUILD_DIR)/$(1)/settings/CTS $(BUILD_DIR)/$(1)/settings/REPAIR $(BUILD_DIR)/$(1)/settings/TIMING
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_1_cts.log,$$($(1).repair) $$($(1).openroad) flow/cts.tcl)

$(BUILD_DIR)/$(1)/6_2_global_route.odb: flow/global_route.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/$(1)/6_1_cts.odb $$(call sdc_files,$(1)) \
    $(BUILD_DIR)/$(1)/settings/ROUTE $(BUILD_DIR)/$(1)/settings/REPAIR
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_2_global_route.log,$$($(1).repair) $$($(1).openroad) flow/global_route.tcl)

$(BUILD_DIR)/$(1)/6_3_detail_route.odb: flow/detail_route.tcl flow/load.tcl $(BUILD_DIR)/$(1)/6_2_global_route.odb $(BUILD_DIR)/$(1)/settings/ROUTE
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_3_detail_route.log,$$($(1).run) $$($(1).openroad) flow/detail_route.tcl)

$(BUILD_DIR)/$(1)/6_4_fill.odb: flow/fill.tcl flow/load.tcl $(BUILD_DIR)/$(1)/6_3_detail_route.odb $(BUILD_DIR)/$(1)/settings/FILL
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_4_fill.log,$$($(1).run) $$($(1).openroad) flow/fill.tcl)

# Extraction runs in a session of its own, since it rewrites the wires in
# memory and a router after it would see them broken.
$(BUILD_DIR)/$(1)/%.spef: flow/extract.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/$(1)/%.odb $$(call sdc_files,$(1)) $(BUILD_DIR)/$(1)/settings/ECO
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/$$*_extract.log,$$($(1).repair) EXTRACT_NAME=$$* $$($(1).openroad) flow/extract.tcl)

$(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.def &: \
    flow/eco.tcl flow/load.tcl flow/report.tcl $(BUILD_DIR)/$(1)/6_4_fill.odb $(BUILD_DIR)/$(1)/6_4_fill.spef $$(call sdc_files,$(1)) \
    $(BUILD_DIR)/$(1)/settings/ECO $(BUILD_DIR)/$(1)/settings/REPAIR $(BUILD_DIR)/$(1)/settings/ROUTE $(BUILD_DIR)/$(1)/settings/FILL
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_5_eco.log,$$($(1).repair) $$($(1).openroad) flow/eco.tcl)

$(BUILD_DIR)/$(1)/6_final.gds: flow/gds.py $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/settings/GDS
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/6_6_gds.log,$$($(1).run) $(KLAYOUT) -zz -r flow/gds.py)

$(BUILD_DIR)/$(1)/$(1).lef: flow/abstract.tcl flow/load.tcl $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/settings/VIEWS
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/7_abstract.log,$$($(1).run) $$($(1).openroad) flow/abstract.tcl)

$(BUILD_DIR)/$(1)/$(1)_%.lib: flow/timing_model.tcl flow/load.tcl $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef \
    $$(call sdc_files,$(1)) $(BUILD_DIR)/$(1)/settings/VIEWS
	$$(call run_tool,$(BUILD_DIR)/$(1)/logs/7_timing_$$*.log,$$($(1).run) CORNERS=$$(VIEW_CORNER_$$*) VIEW=$$* $$($(1).openroad) flow/timing_model.tcl)

.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-fill $(1)-eco $(1)-gds $(1)-views $(1)-final
$(1)-cts: $(BUILD_DIR)/$(1)/6_1_cts.odb
$(1)-global-route: $(BUILD_DIR)/$(1)/6_2_global_route.odb
$(1)-route: $(BUILD_DIR)/$(1)/6_3_detail_route.odb
$(1)-fill: $(BUILD_DIR)/$(1)/6_4_fill.odb
$(1)-eco: $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef
$(1)-gds: $(BUILD_DIR)/$(1)/6_final.gds
$(1)-views: $(BUILD_DIR)/$(1)/$(1).lef $(foreach view,$(VIEWS),$(BUILD_DIR)/$(1)/$(1)_$(view).lib)
$(1)-final: $(1)-eco $(1)-gds $(1)-views
endef

# Hand-off timing views by role, each written with one corner loaded.
VIEWS := slow typical fast
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
KLAYOUT ?= klayout

include flow/hist_partition.mk
-include flow/hist_engine/hist_engine.mk
-include flow/handoff.mk
include eco/eco.mk
include eco/reading.mk

synth: $(LEVEL)-synth
scan: $(LEVEL)-scan
floorplan: $(LEVEL)-floorplan
pdn: $(LEVEL)-pdn
global-place: $(LEVEL)-global-place
place: $(LEVEL)-place
clean: $(LEVEL)-clean
ci-flow: hist_partition-ci-flow

# PROOF AND CHECKS
include formal/formal.mk

.PHONY: ci
ci:
	THREADS=$(THREADS) bash checks/ci_suite.sh
.PHONY: size-breakdown
size-breakdown: ; python3 flow/synth_breakdown.py --build $(BUILD_DIR) --out $(BUILD_DIR)/size_breakdown.rst

# SIGN-OFF
# Every level from RTL to GDS, the sign-off command at each level, and the
# own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash checks/signoff_all.sh
