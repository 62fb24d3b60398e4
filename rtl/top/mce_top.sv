// Top level: four slices, the combiner, the APB block and table controller, the
// register stages on every link between the partitions, and the skid stages on the
// requester completions of slices 1 and 3.
module mce_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         req0_valid,
    input  logic [ 73:0] req0_hdr,
    input  logic [255:0] req0_data,
    output logic         req0_ready,
    input  logic         req1_valid,
    input  logic [ 73:0] req1_hdr,
    input  logic [255:0] req1_data,
    output logic         req1_ready,
    input  logic         req2_valid,
    input  logic [ 73:0] req2_hdr,
    input  logic [255:0] req2_data,
    output logic         req2_ready,
    input  logic         req3_valid,
    input  logic [ 73:0] req3_hdr,
    input  logic [255:0] req3_data,
    output logic         req3_ready,
    output logic         rep0_valid,
    output logic [ 73:0] rep0_hdr,
    output logic [255:0] rep0_data,
    input  logic         rep0_ready,
    output logic         rep1_valid,
    output logic [ 73:0] rep1_hdr,
    output logic [255:0] rep1_data,
    input  logic         rep1_ready,
    output logic         rep2_valid,
    output logic [ 73:0] rep2_hdr,
    output logic [255:0] rep2_data,
    input  logic         rep2_ready,
    output logic         rep3_valid,
    output logic [ 73:0] rep3_hdr,
    output logic [255:0] rep3_data,
    input  logic         rep3_ready,
    input  logic         cpl0_valid,
    input  logic [ 73:0] cpl0_hdr,
    input  logic [255:0] cpl0_data,
    output logic         cpl0_ready,
    input  logic         cpl1_valid,
    input  logic [ 73:0] cpl1_hdr,
    input  logic [255:0] cpl1_data,
    output logic         cpl1_ready,
    input  logic         cpl2_valid,
    input  logic [ 73:0] cpl2_hdr,
    input  logic [255:0] cpl2_data,
    output logic         cpl2_ready,
    input  logic         cpl3_valid,
    input  logic [ 73:0] cpl3_hdr,
    input  logic [255:0] cpl3_data,
    output logic         cpl3_ready,
    output logic         rsp0_valid,
    output logic [ 73:0] rsp0_hdr,
    output logic [255:0] rsp0_data,
    input  logic         rsp0_ready,
    output logic         rsp1_valid,
    output logic [ 73:0] rsp1_hdr,
    output logic [255:0] rsp1_data,
    input  logic         rsp1_ready,
    output logic         rsp2_valid,
    output logic [ 73:0] rsp2_hdr,
    output logic [255:0] rsp2_data,
    input  logic         rsp2_ready,
    output logic         rsp3_valid,
    output logic [ 73:0] rsp3_hdr,
    output logic [255:0] rsp3_data,
    input  logic         rsp3_ready,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [ 11:0] apb_paddr,
    input  logic [ 31:0] apb_pwdata,
    output logic [ 31:0] apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [  6:0] scan_in,
    output logic [  6:0] scan_out
);

  // Lanes of the combiner, and the beats of a completion on every link between
  // the slices and the combiner. The partitions are hardened with their own
  // parameter defaults (LANES of mce_combiner, LINK_BEATS of mce_slice), and
  // the instances below take no overrides, so a 16-lane engine changes LANES
  // here and both defaults.
  localparam int LANES = 8;
  localparam int LINK_BEATS = 16 / LANES;
  localparam int LINK_WIDTH = 256 / LINK_BEATS;

  // Resets
  logic               core_rst_n;
  logic               top_rst_n;
  logic               apb_rst_n;
  logic               pready_rst_n;
  logic               core_rst_n_apb;
  logic               apb_rst_n_core;
  logic               handshake_rst_n;
  logic               test_enable;

  // Slice to combiner links
  logic [3:0]                 cmb_valid;
  logic [3:0]                 cmb_upper;
  logic [3:0][           4:0] cmb_entry;
  logic [3:0]                 cmb_first;
  logic [3:0]                 cmb_last;
  logic [3:0][           1:0] cmb_status;
  logic [3:0][LINK_WIDTH-1:0] cmb_data;
  logic [3:0]                 cmb_credit;
  logic [3:0]                 ld_valid;
  logic [3:0]                 ld_upper;
  logic [3:0][           4:0] ld_entry;
  logic [3:0]                 ld_first;
  logic [3:0]                 ld_last;
  logic [3:0]                 ld_error;
  logic [3:0][LINK_WIDTH-1:0] ld_data;
  logic [3:0]                 ld_credit;

  // Requester completions at the slices, and the free header bits at the ports
  logic [3:0]         slice_rsp_valid;
  logic [3:0][ 73:0]  slice_rsp_hdr;
  logic [3:0][255:0]  slice_rsp_data;
  logic [3:0]         slice_rsp_ready;
  logic [3:0][ 16:0]  rsp_free;

  // Replica headers at the slices
  logic [3:0][ 73:0]  slice_rep_hdr;

  // Results
  logic                  res_valid;
  logic                  res_upper;
  logic [           1:0] res_slice;
  logic [           4:0] res_entry;
  logic [           1:0] res_status;
  logic [LINK_WIDTH-1:0] res_data;
  logic [           3:0] north_res_valid;
  logic                  north_res_upper;
  logic [           4:0] north_res_entry;
  logic [           1:0] north_res_status;
  logic [LINK_WIDTH-1:0] north_res_data;
  logic [           3:0] south_res_valid;
  logic                  south_res_upper;
  logic [           4:0] south_res_entry;
  logic [           1:0] south_res_status;
  logic [LINK_WIDTH-1:0] south_res_data;

  // Table bus
  logic [3:0]         tbl_valid;
  logic [ 15:0]       tbl_beat;
  logic [3:0]         tbl_done;
  logic [3:0][ 15:0]  tbl_beat_out;

  // Crossings
  logic               apb_end_in_reset;
  logic               cmd_toggle;
  logic               cmd_write;
  logic [  1:0]       cmd_slice;
  logic [  2:0]       cmd_target;
  logic [  7:0]       cmd_index;
  logic [ 63:0]       cmd_data;
  logic               cmd_ack_toggle;
  logic               core_ready;
  logic [ 63:0]       answer_data;
  logic [ 31:0]       stat_word;
  logic [ 31:0]       stat_hold;
  logic               stat_toggle;
  logic               stat_ack;
  logic               clear_toggle;
  logic [  3:0]       clear_slices;
  logic               clear_ack;
  logic [  3:0]       stat_clear;

  assign test_enable = scan_en | test_mode;

  // Reset synchronizers, each reset also into the other domain
  mce_reset_sync u_core_reset_sync (
      .clk        (clk),
      .rst_n_async(rst_n),
      .test_mode  (test_mode),
      .rst_n_sync (core_rst_n)
  );

  mce_reset_sync u_apb_reset_sync (
      .clk        (pclk),
      .rst_n_async(presetn),
      .test_mode  (test_mode),
      .rst_n_sync (apb_rst_n)
  );

  // pready has its own synchronizer without the test bypass, so that no test-mode path
  // runs from presetn to apb_pready.
  mce_reset_sync u_pready_reset_sync (
      .clk        (pclk),
      .rst_n_async(presetn),
      .test_mode  (1'b0),
      .rst_n_sync (pready_rst_n)
  );

  mce_reset_sync u_core_reset_to_apb (
      .clk        (pclk),
      .rst_n_async(rst_n),
      .test_mode  (test_mode),
      .rst_n_sync (core_rst_n_apb)
  );

  mce_reset_sync u_apb_reset_to_core (
      .clk        (clk),
      .rst_n_async(presetn),
      .test_mode  (test_mode),
      .rst_n_sync (apb_rst_n_core)
  );

  // The top's own clk registers leave reset on the same edge as the partitions.
  mce_reset_retime u_core_reset_retime (
      .clk      (clk),
      .rst_n_in (core_rst_n),
      .test_mode(test_mode),
      .rst_n_out(top_rst_n)
  );

  mce_top_handshake_reset u_handshake_reset (
      .clk             (clk),
      .core_rst_n      (top_rst_n),
      .apb_rst_n       (apb_rst_n_core),
      .apb_end_in_reset(apb_end_in_reset),
      .handshake_rst_n (handshake_rst_n)
  );

  // APB block
  mce_top_apb u_apb (
      .pclk          (pclk),
      .apb_rst_n     (apb_rst_n),
      .pready_rst_n  (pready_rst_n),
      .core_rst_n    (core_rst_n_apb),
      .psel          (apb_psel),
      .penable       (apb_penable),
      .pwrite        (apb_pwrite),
      .paddr         (apb_paddr),
      .pwdata        (apb_pwdata),
      .prdata        (apb_prdata),
      .pready        (apb_pready),
      .pslverr       (apb_pslverr),
      .end_in_reset  (apb_end_in_reset),
      .cmd_toggle    (cmd_toggle),
      .cmd_write     (cmd_write),
      .cmd_slice     (cmd_slice),
      .cmd_target    (cmd_target),
      .cmd_index     (cmd_index),
      .cmd_data      (cmd_data),
      .cmd_ack_toggle(cmd_ack_toggle),
      .core_ready    (core_ready),
      .answer_data   (answer_data),
      .stat_toggle   (stat_toggle),
      .stat_hold     (stat_hold),
      .stat_ack      (stat_ack),
      .clear_toggle  (clear_toggle),
      .clear_slices  (clear_slices),
      .clear_ack     (clear_ack)
  );

  // Table controller
  mce_top_table u_table (
      .clk            (clk),
      .rst_n          (top_rst_n),
      .handshake_rst_n(handshake_rst_n),
      .cmd_toggle     (cmd_toggle),
      .cmd_write      (cmd_write),
      .cmd_slice      (cmd_slice),
      .cmd_target     (cmd_target),
      .cmd_index      (cmd_index),
      .cmd_data       (cmd_data),
      .cmd_ack_toggle (cmd_ack_toggle),
      .core_ready     (core_ready),
      .answer_data    (answer_data),
      .tbl_valid      (tbl_valid),
      .tbl_beat       (tbl_beat),
      .tbl_done       (tbl_done),
      .tbl_beat_out   (tbl_beat_out)
  );

  // Combiner status and clear
  mce_top_status u_status (
      .clk            (clk),
      .handshake_rst_n(handshake_rst_n),
      .stat_word      (stat_word),
      .stat_hold      (stat_hold),
      .stat_toggle    (stat_toggle),
      .stat_ack       (stat_ack),
      .clear_toggle   (clear_toggle),
      .clear_slices   (clear_slices),
      .clear_ack      (clear_ack),
      .stat_clear     (stat_clear)
  );

  // Slices. Status and slice of a request, and group and addr of a member completion,
  // are ignored by the engine, so they are tied to 0 at the slices' pins instead of
  // wired from the ports.
  mce_slice u_slice0 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[0]),
      .scan_out    (scan_out[0]),
      .slice_id    (2'd0),
      .req_valid   (req0_valid),
      .req_hdr     ({req0_hdr[73:51], 4'd0, req0_hdr[46:0]}),
      .req_data    (req0_data),
      .req_ready   (req0_ready),
      .rep_valid   (rep0_valid),
      .rep_hdr     (slice_rep_hdr[0]),
      .rep_data    (rep0_data),
      .rep_ready   (rep0_ready),
      .cpl_valid   (cpl0_valid),
      .cpl_hdr     ({cpl0_hdr[73:58], 7'd0, cpl0_hdr[50:47], 47'd0}),
      .cpl_data    (cpl0_data),
      .cpl_ready   (cpl0_ready),
      .rsp_valid   (slice_rsp_valid[0]),
      .rsp_hdr     (slice_rsp_hdr[0]),
      .rsp_data    (slice_rsp_data[0]),
      .rsp_ready   (slice_rsp_ready[0]),
      .cmb_valid   (cmb_valid[0]),
      .cmb_upper   (cmb_upper[0]),
      .cmb_entry   (cmb_entry[0]),
      .cmb_first   (cmb_first[0]),
      .cmb_last    (cmb_last[0]),
      .cmb_status  (cmb_status[0]),
      .cmb_data    (cmb_data[0]),
      .cmb_credit  (cmb_credit[0]),
      .res_valid   (north_res_valid[0]),
      .res_upper   (north_res_upper),
      .res_entry   (north_res_entry),
      .res_status  (north_res_status),
      .res_data    (north_res_data),
      .tbl_valid   (tbl_valid[0]),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done[0]),
      .tbl_beat_out(tbl_beat_out[0])
  );

  mce_slice u_slice1 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[1]),
      .scan_out    (scan_out[1]),
      .slice_id    (2'd1),
      .req_valid   (req1_valid),
      .req_hdr     ({req1_hdr[73:51], 4'd0, req1_hdr[46:0]}),
      .req_data    (req1_data),
      .req_ready   (req1_ready),
      .rep_valid   (rep1_valid),
      .rep_hdr     (slice_rep_hdr[1]),
      .rep_data    (rep1_data),
      .rep_ready   (rep1_ready),
      .cpl_valid   (cpl1_valid),
      .cpl_hdr     ({cpl1_hdr[73:58], 7'd0, cpl1_hdr[50:47], 47'd0}),
      .cpl_data    (cpl1_data),
      .cpl_ready   (cpl1_ready),
      .rsp_valid   (slice_rsp_valid[1]),
      .rsp_hdr     (slice_rsp_hdr[1]),
      .rsp_data    (slice_rsp_data[1]),
      .rsp_ready   (slice_rsp_ready[1]),
      .cmb_valid   (cmb_valid[1]),
      .cmb_upper   (cmb_upper[1]),
      .cmb_entry   (cmb_entry[1]),
      .cmb_first   (cmb_first[1]),
      .cmb_last    (cmb_last[1]),
      .cmb_status  (cmb_status[1]),
      .cmb_data    (cmb_data[1]),
      .cmb_credit  (cmb_credit[1]),
      .res_valid   (north_res_valid[1]),
      .res_upper   (north_res_upper),
      .res_entry   (north_res_entry),
      .res_status  (north_res_status),
      .res_data    (north_res_data),
      .tbl_valid   (tbl_valid[1]),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done[1]),
      .tbl_beat_out(tbl_beat_out[1])
  );

  mce_slice u_slice2 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[2]),
      .scan_out    (scan_out[2]),
      .slice_id    (2'd2),
      .req_valid   (req2_valid),
      .req_hdr     ({req2_hdr[73:51], 4'd0, req2_hdr[46:0]}),
      .req_data    (req2_data),
      .req_ready   (req2_ready),
      .rep_valid   (rep2_valid),
      .rep_hdr     (slice_rep_hdr[2]),
      .rep_data    (rep2_data),
      .rep_ready   (rep2_ready),
      .cpl_valid   (cpl2_valid),
      .cpl_hdr     ({cpl2_hdr[73:58], 7'd0, cpl2_hdr[50:47], 47'd0}),
      .cpl_data    (cpl2_data),
      .cpl_ready   (cpl2_ready),
      .rsp_valid   (slice_rsp_valid[2]),
      .rsp_hdr     (slice_rsp_hdr[2]),
      .rsp_data    (slice_rsp_data[2]),
      .rsp_ready   (slice_rsp_ready[2]),
      .cmb_valid   (cmb_valid[2]),
      .cmb_upper   (cmb_upper[2]),
      .cmb_entry   (cmb_entry[2]),
      .cmb_first   (cmb_first[2]),
      .cmb_last    (cmb_last[2]),
      .cmb_status  (cmb_status[2]),
      .cmb_data    (cmb_data[2]),
      .cmb_credit  (cmb_credit[2]),
      .res_valid   (south_res_valid[2]),
      .res_upper   (south_res_upper),
      .res_entry   (south_res_entry),
      .res_status  (south_res_status),
      .res_data    (south_res_data),
      .tbl_valid   (tbl_valid[2]),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done[2]),
      .tbl_beat_out(tbl_beat_out[2])
  );

  mce_slice u_slice3 (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[3]),
      .scan_out    (scan_out[3]),
      .slice_id    (2'd3),
      .req_valid   (req3_valid),
      .req_hdr     ({req3_hdr[73:51], 4'd0, req3_hdr[46:0]}),
      .req_data    (req3_data),
      .req_ready   (req3_ready),
      .rep_valid   (rep3_valid),
      .rep_hdr     (slice_rep_hdr[3]),
      .rep_data    (rep3_data),
      .rep_ready   (rep3_ready),
      .cpl_valid   (cpl3_valid),
      .cpl_hdr     ({cpl3_hdr[73:58], 7'd0, cpl3_hdr[50:47], 47'd0}),
      .cpl_data    (cpl3_data),
      .cpl_ready   (cpl3_ready),
      .rsp_valid   (slice_rsp_valid[3]),
      .rsp_hdr     (slice_rsp_hdr[3]),
      .rsp_data    (slice_rsp_data[3]),
      .rsp_ready   (slice_rsp_ready[3]),
      .cmb_valid   (cmb_valid[3]),
      .cmb_upper   (cmb_upper[3]),
      .cmb_entry   (cmb_entry[3]),
      .cmb_first   (cmb_first[3]),
      .cmb_last    (cmb_last[3]),
      .cmb_status  (cmb_status[3]),
      .cmb_data    (cmb_data[3]),
      .cmb_credit  (cmb_credit[3]),
      .res_valid   (south_res_valid[3]),
      .res_upper   (south_res_upper),
      .res_entry   (south_res_entry),
      .res_status  (south_res_status),
      .res_data    (south_res_data),
      .tbl_valid   (tbl_valid[3]),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done[3]),
      .tbl_beat_out(tbl_beat_out[3])
  );

  // Link stages. A refused request sends nothing to the combiner, so cmb_status[1] is
  // always 0. It has no register, and the combiner's ld_status[1] pins are tied to 0.
  mce_top_link #(
      .WIDTH(LINK_WIDTH)
  ) u_link0 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .cmb_valid  (cmb_valid[0]),
      .cmb_upper  (cmb_upper[0]),
      .cmb_entry  (cmb_entry[0]),
      .cmb_first  (cmb_first[0]),
      .cmb_last   (cmb_last[0]),
      .cmb_error  (cmb_status[0][0]),
      .cmb_data   (cmb_data[0]),
      .cmb_credit (cmb_credit[0]),
      .ld_valid   (ld_valid[0]),
      .ld_upper   (ld_upper[0]),
      .ld_entry   (ld_entry[0]),
      .ld_first   (ld_first[0]),
      .ld_last    (ld_last[0]),
      .ld_error   (ld_error[0]),
      .ld_data    (ld_data[0]),
      .ld_credit  (ld_credit[0])
  );

  mce_top_link #(
      .WIDTH(LINK_WIDTH)
  ) u_link1 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .cmb_valid  (cmb_valid[1]),
      .cmb_upper  (cmb_upper[1]),
      .cmb_entry  (cmb_entry[1]),
      .cmb_first  (cmb_first[1]),
      .cmb_last   (cmb_last[1]),
      .cmb_error  (cmb_status[1][0]),
      .cmb_data   (cmb_data[1]),
      .cmb_credit (cmb_credit[1]),
      .ld_valid   (ld_valid[1]),
      .ld_upper   (ld_upper[1]),
      .ld_entry   (ld_entry[1]),
      .ld_first   (ld_first[1]),
      .ld_last    (ld_last[1]),
      .ld_error   (ld_error[1]),
      .ld_data    (ld_data[1]),
      .ld_credit  (ld_credit[1])
  );

  mce_top_link #(
      .WIDTH(LINK_WIDTH)
  ) u_link2 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .cmb_valid  (cmb_valid[2]),
      .cmb_upper  (cmb_upper[2]),
      .cmb_entry  (cmb_entry[2]),
      .cmb_first  (cmb_first[2]),
      .cmb_last   (cmb_last[2]),
      .cmb_error  (cmb_status[2][0]),
      .cmb_data   (cmb_data[2]),
      .cmb_credit (cmb_credit[2]),
      .ld_valid   (ld_valid[2]),
      .ld_upper   (ld_upper[2]),
      .ld_entry   (ld_entry[2]),
      .ld_first   (ld_first[2]),
      .ld_last    (ld_last[2]),
      .ld_error   (ld_error[2]),
      .ld_data    (ld_data[2]),
      .ld_credit  (ld_credit[2])
  );

  mce_top_link #(
      .WIDTH(LINK_WIDTH)
  ) u_link3 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .cmb_valid  (cmb_valid[3]),
      .cmb_upper  (cmb_upper[3]),
      .cmb_entry  (cmb_entry[3]),
      .cmb_first  (cmb_first[3]),
      .cmb_last   (cmb_last[3]),
      .cmb_error  (cmb_status[3][0]),
      .cmb_data   (cmb_data[3]),
      .cmb_credit (cmb_credit[3]),
      .ld_valid   (ld_valid[3]),
      .ld_upper   (ld_upper[3]),
      .ld_entry   (ld_entry[3]),
      .ld_first   (ld_first[3]),
      .ld_last    (ld_last[3]),
      .ld_error   (ld_error[3]),
      .ld_data    (ld_data[3]),
      .ld_credit  (ld_credit[3])
  );

  // Result stage, one copy for each row of slices: a single register drove
  // every slice's result pins across the die, and the global router could not
  // route its four-pin nets without crossing a slice where the slice leaves it
  // no horizontal track
  mce_top_result #(
      .WIDTH(LINK_WIDTH)
  ) u_result_north (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .test_enable (test_enable),
      .res_valid   (res_valid),
      .res_upper   (res_upper),
      .res_slice   (res_slice),
      .res_entry   (res_entry),
      .res_status  (res_status),
      .res_data    (res_data),
      .slice_valid (north_res_valid),
      .slice_upper (north_res_upper),
      .slice_entry (north_res_entry),
      .slice_status(north_res_status),
      .slice_data  (north_res_data)
  );

  mce_top_result #(
      .WIDTH(LINK_WIDTH)
  ) u_result_south (
      .clk         (clk),
      .rst_n       (top_rst_n),
      .test_enable (test_enable),
      .res_valid   (res_valid),
      .res_upper   (res_upper),
      .res_slice   (res_slice),
      .res_entry   (res_entry),
      .res_status  (res_status),
      .res_data    (res_data),
      .slice_valid (south_res_valid),
      .slice_upper (south_res_upper),
      .slice_entry (south_res_entry),
      .slice_status(south_res_status),
      .slice_data  (south_res_data)
  );

  // Requester completions. Slices 0 and 2 drive their ports straight, and those of
  // slices 1 and 3 cross the die to a skid stage beside the west pins. The stages carry
  // only cls[0], port, tag and status of the header.
  assign rsp0_valid         = slice_rsp_valid[0];
  assign rsp_free[0]        = {slice_rsp_hdr[0][72:58], slice_rsp_hdr[0][50:49]};
  assign rsp0_data          = slice_rsp_data[0];
  assign slice_rsp_ready[0] = rsp0_ready;

  mce_top_skid #(
      .WIDTH(273)
  ) u_rsp_stage1 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .in_valid   (slice_rsp_valid[1]),
      .in_ready   (slice_rsp_ready[1]),
      .in_payload ({slice_rsp_hdr[1][72:58], slice_rsp_hdr[1][50:49], slice_rsp_data[1]}),
      .out_valid  (rsp1_valid),
      .out_ready  (rsp1_ready),
      .out_payload({rsp_free[1], rsp1_data})
  );

  assign rsp2_valid         = slice_rsp_valid[2];
  assign rsp_free[2]        = {slice_rsp_hdr[2][72:58], slice_rsp_hdr[2][50:49]};
  assign rsp2_data          = slice_rsp_data[2];
  assign slice_rsp_ready[2] = rsp2_ready;

  mce_top_skid #(
      .WIDTH(273)
  ) u_rsp_stage3 (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .test_enable(test_enable),
      .in_valid   (slice_rsp_valid[3]),
      .in_ready   (slice_rsp_ready[3]),
      .in_payload ({slice_rsp_hdr[3][72:58], slice_rsp_hdr[3][50:49], slice_rsp_data[3]}),
      .out_valid  (rsp3_valid),
      .out_ready  (rsp3_ready),
      .out_payload({rsp_free[3], rsp3_data})
  );

  // Header bits that the interface fixes come from constants: cls[1] is 1, group,
  // slice and addr are 0 on requester completions, and group and status are 0 and
  // slice is k on replicas. The slices' pins for them stay open.
  assign rsp0_hdr = {1'b1, rsp_free[0][16:2], 7'd0, rsp_free[0][1:0], 2'd0, 47'd0};
  assign rsp1_hdr = {1'b1, rsp_free[1][16:2], 7'd0, rsp_free[1][1:0], 2'd0, 47'd0};
  assign rsp2_hdr = {1'b1, rsp_free[2][16:2], 7'd0, rsp_free[2][1:0], 2'd0, 47'd0};
  assign rsp3_hdr = {1'b1, rsp_free[3][16:2], 7'd0, rsp_free[3][1:0], 2'd0, 47'd0};

  assign rep0_hdr = {slice_rep_hdr[0][73:58], 7'd0, 2'd0, 2'd0, slice_rep_hdr[0][46:0]};
  assign rep1_hdr = {slice_rep_hdr[1][73:58], 7'd0, 2'd0, 2'd1, slice_rep_hdr[1][46:0]};
  assign rep2_hdr = {slice_rep_hdr[2][73:58], 7'd0, 2'd0, 2'd2, slice_rep_hdr[2][46:0]};
  assign rep3_hdr = {slice_rep_hdr[3][73:58], 7'd0, 2'd0, 2'd3, slice_rep_hdr[3][46:0]};

  // Combiner
  mce_combiner u_combiner (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[4]),
      .scan_out  (scan_out[4]),
      .ld0_valid (ld_valid[0]),
      .ld0_upper (ld_upper[0]),
      .ld0_entry (ld_entry[0]),
      .ld0_first (ld_first[0]),
      .ld0_last  (ld_last[0]),
      .ld0_status({1'b0, ld_error[0]}),
      .ld0_data  (ld_data[0]),
      .ld0_credit(ld_credit[0]),
      .ld1_valid (ld_valid[1]),
      .ld1_upper (ld_upper[1]),
      .ld1_entry (ld_entry[1]),
      .ld1_first (ld_first[1]),
      .ld1_last  (ld_last[1]),
      .ld1_status({1'b0, ld_error[1]}),
      .ld1_data  (ld_data[1]),
      .ld1_credit(ld_credit[1]),
      .ld2_valid (ld_valid[2]),
      .ld2_upper (ld_upper[2]),
      .ld2_entry (ld_entry[2]),
      .ld2_first (ld_first[2]),
      .ld2_last  (ld_last[2]),
      .ld2_status({1'b0, ld_error[2]}),
      .ld2_data  (ld_data[2]),
      .ld2_credit(ld_credit[2]),
      .ld3_valid (ld_valid[3]),
      .ld3_upper (ld_upper[3]),
      .ld3_entry (ld_entry[3]),
      .ld3_first (ld_first[3]),
      .ld3_last  (ld_last[3]),
      .ld3_status({1'b0, ld_error[3]}),
      .ld3_data  (ld_data[3]),
      .ld3_credit(ld_credit[3]),
      .res_valid (res_valid),
      .res_upper (res_upper),
      .res_slice (res_slice),
      .res_entry (res_entry),
      .res_status(res_status),
      .res_data  (res_data),
      .stat_word (stat_word),
      .stat_clear(stat_clear)
  );

  // Chains 5 and 6 are stitched by the flow.
  assign scan_out[5] = 1'b0;
  assign scan_out[6] = 1'b0;

endmodule
