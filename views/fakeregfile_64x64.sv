// Simulation model of the kit's 64x64 register file with its own pin names.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  logic    read_clock_last;
  logic    write_clock_last;
  realtime read_time = -1.0;
  realtime write_time = -1.0;
  logic [5:0] read_address;
  logic [5:0] write_address;

  // Both ports are served by one process, so that a read and a write of one
  // word at the same edge are seen together in whichever order their clocks
  // arrive. The read then returns random data, as the macro gives no defined
  // result for it.
  /* verilator lint_off BLKSEQ */
  always @(posedge rclk or negedge rclk or posedge wclk or negedge wclk) begin
    logic read_edge;
    logic write_edge;

    read_edge = (rclk === 1'b1) && (read_clock_last !== 1'b1);
    write_edge = (wclk === 1'b1) && (write_clock_last !== 1'b1);
    read_clock_last = rclk;
    write_clock_last = wclk;

    // WRITE
    if (write_edge && wen_in !== 1'b0) begin
      if ((^{wen_in, waddr_in}) === 1'bx) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        write_time = $realtime;
        write_address = waddr_in;
      end
    end

    // READ
    if (read_edge && ren_in !== 1'b0) begin
      if ((^{ren_in, raddr_in}) === 1'bx) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
        read_time = $realtime;
        read_address = raddr_in;
      end
    end

    // COLLISION
    if (read_time == $realtime && write_time == $realtime && read_address == write_address) begin
      rdata_out <= {$urandom, $urandom};
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
