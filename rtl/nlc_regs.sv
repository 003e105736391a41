module nlc_regs #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        take,
  input  logic [5:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        answer,
  output logic [31:0] answer_rdata,
  output logic        answer_error,
  output logic        not_ready,
  output logic [3:0]  irq_sticky,

  input  logic        s1_valid,
  input  logic [8:0]  s1_index,
  output logic        stream_enable,

  output logic        det_enable,
  output logic        auto_enable,
  output logic [3:0]  avg_shift,
  output logic [7:0]  on_ratio,
  output logic [7:0]  off_ratio,
  output logic [3:0]  hit_limit,
  output logic        adapt_enable,
  output logic [4:0]  step_shift,

  input  logic        detector_idle,
  input  logic        adapter_busy,
  input  logic        event_flag,
  input  logic        event_overrun,
  input  logic        event_align,
  input  logic        event_skip,

  output logic        clear_active,
  output logic [7:0]  clear_row,

  output logic        mask_write,
  output logic [3:0]  mask_word,
  output logic [31:0] mask_wdata,
  input  logic [31:0] mask_rdata,
  input  logic [31:0] drop_rdata,

  output logic        profile_cmd_valid,
  output logic        profile_cmd_write,
  output logic [8:0]  profile_cmd_index,
  output logic [31:0] profile_cmd_wdata,
  input  logic        profile_cmd_done,
  input  logic [31:0] profile_cmd_rdata,

  output logic        coef_cmd_valid,
  output logic        coef_cmd_write,
  output logic [8:0]  coef_cmd_index,
  output logic [95:0] coef_cmd_wdata,
  input  logic        coef_cmd_done,
  input  logic [95:0] coef_cmd_rdata
);

  localparam logic [5:0] WORD_IRQ_STATUS = 6'd1;
  localparam logic [5:0] WORD_CONTROL = 6'd4;
  localparam logic [5:0] WORD_STATUS = 6'd5;
  localparam logic [5:0] WORD_DETECT = 6'd6;
  localparam logic [5:0] WORD_ADAPT = 6'd7;
  localparam logic [5:0] WORD_TABLE_CMD = 6'd8;
  localparam logic [5:0] WORD_TABLE_DATA0 = 6'd9;
  localparam logic [5:0] WORD_TABLE_DATA1 = 6'd10;
  localparam logic [5:0] WORD_TABLE_DATA2 = 6'd11;
  localparam logic [5:0] WORD_SKIP_COUNT = 6'd12;
  localparam logic [5:0] WORD_ALIGN_COUNT = 6'd13;

  localparam logic [2:0]  CONTROL_RESET = 3'b000;
  localparam logic [23:0] DETECT_RESET = 24'h310284;
  localparam logic [4:0]  ADAPT_RESET = 5'd20;
  localparam logic [95:0] COEF_USED = {{(96 - 12 * TAPS){1'b0}}, {(12 * TAPS){1'b1}}};

  // settings stay for at least this many idle cycles of the input register before a copy
  localparam logic [5:0] QUIET_CYCLES = 6'd40;

  logic        register_write;
  logic        adapter_idle;

  logic [2:0]  control;
  logic [23:0] detect;
  logic [4:0]  adapt;
  logic [5:0]  quiet_count;
  logic        copy_settings;

  logic [8:0]  table_index;
  logic        table_select;
  logic        table_write;
  logic [31:0] table_data0;
  logic [31:0] table_data1;
  logic [31:0] table_data2;
  logic [15:0] skip_count;
  logic [15:0] align_count;
  logic [3:0]  sticky;

  logic        command_start;
  logic        command_refused;
  logic        command_done;
  logic        command_read_done;
  logic [95:0] command_rdata;

  logic        control_clk;
  logic        detect_clk;
  logic        adapt_clk;
  logic        active_clk;
  logic        table_data_clk;
  logic        table_data_enable;
  logic [31:0] register_rdata;

  assign register_write = take && request_write;
  assign adapter_idle = !adapt_enable && !adapter_busy;

  // table clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign not_ready = clear_active;
  assign stream_enable = !clear_active;

  // programmed settings
  nlc_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (register_write && (request_address == WORD_CONTROL)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
    end else begin
      control <= request_wdata[2:0];
    end
  end

  nlc_clock_gate u_detect_gate (
    .clk       (clk),
    .enable    (register_write && (request_address == WORD_DETECT)),
    .scan_en   (scan_en),
    .gated_clk (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= DETECT_RESET;
    end else begin
      detect <= request_wdata[23:0];
    end
  end

  nlc_clock_gate u_adapt_gate (
    .clk       (clk),
    .enable    (register_write && (request_address == WORD_ADAPT)),
    .scan_en   (scan_en),
    .gated_clk (adapt_clk)
  );

  always_ff @(posedge adapt_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= ADAPT_RESET;
    end else begin
      adapt <= request_wdata[4:0];
    end
  end

  // active settings follow at a symbol start or after a quiet period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 6'd0;
    end else if (s1_valid) begin
      quiet_count <= 6'd0;
    end else if (quiet_count != QUIET_CYCLES - 6'd1) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  assign copy_settings = (s1_valid && (s1_index == 9'd0)) || (!s1_valid && (quiet_count == QUIET_CYCLES - 6'd1));

  nlc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy_settings),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable <= CONTROL_RESET[0];
      auto_enable <= CONTROL_RESET[1];
      adapt_enable <= CONTROL_RESET[2];
      avg_shift <= DETECT_RESET[3:0];
      on_ratio <= DETECT_RESET[11:4];
      off_ratio <= DETECT_RESET[19:12];
      hit_limit <= DETECT_RESET[23:20];
      step_shift <= ADAPT_RESET;
    end else begin
      det_enable <= control[0];
      auto_enable <= control[1];
      adapt_enable <= control[2];
      avg_shift <= detect[3:0];
      on_ratio <= detect[11:4];
      off_ratio <= detect[19:12];
      hit_limit <= detect[23:20];
      step_shift <= adapt;
    end
  end

  // table commands
  assign command_start = register_write && (request_address == WORD_TABLE_CMD);
  assign command_refused = request_wdata[16] && (request_wdata[12] ? !adapter_idle : !detector_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= 9'd0;
      table_select <= 1'b0;
      table_write <= 1'b0;
      profile_cmd_valid <= 1'b0;
      coef_cmd_valid <= 1'b0;
    end else begin
      if (command_start && !command_refused) begin
        table_index <= request_wdata[8:0];
        table_select <= request_wdata[12];
        table_write <= request_wdata[16];
        profile_cmd_valid <= !request_wdata[12];
        coef_cmd_valid <= request_wdata[12];
      end
      if (profile_cmd_done) begin
        profile_cmd_valid <= 1'b0;
      end
      if (coef_cmd_done) begin
        coef_cmd_valid <= 1'b0;
      end
    end
  end

  assign profile_cmd_write = table_write;
  assign profile_cmd_index = table_index;
  assign profile_cmd_wdata = table_data0;
  assign coef_cmd_write = table_write;
  assign coef_cmd_index = table_index;
  assign coef_cmd_wdata = {table_data2, table_data1, table_data0} & COEF_USED;

  assign command_done = (profile_cmd_valid && profile_cmd_done) || (coef_cmd_valid && coef_cmd_done);
  assign command_read_done = command_done && !table_write;
  assign command_rdata = table_select ? coef_cmd_rdata : {64'd0, profile_cmd_rdata};

  // table data, written by the bus or by a read command
  assign table_data_enable = command_read_done
                             || (register_write && (request_address >= WORD_TABLE_DATA0) && (request_address <= WORD_TABLE_DATA2));

  nlc_clock_gate u_table_data_gate (
    .clk       (clk),
    .enable    (table_data_enable),
    .scan_en   (scan_en),
    .gated_clk (table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data0 <= 32'd0;
      table_data1 <= 32'd0;
      table_data2 <= 32'd0;
    end else if (command_read_done) begin
      table_data0 <= command_rdata[31:0];
      table_data1 <= command_rdata[63:32];
      table_data2 <= command_rdata[95:64];
    end else begin
      if (request_address == WORD_TABLE_DATA0) begin
        table_data0 <= request_wdata;
      end
      if (request_address == WORD_TABLE_DATA1) begin
        table_data1 <= request_wdata;
      end
      if (request_address == WORD_TABLE_DATA2) begin
        table_data2 <= request_wdata;
      end
    end
  end

  // events, where an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      if (register_write && (request_address == WORD_IRQ_STATUS)) begin
        sticky <= (sticky & ~request_wdata[3:0]) | {event_overrun, event_skip, event_align, event_flag};
      end else begin
        sticky <= sticky | {event_overrun, event_skip, event_align, event_flag};
      end
    end
  end

  assign irq_sticky = sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= 16'd0;
    end else if (event_skip && (skip_count != 16'hFFFF)) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_count <= 16'd0;
    end else if (event_align && (align_count != 16'hFFFF)) begin
      align_count <= align_count + 16'd1;
    end
  end

  // static mask
  assign mask_word = request_address[3:0];
  assign mask_write = register_write && (request_address[5:4] == 2'b01);
  assign mask_wdata = request_wdata;

  // register reads
  always_comb begin
    register_rdata = 32'd0;
    case (request_address)
      WORD_IRQ_STATUS: register_rdata = {28'd0, sticky};
      WORD_CONTROL: register_rdata = {29'd0, control};
      WORD_STATUS: register_rdata = {30'd0, adapter_idle, detector_idle};
      WORD_DETECT: register_rdata = {8'd0, detect};
      WORD_ADAPT: register_rdata = {27'd0, adapt};
      WORD_TABLE_CMD: register_rdata = {15'd0, table_write, 3'd0, table_select, 3'd0, table_index};
      WORD_TABLE_DATA0: register_rdata = table_data0;
      WORD_TABLE_DATA1: register_rdata = table_data1;
      WORD_TABLE_DATA2: register_rdata = table_data2;
      WORD_SKIP_COUNT: register_rdata = {16'd0, skip_count};
      WORD_ALIGN_COUNT: register_rdata = {16'd0, align_count};
      default: begin
        if (request_address[5:4] == 2'b01) begin
          register_rdata = mask_rdata;
        end else if (request_address[5:4] == 2'b10) begin
          register_rdata = drop_rdata;
        end
      end
    endcase
  end

  // answers: a register access in its own cycle, a table command when done or refused
  assign answer = (take && !(command_start && !command_refused)) || command_done;
  assign answer_rdata = register_rdata;
  assign answer_error = take && command_start && command_refused;

endmodule
