module ingest
  import segfit_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,

  input  logic        st_valid,
  input  logic [31:0] st_data,
  output logic        st_ready,

  output logic        tb_valid,
  output logic [11:0] tb_bx,
  output logic        tb_next_valid,
  output logic [11:0] tb_next_bx,
  input  logic        tb_in_range,
  input  logic        tb_hold,
  output logic        tb_idle,

  output logic        ped_rd_en,
  output logic [9:0]  ped_rd_addr,
  input  logic [7:0]  ped_rd_data,
  input  logic        ped_wr_en,
  input  logic [9:0]  ped_wr_addr,

  input  logic [9:0]  intime_window,

  output logic        hit_valid,
  output hit_t        hit,
  input  logic        hit_ready,

  output logic        late_push,
  output logic [31:0] late_data,
  input  logic        late_full,

  output logic        hit_drop,
  output logic        late_drop
);

  localparam int QUEUE_DEPTH = 4;

  logic                          head_valid;
  logic [31:0]                   head_word;
  logic                          spill_valid;
  logic [31:0]                   spill_word;
  logic                          take;
  logic                          collision;
  logic                          room;
  logic                          advance;
  logic                          leave;
  logic                          head_load;
  logic                          spill_valid_next;

  logic                          lookup_valid;
  logic                          lookup_sl;
  logic [1:0]                    lookup_layer;
  logic [5:0]                    lookup_cell;
  logic [11:0]                   lookup_bx;
  logic [9:0]                    lookup_tdc;

  logic                          correct_valid;
  logic                          correct_sl;
  logic [1:0]                    correct_layer;
  logic [5:0]                    correct_cell;
  logic [11:0]                   correct_bx;
  logic [9:0]                    correct_tdc;
  logic signed [10:0]            drift_time;
  logic                          too_early;
  logic                          too_late;
  logic                          in_time;

  hit_t [QUEUE_DEPTH-1:0]        queue;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [2:0]                    queue_count;
  logic                          queue_pop;
  logic [2:0]                    in_flight;

  // skid buffer
  assign take = st_valid && st_ready;
  assign collision = ped_wr_en && ped_wr_addr == head_word[31:22];
  assign advance = head_valid && !collision && room;
  assign leave = advance && !tb_hold;
  assign head_load = !head_valid || leave;
  assign spill_valid_next = head_load ? spill_valid && take : spill_valid || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spill_valid || take;
      end
      spill_valid <= spill_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= spill_valid ? spill_word : st_data;
    end
    if (take) begin
      spill_word <= st_data;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    st_ready <= port_en && !spill_valid_next;
  end

  // The head entry drives the time base and the read pins from its register.
  // A read that meets a ring write of the same entry returns undefined data,
  // so the hit stays in the head and reads again in the next cycle. A hit
  // that the time base holds stays in the head too and is presented again.
  assign tb_valid = advance;
  assign tb_bx = head_word[21:10];
  assign tb_next_valid = spill_valid;
  assign tb_next_bx = spill_word[21:10];
  assign tb_idle = !head_valid && !st_valid;
  assign ped_rd_en = head_valid;
  assign ped_rd_addr = head_word[31:22];

  // pedestal read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      correct_valid <= 1'b0;
    end else begin
      lookup_valid <= advance && tb_in_range && !head_word[30];
      correct_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_sl <= head_word[31];
    lookup_layer <= head_word[29:28];
    lookup_cell <= head_word[27:22];
    lookup_bx <= head_word[21:10];
    lookup_tdc <= head_word[9:0];
    correct_sl <= lookup_sl;
    correct_layer <= lookup_layer;
    correct_cell <= lookup_cell;
    correct_bx <= lookup_bx;
    correct_tdc <= lookup_tdc;
  end

  // pedestal correction
  assign drift_time = $signed({1'b0, correct_tdc}) - $signed({3'b000, ped_rd_data});
  assign too_early = drift_time < -11'sd16;
  assign too_late = drift_time > $signed({1'b0, intime_window});
  assign in_time = correct_valid && !too_early && !too_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_drop <= 1'b0;
      late_push <= 1'b0;
    end else begin
      hit_drop <= correct_valid && too_early;
      late_push <= correct_valid && !too_early && too_late;
    end
  end

  always_ff @(posedge clk) begin
    late_data <= {correct_sl, 1'b0, correct_layer, correct_cell, correct_bx, drift_time[9:0]};
  end

  assign late_drop = late_push && late_full;

  // in-time queue
  assign queue_pop = hit_valid && hit_ready;
  assign hit_valid = queue_count != 3'd0;
  assign hit = queue[queue_read];

  // Every hit past the head may still need a queue entry, so the head leaves
  // only while the queue can take all of them. The builder's take in this
  // cycle is left out, which keeps its ready off the head's path and costs
  // the fourth entry.
  assign in_flight = 3'(lookup_valid) + 3'(correct_valid) + queue_count;
  assign room = in_flight < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (in_time) begin
      queue[queue_write] <= '{correct_sl, correct_layer, correct_cell, correct_bx, drift_time};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (in_time) begin
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(in_time) - 3'(queue_pop);
    end
  end

endmodule
