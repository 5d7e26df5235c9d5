module timebase
  import segfit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][11:0] hit_bx,
  input  logic             freeze,

  output logic [3:0]       in_range,
  output logic [11:0]      bx_now,
  output logic             bx_loaded,
  output logic [3:0]       range_drop
);

  localparam logic [12:0] BASE_REACH = 13'd40;
  localparam logic [12:0] MAX_REACH = 13'd4135;
  localparam logic [12:0] WIDE_REACH = 13'd1781;

  // The range is kept as crossing numbers, so that each hit needs only
  // comparisons: bx_low = bx_now + 1782 and reach_top = bx_now + reach,
  // modulo the orbit. reach_sum = bx_now + reach and reach_low =
  // reach_sum - 3564 give the reach left after a pull. All of them are set
  // by the load, so they reset to zero.
  logic                    phase;
  logic [12:0]             reach;
  logic [11:0]             bx_low;
  logic [11:0]             reach_top;
  logic [12:0]             reach_sum;
  logic signed [13:0]      reach_low;
  logic [1:0]              run;

  logic                    wide;
  logic                    range_wraps;
  logic                    behind_wraps;
  logic [3:0]              above_low;
  logic [3:0]              below_top;
  logic [3:0]              at_or_below_now;
  logic [3:0]              near_now;
  logic [3:0]              ahead_now;

  logic [3:0][3:0]         near_pair;
  logic [3:0][3:0]         ahead_pair;
  logic [3:0][3:0]         bx_above;

  logic [3:0][12:0]        shrunk;
  logic [3:0]              shrink_floor;
  logic [3:0][12:0]        plus_base;
  logic [3:0][11:0]        top_base;
  logic [3:0][11:0]        plus_half;
  logic [3:0][13:0]        minus_orbit;

  logic [3:0]              first_hit;
  logic [3:0]              run_ends;
  logic [3:0]              base_mark;
  logic                    base_set;
  logic [1:0]              base;
  logic [2:0]              count;
  logic [3:0]              accepted;
  logic [3:0]              now_ahead;
  logic [3:0]              now_winner;
  logic [3:0][3:0]         pair_ahead;
  logic [3:0][3:0]         pair_winner;
  logic                    pull;
  logic [3:0]              chosen;
  logic [11:0]             chosen_bx;
  logic [11:0]             chosen_low;
  logic [11:0]             chosen_top;
  logic [12:0]             chosen_sum;
  logic [13:0]             chosen_reach_low;
  logic [12:0]             chosen_shrunk;
  logic                    chosen_floor;
  logic                    chosen_wrapped;

  logic [11:0]             now_step;
  logic [11:0]             low_step;
  logic [11:0]             top_step;
  logic [12:0]             sum_step;
  logic signed [13:0]      low_sum_step;
  logic signed [13:0]      low_wrap;

  function automatic logic [11:0] orbit_add(input logic [11:0] value, input logic [11:0] amount);
    logic [12:0] sum;
    sum = {1'b0, value} + {1'b0, amount};
    return sum >= 13'd3564 ? 12'(sum - 13'd3564) : sum[11:0];
  endfunction

  // among candidates ahead of one point, those furthest ahead; a crossing
  // number below that point's has passed the end of the orbit
  function automatic logic [3:0] furthest(input logic [3:0] candidates, input logic [3:0] wrapped,
                                          input logic [3:0][3:0] order);
    logic [3:0][3:0] beyond;
    logic [3:0] best;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        beyond[j][i] = wrapped[j] != wrapped[i] ? wrapped[j] : order[j][i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      best[j] = candidates[j];
      for (int i = 0; i < 4; i++) begin
        if (i != j && candidates[i]) begin
          best[j] = best[j] && (i < j ? beyond[j][i] : !beyond[i][j]);
        end
      end
    end
    return best;
  endfunction

  // a >= b on crossing numbers, in two halves
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    return a[11:6] > b[11:6] || (a[11:6] == b[11:6] && a[5:0] >= b[5:0]);
  endfunction

  // range against the counter
  assign wide = reach >= WIDE_REACH;
  assign range_wraps = bx_low > reach_top;
  assign behind_wraps = bx_low > bx_now;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_low[j] = at_least(hit_bx[j], bx_low);
      below_top[j] = at_least(reach_top, hit_bx[j]);
      at_or_below_now[j] = at_least(bx_now, hit_bx[j]);
      if (range_wraps) begin
        near_now[j] = wide || above_low[j] || below_top[j];
      end else begin
        near_now[j] = wide || (above_low[j] && below_top[j]);
      end
      if (behind_wraps) begin
        ahead_now[j] = !(above_low[j] || at_or_below_now[j]);
      end else begin
        ahead_now[j] = !(above_low[j] && at_or_below_now[j]);
      end
    end
  end

  // Between hits of one cycle the reach is 40, so the raw difference is
  // tested against the ranges that wrap to 41 .. 1781 ahead.
  always_comb begin
    near_pair = '0;
    ahead_pair = '0;
    bx_above = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < j; i++) begin
        logic signed [12:0] difference;
        difference = $signed({1'b0, hit_bx[j]}) - $signed({1'b0, hit_bx[i]});
        bx_above[j][i] = difference > 13'sd0;
        bx_above[i][j] = difference < 13'sd0;
        near_pair[j][i] = !(difference >= 13'sd41 && difference <= 13'sd1781)
                          && !(difference >= -13'sd3523 && difference <= -13'sd1783);
        ahead_pair[j][i] = (difference >= 13'sd1 && difference <= 13'sd40) || difference <= -13'sd3524;
      end
    end
  end

  // state after a pull to each hit, worked out before the winner is known
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      shrunk[j] = at_or_below_now[j] ? 13'(reach_low - $signed({2'b00, hit_bx[j]}))
                                     : reach_sum - {1'b0, hit_bx[j]};
      shrink_floor[j] = shrunk[j] < BASE_REACH;
      plus_base[j] = {1'b0, hit_bx[j]} + BASE_REACH;
      top_base[j] = orbit_add(hit_bx[j], 12'(BASE_REACH));
      plus_half[j] = orbit_add(hit_bx[j], 12'd1782);
      minus_orbit[j] = $signed({2'b00, hit_bx[j]}) - 14'sd3524;
    end
  end

  // Hits are judged in station order. A load, or the fourth out-of-range hit
  // in a row, makes that hit the base of the hits after it in the same cycle,
  // judged with no lag. At most one of the two happens in a cycle.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic any_before;
      logic near_before;
      logic [2:0] valid_before;
      any_before = 1'b0;
      near_before = 1'b0;
      valid_before = 3'd0;
      for (int i = 0; i < j; i++) begin
        any_before = any_before || hit_valid[i];
        near_before = near_before || (hit_valid[i] && near_now[i]);
        valid_before = valid_before + 3'(hit_valid[i]);
      end
      first_hit[j] = !bx_loaded && hit_valid[j] && !any_before;
      // with no accepted hit before it, every hit before it is out of range
      run_ends[j] = bx_loaded && hit_valid[j] && !near_now[j] && !near_before
                    && valid_before + {1'b0, run} == 3'd3;
    end
  end

  assign base_mark = first_hit | run_ends;
  assign base_set = base_mark != 4'b0000;

  always_comb begin
    base = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (base_mark[j]) begin
        base = 2'(j);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic after_base;
      logic near_base;
      after_base = 1'b0;
      near_base = 1'b0;
      for (int i = 0; i < j; i++) begin
        after_base = after_base || base_mark[i];
        near_base = near_base || (base_mark[i] && near_pair[j][i]);
      end
      accepted[j] = first_hit[j] || (hit_valid[j] && (after_base ? near_base : bx_loaded && near_now[j]));
    end
  end

  // out-of-range run after this cycle
  always_comb begin
    count = base_set ? 3'd0 : {1'b0, run};
    for (int j = 0; j < 4; j++) begin
      if (base_mark[j] || accepted[j]) begin
        count = 3'd0;
      end else if (hit_valid[j]) begin
        count = count + 3'd1;
      end
    end
  end

  assign in_range = accepted;
  assign range_drop = hit_valid & ~accepted;

  // The pull goes to the accepted hit furthest ahead, searched for without
  // waiting for the station order: against the counter, and behind each hit
  // that could become the base.
  always_comb begin
    now_ahead = hit_valid & near_now & ahead_now;
    now_winner = furthest(now_ahead, at_or_below_now, bx_above);
    for (int b = 0; b < 4; b++) begin
      logic [3:0] behind_base;
      for (int j = 0; j < 4; j++) begin
        pair_ahead[b][j] = j > b && hit_valid[j] && ahead_pair[j][b];
        behind_base[j] = !bx_above[j][b];
      end
      pair_winner[b] = furthest(pair_ahead[b], behind_base, bx_above);
    end
  end

  assign pull = !freeze && (base_set ? pair_ahead[base] != 4'b0000 : bx_loaded && now_ahead != 4'b0000);

  always_comb begin
    if (!base_set) begin
      chosen = now_winner;
    end else if (pull) begin
      chosen = pair_winner[base];
    end else begin
      chosen = base_mark;
    end
    chosen_bx = '0;
    chosen_low = '0;
    chosen_top = '0;
    chosen_sum = '0;
    chosen_reach_low = '0;
    chosen_shrunk = '0;
    for (int j = 0; j < 4; j++) begin
      if (chosen[j]) begin
        chosen_bx = chosen_bx | hit_bx[j];
        chosen_low = chosen_low | plus_half[j];
        chosen_top = chosen_top | top_base[j];
        chosen_sum = chosen_sum | plus_base[j];
        chosen_reach_low = chosen_reach_low | minus_orbit[j];
        chosen_shrunk = chosen_shrunk | shrunk[j];
      end
    end
    chosen_floor = (chosen & shrink_floor) != 4'b0000;
    chosen_wrapped = (chosen & at_or_below_now) != 4'b0000;
  end

  // regular advance and lag growth
  assign now_step = orbit_add(bx_now, 12'd1);
  assign low_step = orbit_add(bx_low, 12'd1);
  assign top_step = orbit_add(reach_top, 12'd1);
  assign low_wrap = reach_low - 14'sd3564;
  assign sum_step = bx_now == 12'd3563 ? 13'(reach_low + 14'sd1) : reach_sum + 13'd1;
  assign low_sum_step = bx_now == 12'd3563 ? low_wrap + 14'sd1 : reach_low + 14'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      bx_now <= 12'd0;
      bx_loaded <= 1'b0;
      bx_low <= 12'd0;
      reach_top <= 12'd0;
      reach <= 13'd0;
      reach_sum <= 13'd0;
      reach_low <= 14'sd0;
      run <= 2'd0;
    end else begin
      phase <= !phase;
      run <= count[1:0];
      bx_loaded <= bx_loaded || base_set;
      if (base_set || pull) begin
        bx_now <= chosen_bx;
        bx_low <= chosen_low;
        if (base_set || chosen_floor) begin
          reach <= BASE_REACH;
          reach_top <= chosen_top;
          reach_sum <= chosen_sum;
          reach_low <= chosen_reach_low;
        end else begin
          reach <= chosen_shrunk;
          if (chosen_wrapped) begin
            reach_sum <= 13'(reach_low);
            reach_low <= low_wrap;
          end
        end
      end else if (bx_loaded && phase && !freeze) begin
        bx_now <= now_step;
        bx_low <= low_step;
        reach_top <= top_step;
        reach_sum <= sum_step;
        reach_low <= low_sum_step;
      end else if (bx_loaded && phase && reach != MAX_REACH) begin
        reach <= reach + 13'd1;
        reach_top <= top_step;
        reach_sum <= reach_sum + 13'd1;
        reach_low <= reach_low + 14'sd1;
      end
    end
  end

endmodule
