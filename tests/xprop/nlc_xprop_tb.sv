`timescale 1ns / 1ps

module nlc_xprop_tb;

  localparam int ID = 'h000;
  localparam int IRQ_ENABLE = 'h008;
  localparam int CONTROL = 'h010;
  localparam int STATUS = 'h014;
  localparam int TABLE_CMD = 'h020;
  localparam int TABLE_DATA0 = 'h024;
  localparam int MASK0 = 'h040;

  // minimum reset lengths of the specification
  localparam int DSP_RESET_CYCLES = 4;
  localparam int BUS_RESET_CYCLES = 8;

  logic        dsp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dsp_rst_n;
  logic        hresetn;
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

  // the only slave on the bus, so the bus is ready when it is
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  int dsp_cycle;
  int bus_cycle;
  int dsp_low;
  int bus_low;
  bit dsp_armed;
  bit bus_armed;
  int failures;
  int dsp_checks;
  int bus_checks;
  int data_checks;

  // a reset has acted once it has been low for its minimum length
  always @(posedge dsp_clk) begin
    dsp_cycle++;
    dsp_low = dsp_rst_n ? 0 : dsp_low + 1;
    if (dsp_low >= DSP_RESET_CYCLES) begin
      dsp_armed = 1'b1;
    end
  end

  always @(posedge hclk) begin
    bus_cycle++;
    bus_low = hresetn ? 0 : bus_low + 1;
    if (bus_low >= BUS_RESET_CYCLES) begin
      bus_armed = 1'b1;
    end
  end

  task automatic unknown(string what, logic [31:0] value);
    failures++;
    if (failures <= 20) begin
      $display("xprop FAIL %0t %s unknown (%b)", $time, what, value);
    end
  endtask

  always @(negedge dsp_clk) begin
    if (dsp_armed) begin
      dsp_checks++;
      if ($isunknown(eq_valid)) unknown("eq_valid", eq_valid);
      if ($isunknown(tm_valid)) unknown("tm_valid", tm_valid);
      if (eq_valid === 1'b1 && $isunknown({eq_index, eq_sample})) unknown("eq_index/eq_sample with eq_valid", {eq_index, eq_sample});
      if (tm_valid === 1'b1 && $isunknown({tm_index, tm_drop})) unknown("tm_index/tm_drop with tm_valid", {tm_index, tm_drop});
      if (eq_valid === 1'b1 || tm_valid === 1'b1) data_checks++;
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      bus_checks++;
      if ($isunknown(hreadyout)) unknown("hreadyout", hreadyout);
      if ($isunknown(hresp)) unknown("hresp", hresp);
      if ($isunknown(irq)) unknown("irq", irq);
      if (hreadyout === 1'b1 && hresp === 1'b0 && $isunknown(hrdata)) unknown("hrdata with hreadyout", hrdata);
    end
    if (bus_armed && dsp_armed && $isunknown(scan_out)) unknown("scan_out", scan_out);
  end

  // bus master
  task automatic access(int address, bit write, logic [31:0] wdata, output bit error, output logic [31:0] rdata);
    @(negedge hclk);
    while (hready !== 1'b1) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'(address);
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'd0;
    while (hreadyout !== 1'b1) @(negedge hclk);
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic write(int address, logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    access(address, 1'b1, wdata, error, rdata);
  endtask

  task automatic read(int address);
    bit error;
    logic [31:0] rdata;
    access(address, 1'b0, 32'd0, error, rdata);
  endtask

  // stream with the equalizer's errors returned 16 cycles after each output
  logic [9:0] returned[int];

  always @(negedge dsp_clk) begin
    returned[dsp_cycle] = {eq_valid === 1'b1, eq_index};
  end

  always @(posedge dsp_clk) begin
    #1ns;
    if (returned.exists(dsp_cycle - 16) && returned[dsp_cycle - 16][9]) begin
      err_valid = 1'b1;
      err_index = returned[dsp_cycle - 16][8:0];
      err_value = 14'($urandom_range(0, 255)) - 14'd128;
    end else begin
      err_valid = 1'b0;
      err_index = '0;
      err_value = '0;
    end
    if (returned.exists(dsp_cycle - 64)) begin
      returned.delete(dsp_cycle - 64);
    end
  end

  task automatic push_samples(int count);
    for (int k = 0; k < count; k++) begin
      @(posedge dsp_clk);
      #1ns;
      fb_valid = 1'b1;
      fb_index = 9'(k);
      fb_sample = 14'($urandom());
    end
    @(posedge dsp_clk);
    #1ns;
    fb_valid = 1'b0;
    fb_index = '0;
    fb_sample = '0;
  endtask

  task automatic idle_dsp(int cycles);
    repeat (cycles) @(posedge dsp_clk);
  endtask

  // resets released on a clock edge, as the specification's minimum lengths assume
  task automatic reset_dsp(int cycles);
    @(posedge dsp_clk);
    #2ns;
    dsp_rst_n = 1'b0;
    repeat (cycles) @(posedge dsp_clk);
    #2ns;
    dsp_rst_n = 1'b1;
  endtask

  task automatic reset_bus(int cycles);
    @(posedge hclk);
    #1ns;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1ns;
    hresetn = 1'b1;
  endtask

  task automatic traffic();
    write(CONTROL, 32'h7);
    write(IRQ_ENABLE, 32'hf);
    write(MASK0 + 4, 32'h0000_0030);
    fork
      begin
        push_samples(512);
        idle_dsp(128);
        push_samples(512);
        idle_dsp(128);
      end
      begin
        read(STATUS);
        write(TABLE_CMD, 32'h0000_1000 | 32'd37);
        read(TABLE_DATA0);
        read(MASK0 + 4);
      end
    join
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up from an unknown state with both resets. Either alone from here leaves
    // the other side unknown, which then reaches the first side through the request channel.
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (DSP_RESET_CYCLES) @(posedge dsp_clk);
        #2ns;
        dsp_rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        #1ns;
        hresetn = 1'b1;
      end
    join
    read(ID);
    read(STATUS);
    traffic();

    // both together in mid-symbol
    fork
      push_samples(300);
      begin
        idle_dsp(100);
        fork
          reset_dsp(DSP_RESET_CYCLES);
          reset_bus(BUS_RESET_CYCLES);
        join
      end
    join
    read(ID);
    idle_dsp(300);
    traffic();

    // each alone in mid-traffic, with a bus access in flight
    fork
      push_samples(400);
      write(TABLE_CMD, 32'h0000_1000 | 32'd5);
      begin
        idle_dsp(60);
        reset_dsp(DSP_RESET_CYCLES);
      end
    join
    read(STATUS);
    traffic();
    fork
      push_samples(400);
      read(STATUS);
      begin
        repeat (4) @(posedge hclk);
        reset_bus(BUS_RESET_CYCLES);
      end
    join
    read(STATUS);
    traffic();
    idle_dsp(64);

    $display("xprop checks: %0d dsp cycles, %0d hclk cycles, %0d cycles with eq_ or tm_ data", dsp_checks, bus_checks, data_checks);
    if (dsp_checks == 0 || bus_checks == 0 || data_checks == 0) begin
      $fatal(1, "xprop FAIL the checks never ran");
    end
    if (failures > 0) begin
      $fatal(1, "xprop FAIL %0d unknown outputs after reset", failures);
    end
    $display("xprop PASS");
    $finish;
  end

endmodule
