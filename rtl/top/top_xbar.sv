// ============================================================================
// top_xbar.sv  Return crossbar from flash channels to slices
// ============================================================================

module top_xbar #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,

  input  logic [7:0]                  flash_rsp_valid,
  input  logic [95:0]                 flash_rsp_tag,
  input  logic [1023:0]               flash_rsp_data,

  input  logic [7:0]                  grant_valid,
  input  logic [23:0]                 grant_slice,
  input  logic [7:0]                  chan_flush,

  output logic [NUM_SLICES-1:0]       beat_valid,
  output logic [12*NUM_SLICES-1:0]    beat_tag,
  output logic [128*NUM_SLICES-1:0]   beat_data,

  output logic [7:0]                  idle_valid,
  output logic [23:0]                 idle_slice,
  output logic [127:0]                drop_count
);

  localparam int CHANNELS = 8;

  // --------------------------------------------------------------------------
  // Input register and grant delay
  // --------------------------------------------------------------------------

  // Bit 8*c + s of select is set when channel c was granted to slice s
  // three cycles before.
  logic [CHANNELS-1:0]     in_valid_q;
  logic [12*CHANNELS-1:0]  in_tag_q;
  logic [128*CHANNELS-1:0] in_data_q;
  logic [CHANNELS-1:0]     grant_d1_q;
  logic [CHANNELS-1:0]     grant_d2_q;
  logic [CHANNELS-1:0]     grant_d3_q;
  logic [3*CHANNELS-1:0]   slice_d1_q;
  logic [3*CHANNELS-1:0]   slice_d2_q;
  logic [3*CHANNELS-1:0]   slice_d3_q;
  logic [8*CHANNELS-1:0]   select_q;
  logic [8*CHANNELS-1:0]   select_next;

  // The data flops load in every cycle, so they need no reset.
  always_ff @(posedge clk) begin
    in_tag_q  <= flash_rsp_tag;
    in_data_q <= flash_rsp_data;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign select_next[8*c + s] = grant_d2_q[c] && (slice_d2_q[3*c +: 3] == 3'(s)) && (s < NUM_SLICES);
    end
  end

  // A grant at the port in cycle t meets its beat in the input register in
  // cycle t + 3, hence three stages here.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_valid_q <= '0;
      grant_d1_q <= '0;
      grant_d2_q <= '0;
      grant_d3_q <= '0;
      slice_d1_q <= '0;
      slice_d2_q <= '0;
      slice_d3_q <= '0;
      select_q   <= '0;
    end else begin
      in_valid_q <= flash_rsp_valid;
      grant_d1_q <= grant_valid;
      grant_d2_q <= grant_d1_q;
      grant_d3_q <= grant_d2_q;
      slice_d1_q <= grant_slice;
      slice_d2_q <= slice_d1_q;
      slice_d3_q <= slice_d2_q;
      select_q   <= select_next;
    end
  end

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  logic [8*CHANNELS-1:0]     hit;
  logic [8*CHANNELS-1:0]     hit_t;
  logic [CHANNELS-1:0]       delivered;
  logic [NUM_SLICES-1:0]     steer_valid;
  logic [12*NUM_SLICES-1:0]  steer_tag;
  logic [128*NUM_SLICES-1:0] steer_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign hit[8*c + s]   = select_q[8*c + s] && in_valid_q[c] && (in_tag_q[12*c + 9 +: 3] == 3'(s));
      assign hit_t[8*s + c] = hit[8*c + s];
    end
    assign delivered[c] = |hit[8*c +: 8];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_steer
    logic [11:0]  tag_or  [CHANNELS+1];
    logic [127:0] data_or [CHANNELS+1];

    assign tag_or[0]  = '0;
    assign data_or[0] = '0;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign tag_or[c+1]  = tag_or[c] | (in_tag_q[12*c +: 12] & {12{hit[8*c + s]}});
      assign data_or[c+1] = data_or[c] | (in_data_q[128*c +: 128] & {128{hit[8*c + s]}});
    end

    assign steer_valid[s]           = |hit_t[8*s +: 8];
    assign steer_tag[12*s +: 12]    = tag_or[CHANNELS];
    assign steer_data[128*s +: 128] = data_or[CHANNELS];
  end

  // Tag and data follow the select, which is zero in reset, so they are
  // known after the first clock of reset. A delivered beat always names
  // its own slice, so the slice field of the tag is a constant.
  //
  // The kit's flip-flop has only an inverted output. These registers hold
  // the complement, so that the inversion folds into the steering gates
  // instead of costing an inverter on each of the 1,096 slice pins.
  logic [8:0]                beat_tag_n_q [NUM_SLICES];
  logic [128*NUM_SLICES-1:0] beat_data_n_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      beat_tag_n_q[s] <= ~steer_tag[12*s +: 9];
    end
    beat_data_n_q <= ~steer_data;
  end

  assign beat_data = ~beat_data_n_q;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_beat_tag
    assign beat_tag[12*s +: 12] = {3'(s), ~beat_tag_n_q[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= steer_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Idle answers and dropped beats
  // --------------------------------------------------------------------------

  // A grant that did not deliver a beat of its slice returns the beat to the
  // scheduler's count, whether the answer was idle or a wrong beat.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_drop
    logic [15:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        count_q <= 16'd0;
      end else if (in_valid_q[c] && !delivered[c] && !chan_flush[c] && count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign drop_count[16*c +: 16] = count_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle_valid <= '0;
      idle_slice <= '0;
    end else begin
      idle_valid <= grant_d3_q & ~delivered;
      idle_slice <= slice_d3_q;
    end
  end

endmodule
