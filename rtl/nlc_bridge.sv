module nlc_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        open_request,
  input  logic [5:0]  open_address,
  input  logic        open_write,
  input  logic [31:0] open_wdata,
  output logic        channel_free,
  output logic        answered,
  output logic        aborted,
  output logic [31:0] answered_rdata,
  output logic        answered_error,
  output logic        dsp_not_ready,
  output logic [3:0]  irq_image,

  output logic        take,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        answer,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error,
  input  logic        not_ready,
  input  logic [3:0]  irq_sticky
);

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_BUSY,
    SERVE_DONE
  } serve_state_t;

  logic         request;
  logic         acknowledge;
  logic         busy;
  logic         acknowledge_hclk;
  logic         busy_hclk;
  logic         request_dsp;
  logic         request_previous;
  logic         request_rise;
  serve_state_t serve_state;
  logic         answer_taken;
  logic [31:0]  answer_rdata_held;
  logic         answer_error_held;

  // hclk side held fields, never reset
  always_ff @(posedge hclk) begin
    if (open_request) begin
      request_address <= open_address;
      request_write <= open_write;
      request_wdata <= open_wdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (open_request) begin
      request <= 1'b1;
    end else if (answered || aborted) begin
      request <= 1'b0;
    end
  end

  // acknowledge, busy and not-ready reset high so that no old access is mistaken for a new one
  nlc_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  nlc_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy),
    .q     (busy_hclk)
  );

  nlc_sync #(.RESET_VALUE(1'b1)) u_not_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (not_ready),
    .q     (dsp_not_ready)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_irq_sync
    nlc_sync #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (irq_sticky[bit_index]),
      .q     (irq_image[bit_index])
    );
  end

  assign channel_free = !request && !acknowledge_hclk && !busy_hclk && !dsp_not_ready;
  assign answered = request && acknowledge_hclk;
  assign aborted = request && !acknowledge_hclk && dsp_not_ready;

  // the response fields are stable from before the acknowledge rose until the next request
  assign answered_rdata = answer_rdata_held;
  assign answered_error = answer_error_held;

  // dsp side
  nlc_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (request),
    .q     (request_dsp)
  );

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_dsp;
    end
  end

  assign request_rise = request_dsp && !request_previous;

  // a request that rises while the tables clear is never taken, and the hclk side ends it on not-ready
  assign take = (serve_state == SERVE_IDLE) && request_rise && !not_ready;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      serve_state <= SERVE_IDLE;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (take) begin
            busy <= 1'b1;
            if (answer) begin
              acknowledge <= 1'b1;
              serve_state <= SERVE_DONE;
            end else begin
              serve_state <= SERVE_BUSY;
            end
          end
        end

        SERVE_BUSY: begin
          if (answer) begin
            acknowledge <= 1'b1;
            serve_state <= SERVE_DONE;
          end
        end

        default: begin
          if (!request_dsp) begin
            acknowledge <= 1'b0;
            busy <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  assign answer_taken = answer && (take || (serve_state == SERVE_BUSY));

  // dsp side held fields, never reset
  always_ff @(posedge dsp_clk) begin
    if (answer_taken) begin
      answer_rdata_held <= answer_rdata;
      answer_error_held <= answer_error;
    end
  end

endmodule
