`timescale 1ns / 1ps

module nlc_latency_tb;

  localparam int CONTROL = 'h010;
  localparam int ADAPT = 'h01C;
  localparam int MASK0 = 'h040;

  // the measured sample and its dropped neighbour at tap offset +1
  localparam int MEASURED = 40;
  localparam int NEIGHBOUR = 41;
  localparam int ERROR_RETURN = 16;
  localparam int WATCH_CYCLES = 64;

  logic        dsp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        fb_valid = 1'b0;
  logic [8:0]  fb_index = '0;
  logic [13:0] fb_sample = '0;
  logic        eq_valid;
  logic [8:0]  eq_index;
  logic [13:0] eq_sample;
  logic        err_valid = 1'b0;
  logic [8:0]  err_index = '0;
  logic [13:0] err_value = '0;
  logic        tm_valid;
  logic [8:0]  tm_index;
  logic        tm_drop;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  nlc dut (
    .dsp_clk   (dsp_clk),
    .dsp_rst_n (dsp_rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fb_valid  (fb_valid),
    .fb_index  (fb_index),
    .fb_sample (fb_sample),
    .eq_valid  (eq_valid),
    .eq_index  (eq_index),
    .eq_sample (eq_sample),
    .err_valid (err_valid),
    .err_index (err_index),
    .err_value (err_value),
    .tm_valid  (tm_valid),
    .tm_index  (tm_index),
    .tm_drop   (tm_drop),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #6.4ns dsp_clk = ~dsp_clk;
  always #10ns hclk = ~hclk;

  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // port-0 write strobes of the six coefficient macros, bank 0 first
  logic [5:0]      write_strobe;
  logic [5:0][7:0] write_row;

  assign write_strobe[0] = !dut.u_coef_mem.u_bank0_word0.u_macro.csb0 && !dut.u_coef_mem.u_bank0_word0.u_macro.web0;
  assign write_strobe[1] = !dut.u_coef_mem.u_bank0_word1.u_macro.csb0 && !dut.u_coef_mem.u_bank0_word1.u_macro.web0;
  assign write_strobe[2] = !dut.u_coef_mem.u_bank0_word2.u_macro.csb0 && !dut.u_coef_mem.u_bank0_word2.u_macro.web0;
  assign write_strobe[3] = !dut.u_coef_mem.u_bank1_word0.u_macro.csb0 && !dut.u_coef_mem.u_bank1_word0.u_macro.web0;
  assign write_strobe[4] = !dut.u_coef_mem.u_bank1_word1.u_macro.csb0 && !dut.u_coef_mem.u_bank1_word1.u_macro.web0;
  assign write_strobe[5] = !dut.u_coef_mem.u_bank1_word2.u_macro.csb0 && !dut.u_coef_mem.u_bank1_word2.u_macro.web0;
  assign write_row[0] = dut.u_coef_mem.u_bank0_word0.u_macro.addr0;
  assign write_row[1] = dut.u_coef_mem.u_bank0_word1.u_macro.addr0;
  assign write_row[2] = dut.u_coef_mem.u_bank0_word2.u_macro.addr0;
  assign write_row[3] = dut.u_coef_mem.u_bank1_word0.u_macro.addr0;
  assign write_row[4] = dut.u_coef_mem.u_bank1_word1.u_macro.addr0;
  assign write_row[5] = dut.u_coef_mem.u_bank1_word2.u_macro.addr0;

  // inputs change 1 ns after a rising edge and are counted in the cycle that edge starts
  int cycle;

  always @(posedge dsp_clk) begin
    cycle++;
  end

  task automatic next_cycle();
    @(posedge dsp_clk);
    #1ns;
  endtask

  task automatic access(int address, logic [31:0] wdata);
    @(negedge hclk);
    while (hready !== 1'b1) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'(address);
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (hreadyout !== 1'b1) @(negedge hclk);
    if (hresp !== 1'b0) begin
      $fatal(1, "latency FAIL bus write to 0x%03h ended with ERROR", address);
    end
  endtask

  int input_cycle = -1;
  int output_cycle = -1;
  int error_cycle = -1;
  int write_cycle = -1;
  int write_count;

  always @(negedge dsp_clk) begin
    if (eq_valid === 1'b1 && eq_index == 9'(MEASURED) && output_cycle < 0) begin
      output_cycle = cycle;
    end
    if (error_cycle >= 0 && write_strobe != '0) begin
      write_count++;
      if (write_cycle < 0) begin
        write_cycle = cycle;
        if (write_strobe != 6'b000111 || write_row[0] != 8'(MEASURED / 2)) begin
          $display("latency FAIL write strobes %b at rows %h, not bank 0 row %0d", write_strobe, write_row, MEASURED / 2);
          write_cycle = -2;
        end
      end
    end
  end

  initial begin
    int output_limit;
    int write_limit;
    int failed;

    if (!$value$plusargs("output_limit=%d", output_limit) || !$value$plusargs("write_limit=%d", write_limit)) begin
      $fatal(1, "latency FAIL no +output_limit or +write_limit");
    end

    repeat (8) @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
    dsp_rst_n = 1'b1;

    // adapter on with no step shift, so the update differs from the stored zero
    access(MASK0 + 4 * (NEIGHBOUR / 32), 32'd1 << (NEIGHBOUR % 32));
    access(ADAPT, 32'd0);
    access(CONTROL, 32'h4);

    // the table clear and the idle settings copy are over
    repeat (300) next_cycle();

    for (int k = MEASURED - 4; k <= MEASURED + 4; k++) begin
      next_cycle();
      fb_valid = 1'b1;
      fb_index = 9'(k);
      fb_sample = 14'(1000 + 37 * k);
      if (k == MEASURED) begin
        input_cycle = cycle;
      end
    end
    next_cycle();
    fb_valid = 1'b0;
    fb_index = '0;
    fb_sample = '0;

    // the equalizer's error for the measured output only, ERROR_RETURN cycles after it
    while (output_cycle < 0 && cycle < input_cycle + WATCH_CYCLES) next_cycle();
    if (output_cycle >= 0) begin
      while (cycle < output_cycle + ERROR_RETURN) next_cycle();
      err_valid = 1'b1;
      err_index = 9'(MEASURED);
      err_value = 14'd300;
      error_cycle = cycle;
      next_cycle();
      err_valid = 1'b0;
      err_index = '0;
      err_value = '0;
    end
    repeat (WATCH_CYCLES) next_cycle();

    failed = 0;
    if (output_cycle < 0) begin
      $display("latency FAIL no output for index %0d within %0d cycles", MEASURED, WATCH_CYCLES);
      failed = 1;
    end else begin
      $display("latency_input_to_output %0d", output_cycle - input_cycle);
      if (output_cycle - input_cycle > output_limit) begin
        $display("latency FAIL input to output %0d cycles, limit %0d", output_cycle - input_cycle, output_limit);
        failed = 1;
      end
    end
    if (write_cycle == -1) begin
      $display("latency FAIL no coefficient write within %0d cycles of the error", WATCH_CYCLES);
      failed = 1;
    end else if (write_cycle >= 0) begin
      $display("latency_error_to_write %0d", write_cycle - error_cycle);
      if (write_cycle - error_cycle > write_limit) begin
        $display("latency FAIL error to write %0d cycles, limit %0d", write_cycle - error_cycle, write_limit);
        failed = 1;
      end
      if (write_count != 1) begin
        $display("latency FAIL %0d write cycles after the error, one expected", write_count);
        failed = 1;
      end
    end else begin
      failed = 1;
    end
    if (failed) begin
      $fatal(1, "latency FAIL");
    end
    $display("latency PASS");
    $finish;
  end

endmodule
