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

  // half products
  // Each 8x8 product is formed from an 8x4 product of each multiplier nibble,
  // added one stage later, so that no stage holds a whole multiplier.
  // Products 0 to 7 are XI XI, XQ XQ, YI YI, YQ YQ, XI YI, XQ YQ, XI YQ, XQ YI.
  logic signed [7:0]  multiplicand [2][8];
  logic signed [7:0]  multiplier [2][8];
  logic signed [11:0] partial_low [2][8];
  logic signed [11:0] partial_high [2][8];
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic signed [7:0] xi;
    logic signed [7:0] xq;
    logic signed [7:0] yi;
    logic signed [7:0] yq;

    assign xi = pair_data[32*pair +: 8];
    assign xq = pair_data[32*pair+8 +: 8];
    assign yi = pair_data[32*pair+16 +: 8];
    assign yq = pair_data[32*pair+24 +: 8];

    assign multiplicand[pair][0] = xi;
    assign multiplicand[pair][1] = xq;
    assign multiplicand[pair][2] = yi;
    assign multiplicand[pair][3] = yq;
    assign multiplicand[pair][4] = xi;
    assign multiplicand[pair][5] = xq;
    assign multiplicand[pair][6] = xi;
    assign multiplicand[pair][7] = xq;

    assign multiplier[pair][0] = xi;
    assign multiplier[pair][1] = xq;
    assign multiplier[pair][2] = yi;
    assign multiplier[pair][3] = yq;
    assign multiplier[pair][4] = yi;
    assign multiplier[pair][5] = yq;
    assign multiplier[pair][6] = yq;
    assign multiplier[pair][7] = yi;

    for (genvar product = 0; product < 8; product++) begin : g_product
      logic signed [4:0] nibble_low;
      logic signed [3:0] nibble_high;

      assign nibble_low = {1'b0, multiplier[pair][product][3:0]};
      assign nibble_high = multiplier[pair][product][7:4];

      always_ff @(posedge clk) begin
        partial_low[pair][product] <= multiplicand[pair][product] * nibble_low;
        partial_high[pair][product] <= multiplicand[pair][product] * nibble_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_first <= window_phase == 7'd0;
      partial_last <= window_phase == 7'd127;
    end
  end

  // components of each pair
  logic signed [16:0] full_product [2][8];
  logic signed [17:0] pair_s1 [2];
  logic signed [17:0] pair_s2 [2];
  logic signed [17:0] pair_s3 [2];
  logic               pair_sum_valid;
  logic               product_first;
  logic               product_last;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_sum
    for (genvar product = 0; product < 8; product++) begin : g_full
      assign full_product[pair][product] = (17'(partial_high[pair][product]) <<< 4) + 17'(partial_low[pair][product]);
    end

    always_ff @(posedge clk) begin
      pair_s1[pair] <= 18'(full_product[pair][0]) + 18'(full_product[pair][1]) - 18'(full_product[pair][2]) - 18'(full_product[pair][3]);
      pair_s2[pair] <= 18'(full_product[pair][4]) + 18'(full_product[pair][5]);
      pair_s3[pair] <= 18'(full_product[pair][6]) - 18'(full_product[pair][7]);
    end
  end

  always_ff @(posedge clk) begin
    pair_sum_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // both pairs of a cycle
  logic signed [18:0] cycle_s1;
  logic signed [18:0] cycle_s2;
  logic signed [18:0] cycle_s3;
  logic               cycle_first;
  logic               cycle_last;

  always_ff @(posedge clk) begin
    if (pair_sum_valid) begin
      cycle_s1 <= 19'(pair_s1[0]) + 19'(pair_s1[1]);
      cycle_s2 <= (19'(pair_s2[0]) + 19'(pair_s2[1])) <<< 1;
      cycle_s3 <= (19'(pair_s3[0]) + 19'(pair_s3[1])) <<< 1;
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
  // The upper 13 bits of each sum add the carry of the lower 13 bits one
  // cycle later, to keep the accumulate carry chain short.
  logic signed [18:0] cycle_term [3];
  logic               high_first;
  logic               high_last;
  logic               started;
  logic [15:0]        window_sample [3];

  assign cycle_term[0] = cycle_s1;
  assign cycle_term[1] = cycle_s2;
  assign cycle_term[2] = cycle_s3;

  always_ff @(posedge clk) begin
    if (reset) begin
      high_first <= 1'b0;
      high_last <= 1'b0;
    end else begin
      high_first <= cycle_first;
      high_last <= cycle_last;
    end
  end

  for (genvar component = 0; component < 3; component++) begin : g_sum
    logic [13:0] low_next;
    logic [12:0] low_sum;
    logic [2:0]  low_bits;
    logic        low_carry;
    logic [12:0] high_term;
    logic [12:0] high_next;
    logic [12:0] high_sum;

    assign low_next = (cycle_first ? 14'd0 : {1'b0, low_sum}) + {1'b0, cycle_term[component][12:0]};
    assign high_next = (high_first ? 13'd0 : high_sum) + high_term + {12'd0, low_carry};
    assign window_sample[component] = {high_next, low_bits};

    always_ff @(posedge clk) begin
      low_sum <= low_next[12:0];
      low_bits <= low_next[12:10];
      low_carry <= low_next[13];
      high_term <= 13'(cycle_term[component] >>> 13);
      high_sum <= high_next;
    end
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

  assign publish = high_last && started;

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
      sample_s1 <= window_sample[0];
      sample_s2 <= window_sample[1];
      sample_s3 <= window_sample[2];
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
