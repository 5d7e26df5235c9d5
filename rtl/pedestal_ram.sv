module pedestal_ram (
  input  logic       clk,

  input  logic       p0_en,
  input  logic       p0_we,
  input  logic [9:0] p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,

  input  logic       p1_en,
  input  logic [9:0] p1_addr,
  output logic [7:0] p1_rdata
);

  logic [7:0] dout0;
  logic [7:0] dout1;

  // Every input comes straight from a register of the user, so the pins only
  // change after clock edges.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_en),
    .web0   (!p0_we),
    .wmask0 (1'b1),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // read capture
  always_ff @(posedge clk) begin
    p0_rdata <= dout0;
    p1_rdata <= dout1;
  end

endmodule
