module cfg_regs
  import segfit_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            req,
  input  logic            cmd_write,
  input  logic [15:0]     cmd_addr,
  input  logic [15:0]     cmd_wdata,
  output logic            ack,
  output logic [15:0]     rdata,
  input  logic            rst_n_ring_raw,
  output cfg_t            cfg,
  output logic [3:0]      ped_en,
  output logic            ped_we,
  output logic [9:0]      ped_addr,
  output logic [7:0]      ped_wdata,
  input  logic [3:0][7:0] ped_rdata,
  input  logic [3:0]      late_drop,
  input  logic [3:0]      hit_drop_ingest,
  input  logic [3:0]      hit_drop_builder,
  input  logic [3:0]      range_drop,
  input  logic            early_close,
  input  logic            late_segment,
  input  logic            record_sent,
  input  logic [11:0]     bx_now
);

  localparam logic [15:0] BLOCK_ID = 16'h5EF1;
  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [7:0] ENGINES = 8'(NUM_ENGINES);

  // pedestal read: port register, macro, capture register
  localparam int READ_LATENCY = 3;

  logic req_sync;
  logic ring_reset_seen;
  logic req_was_low;
  logic execute;
  logic pedestal;
  logic [1:0] station;
  logic register_space;
  logic [4:0] index;
  logic register_write;
  logic register_read;
  logic pedestal_read;
  logic [READ_LATENCY-1:0] read_wait;
  logic read_done;
  logic finish;
  logic [1:0] read_station;
  logic [15:0] register_value;
  logic [2:0] range_count;
  logic [3:0][15:0] late_drops;
  logic [3:0][15:0] hit_drops;
  logic [15:0] range_drops;
  logic [15:0] early_closes;
  logic [15:0] late_segments;
  logic [3:0] late_drop_event;
  logic [3:0][1:0] hit_drop_event;
  logic [3:0] range_drop_event;
  logic early_close_event;
  logic late_segment_event;
  logic record_event;
  logic [15:0] records;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // The request synchronizer has no reset. A request still up across a clk
  // reset must read as up, or it would look newly raised and run twice.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  reset_seen u_ring_seen (
    .clk         (clk),
    .other_rst_n (rst_n_ring_raw),
    .test_mode   (test_mode),
    .clear       (ring_reset_seen)
  );

  // rising request, seen low since both resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_was_low <= 1'b0;
    end else if (ring_reset_seen) begin
      req_was_low <= 1'b0;
    end else begin
      req_was_low <= !req_sync;
    end
  end

  assign execute = req_sync && req_was_low && !ring_reset_seen;

  // address decode
  assign pedestal = cmd_addr[15:12] == 4'h1;
  assign station = cmd_addr[11:10];
  assign register_space = cmd_addr[15:5] == 11'd0;
  assign index = cmd_addr[4:0];
  assign register_write = execute && cmd_write && register_space;
  assign register_read = execute && !cmd_write && !pedestal;
  assign pedestal_read = execute && !cmd_write && pedestal;

  // pedestal read wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[READ_LATENCY-2:0], pedestal_read};
    end
  end

  assign read_done = read_wait[READ_LATENCY-1];
  assign finish = (execute && !pedestal_read) || read_done;

  // No reset: an acknowledge raised before a clk reset takes effect stays up
  // until the ring side drops its request, so that command completes with done.
  always_ff @(posedge clk) begin
    ack <= req_sync && (ack || finish);
  end

  // read data, held while ack is high
  always_ff @(posedge clk) begin
    if (register_read) begin
      rdata <= register_value;
    end else if (read_done) begin
      rdata <= {8'd0, ped_rdata[read_station]};
    end
  end

  // pedestal port 0
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      ped_en[s] <= execute && pedestal && (station == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (execute && pedestal) begin
      ped_we <= cmd_write;
      ped_addr <= cmd_addr[9:0];
      ped_wdata <= cmd_wdata[7:0];
      read_station <= station;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.intime_window <= 10'd512;
      cfg.intime_delay <= 7'd18;
      cfg.late_delay <= 7'd36;
      cfg.close_delay <= 7'd44;
      cfg.match_window <= 16'd1024;
      cfg.wheel <= 2'd0;
    end else if (register_write) begin
      case (index)
        5'h02: cfg.intime_window <= cmd_wdata[9:0];
        5'h03: cfg.intime_delay <= cmd_wdata[6:0];
        5'h04: cfg.late_delay <= cmd_wdata[6:0];
        5'h05: cfg.close_delay <= cmd_wdata[6:0];
        5'h06: cfg.match_window <= cmd_wdata;
        5'h07: cfg.wheel <= cmd_wdata[1:0];
        default: ;
      endcase
    end
  end

  // The event pulses come from units across the die, so they are registered
  // before the counters; a count therefore lags its event by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drop_event <= '0;
      hit_drop_event <= '0;
      range_drop_event <= '0;
      early_close_event <= 1'b0;
      late_segment_event <= 1'b0;
      record_event <= 1'b0;
    end else begin
      late_drop_event <= late_drop;
      for (int s = 0; s < 4; s++) begin
        hit_drop_event[s] <= 2'(hit_drop_ingest[s]) + 2'(hit_drop_builder[s]);
      end
      range_drop_event <= range_drop;
      early_close_event <= early_close;
      late_segment_event <= late_segment;
      record_event <= record_sent;
    end
  end

  // counters
  assign range_count = 3'(range_drop_event[0]) + 3'(range_drop_event[1]) + 3'(range_drop_event[2]) + 3'(range_drop_event[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_drops <= '0;
      hit_drops <= '0;
      range_drops <= '0;
      early_closes <= '0;
      late_segments <= '0;
      records <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        late_drops[s] <= saturating_add(late_drops[s], 3'(late_drop_event[s]));
        hit_drops[s] <= saturating_add(hit_drops[s], 3'(hit_drop_event[s]));
      end
      range_drops <= saturating_add(range_drops, range_count);
      early_closes <= saturating_add(early_closes, 3'(early_close_event));
      late_segments <= saturating_add(late_segments, 3'(late_segment_event));
      records <= records + 16'(record_event);
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    if (register_space) begin
      case (index)
        5'h00: register_value = BLOCK_ID;
        5'h01: register_value = {REVISION, ENGINES};
        5'h02: register_value = 16'(cfg.intime_window);
        5'h03: register_value = 16'(cfg.intime_delay);
        5'h04: register_value = 16'(cfg.late_delay);
        5'h05: register_value = 16'(cfg.close_delay);
        5'h06: register_value = cfg.match_window;
        5'h07: register_value = 16'(cfg.wheel);
        5'h10, 5'h11, 5'h12, 5'h13: register_value = late_drops[index[1:0]];
        5'h14, 5'h15, 5'h16, 5'h17: register_value = hit_drops[index[1:0]];
        5'h18: register_value = range_drops;
        5'h19: register_value = early_closes;
        5'h1A: register_value = late_segments;
        5'h1B: register_value = records;
        5'h1C: register_value = 16'(bx_now);
        default: register_value = '0;
      endcase
    end
  end

endmodule
