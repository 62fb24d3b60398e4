// Stand-in tracking unit: entries, open checks, release after a delay, status flags
module stub_track (
    input  logic       clk,
    input  logic       rst_n,

    output logic       alloc_avail,
    output logic [4:0] alloc_entry,
    output logic       alloc_spare,
    input  logic       alloc_take,
    input  logic       open_valid,
    input  logic [4:0] open_entry,
    input  logic       open_refused,

    input  logic [2:0] flag_set,
    output logic [2:0] status_flags,
    output logic [5:0] live_count,
    input  logic [2:0] status_clear,

    // Cycles from an entry's open to its release
    input  int         release_delay,
    output int         errors
);

  logic [31:0] busy;
  logic [31:0] opened;
  int countdown[32];

  function automatic int free_count(input logic [31:0] set);
    free_count = 0;
    for (int i = 0; i < 32; i++) begin
      free_count += set[i] ? 0 : 1;
    end
  endfunction

  function automatic logic [4:0] lowest_free(input logic [31:0] set);
    lowest_free = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (!set[i]) lowest_free = 5'(i);
    end
  endfunction

  initial errors = 0;

  always @(posedge clk) begin
    logic [31:0] next_busy;
    logic [31:0] next_opened;
    next_busy = busy;
    next_opened = opened;
    if (!rst_n) begin
      next_busy = '0;
      next_opened = '0;
      status_flags <= 3'd0;
    end else begin
      if (alloc_take) begin
        if (!alloc_avail || busy[alloc_entry]) begin
          $display("ERROR %0t: take of entry %0d that is not free", $time, alloc_entry);
          errors++;
        end
        next_busy[alloc_entry] = 1'b1;
      end
      if (open_valid) begin
        if (!busy[open_entry] || opened[open_entry]) begin
          $display("ERROR %0t: open of entry %0d that is not taken or already open", $time, open_entry);
          errors++;
        end
        next_opened[open_entry] = 1'b1;
        countdown[open_entry] = release_delay;
      end
      for (int i = 0; i < 32; i++) begin
        if (opened[i] && !(open_valid && open_entry == 5'(i))) begin
          if (countdown[i] <= 0) begin
            next_busy[i] = 1'b0;
            next_opened[i] = 1'b0;
          end else begin
            countdown[i]--;
          end
        end
      end
      status_flags <= (status_flags & ~status_clear) | flag_set | {1'b0, open_valid & open_refused, 1'b0};
    end
    busy <= next_busy;
    opened <= next_opened;
    alloc_avail <= rst_n && free_count(next_busy) >= 1;
    alloc_spare <= rst_n && free_count(next_busy) >= 2;
    alloc_entry <= lowest_free(next_busy);
    live_count <= 6'(32 - free_count(next_busy));
  end

endmodule
