// BF16 combiner: sums the load completions of every slice into per-entry partials.
// Four input buffers feed a round-robin pick of one completion a cycle. The partial of
// {slice, entry} is read from the partial banks at the pick edge, registered, added to
// the data in the one-cycle sum loop and written back two edges later. A tag can come
// back before its last sum has landed, so the three newest sums are forwarded: the
// newest inside the loop, the two older ones into the partial register. With LANES = 8
// a completion arrives, passes the pipeline and leaves on res as two halves of eight
// lanes on consecutive cycles.
module mce_combiner #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                test_mode,
    input  logic                scan_in,
    output logic                scan_out,
    input  logic                ld0_valid,
    input  logic                ld0_upper,
    input  logic [4:0]          ld0_entry,
    input  logic                ld0_first,
    input  logic                ld0_last,
    input  logic [1:0]          ld0_status,
    input  logic [16*LANES-1:0] ld0_data,
    output logic                ld0_credit,
    input  logic                ld1_valid,
    input  logic                ld1_upper,
    input  logic [4:0]          ld1_entry,
    input  logic                ld1_first,
    input  logic                ld1_last,
    input  logic [1:0]          ld1_status,
    input  logic [16*LANES-1:0] ld1_data,
    output logic                ld1_credit,
    input  logic                ld2_valid,
    input  logic                ld2_upper,
    input  logic [4:0]          ld2_entry,
    input  logic                ld2_first,
    input  logic                ld2_last,
    input  logic [1:0]          ld2_status,
    input  logic [16*LANES-1:0] ld2_data,
    output logic                ld2_credit,
    input  logic                ld3_valid,
    input  logic                ld3_upper,
    input  logic [4:0]          ld3_entry,
    input  logic                ld3_first,
    input  logic                ld3_last,
    input  logic [1:0]          ld3_status,
    input  logic [16*LANES-1:0] ld3_data,
    output logic                ld3_credit,
    output logic                res_valid,
    output logic                res_upper,
    output logic [1:0]          res_slice,
    output logic [4:0]          res_entry,
    output logic [1:0]          res_status,
    output logic [16*LANES-1:0] res_data,
    output logic [31:0]         stat_word,
    input  logic [3:0]          stat_clear
);

  localparam int HALVES = 16 / LANES;
  localparam int WIDTH = 16 * LANES;
  localparam int BANKS_PER_HALF = LANES / 4;
  localparam logic LAST_HALF = 1'(HALVES - 1);

  // Reset and test
  logic reset_n;
  logic test_enable;

  mce_reset_retime u_reset (
      .clk      (clk),
      .rst_n_in (rst_n),
      .test_mode(test_mode),
      .rst_n_out(reset_n)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = 1'b0;

  // Links of the four slices
  logic             load_valid [4];
  logic             load_upper [4];
  logic [4:0]       load_entry [4];
  logic             load_first [4];
  logic             load_last  [4];
  logic [1:0]       load_status[4];
  logic [WIDTH-1:0] load_data  [4];
  logic [3:0]       credit;

  assign load_valid[0] = ld0_valid;
  assign load_upper[0] = ld0_upper;
  assign load_entry[0] = ld0_entry;
  assign load_first[0] = ld0_first;
  assign load_last[0] = ld0_last;
  assign load_status[0] = ld0_status;
  assign load_data[0] = ld0_data;
  assign load_valid[1] = ld1_valid;
  assign load_upper[1] = ld1_upper;
  assign load_entry[1] = ld1_entry;
  assign load_first[1] = ld1_first;
  assign load_last[1] = ld1_last;
  assign load_status[1] = ld1_status;
  assign load_data[1] = ld1_data;
  assign load_valid[2] = ld2_valid;
  assign load_upper[2] = ld2_upper;
  assign load_entry[2] = ld2_entry;
  assign load_first[2] = ld2_first;
  assign load_last[2] = ld2_last;
  assign load_status[2] = ld2_status;
  assign load_data[2] = ld2_data;
  assign load_valid[3] = ld3_valid;
  assign load_upper[3] = ld3_upper;
  assign load_entry[3] = ld3_entry;
  assign load_first[3] = ld3_first;
  assign load_last[3] = ld3_last;
  assign load_status[3] = ld3_status;
  assign load_data[3] = ld3_data;

  assign ld0_credit = credit[0];
  assign ld1_credit = credit[1];
  assign ld2_credit = credit[2];
  assign ld3_credit = credit[3];

  // Pipeline registers named by the edge that loads them: s0 at the pick and SRAM
  // read, s1 with the partial and the data, s2 with the sum, result at the write-back
  logic             s0_valid;
  logic [1:0]       s0_slice;
  logic [4:0]       s0_entry;
  logic             s0_first;
  logic             s0_last;
  logic [1:0]       s0_status;
  logic [2:0]       s0_place;
  logic             s0_half;
  logic             s0_use_newest;
  logic             s0_forward_sum;
  logic             s0_forward_result;
  logic             s1_valid;
  logic [1:0]       s1_slice;
  logic [4:0]       s1_entry;
  logic             s1_first;
  logic             s1_last;
  logic [1:0]       s1_status;
  logic             s1_half;
  logic [WIDTH-1:0] s1_data;
  logic [WIDTH-1:0] s1_partial;
  logic             s2_valid;
  logic [1:0]       s2_slice;
  logic [4:0]       s2_entry;
  logic             s2_last;
  logic [1:0]       s2_status;
  logic             s2_half;
  logic             s2_invalid;
  logic [WIDTH-1:0] s2_sum;
  logic [WIDTH-1:0] result_data;

  // Input buffers
  logic [3:0]       pending;
  logic [3:0]       pick;
  logic [3:0]       release_place;
  logic [3:0]       overrun;
  logic [2:0]       head_place [4];
  logic [4:0]       head_entry [4];
  logic             head_first [4];
  logic             head_last  [4];
  logic [1:0]       head_status[4];
  logic [WIDTH-1:0] buffer_data[4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_buffer
    mce_combiner_buffer #(
        .LANES(LANES)
    ) u_buffer (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (test_enable),
        .load_valid   (load_valid[slice]),
        .load_upper   (load_upper[slice]),
        .load_entry   (load_entry[slice]),
        .load_first   (load_first[slice]),
        .load_last    (load_last[slice]),
        .load_status  (load_status[slice]),
        .load_data    (load_data[slice]),
        .credit       (credit[slice]),
        .overrun      (overrun[slice]),
        .pending      (pending[slice]),
        .head_place   (head_place[slice]),
        .head_entry   (head_entry[slice]),
        .head_first   (head_first[slice]),
        .head_last    (head_last[slice]),
        .head_status  (head_status[slice]),
        .pick         (pick[slice]),
        .read_place   (s0_place),
        .read_half    (s0_half),
        .read_data    (buffer_data[slice]),
        .release_place(release_place[slice])
    );

    assign release_place[slice] = s0_valid & (s0_slice == 2'(slice)) & (s0_half == LAST_HALF);
  end

  // Round-robin pick, starting after the last slice served
  logic [1:0] last_grant;
  logic [3:0] grant;
  logic [1:0] grant_slice;

  always_comb begin
    grant = '0;
    grant_slice = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (pending[2'(last_grant + 2'(step))]) begin
        grant = 4'b0001 << 2'(last_grant + 2'(step));
        grant_slice = 2'(last_grant + 2'(step));
      end
    end
  end

  // Issue: the second half of the completion in s0, or else the picked head
  logic       second_half;
  logic       issue_valid;
  logic [1:0] issue_slice;
  logic [4:0] issue_entry;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_status;
  logic [2:0] issue_place;
  logic       issue_half;

  assign second_half = s0_valid & (s0_half != LAST_HALF);
  assign pick = second_half ? 4'd0 : grant;

  always_comb begin
    if (second_half) begin
      issue_valid = 1'b1;
      issue_slice = s0_slice;
      issue_entry = s0_entry;
      issue_first = s0_first;
      issue_last = s0_last;
      issue_status = s0_status;
      issue_place = s0_place;
      issue_half = 1'b1;
    end else begin
      issue_valid = pending != 4'd0;
      issue_slice = grant_slice;
      issue_entry = '0;
      issue_first = 1'b0;
      issue_last = 1'b0;
      issue_status = '0;
      issue_place = '0;
      issue_half = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        if (grant[slice]) begin
          issue_entry = head_entry[slice];
          issue_first = head_first[slice];
          issue_last = head_last[slice];
          issue_status = head_status[slice];
          issue_place = head_place[slice];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= '0;
    end else if (pick != 4'd0) begin
      last_grant <= grant_slice;
    end
  end

  // Forward selection: the tag against the three operations ahead of it
  logic match_s0;
  logic match_s1;
  logic match_s2;

  // With two halves the same half of an entry never follows itself, so the in-loop
  // forward exists only at 16 lanes
  assign match_s0 = (HALVES == 1) & s0_valid & (s0_slice == issue_slice) & (s0_entry == issue_entry) & (s0_half == issue_half);
  assign match_s1 = s1_valid & (s1_slice == issue_slice) & (s1_entry == issue_entry) & (s1_half == issue_half);
  assign match_s2 = s2_valid & (s2_slice == issue_slice) & (s2_entry == issue_entry) & (s2_half == issue_half);

  // Pick and read edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_slice <= issue_slice;
    s0_entry <= issue_entry;
    s0_first <= issue_first;
    s0_last <= issue_last;
    s0_status <= issue_status;
    s0_place <= issue_place;
    s0_half <= issue_half;
    s0_use_newest <= match_s0;
    s0_forward_sum <= ~match_s0 & match_s1;
    s0_forward_result <= ~match_s0 & ~match_s1 & match_s2;
  end

  // Partial banks. A first completion needs no partial, so it reads nothing, and a
  // last one writes nothing, since its entry starts again with a first completion.
  logic [3:0]   read_enable;
  logic [3:0]   write_enable;
  logic [255:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_enable
    assign read_enable[bank] = issue_valid & ~issue_first & (issue_half == 1'(bank / BANKS_PER_HALF));
    assign write_enable[bank] = s2_valid & ~s2_last & (s2_half == 1'(bank / BANKS_PER_HALF));
  end

  mce_sram_partial u_partial (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address ({issue_slice, issue_entry}),
      .read_data    (bank_data),
      .write_enable (write_enable),
      .write_address({s2_slice, s2_entry}),
      .write_data   ({HALVES{s2_sum}})
  );

  // Data and partial edge. The partial is the SRAM word, or a sum that has not landed
  // yet: the one in the sum register (two ahead) or in the result register (three ahead).
  logic [WIDTH-1:0] data_next;
  logic [WIDTH-1:0] partial_next;
  logic             data_clk;
  logic             partial_clk;

  assign data_next = buffer_data[s0_slice];

  always_comb begin
    if (s0_forward_sum) begin
      partial_next = s2_sum;
    end else if (s0_forward_result) begin
      partial_next = result_data;
    end else begin
      partial_next = bank_data[WIDTH*s0_half+:WIDTH];
    end
  end

  mce_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (s0_valid),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
  );

  mce_clock_gate u_partial_gate (
      .clk        (clk),
      .enable     (s0_valid & ~s0_first),
      .test_enable(test_enable),
      .gated_clk  (partial_clk)
  );

  always_ff @(posedge data_clk) begin
    s1_data <= data_next;
  end

  always_ff @(posedge partial_clk) begin
    s1_partial <= partial_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_slice <= s0_slice;
    s1_entry <= s0_entry;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_status <= s0_status;
    s1_half <= s0_half;
  end

  // Sum loop: s2_sum back through one adder per lane into s2_sum
  logic [WIDTH-1:0] sum_next;
  logic [LANES-1:0] lane_invalid;
  logic [LANES-1:0] lane_overflow;
  logic             sum_clk;

  // Each lane has its own copy of the loop-forward select, so that the select reaches
  // every lane without a buffer tree in the loop
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic use_newest;

    if (HALVES == 1) begin : g_forward
      always_ff @(posedge clk) begin
        use_newest <= s0_use_newest;
      end
    end else begin : g_no_forward
      assign use_newest = 1'b0;
    end

    mce_bf16_adder u_adder (
        .partial_newest(s2_sum[16*lane+:16]),
        .partial_older (s1_partial[16*lane+:16]),
        .use_newest    (use_newest),
        .data          (s1_data[16*lane+:16]),
        .first         (s1_first),
        .sum           (sum_next[16*lane+:16]),
        .invalid       (lane_invalid[lane]),
        .overflow      (lane_overflow[lane])
    );
  end

  mce_clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (s1_valid),
      .test_enable(test_enable),
      .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s2_sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_slice <= s1_slice;
    s2_entry <= s1_entry;
    s2_last <= s1_last;
    s2_status <= s1_status;
    s2_half <= s1_half;
    s2_invalid <= lane_invalid != '0;
  end

  // Write-back edge: the result register takes each half of a last sum, which leaves
  // as one beat on res, and any sum that the operation being picked will need three
  // edges on. That sum is always the one loaded at the edge before its use, so one
  // register of a half serves both halves.
  logic result_hold;
  logic result_clk;

  assign result_hold = s2_valid & (s2_last | (issue_valid & match_s2));

  mce_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_hold),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= s2_sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s2_valid & s2_last;
    end
  end

  always_ff @(posedge clk) begin
    res_upper <= (HALVES == 2) & s2_half;
    res_slice <= s2_slice;
    res_entry <= s2_entry;
    res_status <= s2_status;
  end

  assign res_data = result_data;

  // Status word. A result's invalid flag is set with its last half, so a NaN in the
  // first half is held for one cycle.
  logic       earlier_half_invalid;
  logic       result_invalid;
  logic [3:0] invalid_set;

  always_ff @(posedge clk) begin
    earlier_half_invalid <= s2_valid & (s2_half != LAST_HALF) & s2_invalid;
  end

  assign result_invalid = s2_valid & s2_last & (s2_half == LAST_HALF) & (s2_invalid | earlier_half_invalid);

  for (genvar slice = 0; slice < 4; slice++) begin : g_invalid
    assign invalid_set[slice] = result_invalid & (s2_slice == 2'(slice));
  end

  mce_combiner_status u_status (
      .clk        (clk),
      .reset_n    (reset_n),
      .invalid_set(invalid_set),
      .overrun_set(overrun),
      .clear      (stat_clear),
      .status_word(stat_word)
  );

endmodule
