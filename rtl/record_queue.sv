module record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port_en,

  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,

  output logic        trk_valid,
  output logic [63:0] trk_data,
  input  logic        trk_ready,
  output logic        record_sent
);

  logic [3:0][63:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             load;
  logic             output_clk;
  logic [63:0]      head;

  assign full = count == 3'd4;

  // trk_ready reaches the output clock gate and the read pointer without a register
  assign load = port_en && (!trk_valid || trk_ready) && count != 3'd0;

  // one clock gate per entry and one for the output register
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [63:0] record;

    assign entry_write = write && write_pointer == 2'(i);

    clock_gate entry_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= write_data;
    end

    assign entries[i] = record;
  end

  clock_gate output_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_mode),
    .gclk    (output_clk)
  );

  // read mux, one kit 4:1 mux per bit
  for (genvar b = 0; b < 64; b++) begin : g_bit
    sky130_fd_sc_hd__mux4_2 pick (
      .A0 (entries[0][b]),
      .A1 (entries[1][b]),
      .A2 (entries[2][b]),
      .A3 (entries[3][b]),
      .S0 (read_pointer[0]),
      .S1 (read_pointer[1]),
      .X  (head[b])
    );
  end

  always_ff @(posedge output_clk) begin
    trk_data <= head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      record_sent <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(write) - 3'(load);
      record_sent <= trk_valid && trk_ready;
    end
  end

  // output port
  always_ff @(posedge clk) begin
    trk_valid <= port_en && (load || (trk_valid && !trk_ready));
  end

endmodule
