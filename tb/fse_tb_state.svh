// ============================================================================
// fse_tb_state.svh  Reference state shared by the bench models
// ============================================================================

  // ==========================================================================
  // Namespace registers, one version per accepted write
  // ==========================================================================

  logic [31:0] ns_offset_history   [HISTORY][16];
  int          ns_die_bits_history [HISTORY];
  int          version_high;
  int          version_low;

  function automatic void ns_new_version(input int ns, input logic [31:0] offset, input int die_bits,
                                         input bit to_reset);
    int from;
    int into;
    from = version_high % HISTORY;
    into = (version_high + 1) % HISTORY;
    for (int n = 0; n < 16; n++) ns_offset_history[into][n] = to_reset ? 32'h0 : ns_offset_history[from][n];
    ns_die_bits_history[into] = to_reset ? 0 : ns_die_bits_history[from];
    if (!to_reset) begin
      if (ns >= 0) ns_offset_history[into][ns] = offset;
      if (die_bits >= 0) ns_die_bits_history[into] = die_bits;
    end
    version_high++;
  endfunction

  function automatic void xlate(input int ver, input logic [3:0] ns, input logic [19:0] page,
                                output int chan, output logic [3:0] die, output logic [28:0] flash_page);
    logic [31:0] sum;
    logic [28:0] quotient;
    int          die_bits;
    sum        = {12'h0, page} + ns_offset_history[ver % HISTORY][ns];
    die_bits   = ns_die_bits_history[ver % HISTORY];
    quotient   = sum[31:3];
    chan       = int'(sum[2:0]);
    die        = 4'(quotient & ((29'd1 << die_bits) - 29'd1));
    flash_page = quotient >> die_bits;
  endfunction

  // ==========================================================================
  // Beat data
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] beat_word(input int chan, input logic [3:0] die,
                                             input logic [28:0] flash_page, input int beat);
    logic [127:0] word;
    logic [31:0]  x;
    for (int k = 0; k < 4; k++) begin
      x = mix32(salt ^ (32'h9E3779B9 * 32'(k + 1)) ^ {flash_page, 3'(chan)});
      x = mix32(x ^ {die, 8'(beat), 18'h0, 2'(k)});
      word[32*k +: 32] = x;
    end
    return word;
  endfunction

  // ==========================================================================
  // Commands in flight
  // ==========================================================================

  // States of a command: queued, filling, ready, released, and requested
  // ahead while the window's previous fill is still ready
  localparam int CMD_QUEUED   = 0;
  localparam int CMD_FILLING  = 1;
  localparam int CMD_READY    = 2;
  localparam int CMD_RELEASED = 3;
  localparam int CMD_AHEAD    = 4;

  int          cmd_next;
  int          cmd_slice          [POOL];
  logic [19:0] cmd_start          [POOL];
  int          cmd_count          [POOL];
  int          cmd_win            [POOL];
  logic [3:0]  cmd_ns             [POOL];
  int          cmd_state          [POOL];
  longint      cmd_transfer_cycle [POOL];
  bit          cmd_quiet          [POOL];
  int          cmd_base           [POOL];
  int          cmd_version_low    [POOL];
  logic [63:0] cmd_candidates     [POOL];
  bit          cmd_candidates_set [POOL];
  logic [3:0]  cmd_seen           [POOL];
  logic [3:0]  cmd_done           [POOL];
  longint      cmd_last           [POOL];
  longint      cmd_first          [POOL];
  longint      cmd_rise           [POOL];
  longint      cmd_req_first      [POOL];
  longint      cmd_req_last       [POOL];
  bit          cmd_was_ahead      [POOL];

  int          slice_cmds  [S][$];

  function automatic int cmd_version(input int id);
    for (int k = 0; k < 64; k++) if (cmd_candidates[id][k]) return cmd_version_low[id] + k;
    return cmd_version_low[id];
  endfunction

  function automatic logic [127:0] expected_word(input int id, input int page, input int word);
    int          chan;
    logic [3:0]  die;
    logic [28:0] flash_page;
    xlate(cmd_version(id), cmd_ns[id], cmd_start[id] + 20'(page), chan, die, flash_page);
    return beat_word(chan, die, flash_page, word);
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int           trace;
  int           rst_low_edges;
  int           rst_high_edges;
  bit           judge;
  logic [S-1:0] bist_mask;
  logic [S-1:0] ready_seen;
  bit           check_latency;
  int           worst_latency;

  function automatic bit in_reset();
    return rst_low_edges >= 3;
  endfunction
