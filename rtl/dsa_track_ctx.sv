module dsa_track_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic        next_hunting,
  input  logic [7:0]  next_position,
  input  logic [47:0] next_words,
  input  logic [15:0] next_crc,
  input  logic [4:0]  next_pair,
  input  logic [1:0]  next_quality,

  input  logic        keep_set,
  input  logic        keep_slot,
  input  logic        keep_clear,

  output logic        hunting,
  output logic [7:0]  position,
  output logic [47:0] words,
  output logic [15:0] crc,
  output logic [4:0]  pair,
  output logic [1:0]  quality,
  output logic        kept,
  output logic        slot
);

  logic gated_clk;

  dsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // word history and pair state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting  <= 1'b1;
      position <= '0;
      words    <= '0;
      crc      <= '0;
      pair     <= '0;
      quality  <= '0;
    end else begin
      hunting  <= next_hunting;
      position <= next_position;
      words    <= next_words;
      crc      <= next_crc;
      pair     <= next_pair;
      quality  <= next_quality;
    end
  end

  // accept decision from the directory stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 1'b0;
      slot <= 1'b0;
    end else if (keep_set) begin
      kept <= 1'b1;
      slot <= keep_slot;
    end else if (keep_clear) begin
      kept <= 1'b0;
    end
  end

endmodule
