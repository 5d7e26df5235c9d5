`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.vh"

  localparam real PERIOD = 50.0;
  localparam integer MARGIN = 64;
  localparam integer FLUSH = MAX_LENGTH + MARGIN;
  localparam integer CYCLES = FLUSH + MAX_LENGTH + 4 * MARGIN;
  localparam integer LONGEST_DELAY = CYCLES - FLUSH - MARGIN;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAIN_COUNT-1:0] scan_in = {CHAIN_COUNT{1'b0}};
  reg scan_en = 1'b1;
  reg [CHAIN_COUNT-1:0] out_gated;
  wire [CHAIN_COUNT-1:0] scan_out;
  wire [3:0] st_ready;
  wire trk_valid;
  wire [63:0] trk_data;
  wire ring_dout;

  reg [CHAIN_COUNT-1:0] sent [0:CYCLES-1];
  reg [CHAIN_COUNT-1:0] seen [0:CYCLES-1];
  reg [31:0] state [0:CHAIN_COUNT-1];
  string result;
  string failed;
  reg match;
  integer cycle;
  integer chain;
  integer length;
  integer delay;
  integer measured;
  integer first_fail;
  integer failures;

  // Both clocks run in phase. Inputs change and outputs are sampled a
  // quarter period before the rising edge, clear of the falling edge that
  // clocks any leading falling-edge flops, so every chain delays by its length.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  segfit dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_din(1'b0),
    .ring_dout(ring_dout),
    .st0_valid(1'b0),
    .st0_data(32'b0),
    .st0_ready(st_ready[0]),
    .st1_valid(1'b0),
    .st1_data(32'b0),
    .st1_ready(st_ready[1]),
    .st2_valid(1'b0),
    .st2_data(32'b0),
    .st2_ready(st_ready[2]),
    .st3_valid(1'b0),
    .st3_data(32'b0),
    .st3_ready(st_ready[3]),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(1'b0),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // watchdog
  initial begin
    #((CYCLES + 24) * PERIOD);
    $display("SCAN SHIFT FAIL: watchdog, shifting stopped at cycle %0d of %0d", cycle, CYCLES);
    $finish;
  end

  // flush with zeros, then a pattern of its own for each chain
  initial begin
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #(PERIOD * 0.75);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
        if (cycle < FLUSH) begin
          scan_in[chain] = 1'b0;
        end else begin
          state[chain] = xorshift(state[chain]);
          scan_in[chain] = state[chain][31];
        end
      end
      sent[cycle] = scan_in;
    end

    // scan_out must fall with scan_en
    @(posedge clk);
    #(PERIOD * 0.75);
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    #(PERIOD * 0.75);
    out_gated = scan_out;

    failures = 0;
    failed = "";
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
      length = CHAIN_LENGTH[32 * chain +: 32];
      result = $sformatf("chain%0d %0s length %0d", chain, RING_CLOCKED[chain] ? "ring_clk" : "clk", length);

      // each output against the input one chain length earlier
      first_fail = -1;
      for (cycle = length; cycle < CYCLES && first_fail < 0; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== sent[cycle - length][chain]) begin
          first_fail = cycle;
        end
      end

      // measured delay, over pattern bits only
      measured = -1;
      for (delay = 0; delay <= LONGEST_DELAY && measured < 0; delay = delay + 1) begin
        match = 1'b1;
        for (cycle = FLUSH + delay; cycle < CYCLES && match; cycle = cycle + 1) begin
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = delay;
        end
      end
      if (measured < 0) begin
        result = {result, " measured none"};
      end else begin
        result = {result, $sformatf(" measured %0d", measured)};
      end

      if (first_fail < 0 && measured == length) begin
        $display("%0s pass", result);
      end else begin
        failures = failures + 1;
        failed = {failed, $sformatf(" chain%0d", chain)};
        if (first_fail >= 0) begin
          result = {result, $sformatf(" fail at cycle %0d: scan_out %b, expected %b", first_fail,
                                      seen[first_fail][chain], sent[first_fail - length][chain])};
        end else begin
          result = {result, " fail"};
        end
        $display("%0s", result);
      end
    end

    if (out_gated !== {CHAIN_COUNT{1'b0}}) begin
      failures = failures + 1;
      failed = {failed, " scan_out"};
      $display("scan_out %b with scan_en low", out_gated);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL:%0s", failed);
    end
    $finish;
  end

endmodule
