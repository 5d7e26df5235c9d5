module fit_row #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic [4:0]  code,
  input  logic        flip,
  input  logic [14:0] digit,
  input  logic [14:0] select1,
  input  logic [14:0] select2,
  input  logic [32:0] reference,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // layer offset z of hit k; pattern 0 has four hits, patterns 1 to 3 have hits at (0, 1, 2), (0, 1, 3) and (0, 2, 3)
  function automatic int offset(int pattern, int hit);
    if (pattern == 2 && hit == 2) begin
      return 3;
    end
    if (pattern == 3 && hit > 0) begin
      return hit + 1;
    end
    return hit;
  endfunction

  // num / den rounded half away from zero
  function automatic int round_ratio(int num, int den);
    int magnitude;
    int divisor;
    int quotient;
    magnitude = num < 0 ? -num : num;
    divisor = den < 0 ? -den : den;
    quotient = (2 * magnitude + divisor) / (2 * divisor);
    return (num < 0) != (den < 0) ? -quotient : quotient;
  endfunction

  // C = round(4096 adj(N) / det(N)) with N = sum of a a^T over the hits, a = (1, z, s), bit k of lat giving s of hit k
  function automatic int coefficient(int pattern, logic [2:0] lat, int col);
    int hits;
    int z;
    int s;
    int n00;
    int n01;
    int n02;
    int n11;
    int n12;
    int n22;
    int det;
    int adj;
    hits = pattern == 0 ? 4 : 3;
    n00 = hits;
    n01 = 0;
    n02 = 0;
    n11 = 0;
    n12 = 0;
    n22 = hits;
    for (int k = 0; k < hits; k++) begin
      z = offset(pattern, k);
      s = k < 3 && lat[k] ? 1 : -1;
      n01 += z;
      n02 += s;
      n11 += z * z;
      n12 += z * s;
    end
    det = n00 * (n11 * n22 - n12 * n12) + n01 * (n02 * n12 - n01 * n22) + n02 * (n01 * n12 - n02 * n11);
    case (ROW * 3 + col)
      0: adj = n11 * n22 - n12 * n12;
      1, 3: adj = n02 * n12 - n01 * n22;
      2, 6: adj = n01 * n12 - n02 * n11;
      4: adj = n00 * n22 - n02 * n02;
      5, 7: adj = n01 * n02 - n00 * n12;
      default: adj = n00 * n11 - n01 * n01;
    endcase
    return det == 0 ? 0 : round_ratio(4096 * adj, det);
  endfunction

  // c0 + c1 + c2 of this row with c1 negated by bit 0 of sign and c2 by bit 1; zero for codes that never compete
  function automatic int row_sum(int entry, int sign);
    int         pattern;
    logic [2:0] lat;
    int         total;
    pattern = entry / 8;
    lat = 3'(entry % 8);
    if (lat == 3'd0 || (pattern != 0 && lat >= 3'd4)) begin
      return 0;
    end
    total = coefficient(pattern, lat, 0);
    total += sign % 2 == 1 ? -coefficient(pattern, lat, 1) : coefficient(pattern, lat, 1);
    total += sign / 2 == 1 ? -coefficient(pattern, lat, 2) : coefficient(pattern, lat, 2);
    return total;
  endfunction

  // bits of the widest signed sum of this row
  function automatic int sum_width();
    int bits;
    int value;
    bits = 2;
    for (int entry = 0; entry < 32; entry++) begin
      for (int sign = 0; sign < 4; sign++) begin
        value = row_sum(entry, sign);
        while (value < -(1 << (bits - 1)) || value >= (1 << (bits - 1))) begin
          bits++;
        end
      end
    end
    return bits;
  endfunction

  localparam int WIDTH = sum_width();

  // bits that can be set: sixteen terms, the negations and, for row 0, the reference wire at 2^13 (bits 22 to 28)
  function automatic logic [17:0][32:0] live_bits();
    logic [17:0][32:0] live;
    for (int k = 0; k < 15; k++) begin
      live[k] = ((33'd1 << WIDTH) - 33'd1) << k;
    end
    live[15] = (33'd1 << 15) - 33'd1;
    live[16] = (33'd1 << WIDTH) - 33'd1;
    live[17] = ROW == 0 ? 33'h01fc00000 : 33'd0;
    return live;
  endfunction

  logic signed [WIDTH-1:0] table_sum [32][4];
  logic signed [WIDTH-1:0] sums [4];
  logic [14:0]             negative;
  logic                    plus;
  logic [WIDTH-1:0]        constant;
  logic [17:0][32:0]       operand;
  logic [32:1]             tree_carry;

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    for (genvar sign = 0; sign < 4; sign++) begin : g_sign
      localparam int VALUE = row_sum(entry, sign);
      assign table_sum[entry][sign] = WIDTH'(VALUE);
    end
  end

  // sums of the code, registered beside the digits of S
  always_ff @(posedge clk) begin
    sums <= table_sum[code];
  end

  // distributed arithmetic over the offset-binary digits of S: 2 S.C = sum over k of 2^k E_k - sum[0], E_k being
  // the sum picked where digits k of S1 and S2 differ from digit k of S0, negated when digit k of S0 is clear.
  // Row 2 of a flipped code is the negated row of the folded code
  assign negative = ROW == 2 ? ~digit ^ {15{flip}} : ~digit;
  assign plus = ROW == 2 && flip;

  // the kit's 4:1 mux keeps the table logic out of the select cones; each term is offset to stay positive
  for (genvar k = 0; k < 15; k++) begin : g_digit
    logic [WIDTH-1:0] pick;
    logic [WIDTH-1:0] term;

    for (genvar j = 0; j < WIDTH; j++) begin : g_bit
      sky130_fd_sc_hd__mux4_1 select (
        .A0 (sums[0][j]),
        .A1 (sums[1][j]),
        .A2 (sums[2][j]),
        .A3 (sums[3][j]),
        .S0 (select1[k]),
        .S1 (select2[k]),
        .X  (pick[j])
      );
    end

    assign term = pick ^ {WIDTH{negative[k]}};
    assign operand[k] = 33'({~term[WIDTH-1], term[WIDTH-2:0]}) << k;
  end

  assign constant = plus ? sums[0] : ~sums[0];
  assign operand[15] = 33'(negative);
  assign operand[16] = 33'({~constant[WIDTH-1], constant[WIDTH-2:0]});
  assign operand[17] = ROW == 0 ? reference : 33'd0;

  carry_save_tree #(
    .COUNT (18),
    .WIDTH (33),
    .LIVE  (live_bits())
  ) tree (
    .operand (operand),
    .sum     (sum),
    .carry   (tree_carry)
  );

  // the offsets of the sixteen terms sum to -2^(WIDTH + 14), which lands on the top bits of the carry word;
  // bit 0 of the carry word is free and takes the 1 of -sum[0] = ~sum[0] + 1
  assign carry = {tree_carry[32:WIDTH+14] - 1'b1, tree_carry[WIDTH+13:1], !plus};

endmodule
