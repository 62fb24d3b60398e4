// Slice stand-in for the top unit bench: a table bus endpoint with its own table
// words, registered echoes of the four link ports, and random combiner traffic.
module mce_slice #(
    parameter int LINK_BEATS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic [  1:0] slice_id,
    input  logic         req_valid,
    input  logic [ 73:0] req_hdr,
    input  logic [255:0] req_data,
    output logic         req_ready,
    output logic         rep_valid,
    output logic [ 73:0] rep_hdr,
    output logic [255:0] rep_data,
    input  logic         rep_ready,
    input  logic         cpl_valid,
    input  logic [ 73:0] cpl_hdr,
    input  logic [255:0] cpl_data,
    output logic         cpl_ready,
    output logic         rsp_valid,
    output logic [ 73:0] rsp_hdr,
    output logic [255:0] rsp_data,
    input  logic         rsp_ready,
    output logic         cmb_valid,
    output logic         cmb_upper,
    output logic [  4:0] cmb_entry,
    output logic         cmb_first,
    output logic         cmb_last,
    output logic [  1:0] cmb_status,
    output logic [256/LINK_BEATS-1:0] cmb_data,
    input  logic         cmb_credit,
    input  logic         res_valid,
    input  logic         res_upper,
    input  logic [  4:0] res_entry,
    input  logic [  1:0] res_status,
    input  logic [256/LINK_BEATS-1:0] res_data,
    input  logic         tbl_valid,
    input  logic [ 15:0] tbl_beat,
    output logic         tbl_done,
    output logic [ 15:0] tbl_beat_out
);
  import top_unit_pkg::*;

  typedef enum {IDLE, WRITE_DATA, DELAY, ANSWER} state_t;

  logic        retimed_rst_n;
  state_t      state;
  int          count;
  logic        cmd_write;
  logic [ 2:0] cmd_target;
  logic [ 7:0] cmd_index;
  logic [63:0] cmd_data;
  logic [63:0] answer;
  logic [63:0] group_table[128];
  logic [33:0] offset_bank[4][256];

  initial begin
    for (int g = 0; g < 128; g++) group_table[g] = '0;
    for (int b = 0; b < 4; b++) for (int i = 0; i < 256; i++) offset_bank[b][i] = '0;
  end

  assign scan_out = scan_in;

  always_ff @(posedge clk) retimed_rst_n <= rst_n;

  function automatic logic [63:0] read_word(input logic [2:0] target, input logic [7:0] index);
    case (target)
      3'd0: return group_table[index[6:0]];
      3'd1, 3'd2, 3'd3, 3'd4: return {30'b0, offset_bank[target-1][index]};
      3'd5: return {42'b0, slice_live[slice_id], 13'b0, slice_flags[slice_id]};
      default: return '0;
    endcase
  endfunction

  // Table endpoint
  always @(posedge clk) begin
    if (!retimed_rst_n) begin
      state = IDLE;
      tbl_done <= 1'b0;
      tbl_beat_out <= '0;
      table_busy[slice_id] = 1'b0;
    end else begin
      tbl_done <= 1'b0;
      tbl_beat_out <= '0;
      case (state)
        IDLE: begin
          if (tbl_valid) begin
            commands[slice_id]++;
            table_busy[slice_id] = 1'b1;
            cmd_write = tbl_beat[15];
            cmd_target = tbl_beat[14:12];
            cmd_index = tbl_beat[7:0];
            if (tbl_beat[11:8] != 4'b0) fail($sformatf("slice %0d: head beat %h", slice_id, tbl_beat));
            count = 0;
            if (cmd_write) state = WRITE_DATA;
            else begin
              state = DELAY;
              count = answer_delay[slice_id];
            end
          end
        end
        WRITE_DATA: begin
          if (!tbl_valid) fail($sformatf("slice %0d: gap in write beats", slice_id));
          cmd_data[16*count+:16] = tbl_beat;
          count++;
          if (count == 4) begin
            state = DELAY;
            count = answer_delay[slice_id];
          end
        end
        DELAY: begin
          if (tbl_valid) fail($sformatf("slice %0d: beat while busy", slice_id));
          if (count > 0) count--;
          else begin
            if (cmd_write) begin
              writes_applied[slice_id]++;
              case (cmd_target)
                3'd0: group_table[cmd_index[6:0]] = cmd_data;
                3'd1, 3'd2, 3'd3, 3'd4: offset_bank[cmd_target-1][cmd_index] = cmd_data[33:0];
                3'd5: slice_flags[slice_id] = slice_flags[slice_id] & ~cmd_data[2:0];
                default: ;
              endcase
              answer = '0;
            end else begin
              answer = read_word(cmd_target, cmd_index);
            end
            tbl_done <= 1'b1;
            tbl_beat_out <= answer[15:0];
            count = 1;
            state = ANSWER;
          end
        end
        ANSWER: begin
          if (tbl_valid) fail($sformatf("slice %0d: beat while answering", slice_id));
          tbl_done <= 1'b1;
          tbl_beat_out <= answer[16*count+:16];
          count++;
          if (count == 4) begin
            state = IDLE;
            table_busy[slice_id] = 1'b0;
          end
        end
      endcase
    end
  end

  // Link ports: registered echoes, the replica carrying the slice number
  always_ff @(posedge clk) begin
    if (!retimed_rst_n) begin
      req_ready <= 1'b0;
      rep_valid <= 1'b0;
      rep_hdr   <= '0;
      rep_data  <= '0;
      cpl_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_hdr   <= '0;
      rsp_data  <= '0;
    end else begin
      req_ready <= rep_ready;
      rep_valid <= req_valid;
      rep_hdr   <= {req_hdr[73:49], slice_id, req_hdr[46:0]};
      rep_data  <= req_data;
      cpl_ready <= rsp_ready;
      rsp_valid <= cpl_valid;
      rsp_hdr   <= cpl_hdr;
      rsp_data  <= cpl_data;
    end
  end

  // Random combiner traffic. With two beats the upper beat follows its lower
  // beat in the next cycle with the same entry, marks and status.
  always_ff @(posedge clk) begin
    if (!retimed_rst_n) begin
      cmb_valid  <= 1'b0;
      cmb_upper  <= 1'b0;
      cmb_entry  <= '0;
      cmb_first  <= 1'b0;
      cmb_last   <= 1'b0;
      cmb_status <= '0;
      cmb_data   <= '0;
    end else if (LINK_BEATS == 2 && cmb_valid && !cmb_upper) begin
      cmb_upper  <= 1'b1;
      for (int w = 0; w < 8 / LINK_BEATS; w++) cmb_data[32*w+:32] <= $urandom;
    end else begin
      cmb_valid  <= traffic & ($urandom_range(0, 1) == 1);
      cmb_upper  <= 1'b0;
      cmb_entry  <= 5'($urandom);
      cmb_first  <= 1'($urandom);
      cmb_last   <= 1'($urandom);
      cmb_status <= 2'($urandom);
      for (int w = 0; w < 8 / LINK_BEATS; w++) cmb_data[32*w+:32] <= $urandom;
    end
  end

endmodule
