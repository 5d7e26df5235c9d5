module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  logic        test_mode,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        req,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [15:0] cmd_wdata,
  input  logic        ack,
  input  logic [15:0] rdata,
  input  logic        rst_n_clk_raw
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    EXECUTE,
    SEND
  } state_t;

  localparam logic [5:0] LAST_BIT = 6'd40;
  localparam logic [5:0] HOP_PASSED = 6'd63;

  // Cycles in EXECUTE. The request must rise by START_LIMIT, long enough to
  // see the end of a clk reset, and the acknowledge must come by WAIT_LIMIT,
  // over four times its usual three cycles. The frame then leaves by 62
  // cycles after its last bit, inside the 64 allowed.
  localparam logic [4:0] START_LIMIT = 5'd6;
  localparam logic [4:0] WAIT_LIMIT = 5'd19;

  state_t state;
  logic [5:0] bit_count;
  logic [4:0] wait_count;
  logic [40:0] frame;
  logic [40:0] received;
  logic ack_sync;
  logic clk_reset_seen;
  logic last_bit;
  logic forward;
  logic complete;
  logic abandon;
  logic raise;

  // bridge inputs
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  reset_seen u_clk_seen (
    .clk         (ring_clk),
    .other_rst_n (rst_n_clk_raw),
    .test_mode   (test_mode),
    .clear       (clk_reset_seen)
  );

  // frame fields
  assign received = {ring_din, frame[40:1]};
  assign cmd_write = frame[7];
  assign cmd_addr = frame[23:8];
  assign cmd_wdata = frame[39:24];

  // decisions
  assign last_bit = (state == RECEIVE) && (bit_count == LAST_BIT);
  assign forward = received[6:1] != 6'd0;
  assign complete = (state == EXECUTE) && req && ack_sync;

  // An acknowledge for a command that the clk side executed just before its
  // reset still arrives, because that side holds it through its reset. Once
  // the request is up, only the time limit abandons the command.
  assign abandon = (state == EXECUTE) && !complete && ((wait_count == WAIT_LIMIT) || (!req && (wait_count == START_LIMIT)));

  // a late acknowledge must fall before the next request
  assign raise = (state == EXECUTE) && !req && !ack_sync && !clk_reset_seen && !abandon;

  // node control
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bit_count <= '0;
      wait_count <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ring_din) begin
            state <= RECEIVE;
            bit_count <= 6'd1;
          end
        end
        RECEIVE: begin
          bit_count <= bit_count + 6'd1;
          if (last_bit) begin
            state <= forward ? SEND : EXECUTE;
            bit_count <= '0;
            wait_count <= '0;
          end
        end
        EXECUTE: begin
          wait_count <= wait_count + 5'd1;
          if (complete || abandon) begin
            state <= SEND;
            req <= 1'b0;
          end else if (raise) begin
            req <= 1'b1;
          end
        end
        SEND: begin
          bit_count <= bit_count + 6'd1;
          if (bit_count == LAST_BIT) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Frame and command hold. The command fields stay still while req is high,
  // and the read data is taken only on the synchronized acknowledge.
  always_ff @(posedge ring_clk) begin
    if (last_bit && forward) begin
      frame <= received;
      frame[6:1] <= received[6:1] - 6'd1;
    end else if (state == RECEIVE || (state == IDLE && ring_din)) begin
      frame <= received;
    end else if (complete) begin
      frame[6:1] <= HOP_PASSED;
      frame[40] <= 1'b1;
      if (!cmd_write) begin
        frame[39:24] <= rdata;
      end
    end else if (abandon) begin
      frame[6:1] <= HOP_PASSED;
      frame[40] <= 1'b0;
    end else if (state == SEND) begin
      frame <= {1'b0, frame[40:1]};
    end
  end

  // output port
  always_ff @(posedge ring_clk) begin
    ring_dout <= port_en && (state == SEND) && frame[0];
  end

endmodule
