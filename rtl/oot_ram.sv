module oot_ram (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout1;

  // port 0 only writes, port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (dout1)
  );

  // read capture
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
