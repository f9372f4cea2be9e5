// ============================================================================
// top_cross.sv  Channel stage between the west band and a slice
// ============================================================================

module top_cross (
  input  logic         clk,
  input  logic         rst_sync_n,

  // Slice side
  input  logic         req_valid,
  input  logic [38:0]  req_data,
  output logic         req_credit,
  output logic         req_ack_valid,
  output logic [5:0]   req_ack_id,
  output logic [2:0]   req_ack_chan,
  output logic         beat_valid,
  output logic [8:0]   beat_tag,
  output logic [127:0] beat_data,
  input  logic [1:0]   win_release,

  // West band side
  output logic         band_req_valid,
  output logic [38:0]  band_req_data,
  input  logic         band_req_credit,
  input  logic         band_ack_valid,
  input  logic [5:0]   band_ack_id,
  input  logic [2:0]   band_ack_chan,
  input  logic         band_beat_valid,
  input  logic [8:0]   band_beat_tag_n,
  input  logic [127:0] band_beat_data_n,
  output logic [1:0]   band_win_release
);

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      band_req_valid   <= 1'b0;
      req_credit       <= 1'b0;
      req_ack_valid    <= 1'b0;
      beat_valid       <= 1'b0;
      band_win_release <= 2'b00;
    end else begin
      band_req_valid   <= req_valid;
      req_credit       <= band_req_credit;
      req_ack_valid    <= band_ack_valid;
      beat_valid       <= band_beat_valid;
      band_win_release <= win_release;
    end
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------

  // The words are qualified by their strobes, so they load in every cycle
  // and need no reset. The beat arrives inverted and leaves true, which
  // matches the kit's flip-flop with only an inverted output.
  logic [8:0]   beat_tag_n_q;
  logic [127:0] beat_data_n_q;

  always_ff @(posedge clk) begin
    band_req_data <= req_data;
    req_ack_id    <= band_ack_id;
    req_ack_chan  <= band_ack_chan;
    beat_tag_n_q  <= band_beat_tag_n;
    beat_data_n_q <= band_beat_data_n;
  end

  assign beat_tag  = ~beat_tag_n_q;
  assign beat_data = ~beat_data_n_q;

endmodule
