// The filter row turns a partition window into one symbol (I and Q) in three
// stages. We register the products of Booth-coded samples and taps, reduce
// each output's sum to a sum word and a carry word in a Wallace tree, and
// finish with one add, the rounding shift and the saturation to 8 bits.
module wleq_filter_row
  import wleq_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    window_valid,
  input  logic [SEQ_BITS-1:0]     window_seq,
  input  logic [WINDOW_BITS-1:0]  window_data,
  input  logic [TAP_BUS_BITS-1:0] taps,
  output logic                    y_valid,
  output logic [SEQ_BITS-1:0]     y_seq,
  output logic [15:0]             y_data
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + TAP_BITS;
  localparam int TERMS = 4 * TAPS;
  localparam int SUM_BITS = 18;
  localparam int ROUND_SHIFT = 4;
  localparam int SHIFTED_BITS = SUM_BITS - ROUND_SHIFT;

  // Each product enters the tree as p + 2^13, which is p with its sign bit
  // inverted and no sign extension. The constant takes the TERMS biases off
  // again and adds the rounding half. The tree works modulo 2^18, which holds
  // every sum exactly.
  localparam int PRODUCT_BIAS = 1 << (PRODUCT_BITS - 1);
  localparam int ROUND_HALF = 1 << (ROUND_SHIFT - 1);
  localparam logic [SUM_BITS-1:0] TREE_CONSTANT = SUM_BITS'(ROUND_HALF - TERMS * PRODUCT_BIAS);

  // Wallace tree depth
  function automatic int terms_at(int level);
    int count;
    count = TERMS + 1;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (terms_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  function automatic int sample_lsb(int c, int t);
    return 24 * t + 12 * (c / 2) + 6 * (1 - c % 2);
  endfunction

  function automatic int tap_lsb(int r, int c, int t);
    return TAP_BITS * ((4 * r + c) * TAPS + t);
  endfunction

  function automatic logic [7:0] saturate_symbol(logic [SHIFTED_BITS-1:0] value);
    if (value[SHIFTED_BITS-1:7] == {(SHIFTED_BITS - 7){value[7]}}) begin
      return value[7:0];
    end
    return {value[SHIFTED_BITS-1], {7{~value[SHIFTED_BITS-1]}}};
  endfunction

  // Valid and sequence number beside the data
  logic                product_valid;
  logic                reduced_valid;
  logic [SEQ_BITS-1:0] product_seq;
  logic [SEQ_BITS-1:0] reduced_seq;

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      reduced_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
      reduced_valid <= product_valid;
      y_valid <= reduced_valid;
    end
  end

  always_ff @(posedge clock) begin
    product_seq <= window_seq;
    reduced_seq <= product_seq;
    y_seq <= reduced_seq;
  end

  // Products (window edge +1)
  // Both outputs share the Booth digits of a sample. A negative digit selects
  // the inverted tap, and its +1 goes into the correction word.
  localparam int DIGITS = SAMPLE_BITS / 2;

  logic [1:0][TERMS-1:0][PRODUCT_BITS-1:0] product_next;
  logic [1:0][TERMS-1:0][PRODUCT_BITS-1:0] product;

  for (genvar c = 0; c < 4; c++) begin : input_component
    for (genvar t = 0; t < TAPS; t++) begin : tap
      logic [SAMPLE_BITS:0] padded;
      logic [DIGITS-1:0]    digit_negative;
      logic [DIGITS-1:0]    digit_double;
      logic [DIGITS-1:0]    digit_single;

      assign padded = {window_data[sample_lsb(c, t) +: SAMPLE_BITS], 1'b0};

      for (genvar k = 0; k < DIGITS; k++) begin : digit
        logic [2:0] triplet;

        assign triplet = padded[2 * k +: 3];
        assign digit_negative[k] = triplet[2];
        assign digit_double[k] = (triplet == 3'b011) || (triplet == 3'b100);
        assign digit_single[k] = triplet[1] ^ triplet[0];
      end

      for (genvar r = 0; r < 2; r++) begin : output_row
        logic [TAP_BITS-1:0]                 coefficient;
        logic [DIGITS-1:0][PRODUCT_BITS-1:0] term;
        logic [PRODUCT_BITS-1:0]             correction;

        assign coefficient = taps[tap_lsb(r, c, t) +: TAP_BITS];

        for (genvar k = 0; k < DIGITS; k++) begin : partial
          logic [TAP_BITS:0] magnitude;
          logic [TAP_BITS:0] selected;

          assign magnitude = ({(TAP_BITS + 1){digit_single[k]}} & {coefficient[TAP_BITS-1], coefficient}) | ({(TAP_BITS + 1){digit_double[k]}} & {coefficient, 1'b0});
          assign selected = magnitude ^ {(TAP_BITS + 1){digit_negative[k]}};
          assign term[k] = PRODUCT_BITS'($signed(selected)) << (2 * k);
        end

        assign correction = PRODUCT_BITS'({digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]});
        assign product_next[r][c * TAPS + t] = term[0] + term[1] + term[2] + correction;
      end
    end
  end

  always_ff @(posedge clock) begin
    product <= product_next;
  end

  // Carry-save reduction (window edge +2)
  logic [1:0][SUM_BITS-1:0] sum_word;
  logic [1:0][SUM_BITS-1:0] carry_word;

  for (genvar r = 0; r < 2; r++) begin : row
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [terms_at(l)-1:0][SUM_BITS-1:0] term;

      if (l == 0) begin : inputs
        for (genvar j = 0; j < TERMS; j++) begin : product_term
          assign term[j] = SUM_BITS'({~product[r][j][PRODUCT_BITS-1], product[r][j][PRODUCT_BITS-2:0]});
        end

        assign term[TERMS] = TREE_CONSTANT;
      end else begin : adders
        localparam int INPUTS = terms_at(l - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : full_adder
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;
          logic [SUM_BITS-2:0] majority;

          assign a = level[l - 1].term[3 * g];
          assign b = level[l - 1].term[3 * g + 1];
          assign c = level[l - 1].term[3 * g + 2];
          assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
          assign term[2 * g] = a ^ b ^ c;
          assign term[2 * g + 1] = {majority, 1'b0};
        end

        for (genvar k = 0; k < INPUTS % 3; k++) begin : pass
          assign term[2 * GROUPS + k] = level[l - 1].term[3 * GROUPS + k];
        end
      end
    end

    always_ff @(posedge clock) begin
      sum_word[r] <= level[LEVELS].term[0];
      carry_word[r] <= level[LEVELS].term[1];
    end
  end

  // Symbol y (window edge +3)
  logic [1:0][SUM_BITS-1:0] rounded_sum;

  assign rounded_sum[0] = sum_word[0] + carry_word[0];
  assign rounded_sum[1] = sum_word[1] + carry_word[1];

  always_ff @(posedge clock) begin
    y_data[15:8] <= saturate_symbol(rounded_sum[0][SUM_BITS-1:ROUND_SHIFT]);
    y_data[7:0] <= saturate_symbol(rounded_sum[1][SUM_BITS-1:ROUND_SHIFT]);
  end

endmodule
