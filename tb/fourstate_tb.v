`timescale 1ns/1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg ring_din = 1'b0;
  reg trk_ready = 1'b0;
  reg [3:0] st_valid = 4'b0;
  reg [31:0] st_data = 32'b0;
  wire [3:0] st_ready;
  wire trk_valid;
  wire [63:0] trk_data;
  wire ring_dout;
  wire [8:0] scan_out;
  integer cycle;
  integer unknown;

  always #6.2375 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  segfit dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .st0_valid(st_valid[0]),
    .st0_data(st_data),
    .st0_ready(st_ready[0]),
    .st1_valid(st_valid[1]),
    .st1_data(st_data),
    .st1_ready(st_ready[1]),
    .st2_valid(st_valid[2]),
    .st2_data(st_data),
    .st2_ready(st_ready[2]),
    .st3_valid(st_valid[3]),
    .st3_data(st_data),
    .st3_ready(st_ready[3]),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // control outputs after both resets
  initial begin
    unknown = 0;
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge ring_clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{st_ready, trk_valid, ring_dout, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) begin
          $display("unknown control output at cycle %0d: st_ready=%b trk_valid=%b ring_dout=%b scan_out=%b",
                   cycle, st_ready, trk_valid, ring_dout, scan_out);
        end
      end
    end
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
