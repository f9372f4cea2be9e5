// ============================================================================
// top_xbar.sv  Return crossbar from flash channels to slices
// ============================================================================

module top_xbar #(
  parameter int NUM_SLICES = 8
) (
  input  logic                        clk,
  input  logic [7:0]                  rst_chan_n,
  input  logic [NUM_SLICES-1:0]       rst_slice_n,

  input  logic [7:0]                  flash_rsp_valid,
  input  logic [95:0]                 flash_rsp_tag,
  input  logic [1023:0]               flash_rsp_data,

  input  logic [7:0]                  grant_valid,
  input  logic [23:0]                 grant_slice,
  input  logic [7:0]                  grant_win,
  input  logic [7:0]                  chan_flush,

  output logic [NUM_SLICES-1:0]       beat_valid,
  output logic [9*NUM_SLICES-1:0]     beat_tag_n,
  output logic [128*NUM_SLICES-1:0]   beat_data_n,

  output logic [NUM_SLICES-1:0]       arrive_valid,
  output logic [NUM_SLICES-1:0]       arrive_win,

  output logic [7:0]                  idle_valid,
  output logic [23:0]                 idle_slice,
  output logic [7:0]                  idle_win,
  output logic [127:0]                drop_count
);

  localparam int CHANNELS = 8;

  // --------------------------------------------------------------------------
  // Input register and grant delay
  // --------------------------------------------------------------------------

  // Bit 8*c + s of select_next is set when channel c was granted to slice s
  // two cycles before, which is the grant that the beat now at the port
  // answers. The beat hits when its tag names that slice and window.
  logic [CHANNELS-1:0]     in_valid_q;
  logic [12*CHANNELS-1:0]  in_tag_q;
  logic [128*CHANNELS-1:0] in_data_q;
  logic [CHANNELS-1:0]     grant_d1_q;
  logic [CHANNELS-1:0]     grant_d2_q;
  logic [CHANNELS-1:0]     grant_d3_q;
  logic [3*CHANNELS-1:0]   slice_d1_q;
  logic [3*CHANNELS-1:0]   slice_d2_q;
  logic [3*CHANNELS-1:0]   slice_d3_q;
  logic [CHANNELS-1:0]     win_d1_q;
  logic [CHANNELS-1:0]     win_d2_q;
  logic [CHANNELS-1:0]     win_d3_q;
  logic [8*CHANNELS-1:0]   select_next;
  logic [8*CHANNELS-1:0]   hit_next;

  // The data flops load in every cycle, so they need no reset.
  always_ff @(posedge clk) begin
    in_tag_q  <= flash_rsp_tag;
    in_data_q <= flash_rsp_data;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    for (genvar s = 0; s < 8; s++) begin : g_slice
      assign select_next[8*c + s] = grant_d2_q[c] && (slice_d2_q[3*c +: 3] == 3'(s)) && (s < NUM_SLICES);
      assign hit_next[8*c + s]    = select_next[8*c + s] && flash_rsp_valid[c] &&
                                    (flash_rsp_tag[12*c + 9 +: 3] == 3'(s)) &&
                                    (flash_rsp_tag[12*c + 8] == win_d2_q[c]);
    end
  end

  // A grant at the port in cycle t meets its beat at the port in cycle t + 2.
  // Each channel and each slice has its own reset flop, placed near it.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_chan_n[c]) begin
        in_valid_q[c]        <= 1'b0;
        grant_d1_q[c]        <= 1'b0;
        grant_d2_q[c]        <= 1'b0;
        grant_d3_q[c]        <= 1'b0;
        slice_d1_q[3*c +: 3] <= 3'd0;
        slice_d2_q[3*c +: 3] <= 3'd0;
        slice_d3_q[3*c +: 3] <= 3'd0;
        win_d1_q[c]          <= 1'b0;
        win_d2_q[c]          <= 1'b0;
        win_d3_q[c]          <= 1'b0;
      end else begin
        in_valid_q[c]        <= flash_rsp_valid[c];
        grant_d1_q[c]        <= grant_valid[c];
        grant_d2_q[c]        <= grant_d1_q[c];
        grant_d3_q[c]        <= grant_d2_q[c];
        slice_d1_q[3*c +: 3] <= grant_slice[3*c +: 3];
        slice_d2_q[3*c +: 3] <= slice_d1_q[3*c +: 3];
        slice_d3_q[3*c +: 3] <= slice_d2_q[3*c +: 3];
        win_d1_q[c]          <= grant_win[c];
        win_d2_q[c]          <= win_d1_q[c];
        win_d3_q[c]          <= win_d2_q[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  // The hit is decided at the port and registered with the beat.
  logic [8*CHANNELS-1:0]     hit_q;
  logic [CHANNELS-1:0]       delivered;
  logic [NUM_SLICES-1:0]     steer_valid;
  logic [12*NUM_SLICES-1:0]  steer_tag;
  logic [128*NUM_SLICES-1:0] steer_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
    always_ff @(posedge clk) begin
      if (!rst_chan_n[c]) begin
        hit_q[8*c +: 8] <= 8'd0;
      end else begin
        hit_q[8*c +: 8] <= hit_next[8*c +: 8];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_delivered
    assign delivered[c] = |hit_q[8*c +: 8];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_steer
    logic [11:0]  tag_or  [CHANNELS+1];
    logic [127:0] data_or [CHANNELS+1];
    logic [7:0]   hit_any;

    assign tag_or[0]  = '0;
    assign data_or[0] = '0;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign hit_any[c]   = hit_q[8*c + s];
      assign tag_or[c+1]  = tag_or[c] | (in_tag_q[12*c +: 12] & {12{hit_q[8*c + s]}});
      assign data_or[c+1] = data_or[c] | (in_data_q[128*c +: 128] & {128{hit_q[8*c + s]}});
    end

    assign steer_valid[s]           = |hit_any;
    assign steer_tag[12*s +: 12]    = tag_or[CHANNELS];
    assign steer_data[128*s +: 128] = data_or[CHANNELS];
  end

  // Arrivals for the window counts
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arrive
    assign arrive_valid[s] = steer_valid[s];
    assign arrive_win[s]   = steer_tag[12*s + 8];
  end

  // Tag and data follow the select, which is zero in reset, so they are
  // known after the first clock of reset. A delivered beat always names
  // its own slice, so the slice field of the tag is not carried.
  //
  // The kit's flip-flop has only an inverted output. The beat registers
  // hand their complement to the channel stages, which invert it back, so
  // the 1,096 beat bits cost no inverter on either side.
  logic [8:0]                beat_tag_q [NUM_SLICES];
  logic [128*NUM_SLICES-1:0] beat_data_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      beat_tag_q[s] <= steer_tag[12*s +: 9];
    end
    beat_data_q <= steer_data;
  end

  assign beat_data_n = ~beat_data_q;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_beat_tag
    assign beat_tag_n[9*s +: 9] = ~beat_tag_q[s];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_beat_valid
    always_ff @(posedge clk) begin
      if (!rst_slice_n[s]) begin
        beat_valid[s] <= 1'b0;
      end else begin
        beat_valid[s] <= steer_valid[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle answers and dropped beats
  // --------------------------------------------------------------------------

  // A grant that did not deliver a beat of its slice and window returns the
  // beat to the scheduler's count, whether the answer was idle or a wrong
  // beat.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_drop
    logic [15:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_chan_n[c]) begin
        count_q <= 16'd0;
      end else if (in_valid_q[c] && !delivered[c] && !chan_flush[c] && count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign drop_count[16*c +: 16] = count_q;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_idle
    always_ff @(posedge clk) begin
      if (!rst_chan_n[c]) begin
        idle_valid[c]        <= 1'b0;
        idle_slice[3*c +: 3] <= 3'd0;
        idle_win[c]          <= 1'b0;
      end else begin
        idle_valid[c]        <= grant_d3_q[c] & ~delivered[c];
        idle_slice[3*c +: 3] <= slice_d3_q[3*c +: 3];
        idle_win[c]          <= win_d3_q[c];
      end
    end
  end

endmodule
