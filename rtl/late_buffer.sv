module late_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  input  logic        pop,
  output logic        empty,
  output logic        pop_valid,
  output logic [31:0] pop_data
);

  logic [9:0]  count;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        accept;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [8:0]  read_addr;
  logic        read_busy;

  assign full = count[9];
  assign empty = count == 10'd0;
  assign accept = push && !full;

  // pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 10'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      count <= count + 10'(accept) - 10'(pop);
      write_pointer <= write_pointer + 9'(accept);
      read_pointer <= read_pointer + 9'(pop);
    end
  end

  // An entry pushed in cycle n is written by the macro in cycle n + 2, and a
  // pop in cycle n + 1 reads it in cycle n + 3, so a pop may follow its push
  // directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      read_en <= 1'b0;
      read_busy <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      write_en <= accept;
      read_en <= pop;
      read_busy <= read_en;
      pop_valid <= read_busy;
    end
  end

  // macro pins
  always_ff @(posedge clk) begin
    write_addr <= write_pointer;
    write_data <= push_data;
    read_addr <= read_pointer;
  end

  oot_ram u_ram (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (pop_data)
  );

endmodule
