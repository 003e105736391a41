module nlc_coef_mem #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s1_valid,
  input  logic [8:0]  s1_index,
  output logic [95:0] fetch_data,

  input  logic        reread_request,
  input  logic [8:0]  reread_index,
  output logic        reread_issued,
  output logic [95:0] reread_data,

  input  logic        write_valid,
  input  logic [8:0]  write_index,
  input  logic [95:0] write_data,

  input  logic        clear_active,
  input  logic [7:0]  clear_row,

  input  logic        coef_cmd_valid,
  input  logic        coef_cmd_write,
  input  logic [8:0]  coef_cmd_index,
  input  logic [95:0] coef_cmd_wdata,
  output logic        coef_cmd_done,
  output logic [95:0] coef_cmd_rdata
);

  localparam int COEF_BITS = 12 * TAPS;
  localparam logic [95:0] USED_BITS = 96'((97'd1 << COEF_BITS) - 97'd1);

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_READ_DATA,
    COMMAND_WRITE_DONE
  } command_state_t;

  command_state_t   command_state;
  logic             command_issue;
  logic             command_bank;
  logic             fetch_bank2;
  logic             fetch_bank3;
  logic             reread_bank27;
  logic             reread_bank28;

  logic [1:0]       read_enable;
  logic [1:0][7:0]  read_row;
  logic [1:0][95:0] read_data;
  logic [1:0]       port0_enable;
  logic [1:0]       port0_write;
  logic [1:0][7:0]  port0_row;
  logic [95:0]      port0_wdata;
  logic [1:0][95:0] port0_rdata;
  logic             port0_capture;

  // port 1: the stream fetch wins, and the re-read goes only to the other bank
  assign reread_issued = reread_request && !(s1_valid && (s1_index[0] == reread_index[0]));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = (s1_valid && (s1_index[0] == bank[0])) || (reread_issued && (reread_index[0] == bank[0]));
      read_row[bank] = (s1_valid && (s1_index[0] == bank[0])) ? s1_index[8:1] : reread_index[8:1];
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank2 <= s1_index[0];
    fetch_bank3 <= fetch_bank2;
    reread_bank27 <= reread_index[0];
    reread_bank28 <= reread_bank27;
  end

  assign fetch_data = read_data[fetch_bank3];
  assign reread_data = read_data[reread_bank28];

  // port 0 of each bank: clear, then the adapter write, then a bus command in a cycle that leaves
  // the entry's bank free; the clear holds back both banks
  assign command_issue = (command_state == COMMAND_IDLE) && coef_cmd_valid && !clear_active
                         && !(write_valid && (write_index[0] == coef_cmd_index[0]));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      port0_enable[bank] = 1'b0;
      port0_write[bank] = 1'b1;
      port0_row[bank] = clear_row;
      if (clear_active) begin
        port0_enable[bank] = 1'b1;
      end else if (write_valid && (write_index[0] == bank[0])) begin
        port0_enable[bank] = 1'b1;
        port0_row[bank] = write_index[8:1];
      end else if (command_issue && (coef_cmd_index[0] == bank[0])) begin
        port0_enable[bank] = 1'b1;
        port0_write[bank] = coef_cmd_write;
        port0_row[bank] = coef_cmd_index[8:1];
      end
    end
  end

  // one write data bus serves both banks, because a bus write is issued only with the adapter idle
  // (asserted below), so the two banks never write different data in one cycle
  always_comb begin
    port0_wdata = 96'd0;
    if (!clear_active && write_valid) begin
      port0_wdata = write_data & USED_BITS;
    end else if (command_issue) begin
      port0_wdata = coef_cmd_wdata & USED_BITS;
    end
  end

  // bus command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (command_issue) begin
            command_state <= coef_cmd_write ? COMMAND_WRITE_DONE : COMMAND_READ;
          end
        end
        COMMAND_READ: begin
          command_state <= COMMAND_READ_DATA;
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_issue) begin
      command_bank <= coef_cmd_index[0];
    end
  end

  // port 0 read data lands in COMMAND_READ and is taken in COMMAND_READ_DATA
  assign port0_capture = (command_state == COMMAND_READ);
  assign coef_cmd_done = (command_state == COMMAND_READ_DATA) || (command_state == COMMAND_WRITE_DONE);
  assign coef_cmd_rdata = port0_rdata[command_bank];

  // a bus write is started only while the adapter is idle, so it never waits for an adapter write
  assert property (@(posedge clk) disable iff (!rst_n)
                   !((command_state == COMMAND_IDLE) && coef_cmd_valid && coef_cmd_write && write_valid));

  // macros, three words a bank
  nlc_sram u_bank0_word0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0][31:0]),
    .port0_enable (port0_enable[0]),
    .port0_write  (port0_write[0]),
    .port0_row    (port0_row[0]),
    .port0_wdata  (port0_wdata[31:0]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[0][31:0])
  );

  nlc_sram u_bank0_word1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0][63:32]),
    .port0_enable (port0_enable[0]),
    .port0_write  (port0_write[0]),
    .port0_row    (port0_row[0]),
    .port0_wdata  (port0_wdata[63:32]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[0][63:32])
  );

  nlc_sram u_bank0_word2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0][95:64]),
    .port0_enable (port0_enable[0]),
    .port0_write  (port0_write[0]),
    .port0_row    (port0_row[0]),
    .port0_wdata  (port0_wdata[95:64]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[0][95:64])
  );

  nlc_sram u_bank1_word0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1][31:0]),
    .port0_enable (port0_enable[1]),
    .port0_write  (port0_write[1]),
    .port0_row    (port0_row[1]),
    .port0_wdata  (port0_wdata[31:0]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[1][31:0])
  );

  nlc_sram u_bank1_word1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1][63:32]),
    .port0_enable (port0_enable[1]),
    .port0_write  (port0_write[1]),
    .port0_row    (port0_row[1]),
    .port0_wdata  (port0_wdata[63:32]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[1][63:32])
  );

  nlc_sram u_bank1_word2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1][95:64]),
    .port0_enable (port0_enable[1]),
    .port0_write  (port0_write[1]),
    .port0_row    (port0_row[1]),
    .port0_wdata  (port0_wdata[95:64]),
    .port0_capture (port0_capture),
    .port0_rdata  (port0_rdata[1][95:64])
  );

endmodule
