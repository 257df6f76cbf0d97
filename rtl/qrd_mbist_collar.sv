module qrd_mbist_collar #(
  parameter int ADDR_W = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  qrd_pkg::bist_cmd_t bist_cmd,
  input  logic [63:0]        read_data,
  output logic               test_read_en,
  output logic               test_write_en,
  output logic [ADDR_W-1:0]  test_addr,
  output logic [63:0]        test_data,
  output logic               fail,
  output logic               fail_now,
  output logic [6:0]         fail_addr
);

  import qrd_pkg::*;

  logic       in_range;
  logic       run_start;
  logic       active_q;
  logic       read_q;
  logic       write_q;
  logic [6:0] addr_q;
  logic       even_q;
  logic       odd_q;
  logic       check_q;
  logic [6:0] check_addr_q;
  logic       expect_even_q;
  logic       expect_odd_q;
  logic       miscompare;

  // the smaller macro skips the upper half of the sequencer's address range
  assign in_range = int'(bist_cmd.addr) < (1 << ADDR_W);
  assign run_start = bist_cmd.active && !active_q;

  // command stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      active_q <= bist_cmd.active;
      read_q <= bist_cmd.active && bist_cmd.op == BIST_READ && in_range;
      write_q <= bist_cmd.active && bist_cmd.op == BIST_WRITE && in_range;
    end
  end

  // checkerboard: bit b of address a holds data ^ a[0] ^ b[0]
  always_ff @(posedge clk) begin
    addr_q <= bist_cmd.addr;
    even_q <= bist_cmd.data ^ (bist_cmd.checkerboard & bist_cmd.addr[0]);
    odd_q <= bist_cmd.data ^ (bist_cmd.checkerboard & ~bist_cmd.addr[0]);
  end

  assign test_read_en = read_q;
  assign test_write_en = write_q;
  assign test_addr = addr_q[ADDR_W-1:0];
  assign test_data = {32{odd_q, even_q}};

  // expected data, aligned with the macro read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    check_addr_q <= addr_q;
    expect_even_q <= even_q;
    expect_odd_q <= odd_q;
  end

  // compare in the cycle after the read
  assign miscompare = check_q && read_data != {32{expect_odd_q, expect_even_q}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_now <= 1'b0;
    end else begin
      fail_now <= miscompare;
    end
  end

  always_ff @(posedge clk) begin
    fail_addr <= check_addr_q;
  end

  // the sticky flag has no reset and clears only when a run starts; a core
  // reset keeps it, but the status then reads it as zero (state idle)
  always_ff @(posedge clk) begin
    if (run_start) begin
      fail <= 1'b0;
    end else if (miscompare) begin
      fail <= 1'b1;
    end
  end

endmodule
