module nlc_notch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s3_valid,
  input  logic [8:0]  s3_index,
  input  logic        s3_flag,
  input  logic        auto_enable,

  input  logic        mask_write,
  input  logic [3:0]  mask_word,
  input  logic [31:0] mask_wdata,
  output logic [31:0] mask_rdata,
  output logic [31:0] drop_rdata,

  output logic        s4_drop,
  output logic        tm_valid,
  output logic [8:0]  tm_index,
  output logic        tm_drop
);

  logic [31:0] mask [16];
  logic [31:0] reported [16];
  logic [31:0] known [16];

  logic [3:0]  word;
  logic [4:0]  position;
  logic        drop;
  logic        message;

  assign word = s3_index[8:5];
  assign position = s3_index[4:0];

  // drop decision and change message
  assign drop = (s3_flag && auto_enable) || mask[word][position];
  assign message = s3_valid && (!known[word][position] || (reported[word][position] != drop));

  // mask and state words
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        mask_clk;
    logic        state_clk;
    logic [31:0] mask_bits;
    logic [31:0] reported_bits;
    logic [31:0] known_bits;

    nlc_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (mask_write && (mask_word == 4'(w))),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_bits <= 32'd0;
      end else begin
        mask_bits <= mask_wdata;
      end
    end

    nlc_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (message && (word == 4'(w))),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        reported_bits <= 32'd0;
        known_bits <= 32'd0;
      end else begin
        reported_bits[position] <= drop;
        known_bits[position] <= 1'b1;
      end
    end

    assign mask[w] = mask_bits;
    assign reported[w] = reported_bits;
    assign known[w] = known_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_drop <= 1'b0;
      tm_valid <= 1'b0;
      tm_index <= 9'd0;
      tm_drop <= 1'b0;
    end else begin
      s4_drop <= drop;
      tm_valid <= message;
      tm_index <= message ? s3_index : 9'd0;
      tm_drop <= message && drop;
    end
  end

  assign mask_rdata = mask[mask_word];
  assign drop_rdata = reported[mask_word];

endmodule
