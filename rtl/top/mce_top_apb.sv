// APB register block and the pclk ends of the table, status and clear handshakes.
// The answer and the error are registered in every cycle without a transfer, so prdata
// and pslverr come straight from flops, and writes take effect in the access phase.
// pready is low from the first edge of the APB reset until one cycle after the block
// leaves it, so no transfer completes on an edge that resets the block.
// The handshake ends are held in reset while either domain is in reset and for one
// cycle more, so that their synchronizers hold only samples taken after the core
// side was reset.
module mce_top_apb (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        pready_rst_n,
    input  logic        core_rst_n,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        end_in_reset,
    output logic        cmd_toggle,
    output logic        cmd_write,
    output logic [ 1:0] cmd_slice,
    output logic [ 2:0] cmd_target,
    output logic [ 7:0] cmd_index,
    output logic [63:0] cmd_data,
    input  logic        cmd_ack_toggle,
    input  logic        core_ready,
    input  logic [63:0] answer_data,
    input  logic        stat_toggle,
    input  logic [31:0] stat_hold,
    output logic        stat_ack,
    output logic        clear_toggle,
    output logic [ 3:0] clear_slices,
    input  logic        clear_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;

  // Word offsets
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_TBL_ADDR = 10'd1;
  localparam logic [9:0] REG_WDATA_LO = 10'd2;
  localparam logic [9:0] REG_WDATA_HI = 10'd3;
  localparam logic [9:0] REG_TBL_CMD = 10'd4;
  localparam logic [9:0] REG_TBL_STATUS = 10'd5;
  localparam logic [9:0] REG_RDATA_LO = 10'd6;
  localparam logic [9:0] REG_RDATA_HI = 10'd7;
  localparam logic [9:0] REG_CMB_STATUS = 10'd8;
  localparam logic [9:0] REG_CMB_CLEAR = 10'd9;

  logic [ 9:0] word;
  logic [31:0] read_value;
  logic        listed;
  logic        read_only;
  logic        access_error;
  logic        capture;
  logic        fire;

  logic [ 1:0] addr_slice;
  logic [ 2:0] addr_target;
  logic [ 7:0] addr_index;
  logic [31:0] write_data_lo;
  logic [31:0] write_data_hi;
  logic [31:0] read_data_lo;
  logic [31:0] read_data_hi;
  logic        abandoned;
  logic        lost;
  logic        pready_q;
  logic [31:0] combiner_status;

  logic        end_reset;
  logic        ack_sync;
  logic        ready_sync;
  logic        ack_seen;
  logic        outstanding;
  logic        busy;
  logic        answer_arrived;
  logic        cmd_fire;

  logic        stat_sync;
  logic        clear_ack_sync;
  logic        clear_pending;
  logic [ 3:0] clear_wait;
  logic [ 3:0] clear_request;
  logic        clear_launch;

  // Handshake end reset, one cycle longer than either domain's reset
  always_ff @(posedge pclk) begin
    end_in_reset <= ~apb_rst_n | ~core_rst_n;
  end

  assign end_reset = ~apb_rst_n | ~core_rst_n | end_in_reset;

  // Synchronizers from clk
  mce_sync #(
      .WIDTH(4)
  ) u_sync (
      .clk     (pclk),
      .async_in({cmd_ack_toggle, core_ready, stat_toggle, clear_ack}),
      .sync_out({ack_sync, ready_sync, stat_sync, clear_ack_sync})
  );

  // Decode
  assign word = paddr[11:2];

  always_comb begin
    read_value = '0;
    listed = 1'b1;
    read_only = 1'b0;
    case (word)
      REG_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      REG_TBL_ADDR: begin
        read_value[1:0] = addr_slice;
        read_value[6:4] = addr_target;
        read_value[15:8] = addr_index;
      end
      REG_WDATA_LO: begin
        read_value = write_data_lo;
      end
      REG_WDATA_HI: begin
        read_value = write_data_hi;
      end
      REG_TBL_CMD: begin
        read_value = '0;
      end
      REG_TBL_STATUS: begin
        read_value[0] = busy;
        read_value[1] = abandoned | (lost & ~busy);
        read_value[2] = ~core_rst_n;
      end
      REG_RDATA_LO: begin
        read_value = read_data_lo;
        read_only = 1'b1;
      end
      REG_RDATA_HI: begin
        read_value = read_data_hi;
        read_only = 1'b1;
      end
      REG_CMB_STATUS: begin
        read_value = combiner_status;
        read_only = 1'b1;
      end
      REG_CMB_CLEAR: begin
        read_value = '0;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign access_error = ~listed | (pwrite & read_only) | (pwrite & (word == REG_TBL_CMD) & busy);

  // pready: low from the first edge of the reset, high one cycle after the block leaves it
  always_ff @(posedge pclk) begin
    pready_q <= apb_rst_n;
  end

  assign pready = pready_q & pready_rst_n;

  // Setup phase, and every cycle without a transfer: register the answer
  assign capture = ~(psel & penable & pready);

  always_ff @(posedge pclk) begin
    if (capture) begin
      prdata  <= (pwrite | access_error) ? '0 : read_value;
      pslverr <= access_error;
    end
  end

  // Access phase: write
  assign fire = psel & penable & pready & pwrite & ~pslverr;
  assign cmd_fire = fire & (word == REG_TBL_CMD);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      addr_slice  <= '0;
      addr_target <= '0;
      addr_index  <= '0;
      write_data_lo <= '0;
      write_data_hi <= '0;
    end else if (fire) begin
      if (word == REG_TBL_ADDR) begin
        addr_slice  <= pwdata[1:0];
        addr_target <= pwdata[6:4];
        addr_index  <= pwdata[15:8];
      end
      if (word == REG_WDATA_LO) begin
        write_data_lo <= pwdata;
      end
      if (word == REG_WDATA_HI) begin
        write_data_hi <= pwdata;
      end
    end
  end

  // Command held for the core side
  always_ff @(posedge pclk) begin
    if (cmd_fire) begin
      cmd_write  <= pwdata[0];
      cmd_slice  <= addr_slice;
      cmd_target <= addr_target;
      cmd_index  <= addr_index;
      cmd_data   <= {write_data_hi, write_data_lo};
    end
  end

  // Table command handshake
  assign outstanding = cmd_toggle ^ ack_seen;
  assign busy = end_reset | outstanding | ~ready_sync;
  assign answer_arrived = ack_sync ^ ack_seen;

  always_ff @(posedge pclk) begin
    if (end_reset) begin
      cmd_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (cmd_fire) begin
        cmd_toggle <= ~cmd_toggle;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      read_data_lo <= '0;
      read_data_hi <= '0;
    end else if (!end_reset && answer_arrived && !cmd_write) begin
      read_data_lo <= answer_data[31:0];
      read_data_hi <= answer_data[63:32];
    end
  end

  // A core reset takes any open command with it, also one written in this cycle.
  // The loss is reported from the cycle in which busy clears.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      lost <= 1'b0;
    end else if (!core_rst_n && (outstanding || cmd_fire)) begin
      lost <= 1'b1;
    end else if (!busy) begin
      lost <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      abandoned <= 1'b0;
    end else if (lost && !busy) begin
      abandoned <= 1'b1;
    end else if (fire && (word == REG_TBL_STATUS) && pwdata[1]) begin
      abandoned <= 1'b0;
    end
  end

  // Status word samples
  always_ff @(posedge pclk) begin
    if (end_reset) begin
      stat_ack <= 1'b0;
      combiner_status <= '0;
    end else if (stat_sync != stat_ack) begin
      stat_ack <= stat_sync;
      combiner_status <= stat_hold;
    end
  end

  // Clears: writes that meet a clear in flight are merged into the next one.
  assign clear_pending = clear_toggle ^ clear_ack_sync;
  assign clear_request = clear_wait | ((fire && (word == REG_CMB_CLEAR)) ? pwdata[3:0] : 4'b0);
  assign clear_launch = ~clear_pending & (clear_request != 4'b0);

  always_ff @(posedge pclk) begin
    if (end_reset) begin
      clear_toggle <= 1'b0;
      clear_wait   <= '0;
    end else if (clear_launch) begin
      clear_toggle <= ~clear_toggle;
      clear_wait   <= '0;
    end else begin
      clear_wait <= clear_request;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_launch) begin
      clear_slices <= clear_request;
    end
  end

endmodule
