// Level scanner

module level_scanner (
  input  logic        clk,
  input  logic        rst_n,

  // command
  input  logic        run_start,
  input  logic [9:0]  seg_base,
  input  logic [9:0]  crd_base,

  // fiber requests
  input  logic        fiber_valid,
  output logic        fiber_ready,
  input  logic [9:0]  fiber_index,

  // token head
  output logic        head_valid,
  output logic        head_empty,
  output logic        head_last,
  output logic [15:0] head_coord,
  output logic [9:0]  head_pos,
  input  logic        head_pop,

  // chunk SRAM
  output logic        sram_ce,
  output logic [7:0]  sram_addr,
  input  logic [63:0] sram_rdata
);

  localparam int TOKENS = 3;

  logic        clear;

  logic [1:0]  request_valid;
  logic [9:0]  request_entry [2];
  logic [9:0]  new_entry;
  logic        request_push;
  logic        request_pop;

  logic        seg_word_valid;
  logic [7:0]  seg_word_addr;
  logic [63:0] seg_word;
  logic        seg_pending;
  logic [7:0]  seg_pending_addr;
  logic        seg_have_start;
  logic [9:0]  seg_start;
  logic [9:0]  seg_entry_0;
  logic [9:0]  seg_entry_1;
  logic        seg_hit_0;
  logic        seg_hit_1;
  logic [9:0]  seg_value_0;
  logic [9:0]  seg_value_1;
  logic        seg_start_known;
  logic [9:0]  seg_start_value;
  logic        seg_want;
  logic        seg_read;
  logic [7:0]  seg_read_addr;

  logic [2:0]  range_head;
  logic [2:0]  range_fetch;
  logic [2:0]  range_tail;
  logic [9:0]  range_start [4];
  logic [9:0]  range_length [4];
  logic [7:0]  range_last_word [4];
  logic [9:0]  range_pos [4];
  logic        range_full;
  logic        range_push;
  logic [9:0]  new_start;
  logic [9:0]  new_end;
  logic [7:0]  new_last_word;

  logic        fetch_started;
  logic [7:0]  fetch_addr;
  logic        last_fetch_valid;
  logic [7:0]  last_fetch_addr;
  logic        fetch_pending;
  logic [1:0]  fetch_slot;
  logic        fetch_avail;
  logic [7:0]  fetch_word;
  logic        fetch_empty;
  logic        fetch_final;
  logic        fetch_same;
  logic        word_space;
  logic        fetch_read;
  logic        fetch_advance;

  logic [1:0]  word_valid;
  logic [63:0] word_data [2];
  logic        word_pop;

  logic [9:0]  unpack_offset;
  logic        current_valid;
  logic [7:0]  current_addr;
  logic [63:0] current_word;
  logic [1:0]  unpack_slot;
  logic        unpack_avail;
  logic        unpack_empty;
  logic [9:0]  unpack_entry;
  logic        unpack_final;
  logic        range_done;
  logic        current_hit;
  logic        word_ready;
  logic [63:0] unpack_word;
  logic        token_push;
  logic        token_new_empty;
  logic        token_new_last;
  logic [15:0] token_new_coord;
  logic [9:0]  token_new_pos;

  logic [TOKENS-1:0] token_valid;
  logic              token_empty [TOKENS];
  logic              token_last [TOKENS];
  logic [15:0]       token_coord [TOKENS];
  logic [9:0]        token_pos [TOKENS];

  assign clear = !rst_n || run_start;

  // queue fiber requests
  assign fiber_ready = !request_valid[1];
  assign request_push = fiber_valid && fiber_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= 2'b00;
    end else if (request_pop) begin
      request_valid[0] <= request_valid[1] || request_push;
      request_valid[1] <= request_valid[1] && request_push;
    end else if (request_push) begin
      request_valid[0] <= 1'b1;
      request_valid[1] <= request_valid[0];
    end
  end

  // keep the segment entry of each request, not its fiber number
  assign new_entry = seg_base + fiber_index;

  always_ff @(posedge clk) begin
    if (request_pop) begin
      request_entry[0] <= request_valid[1] ? request_entry[1] : new_entry;
    end else if (!request_valid[0]) begin
      request_entry[0] <= new_entry;
    end
    if (!request_valid[1] || request_pop) begin
      request_entry[1] <= new_entry;
    end
  end

  // look up both segment entries of the head request
  assign seg_entry_0 = request_entry[0];
  assign seg_entry_1 = seg_entry_0 + 10'd1;
  assign seg_hit_0 = seg_word_valid && (seg_word_addr == seg_entry_0[9:2]);
  assign seg_hit_1 = seg_word_valid && (seg_word_addr == seg_entry_1[9:2]);
  assign seg_value_0 = seg_word[16*seg_entry_0[1:0] +: 10];
  assign seg_value_1 = seg_word[16*seg_entry_1[1:0] +: 10];
  assign seg_start_known = seg_have_start || seg_hit_0;
  assign seg_start_value = seg_have_start ? seg_start : seg_value_0;

  // complete a range once both bounds are known
  assign range_full = (range_tail[1:0] == range_head[1:0]) && (range_tail[2] != range_head[2]);
  assign range_push = request_valid[0] && !range_full && seg_start_known && seg_hit_1;
  assign request_pop = range_push;

  // read the segment word that is missing
  assign seg_want = request_valid[0] && !range_full && !seg_pending && !range_push;
  assign seg_read_addr = seg_start_known ? seg_entry_1[9:2] : seg_entry_0[9:2];
  assign seg_read = seg_want && !fetch_read;

  always_ff @(posedge clk) begin
    if (clear) begin
      seg_word_valid <= 1'b0;
      seg_pending <= 1'b0;
      seg_have_start <= 1'b0;
    end else begin
      seg_pending <= seg_read;
      if (seg_pending) begin
        seg_word_valid <= 1'b1;
      end
      if (range_push) begin
        seg_have_start <= 1'b0;
      end else if (request_valid[0] && seg_hit_0) begin
        seg_have_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_read) begin
      seg_pending_addr <= seg_read_addr;
    end
    if (seg_pending) begin
      seg_word <= sram_rdata;
      seg_word_addr <= seg_pending_addr;
    end
    if (!seg_have_start) begin
      seg_start <= seg_value_0;
    end
  end

  // queue the fiber ranges
  assign new_start = crd_base + seg_start_value;
  assign new_end = crd_base + seg_value_1;
  assign new_last_word = 8'((new_end - 10'd1) >> 2);

  always_ff @(posedge clk) begin
    if (clear) begin
      range_tail <= 3'd0;
    end else if (range_push) begin
      range_tail <= range_tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (range_push) begin
      range_start[range_tail[1:0]] <= new_start;
      range_length[range_tail[1:0]] <= seg_value_1 - seg_start_value;
      range_last_word[range_tail[1:0]] <= new_last_word;
      range_pos[range_tail[1:0]] <= seg_start_value;
    end
  end

  // fetch coordinate words ahead of the unpacker
  assign fetch_slot = range_fetch[1:0];
  assign fetch_avail = range_fetch != range_tail;
  assign fetch_word = fetch_started ? fetch_addr : range_start[fetch_slot][9:2];
  assign fetch_empty = range_length[fetch_slot] == 10'd0;
  assign fetch_final = fetch_word == range_last_word[fetch_slot];
  assign fetch_same = last_fetch_valid && (fetch_word == last_fetch_addr);
  // A word popped in this cycle frees its slot for the read issued now, so
  // that two one-entry words in a row do not starve the unpacker.
  assign word_space = word_pop ? !(word_valid[1] && fetch_pending)
                               : !word_valid[1] && !(word_valid[0] && fetch_pending);
  assign fetch_read = fetch_avail && !fetch_empty && !fetch_same && word_space;
  assign fetch_advance = fetch_avail && (fetch_empty || fetch_same || word_space);

  always_ff @(posedge clk) begin
    if (clear) begin
      range_fetch <= 3'd0;
      fetch_started <= 1'b0;
      last_fetch_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_read;
      if (fetch_read) begin
        last_fetch_valid <= 1'b1;
      end
      if (fetch_advance) begin
        if (fetch_empty || fetch_final) begin
          range_fetch <= range_fetch + 3'd1;
          fetch_started <= 1'b0;
        end else begin
          fetch_started <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      last_fetch_addr <= fetch_word;
    end
    if (fetch_advance) begin
      fetch_addr <= fetch_word + 8'd1;
    end
  end

  // share the SRAM port, fetch first
  assign sram_ce = fetch_read || seg_read;
  assign sram_addr = fetch_read ? fetch_word : seg_read_addr;

  // queue fetched words
  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 2'b00;
    end else if (word_pop) begin
      word_valid[0] <= word_valid[1] || fetch_pending;
      word_valid[1] <= word_valid[1] && fetch_pending;
    end else if (fetch_pending) begin
      word_valid[0] <= 1'b1;
      word_valid[1] <= word_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      word_data[0] <= word_valid[1] ? word_data[1] : sram_rdata;
    end else if (!word_valid[0]) begin
      word_data[0] <= sram_rdata;
    end
    if (!word_valid[1] || word_pop) begin
      word_data[1] <= sram_rdata;
    end
  end

  // unpack one entry a cycle
  assign unpack_slot = range_head[1:0];
  assign unpack_avail = range_head != range_tail;
  assign unpack_empty = range_length[unpack_slot] == 10'd0;
  assign unpack_entry = range_start[unpack_slot] + unpack_offset;
  assign unpack_final = (unpack_offset + 10'd1) == range_length[unpack_slot];
  assign range_done = unpack_empty || unpack_final;
  assign current_hit = current_valid && (unpack_entry[9:2] == current_addr);
  assign word_ready = current_hit || word_valid[0];
  assign unpack_word = current_hit ? current_word : word_data[0];

  // A range leaves the queue only after the fetcher has passed it, so the
  // fetcher never points at a freed slot.
  assign token_push = unpack_avail
                   && !token_valid[TOKENS-1]
                   && (unpack_empty || word_ready)
                   && (!range_done || (range_fetch != range_head));
  assign word_pop = token_push && !unpack_empty && !current_hit;

  assign token_new_empty = unpack_empty;
  assign token_new_last = range_done;
  assign token_new_coord = unpack_word[16*unpack_entry[1:0] +: 16];
  assign token_new_pos = range_pos[unpack_slot] + unpack_offset;

  always_ff @(posedge clk) begin
    if (clear) begin
      range_head <= 3'd0;
      unpack_offset <= 10'd0;
      current_valid <= 1'b0;
    end else if (token_push) begin
      if (range_done) begin
        range_head <= range_head + 3'd1;
        unpack_offset <= 10'd0;
      end else begin
        unpack_offset <= unpack_offset + 10'd1;
      end
      if (word_pop) begin
        current_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      current_word <= word_data[0];
      current_addr <= unpack_entry[9:2];
    end
  end

  // queue tokens, head in slot 0
  always_ff @(posedge clk) begin
    if (clear) begin
      token_valid <= '0;
    end else begin
      for (int i = 0; i < TOKENS; i++) begin
        if (head_pop) begin
          if (i == TOKENS - 1) begin
            token_valid[i] <= token_push && token_valid[i];
          end else begin
            token_valid[i] <= token_valid[i+1] || (token_push && token_valid[i]);
          end
        end else if (i == 0) begin
          token_valid[i] <= token_valid[i] || token_push;
        end else begin
          token_valid[i] <= token_valid[i] || (token_push && token_valid[i-1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOKENS; i++) begin
      if (head_pop && (i < TOKENS - 1) && token_valid[i+1]) begin
        token_empty[i] <= token_empty[i+1];
        token_last[i] <= token_last[i+1];
        token_coord[i] <= token_coord[i+1];
        token_pos[i] <= token_pos[i+1];
      end else if (head_pop || !token_valid[i]) begin
        token_empty[i] <= token_new_empty;
        token_last[i] <= token_new_last;
        token_coord[i] <= token_new_coord;
        token_pos[i] <= token_new_pos;
      end
    end
  end

  assign head_valid = token_valid[0];
  assign head_empty = token_empty[0];
  assign head_last = token_last[0];
  assign head_coord = token_coord[0];
  assign head_pos = token_pos[0];

endmodule
