module qrd_mbist (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  bist_request,
  input  logic                                  core_idle,
  input  logic                                  op_error,
  input  logic                                  operand_error,
  output logic                                  bist_hold,
  output qrd_pkg::bist_cmd_t                    bist_cmd,
  input  logic [qrd_pkg::MACROS-1:0]            bist_fail,
  input  logic [qrd_pkg::MACROS-1:0]            bist_fail_now,
  input  logic [qrd_pkg::MACROS-1:0][6:0]       bist_fail_addr,
  output logic [31:0]                           bist_status
);

  import qrd_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] WAITING = 2'b01;
  localparam logic [1:0] RUNNING = 2'b11;
  localparam logic [1:0] DONE = 2'b10;

  // cycles from the last command to the first-fail capture
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       request;
  logic       request_last;
  logic       request_edge;
  logic [1:0] state;
  logic [1:0] state_next;
  logic [1:0] status_state;
  logic       run_start;
  logic       issuing;
  logic       background;
  logic [2:0] element;
  logic       step;
  logic [6:0] index;
  logic [1:0] drain;
  logic       finished;
  logic       last_step;
  logic       descending;
  logic       first_valid;
  logic [3:0] first_macro;
  logic [6:0] first_addr;
  logic [3:0] lowest_macro;
  logic       bist_active;
  bist_op_t   cmd_op;
  logic [6:0] cmd_addr;
  logic       cmd_data;
  logic       cmd_checkerboard;

  // request from the tck domain
  qrd_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(bist_request),
    .q(request)
  );

  // a request standing across a core reset must not start a run
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request;
    end
  end

  assign request_edge = request && !request_last;

  // run control
  assign finished = !issuing && drain == 2'd0;
  assign run_start = state == WAITING && core_idle;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_edge) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (core_idle) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (finished) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (request_edge) begin
          state_next = WAITING;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      state <= state_next;
      bist_hold <= state_next == WAITING || state_next == RUNNING;
      bist_active <= state_next == RUNNING;
    end
  end

  // the state seen by the tap steps one bit at a time and reads done only while
  // the sequencer is done, so its synchronizer never takes a false done from a
  // two-bit change (running to idle on a reset, done to waiting on a request).
  // a reset therefore walks it back over two cycles instead of clearing it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_state <= status_state == RUNNING ? WAITING : IDLE;
    end else begin
      case (status_state)
        IDLE: begin
          if (state != IDLE) begin
            status_state <= WAITING;
          end
        end
        WAITING: status_state <= state == DONE ? RUNNING : state;
        RUNNING: begin
          if (state == DONE) begin
            status_state <= DONE;
          end else if (state != RUNNING) begin
            status_state <= WAITING;
          end
        end
        DONE: begin
          if (state != DONE) begin
            status_state <= IDLE;
          end
        end
      endcase
    end
  end

  // march c- over both backgrounds
  assign last_step = element == 3'd0 || element == 3'd5 || step;
  assign descending = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      drain <= DRAIN_CYCLES;
      background <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      index <= 7'd0;
    end else if (run_start) begin
      issuing <= 1'b1;
      drain <= DRAIN_CYCLES;
      background <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      index <= 7'd0;
    end else if (issuing) begin
      if (!last_step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        index <= index + 7'd1;
        if (index == 7'd127) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            background <= 1'b1;
            if (background) begin
              issuing <= 1'b0;
            end
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (state == RUNNING && drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // command to every collar
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_op <= BIST_IDLE;
    end else if (issuing) begin
      if (element == 3'd0) begin
        cmd_op <= BIST_WRITE;
      end else if (element == 3'd5) begin
        cmd_op <= BIST_READ;
      end else if (step) begin
        cmd_op <= BIST_WRITE;
      end else begin
        cmd_op <= BIST_READ;
      end
    end else begin
      cmd_op <= BIST_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= descending ? ~index : index;
    cmd_checkerboard <= background;
    case (element)
      3'd1, 3'd3: cmd_data <= step;
      3'd2, 3'd4: cmd_data <= ~step;
      default: cmd_data <= 1'b0;
    endcase
  end

  // bist_active is the select of every wrapper's bist mux
  always_comb begin
    bist_cmd.active = bist_active;
    bist_cmd.op = cmd_op;
    bist_cmd.addr = cmd_addr;
    bist_cmd.data = cmd_data;
    bist_cmd.checkerboard = cmd_checkerboard;
  end

  // first failure, lowest macro number first
  always_comb begin
    lowest_macro = 4'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (bist_fail_now[m]) begin
        lowest_macro = 4'(m);
      end
    end
  end

  // fail data clears only when a run starts; a core reset keeps it, but the
  // status then reads it as zero, because the state is idle
  always_ff @(posedge clk) begin
    if (reset_n && run_start) begin
      first_valid <= 1'b0;
      first_macro <= 4'd0;
      first_addr <= 7'd0;
    end else if (state == RUNNING && !first_valid && bist_fail_now != '0) begin
      first_valid <= 1'b1;
      first_macro <= lowest_macro;
      first_addr <= bist_fail_addr[lowest_macro];
    end
  end

  // status word, bits 31:4 are masked on the tck side until done
  always_comb begin
    bist_status = '0;
    bist_status[1:0] = status_state;
    bist_status[2] = op_error;
    bist_status[3] = operand_error;
    bist_status[4 +: MACROS] = bist_fail;
    bist_status[23:20] = first_macro;
    bist_status[30:24] = first_addr;
    bist_status[31] = first_valid;
  end

endmodule
