module reset_seen (
  input  logic clk,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic clear
);

  logic seen;
  logic seen_sync;

  // set while the other reset is low, even with no edge here
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      seen <= 1'b1;
    end else begin
      seen <= 1'b0;
    end
  end

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (seen),
    .q     (seen_sync)
  );

  assign clear = seen_sync & ~test_mode;

endmodule
