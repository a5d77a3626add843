module dsa_bank_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [8:0]  push_row,
  input  logic [63:0] push_data,
  output logic        ready,
  input  logic        read_en,
  output logic        write_en,
  output logic [8:0]  write_row,
  output logic [63:0] write_data,
  output logic [1:0]  slot_pending
);

  localparam int INDEX_WIDTH = (DEPTH > 2) ? 2 : 1;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [DEPTH-1:0][8:0]  entry_row;
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_valid;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic                   has_entry;
  logic                   store;
  logic                   pop;

  assign has_entry = |entry_valid;

  // a full queue still takes a push in a cycle in which it writes its head
  assign ready = !(&entry_valid) || !read_en;

  // the head goes to the bank first, a push into an empty queue goes straight through
  assign write_en = (has_entry || push) && !read_en;
  assign write_row = has_entry ? entry_row[head] : push_row;
  assign write_data = has_entry ? entry_data[head] : push_data;

  assign pop = has_entry && !read_en;
  assign store = push && (has_entry || read_en);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      end
      if (store) begin
        entry_valid[tail] <= 1'b1;
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
    end
  end

  // each entry loads through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  row_q;
    logic [63:0] data_q;

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && tail == INDEX_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        row_q <= '0;
        data_q <= '0;
      end else begin
        row_q <= push_row;
        data_q <= push_data;
      end
    end

    assign entry_row[index] = row_q;
    assign entry_data[index] = data_q;
  end

  // rows 240 and up belong to slot 1
  always_comb begin
    slot_pending = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (entry_valid[index] && entry_row[index] >= 9'd240) begin
        slot_pending[1] = 1'b1;
      end
      if (entry_valid[index] && entry_row[index] < 9'd240) begin
        slot_pending[0] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n) push |-> ready);

endmodule
