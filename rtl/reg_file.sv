// Control and status registers and the memory window.
module reg_file #(
  parameter int MAC_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_write,
  input  logic         host_commit,
  input  logic         host_fetch,
  input  logic [6:0]   host_addr,
  input  logic         host_ahead,
  input  logic [15:0]  host_wdata,
  output logic         host_rvalid,
  output logic [15:0]  host_rdata,

  output logic         ctrl_run,
  output logic         ctrl_dp_reset,
  output logic         adapt_en,
  output logic         carrier_en,
  output logic         acq_en,
  output logic         phase_wr,
  output logic [1:0]   phase_wdata,
  input  logic         index_phase,
  input  logic         sample_phase,
  output logic [3:0]   mu_exp,
  output logic [3:0]   loop_kp,
  output logic [4:0]   loop_ki,
  output logic [15:0]  latency,
  output logic [15:0]  lock_thresh,
  output logic [15:0]  lock_window,

  input  logic         fifo_overflow,
  input  logic         late_byte,
  input  logic         lock,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [159:0] bist_signature,
  input  logic [15:0]  nco_freq,
  input  logic [15:0]  symbols,

  output logic [9:0]   win_sel,
  output logic         win_req,
  output logic         win_we,
  output logic [8:0]   win_addr,
  output logic [63:0]  win_wdata,
  input  logic [31:0]  tap0_rdata,
  input  logic [31:0]  tap1_rdata,
  input  logic [47:0]  dly0_rdata,
  input  logic [47:0]  dly1_rdata,
  input  logic [63:0]  surv0_rdata,
  input  logic [63:0]  surv1_rdata,
  input  logic [31:0]  ref0_rdata,
  input  logic [31:0]  ref1_rdata,
  input  logic [15:0]  cos_rdata,
  input  logic [15:0]  sin_rdata,

  output logic         tap_frac_clr,
  output logic [4:0]   tap_frac_idx
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_PHASE       = 7'h03;
  localparam logic [6:0] ADDR_MU          = 7'h04;
  localparam logic [6:0] ADDR_LOOP_KP     = 7'h05;
  localparam logic [6:0] ADDR_LOOP_KI     = 7'h06;
  localparam logic [6:0] ADDR_LATENCY     = 7'h07;
  localparam logic [6:0] ADDR_LOCK_THRESH = 7'h08;
  localparam logic [6:0] ADDR_LOCK_WINDOW = 7'h09;
  localparam logic [6:0] ADDR_CONFIG      = 7'h0A;
  localparam logic [6:0] ADDR_NCO_FREQ    = 7'h0B;
  localparam logic [6:0] ADDR_SYMBOLS     = 7'h0C;
  localparam logic [6:0] ADDR_WIN_SEL     = 7'h10;
  localparam logic [6:0] ADDR_WIN_ADDR    = 7'h11;
  localparam logic [6:0] ADDR_WIN_DATA    = 7'h12;
  localparam logic [6:0] ADDR_BIST_SIG0   = 7'h14;

  localparam logic [15:0] CHIP_ID            = 16'h5D31;
  localparam logic [15:0] LATENCY_RESET      = 16'd2880;
  localparam logic [15:0] LOCK_THRESH_RESET  = 16'd1850;
  localparam logic [15:0] LOCK_WINDOW_RESET  = 16'h02FF;
  localparam logic [7:0]  SLOT_CYCLES        = 8'(72 / MAC_LANES + 2);
  localparam logic [15:0] CONFIG_VALUE       = {SLOT_CYCLES, 6'd0, 2'(MAC_LANES)};

  logic [4:0]  ctrl_q;
  logic        overflow_flag;
  logic        late_flag;
  logic        win_err_flag;
  logic [3:0]  win_select;
  logic [8:0]  win_pointer;
  logic [1:0]  win_chunk;
  logic [63:0] win_buffer;

  logic        write_status;
  logic        window_access;
  logic [1:0]  last_chunk;
  logic        at_last_chunk;
  logic [8:0]  word_limit;
  logic [8:0]  pointer_next;
  logic [8:0]  fetch_word;
  logic [1:0]  fetch_chunk;
  logic        window_fetch;
  logic [1:0]  read_chunk;
  logic [3:0]  read_pipe;
  logic [15:0] register_value;
  logic [63:0] window_word;
  logic [15:0] window_value;

  // CONTROL
  assign ctrl_run      = ctrl_q[0];
  assign ctrl_dp_reset = ctrl_q[1];
  assign adapt_en      = ctrl_q[2];
  assign carrier_en    = ctrl_q[3];
  assign acq_en        = ctrl_q[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q      <= 5'd0;
      mu_exp      <= 4'd2;
      loop_kp     <= 4'd3;
      loop_ki     <= 5'd10;
      latency     <= LATENCY_RESET;
      lock_thresh <= LOCK_THRESH_RESET;
      lock_window <= LOCK_WINDOW_RESET;
      win_select  <= 4'd0;
    end else if (host_write) begin
      case (host_addr)
        ADDR_CTRL:        ctrl_q      <= host_wdata[4:0];
        ADDR_MU:          mu_exp      <= host_wdata[3:0];
        ADDR_LOOP_KP:     loop_kp     <= host_wdata[3:0];
        ADDR_LOOP_KI:     loop_ki     <= host_wdata[4:0];
        ADDR_LATENCY:     latency     <= host_wdata;
        ADDR_LOCK_THRESH: lock_thresh <= host_wdata;
        ADDR_LOCK_WINDOW: lock_window <= host_wdata;
        ADDR_WIN_SEL:     win_select  <= host_wdata[3:0];
        default: ;
      endcase
    end
  end

  // The sequencer owns the phase bits, so a write is passed on as a load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_wr    <= 1'b0;
      phase_wdata <= 2'd0;
    end else begin
      phase_wr <= host_write && (host_addr == ADDR_PHASE);
      if (host_write) begin
        phase_wdata <= host_wdata[1:0];
      end
    end
  end

  // STATUS
  // A new event wins over a clear in the same cycle, so that none is lost.
  assign write_status  = host_write && (host_addr == ADDR_STATUS);
  assign window_access = (host_write || host_commit) && (host_addr == ADDR_WIN_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
      late_flag     <= 1'b0;
      win_err_flag  <= 1'b0;
    end else begin
      if (fifo_overflow) begin
        overflow_flag <= 1'b1;
      end else if (write_status && host_wdata[0]) begin
        overflow_flag <= 1'b0;
      end

      if (late_byte) begin
        late_flag <= 1'b1;
      end else if (write_status && host_wdata[1]) begin
        late_flag <= 1'b0;
      end

      if (window_access && ctrl_run) begin
        win_err_flag <= 1'b1;
      end else if (write_status && host_wdata[4]) begin
        win_err_flag <= 1'b0;
      end
    end
  end

  // WINDOW POINTER
  always_comb begin
    case (win_select)
      4'd0, 4'd1, 4'd6, 4'd7: last_chunk = 2'd1;
      4'd2, 4'd3:             last_chunk = 2'd2;
      4'd4, 4'd5:             last_chunk = 2'd3;
      default:                last_chunk = 2'd0;
    endcase
  end

  assign at_last_chunk = (win_chunk == last_chunk);
  assign word_limit    = (win_select[3:2] == 2'd1 || win_select[3:1] == 3'd3) ? 9'd511 : 9'd255;
  assign pointer_next  = (win_pointer + 9'd1) & word_limit;

  // A prefetch one word ahead reads the chunk after the pointer without
  // moving it.
  assign fetch_word  = (host_ahead && at_last_chunk) ? pointer_next : win_pointer;
  assign fetch_chunk = !host_ahead ? win_chunk : (at_last_chunk ? 2'd0 : win_chunk + 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pointer <= 9'd0;
      win_chunk   <= 2'd0;
    end else if (host_write && host_addr == ADDR_WIN_ADDR) begin
      win_pointer <= host_wdata[8:0];
      win_chunk   <= 2'd0;
    end else if (host_write && host_addr == ADDR_WIN_SEL) begin
      win_chunk <= 2'd0;
    end else if (window_access && !ctrl_run) begin
      if (at_last_chunk) begin
        win_pointer <= pointer_next;
        win_chunk   <= 2'd0;
      end else begin
        win_chunk <= win_chunk + 2'd1;
      end
    end
  end

  // WINDOW WRITE
  // Chunks gather in a buffer, which the memory takes in the cycle after the
  // last one. Bits above the memory's width are left over from earlier words.
  always_ff @(posedge clk) begin
    if (host_write && host_addr == ADDR_WIN_DATA && !ctrl_run) begin
      case (win_chunk)
        2'd0:    win_buffer[15:0]  <= host_wdata;
        2'd1:    win_buffer[31:16] <= host_wdata;
        2'd2:    win_buffer[47:32] <= host_wdata;
        default: win_buffer[63:48] <= host_wdata;
      endcase
    end
  end

  assign win_wdata = win_buffer;

  assign window_fetch = host_fetch && (host_addr == ADDR_WIN_DATA) && !ctrl_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req      <= 1'b0;
      win_we       <= 1'b0;
      win_sel      <= 10'd0;
      win_addr     <= 9'd0;
      tap_frac_clr <= 1'b0;
      tap_frac_idx <= 5'd0;
    end else begin
      win_req      <= 1'b0;
      win_we       <= 1'b0;
      win_sel      <= 10'd0;
      tap_frac_clr <= 1'b0;
      if (host_write && host_addr == ADDR_WIN_DATA && !ctrl_run && at_last_chunk) begin
        win_req              <= 1'b1;
        win_we               <= 1'b1;
        win_sel[win_select]  <= 1'b1;
        win_addr             <= win_pointer;
        tap_frac_clr         <= (win_select[3:1] == 3'd0) && (win_pointer < 9'd12);
        tap_frac_idx         <= {win_pointer[3:0], win_select[0]};
      end else if (window_fetch) begin
        win_req             <= 1'b1;
        win_sel[win_select] <= 1'b1;
        win_addr            <= fetch_word;
      end
    end
  end

  // READ
  always_comb begin
    case (win_select)
      4'd0:    window_word = {32'd0, tap0_rdata};
      4'd1:    window_word = {32'd0, tap1_rdata};
      4'd2:    window_word = {16'd0, dly0_rdata};
      4'd3:    window_word = {16'd0, dly1_rdata};
      4'd4:    window_word = surv0_rdata;
      4'd5:    window_word = surv1_rdata;
      4'd6:    window_word = {32'd0, ref0_rdata};
      4'd7:    window_word = {32'd0, ref1_rdata};
      4'd8:    window_word = {48'd0, cos_rdata};
      4'd9:    window_word = {48'd0, sin_rdata};
      default: window_word = 64'd0;
    endcase
  end

  always_comb begin
    case (read_chunk)
      2'd0:    window_value = window_word[15:0];
      2'd1:    window_value = window_word[31:16];
      2'd2:    window_value = window_word[47:32];
      default: window_value = window_word[63:48];
    endcase
  end

  always_comb begin
    register_value = 16'd0;
    case (host_addr)
      ADDR_ID:          register_value = CHIP_ID;
      ADDR_CTRL:        register_value = {11'd0, ctrl_q};
      ADDR_STATUS:      register_value = {6'd0, bist_fail, bist_done, 3'd0, win_err_flag,
                                          ctrl_run & ~ctrl_dp_reset, lock, late_flag, overflow_flag};
      ADDR_PHASE:       register_value = {14'd0, sample_phase, index_phase};
      ADDR_MU:          register_value = {12'd0, mu_exp};
      ADDR_LOOP_KP:     register_value = {12'd0, loop_kp};
      ADDR_LOOP_KI:     register_value = {11'd0, loop_ki};
      ADDR_LATENCY:     register_value = latency;
      ADDR_LOCK_THRESH: register_value = lock_thresh;
      ADDR_LOCK_WINDOW: register_value = lock_window;
      ADDR_CONFIG:      register_value = CONFIG_VALUE;
      ADDR_NCO_FREQ:    register_value = nco_freq;
      ADDR_SYMBOLS:     register_value = symbols;
      ADDR_WIN_SEL:     register_value = {12'd0, win_select};
      ADDR_WIN_ADDR:    register_value = {7'd0, win_pointer};
      default: begin
        for (int index = 0; index < 10; index++) begin
          if (host_addr == ADDR_BIST_SIG0 + 7'(index)) begin
            register_value = bist_signature[16 * index +: 16];
          end
        end
      end
    endcase
  end

  // A window read answers four cycles after the fetch (one to the wrapper,
  // three through it), other reads in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe   <= 4'd0;
      read_chunk  <= 2'd0;
      host_rvalid <= 1'b0;
      host_rdata  <= 16'd0;
    end else begin
      read_pipe   <= {read_pipe[2:0], window_fetch};
      host_rvalid <= 1'b0;
      if (window_fetch) begin
        read_chunk <= fetch_chunk;
      end
      if (read_pipe[3]) begin
        host_rvalid <= 1'b1;
        host_rdata  <= window_value;
      end else if (host_fetch && !window_fetch) begin
        host_rvalid <= 1'b1;
        host_rdata  <= register_value;
      end
    end
  end

endmodule
