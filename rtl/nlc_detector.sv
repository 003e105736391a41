module nlc_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [13:0] s1_sample,
  input  logic        s3_valid,
  input  logic [8:0]  s3_index,
  input  logic [31:0] s3_entry,

  input  logic        det_enable,
  input  logic [3:0]  avg_shift,
  input  logic [7:0]  on_ratio,
  input  logic [7:0]  off_ratio,
  input  logic [3:0]  hit_limit,

  output logic        detector_idle,
  output logic        event_flag,
  output logic        event_overrun,

  output logic [1:0]  drain_write,
  output logic [7:0]  drain_row,
  output logic [31:0] drain_wdata0,
  output logic [31:0] drain_wdata1
);

  localparam logic [25:0] POWER_MAX = 26'h3FFFFFF;

  logic [13:0] s2_sample;
  logic [25:0] s3_power;
  logic signed [27:0] sample_wide;
  logic [27:0] square;

  logic        s4_insert;
  logic [8:0]  s4_index;
  logic [25:0] s4_average;
  logic [26:0] s4_difference;
  logic [3:0]  s4_hit;
  logic        s4_flag;
  logic [3:0]  s4_shift;
  logic        s4_clk;
  logic [26:0] shifted_difference;
  logic [25:0] new_average;
  logic [3:0]  slot;

  logic [15:0] fill_valid;
  logic [25:0] fill_average [16];
  logic [3:0]  fill_hit [16];
  logic        fill_flag [15:0];
  logic [4:0]  fill_subband;
  logic [29:0] fill_sum;
  logic [25:0] pending_add;
  logic [25:0] pending_sub;
  logic [29:0] next_sum;
  logic [3:0]  idle_count;
  logic        fill_empty;
  logic        close;
  logic        drain_free;
  logic        drain_load;

  logic [15:0] drain_valid;
  logic [25:0] drain_average [16];
  logic [3:0]  drain_hit [16];
  // the one-bit arrays run from 15 down to 0, so that read as a vector their bit k is element k
  logic        drain_flag [15:0];
  logic [4:0]  drain_subband;
  logic [29:0] drain_sum;
  logic        drain_clk;
  logic        threshold_clk;
  logic        drain_threshold;
  logic        drain_writing;
  logic [2:0]  drain_pair;
  logic [33:0] on_full_product;
  logic [33:2] on_product;
  logic [33:0] off_product;
  logic [3:0]  drain_hit_limit;
  logic [25:0] mean;
  logic        drain_complete;
  logic [31:0] drain_wdata [2];
  logic [1:0]  flag_rise;

  // power, clipped to the 26-bit average range
  always_ff @(posedge clk) begin
    s2_sample <= s1_sample;
  end

  assign sample_wide = 28'($signed(s2_sample));
  assign square = sample_wide * sample_wide;

  always_ff @(posedge clk) begin
    s3_power <= (square[27:26] != 2'b00) ? POWER_MAX : square[25:0];
  end

  // cycle 3: difference to the stored average
  nlc_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid && det_enable),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_insert <= 1'b0;
    end else begin
      s4_insert <= s3_valid && det_enable;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_index <= s3_index;
    s4_average <= s3_entry[25:0];
    s4_difference <= {1'b0, s3_power} - {1'b0, s3_entry[25:0]};
    s4_hit <= s3_entry[29:26];
    s4_flag <= s3_entry[30];
    s4_shift <= avg_shift;
  end

  // cycle 4: new average and insertion into the filling buffer
  assign shifted_difference = $signed(s4_difference) >>> s4_shift;
  assign new_average = s4_average + shifted_difference[25:0];
  assign slot = s4_index[3:0];

  assign fill_empty = (fill_valid == 16'd0);
  assign drain_free = !drain_threshold && !drain_writing;
  assign close = !fill_empty && (s4_insert ? (s4_index[8:4] != fill_subband) : (idle_count == 4'd15));
  assign drain_load = close && drain_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 16'd0;
      fill_subband <= 5'd0;
      idle_count <= 4'd0;
    end else begin
      if (close) begin
        fill_valid <= s4_insert ? (16'd1 << slot) : 16'd0;
      end else if (s4_insert) begin
        fill_valid[slot] <= 1'b1;
      end
      if (s4_insert) begin
        fill_subband <= s4_index[8:4];
      end
      if (s4_insert || fill_empty) begin
        idle_count <= 4'd0;
      end else begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        slot_clk;
    logic [25:0] slot_average;
    logic [3:0]  slot_hit;
    logic        slot_flag;

    nlc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (s4_insert && (slot == 4'(s))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_average <= new_average;
      slot_hit <= s4_hit;
      slot_flag <= s4_flag;
    end

    assign fill_average[s] = slot_average;
    assign fill_hit[s] = slot_hit;
    assign fill_flag[s] = slot_flag;
  end

  // the sum trails the insertions by one cycle, so the closing cycle adds the last one
  assign next_sum = fill_sum + 30'(pending_add) - 30'(pending_sub);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sum <= 30'd0;
      pending_add <= 26'd0;
      pending_sub <= 26'd0;
    end else begin
      fill_sum <= close ? 30'd0 : next_sum;
      pending_add <= s4_insert ? new_average : 26'd0;
      pending_sub <= (s4_insert && !close && fill_valid[slot]) ? fill_average[slot] : 26'd0;
    end
  end

  // drain buffer
  nlc_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_load),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_average <= fill_average;
    drain_hit <= fill_hit;
    drain_flag <= fill_flag;
    drain_subband <= fill_subband;
    drain_sum <= next_sum;
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 16'd0;
    end else begin
      drain_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_threshold <= 1'b0;
      drain_writing <= 1'b0;
      drain_pair <= 3'd0;
    end else begin
      drain_threshold <= drain_load;
      if (drain_threshold) begin
        drain_writing <= 1'b1;
        drain_pair <= 3'd0;
      end else if (drain_writing) begin
        drain_pair <= drain_pair + 3'd1;
        if (drain_pair == 3'd7) begin
          drain_writing <= 1'b0;
        end
      end
    end
  end

  // cycle c+1: thresholds
  assign mean = drain_sum[29:4];
  assign on_full_product = mean * on_ratio;

  // four times an average exceeds the product exactly when the average exceeds its bits 33:2, so bits 1:0 are not kept
  nlc_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (drain_threshold),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    on_product <= on_full_product[33:2];
    off_product <= mean * off_ratio;
    drain_hit_limit <= hit_limit;
  end

  assign drain_complete = (drain_valid == 16'hFFFF);

  // cycles c+2 to c+9: decisions and write-back of slots 2i and 2i+1
  for (genvar bank = 0; bank < 2; bank++) begin : g_decide
    logic [3:0]  drain_slot;
    logic [25:0] average;
    logic [3:0]  hit;
    logic        flag;
    logic [27:0] scaled;
    logic        over;
    logic        under;
    logic [3:0]  hit_next;
    logic        flag_next;

    assign drain_slot = {drain_pair, 1'(bank)};
    assign average = drain_average[drain_slot];
    assign hit = drain_hit[drain_slot];
    assign flag = drain_flag[drain_slot];
    assign scaled = {average, 2'b00};
    assign over = 32'(average) > on_product;
    assign under = 34'(scaled) < off_product;

    always_comb begin
      if (!over) begin
        hit_next = 4'd0;
      end else if (hit == 4'd15) begin
        hit_next = 4'd15;
      end else begin
        hit_next = hit + 4'd1;
      end
      if (flag) begin
        flag_next = !under;
      end else begin
        flag_next = over && (hit_next >= drain_hit_limit);
      end
    end

    assign drain_write[bank] = drain_writing && drain_valid[drain_slot];
    assign drain_wdata[bank] = drain_complete ? {1'b0, flag_next, hit_next, average} : {1'b0, flag, hit, average};
    assign flag_rise[bank] = drain_write[bank] && drain_complete && !flag && flag_next;
  end

  assign drain_row = {drain_subband, drain_pair};
  assign drain_wdata0 = drain_wdata[0];
  assign drain_wdata1 = drain_wdata[1];

  assign event_flag = |flag_rise;
  assign event_overrun = close && !drain_free;
  assign detector_idle = !det_enable && !s4_insert && fill_empty && drain_free;

endmodule
