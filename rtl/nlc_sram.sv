module nlc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [31:0] read_data,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_row,
  input  logic [31:0] port0_wdata,
  input  logic        port0_capture,
  output logic [31:0] port0_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        collision;
  logic        forward;
  logic [31:0] forward_data;
  logic        forward_clk;
  logic        port0_clk;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hf),
    .addr0  (port0_row),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_row),
    .dout1  (macro_dout1)
  );

  // the macro's read data is undefined when port 0 writes the same row, so forward the write
  assign collision = read_enable & port0_enable & port0_write & (read_row == port0_row);

  always_ff @(posedge clk) begin
    forward <= collision;
  end

  // the write data is kept only in a collision, the one case that reads it
  nlc_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (collision),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= port0_wdata;
  end

  // capture beside the macro; port 0 read data only in the cycle that its reader names
  always_ff @(posedge clk) begin
    read_data <= forward ? forward_data : macro_dout1;
  end

  nlc_clock_gate u_port0_gate (
    .clk       (clk),
    .enable    (port0_capture),
    .scan_en   (scan_en),
    .gated_clk (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    port0_rdata <= macro_dout0;
  end

endmodule
