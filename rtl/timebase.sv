module timebase
  import segfit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][11:0] hit_bx,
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

  // A hit is placed by f = bx - bx_now modulo the orbit. The window runs from
  // bx_now to 40 crossings past bx_live, the out-of-range part from there to
  // min(lag + 1781, 3523) and the rest is behind. Window hits with f above
  // 1,024 are held, which starts at a lag of 985. The out-of-range part ends
  // at bx_now - 41 from a lag of 1,742 and is empty above 3,482, and the
  // window covers the whole orbit from 3,524.
  localparam logic [11:0] OUT_LOW_STEP = 12'd41;
  localparam logic [11:0] OUT_HIGH_STEP = 12'd1781;
  localparam logic [11:0] OUT_CLIP_STEP = 12'd3523;
  localparam logic [11:0] HOLD_STEP = 12'd1025;
  localparam logic [11:0] HOLD_SOME_LAG = 12'd985;
  localparam logic [11:0] OUT_CLIP_LAG = 12'd1742;
  localparam logic [11:0] OUT_EMPTY_LAG = 12'd3483;
  localparam logic [11:0] WINDOW_WHOLE_LAG = 12'd3524;
  localparam logic [11:0] LAG_MAX = 12'd4095;

  // The bounds are kept as crossing numbers, so that each hit needs only
  // comparisons against registers: out_low = bx_live + 41, out_high =
  // bx_live + 1781 and hold_low = bx_now + 1025, modulo the orbit.
  // window_end is the first crossing past the window, out_low or bx_now
  // once the window covers the orbit. out_end is the last crossing out of
  // range, out_high or bx_now + 3523 from a lag of 1,742. hold_low follows
  // bx_now one cycle late after a load or a reload, when lag is 0 and no hit
  // is held. The runs keep their length, saturated at four, and their
  // stations. ahead_gap is the oldest crossing of the ahead run, as crossings
  // ahead of bx_live, 0 once no longer ahead.
  logic                    phase;
  logic [11:0]             bx_live;
  logic [11:0]             lag;
  logic [11:0]             out_low;
  logic [11:0]             out_high;
  logic [11:0]             window_end;
  logic [11:0]             out_end;
  logic [11:0]             hold_low;
  logic                    out_empty;
  logic                    window_whole;
  logic [2:0]              drop_run;
  logic [3:0]              drop_stations;
  logic [2:0]              ahead_run;
  logic [3:0]              ahead_stations;
  logic [5:0]              ahead_gap;

  logic                    out_wraps;
  logic                    ahead_wraps;
  logic                    hold_wraps;
  logic                    hold_some;
  logic [5:0]              wrap_base;
  logic [3:0]              past_window;
  logic [3:0]              below_out_end;
  logic [3:0]              above_hold_low;
  logic [3:0]              above_live;
  logic [3:0]              out_now;
  logic [3:0]              held_now;
  logic [3:0]              ahead_now;
  logic [3:0][5:0]         gap_now;

  logic [3:0][3:0]         out_pair;
  logic [3:0][3:0]         ahead_pair;
  logic [3:0][3:0][5:0]    gap_pair;

  logic [3:0][11:0]        low_of;
  logic [3:0][11:0]        high_of;

  logic [3:0]              first_hit;
  logic [3:0]              run_full;
  logic [3:0]              run_ends;
  logic [3:0]              base_mark;
  logic                    base_set;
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
  logic [2:0][5:0]         after_gap;
  logic [4:0][5:0]         gap_early;
  logic [4:0][5:0]         gap_later;
  logic [4:0]              oldest_pull;
  logic [4:0]              oldest_now;
  logic [2:0][4:0]         oldest_after;
  logic [5:0]              oldest_gap;
  logic [2:0]              run_next;
  logic [3:0]              stations_next;
  logic [5:0]              gap_next;

  logic                    live_step;
  logic                    now_step;
  logic                    pull;
  logic [11:0]             lag_stepped;
  logic [11:0]             lag_next;
  logic [4:0][11:0]        lag_pulled;
  logic [11:0]             pull_lag;
  logic [4:0]              chosen;
  logic [11:0]             chosen_bx;
  logic [11:0]             chosen_low;
  logic [11:0]             chosen_high;
  logic [11:0]             live_next;
  logic [11:0]             low_next;
  logic [11:0]             high_next;
  logic [11:0]             now_next;

  // a >= b on crossing numbers, in two halves
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    return a[11:6] > b[11:6] || (a[11:6] == b[11:6] && a[5:0] >= b[5:0]);
  endfunction

  function automatic logic [11:0] orbit_next(input logic [11:0] value);
    return value == 12'(BX_MOD - 1) ? 12'd0 : value + 12'd1;
  endfunction

  function automatic logic two_stations(input logic [3:0] stations);
    return (stations & (stations - 4'd1)) != 4'b0000;
  endfunction

  function automatic logic [2:0] up_to_four(input logic [3:0] count);
    return count > 4'd4 ? 3'd4 : count[2:0];
  endfunction

  // among the candidates, the one with the fewest crossings ahead, the
  // lowest-numbered of equals
  function automatic logic [4:0] fewest(input logic [4:0] candidates, input logic [4:0][5:0] ahead_by);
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

  // Zones against the counters. The window is bx_now up to window_end - 1,
  // the out-of-range part window_end up to out_end and the held part
  // hold_low up to window_end - 1. ahead_now is cleared once the window
  // covers the orbit, because the crossings just past bx_live are then those
  // just past bx_now, and a taken hit ahead of bx_live needs lag < f <= 1024.
  assign out_wraps = window_end > out_end;
  assign ahead_wraps = window_end < bx_live;
  assign hold_wraps = at_least(hold_low, window_end);
  assign hold_some = lag >= HOLD_SOME_LAG;
  // bx_live - 3564, modulo 64
  assign wrap_base = bx_live[5:0] + 6'd20;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      past_window[j] = at_least(hit_bx[j], window_end);
      below_out_end[j] = at_least(out_end, hit_bx[j]);
      above_hold_low[j] = at_least(hit_bx[j], hold_low);
      above_live[j] = !at_least(bx_live, hit_bx[j]);
      if (out_wraps) begin
        out_now[j] = !out_empty && (past_window[j] || below_out_end[j]);
      end else begin
        out_now[j] = !out_empty && past_window[j] && below_out_end[j];
      end
      if (hold_wraps) begin
        held_now[j] = hold_some && (above_hold_low[j] || !past_window[j]);
      end else begin
        held_now[j] = hold_some && above_hold_low[j] && !past_window[j];
      end
      if (ahead_wraps) begin
        ahead_now[j] = !window_whole && (above_live[j] || !past_window[j]);
      end else begin
        ahead_now[j] = !window_whole && above_live[j] && !past_window[j];
      end
      gap_now[j] = above_live[j] ? hit_bx[j][5:0] - bx_live[5:0] : hit_bx[j][5:0] - wrap_base;
    end
  end

  // Between hits of one cycle the lag is 0, so the raw difference is tested
  // against the ranges that wrap to 41 .. 1781 ahead.
  always_comb begin
    out_pair = '0;
    ahead_pair = '0;
    gap_pair = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < j; i++) begin
        logic signed [12:0] difference;
        difference = $signed({1'b0, hit_bx[j]}) - $signed({1'b0, hit_bx[i]});
        out_pair[j][i] = (difference >= 13'sd41 && difference <= 13'sd1781)
                         || (difference >= -13'sd3523 && difference <= -13'sd1783);
        ahead_pair[j][i] = (difference >= 13'sd1 && difference <= 13'sd40) || difference <= -13'sd3524;
        gap_pair[j][i] = difference > 13'sd0 ? difference[5:0] : difference[5:0] + 6'd44;
      end
    end
  end

  // bounds after a load, a reload or a pull to each hit
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      low_of[j] = bx_add(hit_bx[j], OUT_LOW_STEP);
      high_of[j] = bx_add(hit_bx[j], OUT_HIGH_STEP);
    end
  end

  // Hits are judged in station order. A load, or the out-of-range hit that
  // gives the run four hits and two stations, makes that hit the base of the
  // hits after it in the same cycle, judged with no lag, so never held. Only
  // the first such hit of a cycle counts, because the run starts again after
  // it. Held hits neither count in the run nor end it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic any_before;
      logic taken_before;
      logic [3:0] drops_to;
      logic [3:0] stations_to;
      any_before = 1'b0;
      taken_before = 1'b0;
      drops_to = {1'b0, drop_run} + 4'(hit_valid[j] && out_now[j]);
      stations_to = drop_stations;
      stations_to[j] = stations_to[j] || (hit_valid[j] && out_now[j]);
      for (int i = 0; i < j; i++) begin
        any_before = any_before || hit_valid[i];
        taken_before = taken_before || (hit_valid[i] && !out_now[i] && !held_now[i]);
        drops_to = drops_to + 4'(hit_valid[i] && out_now[i]);
        stations_to[i] = stations_to[i] || (hit_valid[i] && out_now[i]);
      end
      first_hit[j] = !bx_loaded && hit_valid[j] && !any_before;
      run_full[j] = bx_loaded && hit_valid[j] && out_now[j] && !taken_before
                    && drops_to >= 4'd4 && two_stations(stations_to);
    end
  end

  // first reload of the cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_ends[j] = run_full[j];
      for (int i = 0; i < j; i++) begin
        run_ends[j] = run_ends[j] && !run_full[i];
      end
    end
  end

  assign base_mark = first_hit | run_ends;
  assign base_set = base_mark != 4'b0000;

  // the judgement
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic after_base;
      logic out_base;
      after_base = 1'b0;
      out_base = 1'b0;
      for (int i = 0; i < j; i++) begin
        after_base = after_base || base_mark[i];
        out_base = out_base || (base_mark[i] && out_pair[j][i]);
      end
      if (first_hit[j]) begin
        taken[j] = 1'b1;
        held[j] = 1'b0;
        dropped[j] = 1'b0;
      end else if (after_base) begin
        taken[j] = hit_valid[j] && !out_base;
        held[j] = 1'b0;
        dropped[j] = hit_valid[j] && out_base;
      end else begin
        taken[j] = hit_valid[j] && !out_now[j] && !held_now[j];
        held[j] = hit_valid[j] && held_now[j];
        dropped[j] = hit_valid[j] && out_now[j];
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
      if (base_mark[j] || taken[j]) begin
        drop_count = 3'd0;
        drop_mask = 4'b0000;
      end else if (dropped[j]) begin
        drop_count = drop_count == 3'd4 ? 3'd4 : drop_count + 3'd1;
        drop_mask[j] = 1'b1;
      end
    end
  end

  // Counter steps. bx_live advances in the phase cycle unless a freeze holds
  // it at the top of lag. bx_now advances with it when not frozen and, to
  // catch up, in the other cycle too while no work waits and no crossing is
  // due to close.
  assign live_step = bx_loaded && phase && !(freeze && lag == LAG_MAX);
  assign now_step = bx_loaded && !freeze
                    && (phase || (lag != 12'd0 && !close_due && cand_waiting == 4'b0000 && late_empty == 4'b1111));

  // The ahead run. Entry 4 of a set is the part of the run from earlier
  // cycles. The run is complete when the ahead hits before the first hit
  // that ends it, with the earlier part, make four hits of two stations.
  // Later ahead hits of the cycle join it until a hit ends it, and the run
  // then starts again whether or not the pull is made. A cycle with a load or
  // a reload never completes a run: a reload needs four dropped hits with no
  // taken hit between, and an earlier part of a run only exists when the last
  // hit that was not held was taken. So the pull is found from the hits as
  // judged against the counters.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      taken_now[j] = hit_valid[j] && !out_now[j] && !held_now[j];
      ends_now[j] = hit_valid[j] && (out_now[j] || (!held_now[j] && !ahead_now[j]));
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

  assign reached = bx_loaded && pull_count >= 4'd4 && two_stations(ahead_stations | pull_members);

  // The run left after a cycle with neither a pull nor a load or a reload:
  // the ahead hits after the last hit that ends it, and the earlier part
  // when no hit ends it.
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
      gap_later[c] = live_step && gap_early[c] != 6'd0 ? gap_early[c] - 6'd1 : gap_early[c];
    end
  end

  assign oldest_pull = fewest({ahead_run != 3'd0, pull_members}, gap_early);
  assign oldest_now = fewest({now_kept, now_members}, gap_early);

  // The run left after a load or a reload at hit i: the ahead hits after it,
  // judged against its crossing, after the last hit that ends the run.
  always_comb begin
    after_members = '0;
    after_count = '0;
    after_gap = '0;
    for (int i = 0; i < 3; i++) begin
      logic [4:0][5:0] gaps;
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
        after_gap[i] = after_gap[i] | (oldest_after[i][j] ? gaps[j] : 6'd0);
      end
    end
  end

  // the run's length, stations and oldest crossing against the next bx_live
  always_comb begin
    run_next = up_to_four(now_count);
    stations_next = now_mask;
    gap_next = '0;
    for (int c = 0; c < 5; c++) begin
      gap_next = gap_next | (oldest_now[c] ? gap_later[c] : 6'd0);
    end
    if (base_set) begin
      run_next = '0;
      stations_next = '0;
      gap_next = '0;
      for (int i = 0; i < 3; i++) begin
        run_next = run_next | (base_mark[i] ? {1'b0, after_count[i]} : 3'd0);
        stations_next = stations_next | (base_mark[i] ? after_members[i] : 4'b0000);
        gap_next = gap_next | (base_mark[i] ? after_gap[i] : 6'd0);
      end
    end
    if (reached) begin
      run_next = '0;
      stations_next = '0;
    end
  end

  // A pull is made only to a crossing still ahead of bx_live. A taken hit
  // ahead of bx_live has f = lag + gap <= 1024, and lag + ahead_gap stays
  // within that as the counters step, so a pull never takes lag above 1,024.
  assign pull = reached && !(oldest_pull[4] && ahead_gap == 6'd0);
  assign lag_stepped = lag - 12'(now_step);
  assign lag_next = lag_stepped + 12'(live_step);

  always_comb begin
    oldest_gap = '0;
    pull_lag = '0;
    for (int c = 0; c < 5; c++) begin
      lag_pulled[c] = lag_stepped + 12'(gap_early[c]);
      if (oldest_pull[c]) begin
        oldest_gap = oldest_gap | gap_early[c];
        pull_lag = pull_lag | lag_pulled[c];
      end
    end
  end

  always_comb begin
    chosen = {1'b0, base_mark} | (pull ? oldest_pull : 5'b00000);
    chosen_bx = chosen[4] ? bx_add(bx_live, {6'd0, ahead_gap}) : '0;
    chosen_low = chosen[4] ? bx_add(out_low, {6'd0, ahead_gap}) : '0;
    chosen_high = chosen[4] ? bx_add(out_high, {6'd0, ahead_gap}) : '0;
    for (int j = 0; j < 4; j++) begin
      if (chosen[j]) begin
        chosen_bx = chosen_bx | hit_bx[j];
        chosen_low = chosen_low | low_of[j];
        chosen_high = chosen_high | high_of[j];
      end
    end
  end

  // regular steps
  assign live_next = live_step ? orbit_next(bx_live) : bx_live;
  assign low_next = live_step ? orbit_next(out_low) : out_low;
  assign high_next = live_step ? orbit_next(out_high) : out_high;
  assign now_next = now_step ? orbit_next(bx_now) : bx_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      bx_loaded <= 1'b0;
      bx_live <= 12'd0;
      bx_now <= 12'd0;
      lag <= 12'd0;
      out_low <= 12'd0;
      out_high <= 12'd0;
      window_end <= 12'd0;
      out_end <= 12'd0;
      hold_low <= 12'd0;
      out_empty <= 1'b0;
      window_whole <= 1'b0;
      drop_run <= 3'd0;
      drop_stations <= 4'b0000;
      ahead_run <= 3'd0;
      ahead_stations <= 4'b0000;
      ahead_gap <= 6'd0;
    end else begin
      phase <= !phase;
      bx_loaded <= bx_loaded || base_set;
      drop_run <= drop_count;
      drop_stations <= drop_mask;
      ahead_run <= run_next;
      ahead_stations <= stations_next;
      ahead_gap <= gap_next;
      hold_low <= bx_add(now_next, HOLD_STEP);
      // a pull leaves lag at most 1,024, below every flag
      if (base_set) begin
        bx_live <= chosen_bx;
        bx_now <= chosen_bx;
        lag <= 12'd0;
        out_low <= chosen_low;
        out_high <= chosen_high;
        window_end <= chosen_low;
        out_end <= chosen_high;
        out_empty <= 1'b0;
        window_whole <= 1'b0;
      end else if (pull) begin
        bx_live <= chosen_bx;
        bx_now <= now_next;
        lag <= pull_lag;
        out_low <= chosen_low;
        out_high <= chosen_high;
        window_end <= chosen_low;
        out_end <= chosen_high;
        out_empty <= 1'b0;
        window_whole <= 1'b0;
      end else begin
        bx_live <= live_next;
        bx_now <= now_next;
        lag <= lag_next;
        out_low <= low_next;
        out_high <= high_next;
        window_end <= lag_next >= WINDOW_WHOLE_LAG ? now_next : low_next;
        out_end <= lag_next >= OUT_CLIP_LAG ? bx_add(now_next, OUT_CLIP_STEP) : high_next;
        out_empty <= lag_next >= OUT_EMPTY_LAG;
        window_whole <= lag_next >= WINDOW_WHOLE_LAG;
      end
    end
  end

  // checks from the first reset on, armed by a package flag that synthesis builds nothing for
  always_ff @(posedge clk) begin
    assert (rst_n) else segfit_pkg::reset_applied <= 1'b1;
    if (rst_n && bx_loaded) begin
      assert (!segfit_pkg::reset_applied || bx_live == bx_add(bx_now, 12'(int'(lag) % BX_MOD)));
      assert (!segfit_pkg::reset_applied || out_low == bx_add(bx_live, OUT_LOW_STEP));
      assert (!segfit_pkg::reset_applied || out_high == bx_add(bx_live, OUT_HIGH_STEP));
      assert (!segfit_pkg::reset_applied || !hold_some || hold_low == bx_add(bx_now, HOLD_STEP));
      assert (!segfit_pkg::reset_applied || window_end == (window_whole ? bx_now : out_low));
      assert (!segfit_pkg::reset_applied
              || out_end == (lag >= OUT_CLIP_LAG ? bx_add(bx_now, OUT_CLIP_STEP) : out_high));
      assert (!segfit_pkg::reset_applied || out_empty == (lag >= OUT_EMPTY_LAG));
      assert (!segfit_pkg::reset_applied || window_whole == (lag >= WINDOW_WHOLE_LAG));
      assert (!segfit_pkg::reset_applied || !(drop_run == 3'd4 && two_stations(drop_stations)));
      assert (!segfit_pkg::reset_applied || !(ahead_run == 3'd4 && two_stations(ahead_stations)));
      assert (!segfit_pkg::reset_applied || $onehot0(base_mark));
      assert (!segfit_pkg::reset_applied || !(reached && base_set));
      assert (!segfit_pkg::reset_applied || !pull || 13'(lag) + 13'(oldest_gap) <= 13'd1024);
    end
  end

endmodule
