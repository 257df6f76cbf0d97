module qrd_op_queue
  import qrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  op_valid,
  input  logic [15:0]           op_code,
  input  logic                  bist_hold,
  output logic                  op_ready,

  input  logic [SLOTS-1:0]      slot_busy,
  input  logic [SLOTS-1:0][3:0] slot_tag,
  output logic                  alloc_valid,
  output logic [SLOT_W-1:0]     alloc_slot,
  output logic [3:0]            alloc_tag,

  output logic                  op_error
);

  localparam int PTR_W = $clog2(OP_QUEUE_DEPTH);

  logic [OP_QUEUE_DEPTH-1:0][7:0] entry;
  logic [PTR_W-1:0]               write_ptr;
  logic [PTR_W-1:0]               read_ptr;
  logic [PTR_W:0]                 count;
  logic [PTR_W:0]                 count_next;
  logic                           space;

  logic                           push;
  logic                           reserved_set;
  logic [3:0]                     stored_opcode;
  logic                           pop;
  logic                           head_valid;
  logic [7:0]                     head_entry;
  logic [3:0]                     head_opcode;
  logic [3:0]                     head_tag;
  logic                           head_start;
  logic                           head_drop;
  logic [SLOTS-1:0]               tag_match;
  logic                           tag_in_flight;
  logic                           slot_free;
  logic [SLOT_W-1:0]              free_slot;

  // op_ready comes from the registered space flag and the registered BIST hold only
  assign op_ready = space & ~bist_hold;
  assign push = op_valid & op_ready;

  // head check
  assign head_valid = count != '0;
  assign head_entry = entry[read_ptr];
  assign head_opcode = head_entry[7:4];
  assign head_tag = head_entry[3:0];
  assign head_start = (head_opcode == OPCODE_START) & (head_tag != 4'(CONFIG_TAG));
  assign head_drop = ~head_start;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tag_match[s] = slot_busy[s] & (slot_tag[s] == head_tag);
    end
  end

  assign tag_in_flight = |tag_match;

  // lowest free slot
  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  assign alloc_valid = head_valid & ~bist_hold & head_start & ~tag_in_flight & slot_free;
  assign alloc_slot = free_slot;
  assign alloc_tag = head_tag;
  assign pop = (head_valid & ~bist_hold & head_drop) | alloc_valid;

  // an op with a reserved bit set is stored with opcode bit 0 cleared, so that
  // a START becomes 0x0 and the head drops it like any unknown opcode
  assign reserved_set = |op_code[11:4];
  assign stored_opcode = {op_code[15:13], op_code[12] & ~reserved_set};

  // queue storage
  assign count_next = count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {stored_opcode, op_code[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      space <= 1'b0;
      op_error <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      space <= count_next < (PTR_W + 1)'(OP_QUEUE_DEPTH);
      if (pop & head_drop) begin
        op_error <= 1'b1;
      end
    end
  end

endmodule
