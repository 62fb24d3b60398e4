// Completion side of the expansion slice
//
// Member completions are taken into an ingress register and counted against
// the tracking table one edge later. Load completions then go to the combiner,
// in LINK_BEATS beats each, and store completions to the requester. Nothing
// accepted ever waits for another completion: cpl_ready is raised only while a
// combiner credit, a link place, a load-result place and a store place are
// held for every completion that is not yet classified, and for the one that
// may arrive next.
module mce_slice_track
  import mce_pkg::*;
#(
    parameter int LINK_BEATS = 2,
    parameter int LINK_DEPTH = 2,
    parameter int LOAD_RESULT_DEPTH = LINK_BEATS == 1 ? 12 : 8,
    parameter int STORE_DEPTH = 4,
    parameter int REFUSAL_DEPTH = 8,
    parameter int WAIT_LIMIT = 6,
    parameter int HOLD_LIMIT = 10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   slice_id,

    // Member completions
    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [73:0]  cpl_hdr,
    input  logic [255:0] cpl_data,

    // Requester completions
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [73:0]  rsp_hdr,
    output logic [255:0] rsp_data,

    // Combiner link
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

    // Entries, from and to the request unit
    output logic         alloc_avail,
    output logic [4:0]   alloc_entry,
    output logic         alloc_spare,
    input  logic         alloc_take,
    input  logic         open_valid,
    input  logic [4:0]   open_entry,
    input  logic [1:0]   open_cls,
    input  logic [5:0]   open_port,
    input  logic [7:0]   open_tag,
    input  logic [3:0]   open_count,
    input  logic         open_refused,

    // Slice status
    output logic [2:0]   status_flags,
    output logic [5:0]   live_count,
    input  logic [2:0]   status_clear
);

  localparam int RESULT_BITS = $clog2(LOAD_RESULT_DEPTH + 1);
  localparam int STORE_BITS = $clog2(STORE_DEPTH + 1);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Completion ingress
  logic ingress_clk;
  logic held_valid;
  logic [1:0] held_cls;
  logic [7:0] held_tag;
  logic [1:0] held_status;
  logic [1:0] held_slice;
  logic [255:0] held_data;

  mce_clock_gate u_ingress_gate (
      .clk        (clk),
      .enable     (cpl_ready),
      .test_enable(test_enable),
      .gated_clk  (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    held_cls <= cpl_hdr[CLS_LSB+:2];
    held_tag <= cpl_hdr[TAG_LSB+:8];
    held_status <= cpl_hdr[STATUS_LSB+:2];
    held_slice <= cpl_hdr[SLICE_LSB+:2];
    held_data <= cpl_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= cpl_valid & cpl_ready;
    end
  end

  // Tracking table and count loop
  logic counted_load;
  logic counted_store_last;
  logic [4:0] counted_entry;
  logic counted_first;
  logic counted_last;
  logic counted_error;
  logic stray;
  logic member_error;
  logic free_valid;
  logic [4:0] free_entry;
  logic [4:0] lookup_entry;
  logic lookup_store;
  logic [5:0] lookup_port;
  logic [7:0] lookup_tag;
  logic classify_load;
  logic [4:0] classify_entry;
  logic classify_first;
  logic classify_last;
  logic classify_error;

  mce_slice_count u_count (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .slice_id          (slice_id),
      .cpl_valid         (held_valid),
      .cpl_cls           (held_cls),
      .cpl_tag           (held_tag),
      .cpl_status        (held_status),
      .cpl_slice         (held_slice),
      .open_valid        (open_valid),
      .open_entry        (open_entry),
      .open_cls          (open_cls),
      .open_port         (open_port),
      .open_tag          (open_tag),
      .open_count        (open_count),
      .open_refused      (open_refused),
      .free_valid        (free_valid),
      .free_entry        (free_entry),
      .counted_load      (counted_load),
      .counted_store_last(counted_store_last),
      .counted_entry     (counted_entry),
      .counted_first     (counted_first),
      .counted_last      (counted_last),
      .counted_error     (counted_error),
      .stray             (stray),
      .member_error      (member_error),
      .classify_load     (classify_load),
      .classify_entry    (classify_entry),
      .classify_first    (classify_first),
      .classify_last     (classify_last),
      .classify_error    (classify_error),
      .lookup_entry      (lookup_entry),
      .lookup_store      (lookup_store),
      .lookup_port       (lookup_port),
      .lookup_tag        (lookup_tag)
  );

  // Combiner link. load_need counts the completion in the ingress register,
  // one that may be accepted at this edge and one more, as for every resource
  // that cpl_ready holds.
  logic held_load;
  logic [1:0] load_need;
  logic link_room;

  assign held_load = held_valid & (held_cls == CLS_LOAD_CPL);
  assign load_need = 2'(held_load) + 2'(cpl_ready) + 2'd1;

  if (LINK_BEATS == 1) begin : g_link_whole
    // The count loop's output registers carry the header, so the data is
    // loaded at the same edge for every load-class completion
    logic link_clk;

    mce_clock_gate u_link_gate (
        .clk        (clk),
        .enable     (held_load),
        .test_enable(test_enable),
        .gated_clk  (link_clk)
    );

    always_ff @(posedge link_clk) begin
      cmb_data <= held_data;
    end

    assign cmb_valid = counted_load;
    assign cmb_upper = 1'b0;
    assign cmb_entry = counted_entry;
    assign cmb_first = counted_first;
    assign cmb_last = counted_last;
    assign cmb_status = {1'b0, counted_error};
    assign link_room = 1'b1;
  end else begin : g_link_beats
    // A load completion leaves as a lower beat (data bits 127:0) and, in the
    // next cycle, an upper beat (bits 255:128) with the same header. One that
    // is classified while the link is busy waits in the link queue, whose
    // places hold whole completions. The output registers take the queue head
    // first, else the completion being classified, which then skips the queue.
    localparam int LINK_BITS = $clog2(LINK_DEPTH + 1);
    localparam int PLACE_WIDTH = 5 + 3 + 256;

    logic link_lower;
    logic link_waiting;
    logic link_push;
    logic link_pop;
    logic [LINK_BITS-1:0] link_count;
    logic [LINK_DEPTH-1:0] write_select;
    logic [LINK_DEPTH-1:0] read_select;
    logic [PLACE_WIDTH-1:0] places[LINK_DEPTH];
    logic [PLACE_WIDTH-1:0] head;

    assign link_lower = cmb_valid & ~cmb_upper;
    assign link_waiting = link_count != '0;
    assign link_pop = ~link_lower & link_waiting;
    assign link_push = classify_load & (link_lower | link_waiting);

    // Queue places. The gates follow registers only, so a load-class
    // completion is written whenever the link cannot take it, and only a
    // counted one moves the pointer.
    for (genvar i = 0; i < LINK_DEPTH; i++) begin : g_place
      logic place_clk;
      logic [PLACE_WIDTH-1:0] place;

      mce_clock_gate u_gate (
          .clk        (clk),
          .enable     (held_load & (link_lower | link_waiting) & write_select[i]),
          .test_enable(test_enable),
          .gated_clk  (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place <= {classify_entry, classify_first, classify_last, classify_error, held_data};
      end

      assign places[i] = place;
    end

    always_comb begin
      head = '0;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        head = head | places[i] & {PLACE_WIDTH{read_select[i]}};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= LINK_DEPTH'(1);
        read_select <= LINK_DEPTH'(1);
        link_count <= '0;
      end else begin
        if (link_push) begin
          write_select <= {write_select[LINK_DEPTH-2:0], write_select[LINK_DEPTH-1]};
        end
        if (link_pop) begin
          read_select <= {read_select[LINK_DEPTH-2:0], read_select[LINK_DEPTH-1]};
        end
        link_count <= link_count + LINK_BITS'(link_push) - LINK_BITS'(link_pop);
      end
    end

    // Output registers. After a lower beat the upper half follows from its
    // own register, and the header stays.
    logic out_clk;
    logic upper_clk;
    logic [127:0] upper_data;
    logic link_error;

    mce_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (link_lower | link_waiting | held_load),
        .test_enable(test_enable),
        .gated_clk  (out_clk)
    );

    mce_clock_gate u_upper_gate (
        .clk        (clk),
        .enable     (~link_lower & (link_waiting | held_load)),
        .test_enable(test_enable),
        .gated_clk  (upper_clk)
    );

    always_ff @(posedge out_clk) begin
      if (link_lower) begin
        cmb_data <= upper_data;
      end else if (link_waiting) begin
        cmb_data <= head[127:0];
        {cmb_entry, cmb_first, cmb_last, link_error} <= head[PLACE_WIDTH-1:256];
      end else begin
        cmb_data <= held_data[127:0];
        {cmb_entry, cmb_first, cmb_last, link_error} <= {classify_entry, classify_first, classify_last, classify_error};
      end
    end

    always_ff @(posedge upper_clk) begin
      if (link_waiting) begin
        upper_data <= head[255:128];
      end else begin
        upper_data <= held_data[255:128];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmb_valid <= 1'b0;
        cmb_upper <= 1'b0;
      end else begin
        cmb_valid <= link_lower | link_waiting | classify_load;
        cmb_upper <= link_lower;
      end
    end

    assign cmb_status = {1'b0, link_error};

    // Room over the next three edges. A completion holds a place, in the
    // queue or in the output registers, until its upper beat has been sent.
    // The one on the output now has left within two edges, and one that the
    // output starts at this edge within three, so only the queue counts, less
    // that one. A load-class stray in the ingress register is counted as
    // both need and start, which cancel.
    logic third_release;

    assign third_release = ~link_lower & (link_waiting | held_load);
    assign link_room = (LINK_BITS + 1)'(link_count) + (LINK_BITS + 1)'(load_need)
                       <= (LINK_BITS + 1)'(LINK_DEPTH + 1) + (LINK_BITS + 1)'(third_release);
  end

  // Combiner credits. A credit is used one edge after its completion was
  // classified, from the count loop's output register, whether the completion
  // is then sent or waits in the link queue; the ingress check allows for the
  // lag. A returned credit counts at once: it comes from a register one top
  // stage away, and this keeps the one-beat credit loop at seven cycles
  // against eight credits.
  logic [3:0] credits;
  logic [3:0] credits_next;

  assign credits_next = credits - 4'(counted_load) + 4'(cmb_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Load results
  logic result_valid;
  logic [4:0] result_entry;
  logic [1:0] result_status;
  logic [255:0] result_data;
  logic result_take;
  logic result_pop;
  logic [RESULT_BITS-1:0] result_places_kept;
  logic [RESULT_BITS-1:0] result_places_taken;

  mce_slice_result_queue #(
      .DEPTH(LOAD_RESULT_DEPTH),
      .BEATS(LINK_BEATS)
  ) u_result_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .reserve    (counted_load & counted_last),
      .res_valid  (res_valid),
      .res_upper  (res_upper),
      .res_entry  (res_entry),
      .res_status (res_status),
      .res_data   (res_data),
      .take       (result_take),
      .pop        (result_pop),
      .head_valid (result_valid),
      .head_entry (result_entry),
      .head_status(result_status),
      .head_data  (result_data),
      .places_kept (result_places_kept),
      .places_taken(result_places_taken)
  );

  // Requester completions
  logic [STORE_BITS-1:0] store_places;
  logic refusal_pop;
  logic advance;
  logic starved;
  logic held_back;

  mce_slice_rsp #(
      .STORE_DEPTH  (STORE_DEPTH),
      .REFUSAL_DEPTH(REFUSAL_DEPTH),
      .WAIT_LIMIT   (WAIT_LIMIT),
      .HOLD_LIMIT   (HOLD_LIMIT)
  ) u_rsp (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .store_valid      (counted_store_last),
      .store_entry      (counted_entry),
      .store_error      (counted_error),
      .store_places     (store_places),
      .refusal_valid    (open_valid & open_refused),
      .refusal_entry    (open_entry),
      .refusal_pop      (refusal_pop),
      .result_valid     (result_valid),
      .result_entry     (result_entry),
      .result_status    (result_status),
      .result_data      (result_data),
      .result_take      (result_take),
      .result_pop       (result_pop),
      .lookup_entry     (lookup_entry),
      .lookup_store     (lookup_store),
      .lookup_port      (lookup_port),
      .lookup_tag       (lookup_tag),
      .advance          (advance),
      .starved          (starved),
      .held_back        (held_back),
      .free_valid       (free_valid),
      .free_entry       (free_entry),
      .rsp_valid        (rsp_valid),
      .rsp_ready        (rsp_ready),
      .rsp_hdr          (rsp_hdr),
      .rsp_data         (rsp_data)
  );

  // Entry allocation
  mce_slice_alloc #(
      .REFUSAL_DEPTH(REFUSAL_DEPTH)
  ) u_alloc (
      .clk         (clk),
      .rst_n       (rst_n),
      .alloc_take  (alloc_take),
      .open_valid  (open_valid),
      .open_refused(open_refused),
      .refusal_pop (refusal_pop),
      .free_valid  (free_valid),
      .free_entry  (free_entry),
      .alloc_avail (alloc_avail),
      .alloc_entry (alloc_entry),
      .alloc_spare (alloc_spare),
      .live_count  (live_count)
  );

  // Ingress ready. Places are counted for the completion in the ingress
  // register, for one that may be accepted at this edge and for one more,
  // each taken as a last completion of its class.
  logic held_store;
  logic [1:0] store_need;
  logic credit_ok;
  logic result_ok;
  logic store_ok;
  logic [1:0] ready_history;
  logic skip;

  assign held_store = held_valid & (held_cls == CLS_STORE_CPL);
  assign store_need = 2'(held_store) + 2'(cpl_ready) + 2'd1;
  assign credit_ok = credits_next >= 4'(load_need);
  assign store_ok = store_places >= STORE_BITS'(store_need);

  // rsp_ready arrives late, so it only selects between the two outcomes
  logic result_ok_kept;
  logic result_ok_taken;

  assign result_ok_kept = result_places_kept >= RESULT_BITS'(load_need);
  assign result_ok_taken = result_places_taken >= RESULT_BITS'(load_need);
  assign result_ok = advance ? result_ok_taken : result_ok_kept;

  // A starved load result gets one skipped cycle at a time. A cycle without
  // ready in the last three already leaves a turn free on rsp, so no second
  // one is asked for until that turn has passed.
  assign skip = starved & cpl_ready & (&ready_history);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
      ready_history <= 2'b00;
    end else begin
      cpl_ready <= credit_ok & link_room & result_ok & store_ok & ~skip & ~held_back;
      ready_history <= {ready_history[0], cpl_ready};
    end
  end

  // Sticky status flags, set before clear
  logic [2:0] flag_set;

  assign flag_set = {member_error, open_valid & open_refused, stray};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 3'b000;
    end else begin
      status_flags <= status_flags & ~status_clear | flag_set;
    end
  end

endmodule
