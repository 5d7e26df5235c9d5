package segfit_pkg;

  localparam int BX_MOD = 3564;
  localparam int BX_HALF = 1782;
  localparam int STATIONS = 4;

  // corrected in-time hit, builder input
  typedef struct packed {
    logic              sl;
    logic [1:0]        layer;
    logic [5:0]        cell_index;
    logic [11:0]       bx;
    logic signed [10:0] t;
  } hit_t;

  // out-of-time buffer entry
  typedef struct packed {
    logic [1:0] superlayer;
    logic [1:0] layer;
    logic [5:0] cell_index;
    logic [11:0] bx;
    logic [9:0] t;
  } late_hit_t;

  typedef struct packed {
    logic [11:0]             bx;
    logic [1:0]              station;
    logic                    sl;
    logic [3:0]              mask;
    logic [3:0][5:0]         cell_index;
    logic [3:0][10:0]        t;
  } cand_t;

  typedef struct packed {
    logic                    found;
    logic [11:0]             bx;
    logic [1:0]              station;
    logic                    sl;
    logic                    four_hit;
    logic [3:0]              lat;
    logic [1:0]              ref_layer;
    logic signed [19:0]      pos;
    logic signed [19:0]      slope;
    logic signed [19:0]      toff;
    logic [15:0]             chi2;
  } seg_t;

  typedef struct packed {
    logic [9:0]  intime_window;
    logic [6:0]  intime_delay;
    logic [6:0]  late_delay;
    logic [6:0]  close_delay;
    logic [15:0] match_window;
    logic [1:0]  wheel;
  } cfg_t;

  // signed distance from crossing b to crossing a, in -1782 .. 1781
  function automatic logic signed [12:0] bx_dist(input logic [11:0] a, input logic [11:0] b);
    logic [13:0] sum;
    sum = {2'b00, a} - {2'b00, b} + 14'd5346;
    if (sum >= 14'd7128) begin
      sum = sum - 14'd7128;
    end else if (sum >= 14'd3564) begin
      sum = sum - 14'd3564;
    end
    return $signed({1'b0, sum[11:0]}) - 13'sd1782;
  endfunction

  function automatic logic [11:0] bx_add(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 13'd3564) begin
      sum = sum - 13'd3564;
    end
    return sum[11:0];
  endfunction
  bit reset_applied;  // set by the clk-domain checks while rst_n is low; no storage in synthesis
endpackage
