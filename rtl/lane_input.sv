// Lane input register

module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [2:0]  pix_class,
  input  logic [15:0] pix_data,
  output logic        valid,
  output logic        sof,
  output logic [7:0]  class_select,
  output logic [15:0] pixel
);

  logic data_clk;

  // The input register runs on the free clock, so that the first pixel after
  // an idle spell is taken while the lane's unit gate opens. The flags take a
  // new value every cycle, so none is left stale when the gate closes, and a
  // lane that is closed to pixels (disabled and empty) takes none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      sof <= 1'b0;
    end else begin
      valid <= pix_valid & open;
      sof <= pix_valid & pix_sof & open;
    end
  end

  // Capture the data on the raw valid.
  // The class is kept one-hot, so that each bit selects one reciprocal with a
  // small fanout in the multiply stage.
  clock_gate data_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_select <= 8'd1;
      pixel <= '0;
    end else begin
      class_select <= 8'd1 << pix_class;
      pixel <= pix_data;
    end
  end

endmodule
