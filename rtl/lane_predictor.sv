// Lane predictor and residual fold

module lane_predictor #(
  parameter int CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_l3,
  input  logic        valid_l4,
  input  logic [15:0] value,
  input  logic [15:0] north_read,
  input  logic        first,
  input  logic        last,
  input  logic        top,
  input  logic [2:0]  exponent,
  output logic [15:0] residual,
  output logic [CONTEXTS-1:0] select,
  output logic        last_out,
  output logic [2:0]  exponent_out
);

  logic        l4_clk;
  logic        l5_clk;
  logic [15:0] west_stored;
  logic [15:0] northwest_stored;
  logic [15:0] west;
  logic [15:0] north;
  logic [15:0] northwest;
  logic        west_below;
  logic        above_both;
  logic        below_both;
  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] prediction;
  logic [15:0] north_change;
  logic [15:0] west_change;
  logic [15:0] value_l4;
  logic [15:0] prediction_l4;
  logic [15:0] north_change_l4;
  logic [15:0] west_change_l4;
  logic [16:0] activity;
  logic        last_l4;
  logic [2:0]  exponent_l4;
  logic [15:0] difference;
  logic [CONTEXTS:0]   above;
  logic [CONTEXTS-1:0] select_next;

  // Zero the neighbours outside the frame
  assign north = top ? 16'd0 : north_read;
  assign west = first ? 16'd0 : west_stored;
  assign northwest = (top | first) ? 16'd0 : northwest_stored;

  // Predict with the median edge detector.
  // The northwest neighbour is compared with west and north directly rather
  // than with their maximum and minimum, so the compares run side by side.
  assign west_below = west < north;
  assign low = west_below ? west : north;
  assign high = west_below ? north : west;
  assign above_both = (northwest >= west) & (northwest >= north);
  assign below_both = (northwest <= west) & (northwest <= north);

  always_comb begin
    if (above_both) begin
      prediction = low;
    end else if (below_both) begin
      prediction = high;
    end else begin
      prediction = west + north - northwest;
    end
  end

  // Measure the gradients around the northwest neighbour
  assign north_change = north > northwest ? north - northwest : northwest - north;
  assign west_change = west > northwest ? west - northwest : northwest - west;

  // Register the prediction and keep this pixel's west and northwest
  clock_gate l4_gate (
    .clk         (clk),
    .enable      (valid_l3),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stored <= '0;
      northwest_stored <= '0;
      value_l4 <= '0;
      prediction_l4 <= '0;
      north_change_l4 <= '0;
      west_change_l4 <= '0;
      last_l4 <= 1'b0;
      exponent_l4 <= '0;
    end else begin
      west_stored <= value;
      northwest_stored <= north_read;
      value_l4 <= value;
      prediction_l4 <= prediction;
      north_change_l4 <= north_change;
      west_change_l4 <= west_change;
      last_l4 <= last;
      exponent_l4 <= exponent;
    end
  end

  // Fold the residual
  assign difference = value_l4 - prediction_l4;

  // Sum the activity
  assign activity = {1'b0, north_change_l4} + {1'b0, west_change_l4};

  // Compare the activity with the half-octave steps 1, 2, 3, 4, 6, 8, 12 ...
  always_comb begin
    above = '0;
    above[0] = 1'b1;
    above[1] = activity != 17'd0;
    for (int m = 1; m < 16; m++) begin
      if (2 * m < CONTEXTS) begin
        above[2*m] = activity >= (17'd1 << m);
      end
      if (2 * m + 1 < CONTEXTS) begin
        above[2*m+1] = activity >= (17'd3 << (m - 1));
      end
    end
  end

  // Select the context at the last step passed, which saturates at CONTEXTS - 1
  always_comb begin
    for (int j = 0; j < CONTEXTS; j++) begin
      select_next[j] = above[j] & ~above[j+1];
    end
  end

  clock_gate l5_gate (
    .clk         (clk),
    .enable      (valid_l4),
    .test_enable (scan_en),
    .gated_clk   (l5_clk)
  );

  always_ff @(posedge l5_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      select <= '0;
      last_out <= 1'b0;
      exponent_out <= '0;
    end else begin
      residual <= {difference[14:0], 1'b0} ^ {16{difference[15]}};
      select <= select_next;
      last_out <= last_l4;
      exponent_out <= exponent_l4;
    end
  end

endmodule
