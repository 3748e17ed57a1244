module lzd_csr
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic reset_eng,
 input logic reset_quarter,
 // address bits 1:0 are not decoded, as every register is a whole aligned word
 /* verilator lint_off UNUSEDSIGNAL */
 input logic [11:0] csr_awaddr,
 /* verilator lint_on UNUSEDSIGNAL */
 input logic csr_awvalid,
 output logic csr_awready,
 input logic [31:0] csr_wdata,
 input logic [3:0] csr_wstrb,
 input logic csr_wvalid,
 output logic csr_wready,
 output logic [1:0] csr_bresp,
 output logic csr_bvalid,
 input logic csr_bready,
 /* verilator lint_off UNUSEDSIGNAL */
 input logic [11:0] csr_araddr,
 /* verilator lint_on UNUSEDSIGNAL */
 input logic csr_arvalid,
 output logic csr_arready,
 output logic [31:0] csr_rdata,
 output logic [1:0] csr_rresp,
 output logic csr_rvalid,
 input logic csr_rready,
 output logic csr_irq,
 output logic job_start,
 output logic job_abort,
 output logic [63:5] out_base,
 output logic scrub_start,
 output logic inject_request,
 output logic [2:0] inject_bank,
 output logic [1:0] inject_byte,
 input logic inject_done,
 output logic enable_copy,
 output logic enable_scrub,
 output logic enable_queue_read,
 output logic enable_parser,
 output logic enable_packer,
 output logic enable_refetch,
 input logic [4:0] in_bytes_add,
 input logic parser_error,
 input logic [3:0] parser_error_code,
 input logic input_done,
 input logic replay_toggle,
 input logic parity_fail,
 input logic [5:0] out_bytes_add,
 input logic end_accepted,
 input logic refetch_error,
 input logic refetch_busy,
 input logic scrub_busy,
 input logic scrub_done,
 input logic [3:0] scrub_errors_add
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_OUT_BASE_LO = 10'h004;
  localparam logic [9:0] ADDRESS_OUT_BASE_HI = 10'h005;
  localparam logic [9:0] ADDRESS_OUT_BYTES = 10'h006;
  localparam logic [9:0] ADDRESS_IN_BYTES = 10'h007;
  localparam logic [9:0] ADDRESS_REPLAYS = 10'h008;
  localparam logic [9:0] ADDRESS_SCRUB_ERRORS = 10'h009;
  localparam logic [9:0] ADDRESS_ERR_INJECT = 10'h00A;
  localparam logic [9:0] ADDRESS_VERSION = 10'h00B;
  localparam logic [31:0] VERSION = 32'h4C5A0100;

  // port input registers
  logic write_address_valid;
  logic [9:0] write_address;
  logic write_data_valid;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic read_address_valid;
  logic [9:0] read_address;

  // handshake state
  logic write_fire;
  logic read_fire;

  // registers
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic status_done;
  logic status_error;
  logic [3:0] status_code;
  logic [31:5] out_base_low;
  logic [31:0] out_base_high;
  logic [31:0] out_bytes;
  logic [31:0] in_bytes;
  logic [31:0] replays;
  logic [31:0] scrub_errors;

  // job control
  logic job_busy;
  logic job_monitor;
  logic job_launch;
  logic end_seen;
  logic error_latched;
  logic [3:0] error_code;
  logic scrub_launch;
  logic pass_running;
  logic replay_stage;
  logic replay_seen;
  logic [3:0] scrub_errors_stage;
  logic replay_pending;

  // injection handshake
  logic inject_seen;
  logic inject_write_pending;
  logic inject_write_arm;

  // decoded requests
  logic write_byte_0;
  logic write_byte_1;
  logic write_any;
  logic write_ctrl;
  logic start_request;
  logic scrub_request;
  logic status_clear_done;
  logic status_clear_error;
  logic [2:0] irq_clear;
  logic [2:0] irq_set;
  logic unit_error;
  logic [3:0] unit_error_code;
  logic reset_abort;
  logic job_end;
  logic job_end_error;
  logic pass_end;
  logic replay_event;
  logic inject_event;
  logic inject_arm_read;
  logic [32:0] scrub_errors_sum;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic job_busy_next;
  logic pass_running_next;
  logic active;
  logic active_next;
  logic [31:0] read_value;
  logic [31:0] write_mask;

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // port inputs
  always_ff @(posedge clock) begin
    if (reset) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      write_address_valid <= csr_awvalid;
      write_data_valid <= csr_wvalid;
      read_address_valid <= csr_arvalid;
    end
  end

  always_ff @(posedge clock) begin
    write_address <= csr_awaddr[11:2];
    write_data <= csr_wdata;
    write_strobe <= csr_wstrb;
    read_address <= csr_araddr[11:2];
  end

  // the ready pulses are raised from the registered valids. a valid sampled on the edge of
  // a handshake is stale, so a new access waits until the response has left as well.
  assign write_fire = csr_awready;
  assign read_fire = csr_arready;

  always_ff @(posedge clock) begin
    if (reset) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
    end else begin
      csr_awready <= write_address_valid & write_data_valid & ~csr_awready & ~csr_bvalid;
      csr_wready <= write_address_valid & write_data_valid & ~csr_awready & ~csr_bvalid;
      csr_bvalid <= write_fire | (csr_bvalid & ~csr_bready);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      csr_arready <= read_address_valid & ~csr_arready & ~csr_rvalid;
      csr_rvalid <= read_fire | (csr_rvalid & ~csr_rready);
    end
  end

  // write decode
  assign write_byte_0 = write_fire & write_strobe[0];
  assign write_byte_1 = write_fire & write_strobe[1];
  assign write_any = write_fire & (write_strobe != 4'b0000);
  assign write_ctrl = write_byte_0 & (write_address == ADDRESS_CTRL);
  assign start_request = write_ctrl & write_data[0] & ~job_busy;
  assign scrub_request = write_ctrl & ~write_data[0] & write_data[1] & ~job_busy & ~pass_running;
  assign status_clear_done = write_byte_0 & (write_address == ADDRESS_STATUS) & write_data[1];
  assign status_clear_error = write_byte_0 & (write_address == ADDRESS_STATUS) & write_data[2];
  assign irq_clear = (write_byte_0 & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[2:0] : 3'b000;

  // error sources
  // unit error levels from the previous job stay up until the units see job_start, so they
  // are read only from the edge after job_start. resets count from START on.
  assign reset_abort = reset_eng | reset_quarter;

  always_comb begin
    unit_error = 1'b0;
    unit_error_code = ERROR_NONE;
    if (parser_error) begin
      unit_error = 1'b1;
      unit_error_code = parser_error_code;
    end else if (parity_fail) begin
      unit_error = 1'b1;
      unit_error_code = ERROR_PARITY;
    end else if (refetch_error) begin
      unit_error = 1'b1;
      unit_error_code = ERROR_REFETCH;
    end
  end

  // the job ends once the end beat is taken, the input block is consumed and the refetch
  // port has drained, so a new job never meets beats owed to the old one.
  assign job_end = job_monitor & end_seen & input_done & ~refetch_busy;
  assign job_end_error = error_latched | reset_abort | unit_error;
  assign job_busy_next = start_request | (job_busy & ~job_end);

  // job state
  // job_abort is held high in reset, so that a lone rst_half_n also stops a job in the
  // clk_eng and clk_qtr units, which do not see reset_half.
  always_ff @(posedge clock) begin
    if (reset) begin
      job_busy <= 1'b0;
      job_launch <= 1'b0;
      job_start <= 1'b0;
      job_monitor <= 1'b0;
      end_seen <= 1'b0;
      error_latched <= 1'b0;
      error_code <= ERROR_NONE;
      job_abort <= 1'b1;
      out_base <= '0;
    end else begin
      job_start <= job_launch;
      job_launch <= start_request;
      job_busy <= job_busy_next;
      if (start_request) begin
        job_monitor <= 1'b0;
        end_seen <= 1'b0;
        error_latched <= 1'b0;
        error_code <= ERROR_NONE;
        job_abort <= 1'b0;
        out_base <= {out_base_high, out_base_low};
      end else if (job_end) begin
        job_monitor <= 1'b0;
        job_abort <= 1'b0;
      end else if (job_busy) begin
        if (job_start) begin
          job_monitor <= 1'b1;
        end
        if (end_accepted) begin
          end_seen <= 1'b1;
        end
        if (!error_latched && reset_abort) begin
          error_latched <= 1'b1;
          error_code <= ERROR_RESET_ABORT;
          job_abort <= 1'b1;
        end else if (!error_latched && job_monitor && unit_error) begin
          error_latched <= 1'b1;
          error_code <= unit_error_code;
          job_abort <= 1'b1;
        end
      end else begin
        job_abort <= 1'b0;
      end
    end
  end

  // scrubber pass
  // scrub_busy answers scrub_start one edge after the pulse, so the pass is judged by it
  // only once the pulse is over.
  assign pass_end = pass_running & ~scrub_launch & ~scrub_start & ~scrub_busy;
  assign pass_running_next = ~start_request & (scrub_request | (job_end & ~reset_eng) | (pass_running & ~scrub_done & ~pass_end));

  always_ff @(posedge clock) begin
    if (reset) begin
      pass_running <= 1'b0;
      scrub_launch <= 1'b0;
      scrub_start <= 1'b0;
    end else begin
      scrub_launch <= scrub_request;
      scrub_start <= scrub_launch | (job_end & ~reset_eng);
      pass_running <= pass_running_next;
    end
  end

  // unit enables
  assign active = job_busy | pass_running | scrub_launch;
  assign active_next = job_busy_next | pass_running_next | scrub_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_copy <= 1'b0;
      enable_scrub <= 1'b0;
      enable_queue_read <= 1'b0;
      enable_parser <= 1'b0;
      enable_packer <= 1'b0;
      enable_refetch <= 1'b0;
    end else begin
      enable_copy <= active | active_next | refetch_busy | scrub_busy;
      enable_scrub <= active | active_next | scrub_busy;
      enable_queue_read <= active | active_next;
      enable_parser <= active | active_next;
      enable_packer <= active | active_next;
      enable_refetch <= active | active_next | refetch_busy;
    end
  end

  // status and interrupts
  assign irq_set = {scrub_done & pass_running & ~start_request, job_end & job_end_error, job_end & ~job_end_error};
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_byte_0 && write_address == ADDRESS_IRQ_ENABLE) ? write_data[2:0] : irq_enable;

  always_ff @(posedge clock) begin
    if (reset) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      csr_irq <= 1'b0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_code <= ERROR_NONE;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      csr_irq <= |(irq_status_next & irq_enable_next);
      status_done <= (status_done & ~status_clear_done) | (job_end & ~job_end_error);
      status_error <= (status_error & ~status_clear_error) | (job_end & job_end_error);
      if (job_end) begin
        status_code <= error_latched ? error_code : (reset_abort ? ERROR_RESET_ABORT : (unit_error ? unit_error_code : ERROR_NONE));
      end
    end
  end

  // output buffer address
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clock) begin
    if (reset) begin
      out_base_low <= '0;
      out_base_high <= '0;
    end else if (write_fire) begin
      if (write_address == ADDRESS_OUT_BASE_LO) begin
        out_base_low <= (out_base_low & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
      end
      if (write_address == ADDRESS_OUT_BASE_HI) begin
        out_base_high <= (out_base_high & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  // job counters
  // the clk_eng reports are staged once before the counters, because their crossing has
  // one engine period only
  assign replay_event = replay_stage != replay_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_bytes <= '0;
      in_bytes <= '0;
      replays <= '0;
      replay_stage <= replay_toggle;
      replay_seen <= replay_toggle;
      replay_pending <= 1'b0;
    end else begin
      replay_stage <= replay_toggle;
      replay_seen <= replay_stage;
      if (start_request) begin
        out_bytes <= '0;
        in_bytes <= '0;
        replays <= '0;
        replay_pending <= 1'b0;
      end else begin
        out_bytes <= out_bytes + 32'(out_bytes_add);
        in_bytes <= in_bytes + 32'(in_bytes_add);
        // a toggle that moves under reset_eng is the reset, not a replay
        if (replay_event && job_busy && !reset_eng) begin
          replays <= replays + 32'd1;
          replay_pending <= 1'b1;
        end else if (refetch_busy || job_end || !job_busy) begin
          replay_pending <= 1'b0;
        end
      end
    end
  end

  // scrubber error count
  // a clear drops the count staged before its edge and keeps the one that arrives with it
  assign scrub_errors_sum = {1'b0, scrub_errors} + 33'(scrub_errors_stage);

  always_ff @(posedge clock) begin
    if (reset) begin
      scrub_errors_stage <= '0;
    end else begin
      scrub_errors_stage <= scrub_errors_add;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      scrub_errors <= '0;
    end else if (write_any && write_address == ADDRESS_SCRUB_ERRORS) begin
      scrub_errors <= 32'd0;
    end else if (scrub_errors_sum[32]) begin
      scrub_errors <= 32'hFFFF_FFFF;
    end else begin
      scrub_errors <= scrub_errors_sum[31:0];
    end
  end

  // error injection
  // ARM is inject_request != inject_done. a write and a use of the armed injection on one
  // edge show up here one edge apart, so the write is applied again when inject_done is
  // seen to move right after it. under reset_eng the copy engine may reset inject_done,
  // and inject_request follows it to keep ARM as it was.
  assign inject_event = inject_done != inject_seen;
  assign inject_arm_read = (inject_request != inject_done) | (inject_write_pending & inject_write_arm & inject_event);

  always_ff @(posedge clock) begin
    if (reset) begin
      inject_seen <= inject_done;
      inject_request <= inject_done;
      inject_write_pending <= 1'b0;
      inject_write_arm <= 1'b0;
      inject_bank <= 3'd0;
      inject_byte <= 2'd0;
    end else begin
      inject_seen <= inject_done;
      inject_write_pending <= write_byte_1 & (write_address == ADDRESS_ERR_INJECT);
      if (write_byte_1 && write_address == ADDRESS_ERR_INJECT) begin
        inject_write_arm <= write_data[8];
      end
      if (write_byte_1 && write_address == ADDRESS_ERR_INJECT) begin
        inject_request <= write_data[8] ? ~inject_done : inject_done;
      end else if (reset_eng) begin
        inject_request <= inject_done ^ inject_request ^ inject_seen;
      end else if (inject_write_pending && inject_event) begin
        inject_request <= inject_write_arm ? ~inject_done : inject_done;
      end
      if (write_byte_0 && write_address == ADDRESS_ERR_INJECT) begin
        inject_bank <= write_data[2:0];
        inject_byte <= write_data[5:4];
      end
    end
  end

  // read data
  always_comb begin
    case (read_address)
      ADDRESS_STATUS: read_value = {22'd0, job_busy & (replay_pending | refetch_busy), pass_running, status_code, 1'b0, status_error, status_done, job_busy};
      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDRESS_OUT_BASE_LO: read_value = {out_base_low, 5'd0};
      ADDRESS_OUT_BASE_HI: read_value = out_base_high;
      ADDRESS_OUT_BYTES: read_value = out_bytes;
      ADDRESS_IN_BYTES: read_value = in_bytes;
      ADDRESS_REPLAYS: read_value = replays;
      ADDRESS_SCRUB_ERRORS: read_value = scrub_errors;
      ADDRESS_ERR_INJECT: read_value = {23'd0, inject_arm_read, 2'd0, inject_byte, 1'b0, inject_bank};
      ADDRESS_VERSION: read_value = VERSION;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      csr_rdata <= 32'd0;
    end else if (read_fire) begin
      csr_rdata <= read_value;
    end
  end

endmodule
