// Expansion slice partition
module mce_slice
  import mce_pkg::*;
#(
    parameter int LINK_BEATS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic [1:0]   slice_id,

    // Requests, west
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [73:0]  req_hdr,
    input  logic [255:0] req_data,

    // Replicas, north
    output logic         rep_valid,
    input  logic         rep_ready,
    output logic [73:0]  rep_hdr,
    output logic [255:0] rep_data,

    // Member completions, east
    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [73:0]  cpl_hdr,
    input  logic [255:0] cpl_data,

    // Requester completions, south
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [73:0]  rsp_hdr,
    output logic [255:0] rsp_data,

    // Combiner link, south
    output logic         cmb_valid,
    output logic         cmb_upper,
    output logic [4:0]   cmb_entry,
    output logic         cmb_first,
    output logic         cmb_last,
    output logic [1:0]   cmb_status,
    output logic [256/LINK_BEATS-1:0] cmb_data,
    input  logic         cmb_credit,
    input  logic         res_valid,
    input  logic         res_upper,
    input  logic [4:0]   res_entry,
    input  logic [1:0]   res_status,
    input  logic [256/LINK_BEATS-1:0] res_data,

    // Table bus, south
    input  logic         tbl_valid,
    input  logic [15:0]  tbl_beat,
    output logic         tbl_done,
    output logic [15:0]  tbl_beat_out
);

  // Core reset, retimed at the partition edge
  logic core_rst_n;

  mce_reset_retime u_reset (
      .clk      (clk),
      .rst_n_in (rst_n),
      .test_mode(test_mode),
      .rst_n_out(core_rst_n)
  );

  // The flow stitches the scan chain
  assign scan_out = 1'b0;

  // Request unit
  logic alloc_avail;
  logic [4:0] alloc_entry;
  logic alloc_spare;
  logic alloc_take;
  logic open_valid;
  logic [4:0] open_entry;
  logic [1:0] open_cls;
  logic [5:0] open_port;
  logic [7:0] open_tag;
  logic [3:0] open_count;
  logic open_refused;
  logic [2:0] status_flags;
  logic [5:0] live_count;
  logic [2:0] status_clear;

  mce_slice_request u_request (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .slice_id    (slice_id),
      .req_valid   (req_valid),
      .req_ready   (req_ready),
      .req_hdr     (req_hdr),
      .req_data    (req_data),
      .rep_valid   (rep_valid),
      .rep_ready   (rep_ready),
      .rep_hdr     (rep_hdr),
      .rep_data    (rep_data),
      .tbl_valid   (tbl_valid),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done),
      .tbl_beat_out(tbl_beat_out),
      .alloc_avail (alloc_avail),
      .alloc_entry (alloc_entry),
      .alloc_spare (alloc_spare),
      .alloc_take  (alloc_take),
      .open_valid  (open_valid),
      .open_entry  (open_entry),
      .open_cls    (open_cls),
      .open_port   (open_port),
      .open_tag    (open_tag),
      .open_count  (open_count),
      .open_refused(open_refused),
      .status_flags(status_flags),
      .live_count  (live_count),
      .status_clear(status_clear)
  );

  // Tracking and completion unit
  mce_slice_track #(
      .LINK_BEATS(LINK_BEATS)
  ) u_track (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .slice_id    (slice_id),
      .cpl_valid   (cpl_valid),
      .cpl_ready   (cpl_ready),
      .cpl_hdr     (cpl_hdr),
      .cpl_data    (cpl_data),
      .rsp_valid   (rsp_valid),
      .rsp_ready   (rsp_ready),
      .rsp_hdr     (rsp_hdr),
      .rsp_data    (rsp_data),
      .cmb_valid   (cmb_valid),
      .cmb_upper   (cmb_upper),
      .cmb_entry   (cmb_entry),
      .cmb_first   (cmb_first),
      .cmb_last    (cmb_last),
      .cmb_status  (cmb_status),
      .cmb_data    (cmb_data),
      .cmb_credit  (cmb_credit),
      .res_valid   (res_valid),
      .res_upper   (res_upper),
      .res_entry   (res_entry),
      .res_status  (res_status),
      .res_data    (res_data),
      .alloc_avail (alloc_avail),
      .alloc_entry (alloc_entry),
      .alloc_spare (alloc_spare),
      .alloc_take  (alloc_take),
      .open_valid  (open_valid),
      .open_entry  (open_entry),
      .open_cls    (open_cls),
      .open_port   (open_port),
      .open_tag    (open_tag),
      .open_count  (open_count),
      .open_refused(open_refused),
      .status_flags(status_flags),
      .live_count  (live_count),
      .status_clear(status_clear)
  );

endmodule
