module nlc #(
  parameter int TAPS = 8
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fb_valid,
  input  logic [8:0]  fb_index,
  input  logic [13:0] fb_sample,
  output logic        eq_valid,
  output logic [8:0]  eq_index,
  output logic [13:0] eq_sample,
  input  logic        err_valid,
  input  logic [8:0]  err_index,
  input  logic [13:0] err_value,
  output logic        tm_valid,
  output logic [8:0]  tm_index,
  output logic        tm_drop,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        dsp_reset_n;

  logic        s1_valid;
  logic [8:0]  s1_index;
  logic [13:0] s1_sample;
  logic        s3_valid;
  logic [8:0]  s3_index;
  logic [31:0] s3_entry;
  logic        s4_drop;
  logic [32:0] window_valid;
  logic [32:0][8:0] window_index;
  logic [32:0][13:0] window_sample;
  logic [32:0] window_drop;
  logic [95:0] fetch_data;
  logic        reread_request;
  logic [8:0]  reread_index;
  logic        reread_issued;
  logic [95:0] reread_data;
  logic        write_valid;
  logic [8:0]  write_index;
  logic [95:0] write_data;

  logic        stream_enable;
  logic        det_enable;
  logic        auto_enable;
  logic [3:0]  avg_shift;
  logic [7:0]  on_ratio;
  logic [7:0]  off_ratio;
  logic [3:0]  hit_limit;
  logic        adapt_enable;
  logic [4:0]  step_shift;
  logic        clear_active;
  logic [7:0]  clear_row;

  logic        detector_idle;
  logic        adapter_busy;
  logic        event_flag;
  logic        event_overrun;
  logic        event_align;
  logic        event_skip;

  logic [1:0]  drain_write;
  logic [7:0]  drain_row;
  logic [31:0] drain_wdata0;
  logic [31:0] drain_wdata1;

  logic        mask_write;
  logic [3:0]  mask_word;
  logic [31:0] mask_wdata;
  logic [31:0] mask_rdata;
  logic [31:0] drop_rdata;

  logic        profile_cmd_valid;
  logic        profile_cmd_write;
  logic [8:0]  profile_cmd_index;
  logic [31:0] profile_cmd_wdata;
  logic        profile_cmd_done;
  logic [31:0] profile_cmd_rdata;
  logic        coef_cmd_valid;
  logic        coef_cmd_write;
  logic [8:0]  coef_cmd_index;
  logic [95:0] coef_cmd_wdata;
  logic        coef_cmd_done;
  logic [95:0] coef_cmd_rdata;

  logic        open_request;
  logic [5:0]  open_address;
  logic        open_write;
  logic [31:0] open_wdata;
  logic        channel_free;
  logic        answered;
  logic        aborted;
  logic [31:0] answered_rdata;
  logic        answered_error;
  logic        dsp_not_ready;
  logic [3:0]  irq_image;
  logic        take;
  logic [5:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        not_ready;
  logic [3:0]  irq_sticky;

  // the chains are stitched after placement
  assign scan_out = 8'd0;

  nlc_reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_reset_n)
  );

  // stream and data path
  nlc_input #(.TAPS(TAPS)) u_input (
    .clk           (dsp_clk),
    .rst_n         (dsp_reset_n),
    .scan_en       (scan_en),
    .fb_valid      (fb_valid),
    .fb_index      (fb_index),
    .fb_sample     (fb_sample),
    .stream_enable (stream_enable),
    .s4_drop       (s4_drop),
    .s1_valid      (s1_valid),
    .s1_index      (s1_index),
    .s1_sample     (s1_sample),
    .window_valid  (window_valid),
    .window_index  (window_index),
    .window_sample (window_sample),
    .window_drop   (window_drop)
  );

  nlc_coef_mem #(.TAPS(TAPS)) u_coef_mem (
    .clk            (dsp_clk),
    .rst_n          (dsp_reset_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_index       (s1_index),
    .fetch_data     (fetch_data),
    .reread_request (reread_request),
    .reread_index   (reread_index),
    .reread_issued  (reread_issued),
    .reread_data    (reread_data),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .coef_cmd_valid (coef_cmd_valid),
    .coef_cmd_write (coef_cmd_write),
    .coef_cmd_index (coef_cmd_index),
    .coef_cmd_wdata (coef_cmd_wdata),
    .coef_cmd_done  (coef_cmd_done),
    .coef_cmd_rdata (coef_cmd_rdata)
  );

  nlc_canceller #(.TAPS(TAPS)) u_canceller (
    .clk           (dsp_clk),
    .rst_n         (dsp_reset_n),
    .scan_en       (scan_en),
    .fetch_data    (fetch_data),
    .window_valid  (window_valid),
    .window_index  (window_index),
    .window_sample (window_sample),
    .window_drop   (window_drop),
    .eq_valid      (eq_valid),
    .eq_index      (eq_index),
    .eq_sample     (eq_sample)
  );

  nlc_adapter #(.TAPS(TAPS)) u_adapter (
    .clk            (dsp_clk),
    .rst_n          (dsp_reset_n),
    .scan_en        (scan_en),
    .stream_enable  (stream_enable),
    .adapt_enable   (adapt_enable),
    .step_shift     (step_shift),
    .err_valid      (err_valid),
    .err_index      (err_index),
    .err_value      (err_value),
    .window_valid   (window_valid),
    .window_index   (window_index),
    .window_sample  (window_sample),
    .window_drop    (window_drop),
    .reread_request (reread_request),
    .reread_index   (reread_index),
    .reread_issued  (reread_issued),
    .reread_data    (reread_data),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data),
    .adapter_busy   (adapter_busy),
    .event_align    (event_align),
    .event_skip     (event_skip)
  );

  // profile, detector and notch
  nlc_profile_mem u_profile_mem (
    .clk          (dsp_clk),
    .rst_n        (dsp_reset_n),
    .scan_en      (scan_en),
    .s1_valid     (s1_valid),
    .s1_index     (s1_index),
    .s3_valid     (s3_valid),
    .s3_index     (s3_index),
    .s3_entry     (s3_entry),
    .drain_write  (drain_write),
    .drain_row    (drain_row),
    .drain_wdata0 (drain_wdata0),
    .drain_wdata1 (drain_wdata1),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .cmd_valid    (profile_cmd_valid),
    .cmd_write    (profile_cmd_write),
    .cmd_index    (profile_cmd_index),
    .cmd_wdata    (profile_cmd_wdata),
    .cmd_done     (profile_cmd_done),
    .cmd_rdata    (profile_cmd_rdata)
  );

  nlc_detector u_detector (
    .clk           (dsp_clk),
    .rst_n         (dsp_reset_n),
    .scan_en       (scan_en),
    .s1_sample     (s1_sample),
    .s3_valid      (s3_valid),
    .s3_index      (s3_index),
    .s3_entry      (s3_entry),
    .det_enable    (det_enable),
    .avg_shift     (avg_shift),
    .on_ratio      (on_ratio),
    .off_ratio     (off_ratio),
    .hit_limit     (hit_limit),
    .detector_idle (detector_idle),
    .event_flag    (event_flag),
    .event_overrun (event_overrun),
    .drain_write   (drain_write),
    .drain_row     (drain_row),
    .drain_wdata0  (drain_wdata0),
    .drain_wdata1  (drain_wdata1)
  );

  nlc_notch u_notch (
    .clk         (dsp_clk),
    .rst_n       (dsp_reset_n),
    .scan_en     (scan_en),
    .s3_valid    (s3_valid),
    .s3_index    (s3_index),
    .s3_flag     (s3_entry[30]),
    .auto_enable (auto_enable),
    .mask_write  (mask_write),
    .mask_word   (mask_word),
    .mask_wdata  (mask_wdata),
    .mask_rdata  (mask_rdata),
    .drop_rdata  (drop_rdata),
    .s4_drop     (s4_drop),
    .tm_valid    (tm_valid),
    .tm_index    (tm_index),
    .tm_drop     (tm_drop)
  );

  // registers and bus
  nlc_regs #(.TAPS(TAPS)) u_regs (
    .clk               (dsp_clk),
    .rst_n             (dsp_reset_n),
    .scan_en           (scan_en),
    .take              (take),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .answer            (answer),
    .answer_rdata      (answer_rdata),
    .answer_error      (answer_error),
    .not_ready         (not_ready),
    .irq_sticky        (irq_sticky),
    .s1_valid          (s1_valid),
    .s1_index          (s1_index),
    .stream_enable     (stream_enable),
    .det_enable        (det_enable),
    .auto_enable       (auto_enable),
    .avg_shift         (avg_shift),
    .on_ratio          (on_ratio),
    .off_ratio         (off_ratio),
    .hit_limit         (hit_limit),
    .adapt_enable      (adapt_enable),
    .step_shift        (step_shift),
    .detector_idle     (detector_idle),
    .adapter_busy      (adapter_busy),
    .event_flag        (event_flag),
    .event_overrun     (event_overrun),
    .event_align       (event_align),
    .event_skip        (event_skip),
    .clear_active      (clear_active),
    .clear_row         (clear_row),
    .mask_write        (mask_write),
    .mask_word         (mask_word),
    .mask_wdata        (mask_wdata),
    .mask_rdata        (mask_rdata),
    .drop_rdata        (drop_rdata),
    .profile_cmd_valid (profile_cmd_valid),
    .profile_cmd_write (profile_cmd_write),
    .profile_cmd_index (profile_cmd_index),
    .profile_cmd_wdata (profile_cmd_wdata),
    .profile_cmd_done  (profile_cmd_done),
    .profile_cmd_rdata (profile_cmd_rdata),
    .coef_cmd_valid    (coef_cmd_valid),
    .coef_cmd_write    (coef_cmd_write),
    .coef_cmd_index    (coef_cmd_index),
    .coef_cmd_wdata    (coef_cmd_wdata),
    .coef_cmd_done     (coef_cmd_done),
    .coef_cmd_rdata    (coef_cmd_rdata)
  );

  nlc_bridge u_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .dsp_clk         (dsp_clk),
    .dsp_rst_n       (dsp_reset_n),
    .open_request    (open_request),
    .open_address    (open_address),
    .open_write      (open_write),
    .open_wdata      (open_wdata),
    .channel_free    (channel_free),
    .answered        (answered),
    .aborted         (aborted),
    .answered_rdata  (answered_rdata),
    .answered_error  (answered_error),
    .dsp_not_ready   (dsp_not_ready),
    .irq_image       (irq_image),
    .take            (take),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .answer          (answer),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error),
    .not_ready       (not_ready),
    .irq_sticky      (irq_sticky)
  );

  nlc_ahb #(.TAPS(TAPS)) u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .open_request   (open_request),
    .open_address   (open_address),
    .open_write     (open_write),
    .open_wdata     (open_wdata),
    .channel_free   (channel_free),
    .answered       (answered),
    .aborted        (aborted),
    .answered_rdata (answered_rdata),
    .answered_error (answered_error),
    .dsp_not_ready  (dsp_not_ready),
    .irq_image      (irq_image)
  );

endmodule
