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
