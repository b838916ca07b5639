// SPI mode 0 slave with a toggle handshake to the core clock.
module spi_slave (
  input  logic        spi_clk,      // spi_sclk, core_clk in scan
  input  logic        spi_clk_n,    // inverted spi_sclk, core_clk in scan
  input  logic        spi_rst_n,    // frame reset
  input  logic        link_rst_n,   // rst_n alone
  input  logic        mosi,
  output logic        miso,

  input  logic        clk,
  input  logic        rst_n,
  output logic        host_write,
  output logic        host_commit,
  output logic        host_fetch,
  output logic [6:0]  host_addr,
  output logic        host_ahead,
  output logic [15:0] host_wdata,
  input  logic        host_rvalid,
  input  logic [15:0] host_rdata
);

  localparam logic [6:0] WIN_DATA = 7'h12;

  localparam logic [1:0] STAGE_COMMAND    = 2'd0;
  localparam logic [1:0] STAGE_TURNAROUND = 2'd1;
  localparam logic [1:0] STAGE_DATA       = 2'd2;

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_FETCH  = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SECOND = 2'd1;
  localparam logic [1:0] STATE_WAIT   = 2'd2;
  localparam logic [1:0] STATE_ACK    = 2'd3;

  // SPI SIDE
  logic [1:0]  stage;
  logic [3:0]  bit_count;
  logic [14:0] shift_in;
  logic        is_read;
  logic        later_word;
  logic [6:0]  word_addr;
  logic [15:0] tx_shift;
  logic        miso_q;

  logic [7:0]  command;
  logic [15:0] word_in;
  logic        group_end;
  logic [6:0]  addr_next;
  logic [6:0]  addr_after;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [6:0]  issue_fetch_addr;
  logic        issue_ahead;

  logic        req_toggle;
  logic [1:0]  req_kind;
  logic [6:0]  req_addr;
  logic [6:0]  req_fetch_addr;
  logic        req_ahead;
  logic [15:0] req_wdata;
  logic        ack_sync;
  logic        ack_seen;
  logic [15:0] rx_next;

  // CORE SIDE
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic [1:0]  state;
  logic [6:0]  fetch_addr_q;
  logic        ack_toggle;
  logic [15:0] rdata_hold;

  // FRAME DECODE
  assign command    = {shift_in[6:0], mosi};
  assign word_in    = {shift_in, mosi};
  assign group_end  = (stage == STAGE_DATA) ? (bit_count == 4'd15) : (bit_count == 4'd7);
  assign addr_next  = (word_addr == WIN_DATA) ? word_addr : word_addr + 7'd1;
  assign addr_after = (addr_next == WIN_DATA) ? addr_next : addr_next + 7'd1;

  // Reads fetch one word ahead, and a word is committed only after its last
  // bit has gone out, so that a frame cut short leaves the window pointer.
  always_comb begin
    issue            = 1'b0;
    issue_kind       = KIND_FETCH;
    issue_fetch_addr = word_addr;
    issue_ahead      = 1'b0;
    if (stage == STAGE_COMMAND) begin
      if (group_end && command[7]) begin
        issue            = 1'b1;
        issue_fetch_addr = command[6:0];
      end
    end else if (stage == STAGE_DATA) begin
      if (!is_read) begin
        if (group_end) begin
          issue      = 1'b1;
          issue_kind = KIND_WRITE;
        end
      end else if (group_end) begin
        issue            = 1'b1;
        issue_kind       = KIND_COMMIT;
        issue_fetch_addr = addr_after;
        issue_ahead      = (addr_next == WIN_DATA);
      end else if (!later_word && bit_count == 4'd0) begin
        issue            = 1'b1;
        issue_fetch_addr = addr_next;
        issue_ahead      = (word_addr == WIN_DATA);
      end
    end
  end

  // SHIFTER
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      stage      <= STAGE_COMMAND;
      bit_count  <= 4'd0;
      shift_in   <= 15'd0;
      is_read    <= 1'b0;
      later_word <= 1'b0;
      word_addr  <= 7'd0;
      tx_shift   <= 16'd0;
    end else begin
      shift_in  <= word_in[14:0];
      bit_count <= group_end ? 4'd0 : bit_count + 4'd1;
      tx_shift  <= {tx_shift[14:0], 1'b0};

      case (stage)
        STAGE_COMMAND: begin
          if (group_end) begin
            is_read   <= command[7];
            word_addr <= command[6:0];
            stage     <= command[7] ? STAGE_TURNAROUND : STAGE_DATA;
          end
        end
        STAGE_TURNAROUND: begin
          if (group_end) begin
            tx_shift <= rx_next;
            stage    <= STAGE_DATA;
          end
        end
        default: begin
          if (group_end) begin
            word_addr  <= addr_next;
            later_word <= 1'b1;
            if (is_read) begin
              tx_shift <= rx_next;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge spi_clk_n or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= tx_shift[15];
    end
  end

  assign miso = miso_q;

  // REQUEST TO CORE
  // The handshake flops see only rst_n, so that a frame end cannot toggle them.
  always_ff @(posedge spi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle     <= 1'b0;
      req_kind       <= KIND_WRITE;
      req_addr       <= 7'd0;
      req_fetch_addr <= 7'd0;
      req_ahead      <= 1'b0;
      req_wdata      <= 16'd0;
    end else if (issue) begin
      req_toggle     <= ~req_toggle;
      req_kind       <= issue_kind;
      req_addr       <= word_addr;
      req_fetch_addr <= issue_fetch_addr;
      req_ahead      <= issue_ahead;
      req_wdata      <= word_in;
    end
  end

  // READ DATA FROM CORE
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (spi_clk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge spi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_seen <= 1'b0;
      rx_next  <= 16'd0;
    end else begin
      ack_seen <= ack_sync;
      if (ack_sync != ack_seen) begin
        rx_next <= rdata_hold;
      end
    end
  end

  // CORE HANDSHAKE
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign req_new = (req_sync != req_seen) && (state == STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen     <= 1'b0;
      state        <= STATE_IDLE;
      host_write   <= 1'b0;
      host_commit  <= 1'b0;
      host_fetch   <= 1'b0;
      host_addr    <= 7'd0;
      host_ahead   <= 1'b0;
      host_wdata   <= 16'd0;
      fetch_addr_q <= 7'd0;
      ack_toggle   <= 1'b0;
      rdata_hold   <= 16'd0;
    end else begin
      host_write  <= 1'b0;
      host_commit <= 1'b0;
      host_fetch  <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (req_new) begin
            req_seen     <= req_sync;
            host_ahead   <= req_ahead;
            host_wdata   <= req_wdata;
            fetch_addr_q <= req_fetch_addr;
            case (req_kind)
              KIND_WRITE: begin
                host_write <= 1'b1;
                host_addr  <= req_addr;
                state      <= STATE_ACK;
              end
              KIND_COMMIT: begin
                host_commit <= 1'b1;
                host_addr   <= req_addr;
                state       <= STATE_SECOND;
              end
              default: begin
                host_fetch <= 1'b1;
                host_addr  <= req_fetch_addr;
                state      <= STATE_WAIT;
              end
            endcase
          end
        end
        STATE_SECOND: begin
          host_fetch <= 1'b1;
          host_addr  <= fetch_addr_q;
          state      <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (host_rvalid) begin
            rdata_hold <= host_rdata;
            ack_toggle <= ~ack_toggle;
            state      <= STATE_IDLE;
          end
        end
        default: begin
          ack_toggle <= ~ack_toggle;
          state      <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
