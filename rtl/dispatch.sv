module dispatch
  import segfit_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [STATIONS-1:0]                 cand_valid,
  input  cand_t [STATIONS-1:0]                cand,
  output logic [STATIONS-1:0]                 cand_ready,

  input  logic [NUM_ENGINES-1:0]              eng_req,
  output logic [NUM_ENGINES-1:0]              eng_valid,
  output cand_t                               eng_cand,
  input  logic [NUM_ENGINES-1:0]              credit_return,

  output logic [STATIONS-1:0]                 hold_valid,
  output logic [STATIONS-1:0][11:0]           hold_bx
);

  localparam int ENGINE_BITS = NUM_ENGINES > 1 ? $clog2(NUM_ENGINES) : 1;

  cand_t [STATIONS-1:0]            hold;
  logic [1:0]                      first_builder;
  logic [NUM_ENGINES-1:0][1:0]     credits;

  logic [1:0]                      builder;
  logic                            builder_found;
  logic [ENGINE_BITS-1:0]          engine;
  logic                            engine_found;
  logic                            handoff;

  // One-entry buffers. Ready is the empty flag of the buffer, a register, so a
  // builder hands over a candidate every second cycle at most.
  assign cand_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < STATIONS; b++) begin
      if (cand_valid[b] && !hold_valid[b]) begin
        hold[b] <= cand[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < STATIONS; b++) begin
      hold_bx[b] = hold[b].bx;
    end
  end

  // rotating priority over full buffers
  always_comb begin
    builder = first_builder;
    builder_found = 1'b0;
    for (int offset = 0; offset < STATIONS; offset++) begin
      if (!builder_found && hold_valid[2'(first_builder + offset)]) begin
        builder = 2'(first_builder + offset);
        builder_found = 1'b1;
      end
    end
  end

  // lowest requesting engine with a credit
  always_comb begin
    engine = '0;
    engine_found = 1'b0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (eng_req[e] && credits[e] != 2'd0) begin
        engine = ENGINE_BITS'(e);
        engine_found = 1'b1;
      end
    end
  end

  assign handoff = builder_found && engine_found;

  always_comb begin
    eng_valid = '0;
    eng_valid[engine] = handoff;
  end

  assign eng_cand = hold[builder];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      first_builder <= 2'd0;
    end else begin
      for (int b = 0; b < STATIONS; b++) begin
        if (cand_valid[b] && !hold_valid[b]) begin
          hold_valid[b] <= 1'b1;
        end else if (handoff && builder == 2'(b)) begin
          hold_valid[b] <= 1'b0;
        end
      end
      if (handoff) begin
        first_builder <= builder + 2'd1;
      end
    end
  end

  // two credits per engine, one per result queue entry
  always_ff @(posedge clk) begin
    // checks from the first reset on
    assert (rst_n) else segfit_pkg::reset_applied <= 1'b1;
    for (int e = 0; e < NUM_ENGINES; e++) if (rst_n) begin
      assert (!segfit_pkg::reset_applied || !credit_return[e] || credits[e] != 2'd2 || eng_valid[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= {NUM_ENGINES{2'd2}};
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (eng_valid[e] && !credit_return[e]) begin
          credits[e] <= credits[e] - 2'd1;
        end else if (credit_return[e] && !eng_valid[e]) begin
          credits[e] <= credits[e] + 2'd1;
        end
      end
    end
  end

endmodule
