module pvm_stokes (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cr_valid,
  input  logic [63:0] cr_data,
  input  logic [6:0]  window_phase,
  output logic        sample_valid,
  output logic [15:0] sample_s1,
  output logic [15:0] sample_s2,
  output logic [15:0] sample_s3
);

  // pin registers
  logic        pair_valid;
  logic [63:0] pair_data;

  always_ff @(posedge clk) begin
    pair_valid <= cr_valid;
    pair_data <= cr_data;
  end

  // products
  logic signed [7:0]  xi [2];
  logic signed [7:0]  xq [2];
  logic signed [7:0]  yi [2];
  logic signed [7:0]  yq [2];
  logic signed [15:0] xi_xi [2];
  logic signed [15:0] xq_xq [2];
  logic signed [15:0] yi_yi [2];
  logic signed [15:0] yq_yq [2];
  logic signed [15:0] xi_yi [2];
  logic signed [15:0] xq_yq [2];
  logic signed [15:0] xi_yq [2];
  logic signed [15:0] xq_yi [2];
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign xi[pair] = pair_data[32*pair +: 8];
    assign xq[pair] = pair_data[32*pair+8 +: 8];
    assign yi[pair] = pair_data[32*pair+16 +: 8];
    assign yq[pair] = pair_data[32*pair+24 +: 8];

    always_ff @(posedge clk) begin
      xi_xi[pair] <= xi[pair] * xi[pair];
      xq_xq[pair] <= xq[pair] * xq[pair];
      yi_yi[pair] <= yi[pair] * yi[pair];
      yq_yq[pair] <= yq[pair] * yq[pair];
      xi_yi[pair] <= xi[pair] * yi[pair];
      xq_yq[pair] <= xq[pair] * yq[pair];
      xi_yq[pair] <= xi[pair] * yq[pair];
      xq_yi[pair] <= xq[pair] * yi[pair];
    end
  end

  always_ff @(posedge clk) begin
    product_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_first <= window_phase == 7'd0;
      product_last <= window_phase == 7'd127;
    end
  end

  // both pairs of a cycle
  logic signed [18:0] pair_s1;
  logic signed [18:0] pair_s2;
  logic signed [18:0] pair_s3;
  logic signed [18:0] cycle_s1;
  logic signed [18:0] cycle_s2;
  logic signed [18:0] cycle_s3;
  logic               cycle_first;
  logic               cycle_last;

  assign pair_s1 = 19'(xi_xi[0]) + 19'(xq_xq[0]) - 19'(yi_yi[0]) - 19'(yq_yq[0])
                 + 19'(xi_xi[1]) + 19'(xq_xq[1]) - 19'(yi_yi[1]) - 19'(yq_yq[1]);
  assign pair_s2 = 19'(xi_yi[0]) + 19'(xq_yq[0]) + 19'(xi_yi[1]) + 19'(xq_yq[1]);
  assign pair_s3 = 19'(xi_yq[0]) - 19'(xq_yi[0]) + 19'(xi_yq[1]) - 19'(xq_yi[1]);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      cycle_s1 <= pair_s1;
      cycle_s2 <= pair_s2 <<< 1;
      cycle_s3 <= pair_s3 <<< 1;
    end else begin
      cycle_s1 <= '0;
      cycle_s2 <= '0;
      cycle_s3 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_first <= 1'b0;
      cycle_last <= 1'b0;
    end else begin
      cycle_first <= product_first;
      cycle_last <= product_last;
    end
  end

  // window sums
  logic signed [25:0] sum_s1;
  logic signed [25:0] sum_s2;
  logic signed [25:0] sum_s3;
  logic signed [25:0] next_s1;
  logic signed [25:0] next_s2;
  logic signed [25:0] next_s3;
  logic               started;

  assign next_s1 = (cycle_first ? 26'sd0 : sum_s1) + 26'(cycle_s1);
  assign next_s2 = (cycle_first ? 26'sd0 : sum_s2) + 26'(cycle_s2);
  assign next_s3 = (cycle_first ? 26'sd0 : sum_s3) + 26'(cycle_s3);

  always_ff @(posedge clk) begin
    sum_s1 <= next_s1;
    sum_s2 <= next_s2;
    sum_s3 <= next_s3;
  end

  // The sums are only meaningful once a window has been started after reset,
  // so the partial window that is in flight when reset ends is never published.
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (cycle_first) begin
      started <= 1'b1;
    end
  end

  // samples
  logic publish;
  logic sample_clock;

  assign publish = cycle_last && started;

  pvm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (publish || reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (reset) begin
      sample_s1 <= '0;
      sample_s2 <= '0;
      sample_s3 <= '0;
    end else begin
      sample_s1 <= next_s1[25:10];
      sample_s2 <= next_s2[25:10];
      sample_s3 <= next_s3[25:10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= publish;
    end
  end

endmodule
