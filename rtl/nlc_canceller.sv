module nlc_canceller #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [95:0]       fetch_data,

  input  logic [32:0]       window_valid,
  input  logic [32:0][8:0]  window_index,
  input  logic [32:0][13:0] window_sample,
  input  logic [32:0]       window_drop,

  output logic              eq_valid,
  output logic [8:0]        eq_index,
  output logic [13:0]       eq_sample
);

  localparam int NEGATIVE = (TAPS + 1) / 2;
  localparam int COEF_BITS = 12 * TAPS;
  localparam int PRODUCT_WIDTH = 26;
  localparam int PRODUCT_ROWS = 13;
  localparam int SUM_WIDTH = 29;

  // low bits of the second row that the trees leave at zero; they are not registered
  localparam int PARTIAL_ZERO_BITS = 6;
  localparam int TREE_ZERO_BITS = 3;
  localparam int SUM_ROWS = TAPS + 2;

  typedef logic [PRODUCT_WIDTH-1:0] product_row_t;
  typedef logic [SUM_WIDTH-1:0] sum_row_t;

  // every tree row carries its sign bit inverted, which adds 2^25 to a product row and 2^24 to
  // the sample row; the constant takes these back and adds the +1 of each negated product and
  // the rounding half
  localparam sum_row_t SUM_CONSTANT = sum_row_t'(1024 + TAPS - (1 << 24) - TAPS * (1 << 25));

  function automatic int offset(int tap);
    if (tap < NEGATIVE) begin
      return tap - NEGATIVE;
    end
    return tap - NEGATIVE + 1;
  endfunction

  // carry-save reduction to two rows
  function automatic product_row_t [1:0] reduce_product(product_row_t [PRODUCT_ROWS-1:0] rows);
    product_row_t [PRODUCT_ROWS-1:0] current;
    product_row_t [PRODUCT_ROWS-1:0] next;
    int count;
    int groups;
    current = rows;
    count = PRODUCT_ROWS;
    for (int level = 0; level < PRODUCT_ROWS; level++) begin
      if (count > 2) begin
        groups = count / 3;
        next = '0;
        for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
          if (group < groups) begin
            next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            next[2*group+1] = ((current[3*group] & current[3*group+1])
                               | (current[3*group] & current[3*group+2])
                               | (current[3*group+1] & current[3*group+2])) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3) begin
            next[2*groups+rest] = current[3*groups+rest];
          end
        end
        count = 2 * groups + count % 3;
        current = next;
      end
    end
    return current[1:0];
  endfunction

  function automatic sum_row_t [1:0] reduce_sum(sum_row_t [SUM_ROWS-1:0] rows);
    sum_row_t [SUM_ROWS-1:0] current;
    sum_row_t [SUM_ROWS-1:0] next;
    int count;
    int groups;
    current = rows;
    count = SUM_ROWS;
    for (int level = 0; level < SUM_ROWS; level++) begin
      if (count > 2) begin
        groups = count / 3;
        next = '0;
        for (int group = 0; group < SUM_ROWS / 3; group++) begin
          if (group < groups) begin
            next[2*group] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            next[2*group+1] = ((current[3*group] & current[3*group+1])
                               | (current[3*group] & current[3*group+2])
                               | (current[3*group+1] & current[3*group+2])) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count % 3) begin
            next[2*groups+rest] = current[3*groups+rest];
          end
        end
        count = 2 * groups + count % 3;
        current = next;
      end
    end
    return current[1:0];
  endfunction

  // partial products of a signed 12-bit coefficient and a signed 14-bit sample
  function automatic product_row_t [PRODUCT_ROWS-1:0] product_rows(logic [11:0] coefficient, logic [13:0] sample);
    product_row_t [PRODUCT_ROWS-1:0] rows;
    logic [13:0] term;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (bit_index < 11) begin
        term = coefficient[bit_index] ? sample : 14'd0;
      end else begin
        term = coefficient[bit_index] ? ~sample : 14'd0;
      end
      rows[bit_index] = product_row_t'({~term[13], term[12:0]}) << bit_index;
    end
    // the inverted sign bits add 2^25 - 2^13, which 2^25 + 2^13 cancels modulo 2^26; the
    // sign row's +1 sits at bit 11 of the same row
    rows[12] = product_row_t'((1 << 25) + (1 << 13)) | (product_row_t'(coefficient[11]) << 11);
    return rows;
  endfunction

  logic                                  stage_enable;
  logic                                  stage_clk;
  logic [COEF_BITS-1:0]                  coefficient4;
  logic [COEF_BITS-1:0]                  coefficient5;
  logic [COEF_BITS-1:0]                  coefficient6;
  logic [COEF_BITS-1:0]                  coefficient7;
  product_row_t [TAPS-1:0][1:0]          partial7;
  product_row_t [TAPS-1:0]                                partial_sum8;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:PARTIAL_ZERO_BITS]     partial_carry8;
  product_row_t [TAPS-1:0]               product9;
  product_row_t [TAPS-1:0]               product8;
  logic [TAPS-1:0]                       neighbour9;
  logic [TAPS-1:0]                       neighbour8;
  sum_row_t                                               tree_sum10;
  logic [SUM_WIDTH-1:TREE_ZERO_BITS]                      tree_carry10;
  sum_row_t [SUM_ROWS-1:0]               tree_rows9;
  sum_row_t [1:0]                        tree9;
  sum_row_t                              total10;
  logic [17:0]                           rounded10;
  logic [13:0]                           saturated10;

  // the stages hold samples that are at window positions 2 to 8; with none of them valid
  // the stage registers carry nothing that is read later
  assign stage_enable = |window_valid[8:2];

  nlc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // coefficient alignment, cycles 4 to 7
  always_ff @(posedge stage_clk) begin
    coefficient4 <= fetch_data[COEF_BITS-1:0];
    coefficient5 <= coefficient4;
    coefficient6 <= coefficient5;
    coefficient7 <= coefficient6;
  end

  // cycle 7: partial products to carry-save
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      partial7[tap] = reduce_product(product_rows(coefficient7[12*tap +: 12], window_sample[6-offset(tap)]));
      assert (partial7[tap][1][PARTIAL_ZERO_BITS-1:0] == '0);
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      partial_sum8[tap] <= partial7[tap][0];
      partial_carry8[tap] <= partial7[tap][1][PRODUCT_WIDTH-1:PARTIAL_ZERO_BITS];
    end
  end

  // cycle 8: product adders and neighbour terms
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product8[tap] = partial_sum8[tap] + {partial_carry8[tap], PARTIAL_ZERO_BITS'(0)};
      neighbour8[tap] = window_valid[7-offset(tap)]
                        && ({1'b0, window_index[7-offset(tap)]} == 10'({1'b0, window_index[7]} + 10'(offset(tap))))
                        && window_drop[7-offset(tap)];
    end
  end

  always_ff @(posedge stage_clk) begin
    product9 <= product8;
    neighbour9 <= neighbour8;
  end

  // cycle 9: neighbour gating and one carry-save tree for 2^11 x(p) - S + 2^10
  always_comb begin
    product_row_t inverted;
    for (int tap = 0; tap < TAPS; tap++) begin
      // ~g is -g - 1, and the constant holds the 1
      inverted = neighbour9[tap] ? ~product9[tap] : '1;
      tree_rows9[tap] = sum_row_t'({~inverted[PRODUCT_WIDTH-1], inverted[PRODUCT_WIDTH-2:0]});
    end
    tree_rows9[TAPS] = sum_row_t'({~window_sample[8][13], window_sample[8][12:0]}) << 11;
    tree_rows9[TAPS+1] = SUM_CONSTANT;
    tree9 = reduce_sum(tree_rows9);
    assert (tree9[1][TREE_ZERO_BITS-1:0] == '0);
  end

  always_ff @(posedge stage_clk) begin
    tree_sum10 <= tree9[0];
    tree_carry10 <= tree9[1][SUM_WIDTH-1:TREE_ZERO_BITS];
  end

  // cycle 10: final adder, rounding and saturation
  assign total10 = tree_sum10 + {tree_carry10, TREE_ZERO_BITS'(0)};
  assign rounded10 = 18'(total10 >> 11);

  always_comb begin
    if (rounded10[17:13] == {5{rounded10[13]}}) begin
      saturated10 = rounded10[13:0];
    end else if (rounded10[17]) begin
      saturated10 = 14'h2000;
    end else begin
      saturated10 = 14'h1fff;
    end
  end

  // east output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_index <= 9'd0;
      eq_sample <= 14'd0;
    end else begin
      eq_valid <= window_valid[9];
      eq_index <= window_valid[9] ? window_index[9] : 9'd0;
      eq_sample <= (window_valid[9] && !window_drop[9]) ? saturated10 : 14'd0;
    end
  end

endmodule
