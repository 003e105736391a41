module nlc_profile_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s1_valid,
  input  logic [8:0]  s1_index,
  output logic        s3_valid,
  output logic [8:0]  s3_index,
  output logic [31:0] s3_entry,

  input  logic [1:0]  drain_write,
  input  logic [7:0]  drain_row,
  input  logic [31:0] drain_wdata0,
  input  logic [31:0] drain_wdata1,

  input  logic        clear_active,
  input  logic [7:0]  clear_row,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [8:0]  cmd_index,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata
);

  logic        s2_valid;
  logic [8:0]  s2_index;

  logic        cmd_issued;
  logic        cmd_bank;
  logic [7:0]  cmd_row;
  logic        bus_read;
  logic        bus_write;
  logic        bus_read_stage1;
  logic        bus_read_stage2;
  logic        bus_write_stage1;

  logic [1:0]  read_enable;
  logic [7:0]  read_row [2];
  logic [31:0] read_data [2];
  logic [1:0]  port0_enable;
  logic [7:0]  port0_row [2];
  logic [31:0] port0_wdata [2];
  logic [31:0] port0_rdata [2];
  logic [31:0] drain_wdata [2];

  assign cmd_bank = cmd_index[0];
  assign cmd_row = cmd_index[8:1];
  assign drain_wdata[0] = drain_wdata0;
  assign drain_wdata[1] = drain_wdata1;

  // stream position of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s3_index <= s2_index;
  end

  // bus commands, a read in a cycle without a stream read of its bank
  assign bus_read = cmd_valid && !cmd_write && !cmd_issued && !(s1_valid && (s1_index[0] == cmd_bank));
  assign bus_write = cmd_valid && cmd_write && !cmd_issued && !clear_active && !drain_write[cmd_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_issued <= 1'b0;
      bus_read_stage1 <= 1'b0;
      bus_read_stage2 <= 1'b0;
      bus_write_stage1 <= 1'b0;
    end else begin
      if (bus_read || bus_write) begin
        cmd_issued <= 1'b1;
      end else if (cmd_done) begin
        cmd_issued <= 1'b0;
      end
      bus_read_stage1 <= bus_read;
      bus_read_stage2 <= bus_read_stage1;
      bus_write_stage1 <= bus_write;
    end
  end

  assign cmd_done = bus_read_stage2 || bus_write_stage1;
  assign cmd_rdata = read_data[cmd_bank];

  // ports of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic stream_read;
    logic bus_read_here;
    logic bus_write_here;

    assign stream_read = s1_valid && (s1_index[0] == 1'(bank));
    assign bus_read_here = bus_read && (cmd_bank == 1'(bank));
    assign bus_write_here = bus_write && (cmd_bank == 1'(bank));

    assign read_enable[bank] = stream_read || bus_read_here;
    assign read_row[bank] = stream_read ? s1_index[8:1] : cmd_row;

    // clear, drain write, bus write
    always_comb begin
      if (clear_active) begin
        port0_enable[bank] = 1'b1;
        port0_row[bank] = clear_row;
        port0_wdata[bank] = 32'd0;
      end else if (drain_write[bank]) begin
        port0_enable[bank] = 1'b1;
        port0_row[bank] = drain_row;
        port0_wdata[bank] = drain_wdata[bank];
      end else begin
        port0_enable[bank] = bus_write_here;
        port0_row[bank] = cmd_row;
        port0_wdata[bank] = cmd_wdata;
      end
    end
  end

  nlc_sram u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0]),
    .port0_enable (port0_enable[0]),
    .port0_write  (1'b1),
    .port0_row    (port0_row[0]),
    .port0_wdata  (port0_wdata[0]),
    .port0_capture (1'b0),
    .port0_rdata  (port0_rdata[0])
  );

  nlc_sram u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1]),
    .port0_enable (port0_enable[1]),
    .port0_write  (1'b1),
    .port0_row    (port0_row[1]),
    .port0_wdata  (port0_wdata[1]),
    .port0_capture (1'b0),
    .port0_rdata  (port0_rdata[1])
  );

  assign s3_entry = read_data[s3_index[0]];

endmodule
