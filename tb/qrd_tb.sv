module qrd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = qrd_pkg::SLOTS + 3;
  localparam int TAGS = 15;
  localparam int MATRIX_BEATS = 64;
  localparam int R_BEATS = 20;
  localparam int ROT_BEATS = 92;
  localparam int MAX_CASES = 256;
  localparam int GROUPS = 4;
  localparam int GROUP_WORKLOAD = 0;
  localparam int GROUP_CORNERS = 1;
  localparam int GROUP_CONFIG = 2;
  localparam int GROUP_GENERAL = 3;
  localparam logic [31:0] CASES_MAGIC = 32'h5152_4443;
  localparam logic [63:0] WORD_TRAILER = 64'h5152_4443_454E_4421;
  localparam logic [47:0] ROT_TRAILER = 48'h5152_4445_4E44;
  localparam logic [7:0] CONFIG_TRAILER = 8'hA5;
  localparam logic [31:0] IDCODE_VALUE = 32'h2000_D001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_CTRL = 4'h8;
  localparam logic [3:0] IR_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [1:0] BIST_IDLE = 2'b00;
  localparam logic [1:0] BIST_WAITING = 2'b01;
  localparam logic [1:0] BIST_RUNNING = 2'b11;
  localparam logic [1:0] BIST_DONE = 2'b10;
  localparam int BIST_LIMIT = 3000;
  localparam int THROUGHPUT_LIMIT = 400;
  localparam int LOOP_LIMIT = 20;
  localparam real TCK_PERIOD_NS = 20.0;

  // ports
  logic        clk;
  logic        rst_n;
  logic        op_valid;
  logic        op_ready;
  logic [15:0] op_code;
  logic        opnd_valid;
  logic        opnd_ready;
  logic [63:0] opnd_data;
  logic [3:0]  opnd_tag;
  logic        rrow_valid;
  logic        rrow_ready;
  logic [63:0] rrow_data;
  logic [3:0]  rrow_tag;
  logic        rrow_last;
  logic        rot_valid;
  logic        rot_ready;
  logic [47:0] rot_data;
  logic [3:0]  rot_tag;
  logic        rot_last;
  logic        tap_tck;
  logic        tap_trst_n;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  qrd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .opnd_valid (opnd_valid),
    .opnd_ready (opnd_ready),
    .opnd_data  (opnd_data),
    .opnd_tag   (opnd_tag),
    .rrow_valid (rrow_valid),
    .rrow_ready (rrow_ready),
    .rrow_data  (rrow_data),
    .rrow_tag   (rrow_tag),
    .rrow_last  (rrow_last),
    .rot_valid  (rot_valid),
    .rot_ready  (rot_ready),
    .rot_data   (rot_data),
    .rot_tag    (rot_tag),
    .rot_last   (rot_last),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  real         period_ns;
  real         clock_high_ns;
  real         clock_low_ns;
  real         drive_ns;
  longint      cycle;
  longint      cycle_limit;
  int          stall_limit;

  // case files from tests/cases/gen_cases.py
  logic [31:0] manifest [0:15];
  logic [63:0] case_in [0:MAX_CASES*MATRIX_BEATS];
  logic [7:0]  case_config [0:MAX_CASES];
  logic [63:0] case_r [0:MAX_CASES*R_BEATS];
  logic [47:0] case_rot [0:MAX_CASES*ROT_BEATS];
  int          case_count;
  int          group_first [GROUPS];
  int          group_size [GROUPS];

  // stimulus queues
  logic [15:0] op_fifo [$];
  int          op_gap_fifo [$];
  logic [69:0] beat_fifo [$];
  int          beat_gap_fifo [$];
  int          rrow_ready_percent;
  int          rot_ready_percent;
  bit          rrow_hold_low;
  bit          rot_hold_low;
  int          next_tag;
  logic [7:0]  stream_config;

  // beat kinds in beat_fifo
  localparam logic [1:0] BEAT_MATRIX = 2'd0;
  localparam logic [1:0] BEAT_CONFIG = 2'd1;
  localparam logic [1:0] BEAT_WRONG = 2'd2;

  // scoreboard
  localparam int TAG_DEPTH = 64;
  int          tag_matrices [TAGS][TAG_DEPTH];
  int          tag_count [TAGS];
  int          matrix_case [$];
  int          matrix_tag [$];
  longint      matrix_r_done [$];
  longint      matrix_rot_done [$];
  int          matrix_r_count [$];
  int          matrix_r_rows [$];
  int          matrix_rot_count [$];
  int          r_position [TAGS];
  int          r_beat [TAGS];
  int          rot_position [TAGS];
  int          rot_beat [TAGS];
  int          r_row_left;
  int          r_row_tag;
  int          matrices_queued;
  int          matrices_done;
  int          matrices_flushed;
  longint      completion_cycle [$];
  int          probe_matrix;
  longint      probe_rot_cycle [$];
  longint      last_progress;

  // back-to-back drain after a stall: beats that must leave without a gap
  bit          rrow_drain_armed;
  bit          rot_drain_armed;
  int          rrow_drain_left;
  int          rot_drain_left;
  int          rrow_drained;
  int          rot_drained;

  // port counters since the last core reset
  int          starts_accepted;
  int          matrices_loaded;
  int          loading_beats;
  longint      op_transfers;
  longint      op_transfer_cycle [$];
  longint      opnd_transfers;
  longint      rrow_transfers;
  longint      rot_transfers;
  logic        op_ready_seen;
  longint      op_ready_fall_cycle;
  longint      op_ready_rise_cycle;
  longint      op_ready_rise_at_reset;

  // core reset tracking
  int          edges_low;
  int          edges_high;
  int          core_resets;
  int          tap_resets;
  bit          quiet_check;

  // tap model
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;
  tap_state_t  tap_model;
  bit          tap_model_valid;
  logic [3:0]  tap_ir;
  bit          tap_ir_known;
  bit          tck_running;
  int          tck_edges_low;
  int          tck_edges_high;
  realtime     tck_rise_ns;
  longint      tap_capture_cycle;
  longint      tap_update_cycle;
  int          tap_captures;
  longint      tap_capture_ops;
  longint      tap_capture_opnd;
  longint      tap_capture_outputs;
  int          tap_request_id;
  int          tap_done_id;
  int          tap_request_kind;
  int          tap_request_length;
  logic [63:0] tap_request_data;
  logic [63:0] tap_request_tms;
  logic [63:0] tap_result;
  bit          failed;
  bit          passed;
  string       fail_message;
  longint      fail_cycle;
  bit          tap_abort;
  logic [27:0] expected_fail_data;
  longint      completion_time_ns [$];

  // random numbers

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic real rnd_fraction();
    return real'(rnd() % 10000) / 10000.0;
  endfunction

  function automatic logic [63:0] rnd_word();
    return {rnd(), rnd()};
  endfunction

  // reporting

  // row of an R beat, the beat that opens that row, and the row's length
  function automatic int r_row_of(int beat, output int row_first, output int row_length);
    int row;
    row = 0;
    row_first = 0;
    while (beat >= row_first + 4 - row / 2) begin
      row_first += 4 - row / 2;
      row++;
    end
    row_length = 4 - row / 2;
    return row;
  endfunction

  function automatic string beat_name_r(int beat);
    int row_first;
    int row_length;
    int row;
    row = r_row_of(beat, row_first, row_length);
    return $sformatf("R beat %0d (row %0d, word %0d)", beat, row, row / 2 + beat - row_first);
  endfunction

  function automatic string beat_name_rot(int beat);
    int column;
    int first;
    column = 0;
    first = 0;
    while (beat >= first + 15 - column) begin
      first += 15 - column;
      column++;
    end
    return $sformatf("rotation %0d (column %0d, target row %0d)", beat, column,
                     column + 1 + beat - first);
  endfunction

  task automatic dump_state();
    $display("  test %s seed %0d cycle %0d time %0.3f ns", test_name, seed, cycle, $realtime);
    $display("  matrices queued %0d done %0d flushed %0d, core resets %0d", matrices_queued,
             matrices_done, matrices_flushed, core_resets);
    $display("  op fifo %0d, beat fifo %0d, starts accepted %0d, matrices loaded %0d + %0d beats",
             op_fifo.size(), beat_fifo.size(), starts_accepted, matrices_loaded, loading_beats);
    for (int t = 0; t < TAGS; t++)
      if (tag_count[t] > 0)
        $display("  tag %0d: %0d matrices, R at %0d/%0d, rotations at %0d/%0d", t,
                 tag_count[t], r_position[t], r_beat[t], rot_position[t], rot_beat[t]);
    $display("  ports: op %b/%b opnd %b/%b rrow %b/%b rot %b/%b rst_n %b tap_trst_n %b",
             op_valid, op_ready, opnd_valid, opnd_ready, rrow_valid, rrow_ready, rot_valid,
             rot_ready, rst_n, tap_trst_n);
  endtask

  // the first failure is kept, and reporter prints the verdict once
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      fail_message = message;
      fail_cycle = cycle;
    end
  endtask

  task automatic reporter();
    wait (failed || passed);
    #(0.001);
    if (failed) begin
      $display("BENCH FAIL: %s (cycle %0d)", fail_message, fail_cycle);
      dump_state();
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // case files

  task automatic load_cases();
    for (int i = 0; i < 16; i++)
      manifest[i] = '0;
    $readmemh("tests/cases/qrd_cases.hex", manifest);
    if (manifest[0] !== CASES_MAGIC)
      fail("tests/cases/qrd_cases.hex missing or not generated by tests/cases/gen_cases.py");
    case_count = int'(manifest[1]);
    if (case_count < 1 || case_count > MAX_CASES)
      fail($sformatf("case count %0d out of range", case_count));
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = int'(manifest[2 + 2 * g]);
      group_size[g] = int'(manifest[3 + 2 * g]);
      if (group_size[g] < 1 || group_first[g] + group_size[g] > case_count)
        fail($sformatf("case group %0d malformed", g));
    end
    if (manifest[2 + 2 * GROUPS] !== CASES_MAGIC)
      fail("case manifest trailer missing");
    $readmemh("tests/cases/qrd_in.hex", case_in);
    $readmemh("tests/cases/qrd_config.hex", case_config);
    $readmemh("tests/cases/qrd_r.hex", case_r);
    $readmemh("tests/cases/qrd_rot.hex", case_rot);
    if (case_in[case_count * MATRIX_BEATS] !== WORD_TRAILER)
      fail("tests/cases/qrd_in.hex is short or stale");
    if (case_config[case_count] !== CONFIG_TRAILER)
      fail("tests/cases/qrd_config.hex is short or stale");
    if (case_r[case_count * R_BEATS] !== WORD_TRAILER)
      fail("tests/cases/qrd_r.hex is short or stale");
    if (case_rot[case_count * ROT_BEATS] !== ROT_TRAILER)
      fail("tests/cases/qrd_rot.hex is short or stale");
  endtask

  // clocks

  task automatic clock_generator();
    clk = 1'b0;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  endtask

  // TCK stops only while low
  task automatic tck_generator();
    tap_tck = 1'b0;
    #(3.3);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_running || tap_tck)
        tap_tck = ~tap_tck;
    end
  endtask

  // stimulus

  function automatic logic [63:0] config_beat(logic [7:0] setting);
    logic [63:0] data;
    data = rnd_word();
    data[1:0] = setting[1:0];
    data[4] = setting[4];
    return data;
  endfunction

  function automatic logic [15:0] start_op(int tag);
    return {4'h1, 8'h00, 4'(tag)};
  endfunction

  function automatic logic [15:0] reserved_op(logic [3:0] opcode, logic [7:0] reserved, int tag);
    return {opcode, reserved, 4'(tag)};
  endfunction

  // a START that takes a slot; every other op is dropped at the queue head
  function automatic bit takes_slot(logic [15:0] code);
    return code[15:12] == 4'h1 && code[11:4] == 8'h00 && code[3:0] != 4'hF;
  endfunction

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    return tag;
  endfunction

  task automatic push_op(logic [15:0] code, int gap);
    op_fifo.push_back(code);
    op_gap_fifo.push_back(gap);
  endtask

  task automatic push_beat(logic [1:0] kind, int tag, logic [63:0] data, int gap);
    beat_fifo.push_back({kind, 4'(tag), data});
    beat_gap_fifo.push_back(gap);
  endtask

  task automatic push_config(logic [7:0] setting, int gap);
    push_beat(BEAT_CONFIG, 15, config_beat(setting), gap);
    stream_config = {3'b000, setting[4], 2'b00, setting[1:0]};
  endtask

  function automatic logic [7:0] case_setting(int index);
    return {3'b000, case_config[index][4], 2'b00, case_config[index][1:0]};
  endfunction

  // scoreboard entry of a matrix whose results leave under tag
  task automatic expect_matrix(int case_index, int tag);
    int id;
    id = matrix_case.size();
    matrix_case.push_back(case_index);
    matrix_tag.push_back(tag);
    matrix_r_done.push_back(-1);
    matrix_rot_done.push_back(-1);
    matrix_r_count.push_back(0);
    matrix_r_rows.push_back(0);
    matrix_rot_count.push_back(0);
    if (tag_count[tag] == TAG_DEPTH)
      fail("too many matrices of one tag since the last core reset");
    tag_matrices[tag][tag_count[tag]] = id;
    tag_count[tag]++;
    matrices_queued++;
  endtask

  // the 64 beats of a case under tag, after its setting when that differs
  task automatic push_matrix_beats(int case_index, int tag, logic [1:0] kind);
    if (case_setting(case_index) != stream_config)
      push_config(case_setting(case_index), 0);
    for (int b = 0; b < MATRIX_BEATS; b++)
      push_beat(kind, tag, case_in[case_index * MATRIX_BEATS + b], 0);
  endtask

  // Queue matrices in order.  A configuration beat needed by the next matrix goes
  // inside the current one when inside_config is set, otherwise between the two.
  task automatic queue_matrices(int cases[$], int op_gap_max, int beat_gap_max, bit inside_config,
                                int wrong_beat_position = -1, int wrong_beat_tag = -1);
    int tags[$];
    int position;
    int tag;
    for (int m = 0; m < cases.size(); m++) begin
      tag = take_tag();
      tags.push_back(tag);
      expect_matrix(cases[m], tag);
      push_op(start_op(tag), op_gap_max > 0 ? rnd_range(0, op_gap_max) : 0);
    end
    for (int m = 0; m < cases.size(); m++) begin
      if (m == 0 && case_setting(cases[0]) != stream_config)
        push_config(case_setting(cases[0]), 0);
      position = 64;
      if (m + 1 < cases.size() && case_setting(cases[m + 1]) != case_setting(cases[m]))
        position = inside_config ? rnd_range(1, 63) : 64;
      for (int b = 0; b < MATRIX_BEATS; b++) begin
        if (b == position) begin
          if (inside_config && rnd_range(0, 2) == 0)
            push_config(8'(rnd()) & 8'h13, 0);
          push_config(case_setting(cases[m + 1]), 0);
        end
        if (m == 0 && b == wrong_beat_position)
          push_beat(BEAT_WRONG, wrong_beat_tag, rnd_word(), 0);
        push_beat(BEAT_MATRIX, tags[m], case_in[cases[m] * MATRIX_BEATS + b],
                  beat_gap_max > 0 ? rnd_range(0, beat_gap_max) : 0);
      end
      if (position == 64 && m + 1 < cases.size() && case_setting(cases[m + 1]) != stream_config)
        push_config(case_setting(cases[m + 1]), 0);
    end
  endtask

  task automatic queue_group(int group, int first, int count, int op_gap_max, int beat_gap_max,
                             bit inside_config);
    int cases[$];
    for (int i = 0; i < count; i++)
      cases.push_back(group_first[group] + (first + i) % group_size[group]);
    queue_matrices(cases, op_gap_max, beat_gap_max, inside_config);
  endtask

  // scoreboard

  task automatic note_completion(int id);
    if (matrix_r_done[id] >= 0 && matrix_rot_done[id] >= 0) begin
      matrices_done++;
      completion_cycle.push_back(cycle);
      completion_time_ns.push_back(longint'($realtime));
    end
  endtask

  task automatic check_r_beat();
    int tag;
    int id;
    int index;
    int row_length;
    int row_first;
    logic [63:0] expected;
    logic expected_last;
    tag = int'(rrow_tag);
    if (tag >= TAGS)
      fail($sformatf("R beat with tag %0d", tag));
    if (r_position[tag] >= tag_count[tag])
      fail($sformatf("unexpected R beat, tag %0d data %h last %b", tag, rrow_data, rrow_last));
    if (r_row_left > 0 && tag != r_row_tag)
      fail($sformatf("R row of tag %0d split by a beat of tag %0d", r_row_tag, tag));
    id = tag_matrices[tag][r_position[tag]];
    index = matrix_case[id] * R_BEATS + r_beat[tag];
    expected = case_r[index];
    expected_last = (r_beat[tag] == R_BEATS - 1);
    if (rrow_data !== expected || rrow_last !== expected_last)
      fail($sformatf("matrix %0d tag %0d case %0d %s: expected %h last %b, got %h last %b",
                     id, tag, matrix_case[id], beat_name_r(r_beat[tag]), expected, expected_last,
                     rrow_data, rrow_last));
    if (r_row_left > 0) begin
      r_row_left--;
    end else begin
      matrix_r_rows[id] = r_row_of(r_beat[tag], row_first, row_length) + 1;
      r_row_left = row_length - 1;
      r_row_tag = tag;
    end
    matrix_r_count[id]++;
    r_beat[tag]++;
    if (r_beat[tag] == R_BEATS) begin
      r_beat[tag] = 0;
      r_position[tag]++;
      matrix_r_done[id] = cycle;
      note_completion(id);
    end
  endtask

  task automatic check_rot_beat();
    int tag;
    int id;
    int index;
    logic [47:0] expected;
    logic expected_last;
    tag = int'(rot_tag);
    if (tag >= TAGS)
      fail($sformatf("parameter beat with tag %0d", tag));
    if (rot_position[tag] >= tag_count[tag])
      fail($sformatf("unexpected parameter beat, tag %0d data %h last %b", tag, rot_data, rot_last));
    id = tag_matrices[tag][rot_position[tag]];
    index = matrix_case[id] * ROT_BEATS + rot_beat[tag];
    expected = case_rot[index];
    expected_last = (rot_beat[tag] == ROT_BEATS - 1);
    if (rot_data !== expected || rot_last !== expected_last)
      fail($sformatf("matrix %0d tag %0d case %0d %s: expected c %h s (%h, %h) last %b, got c %h s (%h, %h) last %b",
                     id, tag, matrix_case[id],
                     beat_name_rot(rot_beat[tag]), expected[15:0], expected[31:16],
                     expected[47:32], expected_last, rot_data[15:0], rot_data[31:16],
                     rot_data[47:32], rot_last));
    if (id == probe_matrix)
      probe_rot_cycle.push_back(cycle);
    matrix_rot_count[id]++;
    rot_beat[tag]++;
    if (rot_beat[tag] == ROT_BEATS) begin
      rot_beat[tag] = 0;
      rot_position[tag]++;
      matrix_rot_done[id] = cycle;
      note_completion(id);
    end
  endtask

  // everything in flight is gone once the core reset has acted
  task automatic flush_core();
    op_fifo.delete();
    op_gap_fifo.delete();
    beat_fifo.delete();
    beat_gap_fifo.delete();
    for (int t = 0; t < TAGS; t++) begin
      for (int p = 0; p < tag_count[t]; p++) begin
        if (matrix_r_done[tag_matrices[t][p]] < 0 || matrix_rot_done[tag_matrices[t][p]] < 0)
          matrices_flushed++;
      end
      tag_count[t] = 0;
      r_position[t] = 0;
      r_beat[t] = 0;
      rot_position[t] = 0;
      rot_beat[t] = 0;
    end
    r_row_left = 0;
    starts_accepted = 0;
    matrices_loaded = 0;
    loading_beats = 0;
    stream_config = 8'h00;
  endtask

  function automatic int outstanding();
    return matrices_queued - matrices_done - matrices_flushed;
  endfunction

  // port sampling at every rising clk edge

  task automatic sample_ports();
    logic [69:0] head;

    // reset window: ready and valid low from the fourth edge after rst_n falls to the second after it rises
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
    end else begin
      edges_high++;
    end
    quiet_check = (!rst_n && edges_low >= 4) || (rst_n && edges_high <= 2 && edges_low >= 4);
    if (quiet_check && (op_ready || opnd_ready || rrow_valid || rot_valid))
      fail($sformatf("ready or valid high in core reset: op_ready %b opnd_ready %b rrow_valid %b rot_valid %b",
                     op_ready, opnd_ready, rrow_valid, rot_valid));
    if (rst_n && edges_high > 2)
      edges_low = 0;

    if (op_ready !== op_ready_seen) begin
      if (op_ready)
        op_ready_rise_cycle = cycle;
      else
        op_ready_fall_cycle = cycle;
      op_ready_seen = op_ready;
    end

    // no slot can be loading while every accepted START has its 64 beats
    if (core_resets > 0 && opnd_ready && starts_accepted == matrices_loaded)
      fail($sformatf("opnd_ready high with no slot loading (%0d STARTs, %0d matrices loaded)",
                     starts_accepted, matrices_loaded));

    if (core_resets > 0 && op_valid && op_ready) begin
      if (op_fifo.size() == 0 || op_code !== op_fifo[0])
        fail("bench op queue out of step");
      if (takes_slot(op_code))
        starts_accepted++;
      void'(op_fifo.pop_front());
      void'(op_gap_fifo.pop_front());
      op_transfers++;
      op_transfer_cycle.push_back(cycle);
    end

    if (core_resets > 0 && opnd_valid && opnd_ready) begin
      if (beat_fifo.size() == 0)
        fail("bench beat queue out of step");
      head = beat_fifo[0];
      if (opnd_data !== head[63:0] || opnd_tag !== head[67:64])
        fail("bench beat queue out of step");
      if (head[69:68] == BEAT_MATRIX) begin
        loading_beats++;
        if (loading_beats == MATRIX_BEATS) begin
          loading_beats = 0;
          matrices_loaded++;
        end
      end
      void'(beat_fifo.pop_front());
      void'(beat_gap_fifo.pop_front());
      opnd_transfers++;
    end

    // a queue filled during a stall drains with valid high in every cycle
    if (rrow_drain_armed && rrow_ready) begin
      if (!rrow_valid && rrow_drain_left > 0)
        fail($sformatf("rrow_valid low after %0d beats of the drain, while at least %0d more were queued",
                       rrow_drained, rrow_drain_left));
      if (rrow_valid) begin
        rrow_drained++;
        rrow_drain_left--;
      end
      if (!rrow_valid || rrow_drain_left <= 0)
        rrow_drain_armed = 1'b0;
    end
    if (rot_drain_armed && rot_ready) begin
      if (!rot_valid && rot_drain_left > 0)
        fail($sformatf("rot_valid low after %0d beats of the drain, while at least %0d more were queued",
                       rot_drained, rot_drain_left));
      if (rot_valid) begin
        rot_drained++;
        rot_drain_left--;
      end
      if (!rot_valid || rot_drain_left <= 0)
        rot_drain_armed = 1'b0;
    end

    // outputs are judged only once the first reset has acted
    if (core_resets > 0 && rrow_valid && rrow_ready) begin
      check_r_beat();
      rrow_transfers++;
      last_progress = cycle;
    end

    if (core_resets > 0 && rot_valid && rot_ready) begin
      check_rot_beat();
      rot_transfers++;
      last_progress = cycle;
    end

    if (!rst_n && edges_low == 4) begin
      flush_core();
      core_resets++;
    end

    // watchdogs
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (outstanding() == 0 || !rst_n)
      last_progress = cycle;
    if (cycle - last_progress > stall_limit)
      fail($sformatf("watchdog: no output beat for %0d cycles with %0d matrices outstanding",
                     stall_limit, outstanding()));
  endtask

  task automatic drive_ports();
    if (op_fifo.size() > 0 && op_gap_fifo[0] > 0) begin
      op_gap_fifo[0]--;
      op_valid <= 1'b0;
      op_code <= 16'(rnd());
    end else if (op_fifo.size() > 0) begin
      op_valid <= 1'b1;
      op_code <= op_fifo[0];
    end else begin
      op_valid <= 1'b0;
      op_code <= 16'(rnd());
    end

    if (beat_fifo.size() > 0 && beat_gap_fifo[0] > 0) begin
      beat_gap_fifo[0]--;
      opnd_valid <= 1'b0;
      opnd_data <= rnd_word();
      opnd_tag <= 4'(rnd());
    end else if (beat_fifo.size() > 0) begin
      opnd_valid <= 1'b1;
      opnd_data <= beat_fifo[0][63:0];
      opnd_tag <= beat_fifo[0][67:64];
    end else begin
      opnd_valid <= 1'b0;
      opnd_data <= rnd_word();
      opnd_tag <= 4'(rnd());
    end

    rrow_ready <= !rrow_hold_low && rnd_range(0, 99) < rrow_ready_percent;
    rot_ready <= !rot_hold_low && rnd_range(0, 99) < rot_ready_percent;
  endtask

  task automatic port_process();
    forever begin
      @(posedge clk);
      cycle++;
      sample_ports();
      #(drive_ns);
      drive_ports();
    end
  endtask

  // sequencing helpers: sequences act in the middle of a cycle, away from both edges

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.5);
  endtask

  task automatic wait_all_done(int limit, string what);
    longint start;
    start = cycle;
    while (outstanding() > 0 || op_fifo.size() > 0 || beat_fifo.size() > 0) begin
      wait_cycles(1);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d matrices still outstanding after %0d cycles", what,
                       outstanding(), limit));
    end
  endtask

  // an idle spell in which no output beat may appear
  task automatic check_quiet(int count);
    longint outputs;
    outputs = rrow_transfers + rot_transfers;
    wait_cycles(count);
    if (rrow_transfers + rot_transfers != outputs)
      fail("output beats after every matrix had completed");
  endtask

  // rst_n falls at a random point inside a cycle and stays low for length cycles
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * rnd_fraction()));
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #(TCK_PERIOD_NS * 5.0);
    tap_trst_n = 1'b1;
    tap_model = TLR;
    tap_model_valid = 1'b1;
    tap_ir = IR_IDCODE;
    tap_ir_known = 1'b1;
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    tap_idle(3);
  endtask

  // Both resets at their minimum length and together, from whatever state the
  // flops power up in.  Both inputs stay high until then, so no reset has acted
  // before this one.
  task automatic initial_reset_minimum();
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    #(TCK_PERIOD_NS * (2.0 + rnd_fraction()));
    fork
      tap_reset_pulse(4);
      begin
        #(TCK_PERIOD_NS * rnd_fraction() * 3.0);
        core_reset_pulse(4);
      end
    join
    tap_first_access_after_reset();
  endtask

  // The design's assertions judge its state only while its synchronized reset is
  // high, and from a random start that output is random until both synchronizer
  // stages have been flushed.  They are armed once both resets have acted and
  // been released.
  task automatic arm_assertions();
    wait (core_resets > 0 && tap_resets > 0 && rst_n && tap_trst_n);
    $asserton;
    $display("assertions armed at %0.3f ns, cycle %0d", $realtime, cycle);
  endtask

  // TAP driver

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR:      return tms ? TLR : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR : CAP_IR;
      CAP_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // TAP commands, carried out one at a time by tap_server
  localparam int TAP_IDLE = 0;
  localparam int TAP_SCAN_IR = 1;
  localparam int TAP_SCAN_DR = 2;
  localparam int TAP_WALK = 3;
  localparam int TAP_PATH = 4;

  // TMS and TDI change after the falling edge, TDO is read at the rising edge
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    tdo = 1'b0;
    if (tap_abort)
      return;
    @(negedge tap_tck);
    #(1.0);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tap_model_valid && tap_model != SHIFT_DR && tap_model != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tap_tdo high in TAP state %s", tap_model.name()));
    if (tap_model == CAP_DR) begin
      tap_capture_cycle = cycle;
      tap_capture_ops = op_transfers;
      tap_capture_opnd = opnd_transfers;
      tap_capture_outputs = rrow_transfers + rot_transfers;
      tap_captures++;
    end
    if (tap_model == EXIT1_DR && tms) begin
      tap_update_cycle = cycle;
    end
    tap_model = tap_next(tap_model, tms);
  endtask

  // Scans begin and end in Run-Test/Idle.  A TAP reset sets tap_abort, which ends
  // the command at once.
  task automatic tap_server();
    logic tdo;
    logic [63:0] data;
    forever begin
      wait (tap_request_id != tap_done_id);
      data = '0;
      if (tap_abort)
        tap_request_kind = -1;
      case (tap_request_kind)
        -1: begin
        end
        TAP_IDLE: begin
          repeat (tap_request_length) tap_step(1'b0, 1'b0, tdo);
        end
        TAP_SCAN_IR: begin
          if (tap_model != RTI)
            fail($sformatf("IR scan started in TAP state %s", tap_model.name()));
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, tap_request_data[i], tdo);
            data[i] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          if (!tap_abort && data[3:0] !== 4'b0001)
            fail($sformatf("instruction register captured %b, expected 0001", data[3:0]));
          tap_ir = tap_request_data[3:0];
          tap_ir_known = 1'b1;
        end
        TAP_SCAN_DR: begin
          if (tap_model != RTI)
            fail($sformatf("DR scan started in TAP state %s", tap_model.name()));
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          for (int i = 0; i < tap_request_length; i++) begin
            tap_step(i == tap_request_length - 1, tap_request_data[i], tdo);
            data[i] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
        TAP_WALK: begin
          tap_model_valid = 1'b0;
          repeat (tap_request_length) tap_step(1'(rnd()), 1'(rnd()), tdo);
        end
        TAP_PATH: begin
          for (int i = 0; i < tap_request_length; i++) begin
            tap_step(tap_request_tms[i], tap_request_data[i], tdo);
            data[i] = tdo;
          end
        end
      endcase
      tap_result = data;
      tap_done_id = tap_request_id;
    end
  endtask

  task automatic tap_command(int kind, int length, logic [63:0] data_in,
                             output logic [63:0] data_out);
    wait (tap_done_id == tap_request_id);
    tap_request_kind = kind;
    tap_request_length = length;
    tap_request_data = data_in;
    tap_request_id++;
    wait (tap_done_id == tap_request_id);
    data_out = tap_result;
  endtask

  task automatic tap_idle(int count);
    logic [63:0] data;
    tap_command(TAP_IDLE, count, '0, data);
  endtask

  task automatic tap_walk(int count);
    logic [63:0] data;
    tap_command(TAP_WALK, count, '0, data);
  endtask

  task automatic tap_scan_ir(logic [3:0] code);
    logic [63:0] data;
    tap_command(TAP_SCAN_IR, 4, {60'b0, code}, data);
  endtask

  task automatic tap_set_ir(logic [3:0] code);
    if (!tap_ir_known || tap_ir != code)
      tap_scan_ir(code);
  endtask

  task automatic tap_scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_command(TAP_SCAN_DR, length, data_in, data_out);
  endtask

  // Walk a TMS path from Run-Test/Idle and return the TDO bit of every step
  task automatic tap_path(int length, logic [63:0] tms, logic [63:0] tdi,
                          output logic [63:0] tdo);
    if (tap_model != RTI)
      fail($sformatf("TMS path started in TAP state %s", tap_model.name()));
    wait (tap_done_id == tap_request_id);
    tap_request_tms = tms;
    tap_command(TAP_PATH, length, tdi, tdo);
  endtask

  // A scan that leaves Shift after split bits, stays pause steps in Pause, and
  // returns through Exit2 to shift the rest.  With split 0 it goes from Capture
  // straight to Exit1.
  task automatic tap_scan_paused(bit instruction, int length, int split, int pause,
                                 logic [63:0] data_in, output logic [63:0] data_out);
    logic [63:0] tms;
    logic [63:0] tdi;
    logic [63:0] tdo;
    int position [64];
    int steps;
    tms = '0;
    tdi = '0;
    steps = 0;
    tms[steps++] = 1'b1;
    if (instruction)
      tms[steps++] = 1'b1;
    tms[steps++] = 1'b0;
    if (split == 0) begin
      tms[steps++] = 1'b1;
    end else begin
      tms[steps++] = 1'b0;
      for (int i = 0; i < split; i++) begin
        position[i] = steps;
        tdi[steps] = data_in[i];
        tms[steps++] = (i == split - 1);
      end
    end
    repeat (pause) tms[steps++] = 1'b0;
    tms[steps++] = 1'b1;
    tms[steps++] = 1'b0;
    for (int i = split; i < length; i++) begin
      position[i] = steps;
      tdi[steps] = data_in[i];
      tms[steps++] = (i == length - 1);
    end
    tms[steps++] = 1'b1;
    tms[steps++] = 1'b0;
    tap_path(steps, tms, tdi, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = tdo[position[i]];
    if (tap_model != RTI && !tap_abort)
      fail($sformatf("paused scan ended in TAP state %s", tap_model.name()));
    if (instruction) begin
      if (!tap_abort && data_out[3:0] !== 4'b0001)
        fail($sformatf("instruction register captured %b across a pause, expected 0001",
                       data_out[3:0]));
      tap_ir = data_in[3:0];
      tap_ir_known = 1'b1;
    end
  endtask

  task automatic check_status_format(logic [31:0] status);
    if (status[1:0] != BIST_DONE && status[31:4] != '0)
      fail($sformatf("MBIST_STATUS %h: bits 31:4 not zero outside the done state", status));
    if (status[1:0] == BIST_DONE && status[31:4] != expected_fail_data)
      fail($sformatf("MBIST_STATUS %h: fail data %h, expected %h", status, status[31:4],
                     expected_fail_data));
  endtask

  task automatic tap_read_status(output logic [31:0] status);
    logic [63:0] data;
    tap_set_ir(IR_STATUS);
    tap_scan_dr(32, rnd_word(), data);
    status = data[31:0];
    if (!tap_abort)
      check_status_format(status);
  endtask

  task automatic tap_write_ctrl(logic value, output logic previous);
    logic [63:0] data;
    tap_set_ir(IR_CTRL);
    tap_scan_dr(1, {63'b0, value}, data);
    previous = data[0];
  endtask

  task automatic tap_read_idcode();
    logic [63:0] data;
    tap_set_ir(IR_IDCODE);
    tap_scan_dr(32, rnd_word(), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", data[31:0], IDCODE_VALUE));
  endtask

  // a status read whose error flags and state must be as given
  task automatic tap_expect_status(logic [1:0] state, logic op_error, logic operand_error,
                                   string what);
    logic [31:0] status;
    tap_read_status(status);
    if (status[1:0] !== state || status[2] !== op_error || status[3] !== operand_error)
      fail($sformatf("%s: MBIST_STATUS %h, expected state %b op error %b operand error %b",
                     what, status, state, op_error, operand_error));
  endtask

  // tap_trst_n falls inside a TCK cycle and stays low for length TCK cycles
  task automatic tap_reset_pulse(int length);
    @(posedge tap_tck);
    #(TCK_PERIOD_NS * (0.2 + 0.6 * rnd_fraction()));
    tap_reset_now(length);
  endtask

  task automatic tap_reset_now(int length);
    tap_model_valid = 1'b0;
    tap_abort = 1'b1;
    tap_trst_n = 1'b0;
    #(TCK_PERIOD_NS * length);
    tap_trst_n = 1'b1;
    tap_abort = 1'b0;
    tap_model = TLR;
    tap_ir = IR_IDCODE;
    tap_ir_known = 1'b1;
  endtask

  // the TAP is held in Test-Logic-Reset for two more edges after release, so the
  // first access begins with three idle steps that end in Run-Test/Idle either way
  task automatic tap_first_access_after_reset(bit read_idcode = 1'b1);
    logic [63:0] data;
    tap_model_valid = 1'b1;
    tap_idle(3);
    if (!read_idcode)
      return;
    tap_scan_dr(32, rnd_word(), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("first DR scan after TAP reset read %h, expected IDCODE %h", data[31:0],
                     IDCODE_VALUE));
  endtask

  task automatic tap_process();
    forever begin
      @(posedge tap_tck);
      tck_rise_ns = $realtime;
      if (!tap_trst_n) begin
        tck_edges_low++;
        tck_edges_high = 0;
        if (tck_edges_low == 4)
          tap_resets++;
      end else begin
        tck_edges_high++;
        if (tck_edges_high > 2)
          tck_edges_low = 0;
      end
      if (tck_edges_low >= 4 && tck_edges_high <= 2 && tap_tdo !== 1'b0)
        fail("tap_tdo high in TAP reset");
    end
  endtask

  // BIST seen from the ports: op_ready low while waiting or running, with no traffic queued
  // BIST requested through MBIST_CTRL, returning once op_ready has fallen;
  // update is the cycle of the request's Update-DR
  task automatic request_bist_run(output longint update);
    logic previous;
    tap_write_ctrl(1'b0, previous);
    tap_write_ctrl(1'b1, previous);
    update = tap_update_cycle;
    while (op_ready_fall_cycle < update) begin
      wait_cycles(1);
      if (cycle - update > 400)
        fail("BIST request did not lower op_ready within 400 cycles");
    end
  endtask

  task automatic bist_from_idle(output int hold_cycles, output int start_delay);
    longint update;
    request_bist_run(update);
    while (op_ready_rise_cycle < op_ready_fall_cycle) begin
      wait_cycles(1);
      if (cycle - op_ready_fall_cycle > BIST_LIMIT + 200)
        fail($sformatf("BIST not done after %0d cycles", cycle - op_ready_fall_cycle));
    end
    hold_cycles = int'(op_ready_rise_cycle - op_ready_fall_cycle);
    start_delay = int'(op_ready_fall_cycle - update);
  endtask

  // runs

  task automatic run_workload();
    int cases[$];
    longint spacing;
    longint loop_cycles;
    int first;
    int last;
    int per_matrix;
    initial_reset();

    // One matrix alone: its 15 rotations of column 0 issue one loop apart.  The mean
    // over the column is taken because output bunching can shorten a single gap.
    probe_matrix = matrix_case.size();
    queue_group(GROUP_WORKLOAD, 0, 1, 0, 0, 1'b0);
    wait_all_done(20000, "single matrix");
    if (probe_rot_cycle.size() != ROT_BEATS)
      fail("single matrix: parameter beats not recorded");
    spacing = probe_rot_cycle[14] - probe_rot_cycle[0];
    loop_cycles = (spacing + 13) / 14;
    $display("FIGURE loop_cycles %0d", loop_cycles);
    $display("single matrix latency: %0d cycles from first parameter beat to last",
             probe_rot_cycle[ROT_BEATS - 1] - probe_rot_cycle[0]);
    if (loop_cycles > LOOP_LIMIT)
      fail($sformatf("rotation loop %0d cycles, limit %0d", loop_cycles, LOOP_LIMIT));

    // sustained stream: 40 matrices, completions 8 to 32 measured while loading continues
    first = completion_cycle.size() + 8;
    last = first + 24;
    queue_group(GROUP_WORKLOAD, 1, 40, 0, 0, 1'b0);
    wait_all_done(40 * THROUGHPUT_LIMIT + 6000, "workload stream");
    per_matrix = int'((completion_cycle[last] - completion_cycle[first] + 23) / 24);
    $display("FIGURE cycles_per_matrix %0d", per_matrix);
    $display("FIGURE steady_start_ns %0d", completion_time_ns[first]);
    $display("FIGURE steady_end_ns %0d", completion_time_ns[last]);
    if (per_matrix > THROUGHPUT_LIMIT)
      fail($sformatf("%0d cycles per matrix, limit %0d", per_matrix, THROUGHPUT_LIMIT));
    check_quiet(300);
  endtask

  // Parameter beats that must be queued: every rotation of a column whose R row
  // has begun to leave was issued, and has not left yet.
  function automatic int rotations_queued();
    int total;
    int issued;
    total = 0;
    for (int id = 0; id < matrix_case.size(); id++) begin
      issued = 0;
      for (int j = 0; j < matrix_r_rows[id]; j++)
        issued += 15 - j;
      if (issued > matrix_rot_count[id])
        total += issued - matrix_rot_count[id];
    end
    return total;
  endfunction

  // R beats that must be queued: the rows of every column whose last rotation has
  // left on the parameter port, less the R beats already sent
  function automatic int r_beats_queued();
    int total;
    int rows_due;
    int rotations;
    for (int id = 0; id < matrix_case.size(); id++) begin
      rows_due = 0;
      rotations = 0;
      for (int j = 0; j < 8; j++) begin
        rotations += 15 - j;
        if (matrix_rot_count[id] >= rotations)
          rows_due += 4 - j / 2;
      end
      if (rows_due > matrix_r_count[id])
        total += rows_due - matrix_r_count[id];
    end
    return total;
  endfunction

  task automatic run_backpressure();
    int queued;
    longint start;
    initial_reset();
    rrow_ready_percent = 50;
    rot_ready_percent = 50;

    // with both outputs stalled no matrix can retire, yet every slot takes a matrix
    rrow_hold_low = 1'b1;
    rot_hold_low = 1'b1;
    queue_group(GROUP_GENERAL, 0, 14, 40, 3, 1'b0);
    start = cycle;
    while (matrices_loaded < qrd_pkg::SLOTS) begin
      wait_cycles(1);
      if (cycle - start > qrd_pkg::SLOTS * (MATRIX_BEATS * 4 + 40) + 500)
        fail($sformatf("outputs stalled: %0d matrices loaded, %0d slots", matrices_loaded,
                       qrd_pkg::SLOTS));
    end
    wait_cycles(500);
    if (matrices_loaded != qrd_pkg::SLOTS || loading_beats != 0)
      fail($sformatf("outputs stalled: %0d matrices and %0d beats loaded into %0d slots",
                     matrices_loaded, loading_beats, qrd_pkg::SLOTS));
    rrow_hold_low = 1'b0;
    rot_hold_low = 1'b0;
    wait_cycles(1500);

    // the parameter queue fills and issue stops, then drains back to back
    rot_hold_low = 1'b1;
    wait_cycles(2700);
    queued = rotations_queued();
    wait_cycles(300);
    rot_drain_left = queued;
    rot_drained = 0;
    rot_drain_armed = 1'b1;
    rot_ready_percent = 100;
    rot_hold_low = 1'b0;
    wait_cycles(queued + 20);
    $display("parameter queue drain: %0d beats back to back, at least %0d queued", rot_drained,
             queued);
    if (queued < 64)
      fail($sformatf("only %0d parameter beats known to be queued after the stall", queued));
    rot_ready_percent = 50;
    wait_cycles(1000);

    // the R queue fills, then drains back to back
    rrow_hold_low = 1'b1;
    wait_cycles(1200);
    queued = r_beats_queued();
    wait_cycles(300);
    rrow_drain_left = queued;
    rrow_drained = 0;
    rrow_drain_armed = 1'b1;
    rrow_ready_percent = 100;
    rrow_hold_low = 1'b0;
    wait_cycles(queued + 20);
    $display("R queue drain: %0d beats back to back, at least %0d queued", rrow_drained, queued);
    if (queued < 4)
      fail($sformatf("only %0d R beats known to be queued after the stall", queued));
    rrow_ready_percent = 15;
    rot_ready_percent = 30;
    wait_all_done(30000, "backpressure");
    rrow_ready_percent = 100;
    rot_ready_percent = 100;
    check_quiet(300);
  endtask

  task automatic run_corners();
    initial_reset();
    rot_ready_percent = 80;
    queue_group(GROUP_CORNERS, 0, group_size[GROUP_CORNERS], 0, 0, 1'b0);
    wait_all_done(group_size[GROUP_CORNERS] * 1000 + 8000, "corners");
    check_quiet(300);
  endtask

  task automatic run_config();
    int cases[$];
    longint starts;
    initial_reset();

    // beats offered long before their op find opnd_ready low
    starts = opnd_transfers;
    cases.push_back(group_first[GROUP_CONFIG]);
    if (case_setting(cases[0]) != 8'h00)
      fail("first configuration case must use the reset setting");
    queue_matrices(cases, 0, 0, 1'b0);
    op_gap_fifo[0] = 200;
    wait_cycles(150);
    if (opnd_transfers != starts)
      fail("operand beat accepted before any START");
    wait_all_done(8000, "first configuration matrix");

    // batches with the next matrix's setting written inside the current one
    for (int batch = 0; batch < 4; batch++) begin
      cases.delete();
      for (int i = 0; i < 4; i++)
        cases.push_back(group_first[GROUP_CONFIG] + 1 + (batch * 4 + i) % (group_size[GROUP_CONFIG] - 1));
      queue_matrices(cases, batch == 1 ? 150 : 20, batch == 2 ? 2 : 0, 1'b1);
      wait_cycles(rnd_range(300, 1500));
    end
    wait_all_done(20000, "configuration batches");
    check_quiet(300);
  endtask

  task automatic run_errors();
    int cases[$];
    int held_tag;
    logic [15:0] code;
    initial_reset();
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after reset");

    // dropped ops between good matrices, and a START whose tag is in flight
    queue_group(GROUP_GENERAL, 0, 2, 0, 0, 1'b0);
    held_tag = matrix_tag[matrix_tag.size() - 2];
    push_op(start_op(15), 0);
    code = start_op(4);
    code[15:12] = 4'h2;
    push_op(code, 3);
    code[15:12] = 4'h0;
    push_op(code, 0);
    code[15:12] = 4'hF;
    push_op(code, 0);
    wait_cycles(200);
    next_tag = held_tag;
    queue_group(GROUP_GENERAL, 2, 2, 0, 0, 1'b0);
    wait_all_done(12000, "tag in flight");
    wait_cycles(100);
    tap_expect_status(BIST_IDLE, 1'b1, 1'b0, "after dropped ops");

    // a beat with another tag, even that of the younger loading slot, is discarded
    next_tag = (held_tag + 5) % TAGS;
    cases.delete();
    cases.push_back(group_first[GROUP_GENERAL] + 4);
    queue_matrices(cases, 0, 0, 1'b0, 20, (held_tag + 6) % TAGS);
    cases.delete();
    cases.push_back(group_first[GROUP_GENERAL] + 5);
    queue_matrices(cases, 0, 0, 1'b0, 0, (held_tag + 9) % TAGS);
    wait_all_done(12000, "wrong operand tag");
    wait_cycles(100);
    tap_expect_status(BIST_IDLE, 1'b1, 1'b1, "after wrong operand tags");

    // traffic goes on, and only a core reset clears the flags
    queue_group(GROUP_GENERAL, 6, 3, 10, 1, 1'b0);
    wait_all_done(12000, "traffic after errors");
    tap_expect_status(BIST_IDLE, 1'b1, 1'b1, "flags are sticky");
    core_reset_pulse(6);
    wait_cycles(20);
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after core reset");
    queue_group(GROUP_GENERAL, 9, 2, 0, 0, 1'b0);
    wait_all_done(8000, "traffic after core reset");
    check_quiet(300);

    // the sign-off run list is full, so the reserved-bit cases run here too
    reserved_op_cases();
  endtask

  // the last count op transfers came at consecutive edges
  task automatic check_back_to_back(int count, string what);
    int last;
    last = op_transfer_cycle.size() - 1;
    if (last + 1 < count)
      fail($sformatf("%s: only %0d op transfers", what, last + 1));
    for (int i = 0; i < count - 1; i++)
      if (op_transfer_cycle[last - i] != op_transfer_cycle[last - i - 1] + 1)
        fail($sformatf("%s: ops not accepted back to back (cycles %0d and %0d)", what,
                       op_transfer_cycle[last - i - 1], op_transfer_cycle[last - i]));
  endtask

  // a core reset, which the flags must read as cleared
  task automatic clear_errors(string what);
    core_reset_pulse(4);
    wait_cycles(20);
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, what);
  endtask

  // Every op with a reserved bit set is dropped, between valid STARTs offered
  // in the cycles before and after it.  Each one follows a core reset, so the
  // flag it sets is its own.
  task automatic reserved_bit_ops();
    logic [3:0] unknown [15] = '{4'h0, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA,
                                 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    string kinds [3] = '{"START", "unknown opcode", "START with tag 15"};
    logic [7:0] reserved;
    logic [15:0] code;
    int case_index;
    case_index = 0;
    for (int pattern = 0; pattern < 9; pattern++) begin
      reserved = pattern < 8 ? 8'(1 << pattern) : 8'hFF;
      for (int kind = 0; kind < 3; kind++) begin
        clear_errors($sformatf("core reset before reserved bits %h as %s", reserved, kinds[kind]));
        queue_group(GROUP_GENERAL, case_index++, 1, 0, 0, 1'b0);

        // the dropped op names the tag of the START behind it
        case (kind)
          0: code = reserved_op(4'h1, reserved, next_tag);
          1: code = reserved_op(unknown[pattern * 4 % 15], reserved, next_tag);
          default: code = reserved_op(4'h1, reserved, 15);
        endcase
        push_op(code, 0);
        queue_group(GROUP_GENERAL, case_index++, 1, 0, 0, 1'b0);
        wait_all_done(8000, $sformatf("STARTs around op %h", code));
        check_back_to_back(3, $sformatf("STARTs around op %h", code));
        tap_expect_status(BIST_IDLE, 1'b1, 1'b0, $sformatf("op %h (%s)", code, kinds[kind]));
      end
    end
  endtask

  // Dropped ops behind queued STARTs while every slot is busy: one enters the
  // last free entry and one is offered at the full queue.  With both outputs
  // stalled no matrix retires, so SLOTS STARTs and four ops are accepted.
  task automatic reserved_ops_full_queue();
    longint transfers;
    longint start;
    logic [15:0] entering;
    logic [15:0] waiting;
    clear_errors("core reset before the full queue");
    rrow_hold_low = 1'b1;
    rot_hold_low = 1'b1;
    transfers = op_transfers;
    queue_group(GROUP_GENERAL, 3, qrd_pkg::SLOTS + 3, 0, 0, 1'b0);
    entering = reserved_op(4'h1, 8'h10, next_tag);
    waiting = reserved_op(4'h1, 8'h81, 15);
    push_op(entering, 0);
    push_op(waiting, 0);
    queue_group(GROUP_GENERAL, qrd_pkg::SLOTS + 6, 2, 0, 0, 1'b0);
    start = cycle;
    while (matrices_loaded < qrd_pkg::SLOTS) begin
      wait_cycles(1);
      if (cycle - start > qrd_pkg::SLOTS * (MATRIX_BEATS * 4 + 40) + 500)
        fail($sformatf("full queue: %0d matrices loaded, %0d slots", matrices_loaded,
                       qrd_pkg::SLOTS));
    end
    wait_cycles(300);
    if (op_transfers - transfers != qrd_pkg::SLOTS + 4 || op_ready)
      fail($sformatf("full queue: %0d ops accepted with %0d slots busy, op_ready %b",
                     op_transfers - transfers, qrd_pkg::SLOTS, op_ready));
    if (op_fifo.size() == 0 || op_fifo[0] !== waiting)
      fail("full queue: the second dropped op is not the one waiting");
    rrow_hold_low = 1'b0;
    rot_hold_low = 1'b0;
    wait_all_done(20000, "STARTs behind dropped ops at a full queue");
    tap_expect_status(BIST_IDLE, 1'b1, 1'b0, "dropped ops at a full queue");
  endtask

  // A dropped START's 64 beats streamed ahead of the next START's.  On the
  // same tag that START's slot loads them, and its own beats wait, since no
  // later START takes them.  On another tag they are discarded as operand
  // errors.  A core reset then clears the flags and the waiting beats.
  task automatic dropped_op_beats();
    int tag;
    int other;
    int dropped_case;
    int start_case;
    int left;
    longint transfers;
    longint start;
    dropped_case = group_first[GROUP_GENERAL] + 14;
    start_case = group_first[GROUP_GENERAL] + 15;

    clear_errors("core reset before the dropped op's beats on the same tag");
    tag = take_tag();
    push_op(reserved_op(4'h1, 8'h24, tag), 0);
    push_matrix_beats(dropped_case, tag, BEAT_MATRIX);
    push_op(start_op(tag), rnd_range(20, 100));
    expect_matrix(dropped_case, tag);
    push_matrix_beats(start_case, tag, BEAT_MATRIX);
    start = cycle;
    while (outstanding() > 0) begin
      wait_cycles(1);
      if (cycle - start > 8000)
        fail("START after a dropped op on the same tag did not complete");
    end
    left = beat_fifo.size();
    transfers = opnd_transfers;
    wait_cycles(300);
    if (left < MATRIX_BEATS || opnd_transfers != transfers)
      fail($sformatf("the START's own beats were taken with no slot loading (%0d left, %0d taken)",
                     left, opnd_transfers - transfers));
    tap_expect_status(BIST_IDLE, 1'b1, 1'b0, "dropped op's beats on the same tag");

    clear_errors("core reset after the dropped op's beats on the same tag");
    tag = take_tag();
    other = take_tag();
    push_op(reserved_op(4'h1, 8'h42, tag), 0);
    push_matrix_beats(dropped_case, tag, BEAT_WRONG);
    push_op(start_op(other), rnd_range(20, 100));
    expect_matrix(start_case, other);
    push_matrix_beats(start_case, other, BEAT_MATRIX);
    wait_all_done(8000, "START after a dropped op on another tag");
    tap_expect_status(BIST_IDLE, 1'b1, 1'b1, "dropped op's beats on another tag");
  endtask

  task automatic reserved_op_cases();
    tap_read_idcode();
    reserved_bit_ops();
    reserved_ops_full_queue();
    dropped_op_beats();

    // recovery
    clear_errors("core reset after the dropped ops");
    queue_group(GROUP_GENERAL, 20, 2, 0, 0, 1'b0);
    wait_all_done(8000, "traffic after the last core reset");
    check_quiet(300);
  endtask

  task automatic run_reserved_ops();
    initial_reset();
    reserved_op_cases();
  endtask

  // captures during BIST with traffic: ops stop once waiting is seen, the ports are
  // quiet while it runs, and every matrix still matches the model
  task automatic bist_during_traffic();
    logic previous;
    logic [31:0] status;
    longint first_hold;
    longint last_running;
    longint first_running;
    longint ops_at_hold;
    longint opnd_at_running;
    longint outputs_at_running;
    longint start;
    first_hold = -1;
    first_running = -1;
    last_running = -1;
    queue_group(GROUP_GENERAL, 0, 14, 0, 0, 1'b0);
    while (starts_accepted < 6)
      wait_cycles(1);
    tap_write_ctrl(1'b1, previous);
    start = cycle;
    do begin
      tap_read_status(status);
      if (status[1:0] == BIST_WAITING || status[1:0] == BIST_RUNNING) begin
        if (first_hold < 0) begin
          first_hold = tap_capture_cycle;
          ops_at_hold = tap_capture_ops;
        end else if (tap_capture_ops != ops_at_hold) begin
          fail("START accepted while BIST was waiting or running");
        end
      end
      if (status[1:0] == BIST_RUNNING) begin
        if (first_running < 0) begin
          first_running = tap_capture_cycle;
          opnd_at_running = tap_capture_opnd;
          outputs_at_running = tap_capture_outputs;
        end else if (tap_capture_opnd != opnd_at_running
                     || tap_capture_outputs != outputs_at_running) begin
          fail("port transfer while BIST was running");
        end
        last_running = tap_capture_cycle;
      end
      if (cycle - start > 12000)
        fail($sformatf("BIST during traffic not done, status %h", status));
    end while (status[1:0] != BIST_DONE);
    if (first_hold < 0 || first_running < 0 || last_running == first_running)
      fail("BIST during traffic: waiting and running were not both captured");
    $display("BIST with traffic: waiting seen at cycle %0d, running %0d to %0d", first_hold,
             first_running, last_running);
    wait_all_done(15000, "traffic after BIST");
  endtask

  // Status scans back to back after a BIST run, with a core reset of minimum
  // length falling offset cycles (and a fraction) before the second capture.
  // That capture may read done or idle, and a change needs at most settle cycles
  // from rst_n falling to reach it: four for the synchronizer and the reset edge,
  // two for the state's walk back, and two TCK and two core cycles to cross.
  task automatic status_across_core_reset(int offset, int hold_cycles);
    int hold;
    int start_delay;
    int captures;
    int settle;
    logic [31:0] status [3];
    settle = int'($ceil(2.0 * TCK_PERIOD_NS / period_ns)) + 8;
    bist_from_idle(hold, start_delay);
    if (hold != hold_cycles)
      fail($sformatf("BIST held op_ready low %0d cycles after a core reset in done, %0d before",
                     hold, hold_cycles));
    tap_set_ir(IR_STATUS);
    captures = tap_captures;
    fork
      begin
        wait (tap_captures > captures);
        #(TCK_PERIOD_NS * 37.0 - period_ns * (real'(offset) + 0.2 + 0.6 * rnd_fraction()));
        rst_n = 1'b0;
        #(period_ns * 4.0);
        rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < 3; i++)
          tap_read_status(status[i]);
      end
    join
    $display("core reset %0d cycles before a status capture: read %h", offset, status[1]);
    for (int i = 0; i < 3; i++)
      if (status[i][3:2] != 2'b00)
        fail($sformatf("capture %0d around a core reset at offset %0d: error flags set in %h", i + 1,
                       offset, status[i]));
    if (status[0][1:0] != BIST_DONE)
      fail($sformatf("capture before a core reset at offset %0d read %h, expected done", offset,
                     status[0]));
    if (status[1][1:0] != BIST_DONE && status[1][1:0] != BIST_IDLE)
      fail($sformatf("capture across a core reset at offset %0d read %h, expected done or idle",
                     offset, status[1]));
    if (offset < 0 && status[1][1:0] != BIST_DONE)
      fail($sformatf("capture before a core reset at offset %0d read %h, expected done", offset,
                     status[1]));
    if (offset >= settle && status[1][1:0] != BIST_IDLE)
      fail($sformatf("capture %0d cycles after a core reset read %h, expected idle", offset,
                     status[1]));
    if (status[2][1:0] != BIST_IDLE)
      fail($sformatf("capture after a core reset at offset %0d read %h, expected idle", offset,
                     status[2]));
    if (!op_ready)
      fail($sformatf("op_ready low after a core reset in done at offset %0d", offset));
  endtask

  // Scans that pause in Pause-DR and Pause-IR, and Test-Logic-Reset by five
  // TMS-high steps from every state.  MBIST_CTRL holds 1 on entry.
  task automatic tap_pause_and_reset_paths();
    logic [63:0] data;
    logic [63:0] pattern;
    logic [63:0] tms;
    logic previous;
    string paths [17] = '{"", "111", "1", "10", "100", "101", "1001", "10010", "100101",
                          "10011", "11", "110", "1100", "11000001", "110000010",
                          "1100000101", "110000011"};

    // IDCODE read across a pause, and from Capture straight to Exit1
    tap_set_ir(IR_IDCODE);
    tap_scan_paused(1'b0, 32, 12, 3, rnd_word(), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read across Pause-DR %h, expected %h", data[31:0], IDCODE_VALUE));
    tap_scan_paused(1'b0, 32, 0, 2, rnd_word(), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read after Capture-DR to Exit1-DR %h, expected %h", data[31:0],
                     IDCODE_VALUE));

    // instructions loaded across Pause-IR
    tap_scan_paused(1'b1, 4, 2, 4, {60'b0, IR_BYPASS}, data);
    pattern = rnd_word();
    tap_scan_dr(12, pattern, data);
    if (data[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("BYPASS loaded across Pause-IR: shifted %h, read %h", pattern[11:0],
                     data[11:0]));
    tap_scan_paused(1'b1, 4, 3, 1, {60'b0, IR_CTRL}, data);

    // MBIST_CTRL written across a pause: two bits pass through the one-bit register
    tap_scan_paused(1'b0, 2, 1, 3, 64'b01, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("MBIST_CTRL across Pause-DR shifted out %b, expected 11", data[1:0]));
    tap_write_ctrl(1'b1, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL not written by a scan across Pause-DR");

    // Capture-DR, Exit1-DR, Update-DR writes back what it captured
    tms = 64'b01101;
    tap_path(5, tms, '0, data);
    tap_write_ctrl(1'b1, previous);
    if (previous !== 1'b1)
      fail("MBIST_CTRL changed by a scan from Capture-DR through Exit1-DR to Update-DR");

    // Test-Logic-Reset from Pause-DR passes Update-DR, and must still clear MBIST_CTRL
    tms = 64'b0_11111_01001;
    tap_path(11, tms, '1, data);
    tap_ir = IR_IDCODE;
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL not cleared by Test-Logic-Reset through TMS");

    // every state, reached with BYPASS in the instruction register and in Shift-IR
    for (int p = 0; p < 17; p++) begin
      tap_scan_ir(IR_BYPASS);
      tms = '0;
      for (int i = 0; i < paths[p].len(); i++)
        tms[i] = (paths[p][i] == "1");
      for (int i = 0; i < 5; i++)
        tms[paths[p].len() + i] = 1'b1;
      tap_path(paths[p].len() + 6, tms, '1, data);
      if (tap_model != RTI)
        fail($sformatf("TMS path %s did not end in Run-Test/Idle", paths[p]));
      tap_ir = IR_IDCODE;
      tap_scan_dr(32, rnd_word(), data);
      if (data[31:0] !== IDCODE_VALUE)
        fail($sformatf("five TMS-high steps after path %s: DR read %h, expected IDCODE",
                       paths[p], data[31:0]));
    end
  endtask

  task automatic run_tap();
    logic [63:0] data;
    logic [63:0] pattern;
    logic previous;
    int hold_cycles;
    int start_delay;
    logic [3:0] unused [5] = '{4'h0, 4'h2, 4'h5, 4'hA, 4'hE};
    initial_reset();

    // identification and bypass
    tap_scan_dr(32, rnd_word(), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("DR after TAP reset read %h, expected IDCODE", data[31:0]));
    tap_read_idcode();
    for (int i = 0; i < 6; i++) begin
      tap_scan_ir(i == 5 ? IR_BYPASS : unused[i]);
      pattern = rnd_word();
      tap_scan_dr(12, pattern, data);
      if (data[11:0] !== {pattern[10:0], 1'b0})
        fail($sformatf("bypass with IR %h: shifted %h, read %h", tap_ir, pattern[11:0], data[11:0]));
    end
    tap_read_idcode();

    // control and status at rest
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL not cleared by the TAP reset");
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "status at rest");

    // BIST on an idle core
    bist_from_idle(hold_cycles, start_delay);
    $display("FIGURE bist_cycles %0d", hold_cycles);
    if (hold_cycles > BIST_LIMIT)
      fail($sformatf("BIST held the op port for %0d cycles, limit %0d", hold_cycles, BIST_LIMIT));
    if (start_delay > 120)
      fail($sformatf("BIST request took %0d cycles to reach the core", start_delay));
    wait_cycles(100);
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "after BIST");
    tap_write_ctrl(1'b1, previous);
    if (previous !== 1'b1)
      fail("MBIST_CTRL did not read back 1");
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b1)
      fail("MBIST_CTRL did not hold 1");
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL did not read back 0");
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "done stays until the next request");

    // the matrix memories hold test data, which new loads overwrite
    queue_group(GROUP_GENERAL, 3, 2, 0, 0, 1'b0);
    wait_all_done(8000, "matrices after BIST");

    bist_during_traffic();

    // pause paths; the MBIST_CTRL writes there start one more BIST run
    tap_pause_and_reset_paths();
    while (!op_ready) begin
      wait_cycles(1);
      if (cycle - op_ready_fall_cycle > BIST_LIMIT + 200)
        fail("BIST started by the pause scans did not finish");
    end
    wait_cycles(100);
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "BIST started across the pause scans");
    check_quiet(300);
  endtask

  // March C- as the sequencer runs it, on one victim cell and its aggressor: the
  // index of the first operation that reads a wrong victim value, or -1
  function automatic int march_detection(string kind, int words, int victim, int victim_bit,
                                         int aggressor, int aggressor_bit, bit rise, bit value);
    logic victim_cell;
    logic aggressor_cell;
    logic pattern;
    logic expected;
    logic old_value;
    logic read_value;
    int   operation;
    int   address;
    bit   descending [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    int   reads [6] = '{-1, 0, 1, 0, 1, 0};
    int   writes [6] = '{0, 1, 0, 1, 0, -1};
    victim_cell = 1'bx;
    aggressor_cell = 1'bx;
    operation = 0;
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 128; step++) begin
          address = descending[element] ? 127 - step : step;

          // read
          if (reads[element] >= 0) begin
            if (address == victim && address < words) begin
              expected = 1'(reads[element]) ^ (background == 1 && (address % 2 != victim_bit % 2));
              read_value = victim_cell;
              if (kind == "sa0")
                read_value = 1'b0;
              else if (kind == "sa1")
                read_value = 1'b1;
              if (read_value !== expected)
                return operation;
            end
            operation++;
          end

          // write, after which a coupling fault acts on the victim
          if (writes[element] >= 0) begin
            if (address < words) begin
              if (address == victim) begin
                pattern = 1'(writes[element]) ^ (background == 1 && (address % 2 != victim_bit % 2));
                victim_cell = pattern;
              end
              if (address == aggressor && (kind == "cfin" || kind == "cfid")) begin
                pattern = 1'(writes[element]) ^ (background == 1 && (address % 2 != aggressor_bit % 2));
                old_value = aggressor_cell;
                aggressor_cell = pattern;
                if ((rise && old_value === 1'b0 && pattern === 1'b1)
                    || (!rise && old_value === 1'b1 && pattern === 1'b0))
                  victim_cell = (kind == "cfin") ? ~victim_cell : value;
              end
            end
            operation++;
          end
        end
      end
    end
    return -1;
  endfunction

  // macro number of an instance name as the status register counts it
  function automatic int macro_number(string name);
    int index;
    if (name == "u_pivot")
      return qrd_pkg::SLOTS;
    if (name.len() > 10 && name.substr(0, 8) == "u_matrix[") begin
      index = name.substr(9, name.len() - 2).atoi();
      if (index >= 0 && index < qrd_pkg::SLOTS && name == $sformatf("u_matrix[%0d]", index))
        return index;
    end
    if (name == "u_param[0]")
      return qrd_pkg::SLOTS + 1;
    if (name == "u_param[1]")
      return qrd_pkg::SLOTS + 2;
    return -1;
  endfunction

  // Faults in up to three macros at once, from the models' plusargs.  The expected
  // flags, first macro and first address follow from the March C- order, so the
  // bench sends no traffic here: a matrix or parameter macro with a fault could
  // be used by any matrix.
  task automatic run_bist_fault();
    string prefixes [3] = '{"fault_", "fault2_", "fault3_"};
    string target;
    string kind;
    string edge_name;
    int    macro;
    int    words;
    int    victim;
    int    victim_bit;
    int    aggressor;
    int    aggressor_bit;
    int    value;
    int    detection;
    int    first_time;
    int    first_macro;
    int    first_address;
    logic [15:0] flags;
    int    hold_cycles;
    int    start_delay;
    initial_reset();
    flags = '0;
    first_time = -1;
    first_macro = -1;
    first_address = -1;
    for (int f = 0; f < 3; f++) begin
      if (!$value$plusargs({prefixes[f], "macro=%s"}, target))
        continue;
      macro = macro_number(target);
      if (macro < 0)
        fail($sformatf("bist_fault: %smacro=%s must name exactly one macro", prefixes[f], target));
      kind = "";
      edge_name = "rise";
      victim = 0;
      victim_bit = 0;
      aggressor = 0;
      value = 1;
      void'($value$plusargs({prefixes[f], "kind=%s"}, kind));
      void'($value$plusargs({prefixes[f], "edge=%s"}, edge_name));
      void'($value$plusargs({prefixes[f], "addr=%d"}, victim));
      void'($value$plusargs({prefixes[f], "bit=%d"}, victim_bit));
      aggressor_bit = victim_bit;
      void'($value$plusargs({prefixes[f], "aggr_addr=%d"}, aggressor));
      void'($value$plusargs({prefixes[f], "aggr_bit=%d"}, aggressor_bit));
      void'($value$plusargs({prefixes[f], "value=%d"}, value));
      words = macro > qrd_pkg::SLOTS ? 128 : 64;
      detection = march_detection(kind, words, victim, victim_bit, aggressor, aggressor_bit,
                                  edge_name != "fall", 1'(value));
      $display("fault %0d: macro %0d (%s) %s at address %0d bit %0d, first seen by operation %0d",
               f + 1, macro, target, kind, victim, victim_bit, detection);
      if (detection < 0)
        fail($sformatf("bist_fault: %s fault in %s is never seen by March C-", kind, target));
      flags[macro] = 1'b1;
      if (first_time < 0 || detection < first_time
          || (detection == first_time && macro < first_macro)) begin
        first_time = detection;
        first_macro = macro;
        first_address = victim;
      end
    end
    if (first_macro < 0)
      fail("bist_fault needs at least one fault from +fault_macro");
    expected_fail_data = {1'b1, 7'(first_address), 4'(first_macro), flags};
    $display("expected fail data %h: flags %h, first macro %0d, address %0d", expected_fail_data,
             flags, first_macro, first_address);

    bist_from_idle(hold_cycles, start_delay);
    wait_cycles(100);
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "BIST with injected faults");

    // one BIST run for each offset of the reset from the capture
    cycle_limit = 600000;
    for (int offset = -2; offset <= int'($ceil(2.0 * TCK_PERIOD_NS / period_ns)) + 10; offset++)
      status_across_core_reset(offset, hold_cycles);
    check_quiet(300);
  endtask

  // wait inside a cycle until the coming edge transfers on the chosen port
  task automatic wait_for_transfer(int port, int limit);
    longint start;
    bit found;
    start = cycle;
    found = 1'b0;
    while (!found) begin
      @(posedge clk);
      #(drive_ns + period_ns * 0.05);
      case (port)
        0: found = op_valid && op_ready;
        1: found = opnd_valid && opnd_ready;
        2: found = rrow_valid && rrow_ready;
        default: found = rot_valid && rot_ready;
      endcase
      if (cycle - start > limit)
        fail($sformatf("no transfer on port %0d within %0d cycles to reset against", port, limit));
    end
  endtask

  // A core reset of minimum length in the middle of a DR scan, which must shift
  // exactly as if the core had not been reset
  task automatic scan_across_core_reset(logic [3:0] code);
    logic [63:0] data;
    logic [63:0] pattern;
    int length;
    int delay;
    tap_set_ir(code);
    length = code == IR_IDCODE ? 32 : 12;
    delay = rnd_range(4, length);
    pattern = rnd_word();
    fork
      tap_scan_dr(length, pattern, data);
      begin
        #(TCK_PERIOD_NS * (real'(delay) + rnd_fraction()));
        $display("core reset %0d TCK cycles into a scan with IR %h at cycle %0d", delay, code, cycle);
        core_reset_pulse(4);
      end
    join
    if (code == IR_IDCODE && data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE scan across a core reset read %h", data[31:0]));
    if (code != IR_IDCODE && data[11:0] !== {pattern[10:0], 1'b0})
      fail($sformatf("bypass scan across a core reset: shifted %h, read %h", pattern[11:0],
                     data[11:0]));
  endtask

  task automatic run_reset_core();
    string ports [4] = '{"op", "opnd", "rrow", "rot"};
    initial_reset();
    push_op(start_op(15), 0);
    for (int round = 0; round < 5; round++) begin
      queue_group(GROUP_GENERAL, round * 3, 14, round % 2 == 0 ? 0 : 30, round % 3, 1'b0);
      wait_cycles(rnd_range(600, 2000));
      wait_for_transfer(round % 4, 6000);
      $display("core reset during a %s transfer at cycle %0d", ports[round % 4], cycle);
      #(period_ns * 0.3 * rnd_fraction());
      rst_n = 1'b0;
      #(period_ns * rnd_range(4, 12));
      rst_n = 1'b1;

      // traffic is offered from the first cycle after the reset ends
      queue_group(GROUP_GENERAL, round * 3 + 1, 2, 0, 0, 1'b0);
      wait_all_done(10000, "after core reset");
      if (round == 0)
        tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after core reset");
    end

    // core resets during TAP scans, with matrices in flight
    for (int round = 0; round < 2; round++) begin
      queue_group(GROUP_GENERAL, round * 5, 6, 10, 1, 1'b0);
      wait_cycles(rnd_range(400, 1200));
      scan_across_core_reset(round == 0 ? IR_IDCODE : IR_BYPASS);
      queue_group(GROUP_GENERAL, round * 5 + 2, 2, 0, 0, 1'b0);
      wait_all_done(10000, "after a core reset during a TAP scan");
    end
    check_quiet(300);
  endtask

  task automatic run_reset_tap();
    string ports [4] = '{"op", "opnd", "rrow", "rot"};
    logic [31:0] status;
    logic previous;
    initial_reset();
    queue_group(GROUP_GENERAL, 0, 16, 20, 1, 1'b0);
    for (int round = 0; round < 3; round++) begin
      // a TAP reset in the middle of a status scan, which it ends
      fork
        tap_read_status(status);
        begin
          #(TCK_PERIOD_NS * rnd_range(4, 30));
          tap_reset_pulse(rnd_range(4, 8));
        end
      join
      tap_first_access_after_reset();
      tap_write_ctrl(1'b0, previous);
      if (previous !== 1'b0)
        fail("MBIST_CTRL not cleared by the TAP reset");
    end

    // TAP resets of minimum length, each falling inside a cycle whose coming
    // edge transfers on a chosen core port; the traffic must go on untouched
    queue_group(GROUP_GENERAL, 16, 8, 10, 1, 1'b0);
    rrow_ready_percent = 70;
    rot_ready_percent = 70;
    for (int port = 0; port < 4; port++) begin
      wait_for_transfer(port, 6000);
      $display("TAP reset at %s transfer, cycle %0d", ports[port], cycle);
      tap_reset_now(4);
      tap_first_access_after_reset();
    end
    rrow_ready_percent = 100;
    rot_ready_percent = 100;
    wait_all_done(30000, "traffic across TAP resets");

    // a BIST run completes across a TAP reset, and its result reads afterwards
    tap_write_ctrl(1'b1, previous);
    wait_cycles(800);
    if (op_ready)
      fail("BIST did not hold the op port");
    tap_reset_pulse(4);
    tap_first_access_after_reset();
    while (!op_ready)
      wait_cycles(1);
    wait_cycles(100);
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "BIST result after TAP reset");
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL not cleared by the TAP reset during BIST");
    queue_group(GROUP_GENERAL, 2, 3, 0, 0, 1'b0);
    wait_all_done(10000, "traffic after BIST");
    check_quiet(300);
  endtask

  // a random start: traffic with stalls, possibly a dropped op, a BIST request,
  // and either a random instruction in Run-Test/Idle or a random TAP state
  task automatic random_start(bit tap_anywhere, output logic request);
    logic previous;
    rrow_ready_percent = rnd_range(20, 100);
    rot_ready_percent = rnd_range(20, 100);
    queue_group(GROUP_GENERAL, rnd_range(0, 23), rnd_range(3, 10), rnd_range(0, 50),
                rnd_range(0, 2), 1'b0);
    if (rnd_range(0, 9) < 3)
      push_op(start_op(15), rnd_range(0, 50));
    request = rnd_range(0, 2) == 0;
    tap_write_ctrl(1'b0, previous);
    if (request)
      tap_write_ctrl(1'b1, previous);
    tap_scan_ir(4'(rnd()));
    if (tap_anywhere)
      tap_walk(rnd_range(1, 20));
    wait_cycles(rnd_range(50, 3000));
  endtask

  // after a core reset alone the TAP still holds the instruction scanned before it
  task automatic check_instruction_kept(logic request);
    logic [63:0] data;
    logic [63:0] pattern;
    pattern = rnd_word();
    case (tap_ir)
      IR_IDCODE: begin
        tap_scan_dr(32, pattern, data);
        if (data[31:0] !== IDCODE_VALUE)
          fail("core reset disturbed the TAP: IDCODE not selected");
      end
      IR_CTRL: begin
        tap_scan_dr(1, {63'b0, request}, data);
        if (data[0] !== request)
          fail("core reset disturbed MBIST_CTRL");
      end
      IR_STATUS: begin
        tap_scan_dr(32, pattern, data);
        check_status_format(data[31:0]);
      end
      default: begin
        tap_scan_dr(12, pattern, data);
        if (data[11:0] !== {pattern[10:0], 1'b0})
          fail($sformatf("core reset disturbed the TAP: IR %h no longer bypass", tap_ir));
      end
    endcase
  endtask

  task automatic run_reset_min();
    logic request;
    logic previous;
    logic [31:0] status;
    int kind;
    initial_reset_minimum();
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after both resets from power-up");
    for (int round = 0; round < 3; round++) begin
      kind = (round + int'(seed)) % 3;
      random_start(kind != 0, request);
      if (kind == 0) begin
        $display("round %0d: core reset alone, IR %h, BIST request %b", round, tap_ir, request);
        core_reset_pulse(4);
      end else if (kind == 1) begin
        $display("round %0d: TAP reset alone, BIST request %b", round, request);
        tap_reset_pulse(4);
      end else begin
        $display("round %0d: both resets, BIST request %b", round, request);
        fork
          tap_reset_pulse(4);
          begin
            #(TCK_PERIOD_NS * rnd_fraction() * 3.0);
            core_reset_pulse(4);
          end
        join
      end
      rrow_ready_percent = 100;
      rot_ready_percent = 100;
      queue_group(GROUP_GENERAL, round + 5, 2, 0, 0, 1'b0);
      if (kind == 0)
        check_instruction_kept(request);
      else
        tap_first_access_after_reset();
      wait_all_done(20000, "after minimum-length reset");
      tap_write_ctrl(1'b0, previous);
      if (kind != 0 && previous !== 1'b0)
        fail("MBIST_CTRL not cleared by the TAP reset");
      if (kind != 1) begin
        tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after core reset");
      end else begin
        tap_read_status(status);
        if (status[1:0] == BIST_WAITING || status[1:0] == BIST_RUNNING)
          fail($sformatf("BIST still %b long after the TAP reset", status[1:0]));
      end
    end
    check_quiet(300);
  endtask

  // watch op_ready after a reset: a BIST start holds it low, and BIST must then end
  task automatic watch_bist_start(int window, output bit started);
    longint watch;
    started = 1'b0;
    watch = cycle;
    while (cycle - watch < window && !started) begin
      wait_cycles(1);
      started = !op_ready;
    end
    watch = cycle;
    while (!op_ready) begin
      wait_cycles(1);
      if (cycle - watch > BIST_LIMIT + 200)
        fail("BIST did not finish");
    end
  endtask

  // A core reset latency + offset cycles after Update-DR raises the request.
  // BIST must run when the reset ended well before the request reached the core,
  // and must not run when the reset followed the request into the waiting state.
  task automatic request_against_core_reset(int offset, int latency, output bit started);
    logic previous;
    tap_write_ctrl(1'b0, previous);
    wait_cycles(10);
    fork
      tap_write_ctrl(1'b1, previous);
      begin
        wait (tap_model == UPD_DR);
        repeat (latency + offset) @(posedge clk);
        core_reset_pulse(4);
      end
    join
    wait_cycles(12);
    watch_bist_start(200, started);
  endtask

  // tap_trst_n falls offset + 2 TCK cycles (and a fraction) after the edge into Update-DR
  task automatic request_against_tap_reset(int offset, output bit started);
    logic previous;
    tap_write_ctrl(1'b0, previous);
    wait_cycles(10);
    fork
      tap_write_ctrl(1'b1, previous);
      begin
        wait (tap_model == CAP_DR);
        repeat (offset + 4) @(posedge tap_tck);
        tap_reset_pulse(4);
      end
    join
    tap_first_access_after_reset(1'b0);
    watch_bist_start(300, started);
  endtask

  // Both resets of minimum length, tap_trst_n falling offset + 2 TCK cycles (and
  // a fraction) after the edge into Update-DR and rst_n inside the same TCK
  // cycle.  The request may or may not start BIST, but a run that starts must
  // finish, and the TAP must come out of reset with MBIST_CTRL cleared.
  task automatic request_against_both_resets(int offset, output bit started);
    logic previous;
    logic [31:0] status;
    tap_write_ctrl(1'b0, previous);
    wait_cycles(10);
    fork
      tap_write_ctrl(1'b1, previous);
      begin
        wait (tap_model == CAP_DR);
        repeat (offset + 5) @(posedge tap_tck);
        #(TCK_PERIOD_NS * (0.2 + 0.3 * rnd_fraction()));
        fork
          tap_reset_now(4);
          begin
            #(TCK_PERIOD_NS * 0.4 * rnd_fraction());
            rst_n = 1'b0;
            #(period_ns * 4.0);
            rst_n = 1'b1;
          end
        join
      end
    join
    tap_first_access_after_reset(1'b0);
    watch_bist_start(300, started);
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail($sformatf("MBIST_CTRL not cleared by both resets at TCK offset %0d", offset));
    tap_read_status(status);
    if (status[1:0] != (started ? BIST_DONE : BIST_IDLE))
      fail($sformatf("both resets at TCK offset %0d: MBIST_STATUS %h after BIST %0s", offset,
                     status, started ? "ran" : "did not run"));
  endtask

  // A TAP reset of minimum length falling offset TCK cycles (and a fraction)
  // from the end of a BIST run, while the done state crosses into the TCK
  // domain; the result must read done afterwards
  task automatic done_against_tap_reset(int offset, int hold_cycles);
    longint finish;
    longint update;
    request_bist_run(update);
    finish = op_ready_fall_cycle + hold_cycles;
    while (cycle < finish + longint'(offset * int'(TCK_PERIOD_NS / period_ns)))
      @(posedge clk);
    #(period_ns * rnd_fraction());
    tap_reset_now(4);
    tap_first_access_after_reset(1'b0);
    while (op_ready_rise_cycle < op_ready_fall_cycle) begin
      wait_cycles(1);
      if (cycle - op_ready_fall_cycle > BIST_LIMIT + 200)
        fail("BIST did not finish");
    end
    if (op_ready_rise_cycle - op_ready_fall_cycle != hold_cycles)
      fail($sformatf("BIST held op_ready low %0d cycles across a TAP reset, %0d without",
                     op_ready_rise_cycle - op_ready_fall_cycle, hold_cycles));
    tap_expect_status(BIST_DONE, 1'b0, 1'b0,
                      $sformatf("TAP reset at TCK offset %0d from the end of BIST", offset));
  endtask

  // A dropped op sets the op error flag, which crosses into the TCK domain while
  // a TAP reset of minimum length falls offset TCK cycles (and a fraction) from
  // the op's transfer.  The flag is core state, so it must read set afterwards.
  task automatic flag_against_tap_reset(int offset);
    core_reset_pulse(4);
    wait_cycles(10);
    @(posedge tap_tck);
    #(TCK_PERIOD_NS * 0.5);
    fork
      begin
        #(TCK_PERIOD_NS * 4.0);
        push_op(start_op(15), 0);
      end
      begin
        #(TCK_PERIOD_NS * (4.0 + real'(offset) + 0.2 + 0.6 * rnd_fraction()));
        tap_reset_now(4);
      end
    join
    tap_first_access_after_reset(1'b0);
    tap_expect_status(BIST_IDLE, 1'b1, 1'b0,
                      $sformatf("TAP reset at TCK offset %0d from the op error", offset));
  endtask

  // A core reset of minimum length falling in the cycle that ends with a dropped
  // op's transfer, or offset cycles later, while its error flag crosses into the
  // TCK domain; the flag must read cleared once the reset has ended
  task automatic flag_against_core_reset(int offset);
    wait_cycles(1);
    push_op(start_op(15), 0);
    repeat (offset) @(posedge clk);
    core_reset_pulse(4);
    wait_cycles(8);
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0,
                      $sformatf("core reset at cycle offset %0d from the op error", offset));
  endtask

  // rst_n falls at core_fall_ns and tap_trst_n at a random point of the TCK cycle
  // that contains that time, before or after it, each for its minimum length
  task automatic both_resets_at(realtime core_fall_ns, output realtime tap_after_ns);
    realtime tck_cycle_ns;
    realtime tap_fall_ns;
    tck_cycle_ns = tck_rise_ns
                   + TCK_PERIOD_NS * $floor((core_fall_ns - tck_rise_ns) / TCK_PERIOD_NS);
    tap_fall_ns = tck_cycle_ns + TCK_PERIOD_NS * (0.1 + 0.8 * rnd_fraction());
    tap_after_ns = tap_fall_ns - core_fall_ns;
    if (core_fall_ns < $realtime || tap_fall_ns < $realtime)
      fail("both resets placed before the time at which they were planned");
    fork
      begin
        #(core_fall_ns - $realtime);
        op_ready_rise_at_reset = op_ready_rise_cycle;
        rst_n = 1'b0;
        #(period_ns * 4.0);
        rst_n = 1'b1;
      end
      begin
        #(tap_fall_ns - $realtime);
        tap_reset_now(4);
      end
    join
  endtask

  // Both resets around the end of a BIST run, rst_n falling offset cycles (and a
  // fraction) after the edge at which op_ready rises at the end of the run.  The
  // run is abandoned or has ended, and either way the state must read idle with
  // MBIST_CTRL cleared, and the next run must take its full length.
  task automatic done_against_both_resets(int offset, int hold_cycles);
    logic previous;
    longint finish;
    longint update;
    realtime tap_after_ns;
    request_bist_run(update);
    finish = op_ready_fall_cycle + hold_cycles;
    while (cycle < finish - 30)
      wait_cycles(1);
    both_resets_at($realtime + period_ns * (real'(finish + offset - cycle) - 0.3
                                             + 0.6 * rnd_fraction()), tap_after_ns);
    $display("both resets at cycle offset %0d from the end of BIST, tap_trst_n %0.1f ns after rst_n",
             offset, tap_after_ns);

    // the run must have ended exactly at finish when the reset fell after it
    if (offset >= 0 && op_ready_rise_at_reset != finish)
      fail($sformatf("BIST before both resets at offset %0d ended at cycle %0d, expected %0d",
                     offset, op_ready_rise_at_reset, finish));
    if (offset < 0 && op_ready_rise_at_reset > op_ready_fall_cycle)
      fail($sformatf("BIST before both resets at offset %0d ended early, at cycle %0d", offset,
                     op_ready_rise_at_reset));

    tap_first_access_after_reset(1'b0);
    if (!op_ready)
      fail($sformatf("op_ready low after both resets at offset %0d from the end of BIST", offset));
    tap_write_ctrl(1'b0, previous);
    if (previous !== 1'b0)
      fail($sformatf("MBIST_CTRL not cleared by both resets at offset %0d from the end of BIST",
                     offset));
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0,
                      $sformatf("both resets at cycle offset %0d from the end of BIST", offset));
  endtask

  // Both resets across the op error flag's crossing, rst_n falling in the cycle
  // that ends with a dropped op's transfer or offset cycles later.  The core reset
  // clears the flag, so it must read cleared.  The sequence starts just after a
  // TCK edge, so that the TAP reset can fall before rst_n in the first TCK cycle.
  task automatic flag_against_both_resets(int offset);
    longint transfers;
    realtime tap_after_ns;
    @(posedge tap_tck);
    wait_cycles(1);
    transfers = op_transfers;
    push_op(start_op(15), 0);
    both_resets_at($realtime + period_ns * (real'(offset) + 0.7 + 0.6 * rnd_fraction()),
                   tap_after_ns);
    $display("both resets at cycle offset %0d from the op error, tap_trst_n %0.1f ns after rst_n",
             offset, tap_after_ns);
    if (op_transfers != transfers + 1)
      fail($sformatf("dropped op not transferred before both resets at offset %0d", offset));
    tap_first_access_after_reset(1'b0);
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0,
                      $sformatf("both resets at cycle offset %0d from the op error", offset));
  endtask

  task automatic run_reset_cross();
    logic previous;
    int hold_cycles;
    int latency;
    int hold_after;
    int start_delay;
    bit started;
    initial_reset();
    cycle_limit = 600000;

    // cycles from the edge into Update-DR to op_ready falling
    bist_from_idle(hold_cycles, latency);
    $display("request reaches the core %0d cycles after the edge into Update-DR", latency);

    for (int offset = -13; offset <= 1; offset++) begin
      if (latency + offset < 0)
        continue;
      request_against_core_reset(offset, latency, started);
      $display("core reset at offset %0d: BIST %0s", offset, started ? "ran" : "did not run");
      if (offset <= -12 && !started)
        fail($sformatf("request after a core reset (offset %0d) did not start BIST", offset));
      if (offset >= 1 && started)
        fail($sformatf("request seen before a core reset (offset %0d) restarted BIST", offset));
    end

    for (int offset = -6; offset <= 1; offset++) begin
      request_against_tap_reset(offset, started);
      $display("TAP reset at TCK offset %0d: BIST %0s", offset, started ? "ran" : "did not run");
      if (offset <= -6 && started)
        fail($sformatf("TAP reset before Update-DR (offset %0d) still started BIST", offset));
      if (offset >= -2 && !started)
        fail($sformatf("request held before the TAP reset (offset %0d) did not start BIST", offset));
    end

    // a standing request with TCK stopped and tap_trst_n low across a core reset
    tap_write_ctrl(1'b0, previous);
    bist_from_idle(hold_cycles, latency);
    tck_running = 1'b0;
    #(TCK_PERIOD_NS * 2.0);
    tap_model_valid = 1'b0;
    tap_trst_n = 1'b0;
    wait_cycles(20);
    core_reset_pulse(4);
    queue_group(GROUP_GENERAL, 0, 2, 0, 0, 1'b0);
    wait_cycles(5);
    for (int i = 0; i < 3000; i++) begin
      wait_cycles(1);
      if (!op_ready && op_fifo.size() == 0)
        fail("a request standing across a core reset started BIST");
    end
    wait_all_done(8000, "traffic with the TAP stopped");
    tck_running = 1'b1;
    #(TCK_PERIOD_NS * 5.0);
    tap_trst_n = 1'b1;
    tap_model = TLR;
    tap_ir = IR_IDCODE;
    tap_ir_known = 1'b1;
    tap_first_access_after_reset();
    tap_expect_status(BIST_IDLE, 1'b0, 1'b0, "after a standing request across a core reset");
    bist_from_idle(hold_cycles, latency);
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "BIST after a fresh request");

    // both resets together around the request's crossing
    for (int offset = -6; offset <= 1; offset++) begin
      request_against_both_resets(offset, started);
      $display("both resets at TCK offset %0d: BIST %0s", offset, started ? "ran" : "did not run");
      if (offset <= -6 && started)
        fail($sformatf("both resets before Update-DR (offset %0d) still started BIST", offset));
    end

    // the done state's crossing into the TCK domain, against a TAP reset
    tap_write_ctrl(1'b0, previous);
    bist_from_idle(hold_cycles, latency);
    for (int offset = -3; offset <= 2; offset++)
      done_against_tap_reset(offset, hold_cycles);

    // both resets at every cycle of the done state's crossing, and a matrix after
    // every fourth
    for (int offset = -4; offset <= 2 * int'(TCK_PERIOD_NS / period_ns) + 4; offset++) begin
      done_against_both_resets(offset, hold_cycles);
      if (offset % 4 == 0) begin
        queue_group(GROUP_GENERAL, offset + 4, 1, 0, 0, 1'b0);
        wait_all_done(6000, "matrix after both resets at the end of BIST");
      end
    end
    bist_from_idle(hold_after, start_delay);
    if (hold_after != hold_cycles)
      fail($sformatf("BIST held op_ready low %0d cycles after both resets, %0d before", hold_after,
                     hold_cycles));
    tap_expect_status(BIST_DONE, 1'b0, 1'b0, "BIST after both resets at its end");

    // the op error flag's crossing into the TCK domain, against each reset; the
    // flag reaches the TAP within two TCK cycles of its setting
    tap_write_ctrl(1'b0, previous);
    for (int offset = -4; offset <= 2; offset++)
      flag_against_tap_reset(offset);
    tap_set_ir(IR_STATUS);
    for (int offset = 0; offset <= 2 * int'(TCK_PERIOD_NS / period_ns) + 4; offset++)
      flag_against_core_reset(offset);
    for (int offset = 0; offset <= 2 * int'(TCK_PERIOD_NS / period_ns) + 4; offset++)
      flag_against_both_resets(offset);
    push_op(start_op(15), 0);
    wait_cycles(2 * int'(TCK_PERIOD_NS / period_ns) + 10);
    tap_expect_status(BIST_IDLE, 1'b1, 1'b0, "op error after the crossing resets");
    queue_group(GROUP_GENERAL, 3, 2, 0, 0, 1'b0);
    wait_all_done(8000, "traffic after the crossing resets");
    check_quiet(300);
  endtask

  // main

  initial begin
    cycle = 0;
    rng_state = 32'h1234_5678;
    seed = 1;
    test_name = "";
    period_ns = 0.941;
    cycle_limit = 200000;
    stall_limit = 8000;
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tck_running = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_code = '0;
    opnd_valid = 1'b0;
    opnd_data = '0;
    opnd_tag = '0;
    rrow_ready = 1'b1;
    rot_ready = 1'b1;
    rrow_ready_percent = 100;
    rot_ready_percent = 100;
    rrow_hold_low = 1'b0;
    rot_hold_low = 1'b0;
    next_tag = 0;
    stream_config = 8'h00;
    for (int t = 0; t < TAGS; t++) begin
      tag_count[t] = 0;
      r_position[t] = 0;
      r_beat[t] = 0;
      rot_position[t] = 0;
      rot_beat[t] = 0;
    end
    r_row_left = 0;
    r_row_tag = 0;
    matrices_queued = 0;
    matrices_done = 0;
    matrices_flushed = 0;
    probe_matrix = -1;
    last_progress = 0;
    rrow_drain_armed = 1'b0;
    rot_drain_armed = 1'b0;
    rrow_drain_left = 0;
    rot_drain_left = 0;
    rrow_drained = 0;
    rot_drained = 0;
    starts_accepted = 0;
    matrices_loaded = 0;
    loading_beats = 0;
    op_transfers = 0;
    opnd_transfers = 0;
    rrow_transfers = 0;
    rot_transfers = 0;
    edges_low = 0;
    edges_high = 0;
    core_resets = 0;
    tap_resets = 0;
    quiet_check = 1'b0;
    tap_model = TLR;
    tap_model_valid = 1'b0;
    tap_ir = IR_IDCODE;
    tap_ir_known = 1'b0;
    tck_edges_low = 0;
    tck_edges_high = 0;
    tck_rise_ns = 0.0;
    tap_capture_cycle = 0;
    tap_update_cycle = 0;
    expected_fail_data = '0;
    tap_captures = 0;
    tap_capture_ops = 0;
    tap_capture_opnd = 0;
    tap_capture_outputs = 0;
    tap_request_id = 0;
    tap_done_id = 0;
    tap_request_kind = 0;
    tap_request_length = 0;
    tap_request_data = '0;
    tap_request_tms = '0;
    tap_result = '0;
    failed = 1'b0;
    passed = 1'b0;
    fail_message = "";
    fail_cycle = 0;
    tap_abort = 1'b0;
    op_ready_seen = 1'b0;
    op_ready_fall_cycle = -1;
    op_ready_rise_cycle = -1;
    op_ready_rise_at_reset = -1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = seed * 32'h9E37_79B9 + 32'h0000_1001;
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    drive_ns = period_ns * 0.1;
    $display("qrd_tb: test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    // assertions stay off until both resets have acted
    $assertoff;
    fork
      reporter();
      arm_assertions();
      clock_generator();
      tck_generator();
      port_process();
      tap_process();
      tap_server();
    join_none
    load_cases();
    if (failed)
      wait (0);

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "corners":      run_corners();
      "config":       run_config();
      "errors":       run_errors();
      "reserved_ops": run_reserved_ops();
      "tap":          run_tap();
      "reset_core":   run_reset_core();
      "reset_tap":    run_reset_tap();
      "reset_min":    run_reset_min();
      "reset_cross":  run_reset_cross();
      "bist_fault":   run_bist_fault();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (outstanding() != 0)
      fail("matrices outstanding at the end of the run");
    $display("%s: %0d matrices checked, %0d flushed by reset, %0d R beats, %0d parameter beats, %0d cycles",
             test_name, matrices_done, matrices_flushed, rrow_transfers, rot_transfers, cycle);
    passed = 1'b1;
  end

endmodule
