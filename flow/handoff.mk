# HAND-OFF
# Every view that chip integration takes, copied into one folder under the
# names it is handed over by, with a manifest of checksums and sources. The
# folder is written whole each time, so it never holds a stale file.
HANDOFF_DIR := $(BUILD_DIR)/handoff

# Pairs of hand-off name and source, for a level and the suffixes of its
# timing models. A level's SDC files source its common constraints, which
# travel with them.
handoff_sdcs = $($(1)_TIMING_SDCS) $(subst .func.,.common.,$(filter %.func.sdc,$($(1)_TIMING_SDCS)))
handoff_level = $(1).gds:$(3)/6_final.gds $(1).lef:$(3)/$(1).lef \
  $(foreach view,$(2),$(1)_$(view).lib:$(3)/$(1)_$(view).lib) \
  $(1).v:$(3)/6_final.v $(1).spef:$(3)/6_final.spef \
  $(foreach sdc,$(call handoff_sdcs,$(1)),$(notdir $(sdc)):$(sdc))

# Release 1.1.1: the top's views come from the mend's ECO database. The
# speed grade's come from its own top.
HANDOFF_TOP_DIR ?= $(BUILD_DIR)/reading
HANDOFF_RELEASE ?= 1.1.1
HANDOFF_CORE_PERIOD_PS ?= 1000
# Inputs that the functional constraints leave untimed for setup, whose
# models the view check requires to hold no setup arc.
HANDOFF_SETUP_FALSE_INPUTS ?=

# The sensor views that the project wrote, and the simulation models that the
# netlists need: the sensor's, the package that sets its readings, and the
# two SRAMs'.
handoff_sensor_views := $(filter views/pm_sensor%,$(hist_engine_MACRO_LEFS) \
  $(foreach corner,$(KIT_CORNERS),$(call macro_libs,$(corner))))
handoff_models := $(hist_engine_MACRO_MODELS)

# The block has an early model beside each late one.
HANDOFF_FILES := $(call handoff_level,hist_engine,$(VIEWS) $(addsuffix _early,$(VIEWS)),$(HANDOFF_TOP_DIR)) \
  $(call handoff_level,hist_partition,$(VIEWS),$(BUILD_DIR)/hist_partition) \
  $(foreach file,$(handoff_sensor_views) $(handoff_models),$(notdir $(file)):$(file))
handoff_sources = $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))

