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

  localparam logic signed [12:0] BASE_REACH = 13'sd40;
  localparam logic signed [12:0] MAX_REACH = 13'sd4135;

  logic                           phase;
  logic signed [12:0]             reach;
  logic [1:0]                     run;

  logic [3:0][12:0]               now_distance;
  logic [3:0]                     near_now;
  logic [3:0][3:0]                near_pair;
  logic [3:0][3:0]                ahead_pair;
  logic [3:0][3:0][5:0]           pair_pull;

  logic                           base_set;
  logic [1:0]                     base;
  logic                           reload;
  logic [2:0]                     count;
  logic [3:0]                     accepted;

  logic [3:0]                     ahead;
  logic [3:0][5:0]                short_pull;
  logic [3:0]                     winner;
  logic                           pull;
  logic [11:0]                    pull_bx;
  logic signed [12:0]             pull_reach;
  logic [11:0]                    next_bx;

  // dist(a, b) for a and b below 3564
  function automatic logic signed [12:0] distance(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] difference;
    difference = $signed({1'b0, a}) - $signed({1'b0, b});
    if (difference > 13'sd1781) begin
      return difference - 13'sd3564;
    end else if (difference < -13'sd1782) begin
      return difference + 13'sd3564;
    end
    return difference;
  endfunction

  // distance to the counter
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      now_distance[j] = distance(hit_bx[j], bx_now);
      near_now[j] = $signed(now_distance[j]) <= reach;
    end
  end

  // Between two hits of one cycle only the outcome against a reach of 40 is
  // needed, so the raw difference is tested against the ranges that wrap to
  // 41 .. 1781 ahead, and a pull is at most 40, which fits six bits.
  always_comb begin
    near_pair = '0;
    ahead_pair = '0;
    pair_pull = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < j; i++) begin
        logic signed [12:0] difference;
        difference = $signed({1'b0, hit_bx[j]}) - $signed({1'b0, hit_bx[i]});
        near_pair[j][i] = !(difference >= 13'sd41 && difference <= 13'sd1781)
                          && !(difference >= -13'sd3523 && difference <= -13'sd1783);
        ahead_pair[j][i] = (difference >= 13'sd1 && difference <= 13'sd40) || difference <= -13'sd3524;
        pair_pull[j][i] = difference[12] ? difference[5:0] + 6'd44 : difference[5:0];
      end
    end
  end

  // Hits are judged in station order. A load or a reload makes that hit the
  // base of the hits after it in the same cycle, with no lag.
  always_comb begin
    base_set = 1'b0;
    base = 2'd0;
    reload = 1'b0;
    count = {1'b0, run};
    accepted = '0;
    ahead = '0;
    short_pull = '0;
    for (int j = 0; j < 4; j++) begin
      if (hit_valid[j]) begin
        if (base_set) begin
          accepted[j] = near_pair[j][base];
          ahead[j] = ahead_pair[j][base];
          short_pull[j] = pair_pull[j][base];
        end else if (bx_loaded) begin
          accepted[j] = near_now[j];
          ahead[j] = $signed(now_distance[j]) > 13'sd0;
        end else begin
          accepted[j] = 1'b1;
          base_set = 1'b1;
          base = 2'(j);
        end
        if (accepted[j]) begin
          count = 3'd0;
        end else begin
          count = count + 3'd1;
          if (count == 3'd4) begin
            base_set = 1'b1;
            base = 2'(j);
            reload = 1'b1;
            count = 3'd0;
            ahead = '0;
          end
        end
      end
    end
    ahead = ahead & accepted;
  end

  assign in_range = accepted;
  assign range_drop = hit_valid & ~accepted;

  // pull, from the accepted hit furthest ahead
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      winner[j] = ahead[j];
      for (int i = 0; i < 4; i++) begin
        if (i != j && ahead[i]) begin
          if (base_set) begin
            winner[j] = winner[j] && (i < j ? short_pull[j] > short_pull[i] : short_pull[j] >= short_pull[i]);
          end else begin
            winner[j] = winner[j] && (i < j ? $signed(now_distance[j]) > $signed(now_distance[i])
                                            : $signed(now_distance[j]) >= $signed(now_distance[i]));
          end
        end
      end
    end
  end

  assign pull = |ahead && !freeze;

  always_comb begin
    pull_bx = hit_bx[0];
    pull_reach = BASE_REACH;
    for (int j = 0; j < 4; j++) begin
      if (winner[j]) begin
        logic signed [12:0] shrunk;
        shrunk = reach - $signed(now_distance[j]);
        pull_bx = hit_bx[j];
        pull_reach = shrunk < BASE_REACH ? BASE_REACH : shrunk;
      end
    end
  end

  // The regular advance is one crossing, so a pull of one or more always
  // covers it and lands on the hit's own crossing.
  always_comb begin
    if (pull) begin
      next_bx = pull_bx;
    end else if (base_set) begin
      next_bx = hit_bx[base];
    end else if (phase && !freeze) begin
      next_bx = bx_add(bx_now, 12'd1);
    end else begin
      next_bx = bx_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      bx_now <= 12'd0;
      bx_loaded <= 1'b0;
      reach <= BASE_REACH;
      run <= 2'd0;
    end else begin
      phase <= !phase;
      if (bx_loaded || base_set) begin
        bx_now <= next_bx;
      end
      bx_loaded <= bx_loaded || base_set;
      run <= count[1:0];
      if (reload) begin
        reach <= BASE_REACH;
      end else if (base_set) begin
        reach <= reach;
      end else if (pull) begin
        reach <= pull_reach;
      end else if (bx_loaded && freeze && phase && reach != MAX_REACH) begin
        reach <= reach + 13'sd1;
      end
    end
  end

endmodule
