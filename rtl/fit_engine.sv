module fit_engine
  import segfit_pkg::cand_t;
  import segfit_pkg::seg_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        cand_req,
  input  logic        cand_valid,
  input  cand_t       cand,
  output logic        res_valid,
  output seg_t        res,
  output logic        busy,
  output logic [11:0] busy_bx
);

  typedef struct packed {
    logic [11:0]        bx;
    logic [1:0]         station;
    logic               sl;
    logic               four;
    logic               upper;
    logic [5:0]         ref_cell;
    logic signed [11:0] low;
    logic signed [11:0] high;
  } context_t;

  function automatic int common_divisor(int a, int b);
    int x;
    int y;
    int r;
    x = a < 0 ? -a : a;
    y = b < 0 ? -b : b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  // element 0 or 3 of the residual vector v = a (1, -2, 1, 0) + b (0, 1, -2, 1) of a four-hit code,
  // reduced to a primitive vector with its first non-zero element positive; index 4 gives |v|^2
  function automatic int residual_weight(logic [3:0] lat, int index);
    int s0;
    int s1;
    int s2;
    int s3;
    int a;
    int b;
    int v0;
    int v1;
    int v2;
    int v3;
    int divisor;
    s0 = lat[0] ? 1 : -1;
    s1 = lat[1] ? 1 : -1;
    s2 = lat[2] ? 1 : -1;
    s3 = lat[3] ? 1 : -1;
    a = s1 - 2 * s2 + s3;
    b = -(s0 - 2 * s1 + s2);
    v0 = a;
    v1 = b - 2 * a;
    v2 = a - 2 * b;
    v3 = b;
    divisor = common_divisor(common_divisor(v0, v1), common_divisor(v2, v3));
    if (divisor == 0) begin
      return 0;
    end
    if (v0 < 0 || (v0 == 0 && v1 < 0)) begin
      divisor = -divisor;
    end
    v0 /= divisor;
    v1 /= divisor;
    v2 /= divisor;
    v3 /= divisor;
    case (index)
      0: return v0;
      3: return v3;
      default: return v0 * v0 + v1 * v1 + v2 * v2 + v3 * v3;
    endcase
  endfunction

  // G = round(256 / |v|): the largest G with |v|^2 (2G - 1)^2 <= 512^2
  function automatic int residual_gain(logic [3:0] lat);
    int norm;
    int gain;
    norm = residual_weight(lat, 4);
    gain = 0;
    for (int g = 1; g <= 256; g++) begin
      if (norm * (2 * g - 1) * (2 * g - 1) <= 512 * 512) begin
        gain = g;
      end
    end
    return norm == 0 ? 0 : gain;
  endfunction

  // radix-4 digit of G in -2 to 2, sign and magnitude bits {negative, two, one}
  function automatic logic [2:0] gain_digit_of(logic [3:0] lat, int index);
    int value;
    int digit;
    value = residual_gain(lat);
    for (int i = 0; i <= index; i++) begin
      digit = value % 4;
      if (digit > 2) begin
        digit -= 4;
      end
      value = (value - digit) / 4;
    end
    return {digit < 0, digit == 2 || digit == -2, digit == 1 || digit == -1};
  endfunction

  // (w(l, cell_l) - w(r, cell_r)) / 512
  function automatic int wire_steps(logic upper, logic [3:0][5:0] cells, int layer);
    int ref_layer;
    ref_layer = upper ? 1 : 0;
    return 2 * (int'(cells[layer]) - int'(cells[ref_layer])) + layer % 2 - ref_layer;
  endfunction

  // a is the older of two crossings when the distance from a to b is positive
  function automatic logic older(logic [11:0] a, logic [11:0] b);
    logic signed [12:0] diff;
    diff = signed'({1'b0, b}) - signed'({1'b0, a});
    return (diff > 13'sd0 && diff < 13'sd1782) || diff < -13'sd1782;
  endfunction

  // clocks and control
  logic                        gclk;
  logic                        work;
  logic                        held_clk;
  logic                        tail_clk;
  logic                        bound_clk;
  logic                        best_clk;
  logic                        result_clk;
  logic                        accept;
  logic                        retire;
  logic                        issuing;
  logic                        last_issue;
  logic [3:0]                  lat;
  cand_t                       held;
  context_t                    current;
  context_t                    tail;
  logic                        tail_open;

  // issue
  logic                        four;
  logic                        upper;
  logic [1:0]                  pattern;
  logic                        flip;
  logic [2:0]                  folded;
  logic                        present [4];
  logic                        sign [4];
  logic signed [10:0]          drift [4];
  logic [5:0]                  hit_cell [4];
  logic signed [2:0]           step [4];
  logic signed [10:0]          flipped [4];
  logic                        left [4];
  logic signed [10:0]          mirror_drift [4];
  logic signed [5:0]           step_sum0;
  logic signed [6:0]           step_sum1;
  logic signed [5:0]           step_sum2;
  logic [2:0]                  left_sum0;
  logic [2:0]                  left_sum1;
  logic [2:0]                  flip_count;
  logic [14:0]                 sum0_sum;
  logic [14:1]                 sum0_carry;
  logic [14:0]                 sum1_sum;
  logic [14:1]                 sum1_carry;
  logic [14:0]                 sum2_sum;
  logic [14:1]                 sum2_carry;
  logic [3:0]                  next_lat;
  logic [2:0]                  next_folded;
  logic [1:0]                  alpha;
  logic [1:0]                  beta;
  logic                        beta_minus;
  logic signed [5:0]           step_curve [2];
  logic signed [3:0]           left_curve [2];
  logic [15:0]                 curve_part [2][3];
  logic signed [15:0]          curve_small [2];
  logic signed [15:0]          residual_small;
  logic [6:0][15:0]            residual_term;
  logic [15:0]                 residual_sum;
  logic [15:1]                 residual_carry;
  logic signed [10:0]          bound_drift [4];
  logic                        pair_order [2];
  logic signed [10:0]          pair_high [2];
  logic signed [10:0]          pair_low [2];
  logic signed [10:0]          latest;
  logic signed [10:0]          earliest;
  logic signed [11:0]          bound_low;
  logic signed [11:0]          bound_high;

  // tables of the four-hit codes
  logic [1:0]                  alpha_table [8];
  logic [1:0]                  beta_table [8];
  logic                        beta_minus_table [8];
  logic [3:0][2:0]             gain_digit_table [8];

  // stage 1
  logic                        hit_valid;
  logic                        hit_first;
  logic                        hit_last;
  logic                        hit_old;
  logic [3:0]                  hit_lat;
  logic [4:0]                  hit_code;
  logic                        hit_flip;
  logic [14:0]                 hit_sum [3];
  logic [14:1]                 hit_carry [3];
  logic [15:0]                 hit_residual_sum;
  logic [15:1]                 hit_residual_carry;
  logic [14:0]                 sum0;
  logic [14:0]                 sum1;
  logic [14:0]                 sum2;

  // stage 2
  logic                        norm_valid;
  logic                        norm_first;
  logic                        norm_last;
  logic                        norm_old;
  logic [3:0]                  norm_lat;
  logic [2:0]                  norm_folded;
  logic                        norm_flip;
  logic [14:0]                 norm_digit;
  logic [14:0]                 norm_select1;
  logic [14:0]                 norm_select2;
  logic signed [15:0]          norm_residual;
  logic                        owner_upper;
  logic [5:0]                  owner_cell;
  logic [32:0]                 row_sum [3];
  logic [32:0]                 row_carry [3];
  logic [3:0][2:0]             gain_digit;
  logic [4:0][24:0]            gain_term;
  logic [24:0]                 product_sum;
  logic [24:1]                 product_carry;

  // stage 3
  logic                        prod_valid;
  logic                        prod_first;
  logic                        prod_last;
  logic                        prod_old;
  logic [3:0]                  prod_lat;
  logic [2:0]                  prod_folded;
  logic [32:0]                 prod_sum [3];
  logic [32:0]                 prod_carry [3];
  logic [24:0]                 prod_product_sum;
  logic [24:1]                 prod_product_carry;
  logic [32:0]                 total [3];
  logic signed [19:0]          position;
  logic signed [19:0]          slope;
  logic signed [19:0]          offset_time;
  logic signed [24:0]          product;
  logic signed [16:0]          error;
  logic [8:0]                  size;

  // stage 4
  logic                        try_valid;
  logic                        try_first;
  logic                        try_last;
  logic                        try_old;
  logic                        try_mixed;
  logic                        try_fits;
  logic [3:0]                  try_lat;
  logic signed [19:0]          try_pos;
  logic                        try_negative;
  logic [12:0]                 try_steepness;
  logic signed [11:0]          try_toff;
  logic [8:0]                  try_size;
  logic signed [11:0]          owner_low;
  logic signed [11:0]          owner_high;
  logic                        compete;

  // stage 5
  logic                        rank_valid;
  logic                        rank_first;
  logic                        rank_last;
  logic                        rank_compete;
  logic                        rank_ahead_of_best;
  logic                        rank_ahead_of_next;
  logic [3:0]                  rank_lat;
  logic signed [19:0]          rank_pos;
  logic                        rank_negative;
  logic [12:0]                 rank_steepness;
  logic signed [11:0]          rank_toff;
  logic [8:0]                  rank_size;

  // running best and result
  logic                        better;
  logic                        take;
  logic                        took;
  logic                        best_found;
  logic [3:0]                  best_lat;
  logic signed [19:0]          best_pos;
  logic                        best_negative;
  logic [12:0]                 best_steepness;
  logic signed [11:0]          best_toff;
  logic [8:0]                  best_size;
  logic                        done;
  logic                        result_found;
  logic [3:0]                  result_lat;
  logic signed [19:0]          result_pos;
  logic signed [19:0]          result_slope;
  logic signed [19:0]          result_toff;
  logic [15:0]                 result_chi2;

  // checks
  logic [4:0]                  held_age;
  logic [4:0]                  tail_age;

  // residual weights and gain by folded code
  for (genvar c = 0; c < 8; c++) begin : g_residual
    localparam int ALPHA = residual_weight(4'(c), 0);
    localparam int BETA = residual_weight(4'(c), 3);

    assign alpha_table[c] = 2'(ALPHA);
    assign beta_table[c] = 2'(BETA < 0 ? -BETA : BETA);
    assign beta_minus_table[c] = BETA < 0;

    for (genvar i = 0; i < 4; i++) begin : g_digit
      assign gain_digit_table[c][i] = gain_digit_of(4'(c), i);
    end
  end

  // clock gates
  assign work = issuing || hit_valid || norm_valid || prod_valid || try_valid;

  clock_gate datapath_gate (
    .clk     (clk),
    .en      (work),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  clock_gate held_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (held_clk)
  );

  clock_gate tail_gate (
    .clk     (clk),
    .en      (retire),
    .test_en (test_mode),
    .gclk    (tail_clk)
  );

  clock_gate bound_gate (
    .clk     (clk),
    .en      (issuing && lat == 4'd1),
    .test_en (test_mode),
    .gclk    (bound_clk)
  );

  clock_gate best_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_mode),
    .gclk    (best_clk)
  );

  clock_gate result_gate (
    .clk     (clk),
    .en      (done),
    .test_en (test_mode),
    .gclk    (result_clk)
  );

  // issue control
  assign cand_req = !issuing || last_issue;
  assign accept = cand_valid && cand_req;
  assign retire = issuing && last_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      last_issue <= 1'b0;
      lat <= '0;
    end else if (accept) begin
      issuing <= 1'b1;
      last_issue <= 1'b0;
      lat <= '0;
    end else if (last_issue) begin
      issuing <= 1'b0;
      last_issue <= 1'b0;
    end else if (issuing) begin
      lat <= lat + 4'd1;
      last_issue <= lat == (four ? 4'd14 : 4'd6);
    end
  end

  always_ff @(posedge held_clk) begin
    held <= cand;
  end

  // hit slots by z = l - r
  assign four = &held.mask;
  assign upper = !held.mask[0];

  for (genvar z = 0; z < 4; z++) begin : g_hit
    if (z < 3) begin : g_shift
      assign present[z] = upper ? held.mask[z+1] : held.mask[z];
      assign drift[z] = upper ? held.t[z+1] : held.t[z];
      assign hit_cell[z] = upper ? held.cell_index[z+1] : held.cell_index[z];
    end else begin : g_top
      assign present[z] = held.mask[z] && !upper;
      assign drift[z] = held.t[z];
      assign hit_cell[z] = held.cell_index[z];
    end

    // the group rule keeps |x| within 1536, so x / 512 is taken from the cell numbers modulo 4
    assign step[z] = present[z] ? {hit_cell[z][1:0] - hit_cell[0][1:0], 1'b0} + (z % 2 == 0 ? 3'sd0 : upper ? -3'sd1 : 3'sd1) : 3'sd0;

    // y = 512 step + a + c, with a = ~t and c = 1 for a left hit
    assign flipped[z] = !present[z] ? 11'sd0 : sign[z] ? drift[z] : ~drift[z];
    assign left[z] = present[z] && !sign[z];

    // S2 takes the folded signs s', so s' y = 512 s' step +- t
    assign mirror_drift[z] = !present[z] ? 11'sd0 : flip ? ~drift[z] : drift[z];
  end

  // bit k of the code belongs to the k-th hit
  assign sign[0] = lat[0];
  assign sign[1] = lat[1];
  assign sign[2] = present[1] ? lat[2] : lat[1];
  assign sign[3] = four ? lat[3] : lat[2];

  // pattern 0 has four hits, 1 to 3 have z = (0, 1, 2), (0, 1, 3), (0, 2, 3)
  assign pattern = four ? 2'd0 : !present[2] ? 2'd2 : !present[1] ? 2'd3 : 2'd1;

  // a code and its complement share coefficients up to sign; the folded code has its top bit clear
  assign flip = four ? lat[3] : lat[2];
  assign folded = (lat[2:0] ^ {3{flip}}) & (four ? 3'b111 : 3'b011);

  // narrow parts of the sums
  always_comb begin
    step_sum0 = '0;
    step_sum2 = '0;
    left_sum0 = '0;
    flip_count = '0;
    for (int z = 0; z < 4; z++) begin
      step_sum0 += 6'(step[z]);
      step_sum2 += sign[z] != flip ? 6'(step[z]) : -6'(step[z]);
      left_sum0 += 3'(left[z]);
      flip_count += 3'(present[z] && flip);
    end
    step_sum1 = 7'(step[1]) + (7'(step[2]) <<< 1) + 7'(step[3]) * 7'sd3;
    left_sum1 = 3'(left[1]) + {left[2], 1'b0} + {left[3], left[3]};
    for (int j = 0; j < 2; j++) begin
      step_curve[j] = 6'(step[j]) - (6'(step[j+1]) <<< 1) + 6'(step[j+2]);
      left_curve[j] = 4'(left[j]) - 4'({left[j+1], 1'b0}) + 4'(left[j+2]) + 4'sd2;
    end
  end

  // window of T from the fitted drift times t - T in -16 to 528. A missing layer stands in with its neighbour;
  // the pairs are ordered with the first issue and the window is taken with the second, two cycles before its use
  for (genvar l = 0; l < 4; l++) begin : g_bound
    assign bound_drift[l] = held.mask[l] ? held.t[l] : held.t[l^1];
  end

  for (genvar j = 0; j < 2; j++) begin : g_pair
    assign pair_high[j] = pair_order[j] ? bound_drift[2*j] : bound_drift[2*j+1];
    assign pair_low[j] = pair_order[j] ? bound_drift[2*j+1] : bound_drift[2*j];
  end

  assign latest = pair_high[0] > pair_high[1] ? pair_high[0] : pair_high[1];
  assign earliest = pair_low[0] < pair_low[1] ? pair_low[0] : pair_low[1];

  always_ff @(posedge gclk) begin
    if (issuing && lat == 4'd0) begin
      pair_order[0] <= bound_drift[0] > bound_drift[1];
      pair_order[1] <= bound_drift[2] > bound_drift[3];
    end
  end

  always_ff @(posedge bound_clk) begin
    bound_low <= 12'(latest) - 12'sd528;
    bound_high <= 12'(earliest) + 12'sd16;
  end

  assign current.bx = held.bx;
  assign current.station = held.station;
  assign current.sl = held.sl;
  assign current.four = four;
  assign current.upper = upper;
  assign current.ref_cell = hit_cell[0];
  assign current.low = bound_low;
  assign current.high = bound_high;

  // the candidate moves to the tail with its last issue, while its tries are still in the pipeline
  always_ff @(posedge tail_clk) begin
    tail <= current;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
    end else if (retire) begin
      tail_open <= 1'b1;
    end else if (res_valid) begin
      tail_open <= 1'b0;
    end
  end

  assign busy = issuing || tail_open;
  assign busy_bx = tail_open && !(issuing && older(held.bx, tail.bx)) ? tail.bx : held.bx;

  // normal-equation sums in carry-save form
  carry_save_tree #(
    .COUNT (5),
    .WIDTH (15)
  ) zeroth (
    .operand ({15'(signed'({step_sum0, 9'd0})) | 15'(left_sum0), 15'(flipped[3]), 15'(flipped[2]), 15'(flipped[1]), 15'(flipped[0])}),
    .sum     (sum0_sum),
    .carry   (sum0_carry)
  );

  carry_save_tree #(
    .COUNT (5),
    .WIDTH (15),
    .LIVE  ({15'h7fff, 15'h7ffe, 15'h7fff, 15'h7ffe, 15'h7fff})
  ) first (
    .operand ({15'(signed'({step_sum1, 9'd0})) | 15'(left_sum1), 15'(flipped[3]) << 1, 15'(flipped[3]), 15'(flipped[2]) << 1, 15'(flipped[1])}),
    .sum     (sum1_sum),
    .carry   (sum1_carry)
  );

  carry_save_tree #(
    .COUNT (5),
    .WIDTH (15)
  ) second (
    .operand ({15'(signed'({step_sum2, 9'd0})) | 15'(flip_count), 15'(mirror_drift[3]), 15'(mirror_drift[2]), 15'(mirror_drift[1]), 15'(mirror_drift[0])}),
    .sum     (sum2_sum),
    .carry   (sum2_carry)
  );

  // residual D = v.y = alpha (y0 - 2 y1 + y2) + beta (y1 - 2 y2 + y3), zero for three hits.
  // alpha and beta are decoded a cycle ahead; a candidate's first code is same-side and needs none
  assign next_lat = lat + 4'd1;
  assign next_folded = next_lat[2:0] ^ {3{next_lat[3]}};

  always_ff @(posedge clk) begin
    alpha <= four ? alpha_table[next_folded] : 2'd0;
    beta <= four ? beta_table[next_folded] : 2'd0;
    beta_minus <= four && beta_minus_table[next_folded];
  end

  // -2 a is 2 ~a + 2
  for (genvar j = 0; j < 2; j++) begin : g_curve
    assign curve_part[j][0] = 16'(flipped[j]);
    assign curve_part[j][1] = 16'(~flipped[j+1]) << 1;
    assign curve_part[j][2] = 16'(flipped[j+2]);
    assign curve_small[j] = 16'(signed'({step_curve[j], 9'd0})) + 16'(left_curve[j]);

    for (genvar i = 0; i < 3; i++) begin : g_part
      if (j == 0) begin : g_alpha
        assign residual_term[i] = alpha[1] ? curve_part[0][i] << 1 : alpha[0] ? curve_part[0][i] : 16'd0;
      end else begin : g_beta
        assign residual_term[i+3] = (beta[1] ? curve_part[1][i] << 1 : beta[0] ? curve_part[1][i] : 16'd0) ^ {16{beta_minus}};
      end
    end
  end

  always_comb begin
    residual_small = alpha[1] ? curve_small[0] <<< 1 : alpha[0] ? curve_small[0] : 16'sd0;
    residual_small += beta_minus ? 16'sd3 - curve_small[1] : beta[1] ? curve_small[1] <<< 1 : beta[0] ? curve_small[1] : 16'sd0;
  end

  assign residual_term[6] = residual_small;

  carry_save_tree #(
    .COUNT (7),
    .WIDTH (16)
  ) residual_tree (
    .operand (residual_term),
    .sum     (residual_sum),
    .carry   (residual_carry)
  );

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_first <= 1'b0;
      hit_last <= 1'b0;
      hit_old <= 1'b0;
    end else begin
      hit_valid <= issuing;
      hit_first <= issuing && lat == 4'd0;
      hit_last <= retire;
      hit_old <= retire;
    end
  end

  always_ff @(posedge gclk) begin
    hit_lat <= lat;
    hit_code <= {pattern, folded};
    hit_flip <= flip;
    hit_sum <= '{sum0_sum, sum1_sum, sum2_sum};
    hit_carry <= '{sum0_carry, sum1_carry, sum2_carry};
    hit_residual_sum <= residual_sum;
    hit_residual_carry <= residual_carry;
  end

  assign sum0 = hit_sum[0] + {hit_carry[0], 1'b0};
  assign sum1 = hit_sum[1] + {hit_carry[1], 1'b0};
  assign sum2 = hit_sum[2] + {hit_carry[2], 1'b0};

  // stage 2: S in offset binary, bit k standing for +2^k when set and -2^k when clear, the sign bit reversed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_first <= 1'b0;
      norm_last <= 1'b0;
      norm_old <= 1'b0;
    end else begin
      norm_valid <= hit_valid;
      norm_first <= hit_first;
      norm_last <= hit_last;
      norm_old <= hit_old || retire;
    end
  end

  always_ff @(posedge gclk) begin
    norm_lat <= hit_lat;
    norm_folded <= hit_code[2:0];
    norm_flip <= hit_flip;
    norm_digit <= {~sum0[14], sum0[13:0]};
    norm_select1 <= {sum1[14], sum1[13:0]} ^ {sum0[14], sum0[13:0]};
    norm_select2 <= {sum2[14], sum2[13:0]} ^ {sum0[14], sum0[13:0]};
    norm_residual <= hit_residual_sum + {hit_residual_carry, 1'b0};
  end

  // coefficient rows, the reference wire joining x0
  assign owner_upper = norm_old ? tail.upper : current.upper;
  assign owner_cell = norm_old ? tail.ref_cell : current.ref_cell;

  for (genvar i = 0; i < 3; i++) begin : g_row
    fit_row #(
      .ROW (i)
    ) coefficient_row (
      .clk       (gclk),
      .code      (hit_code),
      .flip      (norm_flip),
      .digit     (norm_digit),
      .select1   (norm_select1),
      .select2   (norm_select2),
      .reference (33'({owner_cell, owner_upper, 22'd0})),
      .sum       (row_sum[i]),
      .carry     (row_carry[i])
    );
  end

  // D G by the radix-4 digits of G
  assign gain_digit = gain_digit_table[norm_folded];

  for (genvar i = 0; i < 4; i++) begin : g_gain
    logic signed [16:0] magnitude;

    assign magnitude = gain_digit[i][1] ? 17'(norm_residual) <<< 1 : gain_digit[i][0] ? 17'(norm_residual) : 17'sd0;
    assign gain_term[i] = 25'(signed'(magnitude ^ {17{gain_digit[i][2]}})) << (2 * i);
  end

  assign gain_term[4] = 25'({gain_digit[3][2], 1'b0, gain_digit[2][2], 1'b0, gain_digit[1][2], 1'b0, gain_digit[0][2]});

  carry_save_tree #(
    .COUNT (5),
    .WIDTH (25),
    .LIVE  ({25'h0000055, 25'h1ffffc0, 25'h1fffff0, 25'h1fffffc, 25'h1ffffff})
  ) gain_product (
    .operand (gain_term),
    .sum     (product_sum),
    .carry   (product_carry)
  );

  // stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      prod_old <= 1'b0;
    end else begin
      prod_valid <= norm_valid;
      prod_first <= norm_first;
      prod_last <= norm_last;
      prod_old <= norm_old || retire;
    end
  end

  always_ff @(posedge gclk) begin
    prod_lat <= norm_lat;
    prod_folded <= norm_folded;
    prod_sum <= row_sum;
    prod_carry <= row_carry;
    prod_product_sum <= product_sum;
    prod_product_carry <= product_carry;
  end

  // x0 + w, m and T: the rows hold 2 S.C, hence the shift by 13
  assign total[0] = prod_sum[0] + prod_carry[0];
  assign total[1] = prod_sum[1] + prod_carry[1];
  assign total[2] = prod_sum[2] + prod_carry[2];
  assign position = total[0][32:13];
  assign slope = total[1][32:13];
  assign offset_time = total[2][32:13];

  // e = floor(D G / 256); chi-square e^2 ranks as |e|, saturated from 256 on
  assign product = prod_product_sum + {prod_product_carry, 1'b0};
  assign error = 17'(product >>> 8);
  assign size = error > 17'sd255 || error < -17'sd255 ? 9'd256 : 9'(error < 0 ? -error : error);

  // stage 4. A competing try has T in its window, which fits 12 bits, and |t - T| within 544 with |x| within 1536;
  // no row of C A^T / 4096 weighs the hits by more than 2, so |m| < 4200 and 13 bits of it rank exactly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      try_valid <= 1'b0;
      try_first <= 1'b0;
      try_last <= 1'b0;
      try_old <= 1'b0;
    end else begin
      try_valid <= prod_valid;
      try_first <= prod_first;
      try_last <= prod_last;
      try_old <= prod_old || retire;
    end
  end

  always_ff @(posedge gclk) begin
    try_mixed <= prod_folded != 3'd0;
    try_fits <= offset_time[19:11] == {9{offset_time[11]}};
    try_lat <= prod_lat;
    try_pos <= position;
    try_negative <= slope[19];
    try_steepness <= 13'(slope[19] ? -slope : slope);
    try_toff <= 12'(offset_time);
    try_size <= size;
  end

  // stage 5. The rank is taken against the running best and against the try ahead, which may replace it
  // as it passes the compare; the compare then only picks one of the two
  assign owner_low = try_old ? tail.low : current.low;
  assign owner_high = try_old ? tail.high : current.high;
  assign compete = try_valid && try_mixed && try_fits && try_toff >= owner_low && try_toff <= owner_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
      rank_first <= 1'b0;
      rank_last <= 1'b0;
      rank_compete <= 1'b0;
    end else begin
      rank_valid <= try_valid;
      rank_first <= try_first;
      rank_last <= try_last;
      rank_compete <= compete;
    end
  end

  always_ff @(posedge gclk) begin
    rank_ahead_of_best <= {try_size, try_steepness} < {best_size, best_steepness};
    rank_ahead_of_next <= {try_size, try_steepness} < {rank_size, rank_steepness};
    rank_lat <= try_lat;
    rank_pos <= try_pos;
    rank_negative <= try_negative;
    rank_steepness <= try_steepness;
    rank_toff <= try_toff;
    rank_size <= try_size;
  end

  // running best: lower chi-square, then lower |m|; a tie keeps the earlier try
  assign better = took ? rank_ahead_of_next : rank_ahead_of_best;
  assign take = rank_compete && (rank_first || !best_found || better);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      took <= 1'b0;
      done <= 1'b0;
    end else begin
      if (rank_valid) begin
        best_found <= take || (!rank_first && best_found);
      end
      took <= take;
      done <= rank_valid && rank_last;
    end
  end

  always_ff @(posedge best_clk) begin
    best_lat <= rank_lat;
    best_pos <= rank_pos;
    best_negative <= rank_negative;
    best_steepness <= rank_steepness;
    best_toff <= rank_toff;
    best_size <= rank_size;
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= done;
    end
  end

  always_ff @(posedge result_clk) begin
    result_found <= best_found;
    result_lat <= best_lat;
    result_pos <= best_pos;
    result_slope <= best_negative ? -20'(best_steepness) : 20'(best_steepness);
    result_toff <= 20'(best_toff);
    result_chi2 <= best_size[8] ? 16'hffff : 8'(best_size) * 8'(best_size);
  end

  // the tail holds the candidate of the result until the next candidate retires
  assign res.found = result_found;
  assign res.bx = tail.bx;
  assign res.station = tail.station;
  assign res.sl = tail.sl;
  assign res.four_hit = tail.four;
  assign res.lat = result_lat;
  assign res.ref_layer = {1'b0, tail.upper};
  assign res.pos = result_pos;
  assign res.slope = result_slope;
  assign res.toff = result_toff;
  assign res.chi2 = result_chi2;

  // checks from the first reset on, with ages counted from acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_age <= '0;
      tail_age <= '0;
    end else begin
      held_age <= accept ? 5'd1 : held_age + 5'(held_age != 5'd31);
      tail_age <= retire ? held_age + 5'd1 : tail_age + 5'(tail_age != 5'd31);
      // a group of three or four layers, every hit within 1536 counts of the reference wire
      if (accept) begin
        assert (!segfit_pkg::reset_applied || cand.mask inside {4'b1111, 4'b0111, 4'b1011, 4'b1101, 4'b1110});
        for (int l = 1; l < 4; l++) begin
          if (cand.mask[l]) begin
            assert (!segfit_pkg::reset_applied || (wire_steps(!cand.mask[0], cand.cell_index, l) >= -3 && wire_steps(!cand.mask[0], cand.cell_index, l) <= 3));
          end
        end
      end
      // the tail is free when the next candidate retires
      if (retire) begin
        assert (!segfit_pkg::reset_applied || !tail_open);
      end
      // 2^n issues, five stages, the compare and the result register: within 24 cycles of acceptance
      if (res_valid) begin
        assert (!segfit_pkg::reset_applied || tail_age <= 5'd24);
      end
      // a competing slope fits the 13 bits of the rank
      if (prod_valid && prod_folded != 3'd0 && offset_time >= 20'(prod_old ? tail.low : current.low)
          && offset_time <= 20'(prod_old ? tail.high : current.high)) begin
        assert (!segfit_pkg::reset_applied || (slope > -20'sd4200 && slope < 20'sd4200));
      end
    end
  end

endmodule
