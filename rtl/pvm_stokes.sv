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

  // window boundaries along the pipeline
  // Bit k of each line is aligned with the registers k stages after the
  // partial products, so bit 3 marks the terms entering the window sums.
  logic [5:0] first_line;
  logic [5:0] last_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_line <= '0;
      last_line <= '0;
    end else begin
      first_line <= {first_line[4:0], window_phase == 7'd0};
      last_line <= {last_line[4:0], window_phase == 7'd127};
    end
  end

  // nibble sums of product pairs
  // Every product is 16 times its high partial plus its low partial. The two
  // halves are summed apart over the products, each stage adding two numbers.
  // Groups 0 to 3 are XI XI + XQ XQ, YI YI + YQ YQ, XI YI + XQ YQ, XI YQ - XQ YI.
  logic signed [12:0] group_low [2][4];
  logic signed [12:0] group_high [2][4];

  for (genvar pair = 0; pair < 2; pair++) begin : g_group
    for (genvar group = 0; group < 4; group++) begin : g_nibble
      always_ff @(posedge clk) begin
        if (!partial_valid) begin
          group_low[pair][group] <= '0;
          group_high[pair][group] <= '0;
        end else if (group == 3) begin
          group_low[pair][group] <= 13'(partial_low[pair][2*group]) - 13'(partial_low[pair][2*group+1]);
          group_high[pair][group] <= 13'(partial_high[pair][2*group]) - 13'(partial_high[pair][2*group+1]);
        end else begin
          group_low[pair][group] <= 13'(partial_low[pair][2*group]) + 13'(partial_low[pair][2*group+1]);
          group_high[pair][group] <= 13'(partial_high[pair][2*group]) + 13'(partial_high[pair][2*group+1]);
        end
      end
    end
  end

  // S1 of each pair, S2 and S3 of both pairs
  logic signed [13:0] pair_s1_low [2];
  logic signed [13:0] pair_s1_high [2];
  logic signed [13:0] merged_low [2];
  logic signed [13:0] merged_high [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_s1
    always_ff @(posedge clk) begin
      pair_s1_low[pair] <= 14'(group_low[pair][0]) - 14'(group_low[pair][1]);
      pair_s1_high[pair] <= 14'(group_high[pair][0]) - 14'(group_high[pair][1]);
    end
  end

  always_ff @(posedge clk) begin
    merged_low[0] <= 14'(group_low[0][2]) + 14'(group_low[1][2]);
    merged_high[0] <= 14'(group_high[0][2]) + 14'(group_high[1][2]);
    merged_low[1] <= 14'(group_low[0][3]) + 14'(group_low[1][3]);
    merged_high[1] <= 14'(group_high[0][3]) + 14'(group_high[1][3]);
  end

  // both pairs of a cycle
  // S2 and S3 are carried at half their value and doubled where the sample
  // bits are taken from the window sum.
  logic signed [14:0] cycle_low [3];
  logic signed [14:0] cycle_high [3];

  always_ff @(posedge clk) begin
    cycle_low[0] <= 15'(pair_s1_low[0]) + 15'(pair_s1_low[1]);
    cycle_high[0] <= 15'(pair_s1_high[0]) + 15'(pair_s1_high[1]);
    cycle_low[1] <= 15'(merged_low[0]);
    cycle_high[1] <= 15'(merged_high[0]);
    cycle_low[2] <= 15'(merged_low[1]);
    cycle_high[2] <= 15'(merged_high[1]);
  end

  // window sums
  // A cycle term of 16 high plus low is summed in three segments of bits 0
  // to 8, 9 to 17 and 18 to 25. Each segment adds the carry of the one below
  // a cycle later, so the window totals of segment k are ready k cycles after
  // the window's last term. The lowest segment takes both parts of the term
  // as they are, so its carry can reach 2.
  logic        low_first;
  logic        middle_first;
  logic        high_first;
  logic        high_last;
  logic        started;
  logic [15:0] window_sample [3];

  assign low_first = first_line[3];
  assign middle_first = first_line[4];
  assign high_first = first_line[5];
  assign high_last = last_line[5];

  for (genvar component = 0; component < 3; component++) begin : g_sum
    logic signed [10:0] term_upper;
    logic [10:0]        low_next;
    logic [8:0]         low_sum;
    logic [1:0]         low_carry;
    logic [8:0]         middle_term;
    logic [10:0]        middle_next;
    logic [8:0]         middle_sum;
    logic [1:0]         middle_carry;
    logic [7:0]         high_early;
    logic [7:0]         high_term;
    logic [7:0]         high_next;
    logic [7:0]         high_sum;

    assign term_upper = 11'(cycle_high[component] >>> 5) + 11'(cycle_low[component] >>> 9);
    assign low_next = (low_first ? 11'd0 : {2'd0, low_sum}) + {2'd0, cycle_high[component][4:0], 4'd0} + {2'd0, cycle_low[component][8:0]};
    assign middle_next = (middle_first ? 11'd0 : {2'd0, middle_sum}) + {2'd0, middle_term} + {9'd0, low_carry};
    assign high_next = (high_first ? 8'd0 : high_sum) + high_term + {6'd0, middle_carry};

    if (component == 0) begin : g_single
      assign window_sample[component] = {high_next, middle_sum[8:1]};
    end else begin : g_double
      assign window_sample[component] = {high_next[6:0], middle_sum};
    end

    always_ff @(posedge clk) begin
      low_sum <= low_next[8:0];
      low_carry <= low_next[10:9];
      middle_term <= term_upper[8:0];
      middle_sum <= middle_next[8:0];
      middle_carry <= middle_next[10:9];
      high_early <= {{6{term_upper[10]}}, term_upper[10:9]};
      high_term <= high_early;
      high_sum <= high_next;
    end
  end

  // The sums are only meaningful once a window has been started after reset,
  // so the partial window that is in flight when reset ends is never published.
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (high_first) begin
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
