module timebase
  import segfit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][11:0] hit_bx,
  input  logic [3:0]       next_valid,
  input  logic [3:0][11:0] next_bx,
  input  logic [3:0]       idle,
  input  logic             freeze,
  input  logic             close_due,
  input  logic [3:0]       cand_waiting,
  input  logic [3:0]       late_empty,

  output logic [3:0]       in_range,
  output logic [3:0]       hold,
  output logic [3:0]       range_drop,
  output logic [11:0]      bx_now,
  output logic             bx_loaded
);

  // A hit is placed by g = bx - base modulo the orbit, from its station's
  // base, which lies reach crossings before bx_live. The window runs from the
  // base to 159 crossings past bx_live, the 32 of a load's pair and 127 for a
  // hit sent at the top of LATE_DELAY, and covers the whole orbit once reach
  // exceeds 3,403. A window hit lies p = lag - reach + g crossings past
  // bx_now and is held when p exceeds 1,024, which starts at a lag of 866
  // and takes the whole window once the base itself lies 1,025 or more
  // crossings past bx_now.
  localparam logic [11:0] WINDOW_STEP = 12'd160;
  localparam logic [11:0] MOVE_STEP = 12'd41;
  localparam logic [11:0] HOLD_STEP = 12'd1025;
  localparam logic [11:0] BASE_STEP = 12'(BX_MOD - 40);
  localparam logic [11:0] FOLLOW_STEP = 12'(BX_MOD - BX_HALF);
  localparam logic [15:0] HOLD_SOME_LAG = 16'd866;
  localparam logic [15:0] FOLLOW_WHOLE_LAG = 16'd1622;
  localparam logic [15:0] LAG_MAX = 16'hffff;
  localparam logic [15:0] LAG_WRAP = 16'(65536 - BX_MOD);
  localparam logic [16:0] REACH_START = 17'd40;
  localparam logic [16:0] REACH_LIMIT = 17'(BX_HALF);
  localparam logic [16:0] HOLD_ALL_REACH = 17'd1025;
  localparam logic [16:0] WHOLE_REACH = 17'd3404;
  localparam logic [16:0] IDLE_REACH = 17'd3403;
  localparam logic [16:0] WRAP_REACH = 17'(BX_MOD + 39);
  localparam logic [16:0] WRAP_WHOLE_REACH = 17'(BX_MOD + 3403);
  localparam logic [16:0] ORBIT_LESS = 17'(BX_MOD - 1);
  localparam logic [6:0]  WAIT_SINGLE = 7'd63;
  localparam logic [6:0]  WAIT_LAST = 7'd64;
  localparam logic [6:0]  IDLE_LAST = 7'd63;
  localparam logic [6:0]  IDLE_TOP = 7'd64;

  // a load by one link starts the 32 crossings that its first hit waited
  // before the earlier of its two hits
  localparam logic [11:0] LINK_BACK_STEP = 12'(BX_MOD - 32);
  localparam logic [11:0] LONE_FLOOR_STEP = 12'(BX_MOD - 1024);

  // The bounds are kept as crossing numbers, so that each hit needs only
  // comparisons against registers: window_end = bx_live + 73, hold_low =
  // bx_now + 1025 and base per station, modulo the orbit. The held part is
  // hold_low up to window_end - 1, or up to base - 1 once the window covers
  // the orbit. hold_low follows bx_now one cycle late after a load or a
  // reload, when lag is 0 or 32 and no hit is held. whole, all_held and hold_some
  // are set from the next reach and lag. The runs keep their length,
  // saturated at four, and their stations. ahead_gap is the oldest crossing
  // of the ahead run, as crossings ahead of bx_live, 0 once no longer ahead.
  // lone marks a load by one link until a hit of another station is taken.
  // lone_low and lone_floor are bx_now - 32 and bx_now - 1024 while it is
  // set.
  logic                    phase;
  logic [11:0]             bx_live;
  logic [15:0]             lag;
  logic [11:0]             window_end;
  logic [11:0]             hold_low;
  logic                    hold_some;
  logic [3:0][11:0]        base;
  logic [3:0][16:0]        reach;
  logic [3:0]              whole;
  logic [3:0]              all_held;
  logic [3:0][6:0]         wait_cycles;
  logic [2:0]              drop_run;
  logic [3:0]              drop_stations;
  logic [2:0]              ahead_run;
  logic [3:0]              ahead_stations;
  logic [7:0]              ahead_gap;
  logic                    lone;
  logic [1:0]              lone_station;
  logic [11:0]             lone_low;
  logic [11:0]             lone_floor;
  logic [3:0][6:0]         idle_cycles;

  logic                    ahead_wraps;
  logic                    hold_wraps;
  logic [3:0]              base_wraps;
  logic [3:0]              hold_base_wraps;
  logic [7:0]              wrap_base;
  logic [3:0]              past_window;
  logic [3:0]              past_base;
  logic [3:0]              above_hold_low;
  logic [3:0]              above_live;
  logic [3:0]              in_window;
  logic [3:0]              in_hold_part;
  logic [3:0]              out_now;
  logic [3:0]              held_now;
  logic [3:0]              ahead_now;
  logic [3:0][7:0]         gap_now;

  logic [3:0][3:0]         agree_pair;
  logic [3:0][3:0]         near_pair;
  logic [3:0][3:0]         ahead_pair;
  logic [3:0][3:0][7:0]    gap_pair;

  logic [3:0][11:0]        end_of;
  logic [3:0][11:0]        back_of;

  logic                    load_pair;
  logic                    load_single;
  logic [11:0]             single_bx;
  logic [1:0]              single_link;
  logic [1:0]              single_station;
  logic [11:0]             pair_bx;
  logic                    pair_due;
  logic [11:0]             pair_now;
  logic                    single_due;
  logic [11:0]             single_now;
  logic                    load_due;
  logic                    load_due_single;
  logic [11:0]             load_now;
  logic [11:0]             load_end;
  logic [11:0]             load_back;
  logic [3:0]              load_mark;
  logic [3:0]              wait_due;
  logic [3:0]              wait_single;
  logic [3:0]              next_agrees;
  logic [3:0][11:0]        next_earlier;
  logic                    lag_top;
  logic                    hold_all;

  logic [3:0]              run_full;
  logic [3:0]              run_ends;
  logic                    lone_wraps;
  logic [3:0]              lone_back;
  logic [3:0]              lone_first;
  logic                    base_set;
  logic                    restart;
  logic [3:0]              taken;
  logic [3:0]              held;
  logic [3:0]              dropped;
  logic [2:0]              drop_count;
  logic [3:0]              drop_mask;

  logic [3:0]              taken_now;
  logic [3:0]              ends_now;
  logic [3:0]              pull_members;
  logic [3:0]              pull_count;
  logic                    reached;
  logic [3:0]              now_members;
  logic                    now_kept;
  logic [3:0]              now_count;
  logic [3:0]              now_mask;
  logic [2:0][3:0]         after_members;
  logic [2:0][1:0]         after_count;
  logic [2:0][7:0]         after_gap;
  logic [4:0][7:0]         gap_early;
  logic [4:0][7:0]         gap_later;
  logic [4:0]              oldest_pull;
  logic [4:0]              oldest_now;
  logic [2:0][4:0]         oldest_after;
  logic [7:0]              oldest_gap;
  logic [2:0]              run_next;
  logic [3:0]              stations_next;
  logic [1:0][7:0]         gap_next;
  logic                    lone_next;

  logic                    live_step;
  logic                    now_step;
  logic                    pull;
  logic [1:0][15:0]        lag_stepped;
  logic [1:0][1:0][15:0]   lag_next;
  logic [1:0][4:0][15:0]   lag_pulled;
  logic [1:0][15:0]        pull_lag;
  logic [1:0]              pull_hold_some;
  logic [1:0][16:0]        pull_reach;
  logic [4:0]              chosen;
  logic [11:0]             chosen_bx;
  logic [11:0]             chosen_end;
  logic [11:0]             restart_bx;
  logic [11:0]             restart_end;
  logic [11:0]             restart_back;
  logic [1:0][11:0]        live_next;
  logic [1:0][11:0]        end_next;
  logic [1:0][11:0]        now_stepped;
  logic [1:0][11:0]        now_next;
  logic [1:0][11:0]        hold_low_next;
  logic [1:0][11:0]        lone_low_next;
  logic [1:0][11:0]        lone_floor_next;
  logic [1:0][1:0][15:0]   lag_final;
  logic [1:0][1:0]         hold_some_next;
  logic [1:0][11:0]        follow_base;
  logic [1:0][1:0][16:0]   follow_reach;
  logic [1:0][1:0]         follow_whole;

  logic [11:0]             live_base;
  logic [1:0]              live_held;
  logic [3:0][11:0]        near_end;
  logic [3:0]              near_wraps;
  logic [3:0]              moves;
  logic [3:0]              from_live;
  logic [3:0][16:0]        reach_back;
  logic [3:0][16:0]        reach_moved;
  logic [3:0]              at_limit;
  logic [3:0][1:0]         kept_held;
  logic [3:0][1:0]         kept_whole;
  logic [3:0][1:0]         moved_whole;
  logic [3:0][11:0]        base_kept;
  logic [3:0][16:0]        reach_kept;
  logic [3:0][8:0]         reach_kept_up;
  logic [3:0][8:0]         grow_pull;
  logic [3:0][1:0][8:0]    grow_step;
  logic [3:0][1:0][8:0]    grow_low;
  logic [3:0]              reach_top;
  logic [3:0]              wraps_orbit;
  logic [3:0][16:0]        reach_wrapped;
  logic [3:0]              wrapped_whole;
  logic [3:0]              cut;
  logic [3:0][1:0][11:0]   base_next;
  logic [3:0][1:0][1:0][16:0] reach_next;
  logic [3:0][1:0][1:0]    whole_next;
  logic [3:0][1:0]         all_held_next;

  // a >= b on crossing numbers, in two halves
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    return a[11:6] > b[11:6] || (a[11:6] == b[11:6] && a[5:0] >= b[5:0]);
  endfunction

  // low <= value < high on the orbit, for low != high
  function automatic logic between(input logic wraps, input logic from_low, input logic from_high);
    return wraps ? from_low || !from_high : from_low && !from_high;
  endfunction

  function automatic logic [11:0] orbit_next(input logic [11:0] value);
    return value == 12'(BX_MOD - 1) ? 12'd0 : value + 12'd1;
  endfunction

  // crossings within 32 of each other on the orbit
  function automatic logic agree(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = $signed({1'b0, a}) - $signed({1'b0, b});
    return (difference >= -13'sd32 && difference <= 13'sd32) || difference >= 13'sd3532 || difference <= -13'sd3532;
  endfunction

  // a lies 1 to 32 crossings past b on the orbit
  function automatic logic ahead(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = $signed({1'b0, a}) - $signed({1'b0, b});
    return (difference >= 13'sd1 && difference <= 13'sd32) || difference <= -13'sd3532;
  endfunction

  function automatic logic two_stations(input logic [3:0] stations);
    return (stations & (stations - 4'd1)) != 4'b0000;
  endfunction

  function automatic logic [2:0] up_to_four(input logic [3:0] count);
    return count > 4'd4 ? 3'd4 : count[2:0];
  endfunction

  // among the candidates, the one with the fewest crossings ahead, the
  // lowest-numbered of equals
  function automatic logic [4:0] fewest(input logic [4:0] candidates, input logic [4:0][7:0] ahead_by);
    logic [4:0] best;
    for (int c = 0; c < 5; c++) begin
      best[c] = candidates[c];
      for (int o = 0; o < 5; o++) begin
        if (o != c && candidates[o]) begin
          best[c] = best[c] && (o < c ? ahead_by[c] < ahead_by[o] : ahead_by[c] <= ahead_by[o]);
        end
      end
    end
    return best;
  endfunction

  // Zones against the counters. Every bound pair differs while it is used:
  // base equals window_end only with reach at 3,404, where the window is
  // whole, and hold_low equals window_end only at a lag of 865. ahead_now is
  // cleared once the window is whole, because lag is then 1,622 or more and
  // every hit ahead of bx_live is held.
  assign ahead_wraps = window_end < bx_live;
  assign hold_wraps = at_least(hold_low, window_end);
  // bx_live - 3564, modulo 256
  assign wrap_base = bx_live[7:0] + 8'd20;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      base_wraps[j] = at_least(base[j], window_end);
      hold_base_wraps[j] = at_least(hold_low, base[j]);
      past_window[j] = at_least(hit_bx[j], window_end);
      past_base[j] = at_least(hit_bx[j], base[j]);
      above_hold_low[j] = at_least(hit_bx[j], hold_low);
      above_live[j] = !at_least(bx_live, hit_bx[j]);
      in_window[j] = whole[j] || between(base_wraps[j], past_base[j], past_window[j]);
      if (whole[j]) begin
        in_hold_part[j] = between(hold_base_wraps[j], above_hold_low[j], past_base[j]);
      end else begin
        in_hold_part[j] = between(hold_wraps, above_hold_low[j], past_window[j]);
      end
      out_now[j] = !in_window[j];
      held_now[j] = all_held[j] ? in_window[j] : hold_some && in_hold_part[j];
      ahead_now[j] = !whole[j] && between(ahead_wraps, above_live[j], past_window[j]);
      gap_now[j] = above_live[j] ? hit_bx[j][7:0] - bx_live[7:0] : hit_bx[j][7:0] - wrap_base;
    end
  end

  // Between hits of one cycle the raw difference is tested against 32
  // crossings either way for two hits that agree, and for a hit judged after
  // a reload, which has lag 0, against the window from 40 crossings back to
  // 159 ahead.
  always_comb begin
    agree_pair = '0;
    near_pair = '0;
    ahead_pair = '0;
    gap_pair = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < j; i++) begin
        logic signed [12:0] difference;
        difference = $signed({1'b0, hit_bx[j]}) - $signed({1'b0, hit_bx[i]});
        agree_pair[j][i] = agree(hit_bx[j], hit_bx[i]);
        near_pair[j][i] = (difference >= -13'sd40 && difference <= 13'sd159)
                          || difference >= 13'sd3524 || difference <= -13'sd3405;
        ahead_pair[j][i] = (difference >= 13'sd1 && difference <= 13'sd159) || difference <= -13'sd3405;
        gap_pair[j][i] = difference > 13'sd0 ? difference[7:0] : difference[7:0] + 8'd236;
      end
    end
  end

  // the two hits at the head of each link, for a load by one link
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_agrees[s] = agree(hit_bx[s], next_bx[s]);
      next_earlier[s] = ahead(hit_bx[s], next_bx[s]) ? next_bx[s] : hit_bx[s];
    end
  end

  // bounds after a load, a reload or a pull to each hit
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      end_of[j] = bx_add(hit_bx[j], WINDOW_STEP);
      back_of[j] = bx_add(hit_bx[j], BASE_STEP);
    end
  end

  // The load takes the older hit of the first pair of two stations that
  // agrees, the lower station's when both are equal. Failing that, a hit in
  // its 64th held cycle loads by itself when the next hit of its link, in the
  // skid buffer behind it, agrees with it, from the older of the two, the
  // lowest station first. Both are registered with their crossings, and
  // the load is made in the next cycle, the pair's first. Either load sets
  // both counters with lag 0. Every hit is held
  // while the counters are unloaded, and one still unloaded in its 65th
  // cycle, with no load due, is dropped and joins no pair, so that neither
  // the judgement nor the counters wait for the pair compares.
  always_comb begin
    load_pair = 1'b0;
    load_mark = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (!bx_loaded && !load_due && !load_pair && hit_valid[i] && hit_valid[j] && !wait_due[i] && !wait_due[j]
            && agree_pair[j][i]) begin
          load_pair = 1'b1;
          if (ahead_pair[j][i] || hit_bx[j] == hit_bx[i]) begin
            load_mark[i] = 1'b1;
          end else begin
            load_mark[j] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    load_single = 1'b0;
    single_bx = '0;
    single_link = '0;
    for (int s = 0; s < 4; s++) begin
      if (!bx_loaded && !load_due && !load_single && hit_valid[s] && wait_single[s] && next_valid[s]
          && next_agrees[s]) begin
        load_single = 1'b1;
        single_bx = next_earlier[s];
        single_link = 2'(s);
      end
    end
  end

  always_comb begin
    pair_bx = '0;
    for (int j = 0; j < 4; j++) begin
      pair_bx = pair_bx | (load_mark[j] ? hit_bx[j] : 12'd0);
    end
  end

  // crossings and bounds of the load due
  assign load_due = pair_due || single_due;
  assign load_due_single = !pair_due && single_due;
  assign load_now = pair_due ? pair_now : single_now;
  assign load_end = bx_add(load_now, WINDOW_STEP);
  assign load_back = bx_add(load_now, BASE_STEP);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wait_single[j] = wait_cycles[j] == WAIT_SINGLE;
      wait_due[j] = wait_cycles[j] == WAIT_LAST;
    end
  end

  // At the top of lag, the step of bx_live in a freeze takes an orbit off lag
  // and off every reach of an orbit or more. Every hit is held in that
  // cycle, so that no base moves with it, and is judged in the next.
  assign lag_top = lag == LAG_MAX;
  assign hold_all = bx_loaded && phase && lag_top;

  // Hits are judged in station order. The out-of-range hit that gives the
  // run four hits and two stations makes its crossing the base of the hits
  // after it in the same cycle, judged with no lag, so never held. Only the
  // first such hit of a cycle counts, because the run starts again after it.
  // Held hits neither count in the run nor end it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic taken_before;
      logic [3:0] drops_to;
      logic [3:0] stations_to;
      taken_before = 1'b0;
      drops_to = {1'b0, drop_run} + 4'(hit_valid[j] && out_now[j]);
      stations_to = drop_stations;
      stations_to[j] = stations_to[j] || (hit_valid[j] && out_now[j]);
      for (int i = 0; i < j; i++) begin
        taken_before = taken_before || (hit_valid[i] && !out_now[i] && !held_now[i]);
        drops_to = drops_to + 4'(hit_valid[i] && out_now[i]);
        stations_to[i] = stations_to[i] || (hit_valid[i] && out_now[i]);
      end
      run_full[j] = bx_loaded && !hold_all && hit_valid[j] && out_now[j] && !taken_before
                    && drops_to >= 4'd4 && two_stations(stations_to);
    end
  end

  // While the counters stand on one link's load, a hit 33 to 1,024
  // crossings behind bx_now shows that load ahead, and reloads both counters
  // at its own crossing. That hit is taken. lag stays below 866 for it, so no
  // such hit is held and none lies an orbit away.
  assign lone_wraps = at_least(lone_floor, lone_low);
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lone_back[j] = bx_loaded && lone && !hold_some && hit_valid[j]
                     && between(lone_wraps, at_least(hit_bx[j], lone_floor), at_least(hit_bx[j], lone_low));
    end
  end

  // first reload of the cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_ends[j] = run_full[j] || lone_back[j];
      for (int i = 0; i < j; i++) begin
        run_ends[j] = run_ends[j] && !run_full[i] && !lone_back[i];
      end
      lone_first[j] = run_ends[j] && lone_back[j];
    end
  end

  assign base_set = run_ends != 4'b0000;
  assign restart = load_due || base_set;

  // the lone link's mark ends with a hit taken on another station
  always_comb begin
    lone_next = lone;
    for (int j = 0; j < 4; j++) begin
      if (taken[j] && 2'(j) != lone_station) begin
        lone_next = 1'b0;
      end
    end
    if (restart) begin
      lone_next = load_due_single;
    end
  end

  // the judgement
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic after_base;
      logic out_base;
      after_base = 1'b0;
      out_base = 1'b0;
      for (int i = 0; i < j; i++) begin
        after_base = after_base || run_ends[i];
        out_base = out_base || (run_ends[i] && !near_pair[j][i]);
      end
      if (!bx_loaded) begin
        taken[j] = 1'b0;
        held[j] = hit_valid[j] && (load_due || !wait_due[j]);
        dropped[j] = hit_valid[j] && !load_due && wait_due[j];
      end else if (hold_all) begin
        taken[j] = 1'b0;
        held[j] = hit_valid[j];
        dropped[j] = 1'b0;
      end else if (after_base) begin
        taken[j] = hit_valid[j] && !out_base;
        held[j] = 1'b0;
        dropped[j] = hit_valid[j] && out_base;
      end else begin
        taken[j] = hit_valid[j] && ((!out_now[j] && !held_now[j]) || lone_first[j]);
        held[j] = hit_valid[j] && held_now[j];
        dropped[j] = hit_valid[j] && out_now[j] && !lone_first[j];
      end
    end
  end

  assign in_range = taken;
  assign hold = held;
  assign range_drop = dropped;

  // out-of-range run after this cycle
  always_comb begin
    drop_count = drop_run;
    drop_mask = drop_stations;
    for (int j = 0; j < 4; j++) begin
      if (run_ends[j] || taken[j]) begin
        drop_count = 3'd0;
        drop_mask = 4'b0000;
      end else if (dropped[j] && bx_loaded) begin
        drop_count = drop_count == 3'd4 ? 3'd4 : drop_count + 3'd1;
        drop_mask[j] = 1'b1;
      end
    end
  end

  // Counter steps. bx_live advances in the phase cycle. bx_now advances with
  // it when not frozen and, to catch up, in the other cycle too while no work
  // waits and no crossing is due to close. freeze and the catch-up inputs
  // arrive late from across the die, so every value that depends on a step
  // is worked out for each pair of steps and the steps only choose in front
  // of the registers.
  assign live_step = bx_loaded && phase;
  assign now_step = bx_loaded && !freeze
                    && (phase || (lag != 16'd0 && !close_due && cand_waiting == 4'b0000 && late_empty == 4'b1111));

  // The ahead run. Entry 4 of a set is the part of the run from earlier
  // cycles. The run is complete when the ahead hits before the first hit
  // that ends it, with the earlier part, make four hits of two stations.
  // Later ahead hits of the cycle join it until a hit ends it, and the run
  // then starts again whether or not the pull is made. A cycle with a reload
  // never completes a run: a reload needs four dropped hits with no taken
  // hit between, and an earlier part of a run only exists when the last hit
  // that was not held was taken. So the pull is found from the hits as
  // judged against the counters.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      taken_now[j] = bx_loaded && !hold_all && hit_valid[j] && !out_now[j] && !held_now[j];
      ends_now[j] = hit_valid[j] && !hold_all && (out_now[j] || (!held_now[j] && !ahead_now[j]));
    end
    for (int j = 0; j < 4; j++) begin
      logic before_end;
      before_end = 1'b1;
      for (int i = 0; i < j; i++) begin
        before_end = before_end && !ends_now[i];
      end
      pull_members[j] = taken_now[j] && ahead_now[j] && before_end;
    end
    pull_count = {1'b0, ahead_run};
    for (int j = 0; j < 4; j++) begin
      pull_count = pull_count + 4'(pull_members[j]);
    end
  end

  // after a load by one link, its own run of four pulls
  assign reached = bx_loaded && pull_count >= 4'd4 && (lone || two_stations(ahead_stations | pull_members));

  // The run left after a cycle with neither a pull nor a reload: the ahead
  // hits after the last hit that ends it, and the earlier part when no hit
  // ends it.
  always_comb begin
    now_kept = ahead_run != 3'd0;
    for (int j = 0; j < 4; j++) begin
      logic after_end;
      after_end = 1'b1;
      for (int i = j + 1; i < 4; i++) begin
        after_end = after_end && !ends_now[i];
      end
      now_members[j] = taken_now[j] && ahead_now[j] && after_end;
      now_kept = now_kept && !ends_now[j];
    end
    now_count = {1'b0, now_kept ? ahead_run : 3'd0};
    now_mask = (now_kept ? ahead_stations : 4'b0000) | now_members;
    for (int j = 0; j < 4; j++) begin
      now_count = now_count + 4'(now_members[j]);
    end
  end

  // Each member's crossings ahead of bx_live, and of the next bx_live, are
  // known before the run is, so the oldest member is found by comparisons
  // made alongside the judgement.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      gap_early[c] = c < 4 ? gap_now[c] : ahead_gap;
      gap_later[c] = gap_early[c] != 8'd0 ? gap_early[c] - 8'd1 : 8'd0;
    end
  end

  assign oldest_pull = fewest({ahead_run != 3'd0, pull_members}, gap_early);
  assign oldest_now = fewest({now_kept, now_members}, gap_early);

  // The run left after a reload at hit i: the ahead hits after it, judged
  // against its crossing, after the last hit that ends the run.
  always_comb begin
    after_members = '0;
    after_count = '0;
    after_gap = '0;
    for (int i = 0; i < 3; i++) begin
      logic [4:0][7:0] gaps;
      gaps = '0;
      for (int j = i + 1; j < 4; j++) begin
        logic after_end;
        after_end = 1'b1;
        for (int k = j + 1; k < 4; k++) begin
          after_end = after_end && !(hit_valid[k] && !ahead_pair[k][i]);
        end
        after_members[i][j] = hit_valid[j] && ahead_pair[j][i] && after_end;
        after_count[i] = after_count[i] + 2'(after_members[i][j]);
        gaps[j] = gap_pair[j][i];
      end
      oldest_after[i] = fewest({1'b0, after_members[i]}, gaps);
      for (int j = i + 1; j < 4; j++) begin
        after_gap[i] = after_gap[i] | (oldest_after[i][j] ? gaps[j] : 8'd0);
      end
    end
  end

  // the run's length, stations and oldest crossing against the next bx_live,
  // for a bx_live that stays and one that steps
  always_comb begin
    run_next = up_to_four(now_count);
    stations_next = now_mask;
    gap_next = '0;
    for (int c = 0; c < 5; c++) begin
      gap_next[0] = gap_next[0] | (oldest_now[c] ? gap_early[c] : 8'd0);
      gap_next[1] = gap_next[1] | (oldest_now[c] ? gap_later[c] : 8'd0);
    end
    if (restart) begin
      run_next = '0;
      stations_next = '0;
      gap_next = '0;
      for (int i = 0; i < 3; i++) begin
        run_next = run_next | (run_ends[i] ? {1'b0, after_count[i]} : 3'd0);
        stations_next = stations_next | (run_ends[i] ? after_members[i] : 4'b0000);
        gap_next[0] = gap_next[0] | (run_ends[i] ? after_gap[i] : 8'd0);
      end
      gap_next[1] = gap_next[0];
    end
    if (reached && !restart) begin
      run_next = '0;
      stations_next = '0;
    end
  end

  // A pull is made only to a crossing still ahead of bx_live. A taken hit
  // ahead of bx_live has p = lag + gap <= 1024, and lag + ahead_gap stays
  // within that as the counters step, so a pull never takes lag above 1,024.
  assign pull = reached && !(oldest_pull[4] && ahead_gap == 8'd0);

  always_comb begin
    for (int now = 0; now < 2; now++) begin
      lag_stepped[now] = lag - 16'(now);
      for (int live = 0; live < 2; live++) begin
        lag_next[live][now] = lag_stepped[now] + 16'(live);
      end
    end
    if (lag_top) begin
      lag_next[1][0] = LAG_WRAP;
    end
  end

  always_comb begin
    oldest_gap = '0;
    pull_lag = '0;
    pull_hold_some = '0;
    pull_reach = '0;
    for (int c = 0; c < 5; c++) begin
      if (oldest_pull[c]) begin
        oldest_gap = oldest_gap | gap_early[c];
      end
      for (int now = 0; now < 2; now++) begin
        lag_pulled[now][c] = lag_stepped[now] + 16'(gap_early[c]);
        if (oldest_pull[c]) begin
          pull_lag[now] = pull_lag[now] | lag_pulled[now][c];
          pull_hold_some[now] = pull_hold_some[now] || lag_pulled[now][c] >= HOLD_SOME_LAG;
          pull_reach[now] = pull_reach[now] | (17'(lag_pulled[now][c]) + REACH_LIMIT);
        end
      end
    end
  end

  always_comb begin
    chosen = {1'b0, run_ends} | (pull ? oldest_pull : 5'b00000);
    chosen_bx = chosen[4] ? bx_add(bx_live, {4'd0, ahead_gap}) : '0;
    chosen_end = chosen[4] ? bx_add(window_end, {4'd0, ahead_gap}) : '0;
    for (int j = 0; j < 4; j++) begin
      if (chosen[j]) begin
        chosen_bx = chosen_bx | hit_bx[j];
        chosen_end = chosen_end | end_of[j];
      end
    end
  end

  // crossing and bounds of a load or a reload
  always_comb begin
    restart_bx = '0;
    restart_end = '0;
    restart_back = '0;
    for (int j = 0; j < 4; j++) begin
      if (run_ends[j]) begin
        restart_bx = restart_bx | hit_bx[j];
        restart_end = restart_end | end_of[j];
        restart_back = restart_back | back_of[j];
      end
    end
    if (load_due) begin
      restart_bx = load_now;
      restart_end = load_end;
      restart_back = load_back;
    end
  end

  // counters for each pair of steps
  always_comb begin
    for (int live = 0; live < 2; live++) begin
      live_next[live] = restart ? restart_bx : pull ? chosen_bx : live != 0 ? orbit_next(bx_live) : bx_live;
      end_next[live] = restart ? restart_end : pull ? chosen_end : live != 0 ? orbit_next(window_end) : window_end;
    end
    for (int now = 0; now < 2; now++) begin
      now_stepped[now] = now != 0 ? orbit_next(bx_now) : bx_now;
      now_next[now] = restart ? restart_bx : now_stepped[now];
      hold_low_next[now] = bx_add(now_stepped[now], HOLD_STEP);
      lone_low_next[now] = bx_add(load_due ? load_now : now_stepped[now], LINK_BACK_STEP);
      lone_floor_next[now] = bx_add(load_due ? load_now : now_stepped[now], LONE_FLOOR_STEP);
      for (int live = 0; live < 2; live++) begin
        lag_final[live][now] = restart ? 16'd0 : pull ? pull_lag[now] : lag_next[live][now];
        hold_some_next[live][now] = !restart && (pull ? pull_hold_some[now] : lag_next[live][now] >= HOLD_SOME_LAG);
      end
    end
  end

  // Bases. A taken hit ahead of bx_live sets the base 40 crossings before
  // bx_live, and any other taken hit more than 40 crossings past its base
  // sets it 40 before the hit. An idle link keeps its base until its window
  // would take in the whole orbit and it has been idle for 64 cycles in a
  // row, and then has it set 40 crossings before bx_live. A sender that
  // still holds hits of the crossings between leaves shorter gaps, and its
  // hits must still be placed from the last one. reach then moves with
  // bx_live, which adds the same to lag, so the cut and the all-held flag depend on
  // bx_now's step alone. A base moved by a hit lies below the cut and is
  // never all held, because the hit was taken. A pull leaves lag at most
  // 1,024 and reach at most 2,806, so it never makes the window whole.
  // Everything that depends on the hit is worked out beside the judgement,
  // which then only selects. A reload sets every base, so the hits are taken
  // as judged against the counters.
  assign live_base = bx_add(bx_live, BASE_STEP);

  // The cut is only taken without a reload, so its reach follows the pulled
  // or stepped lag and never the reloaded one.
  always_comb begin
    for (int now = 0; now < 2; now++) begin
      follow_base[now] = bx_add(now_stepped[now], FOLLOW_STEP);
      live_held[now] = 17'(lag) >= REACH_START + HOLD_ALL_REACH + 17'(now);
      for (int live = 0; live < 2; live++) begin
        follow_reach[live][now] = pull ? pull_reach[now] : 17'(lag_next[live][now]) + REACH_LIMIT;
        follow_whole[live][now] = lag_next[live][now] >= FOLLOW_WHOLE_LAG;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      near_end[s] = bx_add(base[s], MOVE_STEP);
      near_wraps[s] = at_least(base[s], near_end[s]);
      moves[s] = taken_now[s] && !between(near_wraps[s], past_base[s], at_least(hit_bx[s], near_end[s]));
      reach_top[s] = reach[s] >= IDLE_REACH;
      from_live[s] = (idle[s] && idle_cycles[s] >= IDLE_LAST && reach_top[s]) || (moves[s] && ahead_now[s]);

      // reach - (hit - base) + 40, one orbit less when the hit wraps past the base
      reach_back[s] = reach[s] + 17'(base[s]) + REACH_START;
      reach_moved[s] = past_base[s] ? reach_back[s] - 17'(hit_bx[s])
                                    : reach_back[s] - 17'(BX_MOD) - 17'(hit_bx[s]);

      at_limit[s] = reach[s] == 17'(lag) + REACH_LIMIT;
      for (int step = 0; step < 2; step++) begin
        kept_held[s][step] = 17'(lag) >= reach[s] + HOLD_ALL_REACH + 17'(step);
        kept_whole[s][step] = reach[s] + 17'(step) >= WHOLE_REACH;
        moved_whole[s][step] = reach_moved[s] + 17'(step) >= WHOLE_REACH;
      end

      if (from_live[s]) begin
        base_kept[s] = live_base;
        reach_kept[s] = REACH_START;
        reach_kept_up[s] = 9'(REACH_START[16:8] + 9'd1);
      end else if (moves[s]) begin
        base_kept[s] = back_of[s];
        reach_kept[s] = reach_moved[s];
        reach_kept_up[s] = reach_moved[s][16:8] + 9'd1;
      end else begin
        base_kept[s] = base[s];
        reach_kept[s] = reach[s];
        reach_kept_up[s] = reach[s][16:8] + 9'd1;
      end
      cut[s] = !from_live[s] && !moves[s] && at_limit[s];

      // No hit is taken at the wrap, so its reach comes from the register.
      wraps_orbit[s] = !from_live[s] && reach[s] >= WRAP_REACH;
      reach_wrapped[s] = reach[s] - ORBIT_LESS;
      wrapped_whole[s] = reach[s] >= WRAP_WHOLE_REACH;

      // Reach grows by at most 159 in a cycle, so the upper bits only take
      // the carry of the lower eight. The pull comes late, so the growth by
      // its gap and by a step are both added and the pull selects.
      grow_pull[s] = {1'b0, reach_kept[s][7:0]} + {1'b0, oldest_gap};
      for (int live = 0; live < 2; live++) begin
        grow_step[s][live] = {1'b0, reach_kept[s][7:0]} + 9'(live);
        grow_low[s][live] = pull ? grow_pull[s] : grow_step[s][live];
      end

      // the cut needs bx_now to step
      for (int now = 0; now < 2; now++) begin
        if (restart) begin
          base_next[s][now] = restart_back;
          all_held_next[s][now] = 1'b0;
        end else if (cut[s] && now != 0) begin
          base_next[s][now] = follow_base[now];
          all_held_next[s][now] = 1'b0;
        end else begin
          base_next[s][now] = base_kept[s];
          all_held_next[s][now] = from_live[s] ? live_held[now] : !moves[s] && kept_held[s][now];
        end
        for (int live = 0; live < 2; live++) begin
          if (restart) begin
            reach_next[s][live][now] = REACH_START;
            whole_next[s][live][now] = 1'b0;
          end else if (cut[s] && now != 0) begin
            reach_next[s][live][now] = follow_reach[live][now];
            whole_next[s][live][now] = !pull && follow_whole[live][now];
          end else if (lag_top && live != 0 && now == 0 && wraps_orbit[s]) begin
            reach_next[s][live][now] = reach_wrapped[s];
            whole_next[s][live][now] = wrapped_whole[s];
          end else begin
            reach_next[s][live][now] = {grow_low[s][live][8] ? reach_kept_up[s] : reach_kept[s][16:8],
                                        grow_low[s][live][7:0]};
            whole_next[s][live][now] = !pull && !from_live[s]
                                       && (moves[s] ? moved_whole[s][live] : kept_whole[s][live]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      bx_loaded <= 1'b0;
      pair_due <= 1'b0;
      pair_now <= 12'd0;
      single_due <= 1'b0;
      single_now <= 12'd0;
      bx_live <= 12'd0;
      bx_now <= 12'd0;
      lag <= 16'd0;
      window_end <= 12'd0;
      hold_low <= 12'd0;
      lone_low <= 12'd0;
      lone_floor <= 12'd0;
      hold_some <= 1'b0;
      base <= '0;
      reach <= '0;
      whole <= 4'b0000;
      all_held <= 4'b0000;
      wait_cycles <= '0;
      drop_run <= 3'd0;
      drop_stations <= 4'b0000;
      ahead_run <= 3'd0;
      ahead_stations <= 4'b0000;
      ahead_gap <= 8'd0;
      lone <= 1'b0;
      lone_station <= 2'd0;
      single_station <= 2'd0;
      idle_cycles <= '0;
    end else begin
      phase <= !phase;
      bx_loaded <= bx_loaded || load_due;
      pair_due <= load_pair;
      pair_now <= pair_bx;
      single_due <= load_single;
      single_now <= bx_add(single_bx, LINK_BACK_STEP);
      single_station <= single_link;
      lone <= lone_next;
      if (load_due_single) begin
        lone_station <= single_station;
      end
      for (int s = 0; s < 4; s++) begin
        if (!idle[s]) begin
          idle_cycles[s] <= 7'd0;
        end else if (idle_cycles[s] != IDLE_TOP) begin
          idle_cycles[s] <= idle_cycles[s] + 7'd1;
        end
      end
      drop_run <= drop_count;
      drop_stations <= drop_mask;
      ahead_run <= run_next;
      ahead_stations <= stations_next;
      ahead_gap <= gap_next[live_step];
      hold_low <= hold_low_next[now_step];
      lone_low <= lone_low_next[now_step];
      lone_floor <= lone_floor_next[now_step];
      hold_some <= hold_some_next[live_step][now_step];
      lag <= lag_final[live_step][now_step];
      for (int s = 0; s < 4; s++) begin
        if (bx_loaded || load_due) begin
          wait_cycles[s] <= 7'd0;
        end else if (hit_valid[s]) begin
          wait_cycles[s] <= wait_due[s] ? 7'd0 : wait_cycles[s] + 7'd1;
        end
      end
      if (bx_loaded || load_due) begin
        for (int s = 0; s < 4; s++) begin
          base[s] <= base_next[s][now_step];
          reach[s] <= reach_next[s][live_step][now_step];
          whole[s] <= whole_next[s][live_step][now_step];
          all_held[s] <= all_held_next[s][now_step];
        end
      end
      bx_live <= live_next[live_step];
      bx_now <= now_next[now_step];
      window_end <= end_next[live_step];
    end
  end

  // checks from the first reset on, armed by a package flag that synthesis builds nothing for
  always_ff @(posedge clk) begin
    assert (rst_n) else segfit_pkg::reset_applied <= 1'b1;
    if (rst_n && bx_loaded) begin
      assert (!segfit_pkg::reset_applied || bx_live == bx_add(bx_now, 12'(int'(lag) % BX_MOD)));
      assert (!segfit_pkg::reset_applied || window_end == bx_add(bx_live, WINDOW_STEP));
      assert (!segfit_pkg::reset_applied || hold_some == (lag >= HOLD_SOME_LAG));
      assert (!segfit_pkg::reset_applied || !hold_some || hold_low == bx_add(bx_now, HOLD_STEP));
      for (int s = 0; s < 4; s++) begin
        assert (!segfit_pkg::reset_applied || bx_live == bx_add(base[s], 12'(int'(reach[s]) % BX_MOD)));
        assert (!segfit_pkg::reset_applied || (reach[s] >= REACH_START && reach[s] <= 17'(lag) + REACH_LIMIT));
        assert (!segfit_pkg::reset_applied || whole[s] == (reach[s] >= WHOLE_REACH));
        assert (!segfit_pkg::reset_applied || all_held[s] == (17'(lag) >= reach[s] + HOLD_ALL_REACH));
        assert (!segfit_pkg::reset_applied || wait_cycles[s] == 7'd0);
      end
      assert (!segfit_pkg::reset_applied || !(drop_run == 3'd4 && two_stations(drop_stations)));
      assert (!segfit_pkg::reset_applied || !(ahead_run == 3'd4 && two_stations(ahead_stations)));
      assert (!segfit_pkg::reset_applied || $onehot0(run_ends));
      assert (!segfit_pkg::reset_applied || !(reached && base_set) || lone);
      assert (!segfit_pkg::reset_applied || !lone || lone_low == bx_add(bx_now, LINK_BACK_STEP));
      assert (!segfit_pkg::reset_applied || !lone || lone_floor == bx_add(bx_now, LONE_FLOOR_STEP));
      assert (!segfit_pkg::reset_applied || !pull || 17'(lag) + 17'(oldest_gap) <= 17'd1024);
      assert (!segfit_pkg::reset_applied || !hold_all || !(pull || base_set || taken != 4'b0000));
    end
    if (rst_n && !bx_loaded) begin
      assert (!segfit_pkg::reset_applied || (lag == 16'd0 && drop_run == 3'd0 && ahead_run == 3'd0));
      assert (!segfit_pkg::reset_applied || $onehot0(load_mark));
      assert (!segfit_pkg::reset_applied || !(load_due && (load_pair || load_single)));
    end
  end

endmodule
