# LANE PROOF
# Each SBY task runs in its own work directory and leaves SBY's status line
# there. The proof, the bounded check and the covers must pass. The
# forwarding_off task checks a copy of the lane with forwarding removed and
# must fail, which shows that the properties see a lost count.
SBY ?= sby
FORMAL_DIR := $(BUILD_DIR)/formal
FORMAL_SBY := formal/hist_lane.sby
FORMAL_INPUTS := $(FORMAL_SBY) formal/hist_lane_proof.sv formal/fakeregfile_64x64.sv rtl/hist_lane.sv rtl/hist_lane_ram.sv
FORMAL_TASKS := prove bmc cover

.PHONY: formal
formal: $(foreach task,$(FORMAL_TASKS) forwarding_off,$(FORMAL_DIR)/$(task)/status)
	@for task in $(FORMAL_TASKS) forwarding_off; do echo "[formal] $$task: $$(cat $(FORMAL_DIR)/$$task/status)"; done

$(FORMAL_DIR)/%/status: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	@echo "[formal] $* in $(FORMAL_DIR)/$*"
	@FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -q '^PASS' $@ || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/$*.log; echo "FAILED: formal $* is not PASS"; exit 1; }

$(FORMAL_DIR)/forwarding_off_rtl/hist_lane.sv: rtl/hist_lane.sv formal/forwarding_off.patch
	@mkdir -p $(dir $@)
	patch -s -o - rtl/hist_lane.sv formal/forwarding_off.patch > $@

$(FORMAL_DIR)/forwarding_off/status: $(FORMAL_INPUTS) $(FORMAL_DIR)/forwarding_off_rtl/hist_lane.sv
	@echo "[formal] forwarding_off in $(FORMAL_DIR)/forwarding_off"
	@FORMAL_DIR=$(FORMAL_DIR) $(SBY) -f -d $(FORMAL_DIR)/forwarding_off $(FORMAL_SBY) forwarding_off > $(FORMAL_DIR)/forwarding_off.log 2>&1 || true
	@grep -q '^FAIL' $@ || { grep -E 'summary|DONE|ERROR' $(FORMAL_DIR)/forwarding_off.log; echo "FAILED: formal forwarding_off did not find the lost count"; exit 1; }

# GRADE PROOFS
# The 1,200 MHz grade's ring FIFO is held to release 1.0's shifting FIFO at
# the slice's port, and the port copy of the core reset synchroniser to its
# output. The proofs read the grade's patched copy of the sources. Each mutant
# task checks the port properties by BMC on a faulty copy of one of those
# files and must fail.
FORMAL_GRADE_DIR := $(BUILD_DIR)/formal_grade
FORMAL_GRADE_PROOFS := pass_slice reset_copy
FORMAL_GRADE_MUTANTS := ring_read_stuck ring_no_reload ring_select_swapped port_copy_no_clear port_copy_early port_copy_first_stage
FORMAL_GRADE_TASKS := $(FORMAL_GRADE_PROOFS) $(FORMAL_GRADE_MUTANTS)

.PHONY: formal-grade
ifeq ($(GRADE_SRC),)
formal-grade:
	@echo "FAILED: formal-grade reads a speed grade's sources, run it as make GRADE=1200 formal-grade"
	@exit 1
else
formal-grade: $(foreach task,$(FORMAL_GRADE_TASKS),$(FORMAL_GRADE_DIR)/$(task)/status)
	@status=0; \
	for task in $(FORMAL_GRADE_TASKS); do \
	  expected=PASS; \
	  case " $(FORMAL_GRADE_MUTANTS) " in *" $$task "*) expected=FAIL;; esac; \
	  result=$$(cut -d' ' -f1 $(FORMAL_GRADE_DIR)/$$task/status); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(FORMAL_GRADE_DIR)/$$task.log); \
	  echo "[formal-grade] $$task: $$result in $$seconds s (must be $$expected)"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	  [ "$$result" != ERROR ] || rm -f $(FORMAL_GRADE_DIR)/$$task/status; \
	done; \
	[ $$status -eq 0 ] || { echo "FAILED: formal-grade, a proof is not PASS or a mutant is not FAIL"; exit 1; }

