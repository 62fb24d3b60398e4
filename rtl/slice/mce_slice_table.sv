// Serial table bus endpoint
//
// A command arrives as a burst of 16-bit beats: the command word, then four
// data beats for a write. A command for the group table or an offset bank
// holds admission and waits for an SRAM cycle in which no request reads, so
// a write lands between two requests. The answer is four beats on
// tbl_beat_out, starting one edge after the command took effect.
module mce_slice_table
  import mce_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Table bus
    input  logic        tbl_valid,
    input  logic [15:0] tbl_beat,
    output logic        tbl_done,
    output logic [15:0] tbl_beat_out,

    // SRAM access
    output logic        sram_wait,
    output logic        hold,
    input  logic        grant,
    output logic        write,
    output logic [2:0]  target,
    output logic [7:0]  index,
    output logic [63:0] write_data,
    input  logic [63:0] group_word,
    input  logic [3:0][33:0] offset_word,

    // Slice status
    input  logic [2:0]  status_flags,
    input  logic [5:0]  live_count,
    output logic [2:0]  status_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    EXECUTE,
    FINISH,
    ANSWER
  } state_t;

  // Bus register
  logic beat_valid;
  logic [15:0] beat;

  always_ff @(posedge clk) begin
    beat <= tbl_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tbl_valid;
    end
  end

  // Command
  state_t state;
  logic [1:0] beats;
  logic sram_target;
  logic command_sram;
  logic last_data;
  logic execute;

  assign sram_target = target <= 3'd4;
  assign command_sram = beat[14:12] <= 3'd4;
  assign last_data = state == DATA && beat_valid && beats == 2'd3;
  assign sram_wait = state == EXECUTE && sram_target;
  assign execute = state == EXECUTE && (!sram_target || grant);

  // Admission is held from the edge at which the command is complete
  assign hold = (sram_wait & ~grant)
              | (state == IDLE && beat_valid && !beat[15] && command_sram)
              | (last_data && sram_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      beats <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid && beat[15]) begin
            state <= DATA;
          end else if (beat_valid) begin
            state <= EXECUTE;
          end
          beats <= 2'd0;
        end
        DATA: begin
          if (beat_valid) begin
            beats <= beats + 2'd1;
          end
          if (last_data) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (execute) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= ANSWER;
        end
        default: begin
          beats <= beats + 2'd1;
          if (beats == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && beat_valid) begin
      write <= beat[15];
      target <= beat[14:12];
      index <= beat[7:0];
    end
  end

  // Write data, bits 15:0 first
  logic data_clk;

  mce_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (state == DATA && beat_valid),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= {beat, write_data[63:16]};
  end

  // Status clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= 3'd0;
    end else if (execute && write && target == TARGET_STATUS) begin
      status_clear <= write_data[2:0];
    end else begin
      status_clear <= 3'd0;
    end
  end

  // Answer: the word read, sampled one edge after the command took effect
  logic [63:0] word;
  logic [47:0] rest;
  logic answer_clk;

  always_comb begin
    word = 64'd0;
    if (!write) begin
      case (target)
        3'd0: word = group_word;
        3'd1: word = {30'd0, offset_word[0]};
        3'd2: word = {30'd0, offset_word[1]};
        3'd3: word = {30'd0, offset_word[2]};
        3'd4: word = {30'd0, offset_word[3]};
        3'd5: word = {42'd0, live_count, 13'd0, status_flags};
        default: word = 64'd0;
      endcase
    end
  end

  mce_clock_gate u_answer_gate (
      .clk        (clk),
      .enable     (state == FINISH || state == ANSWER),
      .test_enable(test_enable),
      .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == FINISH) begin
      tbl_beat_out <= word[15:0];
      rest <= word[63:16];
    end else begin
      tbl_beat_out <= rest[15:0];
      rest <= {16'd0, rest[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else if (state == FINISH) begin
      tbl_done <= 1'b1;
    end else if (state == ANSWER && beats == 2'd3) begin
      tbl_done <= 1'b0;
    end
  end

endmodule
