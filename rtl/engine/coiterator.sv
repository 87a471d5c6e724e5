// Co-iteration unit

module coiterator (
  input  logic        clk,
  input  logic        rst_n,

  // command
  input  logic        run_start,
  input  logic        cmd_union,
  input  logic [1:0]  cmd_repeat,
  input  logic        cmd_drop_empty,
  input  logic        cmd_write_each,
  input  logic        hold,

  // scanner fiber requests, scanner k in slice k
  output logic [3:0]  fiber_valid,
  input  logic [3:0]  fiber_ready,
  output logic [39:0] fiber_index,

  // scanner token heads
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_empty,
  input  logic [3:0]  head_last,
  input  logic [63:0] head_coord,
  input  logic [39:0] head_pos,
  output logic [3:0]  head_pop,

  // issue to value fetch
  output logic        issue_beat,
  output logic        issue_match,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_a_present,
  output logic        issue_b_present,
  output logic [7:0]  issue_qa,
  output logic [7:0]  issue_qb,
  output logic        issue_inner,
  output logic [15:0] issue_inner_coord,
  output logic        issue_outer,
  output logic [15:0] issue_outer_coord,
  output logic        issue_done,
  output logic        step_match
);

  localparam int ENTRIES = 4;

  logic        clear;
  logic        hold_q;

  logic        repeat_a;
  logic        repeat_b;

  logic [15:0] outer_a_coord;
  logic [15:0] outer_b_coord;
  logic [9:0]  outer_a_pos;
  logic [9:0]  outer_b_pos;
  logic        outer_run;
  logic        outer_a_done;
  logic        outer_b_done;
  logic        root_a_pending;
  logic        root_b_pending;
  logic        outer_a_active;
  logic        outer_b_active;
  logic        outer_a_coord_ready;
  logic        outer_b_coord_ready;
  logic        outer_a_stop;
  logic        outer_b_stop;
  logic        outer_less;
  logic        outer_equal;
  logic        outer_finish;
  logic        candidate_valid;
  logic        candidate_a;
  logic        candidate_b;
  logic [15:0] candidate_coord;
  logic [9:0]  candidate_pa;
  logic [9:0]  candidate_pb;
  logic        skip_a;
  logic        skip_b;
  logic        entry_space;
  logic        candidate_push;
  logic        end_push;
  logic        entry_push;
  logic        entry_new_end;
  logic        entry_new_a;
  logic        entry_new_b;
  logic [15:0] entry_new_coord;
  logic        pop_outer_a;
  logic        pop_outer_b;

  logic [ENTRIES-1:0] entry_valid;
  logic               entry_end [ENTRIES];
  logic               entry_a [ENTRIES];
  logic               entry_b [ENTRIES];
  logic [15:0]        entry_coord [ENTRIES];
  logic               entry_pop;

  logic [15:0] inner_a_coord;
  logic [15:0] inner_b_coord;
  // Value blocks take the low 8 bits of an inner position.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  inner_a_pos;
  logic [9:0]  inner_b_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        inner_a_done;
  logic        inner_b_done;
  logic        has_match;
  logic        result_open;
  logic        inner_a_active;
  logic        inner_b_active;
  logic        inner_a_coord_ready;
  logic        inner_b_coord_ready;
  logic        inner_a_stop;
  logic        inner_b_stop;
  logic        inner_a_wait;
  logic        inner_b_wait;
  logic        inner_less;
  logic        inner_equal;
  logic        pop_inner_a;
  logic        pop_inner_b;
  logic        take_a;
  logic        take_b;
  logic        match;
  logic        a_done_after;
  logic        b_done_after;
  logic        end_step;
  logic        done_step;

  logic        new_valid;
  logic        new_empty;

  logic        pending_valid;
  logic        pending_beat;
  logic        pending_match;
  logic        pending_first;
  logic        pending_final;
  logic        pending_a;
  logic        pending_b;
  logic [7:0]  pending_qa;
  logic [7:0]  pending_qb;
  logic        pending_inner;
  logic [15:0] pending_inner_coord;
  logic [15:0] pending_outer_coord;
  logic        emit;
  logic        last_now;

  assign clear = !rst_n || run_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  assign repeat_a = cmd_repeat == 2'd1;
  assign repeat_b = cmd_repeat == 2'd2;

  assign outer_a_coord = head_coord[15:0];
  assign outer_a_pos = head_pos[9:0];
  assign inner_a_coord = head_coord[31:16];
  assign inner_a_pos = head_pos[19:10];
  assign outer_b_coord = head_coord[47:32];
  assign outer_b_pos = head_pos[29:20];
  assign inner_b_coord = head_coord[63:48];
  assign inner_b_pos = head_pos[39:30];

  // track the outer level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_run <= 1'b0;
      outer_a_done <= 1'b1;
      outer_b_done <= 1'b1;
      root_a_pending <= 1'b0;
      root_b_pending <= 1'b0;
    end else if (run_start) begin
      outer_run <= 1'b1;
      outer_a_done <= repeat_b;
      outer_b_done <= repeat_a;
      root_a_pending <= !repeat_b;
      root_b_pending <= !repeat_a;
    end else begin
      if (end_push) begin
        outer_run <= 1'b0;
      end
      if (pop_outer_a && head_last[0]) begin
        outer_a_done <= 1'b1;
      end
      if (pop_outer_b && head_last[2]) begin
        outer_b_done <= 1'b1;
      end
      if (fiber_ready[0]) begin
        root_a_pending <= 1'b0;
      end
      if (fiber_ready[2]) begin
        root_b_pending <= 1'b0;
      end
    end
  end

  // classify outer heads
  assign outer_a_active = outer_run && !outer_a_done;
  assign outer_b_active = outer_run && !outer_b_done;
  assign outer_a_coord_ready = outer_a_active && head_valid[0] && !head_empty[0];
  assign outer_b_coord_ready = outer_b_active && head_valid[2] && !head_empty[2];
  assign outer_a_stop = outer_a_active && head_valid[0] && head_empty[0];
  assign outer_b_stop = outer_b_active && head_valid[2] && head_empty[2];
  assign outer_less = outer_a_coord < outer_b_coord;
  assign outer_equal = outer_a_coord == outer_b_coord;

  // Read both root fibers to their end, in an intersect as well. The read
  // counts then depend on the fibers alone, and no scanner reads after run_done.
  assign outer_finish = outer_a_done && outer_b_done;

  // choose the next outer result
  always_comb begin
    candidate_valid = 1'b0;
    candidate_a = 1'b0;
    candidate_b = 1'b0;
    candidate_coord = outer_a_coord;
    candidate_pa = outer_a_pos;
    candidate_pb = outer_b_pos;
    skip_a = 1'b0;
    skip_b = 1'b0;
    if (repeat_a) begin
      candidate_valid = outer_a_coord_ready;
      candidate_a = 1'b1;
      candidate_b = 1'b1;
      candidate_pb = 10'd0;
    end else if (repeat_b) begin
      candidate_valid = outer_b_coord_ready;
      candidate_a = 1'b1;
      candidate_b = 1'b1;
      candidate_coord = outer_b_coord;
      candidate_pa = 10'd0;
    end else if (outer_a_coord_ready && outer_b_coord_ready) begin
      if (outer_equal) begin
        candidate_valid = 1'b1;
        candidate_a = 1'b1;
        candidate_b = 1'b1;
      end else if (outer_less) begin
        candidate_valid = cmd_union;
        candidate_a = 1'b1;
        skip_a = !cmd_union;
      end else begin
        candidate_valid = cmd_union;
        candidate_b = 1'b1;
        candidate_coord = outer_b_coord;
        skip_b = !cmd_union;
      end
    end else if (outer_a_coord_ready && outer_b_done) begin
      candidate_valid = cmd_union;
      candidate_a = 1'b1;
      skip_a = !cmd_union;
    end else if (outer_b_coord_ready && outer_a_done) begin
      candidate_valid = cmd_union;
      candidate_b = 1'b1;
      candidate_coord = outer_b_coord;
      skip_b = !cmd_union;
    end
  end

  // push a result with its inner fiber requests
  assign entry_space = !entry_valid[ENTRIES-1];
  assign candidate_push = candidate_valid
                       && entry_space
                       && (!candidate_a || fiber_ready[1])
                       && (!candidate_b || fiber_ready[3]);
  assign end_push = outer_run && outer_finish && entry_space;
  assign entry_push = candidate_push || end_push;
  assign entry_new_end = end_push;
  assign entry_new_a = candidate_a;
  assign entry_new_b = candidate_b;
  assign entry_new_coord = candidate_coord;

  assign pop_outer_a = outer_a_stop || skip_a || (candidate_push && candidate_a && !repeat_b);
  assign pop_outer_b = outer_b_stop || skip_b || (candidate_push && candidate_b && !repeat_a);

  assign fiber_valid[0] = root_a_pending;
  assign fiber_valid[1] = candidate_push && candidate_a;
  assign fiber_valid[2] = root_b_pending;
  assign fiber_valid[3] = candidate_push && candidate_b;
  assign fiber_index[9:0] = 10'd0;
  assign fiber_index[19:10] = candidate_pa;
  assign fiber_index[29:20] = 10'd0;
  assign fiber_index[39:30] = candidate_pb;

  // queue outer results, head in slot 0
  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_pop) begin
          if (i == ENTRIES - 1) begin
            entry_valid[i] <= entry_push && entry_valid[i];
          end else begin
            entry_valid[i] <= entry_valid[i+1] || (entry_push && entry_valid[i]);
          end
        end else if (i == 0) begin
          entry_valid[i] <= entry_valid[i] || entry_push;
        end else begin
          entry_valid[i] <= entry_valid[i] || (entry_push && entry_valid[i-1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_pop && (i < ENTRIES - 1) && entry_valid[i+1]) begin
        entry_end[i] <= entry_end[i+1];
        entry_a[i] <= entry_a[i+1];
        entry_b[i] <= entry_b[i+1];
        entry_coord[i] <= entry_coord[i+1];
      end else if (entry_pop || !entry_valid[i]) begin
        entry_end[i] <= entry_new_end;
        entry_a[i] <= entry_new_a;
        entry_b[i] <= entry_new_b;
        entry_coord[i] <= entry_new_coord;
      end
    end
  end

  // classify inner heads
  assign result_open = entry_valid[0] && !entry_end[0];
  assign inner_a_active = result_open && entry_a[0] && !inner_a_done;
  assign inner_b_active = result_open && entry_b[0] && !inner_b_done;
  assign inner_a_coord_ready = inner_a_active && head_valid[1] && !head_empty[1];
  assign inner_b_coord_ready = inner_b_active && head_valid[3] && !head_empty[3];
  assign inner_a_stop = inner_a_active && head_valid[1] && head_empty[1];
  assign inner_b_stop = inner_b_active && head_valid[3] && head_empty[3];
  assign inner_a_wait = inner_a_active && !head_valid[1];
  assign inner_b_wait = inner_b_active && !head_valid[3];

  // Single-cycle loop: head registers in the scanners, compare, pop and the
  // scanners' next-head select. Keep anything else off this path.
  assign inner_less = inner_a_coord < inner_b_coord;
  assign inner_equal = inner_a_coord == inner_b_coord;

  assign take_a = inner_a_coord_ready && (inner_b_coord_ready ? (inner_less || inner_equal) : !inner_b_wait);
  assign take_b = inner_b_coord_ready && (inner_a_coord_ready ? !inner_less : !inner_a_wait);
  assign pop_inner_a = !hold_q && (inner_a_stop || take_a);
  assign pop_inner_b = !hold_q && (inner_b_stop || take_b);
  assign match = !hold_q && (cmd_union ? (take_a || take_b) : (take_a && take_b));

  assign head_pop[0] = pop_outer_a;
  assign head_pop[1] = pop_inner_a;
  assign head_pop[2] = pop_outer_b;
  assign head_pop[3] = pop_inner_b;

  // close the result once both sides have stopped
  assign a_done_after = !entry_a[0] || inner_a_done || (pop_inner_a && head_last[1]);
  assign b_done_after = !entry_b[0] || inner_b_done || (pop_inner_b && head_last[3]);
  assign end_step = !hold_q && result_open && a_done_after && b_done_after;
  assign done_step = !hold_q && entry_valid[0] && entry_end[0] && !pending_valid;
  assign entry_pop = end_step || done_step;

  always_ff @(posedge clk) begin
    if (clear) begin
      inner_a_done <= 1'b0;
      inner_b_done <= 1'b0;
      has_match <= 1'b0;
    end else if (end_step) begin
      inner_a_done <= 1'b0;
      inner_b_done <= 1'b0;
      has_match <= 1'b0;
    end else begin
      if (pop_inner_a && head_last[1]) begin
        inner_a_done <= 1'b1;
      end
      if (pop_inner_b && head_last[3]) begin
        inner_b_done <= 1'b1;
      end
      if (match) begin
        has_match <= 1'b1;
      end
    end
  end

  // form the next item, a match or the zero result of an empty fiber
  assign new_empty = end_step && !match && !has_match && !cmd_drop_empty;
  assign new_valid = match || new_empty;

  // The last match of a result is only known when the result closes, so
  // each item waits in the pending register for the next item or the close.
  assign emit = !hold_q && pending_valid && (pending_final || new_valid || end_step);
  assign last_now = pending_final || (end_step && !new_valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      pending_valid <= 1'b0;
    end else if (new_valid) begin
      pending_valid <= 1'b1;
    end else if (emit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      pending_beat <= match || !cmd_write_each;
      pending_match <= match;
      pending_first <= !has_match;
      pending_final <= end_step;
      pending_a <= take_a;
      pending_b <= take_b;
      pending_qa <= inner_a_pos[7:0];
      pending_qb <= inner_b_pos[7:0];
      pending_inner <= match && cmd_write_each;
      pending_inner_coord <= take_a ? inner_a_coord : inner_b_coord;
      pending_outer_coord <= entry_coord[0];
    end
  end

  // drive the issue outputs
  assign issue_beat = emit && pending_beat;
  assign issue_match = pending_match;
  assign issue_first = cmd_write_each || pending_first;
  assign issue_last = cmd_write_each || last_now;
  assign issue_a_present = pending_valid && pending_beat && pending_a && pending_match;
  assign issue_b_present = pending_valid && pending_beat && pending_b && pending_match;
  assign issue_qa = pending_qa;
  assign issue_qb = pending_qb;
  assign issue_inner = emit && pending_inner;
  assign issue_inner_coord = pending_inner_coord;
  assign issue_outer = emit && last_now;
  assign issue_outer_coord = pending_outer_coord;
  assign issue_done = done_step;

  // Flag each matching step one cycle later, for the match counters, so that
  // the counters add no load to the compare-and-advance loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_match <= 1'b0;
    end else begin
      step_match <= match;
    end
  end

  // check that two heads on coordinates always give a step
  // Written without an implication operator, which synthesis front ends refuse.
  step_taken : assert property (@(posedge clk) disable iff (!rst_n)
    !(inner_a_coord_ready && inner_b_coord_ready && !hold_q) || pop_inner_a || pop_inner_b);

endmodule
