module dsa_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // scan test drives every reset straight from the pad
  assign clear_n = test_mode ? test_rst_n : arst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
