// ============================================================================
// top_tap.sv  IEEE 1149.1 TAP with MBIST data registers
// ============================================================================

module top_tap #(
  parameter int NUM_SLICES = 8
) (
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    jtag_tms,
  input  logic                    jtag_tdi,
  output logic                    jtag_tdo,
  input  logic                    clk,
  input  logic                    rst_sync_n,
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic [NUM_SLICES-1:0]   bist_done,
  input  logic [NUM_SLICES-1:0]   bist_refused,
  input  logic [9*NUM_SLICES-1:0] bist_fail
);

  localparam int STATUS_BITS = 11 * NUM_SLICES + 1;

  localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // ==========================================================================
  // TAP controller
  // ==========================================================================

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN   : state_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR       : state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN   : state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET : ir       <= IR_IDCODE;
        CAPTURE_IR       : ir_shift <= 4'b0001;
        SHIFT_IR         : ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR        : ir       <= ir_shift;
        default          : ;
      endcase
    end
  end

  logic select_idcode;
  logic select_start;
  logic select_status;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_start  = (ir == IR_MBIST_START);
  assign select_status = (ir == IR_MBIST_STATUS);

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // IDCODE and MBIST_STATUS share one shift register. BYPASS and
  // MBIST_START use its bit 0 alone.
  logic [STATUS_BITS-1:0] dr;
  logic [STATUS_BITS-1:0] status_copy;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr[31:0] <= IDCODE_VALUE;
      end else if (select_status) begin
        dr <= status_copy;
      end else begin
        dr[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr[31:0] <= {jtag_tdi, dr[31:1]};
      end else if (select_status) begin
        dr <= {jtag_tdi, dr[STATUS_BITS-1:1]};
      end else begin
        dr[0] <= jtag_tdi;
      end
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // ==========================================================================
  // MBIST start, tck side
  // ==========================================================================

  logic start_pending;
  logic start_req;
  logic start_ack;
  logic start_ack_sync;
  logic start_launch;

  assign start_launch = start_pending & ~start_req & ~start_ack_sync & (state != TEST_LOGIC_RESET);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_req     <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        start_pending <= 1'b0;
      end else if (state == UPDATE_DR && select_start && dr[0]) begin
        start_pending <= 1'b1;
      end else if (start_launch) begin
        start_pending <= 1'b0;
      end

      if (start_launch) begin
        start_req <= 1'b1;
      end else if (start_req && start_ack_sync) begin
        start_req <= 1'b0;
      end
    end
  end

  // The tck-side synchronizers have no reset, because trst_n may be asserted
  // with tck stopped. The handshake waits for a low acknowledge before every
  // request, so a power-up value is flushed before it can act.
  sync_2ff u_sync_tap_start_ack (
    .clk        (tck),
    .rst_sync_n (1'b1),
    .async_in   (start_ack),
    .sync_out   (start_ack_sync)
  );

  // ==========================================================================
  // Status refresh, tck side
  // ==========================================================================

  logic                   status_req;
  logic                   status_ack;
  logic                   status_ack_sync;
  logic [STATUS_BITS-1:0] status_held;
  logic                   status_armed;

  // The request runs continuously while tck toggles, so the copy read at
  // Capture-DR is at most about nine tck cycles old. The request first rises
  // at the second edge after trst_n, because with tck stopped through trst_n
  // the first stage of the acknowledge synchronizer can still hold a high,
  // which would load a status_held that was never written.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_armed <= 1'b0;
      status_req   <= 1'b0;
      status_copy  <= '0;
    end else begin
      status_armed <= 1'b1;
      if (status_armed && !status_req && !status_ack_sync) begin
        status_req <= 1'b1;
      end else if (status_req && status_ack_sync) begin
        status_req  <= 1'b0;
        status_copy <= status_held;
      end
    end
  end

  sync_2ff u_sync_tap_status_ack (
    .clk        (tck),
    .rst_sync_n (1'b1),
    .async_in   (status_ack),
    .sync_out   (status_ack_sync)
  );

  // ==========================================================================
  // MBIST start, clk side
  // ==========================================================================

  logic       start_req_sync;
  logic [1:0] settle;
  logic       settled;

  sync_2ff u_sync_tap_start_req (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (start_req),
    .sync_out   (start_req_sync)
  );

  // For three cycles after rst_n the acknowledge copies the request, so a
  // start that was pending through the reset is answered without acting and
  // is never issued by the reset.
  assign settled = (settle == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      settle     <= 2'd0;
      start_ack  <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end
      start_ack  <= start_req_sync;
      bist_start <= settled & start_req_sync & ~start_ack;
    end
  end

  // ==========================================================================
  // Status refresh, clk side
  // ==========================================================================

  logic                   status_req_sync;
  logic                   status_take;
  logic [STATUS_BITS-1:0] status_now;

  assign status_now  = {bist_busy, bist_refused, bist_done, bist_fail};
  assign status_take = rst_sync_n & status_req_sync & ~status_ack;

  // rst_n leaves this handshake running, so its request synchronizer and
  // acknowledge have no reset. The tck side copies status_held once, at the
  // edge after its synchronizer shows the acknowledge, and then drops its
  // request. status_held is written only as the acknowledge rises, which
  // takes a new request, so it never changes while that copy can be made. A
  // reset that cleared the acknowledge would not stop a copy already in the
  // synchronizer, and the copy could then meet the next write.
  sync_2ff u_sync_tap_status_req (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .async_in   (status_req),
    .sync_out   (status_req_sync)
  );

  // A request waits while rst_sync_n is low, so every value taken after rst_n
  // falls is the reset state of the results or a later one. The acknowledge
  // rises only with a take, so an unwritten status_held is never copied, and
  // falls with the request, which trst_n holds low at power-up.
  always_ff @(posedge clk) begin
    if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      status_held <= status_now;
    end
  end

endmodule
