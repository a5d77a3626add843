module dsa_link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        lnk_valid,
  input  logic [3:0]  lnk_track,
  input  logic [15:0] lnk_data,
  output logic        word_valid,
  output logic [19:0] word
);

  logic        valid_q;
  logic [3:0]  track_q;
  logic [15:0] data_q;

  // capture at the pads
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      valid_q <= 1'b0;
      track_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= lnk_valid;
      track_q <= lnk_track;
      data_q <= lnk_data;
    end
  end

  assign word_valid = valid_q;
  assign word = {track_q, data_q};

endmodule
