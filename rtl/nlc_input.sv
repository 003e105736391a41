module nlc_input #(
  parameter int TAPS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fb_valid,
  input  logic [8:0]       fb_index,
  input  logic [13:0]      fb_sample,
  input  logic             stream_enable,
  input  logic             s4_drop,

  output logic             s1_valid,
  output logic [8:0]       s1_index,
  output logic [13:0]      s1_sample,

  output logic [32:0]      window_valid,
  output logic [32:0][8:0] window_index,
  output logic [32:0][13:0] window_sample,
  output logic [32:0]      window_drop
);

  // position i holds the sample that was in the input register i cycles ago
  localparam int NEGATIVE = (TAPS + 1) / 2;
  localparam int LAST_STATE = 27 + NEGATIVE;
  localparam int LAST_SAMPLE = 28 + NEGATIVE;

  logic                          window_enable;
  logic                          window_clk;
  logic [LAST_STATE:1]           line_valid;
  logic [LAST_STATE:1][8:0]      line_index;
  logic [LAST_SAMPLE:1][13:0]    line_sample;
  logic [LAST_STATE:4]           line_drop;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fb_valid & stream_enable;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= fb_index;
    s1_sample <= fb_sample;
  end

  // the line stands still once every valid bit in it is clear, which leaves it unchanged
  assign window_enable = s1_valid | (|line_valid);

  nlc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // sample window
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LAST_STATE-1:1], s1_valid};
    end
  end

  always_ff @(posedge window_clk) begin
    line_index <= {line_index[LAST_STATE-1:1], s1_index};
    line_sample <= {line_sample[LAST_SAMPLE-1:1], s1_sample};
    line_drop <= {line_drop[LAST_STATE-1:4], s4_drop};
  end

  // window by position
  always_comb begin
    window_valid = '0;
    window_index = '0;
    window_sample = '0;
    window_drop = '0;

    window_valid[0] = s1_valid;
    window_index[0] = s1_index;
    window_sample[0] = s1_sample;
    window_drop[3] = s4_drop;

    for (int position = 1; position <= LAST_STATE; position++) begin
      window_valid[position] = line_valid[position];
      window_index[position] = line_index[position];
    end

    for (int position = 1; position <= LAST_SAMPLE; position++) begin
      window_sample[position] = line_sample[position];
    end

    for (int position = 4; position <= LAST_STATE; position++) begin
      window_drop[position] = line_drop[position];
    end
  end

endmodule
