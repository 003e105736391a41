`timescale 1ns / 1ps

module nlc_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam time PERIOD = 50ns;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        eq_valid;
  logic [8:0]  eq_index;
  logic [13:0] eq_sample;
  logic        tm_valid;
  logic [8:0]  tm_index;
  logic        tm_drop;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // both clocks shift at 20 MHz, resets held inactive
  nlc dut (
    .dsp_clk   (clock),
    .dsp_rst_n (1'b1),
    .hclk      (clock),
    .hresetn   (1'b1),
    .fb_valid  (1'b0),
    .fb_index  (9'd0),
    .fb_sample (14'd0),
    .eq_valid  (eq_valid),
    .eq_index  (eq_index),
    .eq_sample (eq_sample),
    .err_valid (1'b0),
    .err_index (9'd0),
    .err_value (14'd0),
    .tm_valid  (tm_valid),
    .tm_index  (tm_index),
    .tm_drop   (tm_drop),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hready    (1'b1),
    .hwdata    (32'd0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int   traced[CHAINS];
  bit   inversion[CHAINS];
  logic sent[CHAINS][$];
  logic seen[CHAINS][$];

  function automatic bit pattern_agrees(int chain, int delay, int count);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      if (seen[chain][delay + bit_index] !== (sent[chain][bit_index] ^ inversion[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int seed;
    int failures;

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), traced[chain])) begin
        $fatal(1, "scan FAIL no traced length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_inversion_%0d=%%d", chain), inversion[chain])) begin
        $fatal(1, "scan FAIL no inversion for chain %0d", chain);
      end
      if (traced[chain] > longest) begin
        longest = traced[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // the registers start unknown, so the pattern is the first known data out of each chain
    cycles = 2 * longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(1'($urandom()));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int tail;

      measured = -1;
      for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
        if (pattern_agrees(chain, delay, PATTERN)) begin
          measured = delay;
          break;
        end
      end

      if (measured < 0) begin
        $display("scan FAIL chain %0d: the pattern never came out (traced %0d registers)", chain, traced[chain]);
        failures++;
        continue;
      end

      tail = cycles - measured;
      if (measured != traced[chain]) begin
        $display("scan FAIL chain %0d: shifts through %0d registers, traced %0d", chain, measured, traced[chain]);
        failures++;
      end else if (!pattern_agrees(chain, measured, tail)) begin
        $display("scan FAIL chain %0d: %0d registers, pattern damaged within %0d bits", chain, measured, tail);
        failures++;
      end else begin
        $display("scan chain %0d: %0d registers, %0d bits out intact", chain, measured, tail);
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan FAIL %0d of %0d chains", failures, CHAINS);
    end
    $display("scan PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
