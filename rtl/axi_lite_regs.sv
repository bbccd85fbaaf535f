// ============================================================================
// axi_lite_regs.sv : AXI4-Lite register slave, status and counters
// ============================================================================

module axi_lite_regs #(
  parameter logic [31:0] ID_VALUE = 32'h4B43_4F31
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_cfg,
  input  logic        rst_cfg,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [31:0] cfg_lambda,
  output logic        cfg_above_en,
  output logic        cfg_left_en,

  input  logic        ev_cand_done,
  input  logic        res_taken,
  input  logic        err_block_end,
  input  logic        err_orphan,
  input  logic        err_size,
  input  logic        cost_ceiling,
  input  logic        res_stall
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  WORD_ID      = 3'd0;
  localparam logic [2:0]  WORD_CTRL    = 3'd1;
  localparam logic [2:0]  WORD_LAMBDA  = 3'd2;
  localparam logic [2:0]  WORD_STATUS  = 3'd3;
  localparam logic [2:0]  WORD_CANDS   = 3'd4;
  localparam logic [2:0]  WORD_RESULTS = 3'd5;

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  function automatic logic address_mapped(input logic [11:0] address);
    return (address[1:0] == 2'b00) && (address[11:2] <= 10'd5);
  endfunction

  logic [1:0]  ctrl;
  logic [4:0]  status;
  logic [4:0]  status_next;
  logic [4:0]  status_clear;
  logic [31:0] cand_count;
  logic [31:0] cand_count_next;
  logic [31:0] result_count;

  // ==========================================================================
  // Write channel (configuration domain)
  // ==========================================================================

  logic        write_address_held;
  logic        write_data_held;
  logic [2:0]  write_word;
  logic        write_unmapped;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        address_transfer;
  logic        data_transfer;
  logic        write_commit;
  logic        write_response_busy;
  logic        accept_address;
  logic        accept_data;
  logic        write_register;

  // Address and data are captured when ready is raised, one edge before the
  // transfer, because the master must hold them stable until then. The write
  // itself then starts from flops.
  assign address_transfer    = s_axi_awvalid & s_axi_awready;
  assign data_transfer       = s_axi_wvalid & s_axi_wready;
  assign write_commit        = (address_transfer | write_address_held) & (data_transfer | write_data_held);
  assign write_response_busy = (s_axi_bvalid & ~s_axi_bready) | write_commit;
  assign accept_address      = s_axi_awvalid & ~s_axi_awready & ~write_address_held & ~write_response_busy;
  assign accept_data         = s_axi_wvalid & ~s_axi_wready & ~write_data_held & ~write_response_busy;
  assign write_register      = write_commit & ~write_unmapped;

  // handshake state
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_bvalid       <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      s_axi_awready      <= accept_address;
      s_axi_wready       <= accept_data;
      s_axi_bvalid       <= write_commit | (s_axi_bvalid & ~s_axi_bready);
      write_address_held <= (write_address_held | address_transfer) & ~write_commit;
      write_data_held    <= (write_data_held | data_transfer) & ~write_commit;
    end
  end

  // request capture and response
  always_ff @(posedge clk_cfg) begin
    if (accept_address) begin
      write_word     <= s_axi_awaddr[4:2];
      write_unmapped <= ~address_mapped(s_axi_awaddr);
    end

    if (accept_data) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end

    if (write_commit) begin
      s_axi_bresp <= write_unmapped ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ctrl         <= 2'b11;
      cfg_lambda   <= 32'd0;
      status_clear <= 5'd0;
    end else begin
      if (write_register && write_word == WORD_CTRL && write_strobe[0]) begin
        ctrl <= write_data[1:0];
      end

      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_register && write_word == WORD_LAMBDA && write_strobe[byte_index]) begin
          cfg_lambda[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
      end

      if (write_register && write_word == WORD_STATUS && write_strobe[0]) begin
        status_clear <= write_data[4:0];
      end else begin
        status_clear <= 5'd0;
      end
    end
  end

  assign cfg_above_en = ctrl[0];
  assign cfg_left_en  = ctrl[1];

  // ==========================================================================
  // Read channel (configuration domain)
  // ==========================================================================

  logic [2:0]  read_word;
  logic        read_unmapped;
  logic        read_transfer;
  logic        accept_read;
  logic [31:0] read_value;

  assign read_transfer = s_axi_arvalid & s_axi_arready;
  assign accept_read   = s_axi_arvalid & ~s_axi_arready & ~(s_axi_rvalid & ~s_axi_rready);

  // register select
  always_comb begin
    case (read_word)
      WORD_ID:      read_value = ID_VALUE;
      WORD_CTRL:    read_value = {30'd0, ctrl};
      WORD_LAMBDA:  read_value = cfg_lambda;
      WORD_STATUS:  read_value = {27'd0, status_next};
      WORD_CANDS:   read_value = cand_count_next;
      WORD_RESULTS: read_value = result_count;
      default:      read_value = 32'd0;
    endcase
  end

  // handshake state
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= accept_read;
      s_axi_rvalid  <= read_transfer | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  // Registers are sampled at the transfer edge, so a write or a counted event
  // at that same edge is not yet visible in the returned value.
  always_ff @(posedge clk_cfg) begin
    if (accept_read) begin
      read_word     <= s_axi_araddr[4:2];
      read_unmapped <= ~address_mapped(s_axi_araddr);
    end

    if (read_transfer) begin
      s_axi_rdata <= read_unmapped ? 32'd0 : read_value;
      s_axi_rresp <= read_unmapped ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Status and counters (core domain)
  // ==========================================================================

  logic [4:0] status_set;
  logic [4:0] status_clear_seen;
  logic [4:0] status_clear_now;

  // A clear pulse from the configuration domain lasts two core cycles. Only
  // its first core edge clears, so that an error flagged at the second edge
  // is kept.
  // A cost at the ceiling sets its bit at the edge that loads the result
  // into the queue or the output register. A result stall sets its bit at
  // every edge at which the result waits for res_ready.
  assign status_set       = {res_stall, cost_ceiling, err_size, err_orphan, err_block_end};
  assign status_clear_now = status_clear & ~status_clear_seen;
  assign status_next      = status_set | (status & ~status_clear_now);

  // The error and candidate pulses come one edge after their event. Reads
  // take the next value of these registers, so that an event counts from its
  // own edge, as the result handshake does.
  assign cand_count_next = cand_count + {31'd0, ev_cand_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      status            <= 5'd0;
      status_clear_seen <= 5'd0;
      cand_count        <= 32'd0;
      result_count      <= 32'd0;
    end else begin
      status            <= status_next;
      status_clear_seen <= status_clear;
      cand_count        <= cand_count_next;

      if (res_taken) begin
        result_count <= result_count + 32'd1;
      end
    end
  end

endmodule
