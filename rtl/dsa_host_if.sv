module dsa_host_if (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_flags,
  input  logic        push_last,
  output logic [2:0]  read_ptr,
  output logic        last_taken,
  output logic        hst_valid,
  output logic        hst_last,
  output logic [31:0] hst_data,
  output logic [3:0]  hst_erase,
  input  logic        hst_ready
);

  logic [3:0][63:0] entry_data;
  logic [3:0][7:0]  entry_flags;
  logic [3:0]       entry_last;
  logic [2:0]       write_ptr;
  logic             available;
  logic             load;
  logic             beat;
  logic [1:0]       read_index;

  // output FIFO, written on core_clk
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;
    logic [7:0]  flags_q;
    logic        last_q;

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr[1:0] == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        data_q <= '0;
        flags_q <= '0;
        last_q <= 1'b0;
      end else begin
        data_q <= push_data;
        flags_q <= push_flags;
        last_q <= push_last;
      end
    end

    assign entry_data[index] = data_q;
    assign entry_flags[index] = flags_q;
    assign entry_last[index] = last_q;
  end

  // host_clk edges fall on core_clk edges, so the pointers cross without
  // synchronizers and every path between the domains is one core cycle long
  assign read_index = read_ptr[1:0];
  assign available = write_ptr != read_ptr;

  // hst_ready goes straight into the enables: the next beat loads from the edge
  // that takes the current one
  assign load = !hst_valid || hst_ready;

  always_ff @(posedge host_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hst_valid <= 1'b0;
      beat <= 1'b0;
      read_ptr <= '0;
    end else if (load) begin
      hst_valid <= available;
      if (available) begin
        beat <= !beat;
        read_ptr <= read_ptr + 3'(beat);
      end
    end
  end

  always_ff @(posedge host_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hst_data <= '0;
      hst_erase <= '0;
      hst_last <= 1'b0;
    end else if (load && available) begin
      hst_data <= beat ? entry_data[read_index][63:32] : entry_data[read_index][31:0];
      hst_erase <= beat ? entry_flags[read_index][7:4] : entry_flags[read_index][3:0];
      hst_last <= beat && entry_last[read_index];
    end
  end

  always_ff @(posedge host_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= hst_valid && hst_ready && hst_last;
    end
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n) push |-> write_ptr - read_ptr != 3'd4);

  assert property (@(posedge host_clk) disable iff (!dp_rst_n)
    hst_valid && !hst_ready |=> hst_valid && $stable(hst_data) && $stable(hst_erase) && $stable(hst_last));

endmodule
