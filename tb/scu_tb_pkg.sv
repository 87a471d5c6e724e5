// Top testbench package

package scu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // top registers
  localparam logic [15:0] SCU_ID = 16'h0000;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] REFILL_ADDR_LO = 16'h0010;
  localparam logic [15:0] REFILL_ADDR_HI = 16'h0014;
  localparam logic [15:0] REFILL_BANK = 16'h0018;
  localparam logic [15:0] REFILL_COUNT = 16'h001C;
  localparam logic [15:0] REFILL_CTRL = 16'h0020;
  localparam logic [15:0] REFILL_STATUS = 16'h0024;
  localparam logic [15:0] PLL_DIV = 16'h0100;
  localparam logic [15:0] PLL_CTRL = 16'h0104;
  localparam logic [15:0] PLL_STATUS = 16'h0108;
  localparam logic [15:0] ENGINE_WINDOW = 16'h1000;

  // engine registers
  localparam logic [7:0] ENGINE_ID = 8'h00;
  localparam logic [7:0] ENGINE_CTRL = 8'h04;
  localparam logic [7:0] ENGINE_STATUS = 8'h08;
  localparam logic [7:0] LIST_ADDR = 8'h0C;
  localparam logic [7:0] LIST_LEN = 8'h10;
  localparam logic [7:0] MATCHES = 8'h14;
  localparam logic [7:0] MATCH_SPAN = 8'h18;
  localparam logic [7:0] OUT_COUNT = 8'h1C;
  localparam logic [7:0] READ_LATENCY = 8'h20;

  // status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;

  // command codes
  localparam int OP_NOP = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_RUN = 3;

  function automatic logic [15:0] engine_register(int engine, logic [7:0] offset);
    return ENGINE_WINDOW + 16'(engine * 16'h100) + 16'(offset);
  endfunction

  // failure count
  int failures = 0;
  int failure_limit = 40;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %t %s", $realtime, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  // Use an own generator so that a seed repeats a run in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int i = 0; i < 8; i++)
      line[32*i +: 32] = random32();
    return line;
  endfunction

  // command lines
  function automatic logic [255:0] load_command(int target, int count, int source, int dest);
    logic [255:0] line = '0;
    line[3:0] = 4'(OP_LOAD);
    line[6:4] = 3'(target);
    line[16:8] = 9'(count);
    line[26:17] = 10'(source);
    line[34:27] = 8'(dest);
    return line;
  endfunction

  function automatic logic [255:0] nop_command();
    return 256'(OP_NOP);
  endfunction

  typedef struct {
    bit union_mode;
    int repeat_mode;
    bit drop_empty;
    bit write_each;
    int seg_base[4];
    int crd_base[4];
    int out_seg0;
    int out_crd0;
    int out_seg1;
    int out_crd1;
    int out_val;
  } run_fields_t;

  function automatic logic [255:0] run_command(run_fields_t fields);
    logic [255:0] line = '0;
    line[3:0] = 4'(OP_RUN);
    line[4] = fields.union_mode;
    line[6:5] = 2'(fields.repeat_mode);
    line[7] = fields.drop_empty;
    line[8] = fields.write_each;
    for (int s = 0; s < 4; s++) begin
      line[10 + 20*s +: 10] = 10'(fields.seg_base[s]);
      line[20 + 20*s +: 10] = 10'(fields.crd_base[s]);
    end
    line[99:90] = 10'(fields.out_seg0);
    line[109:100] = 10'(fields.out_crd0);
    line[119:110] = 10'(fields.out_seg1);
    line[129:120] = 10'(fields.out_crd1);
    line[139:130] = 10'(fields.out_val);
    return line;
  endfunction

  // Encode small integers, which keeps every product and sum exact in FP32.
  function automatic logic [31:0] fp32_of_int(int value);
    logic sign;
    int unsigned magnitude;
    int exponent;
    logic [31:0] mantissa;
    if (value == 0)
      return 32'h0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    exponent = 0;
    while ((magnitude >> exponent) > 1)
      exponent++;
    if (exponent <= 23)
      mantissa = magnitude << (23 - exponent);
    else
      mantissa = magnitude >> (exponent - 23);
    return {sign, 8'(127 + exponent), mantissa[22:0]};
  endfunction

  function automatic logic [15:0] bf16_of_int(int value);
    logic [31:0] single = fp32_of_int(value);
    return single[31:16];
  endfunction

  // bank images: what the banks are loaded with, and what they must hold
  logic [255:0] bank_image [1024];
  logic [255:0] bank_expected [1024];

  // One engine list: six LOADs and one intersecting reduce RUN with small
  // integer values, so that every result line is exact in FP32.
  class engine_job;
    int list_line;
    int list_length;
    int match_count;
    int emitted;

    static function void set_entry(ref logic [255:0] lines [$], input int entry, input int value);
      while (lines.size() <= entry / 16)
        lines.push_back('0);
      lines[entry / 16][16 * (entry % 16) +: 16] = 16'(value);
    endfunction

    // Draw count sorted distinct coordinates below limit.
    static function void draw(int count, int limit, ref int coordinates [$]);
      bit used [64];
      coordinates.delete();
      for (int i = 0; i < 64; i++)
        used[i] = 0;
      for (int i = 0; i < count; i++) begin
        int value;
        value = random_range(0, limit - 1);
        while (used[value])
          value = (value + 1) % limit;
        used[value] = 1;
      end
      for (int i = 0; i < limit; i++)
        if (used[i])
          coordinates.push_back(i);
    endfunction

    static function void operand(ref int outer [$], ref int segment [$], ref int inner [$]);
      int fiber [$];
      draw(random_range(1, 6), 10, outer);
      segment.push_back(0);
      foreach (outer[p]) begin
        draw(random_range(0, 5), 12, fiber);
        foreach (fiber[k])
          inner.push_back(fiber[k]);
        segment.push_back(inner.size());
      end
    endfunction

    static function void chunks(ref int outer [$], ref int segment [$], ref int inner [$],
                                ref logic [255:0] outer_lines [$], ref logic [255:0] inner_lines [$]);
      set_entry(outer_lines, 0, 0);
      set_entry(outer_lines, 1, outer.size());
      foreach (outer[k])
        set_entry(outer_lines, 16 + k, outer[k]);
      foreach (segment[k])
        set_entry(inner_lines, k, segment[k]);
      for (int k = 0; k < 48; k++)
        set_entry(inner_lines, 16 + k, k < inner.size() ? inner[k] : 0);
    endfunction

    // Lay out 48 input lines from input_line and 8 output lines from output_line.
    function void build(int input_line, int output_line, int lanes);
      int outer_a [$];
      int outer_b [$];
      int inner_a [$];
      int inner_b [$];
      int segment_a [$];
      int segment_b [$];
      int value_a [$];
      int value_b [$];
      logic [255:0] chunk_0 [$];
      logic [255:0] chunk_1 [$];
      logic [255:0] chunk_2 [$];
      logic [255:0] chunk_3 [$];
      logic [255:0] out_segment [$];
      logic [255:0] out_coordinate [$];
      run_fields_t fields;
      int sums [8];
      int fiber_matches;
      logic [255:0] values_a [$];
      logic [255:0] values_b [$];
      logic [255:0] result;

      operand(outer_a, segment_a, inner_a);
      operand(outer_b, segment_b, inner_b);
      for (int i = 0; i < 8 * 32; i++) begin
        value_a.push_back(random_range(1, 3) * (random_percent(50) ? -1 : 1));
        value_b.push_back(random_range(1, 3) * (random_percent(50) ? -1 : 1));
      end
      chunks(outer_a, segment_a, inner_a, chunk_0, chunk_1);
      chunks(outer_b, segment_b, inner_b, chunk_2, chunk_3);

      // commands
      bank_image[input_line] = load_command(0, 2, input_line + 7, 0);
      bank_image[input_line + 1] = load_command(1, 3, input_line + 9, 0);
      bank_image[input_line + 2] = load_command(2, 2, input_line + 12, 0);
      bank_image[input_line + 3] = load_command(3, 3, input_line + 14, 0);
      bank_image[input_line + 4] = load_command(4, 15, input_line + 17, 0);
      bank_image[input_line + 5] = load_command(5, 15, input_line + 32, 0);
      fields.union_mode = 0;
      fields.repeat_mode = 0;
      fields.drop_empty = random_percent(50);
      fields.write_each = 0;
      for (int s = 0; s < 4; s++) begin
        fields.seg_base[s] = 0;
        fields.crd_base[s] = 16;
      end
      fields.out_seg0 = output_line;
      fields.out_crd0 = output_line + 1;
      fields.out_seg1 = 0;
      fields.out_crd1 = 0;
      fields.out_val = output_line + 2;
      bank_image[input_line + 6] = run_command(fields);

      // fibers and values
      for (int k = 0; k < 2; k++) begin
        bank_image[input_line + 7 + k] = chunk_0[k];
        bank_image[input_line + 12 + k] = chunk_2[k];
      end
      for (int k = 0; k < 3; k++) begin
        bank_image[input_line + 9 + k] = chunk_1[k];
        bank_image[input_line + 14 + k] = chunk_3[k];
      end
      for (int k = 0; k < 15; k++) begin
        values_a.push_back('0);
        values_b.push_back('0);
      end
      foreach (value_a[i])
        if (i < 240) begin
          values_a[i / 16][16 * (i % 16) +: 16] = bf16_of_int(value_a[i]);
          values_b[i / 16][16 * (i % 16) +: 16] = bf16_of_int(value_b[i]);
        end
      foreach (values_a[k]) begin
        bank_image[input_line + 17 + k] = values_a[k];
        bank_image[input_line + 32 + k] = values_b[k];
      end
      bank_image[input_line + 47] = random_line();
      for (int k = 0; k < 48; k++)
        bank_expected[input_line + k] = bank_image[input_line + k];
      for (int k = 0; k < 8; k++) begin
        bank_image[output_line + k] = random_line();
        bank_expected[output_line + k] = bank_image[output_line + k];
      end

      // expected results
      emitted = 0;
      match_count = 0;
      set_entry(out_segment, 0, 0);
      foreach (outer_a[pa])
        foreach (outer_b[pb])
          if (outer_a[pa] == outer_b[pb]) begin
            for (int lane = 0; lane < 8; lane++)
              sums[lane] = 0;
            fiber_matches = 0;
            for (int qa = segment_a[pa]; qa < segment_a[pa + 1]; qa++)
              for (int qb = segment_b[pb]; qb < segment_b[pb + 1]; qb++)
                if (inner_a[qa] == inner_b[qb]) begin
                  fiber_matches++;
                  for (int lane = 0; lane < 8; lane++)
                    sums[lane] += value_a[8 * qa + lane] * value_b[8 * qb + lane];
                end
            match_count += fiber_matches;
            if (fiber_matches > 0 || !fields.drop_empty) begin
              set_entry(out_coordinate, emitted, outer_a[pa]);
              result = '0;
              for (int lane = 0; lane < lanes; lane++)
                result[32 * lane +: 32] = fp32_of_int(sums[lane]);
              bank_expected[output_line + 2 + emitted] = result;
              emitted++;
            end
          end
      set_entry(out_segment, 1, emitted);
      bank_expected[output_line] = out_segment[0];
      if (emitted > 0)
        bank_expected[output_line + 1] = out_coordinate[0];
      list_line = input_line;
      list_length = 7;
    endfunction
  endclass

  // register requests, served by the AHB manager
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [15:0] address;
    logic [31:0] wdata;
    int tag;
  } register_request_t;

  class register_port;
    localparam int RESULTS = 64;

    register_request_t requests [$];
    int issued = 0;
    int completed = 0;
    logic [31:0] result_data [RESULTS];
    bit result_error [RESULTS];
    string names [int];

    function void add_name(logic [15:0] address, string name);
      names[int'(address)] = name;
    endfunction

    function string name(logic [15:0] address);
      if (names.exists(int'(address)))
        return names[int'(address)];
      return $sformatf("address %h", address);
    endfunction

    function int issue(bit write, logic [15:0] address, logic [31:0] wdata,
                       logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit select = 1);
      register_request_t request;
      request.select = select;
      request.trans = trans;
      request.write = write;
      request.size = size;
      request.address = address;
      request.wdata = wdata;
      request.tag = issued;
      issued++;
      requests.push_back(request);
      return request.tag;
    endfunction

    function void complete(int tag, logic [31:0] data, bit error);
      result_data[tag % RESULTS] = data;
      result_error[tag % RESULTS] = error;
      completed++;
    endfunction

    task wait_result(int tag, output logic [31:0] data, output bit error);
      wait (completed > tag);
      data = result_data[tag % RESULTS];
      error = result_error[tag % RESULTS];
    endtask

    task access(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                output logic [31:0] rdata, output bit error);
      int tag;
      tag = issue(write, address, wdata, size);
      wait_result(tag, rdata, error);
    endtask

    task write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
      logic [31:0] rdata;
      bit error;
      access(1, address, data, 3'd2, rdata, error);
      if (error != expect_error)
        fail($sformatf("write %h to %s answered %s, expected %s", data, name(address),
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      access(0, address, 32'h0, 3'd2, data, error);
      if (error != expect_error)
        fail($sformatf("read of %s answered %s, expected %s", name(address),
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", name(address), data, expected, mask));
    endtask
  endclass

  register_port registers = new;

endpackage
