module bridge_take_proof #(
  parameter int DSP_PERIOD = 32,
  parameter int HCLK_PERIOD = 50,
  parameter int DSP_RESET_LOW = 128,
  parameter int HCLK_RESET_LOW = 400
) (
  input logic        dsp_rst_n,
  input logic        hresetn,
  input logic [5:0]  dsp_phase,
  input logic [5:0]  hclk_phase,
  input logic        open_wanted,
  input logic [5:0]  open_address,
  input logic        open_write,
  input logic [31:0] open_wdata,
  input logic        answer,
  input logic [31:0] answer_rdata,
  input logic        answer_error,
  input logic        clear_end,
  input logic [3:0]  irq_sticky
);

  // Each clock edge takes two steps, clocks low and then the edge. The time to the next edge of each clock
  // is counted in units of 0.4 ns, which keeps the order of the edges exact, and the first edges are free.
  logic       started;
  logic       edge_step;
  logic [5:0] dsp_next;
  logic [5:0] hclk_next;
  logic [5:0] advance;
  logic       dsp_fires;
  logic       hclk_fires;
  logic       dsp_clk;
  logic       hclk;

  assign advance = (dsp_next < hclk_next) ? dsp_next : hclk_next;
  assign dsp_fires = started && edge_step && (dsp_next == advance);
  assign hclk_fires = started && edge_step && (hclk_next == advance);
  assign dsp_clk = dsp_fires;
  assign hclk = hclk_fires;

  always @($global_clock) begin
    started <= 1'b1;
    edge_step <= started && !edge_step;
    if (!started) begin
      dsp_next <= dsp_phase;
      hclk_next <= hclk_phase;
    end else if (edge_step) begin
      dsp_next <= dsp_fires ? 6'(DSP_PERIOD) : dsp_next - advance;
      hclk_next <= hclk_fires ? 6'(HCLK_PERIOD) : hclk_next - advance;
    end
  end

  // edges of the two clocks never coincide
  always @* begin
    if (!started) begin
      assume(dsp_phase >= 1 && dsp_phase <= DSP_PERIOD);
      assume(hclk_phase >= 1 && hclk_phase <= HCLK_PERIOD);
    end
    if (started) assume(dsp_next != hclk_next);
  end

  // A reset changes in the step before an edge and holds through the edge. Its low time is counted over whole
  // intervals between edges, which also admits pulses up to two intervals shorter than the minimum.
  logic       dsp_rst_n_past;
  logic       hresetn_past;
  logic [9:0] dsp_low;
  logic [9:0] hclk_low;

  always @($global_clock) begin
    dsp_rst_n_past <= dsp_rst_n;
    hresetn_past <= hresetn;
    if (started && edge_step) begin
      dsp_low <= dsp_rst_n ? 10'd0 : ((dsp_low >= DSP_RESET_LOW) ? dsp_low : dsp_low + 10'(advance));
      hclk_low <= hresetn ? 10'd0 : ((hclk_low >= HCLK_RESET_LOW) ? hclk_low : hclk_low + 10'(advance));
    end
  end

  always @* begin
    if (!started) begin
      assume(!dsp_rst_n);
      assume(!hresetn);
    end
    if (started && edge_step) begin
      assume(dsp_rst_n == dsp_rst_n_past);
      assume(hresetn == hresetn_past);
    end
    if (started && !edge_step && !dsp_rst_n_past && dsp_rst_n) assume(dsp_low + 10'(advance) >= DSP_RESET_LOW);
    if (started && !edge_step && !hresetn_past && hresetn) assume(hclk_low + 10'(advance) >= HCLK_RESET_LOW);
  end

  // dsp reset synchronizer and a table clear of any length
  logic scan_mode;
  logic dsp_reset_n;
  logic clear_active;

  assign scan_mode = $anyconst;

  nlc_reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_reset_n)
  );

  always_ff @(posedge dsp_clk or negedge dsp_reset_n) begin
    if (!dsp_reset_n) begin
      clear_active <= 1'b1;
    end else if (clear_end) begin
      clear_active <= 1'b0;
    end
  end

  // the channel as designed and with the mutant
  logic        channel_free [2];
  logic        answered [2];
  logic        aborted [2];
  logic [31:0] answered_rdata [2];
  logic        answered_error [2];
  logic        dsp_not_ready [2];
  logic [3:0]  irq_image [2];
  logic        take [2];
  logic [5:0]  request_address [2];
  logic        request_write [2];
  logic [31:0] request_wdata [2];

  nlc_bridge u_design (
    .hclk (hclk), .hresetn (hresetn), .dsp_clk (dsp_clk), .dsp_rst_n (dsp_reset_n),
    .open_request (open_wanted && channel_free[0]), .open_address (open_address), .open_write (open_write), .open_wdata (open_wdata),
    .channel_free (channel_free[0]), .answered (answered[0]), .aborted (aborted[0]), .answered_rdata (answered_rdata[0]),
    .answered_error (answered_error[0]), .dsp_not_ready (dsp_not_ready[0]), .irq_image (irq_image[0]),
    .take (take[0]), .request_address (request_address[0]), .request_write (request_write[0]), .request_wdata (request_wdata[0]),
    .answer (answer), .answer_rdata (answer_rdata), .answer_error (answer_error), .not_ready (clear_active), .irq_sticky (irq_sticky)
  );

  nlc_bridge_mutant u_mutant (
    .hclk (hclk), .hresetn (hresetn), .dsp_clk (dsp_clk), .dsp_rst_n (dsp_reset_n),
    .open_request (open_wanted && channel_free[1]), .open_address (open_address), .open_write (open_write), .open_wdata (open_wdata),
    .channel_free (channel_free[1]), .answered (answered[1]), .aborted (aborted[1]), .answered_rdata (answered_rdata[1]),
    .answered_error (answered_error[1]), .dsp_not_ready (dsp_not_ready[1]), .irq_image (irq_image[1]),
    .take (take[1]), .request_address (request_address[1]), .request_write (request_write[1]), .request_wdata (request_wdata[1]),
    .answer (answer), .answer_rdata (answer_rdata), .answer_error (answer_error), .not_ready (clear_active), .irq_sticky (irq_sticky)
  );

  always @* begin
    assert(take[0] == take[1]);
    assert(channel_free[0] == channel_free[1]);
    assert(answered[0] == answered[1]);
    assert(aborted[0] == aborted[1]);
    assert(answered_rdata[0] == answered_rdata[1]);
    assert(answered_error[0] == answered_error[1]);
    assert(dsp_not_ready[0] == dsp_not_ready[1]);
    assert(irq_image[0] == irq_image[1]);
    assert(request_address[0] == request_address[1]);
    assert(request_write[0] == request_write[1]);
    assert(request_wdata[0] == request_wdata[1]);
  end

  // transfers, answers and aborts stay reachable
  always @* begin
    cover(take[0]);
    cover(answered[0] && !answered_error[0]);
    cover(aborted[0]);
  end

endmodule
