module carry_save_tree #(
  parameter int                          COUNT = 3,
  parameter int                          WIDTH = 8,
  // operand bits outside LIVE are zero
  parameter logic [COUNT-1:0][WIDTH-1:0] LIVE = '1
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:1]            carry
);

  // operands left after a number of levels, each level adding them in threes
  function automatic int remaining(int levels);
    int count;
    count = COUNT;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (remaining(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // bits of the operands at a level that can be non-zero; the adders go only where they can
  function automatic logic [COUNT-1:0][WIDTH-1:0] live(int levels);
    logic [COUNT-1:0][WIDTH-1:0] mask;
    logic [COUNT-1:0][WIDTH-1:0] next;
    int                          count;
    int                          groups;
    mask = LIVE;
    count = COUNT;
    for (int l = 0; l < levels; l++) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = mask[3*g] | mask[3*g+1] | mask[3*g+2];
        next[2*g+1] = ((mask[3*g] & mask[3*g+1]) | (mask[3*g] & mask[3*g+2]) | (mask[3*g+1] & mask[3*g+2])) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r-groups] = mask[r];
      end
      mask = next;
      count -= groups;
    end
    return mask;
  endfunction

  localparam int LEVELS = depth();

  logic [COUNT-1:0][WIDTH-1:0] level [LEVELS+1];

  assign level[0] = operand;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int                          N = remaining(l);
    localparam int                          G = N / 3;
    localparam logic [COUNT-1:0][WIDTH-1:0] LIVE_LEVEL = live(l);

    for (genvar g = 0; g < G; g++) begin : g_group
      localparam logic [WIDTH-1:0] LIVE_A = LIVE_LEVEL[3*g];
      localparam logic [WIDTH-1:0] LIVE_B = LIVE_LEVEL[3*g+1];
      localparam logic [WIDTH-1:0] LIVE_C = LIVE_LEVEL[3*g+2];

      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] s;
      logic [WIDTH-1:0] k;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];

      // the kit's full and half adders, one cell per bit, so that synthesis keeps the tree as it is
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam int LIVE_COUNT = int'(LIVE_A[i]) + int'(LIVE_B[i]) + int'(LIVE_C[i]);

        if (LIVE_COUNT == 3 && i < WIDTH - 1) begin : g_full
          sky130_fd_sc_hd__fa_1 adder (
            .A    (a[i]),
            .B    (b[i]),
            .CIN  (c[i]),
            .SUM  (s[i]),
            .COUT (k[i+1])
          );
        end else if (LIVE_COUNT == 2 && i < WIDTH - 1) begin : g_half
          sky130_fd_sc_hd__ha_1 adder (
            .A    (LIVE_A[i] ? a[i] : b[i]),
            .B    (LIVE_C[i] ? c[i] : b[i]),
            .SUM  (s[i]),
            .COUT (k[i+1])
          );
        end else begin : g_sum
          // one live bit passes, a live top bit keeps only its sum; a dead bit is zero
          assign s[i] = (LIVE_A[i] ? a[i] : 1'b0) ^ (LIVE_B[i] ? b[i] : 1'b0) ^ (LIVE_C[i] ? c[i] : 1'b0);
          if (i < WIDTH - 1) begin : g_none
            assign k[i+1] = 1'b0;
          end
        end
      end

      assign k[0] = 1'b0;
      assign level[l+1][2*g] = s;
      assign level[l+1][2*g+1] = k;
    end

    for (genvar r = 3 * G; r < N; r++) begin : g_pass
      assign level[l+1][r-G] = level[l][r];
    end

    for (genvar r = N - G; r < COUNT; r++) begin : g_unused
      assign level[l+1][r] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  // the last level adds three words, so the second word left is a carry word with bit 0 clear
  assign carry = level[LEVELS][1][WIDTH-1:1];

endmodule
