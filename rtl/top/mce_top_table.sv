// Table controller: the clk end of the table command handshake and the serial table bus.
// A command taken from the APB side is sent to one slice as a head beat and, for a
// write, four data beats; the four answer beats are then shifted into the same register.
// The sequencer is reset by the core reset alone, so a command already on the bus is
// always finished. A handshake reset during a command clears core_ready, which keeps the
// answer from being acknowledged and holds off the next command until the bus is idle.
module mce_top_table (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             handshake_rst_n,
    input  logic             cmd_toggle,
    input  logic             cmd_write,
    input  logic [ 1:0]      cmd_slice,
    input  logic [ 2:0]      cmd_target,
    input  logic [ 7:0]      cmd_index,
    input  logic [63:0]      cmd_data,
    output logic             cmd_ack_toggle,
    output logic             core_ready,
    output logic [63:0]      answer_data,
    output logic [ 3:0]      tbl_valid,
    output logic [15:0]      tbl_beat,
    input  logic [ 3:0]      tbl_done,
    input  logic [ 3:0][15:0] tbl_beat_out
);

  typedef enum logic [1:0] {
    IDLE,
    HEAD,
    DATA,
    ANSWER
  } state_t;

  state_t      state;
  logic [ 1:0] beat_count;
  logic        cmd_sync;
  logic        cmd_seen;
  logic        take;
  logic        finish;
  logic        send;
  logic [15:0] beat_next;
  logic        done_stage;
  logic [15:0] answer_stage;

  logic        seq_write;
  logic [ 1:0] seq_slice;
  logic [ 2:0] seq_target;
  logic [ 7:0] seq_index;
  logic [63:0] seq_data;

  mce_sync u_cmd_sync (
      .clk     (clk),
      .async_in(cmd_toggle),
      .sync_out(cmd_sync)
  );

  assign take = handshake_rst_n & (state == IDLE) & (cmd_sync ^ cmd_seen);
  assign finish = (state == ANSWER) & done_stage & (beat_count == 2'd3);

  // Handshake end
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      cmd_seen       <= 1'b0;
      cmd_ack_toggle <= 1'b0;
      core_ready     <= 1'b0;
    end else begin
      if (take) begin
        cmd_seen <= cmd_sync;
      end
      if (finish && core_ready) begin
        cmd_ack_toggle <= ~cmd_ack_toggle;
      end
      if (state == IDLE) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (seq_write) begin
            state <= DATA;
          end else begin
            state <= ANSWER;
          end
        end
        DATA: begin
          beat_count <= beat_count + 2'd1;
          if (beat_count == 2'd3) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (done_stage) begin
            beat_count <= beat_count + 2'd1;
          end
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command and answer register: data beats leave from the low end, answer beats enter at the top.
  always_ff @(posedge clk) begin
    if (take) begin
      seq_write  <= cmd_write;
      seq_slice  <= cmd_slice;
      seq_target <= cmd_target;
      seq_index  <= cmd_index;
      seq_data   <= cmd_data;
    end else if ((state == DATA) || ((state == ANSWER) && done_stage)) begin
      seq_data <= {answer_stage, seq_data[63:16]};
    end
  end

  assign answer_data = seq_data;

  // Outgoing stage
  assign send = (state == HEAD) | (state == DATA);
  assign beat_next = (state == HEAD) ? {seq_write, seq_target, 4'b0000, seq_index} : seq_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        tbl_valid[k] <= send & (seq_slice == k[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tbl_beat <= beat_next;
    end
  end

  // Answer stage from the addressed slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage <= 1'b0;
    end else begin
      done_stage <= (state == ANSWER) & tbl_done[seq_slice];
    end
  end

  always_ff @(posedge clk) begin
    answer_stage <= tbl_beat_out[seq_slice];
  end

endmodule
