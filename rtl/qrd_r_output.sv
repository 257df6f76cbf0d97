module qrd_r_output
  import qrd_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic [2:0]  reserve_beats,
  output logic [3:0]  room,
  output logic        empty,

  input  logic        push,
  input  logic [2:0]  push_column,
  input  logic [1:0]  push_word,
  input  logic [63:0] push_data,
  input  logic [31:0] push_pivot,
  input  logic [3:0]  push_tag,

  output logic        rrow_valid,
  input  logic        rrow_ready,
  output logic [63:0] rrow_data,
  output logic [3:0]  rrow_tag,
  output logic        rrow_last
);

  // the output register is the eighth beat of the queue
  localparam int FIFO_DEPTH = R_QUEUE_DEPTH - 1;
  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int USED_W = $clog2(R_QUEUE_DEPTH + 1);
  localparam int BEAT_W = 69;

  logic [FIFO_DEPTH-1:0][BEAT_W-1:0] entry;
  logic [PTR_W-1:0]                  write_ptr;
  logic [PTR_W-1:0]                  read_ptr;
  logic [PTR_W:0]                    count;
  logic [USED_W-1:0]                 used;
  logic                              transfer;
  logic                              load;
  logic [BEAT_W-1:0]                 beat;
  logic [63:0]                       assembled;
  logic                              storage_clk;

  // row assembly: zeros below the diagonal and the final r on it
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [2:0] column_index;
      column_index = {push_word, e[0]};
      if (column_index < push_column) begin
        assembled[e * 32 +: 32] = '0;
      end else if (column_index == push_column) begin
        assembled[e * 32 +: 32] = push_pivot;
      end else begin
        assembled[e * 32 +: 32] = push_data[e * 32 +: 32];
      end
    end
  end

  assign beat = {push_column == 3'(COLS - 1), push_tag, assembled};

  // beat queue
  qrd_clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (push && write_ptr == PTR_W'(e)) begin
        entry[e] <= beat;
      end
    end
  end

  assign transfer = rrow_valid & rrow_ready;
  assign load = (~rrow_valid | rrow_ready) & (count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      rrow_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= (read_ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(load);
      if (load) begin
        rrow_valid <= 1'b1;
      end else if (rrow_ready) begin
        rrow_valid <= 1'b0;
      end
    end
  end

  // last has a reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rrow_last <= 1'b0;
    end else if (load) begin
      rrow_last <= entry[read_ptr][BEAT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {rrow_tag, rrow_data} <= entry[read_ptr][BEAT_W-2:0];
    end
  end

  // room counts reserved rows as well as stored beats

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used + (reserve ? USED_W'(reserve_beats) : '0) - USED_W'(transfer);
    end
  end

  always_comb begin
    for (int n = 1; n <= 4; n++) begin
      room[n - 1] = (used + USED_W'(n)) <= USED_W'(R_QUEUE_DEPTH);
    end
  end

  assign empty = used == '0;

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (used <= USED_W'(R_QUEUE_DEPTH))
        else $error("R queue reservation above its depth");
      assert (!(push && !load && count == (PTR_W + 1)'(FIFO_DEPTH)))
        else $error("R queue overflow");
    end
  end

endmodule
