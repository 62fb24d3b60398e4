// Behavioural model of the kit's 128x64 1R1W register file, for simulation only.
// Read data changes after the rising edge of rclk that samples ren_in and raddr_in,
// as in the Liberty view (rdata_out is timed from rclk). A read and a write of one
// word on the same edge return the old word.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

  logic [63:0] memory[128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
