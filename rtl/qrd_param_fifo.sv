module qrd_param_fifo
  import qrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 reserve,
  output logic                 room,
  output logic                 empty,

  input  logic                 write,
  input  logic [47:0]          write_data,
  input  logic [3:0]           write_tag,
  input  logic                 write_last,

  output logic [1:0]           bank_rd_en,
  output logic [1:0][6:0]      bank_rd_addr,
  // entries use the low 53 bits of a word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0]     bank_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]           bank_wr_en,
  output logic [6:0]           bank_wr_addr,
  output logic [63:0]          bank_wr_data,

  output logic                 rot_valid,
  input  logic                 rot_ready,
  output logic [47:0]          rot_data,
  output logic [3:0]           rot_tag,
  output logic                 rot_last
);

  localparam int PTR_W = $clog2(PARAM_QUEUE_DEPTH);
  localparam int USED_W = PTR_W + 1;
  localparam int BUFFER_DEPTH = 4;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [USED_W-1:0]  stored;
  logic [USED_W-1:0]  used;
  logic               write_pending;

  logic               request;
  logic               request_valid;
  logic               request_bank;
  logic               capture_valid;
  logic               capture_bank;
  logic [52:0]        read_word;

  logic [BUFFER_DEPTH-1:0][52:0] buffer;
  logic [1:0]         buffer_write_ptr;
  logic [1:0]         buffer_read_ptr;
  logic [2:0]         buffer_count;
  logic [2:0]         credit;
  logic               load;
  logic               transfer;

  // entry e sits in bank e mod 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_wr_en <= '0;
      write_ptr <= '0;
      write_pending <= 1'b0;
    end else begin
      bank_wr_en <= {write & write_ptr[0], write & ~write_ptr[0]};
      write_pending <= write;
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_wr_addr <= write_ptr[PTR_W-1:1];
      bank_wr_data <= {11'd0, write_last, write_tag, write_data};
    end
  end

  // prefetch into the buffer ahead of the output register; a request takes three
  // cycles to reach the buffer, so four entries keep the port at one beat a cycle
  assign credit = 3'(buffer_count) + 3'(request_valid) + 3'(capture_valid);
  assign request = (stored != '0) & (credit < 3'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ptr <= '0;
      stored <= '0;
      request_valid <= 1'b0;
      capture_valid <= 1'b0;
      bank_rd_en <= '0;
    end else begin
      if (request) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored <= stored + USED_W'(write_pending) - USED_W'(request);
      request_valid <= request;
      capture_valid <= request_valid;
      bank_rd_en <= {request & read_ptr[0], request & ~read_ptr[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      bank_rd_addr[0] <= read_ptr[PTR_W-1:1];
      bank_rd_addr[1] <= read_ptr[PTR_W-1:1];
      request_bank <= read_ptr[0];
    end
    capture_bank <= request_bank;
  end

  assign read_word = capture_bank ? bank_rd_data[1][52:0] : bank_rd_data[0][52:0];

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      buffer[buffer_write_ptr] <= read_word;
    end
  end

  // output register
  assign transfer = rot_valid & rot_ready;
  assign load = (~rot_valid | rot_ready) & (buffer_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
      buffer_count <= '0;
      rot_valid <= 1'b0;
    end else begin
      if (capture_valid) begin
        buffer_write_ptr <= (buffer_write_ptr == 2'(BUFFER_DEPTH - 1)) ? '0 : buffer_write_ptr + 1'b1;
      end
      if (load) begin
        buffer_read_ptr <= (buffer_read_ptr == 2'(BUFFER_DEPTH - 1)) ? '0 : buffer_read_ptr + 1'b1;
      end
      buffer_count <= buffer_count + 3'(capture_valid) - 3'(load);
      if (load) begin
        rot_valid <= 1'b1;
      end else if (rot_ready) begin
        rot_valid <= 1'b0;
      end
    end
  end

  // last has a reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rot_last <= 1'b0;
    end else if (load) begin
      rot_last <= buffer[buffer_read_ptr][52];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {rot_tag, rot_data} <= buffer[buffer_read_ptr][51:0];
    end
  end

  // entries are reserved at issue and freed when they leave the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used + USED_W'(reserve) - USED_W'(transfer);
    end
  end

  assign room = used < USED_W'(PARAM_QUEUE_DEPTH);
  assign empty = used == '0;

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (used <= USED_W'(PARAM_QUEUE_DEPTH))
        else $error("parameter queue reservation above its depth");
      assert (!(capture_valid && !load && buffer_count == 3'(BUFFER_DEPTH)))
        else $error("parameter buffer overflow");
    end
  end

endmodule