# The extraction rules have one corner, so one SPEF per level serves SS, TT
# and FF, and the manifest says so rather than holding copies under corner
# names.
.PHONY: handoff
handoff: $(handoff_sources)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	{ echo "hist_engine release $(HANDOFF_RELEASE) hand-off views, commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')"; \
	  echo; \
	  echo "- hist_engine_{slow,typical,fast}.lib, hist_engine_{slow,typical,fast}_early.lib and hist_partition_{slow,typical,fast}.lib"; \
	  echo "  are timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each corner written alone from the"; \
	  echo "  functional constraints without driving cells or derates."; \
	  echo "- hist_engine_CORNER.lib holds the latest clock-to-output delays and hist_engine_CORNER_early.lib the earliest, with the"; \
	  echo "  same setup and hold checks. Read each corner's pair as one cell, the early file with read_liberty -min and the late"; \
	  echo "  one with read_liberty -max. The partition's models hold the latest delays only."; \
	  echo "- hist_engine.spef and hist_partition.spef come from the kit's extraction rules, which have one corner, so each serves SS, TT"; \
	  echo "  and FF. Flat timing reads hist_engine.spef for the top and hist_partition.spef with -path for u_partition_0 to u_partition_3."; \
	  echo "- hist_engine.gds holds the four partitions. The cells of the SRAMs and of pm_sensor are empty."; \
	  echo "- The .func.sdc and .shift.sdc files source the .common.sdc beside them, which sources the sign-off command's sdc.tcl"; \
	  echo "  (/opt/signoff/sdc.tcl) for at_mean_arrival."; \
	  echo "- pm_sensor.sv reads the package in pm_sensor_stimulus.sv. The SRAMs' LEF and Liberty are the kit's."; \
	  echo "- doc/integration.rst of the commit above describes the block at its boundary and the known errors of the timing models."; \
	  echo; \
	  echo "sha256 file source"; } > $(HANDOFF_DIR)/MANIFEST.txt
	for pair in $(HANDOFF_FILES); do \
	  name=$${pair%%:*}; source=$${pair#*:}; \
	  cp $$source $(HANDOFF_DIR)/$$name; \
	  echo "$$(sha256sum < $(HANDOFF_DIR)/$$name | cut -d' ' -f1) $$name $$source" >> $(HANDOFF_DIR)/MANIFEST.txt; \
	done
	@echo "[handoff] $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"
ifeq ($(GRADE),)
	$(MAKE) GRADE=1200 handoff HANDOFF_DIR=$(abspath $(HANDOFF_DIR))/grade_1200
endif

# SENSOR VIEWS
# The committed sensor views written again from their generators, for the
# sign-off command to compare with the committed ones.
.PHONY: pm_sensor-views
pm_sensor-views: views/gen_pm_sensor_lef.py views/gen_pm_sensor_lib.py
	mkdir -p $(BUILD_DIR)/pm_sensor/views
	cd $(BUILD_DIR)/pm_sensor && python3 $(CURDIR)/views/gen_pm_sensor_lef.py && python3 $(CURDIR)/views/gen_pm_sensor_lib.py

# PIN TABLE
# The pin table of the integration notes, from the routed top.
.PHONY: handoff-pin-table
handoff-pin-table: flow/pin_table.py $(HANDOFF_TOP_DIR)/6_final.odb
	env PIN_TABLE_DB=$(HANDOFF_TOP_DIR)/6_final.odb PIN_TABLE_OUT=$(BUILD_DIR)/handoff_pin_table.rst \
	  $(OPENROAD) -exit -no_init -threads 1 -python flow/pin_table.py
	@echo "[handoff-pin-table] $(BUILD_DIR)/handoff_pin_table.rst"

# VIEW CHECK
# The block's views as integration reads them from the hand-off folder: the
# abstract's pins, every Liberty file in OpenSTA and Yosys, each corner's pair
# of timing models as one cell, and the pair against flat timing of the two
# netlists at SS and FF. The check writes the hand-off folder first and reads
# it, unless HANDOFF_CHECK_FROM names another folder of the same layout, which
# it then reads as it is. HANDOFF_CHECK_MODELS lists the corner, the early
# model and the late model of each corner.
HANDOFF_CHECK_FROM ?=
handoff_check_from = $(or $(HANDOFF_CHECK_FROM),$(HANDOFF_DIR))
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff_check
HANDOFF_CHECK_MODELS ?= $(foreach corner,$(KIT_CORNERS),$(corner) \
  $(handoff_check_from)/hist_engine_$(call corner_role,$(corner))_early.lib $(handoff_check_from)/hist_engine_$(call corner_role,$(corner)).lib)
handoff_check_liberty = $(foreach corner,$(KIT_CORNERS),\
  $(corner) $(handoff_check_from)/hist_partition_$(call corner_role,$(corner)).lib $(corner) $(handoff_check_from)/pm_sensor_$(call corner_role,$(corner)).lib)
handoff_flat_libs = $(patsubst views/%,$(handoff_check_from)/%,$(call flat_libs,$(1)))

.PHONY: handoff-check
handoff-check: $(if $(HANDOFF_CHECK_FROM),,handoff) checks/view_check.tcl
	env VIEW_OUT=$(HANDOFF_CHECK_DIR) VIEW_STA=$(STA) VIEW_YOSYS=$(YOSYS) VIEW_CORE_PERIOD_PS=$(HANDOFF_CORE_PERIOD_PS) VIEW_SETUP_FALSE_INPUTS='$(HANDOFF_SETUP_FALSE_INPUTS)' \
	  VIEW_TECH_LEF=$(KIT_TECH_LEF) VIEW_BLOCK_LEF=$(handoff_check_from)/hist_engine.lef \
	  VIEW_LEFS='$(KIT_LEFS) $(hist_partition_MACRO_LEFS) $(filter $(KIT_DIR)/%,$(hist_engine_MACRO_LEFS)) $(handoff_check_from)/pm_sensor.lef $(handoff_check_from)/hist_partition.lef' \
	  VIEW_MODELS='$(HANDOFF_CHECK_MODELS)' VIEW_LIBERTY='$(handoff_check_liberty)' \
	  VIEW_FLAT_LIBS_SS='$(call handoff_flat_libs,SS)' VIEW_FLAT_LIBS_FF='$(call handoff_flat_libs,FF)' \
	  VIEW_TOP_NETLIST=$(handoff_check_from)/hist_engine.v VIEW_TOP_SPEF=$(handoff_check_from)/hist_engine.spef \
	  VIEW_PARTITION_NETLIST=$(handoff_check_from)/hist_partition.v VIEW_PARTITION_SPEF=$(handoff_check_from)/hist_partition.spef \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) checks/view_check.tcl

# BOUNDARY TABLE
# The integration notes' tables of flat timing at the block's pins, from the
# per-port slacks that the view check's flat sessions write.
.PHONY: handoff-boundary-table
handoff-boundary-table: flow/boundary_table.py
	@test -f $(HANDOFF_CHECK_DIR)/flat.SS.ports -a -f $(HANDOFF_CHECK_DIR)/flat.FF.ports \
	  || { echo "run make handoff-check first: no flat sessions in $(HANDOFF_CHECK_DIR)"; exit 1; }
	env BOUNDARY_CHECK_DIR=$(HANDOFF_CHECK_DIR) BOUNDARY_TABLE_OUT=$(BUILD_DIR)/handoff_boundary_table.rst \
	  $(PYTHON_EXE) flow/boundary_table.py
