module nlc_ahb #(
  parameter int TAPS = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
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

  output logic        open_request,
  output logic [5:0]  open_address,
  output logic        open_write,
  output logic [31:0] open_wdata,
  input  logic        channel_free,
  input  logic        answered,
  input  logic        aborted,
  input  logic [31:0] answered_rdata,
  input  logic        answered_error,
  input  logic        dsp_not_ready,
  input  logic [3:0]  irq_image
);

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'd1;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'd2;
  localparam logic [5:0] WORD_HSTATUS = 6'd3;
  localparam logic [5:0] WORD_STATUS = 6'd5;
  localparam logic [5:0] WORD_SKIP_COUNT = 6'd12;
  localparam logic [5:0] WORD_ALIGN_COUNT = 6'd13;
  localparam logic [7:0] TAPS_FIELD = 8'(TAPS);

  // the longest wait for the dsp side, counted from the address phase
  localparam logic [8:0] WAIT_LIMIT = 9'd256;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_WAIT,
    STATE_SETTLE,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic [3:0]  irq_enable;
  logic        local_write;
  logic [5:0]  access_address;
  logic        access_write;
  logic [8:0]  wait_count;
  logic        settle_count;

  logic        address_phase;
  logic [5:0]  word;
  logic        mapped;
  logic        read_only;
  logic        local_read;
  logic        access_error;
  logic [3:0]  irq_enable_current;
  logic [31:0] local_rdata;

  // address decode
  assign address_phase = hsel && hready && htrans[1];
  assign word = haddr[7:2];
  assign mapped = (haddr[11:8] == 4'd0) && ((word <= WORD_ALIGN_COUNT) || ((word >= 6'd16) && (word <= 6'd47)));
  assign read_only = (word == WORD_ID) || (word == WORD_HSTATUS) || (word == WORD_STATUS)
                     || (word == WORD_SKIP_COUNT) || (word == WORD_ALIGN_COUNT) || (word >= 6'd32);
  assign access_error = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped || (hwrite && read_only);
  assign local_read = !hwrite && (word <= WORD_HSTATUS);

  // a read right behind an IRQ_ENABLE write sees the new value
  assign irq_enable_current = local_write ? hwdata[3:0] : irq_enable;

  always_comb begin
    case (word[1:0])
      2'd0: local_rdata = {24'h4E4C43, TAPS_FIELD};
      2'd1: local_rdata = {28'd0, irq_image};
      2'd2: local_rdata = {28'd0, irq_enable_current};
      default: local_rdata = {31'd0, dsp_not_ready};
    endcase
  end

  // request channel
  assign open_request = (state == STATE_OPEN) && channel_free;
  assign open_address = access_address;
  assign open_write = access_write;
  assign open_wdata = hwdata;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      local_write <= 1'b0;
      access_address <= 6'd0;
      access_write <= 1'b0;
      wait_count <= 9'd0;
      settle_count <= 1'b0;
    end else begin
      local_write <= 1'b0;
      hrdata <= 32'd0;

      case (state)
        STATE_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (address_phase) begin
            if (access_error) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (local_read) begin
              hrdata <= local_rdata;
            end else if (hwrite && (word == WORD_IRQ_ENABLE)) begin
              local_write <= 1'b1;
            end else begin
              hreadyout <= 1'b0;
              access_address <= word;
              access_write <= hwrite;
              wait_count <= 9'd1;
              state <= STATE_OPEN;
            end
          end
        end

        STATE_OPEN: begin
          if (channel_free) begin
            state <= STATE_WAIT;
          end else if (wait_count == WAIT_LIMIT) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else begin
            wait_count <= wait_count + 9'd1;
          end
        end

        STATE_WAIT: begin
          if (answered) begin
            if (answered_error) begin
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (access_write && (access_address == WORD_IRQ_STATUS)) begin
              settle_count <= 1'b0;
              state <= STATE_SETTLE;
            end else begin
              hreadyout <= 1'b1;
              if (!access_write) begin
                hrdata <= answered_rdata;
              end
              state <= STATE_IDLE;
            end
          end else if (aborted) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end
        end

        // the clear passes the status synchronizers and the irq register before the write completes
        STATE_SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            hreadyout <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // interrupt enable and line
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 4'd0;
    end else if (local_write) begin
      irq_enable <= hwdata[3:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_image & irq_enable);
    end
  end

endmodule
