`timescale 1ns/1ps

module segfit_tb;

  localparam int PROGRAM_DEPTH = 4096;
  localparam int HIT_DEPTH = 8192;
  localparam int RECORD_DEPTH = 8192;
  localparam logic [63:0] SENTINEL = '1;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_BASE = 8'd1;
  localparam logic [7:0] OP_TRAFFIC = 8'd2;
  localparam logic [7:0] OP_WAIT_HITS = 8'd3;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'd4;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'd5;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'd6;
  localparam logic [7:0] OP_RING = 8'd7;
  localparam logic [7:0] OP_RESET_CLK = 8'd8;
  localparam logic [7:0] OP_RESET_RING = 8'd9;
  localparam logic [7:0] OP_TRK = 8'd10;
  localparam logic [7:0] OP_CHECK_SUM = 8'd11;
  localparam logic [7:0] OP_BX_REF = 8'd12;
  localparam logic [7:0] OP_FIGURE = 8'd13;
  localparam logic [7:0] OP_LIMIT = 8'd14;
  localparam logic [7:0] OP_WAIT_RING = 8'd15;
  localparam logic [7:0] OP_STREAM = 8'd16;
  localparam logic [7:0] OP_STALLS = 8'd17;
  localparam logic [7:0] OP_GAP = 8'd18;

  localparam int DONE_CLEAR = 0;
  localparam int DONE_SET = 1;
  localparam int DONE_EITHER = 2;
  localparam int DONE_LOST = 3;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_RANGE = 2;
  localparam int CHECK_BY_DONE = 3;
  localparam int CHECK_EITHER = 4;
  localparam int CHECK_BX = 5;
  localparam int CHECK_SAME = 6;

  localparam int COLLIDE_CLK = 1;
  localparam int COLLIDE_RING = 2;

  localparam int TRK_READY = 0;
  localparam int TRK_TOGGLE = 1;
  localparam int TRK_RANDOM = 2;
  localparam int TRK_LOW = 3;

  // design under test

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_din = 1'b0;
  logic ring_dout;
  logic st_valid [4] = '{default: 1'b0};
  logic [31:0] st_data [4] = '{default: '0};
  logic [3:0] st_ready;
  logic trk_valid;
  logic [63:0] trk_data;
  logic trk_ready = 1'b1;
  logic [8:0] scan_out;

  segfit dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .st0_valid(st_valid[0]),
    .st0_data(st_data[0]),
    .st0_ready(st_ready[0]),
    .st1_valid(st_valid[1]),
    .st1_data(st_data[1]),
    .st1_ready(st_ready[1]),
    .st2_valid(st_valid[2]),
    .st2_data(st_data[2]),
    .st2_ready(st_ready[2]),
    .st3_valid(st_valid[3]),
    .st3_data(st_data[3]),
    .st3_ready(st_ready[3]),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks

  real period_ns = 12.475;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #50.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus and expectations

  string test_name = "workload";
  logic [159:0] program_memory [PROGRAM_DEPTH];
  logic [63:0] hit_memory [4 * HIT_DEPTH];
  logic [63:0] expect_memory [RECORD_DEPTH];

  bit checks_on = 1'b0;
  bit failed = 1'b0;
  int unsigned limit = 0;
  int unsigned base = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    if (limit != 0 && cycle > limit) fail("watchdog: the run did not finish");
  end

  // hit feeders

  int feed_requested = 0;
  int abort_requested = 0;
  int feed_finished [4] = '{default: 0};
  int abort_seen [4] = '{default: 0};
  int feed_pointer [4] = '{default: 0};
  int unsigned max_wait = 0;
  int unsigned hits_taken = 0;
  int unsigned stream_total [4] = '{default: 0};
  int unsigned stream_sent [4] = '{default: 0};
  int unsigned stream_start [4] = '{default: 0};
  logic [31:0] stream_hit [4] = '{default: '0};
  int stream_offset [4] = '{default: 0};
  int unsigned gap [4] = '{default: 0};
  int unsigned resume [4] = '{default: 0};
  int unsigned bx_ref_cycle = 0;
  int unsigned bx_ref_value = 0;

  function automatic logic [11:0] nominal_bx(input int unsigned at, input int offset);
    return 12'((bx_ref_value + (at - base - bx_ref_cycle) / 2 + 3564 * 4 + offset) % 3564);
  endfunction

  for (genvar station = 0; station < 4; station++) begin : feeder
    always @(posedge clk) begin
      int pointer;
      logic [63:0] entry;
      int unsigned waited;
      int unsigned sent;
      int unsigned next_offer;
      pointer = feed_pointer[station];
      next_offer = resume[station];

      // a slow sender keeps valid low for its gap after every transfer
      if (st_valid[station] && st_ready[station]) next_offer = cycle + gap[station];

      if (stream_sent[station] < stream_total[station]) begin
        sent = stream_sent[station];
        if (st_valid[station] && st_ready[station]) begin
          hits_taken++;
          sent++;
        end
        if (abort_seen[station] < abort_requested) begin
          sent = stream_total[station];
          abort_seen[station] <= abort_requested;
        end
        if (sent >= stream_total[station] || cycle < base + stream_start[station] || cycle < next_offer) begin
          st_valid[station] <= 1'b0;
        end else if (!st_valid[station] || st_ready[station]) begin
          st_valid[station] <= 1'b1;
          st_data[station] <= {stream_hit[station][31:22], nominal_bx(cycle, stream_offset[station]), stream_hit[station][9:0]};
        end
        stream_sent[station] <= sent;
      end else if (feed_finished[station] < feed_requested) begin
        entry = hit_memory[station * HIT_DEPTH + pointer];
        if (st_valid[station] && st_ready[station]) begin
          waited = cycle - (base + entry[63:32]) - 1;
          if (max_wait != 0 && waited > max_wait)
            fail($sformatf("station %0d hit %h waited %0d cycles for ready", station, entry[31:0], waited));
          hits_taken++;
          pointer = pointer + 1;
          entry = hit_memory[station * HIT_DEPTH + pointer];
        end
        if (abort_seen[station] < abort_requested) begin
          while (hit_memory[station * HIT_DEPTH + pointer] != SENTINEL) pointer = pointer + 1;
          entry = SENTINEL;
          abort_seen[station] <= abort_requested;
        end
        if (entry == SENTINEL) begin
          st_valid[station] <= 1'b0;
          pointer = pointer + 1;
          feed_finished[station] <= feed_finished[station] + 1;
        end else if (cycle >= base + entry[63:32] && cycle >= next_offer) begin
          st_valid[station] <= 1'b1;
          st_data[station] <= entry[31:0];
        end else begin
          st_valid[station] <= 1'b0;
        end
      end else begin
        st_valid[station] <= 1'b0;
        abort_seen[station] <= abort_requested;
      end
      feed_pointer[station] <= pointer;
      resume[station] <= next_offer;
    end
  end

  // cycles in which a station offered a hit that was not taken

  int unsigned stalls [4] = '{default: 0};

  always @(posedge clk) begin
    for (int station = 0; station < 4; station++)
      if (checks_on && st_valid[station] && !st_ready[station]) stalls[station]++;
  end

  function automatic bit feeders_idle();
    for (int station = 0; station < 4; station++)
      if (feed_finished[station] < feed_requested || stream_sent[station] < stream_total[station]) return 1'b0;
    return 1'b1;
  endfunction

  // track finder side

  int trk_mode = TRK_READY;
  int unsigned trk_low_until = 0;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    case (trk_mode)
      TRK_TOGGLE: trk_ready <= ~trk_ready;
      TRK_RANDOM: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        trk_ready <= lfsr[3] ^ lfsr[9];
      end
      TRK_LOW: trk_ready <= cycle >= trk_low_until;
      default: trk_ready <= 1'b1;
    endcase
  end

  // record checker

  int record_index = 0;
  int record_total = 0;
  int records_taken = 0;
  int unsigned first_record_cycle = 0;
  int unsigned last_record_cycle = 0;
  bit stall_pending = 1'b0;
  logic [63:0] stalled_record = '0;

  function automatic string record_fields(input logic [63:0] record);
    return $sformatf("bx %0d mask %b four_hit %b invbeta %0d t0 %0d position %0d slope %0d",
                     record[63:52], record[51:48], record[47:44], record[43:34],
                     $signed(record[33:24]), record[23:12], $signed(record[11:0]));
  endfunction

  function automatic string record_difference(input logic [63:0] expected, input logic [63:0] actual);
    string text = "";
    if (expected[63:52] != actual[63:52]) text = {text, $sformatf(" bx %0d/%0d", expected[63:52], actual[63:52])};
    if (expected[51:48] != actual[51:48]) text = {text, $sformatf(" mask %b/%b", expected[51:48], actual[51:48])};
    if (expected[47:44] != actual[47:44])
      text = {text, $sformatf(" four_hit %b/%b", expected[47:44], actual[47:44])};
    if (expected[43:34] != actual[43:34])
      text = {text, $sformatf(" invbeta %0d/%0d", expected[43:34], actual[43:34])};
    if (expected[33:24] != actual[33:24])
      text = {text, $sformatf(" t0 %0d/%0d", $signed(expected[33:24]), $signed(actual[33:24]))};
    if (expected[23:12] != actual[23:12])
      text = {text, $sformatf(" position %0d/%0d", expected[23:12], actual[23:12])};
    if (expected[11:0] != actual[11:0])
      text = {text, $sformatf(" slope %0d/%0d", $signed(expected[11:0]), $signed(actual[11:0]))};
    return text;
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (stall_pending && (!trk_valid || trk_data != stalled_record))
        fail($sformatf("trk_valid or trk_data changed before the record was taken: %h then %0b %h",
                       stalled_record, trk_valid, trk_data));
      stall_pending <= trk_valid && !trk_ready;
      stalled_record <= trk_data;
      if (trk_valid && trk_ready) begin
        if (record_index >= record_total) begin
          fail($sformatf("unexpected record %h (%s)", trk_data, record_fields(trk_data)));
        end else if (trk_data != expect_memory[record_index]) begin
          $display("record %0d expected %s", record_index, record_fields(expect_memory[record_index]));
          $display("record %0d received %s", record_index, record_fields(trk_data));
          fail($sformatf("record %0d mismatch (expected/received):%s", record_index,
                         record_difference(expect_memory[record_index], trk_data)));
        end
        if (records_taken == 0) first_record_cycle <= cycle;
        last_record_cycle <= cycle;
        records_taken <= records_taken + 1;
        record_index = record_index + 1;
      end
    end else begin
      stall_pending <= 1'b0;
    end
  end

  // ports during and after reset

  int clk_reset_edges = 0;
  int clk_release_edges = 100;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges <= clk_reset_edges + 1;
      clk_release_edges <= 0;
    end else begin
      clk_reset_edges <= 0;
      if (clk_release_edges < 100) clk_release_edges <= clk_release_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && clk_reset_edges >= 3 && (st_ready != 4'b0 || trk_valid))
      fail($sformatf("ready %b or trk_valid %b high in reset", st_ready, trk_valid));
    if (rst_n && clk_release_edges == 4 && st_ready != 4'b1111)
      fail($sformatf("ready %b four edges after rst_n rose", st_ready));
    if (checks_on && scan_out != 9'd0) fail($sformatf("scan_out %b in functional mode", scan_out));
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges <= ring_reset_edges + 1;
    else ring_reset_edges <= 0;
  end

  // ring master

  bit ring_listen = 1'b0;
  bit ring_ignore = 1'b0;
  bit remembered_done = 1'b0;
  logic [15:0] last_read = '0;
  int unsigned read_sum = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edges >= 3 && ring_dout) fail("ring_dout high in ring reset");
    if (checks_on && ring_rst_n && !ring_listen && !ring_ignore && ring_dout) fail("ring_dout high outside a frame");
  end

  task automatic assert_reset(input int which, input int hold);
    #7;
    if (which == COLLIDE_CLK) rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    @(negedge ring_clk);
    if (which == COLLIDE_CLK) rst_n = 1'b1;
    else ring_rst_n = 1'b1;
  endtask

  task automatic ring_command(input logic [159:0] operation);
    logic [23:0] flags;
    logic [40:0] frame;
    logic [40:0] reply;
    int done_mode;
    int check;
    int collision;
    int delay;
    int unsigned issue_cycle;
    logic [15:0] data;
    logic [15:0] low;
    logic [15:0] high;
    int offset;
    bit got_reply;
    flags = operation[151:128];
    done_mode = flags[1:0];
    check = flags[4:2];
    collision = flags[7:6];
    delay = flags[9:8];
    low = operation[95:80];
    high = operation[47:32];
    frame = {operation[119], operation[79:64], operation[111:96], operation[118], operation[117:112], 1'b1};
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      @(negedge ring_clk);
      ring_din = frame[bit_index];
    end
    @(posedge ring_clk);
    issue_cycle = cycle;
    @(negedge ring_clk);
    ring_din = 1'b0;
    got_reply = 1'b0;
    reply = '0;
    if (collision == COLLIDE_RING) ring_ignore = 1'b1;
    else ring_listen = 1'b1;
    fork
      begin
        if (collision != 0) begin
          repeat (delay) @(posedge ring_clk);
          assert_reset(collision, operation[31:0]);
          if (collision == COLLIDE_RING) begin
            repeat (4) @(posedge ring_clk);
            ring_ignore = 1'b0;
          end
        end
      end
      begin
        if (done_mode != DONE_LOST) begin
          int waited = 0;
          while (ring_dout !== 1'b1) begin
            if (waited == 66)
              fail($sformatf("ring frame for address %h did not return within 64 ring cycles", frame[23:8]));
            @(negedge ring_clk);
            waited++;
          end
          reply[0] = 1'b1;
          for (int bit_index = 1; bit_index < 41; bit_index++) begin
            @(negedge ring_clk);
            reply[bit_index] = ring_dout;
          end
          got_reply = 1'b1;
          @(negedge ring_clk);
          ring_listen = 1'b0;
        end
      end
    join
    ring_listen = 1'b0;
    if (!got_reply) return;

    // reply fields
    data = reply[39:24];
    if (reply[23:8] != frame[23:8] || reply[7] != frame[7])
      fail($sformatf("ring reply address %h write %b, sent %h %b", reply[23:8], reply[7], frame[23:8], frame[7]));
    if (flags[11]) begin
      if (reply[6:1] != frame[6:1] - 6'd1 || reply[40] != frame[40] || data != frame[39:24])
        fail($sformatf("forwarded frame changed: hop %0d done %b data %h", reply[6:1], reply[40], data));
      return;
    end
    if (reply[6:1] != 6'd63) fail($sformatf("executed frame returned hop %0d", reply[6:1]));
    case (done_mode)
      DONE_CLEAR: if (reply[40]) fail($sformatf("ring command to %h completed with done set", frame[23:8]));
      DONE_SET: if (!reply[40]) fail($sformatf("ring command to %h completed with done clear", frame[23:8]));
      default: ;
    endcase
    if (done_mode == DONE_EITHER) remembered_done = reply[40];
    case (check)
      CHECK_EXACT:
        if (data != low) fail($sformatf("ring read of %h returned %h, expected %h", frame[23:8], data, low));
      CHECK_RANGE:
        if (data < low || data > high)
          fail($sformatf("ring read of %h returned %0d, expected %0d to %0d", frame[23:8], data, low, high));
      CHECK_BY_DONE:
        if (data != (remembered_done ? high : low))
          fail($sformatf("ring read of %h returned %h after a command with done %b", frame[23:8], data,
                         remembered_done));
      CHECK_EITHER:
        if (data != low && data != high)
          fail($sformatf("ring read of %h returned %h, neither %h nor %h", frame[23:8], data, low, high));
      CHECK_BX: begin
        offset = ((int'(data) - int'(nominal_bx(issue_cycle, 0)) + 5346) % 3564) - 1782;
        if (offset > int'(low) || offset < -int'(low))
          fail($sformatf("BX_NOW read %0d, %0d crossings from the expected value", data, offset));
      end
      CHECK_SAME:
        if (data != last_read) fail($sformatf("ring read of %h returned %h, earlier %h", frame[23:8], data, last_read));
      default: ;
    endcase
    if (flags[5]) read_sum += data;
    if (flags[10]) last_read = data;
  endtask

  // program

  task automatic wait_ring_reset_release(input bit level);
    @(negedge ring_clk);
    ring_rst_n = level;
  endtask

  initial begin
    logic [159:0] operation;
    logic [63:0] first_hit;
    real figure;
    int pc;
    int unsigned target;
    void'($value$plusargs("test=%s", test_name));
    $readmemh({"tests/cases/", test_name, "/prog.hex"}, program_memory);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_memory);
    for (int station = 0; station < 4; station++)
      $readmemh($sformatf("tests/cases/%s/st%0d.hex", test_name, station), hit_memory, station * HIT_DEPTH);

    // initial reset of both domains
    repeat (6) @(posedge ring_clk);
    wait_ring_reset_release(1'b1);
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    checks_on = 1'b1;

    pc = 0;
    forever begin
      operation = program_memory[pc];
      pc++;
      case (operation[159:152])
        OP_LIMIT: begin
          limit = cycle + operation[127:96];
          record_total = operation[95:64];
        end
        OP_BASE: base = cycle;
        OP_TRAFFIC: begin
          if (feeders_idle())
            for (int station = 0; station < 4; station++) begin
              first_hit = hit_memory[station * HIT_DEPTH + feed_pointer[station]];
              if (first_hit != SENTINEL && base + first_hit[63:32] < cycle)
                fail($sformatf("schedule overrun: station %0d hit due at %0d", station, first_hit[63:32]));
            end
          max_wait = operation[127:96];
          feed_requested++;
        end
        OP_WAIT_HITS: begin
          target = cycle + operation[127:96];
          while (!feeders_idle()) begin
            @(posedge clk);
            if (cycle > target) fail("hits were not taken in time");
          end
        end
        OP_WAIT_RECORDS: begin
          target = cycle + operation[95:64];
          while (record_index < int'(operation[127:96])) begin
            @(posedge clk);
            if (cycle > target)
              fail($sformatf("missing records: %0d of %0d arrived, next expected %s", record_index,
                             operation[127:96], record_fields(expect_memory[record_index])));
          end
        end
        OP_WAIT_UNTIL: begin
          if (cycle > base + operation[127:96])
            fail($sformatf("schedule overrun: cycle %0d past %0d", cycle - base, operation[127:96]));
          while (cycle < base + operation[127:96]) @(posedge clk);
        end
        OP_WAIT_CYCLES: repeat (operation[127:96]) @(posedge clk);
        OP_WAIT_RING: repeat (operation[127:96]) @(posedge ring_clk);
        OP_STREAM: begin
          stream_hit[operation[129:128]] = operation[95:64];
          stream_offset[operation[129:128]] = int'(operation[63:32]);
          stream_start[operation[129:128]] = operation[31:0];
          stream_total[operation[129:128]] += operation[127:96];
        end
        OP_RING: ring_command(operation);
        OP_GAP: gap[operation[129:128]] = operation[127:96];
        OP_STALLS: begin
          if (stalls[operation[129:128]] < operation[127:96] || stalls[operation[129:128]] > operation[95:64])
            fail($sformatf("station %0d stalled %0d cycles, expected %0d to %0d", operation[129:128],
                           stalls[operation[129:128]], operation[127:96], operation[95:64]));
          stalls[operation[129:128]] = 0;
        end
        OP_RESET_CLK: begin
          if (operation[128]) begin
            @(posedge clk);
            #3 rst_n = 1'b0;
            abort_requested++;
            repeat (4) @(posedge clk);
            if (record_index < int'(operation[127:96]) || record_index > int'(operation[95:64]))
              fail($sformatf("%0d records before rst_n, expected %0d to %0d", record_index,
                             operation[127:96], operation[95:64]));
            record_index = operation[95:64];
          end else begin
            @(negedge clk);
            #1 rst_n = 1'b1;
          end
        end
        OP_RESET_RING: begin
          if (operation[128]) begin
            @(posedge ring_clk);
            #7 ring_rst_n = 1'b0;
          end else begin
            wait_ring_reset_release(1'b1);
          end
        end
        OP_TRK: begin
          trk_mode = operation[127:96];
          if (trk_mode == TRK_LOW) trk_low_until = cycle + operation[95:64];
          if (trk_mode == TRK_RANDOM) lfsr = operation[79:64] | 16'h0001;
        end
        OP_CHECK_SUM: begin
          if (read_sum != operation[127:96])
            fail($sformatf("sum of counter reads %0d, expected %0d", read_sum, operation[127:96]));
          read_sum = 0;
        end
        OP_BX_REF: begin
          bx_ref_cycle = operation[127:96];
          bx_ref_value = operation[95:64];
        end
        OP_FIGURE: begin
          if (records_taken < 2) fail("too few records for the throughput figure");
          figure = real'(last_record_cycle - first_record_cycle) / (4.0 * real'(records_taken - 1));
          $display("FIGURE cycles_per_candidate %0.2f", figure);
          if (figure > real'(operation[127:96]) / 1000.0)
            fail($sformatf("%0.4f cycles per candidate, more than %0.3f", figure, real'(operation[127:96]) / 1000.0));
        end
        OP_END: begin
          repeat (50) @(posedge clk);
          if (record_index != record_total)
            fail($sformatf("%0d of %0d records arrived", record_index, record_total));
          $display("%0d records, %0d hits", records_taken, hits_taken);
          if (!failed) $display("BENCH PASS");
          $finish;
        end
        default: fail($sformatf("unknown operation %h", operation[159:152]));
      endcase
    end
  end

endmodule
