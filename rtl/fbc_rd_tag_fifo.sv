// Read tag FIFO in issue order, with the head held in a register.
module fbc_rd_tag_fifo #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // WRITE SIDE
  input  logic             push,
  input  logic             write_open,                 // push may come, push_data is valid
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  // READ SIDE
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] storage [2 ** AW];          // entries past DEPTH are zero
  logic [AW-1:0]    wr_ptr;
  logic [AW-1:0]    rd_ptr;
  logic [AW-1:0]    stored;                     // entries in storage, head register not counted
  logic [AW-1:0]    stored_up;
  logic [AW-1:0]    stored_down;
  logic             load_head;

  assign full      = stored == AW'(DEPTH);
  assign empty     = !head_valid && stored == '0;
  assign load_head = (!head_valid || pop) && stored != '0;

  // The count steps are formed ahead of the push and pop, which arrive late
  // from the AR handshake.
  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  // STORAGE
  // The free entry at the write pointer takes push_data in every cycle that
  // a push may come, so that the late push stays off the clock gates. It
  // counts only once the push comes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_open && !full && wr_ptr == AW'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  for (genvar i = DEPTH; i < 2 ** AW; i++) begin : g_unused
    assign storage[i] = '0;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
    end else begin
      if (push) wr_ptr <= (wr_ptr == AW'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      if (load_head) rd_ptr <= (rd_ptr == AW'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      case ({push, load_head})
        2'b10:   stored <= stored_up;
        2'b01:   stored <= stored_down;
        default: ;
      endcase
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) head_data <= storage[rd_ptr];
  end

endmodule
