module reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic port_en,
  output logic rst_n
);

  logic meta;
  logic sync;
  logic core;

  // No asynchronous pin: assertion waits for edges as well as release, so
  // ports and macro pins only ever change after a clock edge.
  always_ff @(posedge clk) begin
    meta <= rst_raw_n;
    sync <= meta;
    core <= sync;
  end

  // scan takes the raw reset
  assign port_en = test_mode ? rst_raw_n : (sync & core);
  assign rst_n = test_mode ? rst_raw_n : core;

endmodule
