module lzd_refetch
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic job_start,
 input logic job_abort,
 input logic [63:5] out_base,
 input logic refetch_request,
 input logic [POSITION_BITS-1:5] refetch_position,
 input logic drop_toggle,
 output logic refetch_done,
 output logic refetch_error,
 output logic refetch_busy,
 output logic refetch_write,
 output logic [ROW_BITS-1:0] refetch_row,
 output logic [255:0] refetch_data,
 output logic [3:0] m_rf_arid,
 output logic [63:0] m_rf_araddr,
 output logic [7:0] m_rf_arlen,
 output logic [2:0] m_rf_arsize,
 output logic [1:0] m_rf_arburst,
 output logic m_rf_arvalid,
 input logic m_rf_arready,
 // every burst is issued with ID 0 and data returns in order, so m_rf_rid is not read
 /* verilator lint_off UNUSEDSIGNAL */
 input logic [3:0] m_rf_rid,
 /* verilator lint_on UNUSEDSIGNAL */
 input logic [255:0] m_rf_rdata,
 input logic [1:0] m_rf_rresp,
 input logic m_rf_rlast,
 input logic m_rf_rvalid,
 output logic m_rf_rready
);

  localparam int WINDOW_BEATS = WINDOW_BYTES / BEAT_BYTES;
  localparam int BURST_BEATS = 128;
  localparam int BEAT_COUNT_BITS = $clog2(WINDOW_BEATS + 1);
  localparam int OWED_BITS = $clog2(2 * BURST_BEATS + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_SETUP,
    STATE_READ,
    STATE_DONE,
    STATE_FAIL
  } state_t;

  state_t state;
  state_t state_next;

  logic drop_seen;
  logic [POSITION_BITS-1:5] position;
  logic [63:5] next_address;
  logic [BEAT_COUNT_BITS-1:0] remaining;
  logic [OWED_BITS-1:0] owed;
  logic [1:0] bursts;
  logic [ROW_BITS-1:0] row;
  logic aborting;
  logic response_error;

  logic window_full;
  logic [POSITION_BITS-1:5] start_beat;
  logic [BEAT_COUNT_BITS-1:0] window_beats;
  logic start;
  logic setup;
  logic issue;
  logic beat;
  logic beat_error;
  logic [7:0] boundary_beats;
  logic [7:0] burst_beats;
  logic [OWED_BITS-1:0] owed_next;
  logic read_finished;
  logic follow_drop;

  assign m_rf_arid = 4'd0;
  assign m_rf_arsize = 3'd5;
  assign m_rf_arburst = 2'b01;

  // window to reload
  // refetch_position comes from clk_eng with one engine period, so it is latched first and
  // the window and the first address are worked out in the following cycle.
  assign window_full = position >= (POSITION_BITS - 5)'(WINDOW_BEATS);
  assign start_beat = window_full ? position - (POSITION_BITS - 5)'(WINDOW_BEATS) : '0;
  assign window_beats = window_full ? BEAT_COUNT_BITS'(WINDOW_BEATS) : BEAT_COUNT_BITS'(position);
  assign setup = state == STATE_SETUP;

  // reads start only once the drop beat of this replay has been accepted on m_out, since
  // the consumer makes the bytes up to the checkpoint readable before it takes that beat.
  assign start = (state == STATE_WAIT) & refetch_request & ~job_abort & (drop_toggle != drop_seen);

  // burst issue
  assign boundary_beats = 8'(BURST_BEATS) - {1'b0, next_address[11:5]};
  assign burst_beats = (remaining < BEAT_COUNT_BITS'(boundary_beats)) ? remaining[7:0] : boundary_beats;
  assign issue = (state == STATE_READ) & ~m_rf_arvalid & ~aborting & ~job_abort & ~response_error & ~beat_error & (remaining != '0) & (bursts != 2'd2);

  // read data
  assign beat = m_rf_rvalid & m_rf_rready;
  assign beat_error = beat & (m_rf_rresp != 2'b00);
  assign owed_next = owed + (issue ? OWED_BITS'(burst_beats) : '0) - OWED_BITS'(beat);
  assign read_finished = (state == STATE_READ) & (remaining == '0 || aborting || response_error) & (owed == '0);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (refetch_request && !job_abort) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (job_abort || !refetch_request) begin
          state_next = STATE_IDLE;
        end else if (start) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        state_next = STATE_READ;
      end
      STATE_READ: begin
        if (read_finished) begin
          if (aborting) begin
            state_next = STATE_IDLE;
          end else if (response_error) begin
            state_next = STATE_FAIL;
          end else begin
            state_next = STATE_DONE;
          end
        end
      end
      STATE_DONE: begin
        if (!refetch_request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        if (job_abort || job_start) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // the drop toggle copy is resynchronized wherever no replay can be waiting for its drop
  // beat. job_start alone is not enough, because this clock can miss its clk_half pulse.
  always_comb begin
    case (state)
      STATE_IDLE: follow_drop = job_abort | job_start;
      STATE_WAIT: follow_drop = start;
      STATE_DONE: follow_drop = job_abort;
      default: follow_drop = 1'b1;
    endcase
  end

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      drop_seen <= drop_toggle;
      aborting <= 1'b0;
      response_error <= 1'b0;
      remaining <= '0;
      owed <= '0;
      bursts <= 2'd0;
      m_rf_arvalid <= 1'b0;
      m_rf_rready <= 1'b0;
      refetch_done <= 1'b0;
      refetch_error <= 1'b0;
      refetch_busy <= 1'b0;
    end else begin
      state <= state_next;
      if (follow_drop) begin
        drop_seen <= drop_toggle;
      end
      if (start) begin
        aborting <= 1'b0;
        response_error <= 1'b0;
      end else if (setup) begin
        aborting <= job_abort;
        remaining <= window_beats;
      end else begin
        if (state == STATE_READ && job_abort) begin
          aborting <= 1'b1;
        end
        if (beat_error) begin
          response_error <= 1'b1;
        end
        if (issue) begin
          remaining <= remaining - BEAT_COUNT_BITS'(burst_beats);
        end
      end
      owed <= owed_next;
      bursts <= bursts + 2'(issue) - 2'(beat & m_rf_rlast);
      m_rf_arvalid <= issue | (m_rf_arvalid & ~m_rf_arready);
      m_rf_rready <= owed_next != '0;
      refetch_done <= state_next == STATE_DONE;
      refetch_error <= state_next == STATE_FAIL;
      refetch_busy <= (state_next == STATE_SETUP) | (state_next == STATE_READ);
    end
  end

  // burst addresses
  always_ff @(posedge clock) begin
    if (start) begin
      position <= refetch_position;
    end
  end

  always_ff @(posedge clock) begin
    if (setup) begin
      next_address <= out_base + 59'(start_beat);
    end else if (issue) begin
      next_address <= next_address + 59'(burst_beats);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      m_rf_araddr <= '0;
      m_rf_arlen <= '0;
    end else if (issue) begin
      m_rf_araddr <= {next_address, 5'd0};
      m_rf_arlen <= burst_beats - 8'd1;
    end
  end

  // rows to the bank ports
  always_ff @(posedge clock) begin
    if (reset) begin
      row <= '0;
      refetch_write <= 1'b0;
      refetch_row <= '0;
    end else begin
      if (setup) begin
        row <= start_beat[ROW_BITS+4:5];
      end else if (beat) begin
        row <= row + ROW_BITS'(1);
      end
      refetch_write <= beat & ~beat_error & ~response_error & ~aborting & (state == STATE_READ);
      if (beat) begin
        refetch_row <= row;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (beat) begin
      refetch_data <= m_rf_rdata;
    end
  end

endmodule
