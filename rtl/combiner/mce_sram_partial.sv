// Partial-sum memory: four 128x64 1R1W banks at address {slice, entry}, bank k holding lanes 4k to 4k+3
module mce_sram_partial (
    input  logic         clk,
    input  logic [3:0]   read_enable,
    input  logic [6:0]   read_address,
    output logic [255:0] read_data,
    input  logic [3:0]   write_enable,
    input  logic [6:0]   write_address,
    input  logic [255:0] write_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeregfile_128x64 u_bank (
        .rclk     (clk),
        .wclk     (clk),
        .ren_in   (read_enable[bank]),
        .wen_in   (write_enable[bank]),
        .raddr_in (read_address),
        .waddr_in (write_address),
        .wdata_in (write_data[64*bank+:64]),
        .wmask_in ({64{1'b1}}),
        .rdata_out(read_data[64*bank+:64])
    );
  end

endmodule
