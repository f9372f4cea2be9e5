// ============================================================================
// slice_cmd.sv  Command queue, window states and release
// ============================================================================

module slice_cmd (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        req_enable,
  input  logic        core_cmd_valid,
  output logic        core_cmd_ready,
  input  logic [63:0] core_cmd_data,
  output logic [1:0]  core_win_ready,
  input  logic        core_rel_valid,
  output logic        core_rel_ready,
  input  logic        core_rel_win,
  output logic [1:0]  win_release,
  output logic        stat_rel_err,
  output logic        page_valid,
  input  logic        page_ready,
  output logic [19:0] page_lpn,
  output logic [3:0]  page_namespace,
  output logic [2:0]  page_slot,
  output logic        page_first,
  output logic [1:0]  page_count,
  output logic [1:0]  window_start,
  output logic [1:0]  window_filling,
  input  logic [7:0]  slot_done,
  input  logic [7:0]  slot_writing,
  output logic [1:0]  window_ready,
  input  logic        bist_hold,
  input  logic        request_idle,
  input  logic        scoreboard_idle,
  output logic        slice_idle
);

  // Bit 1 is the ready bit and bit 0 marks pages owed.
  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] FILLING    = 2'd1;
  localparam logic [1:0] READY      = 2'd2;
  localparam logic [1:0] READY_NEXT = 2'd3;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        req_enable_q;
  logic        cmd_valid_q;
  logic        cmd_ready_q;
  logic [26:0] cmd_data_q;
  logic        rel_valid_q;
  logic        rel_ready_q;
  logic        rel_win_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_enable_q <= 1'b0;
      cmd_valid_q  <= 1'b0;
      cmd_ready_q  <= 1'b0;
      rel_valid_q  <= 1'b0;
      rel_ready_q  <= 1'b0;
      rel_win_q    <= 1'b0;
    end else begin
      req_enable_q <= req_enable;
      cmd_valid_q  <= core_cmd_valid;
      cmd_ready_q  <= core_cmd_ready;
      rel_valid_q  <= core_rel_valid;
      rel_ready_q  <= core_rel_ready;
      rel_win_q    <= core_rel_win;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= core_cmd_data[26:0];
  end

  // ==========================================================================
  // Command input register
  // ==========================================================================

  // The command sampled with core_cmd_ready high is the one that transferred.
  // It stays here for one cycle, then starts or enters the queue.
  logic        cmd_in_valid;
  logic [26:0] cmd_in;

  assign cmd_in_valid = cmd_valid_q & cmd_ready_q;
  assign cmd_in       = cmd_data_q;

  // ==========================================================================
  // Queue and head selection
  // ==========================================================================

  logic [1:0][26:0] fifo;
  logic             fifo_read;
  logic             fifo_write;
  logic [1:0]       fifo_count;
  logic             fifo_empty;
  logic             fifo_push;
  logic             fifo_pop;

  logic [1:0][1:0]  window_state;
  logic [1:0][1:0]  window_last;
  logic [1:0]       window_clear;

  logic             split_active;
  logic [19:0]      split_lpn;
  logic [19:0]      split_lpn_next;
  logic [1:0]       split_page;
  logic [1:0]       split_last;
  logic             split_window;
  logic [3:0]       split_namespace;

  logic             head_valid;
  logic [26:0]      head;
  logic             head_window;
  logic             head_clear;
  logic             start;

  assign fifo_empty  = fifo_count == 2'd0;
  assign head_valid  = ~fifo_empty | cmd_in_valid;
  assign head        = fifo_empty ? cmd_in : fifo[fifo_read];
  assign head_window = head[22];
  assign head_clear  = window_clear[head_window];
  assign start       = head_valid & head_clear & ~split_active & page_ready;

  assign fifo_push = cmd_in_valid & ~(start & fifo_empty);
  assign fifo_pop  = start & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fifo_read  <= 1'b0;
      fifo_write <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= ~fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= ~fifo_read;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= cmd_in;
    end
  end

  // ==========================================================================
  // Page split
  // ==========================================================================

  logic split_end;

  // The start page is stored unchanged and counted up for each later page.
  // The adder then starts at a register instead of behind the queue mux.
  assign split_end      = split_active & page_ready & (split_page == split_last);
  assign split_lpn_next = split_lpn + 20'd1;

  assign page_valid     = split_active | (head_valid & head_clear);
  assign page_lpn       = split_active ? split_lpn_next : head[19:0];
  assign page_namespace = split_active ? split_namespace : head[26:23];
  assign page_slot      = split_active ? {split_window, split_page} : {head_window, 2'd0};
  assign page_first     = ~split_active;
  assign page_count     = split_active ? split_last : head[21:20];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      split_active <= 1'b0;
      split_page   <= 2'd0;
      split_last   <= 2'd0;
      split_window <= 1'b0;
    end else if (start) begin
      split_active <= head[21:20] != 2'd0;
      split_page   <= 2'd1;
      split_last   <= head[21:20];
      split_window <= head_window;
    end else if (split_end) begin
      split_active <= 1'b0;
    end else if (split_active & page_ready) begin
      split_page <= split_page + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      split_lpn       <= head[19:0];
      split_namespace <= head[26:23];
    end else if (split_active & page_ready) begin
      split_lpn <= split_lpn_next;
    end
  end

  // ==========================================================================
  // Release handshake
  // ==========================================================================

  // A release is answered with a one-cycle core_rel_ready. The valid/ready
  // rule keeps the valid high until then, and the pulse is always a transfer.
  // A release waits one cycle while its window's ready rises at the port, so
  // that the rise keeps its latency and the release is judged on it.
  logic rel_in_valid;
  logic rel_rising;
  logic rel_decide;
  logic rel_good;
  logic rel_free;

  assign rel_in_valid = rel_valid_q & ~rel_ready_q;
  assign rel_rising   = window_ready[rel_win_q] & ~core_win_ready[rel_win_q];
  assign rel_decide   = rel_in_valid & ~rel_rising & ~core_rel_ready & ~bist_hold;
  assign rel_free     = core_rel_ready & rel_good;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rel_good       <= 1'b0;
      core_rel_ready <= 1'b0;
      win_release    <= 2'b00;
      stat_rel_err   <= 1'b0;
    end else begin
      core_rel_ready <= rel_decide;
      win_release[0] <= rel_decide & ~rel_win_q & core_win_ready[0];
      win_release[1] <= rel_decide & rel_win_q & core_win_ready[1];
      stat_rel_err   <= core_rel_ready & ~rel_good;
      if (rel_decide) begin
        rel_good <= core_win_ready[rel_win_q];
      end
    end
  end

  // ==========================================================================
  // Window states
  // ==========================================================================

  // A window may take a command while it owes no page. The start also waits
  // for the window's completion writes to reach the scoreboard, because a
  // request ahead overwrites the slot's entry of the slot table.
  logic [1:0] complete;
  logic [1:0] suppress;

  for (genvar w = 0; w < 2; w++) begin : gen_window
    logic [3:0] used;
    logic       release_here;

    assign used              = ~(4'b1110 << window_last[w]);
    assign complete[w]       = &(slot_done[4*w +: 4] | ~used);
    assign release_here      = rel_free & (rel_win_q == w);
    assign window_clear[w]   = ~window_state[w][0] & ~(|slot_writing[4*w +: 4]);
    assign window_start[w]   = start & (head_window == w);
    assign window_ready[w]   = window_state[w][1];
    assign window_filling[w] = window_state[w] == FILLING;
    assign suppress[w]       = (rel_decide | rel_free) & (rel_win_q == w);

    // A release acts before a start in the same cycle, so the start finds
    // the window free and its fill is not ahead.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        window_state[w] <= FREE;
      end else begin
        case (window_state[w])
          FREE: begin
            if (window_start[w]) begin
              window_state[w] <= FILLING;
            end
          end
          FILLING: begin
            if (complete[w]) begin
              window_state[w] <= READY;
            end
          end
          READY: begin
            if (window_start[w] & release_here) begin
              window_state[w] <= FILLING;
            end else if (window_start[w]) begin
              window_state[w] <= READY_NEXT;
            end else if (release_here) begin
              window_state[w] <= FREE;
            end
          end
          default: begin
            if (release_here) begin
              window_state[w] <= FILLING;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        window_last[w] <= 2'd0;
      end else if (window_start[w]) begin
        window_last[w] <= head[21:20];
      end
    end

    // Ready is held low from the decision on a release of this ready window,
    // to keep core_rel_ready and core_win_ready of one window apart.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        core_win_ready[w] <= 1'b0;
      end else begin
        core_win_ready[w] <= window_ready[w] & ~suppress[w];
      end
    end
  end

  // ==========================================================================
  // Command ready and idle
  // ==========================================================================

  // The slice cannot see a transfer in the cycle in which it sets ready for
  // the next one, so a ready cycle counts as a command taken.
  logic [2:0] held;

  assign held = {1'b0, fifo_count}
              + {2'd0, cmd_in_valid}
              - {2'd0, start}
              + {2'd0, core_cmd_ready};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_cmd_ready <= 1'b0;
    end else begin
      core_cmd_ready <= req_enable_q & ~bist_hold & (held < 3'd2);
    end
  end

  assign slice_idle = fifo_empty
                    & ~cmd_in_valid
                    & ~split_active
                    & (window_state[0] == FREE)
                    & (window_state[1] == FREE)
                    & request_idle
                    & scoreboard_idle;

endmodule
