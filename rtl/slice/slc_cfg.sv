// Configuration, statistics and init

module slc_cfg
  import ambr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_rst_n,
  input  logic scan_en,
  input  logic cfg_req_valid,
  input  logic cfg_req_write,
  input  logic [9:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic init_active,
  output logic init_session_write,
  output logic init_bearer_write,
  output logic init_entry_write,
  output logic [7:0] init_address,
  output logic cfg_valid,
  output op_t cfg_op,
  input  logic cfg_taken,
  output logic [31:0] cfg_data,
  // Shared records: this unit reads some of their fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p3_op,
  input  session_word_t p3_session_word,
  input  bearer_word_t p3_bearer_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BEARERS-1:0] p3_backlog,
  input  logic p3_in_wheel,
  input  logic p3_in_service,
  input  logic [COUNT_BITS-1:0] free_count,
  input  logic rate_zero_seen,
  output logic rate_zero_clear,
  input  logic count_enqueued,
  input  logic count_passed,
  input  logic count_queued,
  input  logic count_dequeued
);

  // Init length: 256 bearer rows, which also covers 128 session and entry rows
  localparam int INIT_CYCLES = 256;

  // Word addresses of the slice window
  localparam logic [9:0] OVERHEAD_BASE = 10'h100;
  localparam logic [9:0] SLICE_STATUS = 10'h108;
  localparam logic [9:0] STAT_BASE = 10'h110;
  localparam logic [9:0] BEARER_BASE = 10'h200;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_ISSUE,
    REQUEST_PIPELINE
  } request_state_t;

  logic [8:0] init_count_q;
  logic request_valid_q;
  logic request_write_q;
  logic [9:0] request_address_q;
  logic [31:0] request_data_q;
  request_state_t state_q;
  logic [7:0] overhead_q [4];
  logic [31:0] statistic_q [4];
  logic rsp_valid_q;
  logic [31:0] rsp_data_q;
  logic answer_local;
  logic [31:0] local_data;
  logic answer_pipeline;
  logic [31:0] pipeline_data;
  logic pipeline_request;
  op_t request_op;
  logic statistics_enable;
  logic statistics_clk;

  // Init sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= '0;
    end else if (init_active) begin
      init_count_q <= init_count_q + 9'd1;
    end
  end

  assign init_active = init_count_q < 9'(INIT_CYCLES);
  assign init_bearer_write = init_active;
  assign init_session_write = init_active && !init_count_q[7];
  assign init_entry_write = init_active && !init_count_q[7];
  assign init_address = init_count_q[7:0];

  // Request register, also written during init. It leaves reset with the port, a cycle before the rest
  // of the slice, so that a request in the first cycle after reset is kept.
  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      request_valid_q <= 1'b0;
    end else if (cfg_req_valid) begin
      request_valid_q <= 1'b1;
    end else if (answer_local || answer_pipeline) begin
      request_valid_q <= 1'b0;
    end
    if (cfg_req_valid) begin
      request_write_q <= cfg_req_write;
      request_address_q <= cfg_req_addr;
      request_data_q <= cfg_req_wdata;
    end
  end

  // Decode: session and bearer words go through the pipeline
  always_comb begin
    request_op = '0;
    request_op.valid = 1'b1;
    pipeline_request = 1'b0;
    if (request_address_q < OVERHEAD_BASE) begin
      request_op.session = request_address_q[7:1];
      request_op.state_read = request_address_q[0];
      if (!request_address_q[0] && request_write_q) begin
        request_op.kind = OP_SESSION_WRITE;
        pipeline_request = 1'b1;
      end else if (!request_write_q) begin
        request_op.kind = OP_SESSION_READ;
        pipeline_request = 1'b1;
      end
    end else if (request_address_q >= BEARER_BASE) begin
      request_op.session = request_address_q[8:2];
      request_op.bearer = request_address_q[1:0];
      request_op.kind = request_write_q ? OP_BEARER_WRITE : OP_BEARER_READ;
      pipeline_request = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= REQUEST_IDLE;
    end else begin
      case (state_q)
        REQUEST_IDLE: begin
          if (request_valid_q && !init_active && pipeline_request) begin
            state_q <= REQUEST_ISSUE;
          end
        end
        REQUEST_ISSUE: begin
          if (cfg_taken) begin
            state_q <= REQUEST_PIPELINE;
          end
        end
        default: begin
          if (answer_pipeline) begin
            state_q <= REQUEST_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_valid = state_q == REQUEST_ISSUE;
  assign cfg_op = request_op;
  assign cfg_data = request_data_q;

  // Local registers
  always_comb begin
    answer_local = request_valid_q && !init_active && state_q == REQUEST_IDLE && !pipeline_request;
    local_data = '0;
    if (request_address_q[9:2] == OVERHEAD_BASE[9:2]) begin
      local_data[7:0] = overhead_q[request_address_q[1:0]];
    end else if (request_address_q == SLICE_STATUS) begin
      local_data[COUNT_BITS-1:0] = free_count;
      local_data[16] = rate_zero_seen;
    end else if (request_address_q[9:2] == STAT_BASE[9:2]) begin
      local_data = statistic_q[request_address_q[1:0]];
    end
  end

  assign rate_zero_clear = answer_local && request_write_q && request_address_q == SLICE_STATUS
                        && request_data_q[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        overhead_q[k] <= '0;
      end
    end else if (answer_local && request_write_q && request_address_q[9:2] == OVERHEAD_BASE[9:2]) begin
      overhead_q[request_address_q[1:0]] <= request_data_q[7:0];
    end
  end

  // Answers of pipeline operations at their write stage
  always_comb begin
    answer_pipeline = state_q == REQUEST_PIPELINE && p3_op.valid
                   && (p3_op.kind == OP_SESSION_WRITE || p3_op.kind == OP_SESSION_READ
                       || p3_op.kind == OP_BEARER_WRITE || p3_op.kind == OP_BEARER_READ);
    pipeline_data = '0;
    if (p3_op.kind == OP_SESSION_READ && !p3_op.state_read) begin
      pipeline_data = {p3_session_word.burst, p3_session_word.rate};
    end else if (p3_op.kind == OP_SESSION_READ) begin
      pipeline_data[LEVEL_BITS-1:0] = p3_session_word.level;
      pipeline_data[23:21] = {3{p3_session_word.level[LEVEL_BITS-1]}};
      pipeline_data[24] = p3_in_wheel;
      pipeline_data[25] = p3_in_service;
      pipeline_data[26] = p3_in_wheel && p3_session_word.rate == '0;
      pipeline_data[31:28] = p3_backlog;
    end else if (p3_op.kind == OP_BEARER_READ) begin
      pipeline_data[15:0] = p3_bearer_word.quantum;
      pipeline_data[17:16] = p3_bearer_word.select;
      pipeline_data[27:18] = p3_bearer_word.count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= '0;
    end else begin
      rsp_valid_q <= answer_local || answer_pipeline;
      if (answer_pipeline) begin
        rsp_data_q <= pipeline_data;
      end else if (answer_local && !request_write_q) begin
        rsp_data_q <= local_data;
      end else begin
        rsp_data_q <= '0;
      end
    end
  end

  assign cfg_rsp_valid = rsp_valid_q;
  assign cfg_rsp_rdata = rsp_data_q;

  // Statistics counters behind one clock gate; reset opens it
  assign statistics_enable = !rst_n || count_enqueued || count_passed || count_queued || count_dequeued;

  ambr_clock_gate u_statistics_gate (
    .clk(clk),
    .enable(statistics_enable),
    .test_enable(scan_en),
    .gated_clk(statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        statistic_q[k] <= '0;
      end
    end else begin
      statistic_q[0] <= statistic_q[0] + 32'(count_enqueued);
      statistic_q[1] <= statistic_q[1] + 32'(count_passed);
      statistic_q[2] <= statistic_q[2] + 32'(count_queued);
      statistic_q[3] <= statistic_q[3] + 32'(count_dequeued);
    end
  end

endmodule
