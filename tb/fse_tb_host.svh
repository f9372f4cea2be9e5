// ============================================================================
// fse_tb_host.svh  APB and JTAG drivers of the bench
// ============================================================================

  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CTRL      = 12'h004;
  localparam logic [11:0] A_DIE_BITS  = 12'h008;
  localparam logic [11:0] A_STATUS    = 12'h00C;
  localparam logic [11:0] A_SNAP      = 12'h010;
  localparam logic [11:0] A_BIST      = 12'h020;
  localparam logic [11:0] A_FAIL0     = 12'h024;
  localparam logic [11:0] A_FAIL1     = 12'h028;
  localparam logic [11:0] A_FAIL2     = 12'h02C;
  localparam logic [11:0] A_SB_CMD    = 12'h030;
  localparam logic [11:0] A_SB_DATA   = 12'h034;
  localparam logic [11:0] A_NS_OFF    = 12'h040;
  localparam logic [11:0] A_CHAN_DROP = 12'h080;
  localparam logic [11:0] A_SLICE_ERR = 12'h0A0;

  localparam logic [31:0] ID_VALUE     = 32'h4653_4501;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5E_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // ==========================================================================
  // APB
  // ==========================================================================

  int apb_accesses;
  bit clk_reads_asked;

  // One process drives the bus and the callers hand it their accesses, so
  // that the bus sequence is built once rather than at every call.
  bit          apb_request;
  bit          apb_answer;
  bit          apb_write_q;
  logic [11:0] apb_addr_q;
  logic [31:0] apb_wdata_q;
  logic [31:0] apb_rdata_q;
  bit          apb_err_q;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    apb_write_q = write;
    apb_addr_q  = addr;
    apb_wdata_q = wdata;
    apb_request = 1'b1;
    wait (apb_answer);
    rdata       = apb_rdata_q;
    err         = apb_err_q;
    apb_request = 1'b0;
    wait (!apb_answer);
  endtask

  initial begin
    apb_request     = 1'b0;
    apb_answer      = 1'b0;
    clk_reads_asked = 1'b0;
    forever begin
      int waits;
      wait (apb_request);
      @(posedge pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= apb_write_q;
      apb_paddr   <= apb_addr_q;
      apb_pwdata  <= apb_wdata_q;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        if (apb_pready !== 1'b0 && presetn === 1'b1) fail("apb_pready is unknown");
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %03h never completed", apb_addr_q));
          break;
        end
        @(posedge pclk);
      end
      apb_rdata_q = apb_prdata;
      apb_err_q   = apb_pslverr;
      if (apb_err_q !== 1'b0 && apb_err_q !== 1'b1) fail($sformatf("apb_pslverr is unknown at %03h", apb_addr_q));
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
      apb_accesses++;
      apb_answer = 1'b1;
      wait (!apb_request);
      apb_answer = 1'b0;
    end
  end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 0);
    logic [31:0] rdata;
    bit          err;
    if (addr == A_SNAP || addr == A_SB_CMD) clk_reads_asked = 1'b1;
    apb_access(1'b1, addr, data, rdata, err);
    if (err !== expect_err) fail($sformatf("APB write %03h = %08h: pslverr %b, expected %b", addr, data, err, expect_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 0);
    bit err;
    apb_access(1'b0, addr, 32'h0, data, err);
    if (err !== expect_err) fail($sformatf("APB read %03h: pslverr %b, expected %b", addr, err, expect_err));
    if (^data === 1'bx) fail($sformatf("APB read %03h returned unknown bits %08h", addr, data));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = '1,
                            input bit expect_err = 0);
    logic [31:0] data;
    apb_read(addr, data, expect_err);
    if ((data & mask) !== (want & mask)) fail($sformatf("APB read %03h = %08h, expected %08h (mask %08h)", addr, data, want, mask));
  endtask

  task automatic apb_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                          input int limit, input string what);
    logic [31:0] data;
    for (int k = 0; k < limit; k++) begin
      apb_read(addr, data);
      if ((data & mask) == want) return;
    end
    fail($sformatf("%s: %03h stayed at %08h", what, addr, data));
  endtask

  // ==========================================================================
  // Namespace registers
  // ==========================================================================

  task automatic ns_write(input int ns, input logic [31:0] offset);
    apb_write(A_NS_OFF + 12'(4 * ns), offset);
    ns_new_version(ns, offset, -1, 0);
  endtask

  task automatic die_bits_write(input int die_bits);
    apb_write(A_DIE_BITS, 32'(die_bits), die_bits > 4);
    if (die_bits <= 4) ns_new_version(-1, 0, die_bits, 0);
  endtask

  // Waits until the clk side holds every namespace value written so far.
  task automatic ns_sync();
    int top;
    top = version_high;
    apb_poll(A_STATUS, 32'h1, 32'h1, 200, "namespace copy");
    version_low = top;
  endtask

  task automatic snapshot();
    apb_write(A_SNAP, 32'h1);
    apb_poll(A_STATUS, 32'h2, 32'h0, 200, "snapshot");
  endtask

  task automatic sb_read(input int s, input int index, output logic [31:0] data);
    apb_write(A_SB_CMD, {18'h0, 6'(index), 5'h0, 3'(s)});
    apb_poll(A_STATUS, 32'h4, 32'h0, 200, "scoreboard read");
    apb_read(A_SB_DATA, data);
  endtask

  // Counters must equal what the bench caused.
  task automatic check_counters();
    snapshot();
    for (int c = 0; c < C; c++) apb_expect(A_CHAN_DROP + 12'(4 * c), 32'(expect_drop[c]), 32'h0000_FFFF);
    for (int s = 0; s < S; s++)
      apb_expect(A_SLICE_ERR + 12'(4 * s), {8'(expect_release_errors[s]), 8'(expect_read_errors[s]), 16'(expect_stale[s])});
  endtask

  // ==========================================================================
  // JTAG
  // ==========================================================================

  // TMS and TDI change on the falling edge of tck, and TDO is taken on the
  // rising edge, by one process as for APB.
  bit tap_request;
  bit tap_answer;
  bit tap_tms_q;
  bit tap_tdi_q;
  bit tap_tdo_q;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tap_tms_q   = tms;
    tap_tdi_q   = tdi;
    tap_request = 1'b1;
    wait (tap_answer);
    tdo         = tap_tdo_q;
    tap_request = 1'b0;
    wait (!tap_answer);
  endtask

  initial begin
    tap_request = 1'b0;
    tap_answer  = 1'b0;
    forever begin
      wait (tap_request);
      @(negedge tck);
      jtag_tms <= tap_tms_q;
      jtag_tdi <= tap_tdi_q;
      @(posedge tck);
      tap_tdo_q = jtag_tdo;
      if (jtag_tdo !== 1'b0 && jtag_tdo !== 1'b1) fail("jtag_tdo is unknown on a rising tck");
      tap_answer = 1'b1;
      wait (!tap_request);
      tap_answer = 1'b0;
    end
  end

  // From Test-Logic-Reset to Run-Test/Idle
  task automatic tap_idle();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], tdo);
      captured[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR capture %b, IEEE 1149.1 needs 01 in its low bits", captured));
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_idcode();
    logic [127:0] out;
    tap_ir(IR_IDCODE);
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_bypass(input logic [3:0] code);
    logic [127:0] out;
    logic [127:0] pattern;
    tap_ir(code);
    pattern = {4{$urandom}};
    tap_dr(17, pattern, out);
    if (out[0] !== 1'b0 || out[16:1] !== pattern[15:0])
      fail($sformatf("IR %b: bypass returned %05h for %05h", code, out[16:0], {pattern[15:0], 1'b0}));
  endtask

  task automatic tap_mbist_start();
    logic [127:0] out;
    tap_ir(IR_MBIST_START);
    tap_dr(1, 128'h1, out);
  endtask

  task automatic tap_mbist_status(output logic [88:0] status);
    logic [127:0] out;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(89, 128'h0, out);
    status = out[88:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_NS = 40.0;

  task automatic pulse_rst_n(input real length = RESET_NS);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real length = RESET_NS);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    ns_new_version(-1, 0, -1, 1);
  endtask

  task automatic pulse_trst_n(input real length = RESET_NS);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask
