module nlc_adapter #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stream_enable,
  input  logic              adapt_enable,
  input  logic [4:0]        step_shift,

  input  logic              err_valid,
  input  logic [8:0]        err_index,
  input  logic [13:0]       err_value,

  input  logic [32:0]       window_valid,
  input  logic [32:0][8:0]  window_index,
  input  logic [32:0][13:0] window_sample,
  input  logic [32:0]       window_drop,

  output logic              reread_request,
  output logic [8:0]        reread_index,
  input  logic              reread_issued,
  input  logic [95:0]       reread_data,

  output logic              write_valid,
  output logic [8:0]        write_index,
  output logic [95:0]       write_data,

  output logic              adapter_busy,
  output logic              event_align,
  output logic              event_skip
);

  localparam int NEGATIVE = (TAPS + 1) / 2;
  localparam int COEF_BITS = 12 * TAPS;
  localparam int PRODUCT_WIDTH = 28;
  localparam int PRODUCT_ROWS = 15;

  // low bits of the second row that the tree leaves at zero; they are not registered
  localparam int PARTIAL_ZERO_BITS = 7;

  typedef logic [PRODUCT_WIDTH-1:0] product_row_t;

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

  // partial products of the signed 14-bit error and a signed 14-bit sample
  function automatic product_row_t [PRODUCT_ROWS-1:0] product_rows(logic [13:0] error, logic [13:0] sample);
    product_row_t [PRODUCT_ROWS-1:0] rows;
    logic [13:0] term;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (bit_index < 13) begin
        term = error[bit_index] ? sample : 14'd0;
      end else begin
        term = error[bit_index] ? ~sample : 14'd0;
      end
      rows[bit_index] = product_row_t'({~term[13], term[12:0]}) << bit_index;
    end
    // the inverted sign bits add 2^27 - 2^13, which 2^27 + 2^13 cancels modulo 2^28; the
    // sign row's +1 at bit 13 joins that constant
    rows[14] = product_row_t'(1 << 27) | (error[13] ? product_row_t'(1 << 14) : product_row_t'(1 << 13));
    return rows;
  endfunction

  logic                             active27;
  logic                             issued27;
  logic                             active28;
  logic                             issued28;
  logic                             err_valid28;
  logic [8:0]                       err_index28;
  logic [13:0]                      err_value28;
  logic                             match28;
  logic                             update28;
  logic [TAPS-1:0]                  neighbour28;
  logic                             update29;
  logic                             update30;
  logic                             update31;

  logic                             stage_enable;
  logic                             stage_clk;
  logic [4:0]                       step27;
  logic [4:0]                       step28;
  logic [4:0]                       step29;
  logic [4:0]                       step30;
  logic [13:0]                      error29;
  logic [TAPS-1:0]                  neighbour29;
  logic [8:0]                       index29;
  logic [8:0]                       index30;
  logic [8:0]                       index31;
  logic [COEF_BITS-1:0]             coefficient29;
  logic [COEF_BITS-1:0]             coefficient30;
  logic [COEF_BITS-1:0]             coefficient31;
  product_row_t [TAPS-1:0][1:0]     partial29;
  product_row_t [TAPS-1:0]          partial_sum30;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:PARTIAL_ZERO_BITS] partial_carry30;
  product_row_t [TAPS-1:0]          product30;
  product_row_t [TAPS-1:0]          product31;
  logic [4:0]                       step31;
  logic [TAPS-1:0][28:0]            shifted31;
  logic [TAPS-1:0][13:0]            clamped31;
  logic [TAPS-1:0][14:0]            sum31;
  logic [TAPS-1:0][11:0]            updated31;

  // cycle 26: re-read of the coefficients of the sample at position 25
  assign reread_request = window_valid[25] && !window_drop[25] && adapt_enable;
  assign reread_index = window_index[25];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active27 <= 1'b0;
      issued27 <= 1'b0;
      active28 <= 1'b0;
      issued28 <= 1'b0;
    end else begin
      active27 <= adapt_enable;
      issued27 <= reread_request && reread_issued;
      active28 <= active27;
      issued28 <= issued27;
    end
  end

  // error register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid28 <= 1'b0;
    end else begin
      err_valid28 <= err_valid && stream_enable;
    end
  end

  always_ff @(posedge clk) begin
    err_index28 <= err_index;
    err_value28 <= err_value;
  end

  // cycle 28: match by time against the sample at position 27
  assign match28 = err_index28 == window_index[27];
  assign update28 = issued28 && err_valid28 && match28;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      neighbour28[tap] = window_valid[27-offset(tap)]
                         && ({1'b0, window_index[27-offset(tap)]} == 10'({1'b0, window_index[27]} + 10'(offset(tap))))
                         && window_drop[27-offset(tap)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_align <= 1'b0;
      event_skip <= 1'b0;
      update29 <= 1'b0;
      update30 <= 1'b0;
      update31 <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      event_align <= active28 && err_valid28 && !(window_valid[27] && match28);
      event_skip <= active28 && err_valid28 && window_valid[27] && match28 && !window_drop[27] && !issued28;
      update29 <= update28;
      update30 <= update29;
      update31 <= update30;
      write_valid <= update31;
    end
  end

  assign adapter_busy = issued27 || issued28 || update29 || update30 || update31 || write_valid;

  // every stage register below belongs to an update in flight, which keeps the gate open
  assign stage_enable = adapt_enable || adapter_busy;

  nlc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    step27 <= step_shift;
    step28 <= step27;
    step29 <= step28;
    step30 <= step29;
    error29 <= err_value28;
    neighbour29 <= neighbour28;
    index29 <= window_index[27];
    index30 <= index29;
    index31 <= index30;
    coefficient29 <= reread_data[COEF_BITS-1:0];
    coefficient30 <= coefficient29;
    coefficient31 <= coefficient30;
  end

  // cycle 29: partial products to carry-save, with the sample cleared where the neighbour term is zero
  always_comb begin
    logic [13:0] sample;
    for (int tap = 0; tap < TAPS; tap++) begin
      sample = neighbour29[tap] ? window_sample[28-offset(tap)] : 14'd0;
      partial29[tap] = reduce_product(product_rows(error29, sample));
      assert (partial29[tap][1][PARTIAL_ZERO_BITS-1:0] == '0);
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      partial_sum30[tap] <= partial29[tap][0];
      partial_carry30[tap] <= partial29[tap][1][PRODUCT_WIDTH-1:PARTIAL_ZERO_BITS];
    end
  end

  // cycle 30: product adder
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product30[tap] = partial_sum30[tap] + {partial_carry30[tap], PARTIAL_ZERO_BITS'(0)};
    end
  end

  always_ff @(posedge stage_clk) begin
    product31 <= product30;
    step31 <= step30;
  end

  // cycle 31: c + floor((t + 2^(s-1)) / 2^s) is floor((2c + ((2t) >>> s) + 1) / 2) for every s,
  // because for s = 0 the added 1 is lost in the halving of an even sum. A shifted term beyond
  // 14 bits saturates the result either way, so it is clamped to 14 bits before the adder.
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      shifted31[tap] = 29'($signed({product31[tap], 1'b0}) >>> step31);
      if (shifted31[tap][28:13] == {16{shifted31[tap][13]}}) begin
        clamped31[tap] = shifted31[tap][13:0];
      end else if (shifted31[tap][28]) begin
        clamped31[tap] = 14'h2000;
      end else begin
        clamped31[tap] = 14'h1fff;
      end
      sum31[tap] = 15'($signed({coefficient31[12*tap +: 12], 1'b0}))
                   + 15'($signed(clamped31[tap]))
                   + 15'd1;
      if (sum31[tap][14:12] == {3{sum31[tap][12]}}) begin
        updated31[tap] = sum31[tap][12:1];
      end else if (sum31[tap][14]) begin
        updated31[tap] = 12'h800;
      end else begin
        updated31[tap] = 12'h7ff;
      end
    end
  end

  // write registers
  always_ff @(posedge stage_clk) begin
    write_index <= index31;
    write_data <= 96'(updated31);
  end

endmodule
