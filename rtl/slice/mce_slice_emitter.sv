// Replica emitter: request slots, emission order and replica build
//
// Each accepted request gets one of four slots. Its data and address are
// written at acceptance, its group word and first offset row two edges later
// and its second offset row one edge after that, so both rows stay with the
// request however long egress is held. Requests that are not refused join the
// emission queue in acceptance order, and the emitter builds one replica a
// cycle from the head slot, slot 0 to count - 1, whenever the egress skid has
// room.
module mce_slice_emitter
  import mce_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic [1:0]   slice_id,

    // Acceptance
    input  logic         ready,
    input  logic         take,
    input  logic [255:0] req_data,
    input  logic [46:0]  req_addr,
    input  logic [1:0]   req_cls,
    output logic [1:0]   alloc_slot,
    output logic         slot_avail,
    output logic         slot_spare,

    // Table words of a request, edge 2
    input  logic         row0_load,
    input  logic [1:0]   row0_slot,
    input  logic [4:0]   row0_entry,
    input  logic [47:0]  row0_members,
    input  logic [3:0]   row0_count,
    input  logic [3:0][33:0] row0_offset,

    // Second offset row, edge 3
    input  logic         row1_load,
    input  logic [1:0]   row1_slot,
    input  logic [3:0][33:0] row1_offset,

    // Emission order, edge 2
    input  logic         queue_push,
    input  logic [1:0]   queue_slot,
    input  logic         refuse_free,
    input  logic [1:0]   refuse_slot,

    // Egress
    input  logic         egress_full,
    output logic         push,
    output logic [73:0]  push_hdr,
    output logic [255:0] push_data
);

  localparam int SLOTS = 4;

  // Slot storage
  logic [255:0] slot_data[SLOTS];
  logic [46:0] slot_addr[SLOTS];
  logic [1:0] slot_cls[SLOTS];
  logic [4:0] slot_entry[SLOTS];
  logic [47:0] slot_members[SLOTS];
  logic [3:0] slot_count[SLOTS];
  logic [3:0][33:0] slot_row0[SLOTS];
  logic [3:0][33:0] slot_row1[SLOTS];

  // The lowest free slot loads the ingress fields at every edge at which
  // req_ready is high, whether a request comes or not, so its gates' enable
  // comes from registers alone. Gated by req_valid, the enable missed setup
  // at SS by 60 ps (req_valid to the slot ingress gates' enables, -0.060 ns),
  // because a gate is clocked well ahead of its registers. A free slot holds
  // nothing, and the slot is marked taken only by a transfer.
  //
  // Nine gates of at most 49 registers each keep a gate's clock close to
  // that of its registers.
  localparam int DATA_GATES = 8;
  localparam int DATA_CHUNK = 256 / DATA_GATES;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [DATA_GATES:0] ingress_clk;
    logic row0_clk;
    logic row1_clk;
    logic [255:0] data;
    logic [46:0] addr;
    logic [1:0] cls;
    logic [4:0] entry;
    logic [47:0] members;
    logic [3:0] count;
    logic [3:0][33:0] first_row;
    logic [3:0][33:0] second_row;

    for (genvar g = 0; g <= DATA_GATES; g++) begin : g_ingress
      mce_clock_gate u_ingress_gate (
          .clk        (clk),
          .enable     (ready && alloc_slot == 2'(s)),
          .test_enable(test_enable),
          .gated_clk  (ingress_clk[g])
      );
    end

    mce_clock_gate u_row0_gate (
        .clk        (clk),
        .enable     (row0_load && row0_slot == 2'(s)),
        .test_enable(test_enable),
        .gated_clk  (row0_clk)
    );

    mce_clock_gate u_row1_gate (
        .clk        (clk),
        .enable     (row1_load && row1_slot == 2'(s)),
        .test_enable(test_enable),
        .gated_clk  (row1_clk)
    );

    for (genvar g = 0; g < DATA_GATES; g++) begin : g_data
      always_ff @(posedge ingress_clk[g]) begin
        data[DATA_CHUNK*g+:DATA_CHUNK] <= req_data[DATA_CHUNK*g+:DATA_CHUNK];
      end
    end

    always_ff @(posedge ingress_clk[DATA_GATES]) begin
      addr <= req_addr;
      cls <= req_cls;
    end

    always_ff @(posedge row0_clk) begin
      entry <= row0_entry;
      members <= row0_members;
      count <= row0_count;
      first_row <= row0_offset;
    end

    always_ff @(posedge row1_clk) begin
      second_row <= row1_offset;
    end

    assign slot_data[s] = data;
    assign slot_addr[s] = addr;
    assign slot_cls[s] = cls;
    assign slot_entry[s] = entry;
    assign slot_members[s] = members;
    assign slot_count[s] = count;
    assign slot_row0[s] = first_row;
    assign slot_row1[s] = second_row;
  end

  // Emission queue
  logic [1:0] queue[SLOTS];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [1:0] head;
  logic head_valid;
  logic [2:0] member;
  logic last;
  logic pop;

  assign head = queue[queue_read];
  assign head_valid = queue_count != 3'd0;
  assign push = head_valid & ~egress_full;
  assign last = {1'b0, member} == slot_count[head] - 4'd1;
  assign pop = push & last;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      member <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, pop};
      if (push) begin
        member <= last ? 3'd0 : member + 3'd1;
      end
    end
  end

  // Free slots. A slot freed by a refusal is left out of slot_avail for a
  // cycle, to keep the SRAM outputs off the req_ready path.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] refused;
  logic [SLOTS-1:0] free_soon;

  always_comb begin
    alloc_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        alloc_slot = 2'(s);
      end
    end
  end

  assign freed = pop ? SLOTS'(1) << head : '0;
  assign taken = take ? SLOTS'(1) << alloc_slot : '0;
  assign refused = refuse_free ? SLOTS'(1) << refuse_slot : '0;
  assign free_soon = free | freed;
  assign slot_avail = free_soon != '0;
  assign slot_spare = (free_soon & (free_soon - SLOTS'(1))) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free | freed | refused) & ~taken;
    end
  end

  // Replica build
  logic [33:0] offset;
  logic [43:0] line;
  header_t replica;

  assign offset = member[2] ? slot_row1[head][member[1:0]] : slot_row0[head][member[1:0]];
  assign line = slot_addr[head][46:3] + {11'd0, offset[32:0]};

  always_comb begin
    replica.cls = slot_cls[head];
    replica.port = slot_members[head][6*member+:6];
    replica.tag = {slot_entry[head], member};
    replica.group = 7'd0;
    replica.status = STATUS_OK;
    replica.slice = slice_id;
    replica.addr = {line, slot_addr[head][2:0]};
  end

  assign push_hdr = replica;
  assign push_data = slot_data[head];

endmodule
