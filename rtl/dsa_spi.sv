module dsa_spi (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        reg_rst_n,
  output logic        reg_write,
  output logic [6:0]  reg_write_address,
  output logic [31:0] reg_write_data,
  output logic [6:0]  reg_read_address,
  input  logic [31:0] reg_read_data
);

  localparam logic [5:0] COMMAND_COUNT = 6'd7;
  localparam logic [5:0] ANSWER_COUNT = 6'd15;
  localparam logic [5:0] LAST_COUNT = 6'd47;
  localparam logic [5:0] END_COUNT = 6'd48;

  logic [5:0]  bit_count_q;
  logic [31:0] shift_q;
  logic [31:0] shift_next;
  logic [7:0]  command_q;
  logic [7:0]  command_next;
  logic        command_edge;
  logic        answer_edge;
  logic        last_edge;
  logic        chip_reset;
  logic        chip_reset_seen_q;
  logic        toggle_rst_n;
  logic        session_valid;
  logic        read_toggle_q;
  logic        write_toggle_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        answer_valid_sync;
  logic        answer_toggle_sync;
  logic        answered;
  logic [31:0] answer_word;

  logic        write_toggle_sync;
  logic        read_toggle_sync;
  logic        write_seen_q;
  logic        read_seen_q;
  logic [2:0]  armed_q;
  logic        write_request;
  logic        read_request;
  logic        reg_write_q;
  logic [31:0] snapshot_q;
  logic        answer_valid_q;
  logic        answer_toggle_q;

  // bit counter and command
  assign command_edge = bit_count_q == COMMAND_COUNT;
  assign answer_edge = bit_count_q == ANSWER_COUNT;
  assign last_edge = bit_count_q == LAST_COUNT;
  assign shift_next = {shift_q[30:0], spi_mosi};
  assign command_next = shift_next[7:0];

  // a transfer that sees rst_n low at any of its edges is dropped
  // every flop of the shift logic resets to zero, because spi_clk only runs
  // while spi_cs_n is low and a simulation may start the first transfer
  // without having applied the reset
  dsa_sync u_chip_reset_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (~rst_n),
    .q     (chip_reset)
  );

  assign session_valid = ~chip_reset_seen_q & ~chip_reset;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count_q <= '0;
      command_q <= '0;
      chip_reset_seen_q <= 1'b0;
    end else begin
      chip_reset_seen_q <= ~session_valid;
      if (bit_count_q != END_COUNT) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      if (command_edge) begin
        command_q <= command_next;
      end
    end
  end

  // shift register, msb first on miso
  assign answered = answer_valid_sync & (answer_toggle_sync == read_toggle_q) & session_valid;

  always_comb begin
    if (command_q[7]) begin
      answer_word = '0;
    end else if (answered) begin
      answer_word = snapshot_q;
    end else begin
      answer_word = '1;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_q <= '0;
    end else if (answer_edge) begin
      shift_q <= answer_word;
    end else if (bit_count_q != END_COUNT) begin
      shift_q <= shift_next;
    end
  end

  assign spi_miso = shift_q[31];

  // requests to the core
  // the toggles must keep their state after spi_cs_n rises until the core
  // has seen them, so only rst_n resets them; the release takes two spi_clk
  // edges, well before the first toggle at the command's last bit
  dsa_reset_sync u_toggle_reset_sync (
    .clk        (spi_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (toggle_rst_n)
  );

  always_ff @(posedge spi_clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      read_toggle_q <= 1'b0;
      write_toggle_q <= 1'b0;
    end else begin
      if (command_edge && !command_next[7] && session_valid) begin
        read_toggle_q <= ~read_toggle_q;
      end
      if (last_edge && command_q[7] && session_valid) begin
        write_toggle_q <= ~write_toggle_q;
      end
    end
  end

  always_ff @(posedge spi_clk) begin
    if (last_edge && command_q[7] && session_valid) begin
      write_address_q <= command_q[6:0];
      write_data_q <= shift_next;
    end
  end

  // core side
  dsa_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .d     ({write_toggle_q, read_toggle_q}),
    .q     ({write_toggle_sync, read_toggle_sync})
  );

  // the copies follow the synchronized toggles while armed_q fills, so a
  // toggle that changed during reset raises no request
  assign write_request = armed_q[2] & (write_toggle_sync ^ write_seen_q);
  assign read_request = armed_q[2] & (read_toggle_sync ^ read_seen_q);

  // the snapshot resets to all ones, so a read cut short by rst_n returns
  // 0xFFFFFFFF even when its answer had already crossed
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      armed_q <= '0;
      write_seen_q <= 1'b0;
      read_seen_q <= 1'b0;
      reg_write_q <= 1'b0;
      snapshot_q <= '1;
      answer_valid_q <= 1'b0;
      answer_toggle_q <= 1'b0;
    end else begin
      armed_q <= {armed_q[1:0], 1'b1};
      write_seen_q <= write_toggle_sync;
      read_seen_q <= read_toggle_sync;
      reg_write_q <= 1'b0;
      if (write_request) begin
        reg_write_q <= 1'b1;
      end
      if (read_request) begin
        snapshot_q <= reg_read_data;
        answer_toggle_q <= read_toggle_sync;
        answer_valid_q <= 1'b1;
      end
    end
  end

  assign reg_write = reg_write_q;
  assign reg_write_address = write_address_q;
  assign reg_write_data = write_data_q;
  assign reg_read_address = command_q[6:0];

  // the two answer bits may arrive in different spi_clk cycles, and either
  // partial view fails the toggle match and reads as no answer
  dsa_sync #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     ({answer_valid_q, answer_toggle_q}),
    .q     ({answer_valid_sync, answer_toggle_sync})
  );

endmodule
