module velocity_fit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [11:0]        closed_bx,
  input  logic [3:0]         start_stations,
  output logic               busy,

  output logic               reading,
  output logic [1:0]         read_station,
  input  logic               slot_valid,
  input  logic               slot_four_hit,
  input  logic               slot_sl,
  input  logic [1:0]         slot_ref_layer,
  input  logic signed [17:0] slot_pos,
  input  logic [11:0]        slot_slope_mag,
  input  logic               slot_slope_neg,
  input  logic signed [11:0] slot_toff,

  input  logic [15:0]        match_window,
  input  logic [1:0]         wheel,

  output logic               record_valid,
  output logic [63:0]        record
);

  typedef logic signed [15:0] coefficient_t;
  typedef coefficient_t [2:0][15:0][3:0] coefficient_table_t;

  // flight distance in counts of light travel
  function automatic int flight_distance(input int wheel_set, input int station);
    case (wheel_set)
      0: return (station == 0) ? 17 : (station == 1) ? 21 : (station == 2) ? 25 : 30;
      1: return (station == 0) ? 19 : (station == 1) ? 23 : (station == 2) ? 28 : 33;
      default: return (station == 0) ? 24 : (station == 1) ? 29 : (station == 2) ? 35 : 41;
    endcase
  endfunction

  // halves away from zero, denominator positive
  function automatic int divide_rounded(input int numerator, input int denominator);
    if (numerator >= 0) begin
      return (2 * numerator + denominator) / (2 * denominator);
    end
    return -((denominator - 2 * numerator) / (2 * denominator));
  endfunction

  // Least-squares coefficients of T = t0 + lambda u over the stations of each
  // mask. With k stations, L = sum lambda and Q = sum lambda^2, the slope
  // coefficient is (k lambda_s - L) / (k Q - L^2) and the intercept coefficient
  // is (Q - L lambda_s) / (k Q - L^2), both scaled and rounded here.
  function automatic coefficient_table_t regression_table(input int scale, input bit intercept);
    coefficient_table_t coefficients;
    int count;
    int sum;
    int square_sum;
    int denominator;
    int numerator;
    int distance;
    coefficients = '0;
    for (int wheel_set = 0; wheel_set < 3; wheel_set++) begin
      for (int mask = 0; mask < 16; mask++) begin
        count = 0;
        sum = 0;
        square_sum = 0;
        for (int station = 0; station < 4; station++) begin
          if (((mask >> station) & 1) == 1) begin
            distance = flight_distance(wheel_set, station);
            count = count + 1;
            sum = sum + distance;
            square_sum = square_sum + distance * distance;
          end
        end
        if (count >= 2) begin
          denominator = count * square_sum - sum * sum;
          for (int station = 0; station < 4; station++) begin
            if (((mask >> station) & 1) == 1) begin
              distance = flight_distance(wheel_set, station);
              if (intercept) begin
                numerator = scale * (square_sum - sum * distance);
              end else begin
                numerator = scale * (count * distance - sum);
              end
              coefficients[wheel_set][mask][station] = coefficient_t'(divide_rounded(numerator, denominator));
            end
          end
        end
      end
    end
    return coefficients;
  endfunction

  localparam coefficient_table_t SLOPE_COEFFICIENTS = regression_table(32768, 1'b0);
  localparam coefficient_table_t OFFSET_COEFFICIENTS = regression_table(4096, 1'b1);

  localparam logic [3:0] LAST_READ = 4'd3;
  localparam logic [3:0] MATCHED = 4'd5;

  logic [3:0]                step;

  logic                      reference_found;
  logic signed [17:0]        reference_pos;
  logic [11:0]               reference_slope_mag;
  logic                      reference_slope_neg;
  logic [7:0]                reference_height;
  logic signed [11:0]        reference_toff;

  logic [3:0]                kept;
  logic [3:0]                four_hit;
  logic [3:0][11:0]          toff;

  logic [7:0]                slot_height;
  logic                      match_valid;
  logic [1:0]                match_station;
  logic signed [17:0]        match_pos;
  logic signed [8:0]         match_height;
  logic signed [20:0]        match_distance;

  logic [3:0]                regress_mask;
  logic                      regressing;
  logic                      regressed;
  logic [2:0]                term;
  logic [1:0]                regress_station;
  logic [1:0]                wheel_set;
  logic signed [15:0]        coefficient;
  logic signed [11:0]        regress_toff;
  logic signed [29:0]        sum;
  logic signed [29:0]        sum_next;
  logic signed [28:0]        slope_sum;

  logic                      several;
  logic signed [20:0]        invbeta_full;
  logic [9:0]                invbeta;
  logic signed [17:0]        offset_shifted;
  logic signed [9:0]         t0;
  logic signed [12:0]        pos_shifted;
  logic [11:0]               position;
  logic signed [11:0]        slope;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (record_valid) begin
      busy <= 1'b0;
    end else if (busy && step != MATCHED) begin
      step <= step + 4'd1;
    end
  end

  assign reading = busy && step <= LAST_READ;
  assign read_station = step[1:0];

  // station reads, the first segment is the reference
  assign slot_height = {read_station, slot_sl, 3'b000, slot_ref_layer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_found <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      if (start) begin
        reference_found <= 1'b0;
      end else if (reading && slot_valid) begin
        reference_found <= 1'b1;
      end
      match_valid <= reading && slot_valid && reference_found;
    end
  end

  always_ff @(posedge clk) begin
    if (reading && slot_valid) begin
      toff[read_station] <= slot_toff;
      four_hit[read_station] <= slot_four_hit;
    end
    if (reading && slot_valid && !reference_found) begin
      reference_pos <= slot_pos;
      reference_slope_mag <= slot_slope_mag;
      reference_slope_neg <= slot_slope_neg;
      reference_height <= slot_height;
      reference_toff <= slot_toff;
    end
    match_station <= read_station;
    match_pos <= slot_pos;
    match_height <= reference_slope_neg ? -signed'({1'b0, slot_height - reference_height})
                                        : signed'({1'b0, slot_height - reference_height});
  end

  // kept when the distance from the extrapolated reference, shifted by the window, lies in [0, 2 window]
  assign match_distance = 21'(match_pos) - 21'(reference_pos) + signed'(21'(match_window))
                          - signed'({1'b0, reference_slope_mag}) * match_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 4'd0;
    end else if (start) begin
      kept <= 4'd0;
    end else if (reading && slot_valid && !reference_found) begin
      kept[read_station] <= 1'b1;
    end else if (match_valid) begin
      kept[match_station] <= match_distance >= 21'sd0 && match_distance <= signed'(21'({match_window, 1'b0}));
    end
  end

  // Regression, one product per cycle: slope terms of stations 0 to 3, then
  // offset terms. It starts on the stations with a segment while matching is
  // still running, and starts again on the kept stations if a match failed.
  assign regress_station = term[1:0];
  assign coefficient = term[2] ? OFFSET_COEFFICIENTS[wheel_set][regress_mask][regress_station]
                               : SLOPE_COEFFICIENTS[wheel_set][regress_mask][regress_station];
  assign regress_toff = regress_mask[regress_station] ? toff[regress_station] : 12'sd0;
  assign sum_next = sum + regress_toff * coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressing <= 1'b0;
      regressed <= 1'b0;
      term <= 3'd0;
    end else if (start) begin
      regressing <= 1'b0;
      regressed <= 1'b0;
      term <= 3'd0;
    end else if (step == MATCHED && kept != regress_mask) begin
      regressing <= 1'b1;
      regressed <= 1'b0;
      term <= 3'd0;
    end else if (reading && step == 4'd0) begin
      regressing <= 1'b1;
    end else if (regressing) begin
      term <= term + 3'd1;
      if (term == 3'd7) begin
        regressing <= 1'b0;
        regressed <= 1'b1;
      end
    end
  end

  // the 128 of invbeta enters as 128 << 8 ahead of the shift
  always_ff @(posedge clk) begin
    if (start) begin
      wheel_set <= (wheel == 2'd3) ? 2'd2 : wheel;
      regress_mask <= start_stations;
      sum <= 30'sd32768;
    end else if (step == MATCHED && kept != regress_mask) begin
      regress_mask <= kept;
      sum <= 30'sd32768;
    end else if (regressing) begin
      if (term == 3'd3) begin
        slope_sum <= 29'(sum_next);
        sum <= 30'sd0;
      end else begin
        sum <= sum_next;
      end
    end
  end

  // record
  assign several = kept != 4'b0001 && kept != 4'b0010 && kept != 4'b0100 && kept != 4'b1000;

  assign invbeta_full = 21'(slope_sum >>> 8);
  assign offset_shifted = 18'(sum >>> 12);
  assign pos_shifted = 13'(reference_pos >>> 5);

  always_comb begin
    if (!several) begin
      invbeta = 10'd0;
    end else if (invbeta_full < 21'sd0) begin
      invbeta = 10'd0;
    end else if (invbeta_full > 21'sd1023) begin
      invbeta = 10'd1023;
    end else begin
      invbeta = 10'(invbeta_full);
    end

    if (several) begin
      if (offset_shifted < -18'sd512) begin
        t0 = -10'sd512;
      end else if (offset_shifted > 18'sd511) begin
        t0 = 10'sd511;
      end else begin
        t0 = 10'(offset_shifted);
      end
    end else begin
      if (reference_toff < -12'sd512) begin
        t0 = -10'sd512;
      end else if (reference_toff > 12'sd511) begin
        t0 = 10'sd511;
      end else begin
        t0 = 10'(reference_toff);
      end
    end

    // pos stays below 131,072, so pos >> 5 never passes 4095
    if (pos_shifted < 13'sd0) begin
      position = 12'd0;
    end else begin
      position = 12'(pos_shifted);
    end

    if (!reference_slope_neg) begin
      slope = (reference_slope_mag > 12'd2047) ? 12'sd2047 : signed'(reference_slope_mag);
    end else begin
      slope = (reference_slope_mag > 12'd2048) ? -12'sd2048 : -signed'(reference_slope_mag);
    end
  end

  assign record_valid = busy && step == MATCHED && regressed;
  assign record = {closed_bx, kept, four_hit & kept, invbeta, t0, position, slope};

endmodule
