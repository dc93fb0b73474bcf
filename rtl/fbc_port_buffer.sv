// Two-entry buffer at a port, whose valid and ready move only its pointers.
module fbc_port_buffer #(
  parameter int DATA_BITS    = 512,
  parameter int CONTROL_BITS = 1,
  parameter int SELECT_GROUP = 16               // output bits on each copy of the read pointer
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [DATA_BITS-1:0]    in_data,
  input  logic [CONTROL_BITS-1:0] in_control,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [DATA_BITS-1:0]    out_data,
  output logic [CONTROL_BITS-1:0] out_control,
  output logic [CONTROL_BITS-1:0] held_control  // OR of the control bits of the entries held
);

  localparam int COPIES = (DATA_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  logic              write_slot;
  logic              read_slot;
  logic [COPIES-1:0] read_copy;
  logic [1:0]        full;
  logic [1:0]        open;                      // the free slot that write_slot names
  logic              push;
  logic              pop;
  logic [1:0]        full_next;
  logic              write_next;
  logic              read_next;
  logic              ready;

  // The reset takes in_ready down at once, so that no word is taken at an edge at which the
  // buffer is being reset. In test mode the tester holds the resets high while shifting, and the
  // gate stays open, so that no reset reaches a port in scan shift.
  assign in_ready = ready && (rst_n || test_mode);

  assign push = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  always_comb begin
    full_next = full;
    if (pop) full_next[read_slot] = 1'b0;
    if (push) full_next[write_slot] = 1'b1;
  end

  assign write_next = write_slot ^ push;
  assign read_next  = read_slot ^ pop;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      read_copy  <= '0;
      full       <= 2'b00;
      open       <= 2'b01;
      ready      <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      write_slot <= write_next;
      read_slot  <= read_next;
      read_copy  <= {COPIES{read_next}};
      full       <= full_next;
      open       <= {write_next && !full_next[1], !write_next && !full_next[0]};
      ready      <= !full_next[write_next];
      out_valid  <= full_next[read_next];
    end
  end

  // ENTRIES
  // A slot's data registers load on every cycle that it is the free write
  // slot, whether or not a word comes, so that in_valid reaches no clock
  // gate. The control bits load only with a word and are reset, so that an
  // unknown input never shows at the output.
  logic [DATA_BITS-1:0]    slot_data [2];
  logic [CONTROL_BITS-1:0] slot_control [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                    entry_clk;
    logic [DATA_BITS-1:0]    data;
    logic [CONTROL_BITS-1:0] control;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (open[slot]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control <= '0;
      end else if (push && write_slot == 1'(slot)) begin
        control <= in_control;
      end
    end

    assign slot_data[slot]    = data;
    assign slot_control[slot] = control;
  end

  // OUTPUT SELECT
  // Each group of output bits has its own copy of the read pointer, which
  // synthesis keeps, so that the select reaches the port in a few gates.
  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_select
    assign out_data[bit_index] = read_copy[bit_index / SELECT_GROUP] ? slot_data[1][bit_index]
                                                                       : slot_data[0][bit_index];
  end

  assign out_control  = read_slot ? slot_control[1] : slot_control[0];
  assign held_control = (full[0] ? slot_control[0] : '0) | (full[1] ? slot_control[1] : '0);

endmodule