# The ring FIFO's module is renamed so that the miter can hold both slices.
$(FORMAL_GRADE_DIR)/rtl/hist_pass_slice_ring.sv: $(BUILD_DIR)/src.stamp
	@mkdir -p $(dir $@)
	sed 's/^module hist_pass_slice (/module hist_pass_slice_ring (/' $(GRADE_SRC)/rtl/hist_pass_slice.sv > $@
	@grep -q '^module hist_pass_slice_ring (' $@ || { echo "FAILED: no module hist_pass_slice in $(GRADE_SRC)/rtl/hist_pass_slice.sv"; rm -f $@; exit 1; }

$(FORMAL_GRADE_DIR)/rtl/hist_reset_sync.sv $(FORMAL_GRADE_DIR)/rtl/hist_late_select.sv: $(FORMAL_GRADE_DIR)/rtl/%: $(BUILD_DIR)/src.stamp
	@mkdir -p $(dir $@)
	cp $(GRADE_SRC)/rtl/$* $@

$(FORMAL_GRADE_DIR)/%_rtl/hist_pass_slice_ring.sv: $(FORMAL_GRADE_DIR)/rtl/hist_pass_slice_ring.sv formal/%.patch
	@mkdir -p $(dir $@)
	patch -s -r - -o - $< formal/$*.patch > $@ || { rm -f $@; exit 1; }

$(FORMAL_GRADE_DIR)/%_rtl/hist_reset_sync.sv: $(FORMAL_GRADE_DIR)/rtl/hist_reset_sync.sv formal/%.patch
	@mkdir -p $(dir $@)
	patch -s -r - -o - $< formal/$*.patch > $@ || { rm -f $@; exit 1; }

FORMAL_PASS_SLICE_INPUTS := formal/pass_slice.sby formal/pass_slice_miter.sv formal/AO22x1_ASAP7_75t_R.sv \
  rtl/hist_pass_slice.sv $(FORMAL_GRADE_DIR)/rtl/hist_late_select.sv
FORMAL_RESET_COPY_INPUTS := formal/reset_copy.sby formal/reset_copy_proof.sv

$(FORMAL_GRADE_DIR)/pass_slice/status: $(FORMAL_PASS_SLICE_INPUTS) $(FORMAL_GRADE_DIR)/rtl/hist_pass_slice_ring.sv
$(FORMAL_GRADE_DIR)/ring_read_stuck/status: $(FORMAL_PASS_SLICE_INPUTS) $(FORMAL_GRADE_DIR)/ring_read_stuck_rtl/hist_pass_slice_ring.sv
$(FORMAL_GRADE_DIR)/ring_no_reload/status: $(FORMAL_PASS_SLICE_INPUTS) $(FORMAL_GRADE_DIR)/ring_no_reload_rtl/hist_pass_slice_ring.sv
$(FORMAL_GRADE_DIR)/ring_select_swapped/status: $(FORMAL_PASS_SLICE_INPUTS) $(FORMAL_GRADE_DIR)/ring_select_swapped_rtl/hist_pass_slice_ring.sv
$(FORMAL_GRADE_DIR)/reset_copy/status: $(FORMAL_RESET_COPY_INPUTS) $(FORMAL_GRADE_DIR)/rtl/hist_reset_sync.sv
$(FORMAL_GRADE_DIR)/port_copy_no_clear/status: $(FORMAL_RESET_COPY_INPUTS) $(FORMAL_GRADE_DIR)/port_copy_no_clear_rtl/hist_reset_sync.sv
$(FORMAL_GRADE_DIR)/port_copy_early/status: $(FORMAL_RESET_COPY_INPUTS) $(FORMAL_GRADE_DIR)/port_copy_early_rtl/hist_reset_sync.sv
$(FORMAL_GRADE_DIR)/port_copy_first_stage/status: $(FORMAL_RESET_COPY_INPUTS) $(FORMAL_GRADE_DIR)/port_copy_first_stage_rtl/hist_reset_sync.sv

