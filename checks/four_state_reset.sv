// Four-state check that no control output of hist_engine is unknown after its resets.
`timescale 1ns / 1ps
module four_state_reset;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime SENSOR_PERIOD = 20.0;
  localparam realtime SENSOR_PHASE = 3.3;        // keeps the two clocks' edges apart
  localparam realtime LATE_SENSOR_START = 300.0;
  localparam int CORE_RESET_CYCLES = 64;         // the specification's minimum
  localparam int SENSOR_RESET_CYCLES = 4;        // the specification's minimum
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         sensor_clk = 1'b0;
  logic         sensor_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;
  logic         lit_in_valid = 1'b0;
  logic [255:0] lit_in_data = '0;
  logic         lit_in_ready;
  logic         lit_out_valid;
  logic [255:0] lit_out_data;
  logic         lit_out_ready = 1'b1;
  logic         hist_valid;
  logic [95:0]  hist_data;
  logic         hist_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         sensor_alarm;

  hist_engine u_engine (.*);

  // CLOCKS
  // With +late_sensor_clock, sensor_clk stays low until well after the core
  // reset, while sensor_rst_n is held low from the start of both resets.
  logic late_sensor_clock;
  logic sensor_clock_on = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    late_sensor_clock = $test$plusargs("late_sensor_clock");
    #(late_sensor_clock ? LATE_SENSOR_START : SENSOR_PHASE);
    sensor_clock_on = 1'b1;
    forever begin
      sensor_clk = 1'b1;
      #(SENSOR_PERIOD / 2);
      sensor_clk = 1'b0;
      #(SENSOR_PERIOD / 2);
    end
  end

  // CHECKS
  // Checks are made at the falling core clock edge, half a cycle from the
  // edge that changes the outputs.
  logic core_reset_seen = 1'b0;
  logic core_released = 1'b0;
  logic sensor_reset_seen = 1'b0;
  int   misses = 0;
  int   checked_cycles = 0;
  int   ready_cycles = 0;        // activity seen while checking
  int   out_valid_cycles = 0;
  int   acknowledged = 0;

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      misses++;
      if (misses <= REPORT_LIMIT) begin
        $display("MISS %0t: %s = %b", $realtime, name, value);
      end
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0) begin
      misses++;
      if (misses <= REPORT_LIMIT) begin
        $display("MISS %0t: %s = %b in reset", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_seen && !core_released) begin
      expect_low("lit_in_ready", lit_in_ready);
      expect_low("reg_ack", reg_ack);
    end
    if (core_released) begin
      expect_known("lit_in_ready", 32'(lit_in_ready));
      expect_known("lit_out_valid", 32'(lit_out_valid));
      expect_known("hist_valid", 32'(hist_valid));
      expect_known("reg_ack", 32'(reg_ack));
      expect_known($sformatf("reg_rdata (reg_addr 0x%02h)", reg_addr), reg_rdata);
      checked_cycles++;
      ready_cycles += int'(lit_in_ready === 1'b1);
      out_valid_cycles += int'(lit_out_valid === 1'b1);
      acknowledged += int'(reg_ack === 1'b1);
    end
    if (sensor_reset_seen && !sensor_rst_n) begin
      expect_low("sensor_alarm", sensor_alarm);
    end
    if (sensor_reset_seen) begin
      expect_known("sensor_alarm", 32'(sensor_alarm));
    end
  end

  // The alarm port belongs to the sensor domain, so it is also checked on
  // that clock's edges.
  always @(negedge sensor_clk) begin
    if (sensor_reset_seen) begin
      expect_known("sensor_alarm", 32'(sensor_alarm));
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int wait_cycles;

    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 8) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      misses++;
      $display("MISS %0t: no reg_ack for address 0x%02h", $realtime, address);
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic read_every_register();
    for (int address = 8'h00; address <= 8'h24; address += 4) begin
      register_access(1'b0, 8'(address), 32'h0);
    end
  endtask

  // STIMULUS
  string run_name;

  initial begin
    // Both resets are asserted before the first clock edge, so that every
    // register enters reset unknown.
    #0.3;
    core_rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    sensor_reset_seen = 1'b1;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        @(negedge core_clk);
        core_released = 1'b1;
      end
      begin
        wait (sensor_clock_on);
        repeat (SENSOR_RESET_CYCLES) @(posedge sensor_clk);
        #(SENSOR_PERIOD / 4);
        sensor_rst_n = 1'b1;
      end
      begin
        wait (core_released);
        @(negedge core_clk);
        lit_in_valid = 1'b1;
        forever begin
          @(negedge core_clk);
          lit_in_data = {8{$urandom}};
        end
      end
      begin
        wait (core_released);
        repeat (4) @(negedge core_clk);
        read_every_register();
        register_access(1'b1, 8'h00, 32'h0000_000F);
        register_access(1'b1, 8'h08, 32'h0000_005A);
        read_every_register();
        wait (sensor_rst_n);
        repeat (200) @(negedge core_clk);
        read_every_register();
      end
    join_none

    wait (core_released && sensor_rst_n);
    repeat (CHECK_CYCLES) @(negedge core_clk);

    run_name = late_sensor_clock ? "four-state reset, late sensor_clk" : "four-state reset";
    $display("%s: %0d core cycles checked, lit_in_ready high in %0d, lit_out_valid high in %0d, %0d register accesses",
             run_name, checked_cycles, ready_cycles, out_valid_cycles, acknowledged);
    if (misses == 0) begin
      $display("%s: PASS", run_name);
      $finish;
    end else begin
      $display("%s: FAIL (%0d misses)", run_name, misses);
      $fatal(1);
    end
  end

endmodule
