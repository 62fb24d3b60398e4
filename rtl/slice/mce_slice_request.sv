// Request side of the expansion slice
//
// A request accepted at edge 0 reads the group table and the first row of
// the four offset banks at edge 1, and the second row at edge 2 when its
// group has more than four members. The words are kept in the request's slot,
// and the first replica is loaded into the egress register at edge 3 when
// the emitter is free, at edge 4 at the latest. The tracking entry is opened
// at edge 3. Table commands take the SRAMs only in cycles that no request
// reads in.
module mce_slice_request
  import mce_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   slice_id,

    // Requests
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [73:0]  req_hdr,
    input  logic [255:0] req_data,

    // Replicas
    output logic         rep_valid,
    input  logic         rep_ready,
    output logic [73:0]  rep_hdr,
    output logic [255:0] rep_data,

    // Table bus
    input  logic         tbl_valid,
    input  logic [15:0]  tbl_beat,
    output logic         tbl_done,
    output logic [15:0]  tbl_beat_out,

    // Entries
    input  logic         alloc_avail,
    input  logic [4:0]   alloc_entry,
    input  logic         alloc_spare,
    output logic         alloc_take,
    output logic         open_valid,
    output logic [4:0]   open_entry,
    output logic [1:0]   open_cls,
    output logic [5:0]   open_port,
    output logic [7:0]   open_tag,
    output logic [3:0]   open_count,
    output logic         open_refused,

    // Slice status
    input  logic [2:0]   status_flags,
    input  logic [5:0]   live_count,
    output logic [2:0]   status_clear
);

  logic test_enable;
  header_t request;

  assign test_enable = scan_en | test_mode;
  assign request = req_hdr;

  // Admission
  logic take;
  logic s0_valid;
  logic [6:0] s0_group;
  logic [1:0] s0_cls;
  logic [3:0] s0_count;
  logic s0_refused;
  logic stall;
  logic slot_avail;
  logic slot_spare;
  logic hold;
  logic count_write;
  logic [63:0] table_data;
  logic [7:0] table_index;

  mce_slice_admit u_admit (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .req_valid  (req_valid),
      .req_group  (request.group),
      .req_ready  (req_ready),
      .take       (take),
      .s0_valid   (s0_valid),
      .s0_group   (s0_group),
      .s0_cls     (s0_cls),
      .s0_count   (s0_count),
      .s0_refused (s0_refused),
      .stall      (stall),
      .alloc_avail(alloc_avail),
      .alloc_spare(alloc_spare),
      .slot_avail (slot_avail),
      .slot_spare (slot_spare),
      .hold       (hold),
      .count_write(count_write),
      .count_index(table_index[6:0]),
      .count_value(table_data[51:48])
  );

  assign alloc_take = take;

  // Edge 0: ingress
  logic [1:0] alloc_slot;
  logic [5:0] s0_port;
  logic [7:0] s0_tag;
  logic [4:0] s0_entry;
  logic [1:0] s0_slot;

  always_ff @(posedge clk) begin
    s0_group <= request.group;
    s0_cls <= request.cls;
    s0_port <= request.port;
    s0_tag <= request.tag;
    s0_entry <= alloc_entry;
    s0_slot <= alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= take;
    end
  end

  // Edge 1: first table read
  logic s1_valid;
  logic [6:0] s1_group;
  logic [1:0] s1_cls;
  logic [5:0] s1_port;
  logic [7:0] s1_tag;
  logic [4:0] s1_entry;
  logic [1:0] s1_slot;
  logic [3:0] s1_count;
  logic s1_early_refused;
  logic s1_second;

  always_ff @(posedge clk) begin
    s1_group <= s0_group;
    s1_cls <= s0_cls;
    s1_port <= s0_port;
    s1_tag <= s0_tag;
    s1_entry <= s0_entry;
    s1_slot <= s0_slot;
    s1_count <= s0_count;
    s1_early_refused <= s0_refused;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  assign s1_second = s1_valid & ~s1_early_refused & s1_count > 4'd4;

  // SRAMs
  logic sram_wait;
  logic grant;
  logic table_write;
  logic [2:0] table_target;
  logic group_enable;
  logic group_write;
  logic [6:0] group_address;
  logic [63:0] group_word;
  logic [7:0] offset_address;
  logic [3:0] offset_enable;
  logic [3:0] offset_write;
  logic [3:0][33:0] offset_word;

  // A table access never meets a request read. req_ready is held low from
  // the edge at which the command is complete until the access, so the count
  // copy and the group word change between two requests.
  assign grant = sram_wait & ~s0_valid & ~s1_second;

  assign group_enable = s0_valid | (grant && table_target == TARGET_GROUP);
  assign group_write = grant && table_write && table_target == TARGET_GROUP;
  assign group_address = s0_valid ? s0_group : table_index[6:0];
  assign count_write = group_write;

  always_comb begin
    if (s0_valid) begin
      offset_address = {s0_group, 1'b0};
    end else if (s1_second) begin
      offset_address = {s1_group, 1'b1};
    end else begin
      offset_address = table_index;
    end
  end

  mce_sram_group u_group (
      .clk       (clk),
      .enable    (group_enable),
      .write     (group_write),
      .address   (group_address),
      .write_data(table_data),
      .read_data (group_word)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign offset_enable[b] = s0_valid | s1_second | (grant && table_target == 3'(b + 1));
    assign offset_write[b] = grant && table_write && table_target == 3'(b + 1);

    mce_sram_offset u_offset (
        .clk       (clk),
        .enable    (offset_enable[b]),
        .write     (offset_write[b]),
        .address   (offset_address),
        .write_data(table_data[33:0]),
        .read_data (offset_word[b])
    );
  end

  // Edge 2: table words registered, refusal decided, second read
  logic s1_op_allowed;
  logic s1_refused;
  logic s2_valid;
  logic [1:0] s2_cls;
  logic [5:0] s2_port;
  logic [7:0] s2_tag;
  logic [4:0] s2_entry;
  logic [1:0] s2_slot;
  logic [3:0] s2_count;
  logic s2_refused;
  logic s2_second;

  // op bit 0 allows stores, bit 1 loads
  assign s1_op_allowed = s1_cls[0] ? group_word[52] : group_word[53];
  assign s1_refused = s1_early_refused | ~s1_op_allowed;

  always_ff @(posedge clk) begin
    s2_cls <= s1_cls;
    s2_port <= s1_port;
    s2_tag <= s1_tag;
    s2_entry <= s1_entry;
    s2_slot <= s1_slot;
    s2_count <= s1_count;
    s2_refused <= s1_refused;
    s2_second <= s1_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Edge 3: entry opened
  always_ff @(posedge clk) begin
    open_entry <= s2_entry;
    open_cls <= s2_cls;
    open_port <= s2_port;
    open_tag <= s2_tag;
    open_count <= s2_count;
    open_refused <= s2_refused;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= s2_valid;
    end
  end

  // Emitter and egress
  logic egress_full;
  logic push;
  logic [73:0] push_hdr;
  logic [255:0] push_data;

  mce_slice_emitter u_emitter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .slice_id    (slice_id),
      .ready       (req_ready),
      .take        (take),
      .req_data    (req_data),
      .req_addr    (request.addr),
      .req_cls     (request.cls),
      .alloc_slot  (alloc_slot),
      .slot_avail  (slot_avail),
      .slot_spare  (slot_spare),
      .row0_load   (s1_valid & ~s1_early_refused),
      .row0_slot   (s1_slot),
      .row0_entry  (s1_entry),
      .row0_members(group_word[47:0]),
      .row0_count  (s1_count),
      .row0_offset (offset_word),
      .row1_load   (s2_second & ~s2_refused),
      .row1_slot   (s2_slot),
      .row1_offset (offset_word),
      .queue_push  (s1_valid & ~s1_refused),
      .queue_slot  (s1_slot),
      .refuse_free (s1_valid & s1_refused),
      .refuse_slot (s1_slot),
      .egress_full (egress_full),
      .push        (push),
      .push_hdr    (push_hdr),
      .push_data   (push_data)
  );

  mce_slice_egress u_egress (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .push       (push),
      .push_hdr   (push_hdr),
      .push_data  (push_data),
      .full       (egress_full),
      .stall      (stall),
      .rep_valid  (rep_valid),
      .rep_ready  (rep_ready),
      .rep_hdr    (rep_hdr),
      .rep_data   (rep_data)
  );

  // Table bus endpoint
  mce_slice_table u_table (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .tbl_valid   (tbl_valid),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done),
      .tbl_beat_out(tbl_beat_out),
      .sram_wait   (sram_wait),
      .hold        (hold),
      .grant       (grant),
      .write       (table_write),
      .target      (table_target),
      .index       (table_index),
      .write_data  (table_data),
      .group_word  (group_word),
      .offset_word (offset_word),
      .status_flags(status_flags),
      .live_count  (live_count),
      .status_clear(status_clear)
  );

endmodule
