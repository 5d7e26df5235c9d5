module cand_builder
  import segfit_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit_valid,
  input  hit_t        hit,
  output logic        hit_ready,

  input  logic        late_empty,
  output logic        late_pop,
  input  logic        late_valid,
  input  logic [31:0] late_data,

  input  logic [11:0] bx_now,
  input  logic        bx_loaded,
  input  logic [6:0]  intime_delay,
  input  logic [6:0]  late_delay,

  output logic        cand_valid,
  output cand_t       cand,
  input  logic        cand_ready,

  output logic        oldest_valid,
  output logic [11:0] oldest_bx,
  output logic        hit_drop
);

  localparam int SLOTS = 8;
  localparam int READS = 3;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam logic [2:0] FOUR_HIT = 3'd0;
  localparam logic [2:0] LAST_PHASE = 3'd4;
  localparam logic [2:0] NO_PHASE = 3'd7;
  localparam logic INTIME = 1'b0;
  localparam logic LATE = 1'b1;

  // position of the pair (a, b), a < b, in a store's compatibility vector
  function automatic int pair_bit(input int a, input int b);
    return a * (2 * SLOTS - 1 - a) / 2 + b - a - 1;
  endfunction

  // |w(lb, cb) - w(la, ca)| <= 512 |lb - la|, in half cells
  function automatic logic compatible(input logic [1:0] layer_a, input logic [5:0] cell_a,
                                      input logic [1:0] layer_b, input logic [5:0] cell_b);
    logic signed [7:0] span;
    logic signed [7:0] gap;
    span = $signed({1'b0, cell_b, layer_b[0]}) - $signed({1'b0, cell_a, layer_a[0]});
    gap = layer_b > layer_a ? $signed({6'd0, layer_b - layer_a}) : $signed({6'd0, layer_a - layer_b});
    return layer_a != layer_b && span <= gap && span >= -gap;
  endfunction

  function automatic logic [2:0] lowest(input logic [SLOTS-1:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (mask[k]) begin
        index = 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] above(input logic [2:0] index);
    return (SLOTS)'(8'hfe << index);
  endfunction

  // hit stores, one per phi superlayer
  logic [1:0][SLOTS-1:0]        valid;
  logic [1:0][SLOTS-1:0]        late;
  logic [1:0][SLOTS-1:0]        passed;
  logic [1:0][SLOTS-1:0][11:0]  entry_bx;
  logic [1:0][SLOTS-1:0][1:0]   entry_layer;
  logic [1:0][SLOTS-1:0][5:0]   entry_cell;
  logic [1:0][SLOTS-1:0][10:0]  entry_t;
  logic [1:0][PAIRS-1:0]        pairs;

  // inputs
  late_hit_t                    late_word;
  late_hit_t [READS-1:0]        queue_word;
  logic [READS-1:0]             queue_valid;
  logic [READS-1:0]             queue_kept;
  logic                         queue_pull;
  logic                         queue_push;
  logic                         offer_valid;
  late_hit_t                    offer;
  logic [1:0]                   one_free;
  logic [1:0]                   two_free;
  logic [1:0]                   room;
  logic                         late_take;
  logic                         hit_take;
  logic [2:0]                   since_pop;
  logic                         pop_allowed;

  // insertion
  logic                         arrival_valid;
  logic                         arrival_sl;
  logic [1:0]                   arrival_layer;
  logic [5:0]                   arrival_cell;
  logic [11:0]                  arrival_bx;
  logic [10:0]                  arrival_t;
  logic                         arrival_late;
  logic [6:0]                   insert_intime_delay;
  logic [6:0]                   insert_late_delay;
  logic signed [12:0]           arrival_age;
  logic                         arrival_drop;
  logic                         insert;
  logic [2:0]                   arrival_slot;
  logic [SLOTS-1:0]             arrival_pairs;

  // pass fronts
  logic [11:0]                  intime_cross;
  logic [11:0]                  late_cross;
  logic [11:0]                  intime_cross_next;
  logic [11:0]                  late_cross_next;
  logic [11:0]                  intime_first;
  logic [11:0]                  late_first;
  logic signed [12:0]           intime_age;
  logic signed [12:0]           late_age;
  logic                         intime_due;
  logic                         late_due;
  logic                         intime_ahead;
  logic                         late_ahead;
  logic                         intime_older;
  logic                         same_cross;
  logic signed [12:0]           front_gap;
  logic                         order_known;
  logic                         intime_move;
  logic                         late_move;
  logic                         intime_step;
  logic                         late_step;
  logic [1:0][SLOTS-1:0]        intime_open;
  logic [1:0][SLOTS-1:0]        intime_pending;
  logic [1:0][SLOTS-1:0]        late_pending;
  logic [1:0]                   intime_has;
  logic [1:0]                   late_has;
  logic                         intime_busy;
  logic                         late_busy;
  logic                         start;
  logic                         start_kind;
  logic                         start_store;

  // pass
  logic                         pass_active;
  logic                         pass_kind;
  logic                         pass_store;
  logic [11:0]                  pass_bx;
  logic [SLOTS-1:0]             pass_set;
  logic [SLOTS-1:0]             leave;
  logic                         restart;
  logic                         tuples_done;
  logic [2:0]                   phase;
  logic [3:0][2:0]              digit;
  logic                         fresh;
  logic                         finish;

  // enumeration
  logic [SLOTS-1:0][1:0]        view_layer;
  logic [SLOTS-1:0]             view_late;
  logic [SLOTS-1:0][SLOTS-1:0]  rows;
  logic [3:0][SLOTS-1:0]        lists;
  logic [3:0]                   filled;
  logic [3:0]                   single;
  logic [3:0][2:0]              first;
  logic [4:0]                   phase_ok;
  logic [2:0]                   next_phase;
  logic [1:0]                   missing;
  logic [1:0]                   last;
  logic [3:0]                   prefix;
  logic [3:0][SLOTS-1:0]        row_of;
  logic [3:0]                   bad;
  logic                         prefix_ok;
  logic [1:0]                   limit;
  logic [SLOTS-1:0]             common;
  logic [SLOTS-1:0]             extend;
  logic                         prefix_late;
  logic [SLOTS-1:0]             final_mask;
  logic [SLOTS-1:0]             search;
  logic                         found;
  logic [2:0]                   pick;
  logic                         more;
  logic                         emit;
  logic                         out_free;
  logic                         stall;
  logic [3:0][SLOTS-1:0]        options;
  logic [3:0]                   carry_ok;
  logic [3:0][2:0]              carry_digit;
  logic                         carry_found;
  logic [1:0]                   carry_layer;
  logic [3:0][2:0]              tuple;
  logic [3:0][2:0]              cand_entry;
  logic [3:0]                   cand_mask;
  logic                         emit_done;

  // Late hit offer, the oldest queued read first. A read arrives three cycles
  // after its pop, so the queue takes the refused hit and the two reads
  // behind it.
  assign late_word = late_data;
  assign offer_valid = late_valid || queue_valid[0];
  assign offer = queue_valid[0] ? queue_word[0] : late_word;

  // room, less the entering hit
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      one_free[s] = !(&valid[s]);
      two_free[s] = $countones(valid[s]) <= SLOTS - 2;
      room[s] = (arrival_valid && arrival_sl == 1'(s)) ? two_free[s] : one_free[s];
    end
  end

  // a waiting late hit goes first and blocks the in-time input
  assign late_take = offer_valid && room[offer.superlayer[1]];
  assign hit_ready = hit_valid && !offer_valid && room[hit.sl];
  assign hit_take = hit_valid && hit_ready;

  // read queue, head in entry 0
  assign queue_pull = queue_valid[0] && late_take;
  assign queue_push = late_valid && (queue_valid[0] || !late_take);
  assign queue_kept = queue_pull ? queue_valid >> 1 : queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (queue_push) begin
      queue_valid <= {queue_kept[READS-2:0], 1'b1};
    end else begin
      queue_valid <= queue_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < READS; k++) begin
      if (queue_push && !queue_kept[k] && (k == 0 || queue_kept[k - 1])) begin
        queue_word[k] <= late_word;
      end else if (queue_pull && k < READS - 1) begin
        queue_word[k] <= queue_word[k + 1];
      end
    end
  end

  // Reads are issued while the offer is taken or absent, so once a hit is
  // refused at most two more arrive, and the queue never overflows. The in-time
  // input goes first, but a read is forced once three cycles have passed
  // without one.
  assign pop_allowed = !offer_valid || late_take;
  assign late_pop = !late_empty && pop_allowed && (!hit_take || since_pop == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_pop <= 3'd4;
    end else begin
      if (late_pop) begin
        since_pop <= 3'd1;
      end else if (since_pop != 3'd4) begin
        since_pop <= since_pop + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!segfit_pkg::reset_applied || !queue_push || !queue_kept[READS-1]);
    end
  end

  // accepted hit, stored in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= late_take || hit_take;
    end
  end

  always_ff @(posedge clk) begin
    if (late_take) begin
      arrival_sl <= offer.superlayer[1];
      arrival_layer <= offer.layer;
      arrival_cell <= offer.cell_index;
      arrival_bx <= offer.bx;
      arrival_t <= {1'b0, offer.t};
      arrival_late <= 1'b1;
    end else begin
      arrival_sl <= hit.sl;
      arrival_layer <= hit.layer;
      arrival_cell <= hit.cell_index;
      arrival_bx <= hit.bx;
      arrival_t <= hit.t;
      arrival_late <= 1'b0;
    end
  end

  // Insertion uses the delays of the cycle before, as do the fronts' flags,
  // so that both see a new delay from the same cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_intime_delay <= 7'd0;
      insert_late_delay <= 7'd0;
    end else begin
      insert_intime_delay <= intime_delay;
      insert_late_delay <= late_delay;
    end
  end

  // store insertion
  assign arrival_age = bx_dist(bx_now, arrival_bx);
  assign arrival_drop = arrival_age >= $signed({6'd0, insert_late_delay});
  assign insert = arrival_valid && !arrival_drop;
  assign arrival_slot = lowest(~valid[arrival_sl]);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      arrival_pairs[k] = compatible(entry_layer[arrival_sl][k], entry_cell[arrival_sl][k],
                                    arrival_layer, arrival_cell);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_drop <= 1'b0;
    end else begin
      hit_drop <= arrival_valid && arrival_drop;
    end
  end

  // The payload is written into the free slot whether or not the hit is
  // kept; only the valid flag waits for the age.
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entry_bx[arrival_sl][arrival_slot] <= arrival_bx;
      entry_layer[arrival_sl][arrival_slot] <= arrival_layer;
      entry_cell[arrival_sl][arrival_slot] <= arrival_cell;
      entry_t[arrival_sl][arrival_slot] <= arrival_t;
      for (int k = 0; k < SLOTS; k++) begin
        if (k < int'(arrival_slot)) begin
          pairs[arrival_sl][pair_bit(k, int'(arrival_slot))] <= arrival_pairs[k];
        end else if (k > int'(arrival_slot)) begin
          pairs[arrival_sl][pair_bit(int'(arrival_slot), k)] <= arrival_pairs[k];
        end
      end
    end
  end

  // A slot being filled is free, so the pass ending in the same cycle never
  // clears or marks it.
  assign finish = pass_active && tuples_done && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      late <= '0;
      passed <= '0;
    end else begin
      if (finish) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (pass_set[k]) begin
            if (pass_kind == LATE || leave[k]) begin
              valid[pass_store][k] <= 1'b0;
            end else begin
              passed[pass_store][k] <= 1'b1;
            end
          end
        end
      end
      if (insert) begin
        valid[arrival_sl][arrival_slot] <= 1'b1;
        late[arrival_sl][arrival_slot] <= arrival_late || arrival_age >= $signed({6'd0, insert_intime_delay});
        passed[arrival_sl][arrival_slot] <= 1'b0;
      end
    end
  end

  // Each front holds the next crossing to get passes of its kind. It steps
  // one crossing per cycle, or moves to the first crossing not yet due when no
  // entry can still need a pass of its kind. Its flags come from the crossing
  // counter of the cycle before, which only moves forward, so a front never
  // passes a crossing that is not due.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      intime_open[s] = valid[s] & ~late[s] & ~passed[s];
      for (int k = 0; k < SLOTS; k++) begin
        intime_pending[s][k] = intime_open[s][k] && entry_bx[s][k] == intime_cross;
        late_pending[s][k] = valid[s][k] && entry_bx[s][k] == late_cross;
      end
      intime_has[s] = |intime_pending[s];
      late_has[s] = |late_pending[s];
    end
  end

  assign intime_busy = pass_active && pass_kind == INTIME;
  assign late_busy = pass_active && pass_kind == LATE;
  assign intime_first = bx_add(bx_add(bx_now, 12'(BX_MOD) - {5'd0, intime_delay}), 12'd1);
  assign late_first = bx_add(bx_add(bx_now, 12'(BX_MOD) - {5'd0, late_delay}), 12'd1);

  always_comb begin
    intime_move = !intime_busy && (intime_open == '0 || intime_ahead);
    intime_step = !intime_busy && !intime_move && intime_due && intime_has == 2'b00;
    intime_cross_next = intime_cross;
    if (intime_move) begin
      intime_cross_next = intime_first;
    end else if (intime_step) begin
      intime_cross_next = bx_add(intime_cross, 12'd1);
    end
    late_move = !late_busy && (valid == '0 || late_ahead);
    late_step = !late_busy && !late_move && late_due && late_has == 2'b00;
    late_cross_next = late_cross;
    if (late_move) begin
      late_cross_next = late_first;
    end else if (late_step) begin
      late_cross_next = bx_add(late_cross, 12'd1);
    end
  end

  // front flags for the next cycle
  assign intime_age = bx_dist(bx_now, intime_cross);
  assign late_age = bx_dist(bx_now, late_cross);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intime_cross <= 12'd0;
      late_cross <= 12'd0;
      intime_due <= 1'b0;
      late_due <= 1'b0;
      intime_ahead <= 1'b0;
      late_ahead <= 1'b0;
    end else begin
      intime_cross <= intime_cross_next;
      late_cross <= late_cross_next;
      if (intime_move) begin
        intime_due <= 1'b0;
        intime_ahead <= 1'b0;
      end else if (intime_step) begin
        intime_due <= bx_loaded && intime_age > $signed({6'd0, intime_delay});
        intime_ahead <= intime_age < $signed({6'd0, intime_delay});
      end else begin
        intime_due <= bx_loaded && intime_age >= $signed({6'd0, intime_delay});
        intime_ahead <= intime_age < $signed({6'd0, intime_delay}) - 13'sd1;
      end
      if (late_move) begin
        late_due <= 1'b0;
        late_ahead <= 1'b0;
      end else if (late_step) begin
        late_due <= bx_loaded && late_age > $signed({6'd0, late_delay});
        late_ahead <= late_age < $signed({6'd0, late_delay});
      end else begin
        late_due <= bx_loaded && late_age >= $signed({6'd0, late_delay});
        late_ahead <= late_age < $signed({6'd0, late_delay}) - 13'sd1;
      end
    end
  end

  // Order of the two fronts, for the next cycle. A front that moves to its
  // first crossing is not due in the next cycle, so the order it leaves
  // unknown for one cycle is not needed.
  assign front_gap = bx_dist(late_cross, intime_cross);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intime_older <= 1'b0;
      same_cross <= 1'b0;
      order_known <= 1'b0;
    end else begin
      order_known <= !intime_move && !late_move;
      if (intime_step && !late_step) begin
        intime_older <= front_gap > 13'sd1;
        same_cross <= front_gap == 13'sd1;
      end else if (late_step && !intime_step) begin
        intime_older <= front_gap > -13'sd1;
        same_cross <= front_gap == -13'sd1;
      end else begin
        intime_older <= front_gap > 13'sd0;
        same_cross <= front_gap == 13'sd0;
      end
    end
  end

  // Next pass: oldest due crossing, then store 0, then in-time. A front still
  // stepping over older crossings is waited for.
  always_comb begin
    start = 1'b0;
    start_kind = INTIME;
    start_store = 1'b0;
    if (!pass_active && (order_known || !intime_due || !late_due)) begin
      if (intime_due && late_due && same_cross) begin
        if (intime_has[0]) begin
          start = 1'b1;
        end else if (late_has[0]) begin
          start = 1'b1;
          start_kind = LATE;
        end else if (intime_has[1]) begin
          start = 1'b1;
          start_store = 1'b1;
        end else if (late_has[1]) begin
          start = 1'b1;
          start_kind = LATE;
          start_store = 1'b1;
        end
      end else if (intime_due && (!late_due || intime_older)) begin
        start = intime_has != 2'b00;
        start_store = !intime_has[0];
      end else if (late_due) begin
        start = late_has != 2'b00;
        start_kind = LATE;
        start_store = !late_has[0];
      end
    end
  end

  // pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (start) begin
      pass_active <= 1'b1;
    end else if (finish) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_kind <= start_kind;
      pass_store <= start_store;
      pass_bx <= start_kind == LATE ? late_cross : intime_cross;
      pass_set <= start_kind == LATE ? late_pending[start_store] : intime_pending[start_store];
    end
  end

  // pass view
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      view_layer[k] = entry_layer[pass_store][k];
      view_late[k] = late[pass_store][k];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < k) begin
          rows[k][j] = pairs[pass_store][pair_bit(j, k)];
        end else if (j > k) begin
          rows[k][j] = pairs[pass_store][pair_bit(k, j)];
        end else begin
          rows[k][j] = 1'b0;
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < SLOTS; k++) begin
        lists[l][k] = pass_set[k] && view_layer[k] == 2'(l);
      end
      filled[l] = |lists[l];
      single[l] = filled[l] && (lists[l] & (lists[l] - 1'b1)) == '0;
      first[l] = lowest(lists[l]);
    end
  end

  // phases: four-hit tuples, then three-hit tuples missing layer 0 to 3
  always_comb begin
    phase_ok[0] = &filled;
    for (int m = 0; m < 4; m++) begin
      phase_ok[m + 1] = (filled | (4'b0001 << m)) == 4'b1111;
    end
    next_phase = NO_PHASE;
    for (int p = 4; p >= 0; p--) begin
      if (phase_ok[p] && (restart || 3'(p) > phase)) begin
        next_phase = 3'(p);
      end
    end
  end

  assign missing = 2'(phase - 3'd1);
  assign last = phase == LAST_PHASE ? 2'd2 : 2'd3;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      prefix[l] = 2'(l) != last && (phase == FOUR_HIT || 2'(l) != missing);
      row_of[l] = rows[digit[l]];
    end
  end

  // prefix check
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      bad[l] = 1'b0;
      for (int a = 0; a < l; a++) begin
        if (prefix[a] && prefix[l] && !row_of[a][digit[l]]) begin
          bad[l] = 1'b1;
        end
      end
    end
    prefix_ok = bad == 4'b0000;
    limit = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (prefix[l]) begin
        limit = 2'(l);
      end
    end
    for (int l = 3; l >= 0; l--) begin
      if (bad[l]) begin
        limit = 2'(l);
      end
    end
  end

  // candidates for the fastest layer
  always_comb begin
    common = '1;
    prefix_late = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (prefix[l]) begin
        common = common & row_of[l];
        prefix_late = prefix_late || view_late[digit[l]];
      end
    end
    for (int c = 0; c < SLOTS; c++) begin
      extend[c] = phase != FOUR_HIT && |(lists[missing] & common & rows[c]);
    end
    final_mask = lists[last] & common & ~extend;
    if (pass_kind == LATE && !prefix_late) begin
      final_mask = final_mask & view_late;
    end
    search = fresh ? final_mask : final_mask & above(digit[last]);
    found = search != '0;
    pick = lowest(search);
    more = (final_mask & above(pick)) != '0;
  end

  assign emit = pass_active && !restart && !tuples_done && prefix_ok && found;
  assign out_free = !cand_valid || cand_ready;
  assign stall = emit && !out_free;

  // next prefix, from the deepest layer that can move
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      options[l] = lists[l] & above(digit[l]);
      for (int a = 0; a < l; a++) begin
        if (prefix[a]) begin
          options[l] = options[l] & row_of[a];
        end
      end
      carry_ok[l] = prefix[l] && 2'(l) <= limit && options[l] != '0;
      carry_digit[l] = lowest(options[l]);
    end
    carry_found = carry_ok != 4'b0000;
    carry_layer = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (carry_ok[l]) begin
        carry_layer = 2'(l);
      end
    end
  end

  // A pass whose lists are single entries has one four-hit tuple, and once it
  // is emitted every three-hit tuple would extend to it.
  assign emit_done = emit && phase == FOUR_HIT && &single;

  // Tuples are walked like an odometer over the lists, the highest layer
  // fastest. A prefix with an incompatible pair skips all of its tuples, and
  // the fastest layer moves straight to its next emitted entry.
  always_ff @(posedge clk) begin
    if (start) begin
      restart <= 1'b1;
      tuples_done <= 1'b0;
      leave <= '0;
    end else if (pass_active && restart) begin
      restart <= 1'b0;
      phase <= next_phase;
      digit <= first;
      fresh <= 1'b1;
      tuples_done <= next_phase == NO_PHASE || (pass_kind == LATE && (pass_set & view_late) == '0);
    end else if (pass_active && !tuples_done && !stall) begin
      if (emit && pass_kind == INTIME && phase == FOUR_HIT) begin
        for (int l = 0; l < 3; l++) begin
          leave[digit[l]] <= 1'b1;
        end
        leave[pick] <= 1'b1;
      end
      if (emit_done) begin
        tuples_done <= 1'b1;
      end else if (!prefix_ok || !found || (emit && !more)) begin
        if (carry_found) begin
          digit[carry_layer] <= carry_digit[carry_layer];
          for (int l = 0; l < 4; l++) begin
            if (prefix[l] && 2'(l) > carry_layer) begin
              digit[l] <= first[l];
            end
          end
          fresh <= 1'b1;
        end else if (next_phase == NO_PHASE) begin
          tuples_done <= 1'b1;
        end else begin
          phase <= next_phase;
          digit <= first;
          fresh <= 1'b1;
        end
      end else begin
        digit[last] <= pick;
        fresh <= 1'b0;
      end
    end
  end

  // Candidate. The tuple is held as entry indices, and its fields are read
  // from the store, whose entries do not change before the pass ends.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tuple[l] = 2'(l) == last ? pick : digit[l];
    end
  end

  // candidate output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (out_free) begin
      cand_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && out_free) begin
      cand_entry <= tuple;
      for (int l = 0; l < 4; l++) begin
        cand_mask[l] <= prefix[l] || 2'(l) == last;
      end
    end
  end

  always_comb begin
    cand.bx = pass_bx;
    cand.station = 2'(STATION);
    cand.sl = pass_store;
    cand.mask = cand_mask;
    for (int l = 0; l < 4; l++) begin
      cand.cell_index[l] = cand_mask[l] ? entry_cell[pass_store][cand_entry[l]] : 6'd0;
      cand.t[l] = cand_mask[l] ? entry_t[pass_store][cand_entry[l]] : 11'd0;
    end
  end

  // Every entry is at or beyond the late front's crossing, and every entry
  // still waiting for its in-time pass at or beyond the in-time front's, so
  // the older of the two bounds the work held here. The fronts only move
  // forward, so the bound may be a cycle old.
  assign oldest_valid = valid != '0 || pass_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_bx <= 12'd0;
    end else begin
      oldest_bx <= intime_open != '0 && front_gap > 13'sd0 ? intime_cross : late_cross;
    end
  end

endmodule
