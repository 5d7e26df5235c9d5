module correlator
  import segfit_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             port_en,

  input  logic [NUM_ENGINES-1:0]           res_valid,
  input  seg_t [NUM_ENGINES-1:0]           res,
  output logic [NUM_ENGINES-1:0]           credit_return,

  input  logic [STATIONS-1:0]              builder_oldest_valid,
  input  logic [STATIONS-1:0][11:0]        builder_oldest_bx,
  input  logic [STATIONS-1:0]              hold_valid,
  input  logic [STATIONS-1:0][11:0]        hold_bx,
  input  logic [NUM_ENGINES-1:0]           eng_busy,
  input  logic [NUM_ENGINES-1:0][11:0]     eng_busy_bx,

  input  logic [11:0]                      bx_now,
  input  logic                             bx_loaded,
  input  logic [6:0]                       close_delay,
  input  logic [15:0]                      match_window,
  input  logic [1:0]                       wheel,

  output logic                             freeze,
  output logic                             close_due,
  output logic                             trk_valid,
  output logic [63:0]                      trk_data,
  input  logic                             trk_ready,
  output logic                             early_close,
  output logic                             late_segment,
  output logic                             record_sent
);

  localparam int ENTRIES = 8;
  localparam int ENGINE_BITS = NUM_ENGINES > 1 ? $clog2(NUM_ENGINES) : 1;

  // in-flight work, four sources checked per cycle in the order work flows
  localparam int SOURCES = 2 * STATIONS + 3 * NUM_ENGINES;
  localparam int GROUPS = (SOURCES + 3) / 4;
  localparam int SCAN_BITS = $clog2(GROUPS + 1);

  // A competing fit has every fitted drift time in -16 to 528 and every hit
  // time in -16 to 1023, which keeps T within -544 to 1039, |m| within 3,617
  // and pos within -4,657 to 69,681 for the coefficient matrices of the fit.
  typedef struct packed {
    logic               found;
    logic [11:0]        bx;
    logic [1:0]         station;
    logic               sl;
    logic               four_hit;
    logic [3:0]         lat;
    logic [1:0]         ref_layer;
    logic signed [17:0] pos;
    logic signed [12:0] slope;
    logic signed [11:0] toff;
    logic [15:0]        chi2;
  } result_t;

  typedef struct packed {
    logic               four_hit;
    logic [15:0]        chi2;
    logic [11:0]        slope_mag;
    logic               sl;
    logic signed [17:0] pos;
    logic [3:0]         lat;
    logic               slope_neg;
    logic [1:0]         ref_layer;
    logic signed [11:0] toff;
  } slot_t;

  function automatic result_t queued(input seg_t segment);
    return '{
      found:     segment.found,
      bx:        segment.bx,
      station:   segment.station,
      sl:        segment.sl,
      four_hit:  segment.four_hit,
      lat:       segment.lat,
      ref_layer: segment.ref_layer,
      pos:       segment.pos[17:0],
      slope:     segment.slope[12:0],
      toff:      segment.toff[11:0],
      chi2:      segment.chi2
    };
  endfunction

  // four over three hits, then lower chi2, |m|, sl, pos and L
  function automatic logic [51:0] rank(input slot_t slot);
    return {!slot.four_hit, slot.chi2, slot.slope_mag, slot.sl, !slot.pos[17], slot.pos[16:0], slot.lat};
  endfunction

  // crossing a is older than crossing b
  function automatic logic bx_older(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = signed'({1'b0, b}) - signed'({1'b0, a});
    return (difference > 13'sd0 && difference <= 13'sd1781) || difference <= -13'sd1783;
  endfunction

  // crossing a is at or older than crossing b
  function automatic logic bx_at_or_older(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = signed'({1'b0, b}) - signed'({1'b0, a});
    return (difference >= 13'sd0 && difference <= 13'sd1781) || difference <= -13'sd1783;
  endfunction

  result_t [NUM_ENGINES-1:0][1:0]       queue;
  logic [NUM_ENGINES-1:0][1:0]          queue_valid;
  logic [ENGINE_BITS-1:0]               first_engine;
  logic [ENGINE_BITS-1:0]               engine;
  logic                                 engine_found;
  result_t                              head;
  logic                                 take;
  logic                                 early_head;
  logic [ENGINE_BITS-1:0]               early_engine;
  logic                                 early_older;
  logic                                 early_late;

  logic [ENTRIES-1:0]                   head_hit;
  logic [2:0]                           hit_entry;
  logic                                 head_late;
  logic                                 head_found;
  logic                                 place;
  logic                                 allocate;
  logic [2:0]                           place_entry;

  logic [ENTRIES-1:0]                   entry_open;
  logic [ENTRIES-1:0]                   entry_closing;
  logic [ENTRIES-1:0][11:0]             entry_bx;
  logic [ENTRIES-1:0]                   entry_free;
  logic [2:0]                           free_entry;
  logic                                 searching;
  logic [2:0]                           search_entry;
  logic                                 search_second;
  logic                                 head_oldest;
  logic                                 head_second;
  logic                                 oldest_found;
  logic                                 second_found;
  logic [2:0]                           second_entry;
  logic [11:0]                          second_bx;
  logic [2:0]                           oldest_entry;
  logic [11:0]                          oldest_bx;
  logic                                 head_change;

  logic                                 update_valid;
  logic [2:0]                           update_entry;
  logic [1:0]                           update_station;
  slot_t                                update_slot;
  logic [51:0]                          update_rank;
  logic [ENTRIES-1:0][3:0]              slot_write;

  slot_t [ENTRIES-1:0][3:0]             slot_data;
  logic [ENTRIES-1:0][3:0]              slot_valid;
  logic [2:0]                           read_entry;
  logic [1:0]                           read_station;
  slot_t [ENTRIES-1:0]                  station_slot;
  slot_t [1:0]                          half_slot;
  slot_t                                read_slot;
  logic                                 read_valid;

  logic                                 candidate_fresh;
  logic [11:0]                          candidate_low;
  logic                                 candidate_wrap;
  logic signed [12:0]                   candidate_age;
  logic                                 candidate_due;
  logic [GROUPS*4-1:0]                  work_valid;
  logic [GROUPS*4-1:0][11:0]            work_bx;
  logic [SCAN_BITS-1:0]                 scan_group;
  logic                                 scan_blocked;
  logic                                 scan_done;

  logic                                 last_closed_valid;
  logic [11:0]                          last_closed_bx;
  logic signed [12:0]                   last_closed_gap;
  logic                                 last_closed_stale;
  logic                                 early_request;
  logic                                 normal_close;
  logic                                 close_start;
  logic [2:0]                           close_entry;
  logic                                 fit_busy;
  logic                                 fit_reading;
  logic [1:0]                           fit_station;
  logic                                 close_read_next;
  logic                                 record_valid;
  logic [63:0]                          record;

  // result queues, head in entry 0, one clock gate per entry
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic    taken;
    logic    head_write;
    logic    tail_write;
    logic    head_clk;
    logic    tail_clk;
    result_t head_entry;
    result_t tail_entry;

    assign taken = take && engine == ENGINE_BITS'(e);
    assign head_write = taken || (res_valid[e] && !queue_valid[e][0]);
    assign tail_write = taken || (res_valid[e] && queue_valid[e][0]);

    clock_gate head_gate (
      .clk     (clk),
      .en      (head_write),
      .test_en (test_mode),
      .gclk    (head_clk)
    );

    clock_gate tail_gate (
      .clk     (clk),
      .en      (tail_write),
      .test_en (test_mode),
      .gclk    (tail_clk)
    );

    // the tail moves up if it holds a result
    always_ff @(posedge head_clk) begin
      head_entry <= queue_valid[e][1] ? tail_entry : queued(res[e]);
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= queued(res[e]);
    end

    assign queue[e][0] = head_entry;
    assign queue[e][1] = tail_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (take && engine == ENGINE_BITS'(e)) begin
          queue_valid[e] <= queue_valid[e][1] ? {res_valid[e], 1'b1} : {1'b0, res_valid[e]};
        end else if (res_valid[e]) begin
          queue_valid[e][queue_valid[e][0]] <= 1'b1;
        end
      end
    end
  end

  // checks from the first reset on, armed by a package flag that synthesis builds nothing for
  always_ff @(posedge clk) begin
    assert (rst_n) else segfit_pkg::reset_applied <= 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) if (rst_n && res_valid[e]) begin
      assert (!segfit_pkg::reset_applied || !queue_valid[e][1] || (take && engine == ENGINE_BITS'(e)));
      assert (!segfit_pkg::reset_applied || !res[e].found || 20'(signed'(res[e].toff[11:0])) == res[e].toff);
      assert (!segfit_pkg::reset_applied || !res[e].found || 20'(signed'(res[e].slope[12:0])) == res[e].slope);
      assert (!segfit_pkg::reset_applied || !res[e].found || 20'(signed'(res[e].pos[17:0])) == res[e].pos);
    end
  end

  // One result per cycle, rotating over the engines. A segment that finds all
  // eight crossings open and none of its own keeps its place until it leaves,
  // first for a cycle in which it is compared with the oldest open crossing,
  // then until the freed entry takes it if it closed that crossing early.
  always_comb begin
    engine = first_engine;
    engine_found = 1'b0;
    for (int offset = 0; offset < NUM_ENGINES; offset++) begin
      if (!engine_found && queue_valid[(int'(first_engine) + offset) % NUM_ENGINES][0]) begin
        engine = ENGINE_BITS'((int'(first_engine) + offset) % NUM_ENGINES);
        engine_found = 1'b1;
      end
    end
    if (early_head) begin
      engine = early_engine;
    end
  end

  assign head = queue[engine][0];
  assign head_found = engine_found && head.found;

  // crossing lookup
  always_comb begin
    hit_entry = 3'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      head_hit[j] = entry_open[j] && entry_bx[j] == head.bx;
      if (head_hit[j]) begin
        hit_entry = 3'(j);
      end
    end
  end

  // A held segment older than every open crossing is late as well. Its
  // compare was registered in the cycle before, and while all eight stay open
  // neither the oldest crossing nor the held segment changes.
  assign early_late = early_head && early_older && entry_open == '1;
  assign head_late = (last_closed_valid && bx_at_or_older(head.bx, last_closed_bx)) || early_late;

  // A segment enters its open crossing or a free entry. The slot update takes
  // the next cycle, which must not be a station read of a closing crossing.
  assign allocate = head_found && !head_late && head_hit == '0 && entry_free != '0 && !close_read_next && !freeze;
  assign place = head_found && !head_late && (head_hit != '0 || allocate) && !close_read_next && !freeze;
  assign place_entry = (head_hit != '0) ? hit_entry : free_entry;
  assign take = engine_found && !freeze && (!head.found || head_late || place);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_engine <= '0;
      credit_return <= '0;
      late_segment <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (take) begin
        first_engine <= ENGINE_BITS'((int'(engine) + 1) % NUM_ENGINES);
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credit_return[e] <= take && engine == ENGINE_BITS'(e);
      end
      late_segment <= take && head_found && head_late;
      update_valid <= place;
    end
  end

  always_ff @(posedge clk) begin
    update_entry <= place_entry;
    update_station <= head.station;
    update_slot <= '{
      four_hit:  head.four_hit,
      chi2:      head.chi2,
      slope_mag: head.slope[12] ? 12'(-head.slope) : 12'(head.slope),
      sl:        head.sl,
      pos:       head.pos,
      lat:       head.lat,
      slope_neg: head.slope[12],
      ref_layer: head.ref_layer,
      toff:      head.toff
    };
  end

  // open crossings
  always_comb begin
    free_entry = 3'd0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      entry_free[j] = !entry_open[j] && !entry_closing[j];
      if (entry_free[j]) begin
        free_entry = 3'(j);
      end
    end
  end

  // one clock gate per crossing
  for (genvar j = 0; j < ENTRIES; j++) begin : g_crossing
    logic        entry_write;
    logic        entry_clk;
    logic [11:0] bx;

    assign entry_write = allocate && free_entry == 3'(j);

    clock_gate entry_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bx <= head.bx;
    end

    assign entry_bx[j] = bx;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= '0;
      entry_closing <= '0;
      slot_valid <= '0;
    end else begin
      if (allocate) begin
        entry_open[free_entry] <= 1'b1;
        slot_valid[free_entry] <= 4'b0000;
      end
      if (close_start) begin
        entry_open[oldest_entry] <= 1'b0;
        entry_closing[oldest_entry] <= 1'b1;
      end
      if (fit_reading && fit_station == 2'd3) begin
        entry_closing[close_entry] <= 1'b0;
      end
      for (int j = 0; j < ENTRIES; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (slot_write[j][k]) begin
            slot_valid[j][k] <= 1'b1;
          end
        end
      end
    end
  end

  // The two oldest open crossings are kept in registers. A new crossing takes
  // its place among them, and a close promotes the second oldest. The new
  // second oldest is then searched for, one entry per cycle, while the closed
  // crossing is read out. The search holds its place in a cycle that
  // allocates, so that both compare against the running second oldest.
  assign head_oldest = !oldest_found || bx_older(head.bx, oldest_bx);
  assign head_second = !second_found || bx_older(head.bx, second_bx);
  assign search_second = entry_open[search_entry] && search_entry != oldest_entry
                         && (!second_found || bx_older(entry_bx[search_entry], second_bx));
  assign head_change = close_start || (allocate && head_oldest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_entry <= 3'd0;
      oldest_found <= 1'b0;
      second_found <= 1'b0;
    end else if (close_start) begin
      searching <= 1'b1;
      search_entry <= 3'd0;
      oldest_found <= second_found;
      second_found <= 1'b0;
    end else if (allocate) begin
      if (head_oldest) begin
        oldest_found <= 1'b1;
        second_found <= oldest_found;
      end else if (head_second) begin
        second_found <= 1'b1;
      end
    end else if (searching) begin
      search_entry <= search_entry + 3'd1;
      if (search_entry == 3'(ENTRIES - 1)) begin
        searching <= 1'b0;
      end
      if (search_second) begin
        second_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      oldest_entry <= second_entry;
      oldest_bx <= second_bx;
    end else if (allocate) begin
      if (head_oldest) begin
        oldest_entry <= free_entry;
        oldest_bx <= head.bx;
        second_entry <= oldest_entry;
        second_bx <= oldest_bx;
      end else if (head_second) begin
        second_entry <= free_entry;
        second_bx <= head.bx;
      end
    end else if (searching && search_second) begin
      second_entry <= search_entry;
      second_bx <= entry_bx[search_entry];
    end
  end

  // Station slots, one read port for the update and the closing reads.
  // The port address is a register, loaded with the next cycle's read: the fit
  // reads stations 0 to 3 in the cycles after a close starts.
  always_ff @(posedge clk) begin
    if (close_start) begin
      read_entry <= oldest_entry;
      read_station <= 2'd0;
    end else if (close_read_next) begin
      read_entry <= close_entry;
      read_station <= fit_station + 2'd1;
    end else begin
      read_entry <= place_entry;
      read_station <= head.station;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && fit_reading) begin
      assert (!segfit_pkg::reset_applied || (read_entry == close_entry && read_station == fit_station));
    end else if (rst_n && update_valid) begin
      assert (!segfit_pkg::reset_applied || (read_entry == update_entry && read_station == update_station));
    end
  end

  assign read_valid = slot_valid[read_entry][read_station];

  // The read mux is built from the kit's 4:1 mux, with a fifth of the cells
  // of the mapped 32:1 mux. mux4_2 is the smaller of the kit's 4:1 muxes.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_station_read
    for (genvar b = 0; b < $bits(slot_t); b++) begin : g_bit
      sky130_fd_sc_hd__mux4_2 station_pick (
        .A0 (slot_data[j][0][b]),
        .A1 (slot_data[j][1][b]),
        .A2 (slot_data[j][2][b]),
        .A3 (slot_data[j][3][b]),
        .S0 (read_station[0]),
        .S1 (read_station[1]),
        .X  (station_slot[j][b])
      );
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_entry_read
    for (genvar b = 0; b < $bits(slot_t); b++) begin : g_bit
      sky130_fd_sc_hd__mux4_2 entry_pick (
        .A0 (station_slot[4 * h][b]),
        .A1 (station_slot[4 * h + 1][b]),
        .A2 (station_slot[4 * h + 2][b]),
        .A3 (station_slot[4 * h + 3][b]),
        .S0 (read_entry[0]),
        .S1 (read_entry[1]),
        .X  (half_slot[h][b])
      );
    end
  end

  assign read_slot = read_entry[2] ? half_slot[1] : half_slot[0];

  assign update_rank = rank(update_slot);

  // One clock gate per slot. Each slot compares its own rank with the update,
  // because its gate's enable must settle ahead of the gate's early clock and
  // can't wait for the read multiplexers.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_station
      logic  slot_clk;
      slot_t slot;

      assign slot_write[j][k] = update_valid && update_entry == 3'(j) && update_station == 2'(k)
                                && (!slot_valid[j][k] || update_rank < rank(slot));

      clock_gate slot_gate (
        .clk     (clk),
        .en      (slot_write[j][k]),
        .test_en (test_mode),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= update_slot;
      end

      assign slot_data[j][k] = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!segfit_pkg::reset_applied || !(update_valid && fit_reading));
      assert (!segfit_pkg::reset_applied || !(record_valid && freeze));
      assert (!segfit_pkg::reset_applied || !early_request || (head_found && head_hit == '0 && bx_older(oldest_bx, head.bx)));
      assert (!segfit_pkg::reset_applied || !close_start || !last_closed_valid || bx_older(last_closed_bx, oldest_bx));
    end
  end

  // close candidate, the oldest open crossing
  assign candidate_age = bx_dist(bx_now, oldest_bx);

  assign close_due = oldest_found && candidate_due;

  always_ff @(posedge clk) begin
    candidate_wrap <= oldest_bx < 12'd1781;
    candidate_low <= (oldest_bx < 12'd1781) ? oldest_bx + 12'd1783 : oldest_bx - 12'd1781;
    candidate_due <= bx_loaded && candidate_age >= signed'(13'(close_delay));
  end

  always_comb begin
    work_valid = '0;
    work_bx = '0;
    for (int s = 0; s < STATIONS; s++) begin
      work_valid[s] = builder_oldest_valid[s];
      work_bx[s] = builder_oldest_bx[s];
      work_valid[STATIONS + s] = hold_valid[s];
      work_bx[STATIONS + s] = hold_bx[s];
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      work_valid[2 * STATIONS + e] = eng_busy[e];
      work_bx[2 * STATIONS + e] = eng_busy_bx[e];
      work_valid[2 * STATIONS + NUM_ENGINES + e] = queue_valid[e][1] && queue[e][1].found;
      work_bx[2 * STATIONS + NUM_ENGINES + e] = queue[e][1].bx;
      work_valid[2 * STATIONS + 2 * NUM_ENGINES + e] = queue_valid[e][0] && queue[e][0].found;
      work_bx[2 * STATIONS + 2 * NUM_ENGINES + e] = queue[e][0].bx;
    end
  end

  // The candidate and every older crossing lie in [candidate_low, oldest_bx]
  // modulo the orbit. Work only moves downstream, and the groups are scanned
  // one per cycle in the order work flows, so no work of those crossings can
  // pass the scan unseen on its way to the slots. No new work of them appears
  // once the candidate is past the close delay, because the builders drop
  // hits past their late pass.
  always_comb begin
    if (scan_group == SCAN_BITS'(GROUPS)) begin
      scan_blocked = update_valid && update_entry == oldest_entry;
    end else begin
      scan_blocked = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (candidate_wrap) begin
          scan_blocked = scan_blocked || (work_valid[4 * scan_group + w]
                         && (work_bx[4 * scan_group + w] >= candidate_low || work_bx[4 * scan_group + w] <= oldest_bx));
        end else begin
          scan_blocked = scan_blocked || (work_valid[4 * scan_group + w]
                         && work_bx[4 * scan_group + w] >= candidate_low && work_bx[4 * scan_group + w] <= oldest_bx);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_fresh <= 1'b0;
      scan_group <= '0;
      scan_done <= 1'b0;
    end else begin
      candidate_fresh <= !head_change && oldest_found;
      if (head_change || !candidate_fresh) begin
        scan_group <= '0;
        scan_done <= 1'b0;
      end else if (!scan_done) begin
        if (scan_blocked || !candidate_due) begin
          scan_group <= '0;
        end else if (scan_group == SCAN_BITS'(GROUPS)) begin
          scan_done <= 1'b1;
        end else begin
          scan_group <= scan_group + 1'b1;
        end
      end
    end
  end

  // closing
  assign normal_close = scan_done && candidate_fresh && !searching && !fit_busy && !freeze;
  assign early_request = early_head && !early_older && entry_open == '1 && !searching && !fit_busy && !freeze;
  assign close_start = normal_close || early_request;
  assign close_read_next = close_start || (fit_reading && fit_station != 2'd3);

  // The last crossing closed is forgotten unless its age is 0 to 1,023, so a
  // negative age, which only a reload makes, forgets it as well. Without the
  // modulo such an age shows as a gap of 0 to 1,023 or -3,564 to -2,541. A
  // close clears the registered flag, since the crossing changes.
  assign last_closed_gap = signed'({1'b0, bx_now}) - signed'({1'b0, last_closed_bx});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_closed_valid <= 1'b0;
      last_closed_stale <= 1'b0;
      early_close <= 1'b0;
    end else begin
      if (close_start) begin
        last_closed_valid <= 1'b1;
      end else if (last_closed_stale) begin
        last_closed_valid <= 1'b0;
      end
      last_closed_stale <= !close_start && !(last_closed_gap >= 13'sd0 && last_closed_gap <= 13'sd1023)
                           && last_closed_gap > -13'sd2541;
      early_close <= early_request && !normal_close;
    end
  end

  // held segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_head <= 1'b0;
    end else if (take) begin
      early_head <= 1'b0;
    end else if (head_found && !head_late && head_hit == '0 && entry_open == '1) begin
      early_head <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_head) begin
      early_engine <= engine;
    end
    early_older <= head_oldest;
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      last_closed_bx <= oldest_bx;
      close_entry <= oldest_entry;
    end
  end

  velocity_fit fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (close_start),
    .closed_bx      (last_closed_bx),
    .start_stations (slot_valid[oldest_entry]),
    .busy           (fit_busy),
    .reading        (fit_reading),
    .read_station   (fit_station),
    .slot_valid     (read_valid),
    .slot_four_hit  (read_slot.four_hit),
    .slot_sl        (read_slot.sl),
    .slot_ref_layer (read_slot.ref_layer),
    .slot_pos       (read_slot.pos),
    .slot_slope_mag (read_slot.slope_mag),
    .slot_slope_neg (read_slot.slope_neg),
    .slot_toff      (read_slot.toff),
    .match_window   (match_window),
    .wheel          (wheel),
    .record_valid   (record_valid),
    .record         (record)
  );

  // output
  record_queue output_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_en     (port_en),
    .write       (record_valid),
    .write_data  (record),
    .full        (freeze),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_ready   (trk_ready),
    .record_sent (record_sent)
  );

endmodule
