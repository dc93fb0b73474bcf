// Decode loop of one channel, taking one symbol a cycle from a three-word bit buffer.
module fbc_dec_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // BLOCK CONTROL
  input  logic        step,                // every channel takes a symbol
  input  logic        block_end,           // step on the block's 64th symbol
  input  logic        block_load,          // a new block enters decode
  input  logic [3:0]  load_words,          // staging words of the new block
  input  logic [2:0]  k,
  input  logic        raw,
  // BUFFER FILL
  input  logic        reserve,             // a staging read was granted for the next free slot
  input  logic        reserve_next,        // that word belongs to the block after this one
  input  logic        fill_write,
  input  logic        fill_ready,
  input  logic [1:0]  fill_slot,
  input  logic [63:0] fill_data,
  // FIRST WORD OF THE NEXT BLOCK
  input  logic        first_fill,          // fill_data is the held word
  input  logic        first_held,
  input  logic        first_load,          // put the held word into the next free slot
  input  logic        last_symbol,         // the block's 64th symbol is due
  output logic        end_write,           // the held word is written behind the pointer
  output logic [1:0]  end_slot,            // slot of word 1 when it is read on the last symbol
  output logic        wr_behind,           // the next free slot is the one behind the pointer
  output logic        wr_waiting,          // the next free slot holds a word of the next block
  output logic [1:0]  wr_slot,
  output logic        full,
  output logic [7:0]  level,               // buffered bits past the pointer, plus 63
  output logic        have_bits,
  // SYMBOL
  output logic [15:0] sym_window,
  output logic [8:0]  sym_code             // one-hot count of leading ones, bit 8 for the escape
);

  // BIT BUFFER
  logic [63:0] word [3];
  logic [2:0]  word_clk;
  logic [2:0]  alloc;                      // slot reserved or filled
  logic [2:0]  ready;                      // slot filled
  logic [2:0]  next_block;                 // slot holds the next block's word
  logic [2:0]  ptr;                        // one-hot slot of the pointer
  logic [2:0]  wr;                         // one-hot slot for the next reservation
  logic [3:0]  remain;                     // words of the block from the pointer on
  logic        tail;                       // pointer is past the block's last word
  logic        last_word;                  // pointer is on the block's last word
  logic [2:0]  ptr_after;
  logic [2:0]  ptr_before;
  logic [2:0]  fill_onehot;
  logic [63:0] slot_data;

  assign ptr_after   = {ptr[1:0], ptr[2]};
  assign ptr_before  = {ptr[0], ptr[2:1]};
  assign fill_onehot = fill_write ? 3'b001 << fill_slot : 3'b000;

  // FIRST WORD OF THE NEXT BLOCK
  // The slot behind the pointer is written with the held word on every cycle
  // of the last symbol, because that symbol reads only the pointer's word and
  // the one after it. A fill for one of those two words takes the cycle.
  logic [63:0] first_word;
  logic        first_clk;

  fbc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_fill),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= fill_data;
  end

  assign end_write = first_held && last_symbol && (fill_onehot & ~ptr_before) == 3'b000;
  assign slot_data = (first_load || end_write) && !first_fill ? first_word : fill_data;

  for (genvar s = 0; s < 3; s++) begin : g_word
    logic [63:0] data;

    fbc_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (fill_onehot[s] || (first_load && wr[s]) || (end_write && ptr_before[s])),
      .test_mode (test_mode),
      .gated_clk (word_clk[s])
    );

    always_ff @(posedge word_clk[s]) begin
      data <= slot_data;
    end

    assign word[s] = data;
  end

  // WINDOW
  // The offset is kept three times: binary for the adds, one-hot by byte and
  // binary within the byte for the window select, so that no bit drives the
  // whole shifter.
  logic [5:0]  offset;
  logic [7:0]  offset_byte;
  logic [2:0]  offset_bit;
  logic [63:0] head_word;
  logic [63:0] follow_word;
  logic [78:0] span;
  logic [22:0] chunk;
  logic [15:0] window;

  // Words past the block's last are read as zero, so that the slot after it
  // can already hold the next block's first word.
  always_comb begin
    head_word   = 64'd0;
    follow_word = 64'd0;
    for (int s = 0; s < 3; s++) begin
      head_word   = head_word | ({64{ptr[s] && !tail}} & word[s]);
      follow_word = follow_word | ({64{ptr_after[s] && !last_word}} & word[s]);
    end
  end

  assign span = {follow_word[14:0], head_word};

  always_comb begin
    chunk = 23'd0;
    for (int b = 0; b < 8; b++) begin
      chunk = chunk | ({23{offset_byte[b]}} & span[8*b +: 23]);
    end
  end

  assign window = chunk[{2'd0, offset_bit} +: 16];

  // CODE LENGTH
  logic [8:0] code;
  logic       run;

  always_comb begin
    run = 1'b1;
    for (int j = 0; j < 8; j++) begin
      code[j] = run && !window[j];
      run     = run && window[j];
    end
    code[8] = run;
  end

  // NEXT POSITION
  // Every possible next position is summed and decoded ahead, and the code
  // length only selects one of them.
  logic [6:0] rice_base;
  logic [6:0] candidate [10];
  logic [7:0] candidate_byte [10];
  logic [9:0] select;
  logic [6:0] position;
  logic [7:0] position_byte;

  assign rice_base = {1'b0, offset} + {4'd0, k} + 7'd1;
  assign select    = {raw, code & ~{9{raw}}};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate[j] = rice_base + 7'(j);
    end
    candidate[8] = {1'b0, offset} + 7'd16;
    candidate[9] = {1'b0, offset} + 7'd8;
    for (int i = 0; i < 10; i++) begin
      candidate_byte[i] = 8'd1 << candidate[i][5:3];
    end
  end

  always_comb begin
    position      = 7'd0;
    position_byte = 8'd0;
    for (int i = 0; i < 10; i++) begin
      position      = position | ({7{select[i]}} & candidate[i]);
      position_byte = position_byte | ({8{select[i]}} & candidate_byte[i]);
    end
  end

  // POINTER AND SLOTS
  // A slot that the pointer leaves is released one cycle later, which keeps
  // the slot flags and the word count off the decode path.
  logic       advance;
  logic       release_pending;
  logic [2:0] release_slot;
  logic [2:0] release_slots;
  logic [2:0] ready_onehot;
  logic [2:0] load_onehot;
  logic [2:0] waiting;
  logic [2:0] end_ptr;
  logic       end_load;

  assign advance      = step && position[6] && !tail && !block_end;
  assign ready_onehot = fill_ready ? 3'b001 << fill_slot : 3'b000;
  assign end_load     = block_end && end_write;
  assign load_onehot  = (first_load ? wr : 3'b000) | (end_load ? ptr_before : 3'b000);
  assign end_slot     = {ptr[2], ptr[1]};
  assign wr_behind    = |(wr & ptr_before);
  assign wr_waiting   = |(wr & next_block);
  assign waiting      = alloc & next_block;

  always_comb begin
    if (end_write) begin
      end_ptr = ptr_before;
    end else if (|(waiting & ptr)) begin
      end_ptr = ptr;
    end else if (|(waiting & ptr_after)) begin
      end_ptr = ptr_after;
    end else if (|(waiting & {ptr_after[1:0], ptr_after[2]})) begin
      end_ptr = {ptr_after[1:0], ptr_after[2]};
    end else begin
      end_ptr = wr;
    end
  end

  always_comb begin
    release_slots = 3'b000;
    if (release_pending) begin
      release_slots = release_slot;
    end
    if (block_end) begin
      release_slots = ~next_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc           <= 3'b000;
      ready           <= 3'b000;
      next_block      <= 3'b000;
      ptr             <= 3'b001;
      wr              <= 3'b001;
      offset          <= 6'd0;
      offset_byte     <= 8'd1;
      offset_bit      <= 3'd0;
      release_pending <= 1'b0;
    end else begin
      alloc           <= (alloc & ~release_slots) | (reserve ? (end_load ? ptr : wr) : 3'b000) | load_onehot;
      ready           <= (ready & ~release_slots) | ready_onehot | load_onehot;
      release_pending <= advance;
      if (block_end) begin
        next_block <= 3'b000;
      end else if ((reserve || first_load) && reserve_next) begin
        next_block <= next_block | wr;
      end
      if (block_end) begin
        ptr <= end_ptr;
      end else if (advance) begin
        ptr <= ptr_after;
      end
      if (end_load) begin
        wr <= reserve ? ptr_after : ptr;
      end else if (reserve || first_load) begin
        wr <= {wr[1:0], wr[2]};
      end
      if (block_end) begin
        offset      <= 6'd0;
        offset_byte <= 8'd1;
        offset_bit  <= 3'd0;
      end else if (step) begin
        offset      <= position[5:0];
        offset_byte <= position_byte;
        offset_bit  <= position[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      release_slot <= ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remain    <= 4'd0;
      tail      <= 1'b1;
      last_word <= 1'b1;
    end else if (block_load) begin
      remain    <= load_words;
      tail      <= 1'b0;
      last_word <= load_words == 4'd1;
    end else begin
      if (release_pending) begin
        remain <= remain - 4'd1;
      end
      if (advance) begin
        tail      <= last_word;
        last_word <= remain <= 4'd2;
      end
    end
  end

  // CHECKS
  // The assertions start at the first reset, since the state before it is
  // arbitrary. The flag is read by them alone, so synthesis drops it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // The held word shares the slots' data input with fills, and goes ahead of
  // every other word of its block.
  a_load_alone : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) first_load |-> !fill_write);
  a_held_first : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) first_held |-> waiting == 3'b000);

  // BUFFER STATUS
  logic [1:0] used;

  assign used      = 2'(alloc[0]) + 2'(alloc[1]) + 2'(alloc[2]);
  assign full      = &alloc;
  assign level     = {used, ~offset};
  assign wr_slot   = {wr[2], wr[1]};
  assign have_bits = tail || (|(ready & ptr) && (offset <= 6'd48 || last_word || |(ready & ptr_after)));

  // SYMBOL REGISTER
  logic sym_clk;

  fbc_clock_gate u_sym_gate (
    .clk       (clk),
    .enable    (step),
    .test_mode (test_mode),
    .gated_clk (sym_clk)
  );

  always_ff @(posedge sym_clk) begin
    sym_window <= window;
    sym_code   <= code;
  end

endmodule