# SBY leaves no status when it cannot start, so ERROR is written in its place.
# The task then counts as failed and runs again next time.
$(FORMAL_GRADE_DIR)/%/status:
	@echo "[formal-grade] $* in $(FORMAL_GRADE_DIR)/$*"
	@rm -rf $(FORMAL_GRADE_DIR)/$* && mkdir -p $(FORMAL_GRADE_DIR)
	@FORMAL_GRADE_DIR=$(FORMAL_GRADE_DIR) $(SBY) -f -d $(FORMAL_GRADE_DIR)/$* $(filter %.sby,$^) $* > $(FORMAL_GRADE_DIR)/$*.log 2>&1 || true
	@[ -s $@ ] || { mkdir -p $(dir $@); echo ERROR > $@; }
endif

# FOUR-STATE RESET
# The design list is RTL with the kit's clock gate model. The netlist run
# below replaces it with the final netlists and cell models.
IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR := $(BUILD_DIR)/four_state
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_DESIGN ?= $(sort $(wildcard rtl/*.sv)) $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_MODELS := tb/pm_sensor_stimulus.sv views/fakeregfile_64x64.sv views/fakeram7_64x28.sv views/pm_sensor.sv
FOUR_STATE_RUNS := together late_sensor_clock

# four_state_run DIR, DESIGN: compile once, then run with both clocks from the
# start and with sensor_clk starting late. It fails unless every run prints
# its PASS line and exits cleanly.
four_state_run = mkdir -p $(1) && \
  { $(IVERILOG) -g2012 -s four_state_reset -o $(1)/four_state_reset.vvp checks/four_state_reset.sv $(FOUR_STATE_MODELS) $(2) > $(1)/compile.log 2>&1 \
    || { grep -v ': sorry:' $(1)/compile.log; echo "FAILED: see $(1)/compile.log"; false; }; } && \
  status=0 && \
  for run in $(FOUR_STATE_RUNS); do \
    $(VVP) -n $(1)/four_state_reset.vvp +$$run > $(1)/$$run.log 2>&1; rc=$$?; \
    grep -E '^(MISS|four-state)' $(1)/$$run.log; \
    if [ $$rc -ne 0 ] || ! grep -q '^four-state reset.*: PASS$$' $(1)/$$run.log; then status=1; fi; \
  done && \
  [ $$status -eq 0 ]

.PHONY: four-state four-state-negative
four-state:
	@$(call four_state_run,$(FOUR_STATE_DIR),$(FOUR_STATE_DESIGN))

# A copy of the sensor interface without the reset of the sticky alarm
# must fail the check.
FOUR_STATE_NEGATIVE_DIR := $(FOUR_STATE_DIR)/negative

four-state-negative: checks/four_state_reset_removed.patch rtl/hist_sensor_interface.sv
	@mkdir -p $(FOUR_STATE_NEGATIVE_DIR)
	patch -s -o - rtl/hist_sensor_interface.sv checks/four_state_reset_removed.patch > $(FOUR_STATE_NEGATIVE_DIR)/hist_sensor_interface.sv
	@$(call four_state_run,$(FOUR_STATE_NEGATIVE_DIR),$(filter-out rtl/hist_sensor_interface.sv,$(FOUR_STATE_DESIGN)) $(FOUR_STATE_NEGATIVE_DIR)/hist_sensor_interface.sv) || true
	@grep -q '^four-state reset: FAIL' $(FOUR_STATE_NEGATIVE_DIR)/together.log \
	  || { echo "FAILED: the four-state check passed a design with a reset removed"; exit 1; }
	@echo "four-state-negative: the check failed as it should"

# FOUR-STATE RESET ON THE NETLISTS
# Cell models are written by Yosys from the kit's Liberty, with registers on
# nonblocking assignments, because the kit's primitive-based models race on a
# zero-delay clock tree. The clock gate comes from the scan shift model.
# The netlists are not prerequisites, since their flow rules would rebuild
# them, so a missing netlist fails the run instead.
FOUR_STATE_ENGINE_NETLIST ?= $(BUILD_DIR)/hist_engine/6_final.v
FOUR_STATE_PARTITION_NETLIST ?= $(BUILD_DIR)/hist_partition/6_final.v
FOUR_STATE_NETLIST_DIR := $(FOUR_STATE_DIR)/netlist
FOUR_STATE_CELLS := $(FOUR_STATE_NETLIST_DIR)/cells.v $(FOUR_STATE_NETLIST_DIR)/physical_cells.v checks/scan_shift_cells.sv

$(FOUR_STATE_NETLIST_DIR)/cells.v: $(KIT_LIBS_SS)
	@mkdir -p $(dir $@)
	@echo "[four-state] cell models in $@"
	@$(YOSYS) -q -l $(FOUR_STATE_NETLIST_DIR)/cells.log -p "$(foreach lib,$(KIT_LIBS_SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Taps, fill and decaps have no function and get empty modules, in case a
# netlist is written with them.
four_state_netlist_inputs = \
  for netlist in $(1); do \
    [ -s $$netlist ] || { echo "FAILED: $$netlist is missing"; exit 1; }; \
  done && \
  awk '$$1 ~ /^(TAPCELL|FILLER|DECAP)/ && !seen[$$1]++ { print "module " $$1 "; endmodule" }' $(1) > $(FOUR_STATE_NETLIST_DIR)/physical_cells.v

.PHONY: four-state-netlist four-state-netlist-negative
four-state-netlist: $(FOUR_STATE_NETLIST_DIR)/cells.v
	@$(call four_state_netlist_inputs,$(FOUR_STATE_ENGINE_NETLIST) $(FOUR_STATE_PARTITION_NETLIST))
	@$(call four_state_run,$(FOUR_STATE_NETLIST_DIR),$(FOUR_STATE_CELLS) $(FOUR_STATE_ENGINE_NETLIST) $(FOUR_STATE_PARTITION_NETLIST))

# A copy of the top netlist with the asynchronous reset of the sensor reset
# synchroniser's output register tied inactive must fail the check in both
# runs, because sensor_alarm is then unknown until sensor_clk clocks it.
FOUR_STATE_NETLIST_NEGATIVE_DIR := $(FOUR_STATE_NETLIST_DIR)/negative
FOUR_STATE_NEGATIVE_ENGINE := $(FOUR_STATE_NETLIST_NEGATIVE_DIR)/hist_engine.v

four-state-netlist-negative: $(FOUR_STATE_NETLIST_DIR)/cells.v
	@$(call four_state_netlist_inputs,$(FOUR_STATE_ENGINE_NETLIST) $(FOUR_STATE_PARTITION_NETLIST))
	@mkdir -p $(FOUR_STATE_NETLIST_NEGATIVE_DIR)
	sed "/ sensor_reset_n_reg (/,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/" $(FOUR_STATE_ENGINE_NETLIST) > $(FOUR_STATE_NEGATIVE_ENGINE)
	@if cmp -s $(FOUR_STATE_ENGINE_NETLIST) $(FOUR_STATE_NEGATIVE_ENGINE); then \
	  echo "FAILED: no reset pin of sensor_reset_n_reg in $(FOUR_STATE_ENGINE_NETLIST)"; exit 1; fi
	@$(call four_state_run,$(FOUR_STATE_NETLIST_NEGATIVE_DIR),$(FOUR_STATE_CELLS) $(FOUR_STATE_NEGATIVE_ENGINE) $(FOUR_STATE_PARTITION_NETLIST)) || true
	@grep -q '^four-state reset: FAIL' $(FOUR_STATE_NETLIST_NEGATIVE_DIR)/together.log \
	  && grep -q '^four-state reset, late sensor_clk: FAIL' $(FOUR_STATE_NETLIST_NEGATIVE_DIR)/late_sensor_clock.log \
	  || { echo "FAILED: the four-state check passed a netlist with a reset removed"; exit 1; }
	@echo "four-state-netlist-negative: the check failed as it should"
