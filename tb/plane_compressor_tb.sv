// Top-level testbench of plane_compressor
`timescale 1ns / 1ps

module plane_compressor_tb;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         setup_valid = 1'b0;
  logic [399:0] setup_data = '0;
  logic         setup_ready;
  logic         wr_valid;
  logic         wr_ready = 1'b1;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // LANES stays at the default of 6: the bench never overrides it and prints that value
  localparam int LANES = 6;

  plane_compressor dut (.*);

  // Register map
  localparam logic [11:0] REG_BASE = 12'h000;
  localparam logic [11:0] REG_SIZE = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_ITEMS = 12'h018;
  localparam logic [11:0] REG_WORDS = 12'h01C;
  localparam logic [11:0] REG_DROPPED = 12'h020;

  // Bench limits
  localparam int LATENCY_LIMIT = 10;
  localparam int WALK_EDGES = 256;
  // The block must stop taking items this many clk edges after a CLEAR write. The
  // specification gives no figure, and its synchronizers need about eight.
  localparam int CLEAR_NOTICE_EDGES = 24;
  // A snapshot is renewed at least every 40 hclk cycles, and 8 more cover its crossing
  localparam int SNAPSHOT_WAIT_HCLK = 48;
  localparam int CORE_RESET_MIN = 32;
  localparam int FABRIC_RESET_MIN = 16;
  // BUSY falls at hclk edge 104 to 106 after a CLEAR write to an idle block, and at the
  // sixth to eighth hclk edge after the walk's last clk edge in every clear
  localparam int BUSY_FALL_FIRST = 104;
  localparam int BUSY_FALL_LAST = 106;
  localparam int BUSY_WALK_FIRST = 6;
  localparam int BUSY_WALK_LAST = 8;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Item styles
  localparam int STYLE_REAL = 0;
  localparam int STYLE_SHORT = 1;
  localparam int STYLE_LONG = 2;
  localparam int STYLE_MAXIMUM = 3;
  localparam int STYLE_HEADER = 4;
  localparam int STYLE_MIXED = 5;
  localparam int STYLE_SHORT_LONG = 6;

  // Run options
  string test_name = "workload";
  int    seed = 1;
  real   clk_period_ns = 0.9372;
  real   hclk_offset_ns = 0.0;
  real   watchdog_ns = 60000.0;

  // ------------------------------------------------------------------
  // Failure and progress
  // ------------------------------------------------------------------

  longint clk_edge = 0;
  longint hclk_edge = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, clk edge %0d, hclk edge %0d, %0.3f ns)",
             message, test_name, clk_edge, hclk_edge, $realtime);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("BENCH %s: %s (clk edge %0d, %0.1f ns)", test_name, message, clk_edge, $realtime);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers, item generator and compression model
  // ------------------------------------------------------------------

  // These live in classes because Verilator copies a module function into every caller,
  // which made the C++ of this bench 70 MB and its build 16 minutes.

  typedef struct packed {
    logic [11:0][7:0]  exponent;
    logic [11:0][8:0]  step;
    logic [11:0][22:0] mantissa;
  } predictor_t;

  typedef struct {
    logic [31:0]  addr;
    logic [255:0] data;
    longint       item;
    longint       accept_edge;
  } word_t;

  class random_source;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < 32'(percent);
    endfunction

    function logic [399:0] bits();
      logic [399:0] value;
      for (int i = 0; i < 13; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class item_generator;
    random_source numbers;
    logic [7:0]   exponent [256][12];
    logic [8:0]   step [256][12];
    logic [22:0]  mantissa [256][12];
    bit           sign [256][12];

    function new(random_source source_of_numbers);
      numbers = source_of_numbers;
      reset();
    endfunction

    function void reset();
      for (int bin = 0; bin < 256; bin++) reset_bin(bin);
    endfunction

    function void reset_bin(int bin);
      for (int i = 0; i < 12; i++) begin
        exponent[bin][i] = '0;
        step[bin][i] = '0;
        mantissa[bin][i] = '0;
        sign[bin][i] = 1'b0;
      end
    endfunction

    function int clamp(int value);
      if (value < 0) return 0;
      if (value > 255) return 255;
      return value;
    endfunction

    // Styles: 0 realistic, 1 about 60 bits, 2 about 450 bits, 3 longest, 4 header only,
    // 5 a mix of all, 6 a mix of about 60 and about 450 bits
    function logic [399:0] make(int bin, int style, bit last);
      logic [399:0] item;
      logic [3:0]   mask;
      int           predicted;
      int           new_exponent;
      int           delta;
      int           previous;
      logic [22:0]  new_mantissa;
      bit           new_sign;
      int           kind;

      kind = style;
      if (style == 5) begin
        case (numbers.below(20))
          0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: kind = 0;
          12, 13, 14, 15: kind = 2;
          16, 17: kind = 1;
          18: kind = 3;
          default: kind = 4;
        endcase
      end
      if (style == 6) kind = numbers.chance(50) ? 1 : 2;
      if (kind == 4) last = 1'b1;

      // Pick the components
      case (kind)
        0: begin
          case (numbers.below(20))
            0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10: mask = 4'hF;
            11, 12, 13: mask = 4'h1;
            14, 15: mask = 4'h3;
            16, 17: mask = 4'h7;
            default: mask = 4'(numbers.below(16));
          endcase
        end
        1: mask = 4'(1 << numbers.below(4));
        4: mask = 4'h0;
        default: mask = 4'hF;
      endcase

      // Fill absent components with random bits, which the block must ignore
      item = numbers.bits();
      for (int i = 0; i < 12; i++) begin
        if (!mask[i / 3]) continue;
        predicted = clamp(int'(exponent[bin][i]) + int'($signed(step[bin][i])));
        previous = int'(mantissa[bin][i]);
        new_sign = sign[bin][i];
        case (kind)
          1: begin
            new_exponent = predicted;
            delta = numbers.range(1 << 9, 1 << 12);
            new_mantissa = 23'(previous + (numbers.chance(50) ? delta : -delta));
          end
          2: begin
            new_exponent = clamp(predicted + (numbers.chance(50) ? 1 : -1) * numbers.range(1, 20));
            if (new_exponent == predicted) new_exponent = (predicted + 1) % 256;
            delta = numbers.range(1 << 19, (1 << 21) - 1);
            new_mantissa = 23'(previous + (numbers.chance(50) ? delta : -delta));
            new_sign = numbers.below(2) == 1;
          end
          3: begin
            new_exponent = clamp(predicted + (numbers.chance(50) ? 1 : -1) * numbers.range(1, 100));
            if (new_exponent == predicted) new_exponent = (predicted + 1) % 256;
            if (previous >= (1 << 22)) new_mantissa = 23'(previous - numbers.range(1 << 22, previous));
            else new_mantissa = 23'(previous + numbers.range(1 << 22, (1 << 23) - 1 - previous));
            new_sign = numbers.below(2) == 1;
          end
          default: begin
            if (exponent[bin][i] == 0 && mantissa[bin][i] == 0) begin
              new_exponent = numbers.range(110, 140);
              new_mantissa = 23'(numbers.next());
              new_sign = numbers.below(2) == 1;
            end else begin
              new_exponent = predicted;
              if (numbers.chance(20)) new_exponent = clamp(predicted + (numbers.chance(50) ? 1 : -1));
              if (numbers.chance(3)) new_exponent = clamp(predicted + numbers.range(-12, 12));
              delta = numbers.range(0, (1 << numbers.range(2, 16)) - 1);
              new_mantissa = 23'(previous + (numbers.chance(50) ? delta : -delta));
              if (numbers.chance(4)) new_sign = !new_sign;
            end
          end
        endcase
        item[32*i +: 32] = {new_sign, 8'(new_exponent), new_mantissa};
        step[bin][i] = 9'(new_exponent - int'(exponent[bin][i]));
        exponent[bin][i] = 8'(new_exponent);
        mantissa[bin][i] = new_mantissa;
        sign[bin][i] = new_sign;
      end

      item[391:384] = 8'(bin);
      item[395:392] = mask;
      item[396] = last;
      item[399:397] = 3'b000;
      if (last) reset_bin(bin);
      return item;
    endfunction

    // Items of an exact packed length, built from residuals first and then widths of up
    // to 24 bits. Width 1 needs a difference of -1 and is never chosen, so a length that
    // leaves one spare bit cannot be built and the caller must check the result.
    function logic [399:0] make_sized(int bin, int length, bit last);
      logic [399:0] item;
      int           groups;
      int           spare;
      int           residuals;
      int           width;
      int           predicted;
      int           new_exponent;
      int           previous;
      int           difference;
      logic [22:0]  new_mantissa;

      // Three coefficients a group, each of 7 to 40 bits
      groups = 0;
      while (groups < 4 && length - 5 > 120 * groups) groups++;
      spare = length - 5 - 21 * groups;
      residuals = spare / 9;
      if (residuals > 3 * groups) residuals = 3 * groups;
      spare -= 9 * residuals;

      item = numbers.bits();
      for (int i = 0; i < 3 * groups; i++) begin
        predicted = clamp(int'(exponent[bin][i]) + int'($signed(step[bin][i])));
        new_exponent = predicted;
        if (i < residuals) new_exponent = (predicted < 255) ? predicted + 1 : predicted - 1;

        width = (spare > 24) ? 24 : spare;
        if (spare - width == 1) width--;
        spare -= width;
        previous = int'(mantissa[bin][i]);
        difference = (width == 0) ? 0 : (width == 1) ? -1 : 1 << (width - 2);
        if (previous + difference > (1 << 23) - 1) difference = -difference - 1;
        new_mantissa = 23'(previous + difference);

        item[32*i +: 32] = {sign[bin][i], 8'(new_exponent), new_mantissa};
        step[bin][i] = 9'(new_exponent - int'(exponent[bin][i]));
        exponent[bin][i] = 8'(new_exponent);
        mantissa[bin][i] = new_mantissa;
      end

      item[391:384] = 8'(bin);
      item[395:392] = 4'((1 << groups) - 1);
      item[396] = last;
      item[399:397] = 3'b000;
      if (last) reset_bin(bin);
      return item;
    endfunction
  endclass

  class compression_model;
    predictor_t   state [256];
    int           fill [256];
    logic [255:0] tail [256];
    int unsigned  word [256];
    bit           over [256];
    logic [31:0]  base;
    logic [31:0]  size;
    word_t        expected [$];
    longint       serial;
    longint       drop_events;
    int unsigned  dropped;

    // Cross-check against a vector file
    bit           file_check;
    word_t        file_words [$];
    int           file_index;
    string        file_name;
    string        error;

    function new();
      serial = 0;
      drop_events = 0;
      dropped = 0;
      file_check = 1'b0;
      file_index = 0;
      file_name = "";
      error = "";
      clear('0, '0);
    endfunction

    function void clear(logic [31:0] new_base, logic [31:0] new_size);
      for (int bin = 0; bin < 256; bin++) begin
        state[bin] = '0;
        fill[bin] = 0;
        tail[bin] = '0;
        word[bin] = 0;
        over[bin] = 1'b0;
      end
      base = new_base;
      size = new_size;
    endfunction

    function int significant_bits(logic [23:0] difference);
      logic [23:0] magnitude;
      if (difference == 0) return 0;
      magnitude = difference[23] ? ~difference : difference;
      for (int bit_index = 22; bit_index >= 0; bit_index--)
        if (magnitude[bit_index]) return bit_index + 2;
      return 1;
    endfunction

    function void encode(input logic [399:0] item, input predictor_t previous,
                         output predictor_t next, output logic [511:0] record, output int length);
      logic [3:0]  mask;
      logic [31:0] coefficient;
      logic [7:0]  exponent;
      logic [22:0] mantissa;
      logic [23:0] difference;
      int          predicted;
      int          residual;
      int          width;
      int          position;

      mask = item[395:392];
      record = '0;
      record[3:0] = mask;
      record[4] = item[396];
      position = 5;
      next = previous;

      // Append the fields of present coefficients, least significant bit first
      for (int i = 0; i < 12; i++) begin
        if (!mask[i / 3]) continue;
        coefficient = item[32*i +: 32];
        exponent = coefficient[30:23];
        mantissa = coefficient[22:0];
        predicted = int'(previous.exponent[i]) + int'($signed(previous.step[i]));
        if (predicted < 0) predicted = 0;
        if (predicted > 255) predicted = 255;
        residual = int'(exponent) - predicted;
        difference = {1'b0, mantissa} - {1'b0, previous.mantissa[i]};
        width = significant_bits(difference);

        record[position] = coefficient[31];
        record[position + 1] = (residual != 0);
        position += 2;
        if (residual != 0) begin
          record[position +: 9] = 9'(residual);
          position += 9;
        end
        record[position +: 5] = 5'(width);
        position += 5;
        for (int b = 0; b < width; b++) record[position + b] = difference[b];
        position += width;

        next.exponent[i] = exponent;
        next.step[i] = 9'(int'(exponent) - int'(previous.exponent[i]));
        next.mantissa[i] = mantissa;
      end

      // End the segment on a last item
      if (item[396]) next = '0;
      length = position;
    endfunction

    function void emit(int bin, logic [255:0] data, longint accept_edge);
      word_t new_word;
      int unsigned capacity;
      capacity = size >> 5;
      if (!over[bin] && word[bin] < capacity) begin
        new_word.addr = base + 32'(bin) * size + (word[bin] << 5);
        new_word.data = data;
        new_word.item = serial;
        new_word.accept_edge = accept_edge;
        expected.push_back(new_word);
        if (file_check && error == "") begin
          if (file_index >= file_words.size())
            error = $sformatf("the bench model gives more words than the %0d of %s", file_words.size(), file_name);
          else if (file_words[file_index].addr != new_word.addr || file_words[file_index].data != new_word.data)
            error = $sformatf("the bench model differs from %s at word %0d: model %h %h, file %h %h",
                              file_name, file_index, new_word.addr, new_word.data,
                              file_words[file_index].addr, file_words[file_index].data);
          file_index++;
        end
      end else begin
        over[bin] = 1'b1;
        dropped++;
        drop_events++;
      end
      word[bin]++;
    endfunction

    function void accept(logic [399:0] item, longint accept_edge);
      int           bin;
      predictor_t   next;
      logic [511:0] record;
      int           length;
      logic [767:0] stream;
      int           total;
      int           full;

      bin = int'(item[391:384]);
      encode(item, state[bin], next, record, length);
      state[bin] = next;
      serial++;

      stream = {512'b0, tail[bin]} | ({256'b0, record} << fill[bin]);
      total = fill[bin] + length;
      full = total / 256;
      for (int w = 0; w < full; w++) emit(bin, stream[256*w +: 256], accept_edge);
      fill[bin] = total % 256;
      tail[bin] = stream[256*full +: 256];

      // Flush the partial word of a last item
      if (item[396]) begin
        if (fill[bin] != 0) emit(bin, tail[bin], accept_edge);
        fill[bin] = 0;
        tail[bin] = '0;
      end
    endfunction
  endclass

  random_source     numbers;
  item_generator    generator;
  compression_model model;
  bit               model_configured = 1'b0;

  // Interrupt expectation: 0 or 1, or -1 while unknown
  int               irq_expect = 0;
  longint           irq_dropped_ref = 0;

  // Counters since rst_n, as the registers should show them
  int unsigned      count_items = 0;
  int unsigned      count_words = 0;

  function automatic int unsigned random32();
    return numbers.next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return numbers.below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return numbers.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return numbers.chance(percent);
  endfunction

  function automatic logic [399:0] random_bits();
    return numbers.bits();
  endfunction

  function automatic logic [399:0] make_item(int bin, int style, bit last);
    return generator.make(bin, style, last);
  endfunction

  function automatic void gen_reset();
    generator.reset();
  endfunction

  function automatic logic [399:0] make_sized_item(int bin, int length, bit last);
    predictor_t   previous;
    predictor_t   next;
    logic [511:0] record;
    logic [399:0] item;
    int           built;
    for (int i = 0; i < 12; i++) begin
      previous.exponent[i] = generator.exponent[bin][i];
      previous.step[i] = generator.step[bin][i];
      previous.mantissa[i] = generator.mantissa[bin][i];
    end
    item = generator.make_sized(bin, length, last);
    model.encode(item, previous, next, record, built);
    if (built != length)
      fail($sformatf("bench error: an item of %0d bits to bin %0d packs to %0d bits", length, bin, built));
    return item;
  endfunction

  int recent_bins [3] = '{0, 1, 2};


  // ------------------------------------------------------------------
  // Setup link driver and core-side monitors
  // ------------------------------------------------------------------

  typedef struct {
    logic [399:0] data;
    int           gap;
    int           phase;
  } source_t;

  source_t source [$];
  int      source_gap = 0;
  bit      source_hold = 1'b0;
  int      valid_drop_percent = 0;
  int      ready_percent = 100;

  // Phase statistics
  longint  phase_first [16];
  longint  phase_last [16];
  int      phase_count [16];
  longint  phase_widest [16];

  // Reset control of the core side
  longint  core_reset_start = -1;
  longint  core_reset_end = 40;
  int      core_reset_cycles = CORE_RESET_MIN;
  int      core_resets_done = 0;
  bit      core_reset_on_clear = 1'b0;
  int      core_reset_clear_offset = 0;
  bit      core_reset_on_change = 1'b0;
  int      core_reset_change_offset = 0;

  // Clear tracking
  bit          clear_request_flag = 1'b0;
  logic [31:0] clear_request_base = '0;
  logic [31:0] clear_request_size = '0;
  bit          fabric_reset_flag = 1'b0;
  bit          busy_low_flag = 1'b0;
  bit          change_flag = 1'b0;
  bit          clear_pending = 1'b0;
  bit          clear_certain = 1'b0;
  bit          clear_restartable = 1'b0;
  bit          clear_reset_since = 1'b0;
  logic [31:0] clear_base = '0;
  logic [31:0] clear_size = '0;
  longint      clear_write_edge = -1;
  longint      ready_low_run = 0;
  longint      switch_edge = -1;
  int          switch_count = 0;
  bit          clear_ended_since_reset = 1'b0;
  longint      configured_change_edge = 0;
  real         switch_ns = 0.0;
  string       clear_case = "";

  // BUSY fall windows of the clear in progress
  bit          busy_rule_write = 1'b0;
  bit          busy_rule_walk = 1'b0;
  longint      busy_rule_accepts = 0;
  int          busy_rule_switches = 0;
  longint      busy_last_high = -1;
  int          busy_fall_first = 1000;
  int          busy_fall_last = -1;
  int          busy_fall_clears = 0;
  int          busy_walk_clears = 0;

  // Monitor state
  bit          core_checks = 1'b0;
  bit          core_reset_seen = 1'b0;
  bit          previous_ready = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_stalled = 1'b0;
  bit          previous_transfer = 1'b0;
  logic [31:0] previous_addr = '0;
  logic [255:0] previous_data = '0;
  longint      last_accept_edge = -1000;
  longint      accept_total = 0;
  longint      present_cycle = 0;
  longint      last_transfer_edge = -1000;
  longint      last_transfer_item = -1;
  longint      last_ready_low_edge = -1;
  bit          item_contended = 1'b0;
  int          latency_max = -1;
  int          latency_min = 1000;
  int          latency_words = 0;
  int          held_max = 0;
  longint      transfer_total = 0;
  logic [31:0] last_word_addr = '0;

  always @(posedge clk) begin : core_side
    bit reset_now;
    bit ready_now;
    bit accept_now;
    bit switch_now;
    source_t taken;
    word_t head;
    int latency;

    clk_edge++;
    reset_now = !rst_n;
    ready_now = setup_ready;
    accept_now = 1'b0;
    switch_now = 1'b0;

    // Pick up events from the fabric side
    if (clear_request_flag) begin
      clear_request_flag = 1'b0;
      clear_pending = 1'b1;
      clear_certain = 1'b1;
      clear_restartable = 1'b1;
      clear_reset_since = 1'b0;
      clear_base = clear_request_base;
      clear_size = clear_request_size;
      clear_write_edge = clk_edge;
      ready_low_run = 0;
      if (core_reset_on_clear) begin
        core_reset_on_clear = 1'b0;
        core_reset_start = clk_edge + core_reset_clear_offset;
      end
    end
    if (fabric_reset_flag) begin
      fabric_reset_flag = 1'b0;
      clear_certain = 1'b0;
      clear_restartable = 1'b0;
    end
    if (busy_low_flag) begin
      busy_low_flag = 1'b0;
      if (clear_pending && clear_certain && !clear_reset_since)
        fail({"STATUS.BUSY fell before the core ended its clear", clear_case == "" ? "" : {", ", clear_case}});
      if (clear_certain) clear_pending = 1'b0;
      clear_restartable = 1'b0;
    end
    if (change_flag) begin
      change_flag = 1'b0;
      if (core_reset_on_change) begin
        core_reset_on_change = 1'b0;
        core_reset_start = clk_edge + core_reset_change_offset;
      end
    end

    if (core_checks) begin
      // Check outputs while rst_n is in effect
      if (core_reset_seen && ready_now) fail("setup_ready high while rst_n is in effect");
      if (core_reset_seen && wr_valid) fail("wr_valid high while rst_n is in effect");
      if (ready_now && previous_ready) fail("setup_ready high in two consecutive cycles");

      // Check that no item moves at an edge that samples rst_n low
      if (reset_now && setup_valid && ready_now)
        fail("setup_valid and setup_ready high at an edge at which rst_n is sampled low");

      // Detect the end of a clear. The walk holds setup_ready low for 256 edges, so the first
      // setup_ready after at least that many low edges since the CLEAR write ends it.
      if (ready_now && clear_pending && ready_low_run >= WALK_EDGES) begin
        if (model.expected.size() != 0)
          fail($sformatf("a clear ended with %0d words still expected", model.expected.size()));
        model.clear(clear_base, clear_size);
        model_configured = 1'b1;
        clear_ended_since_reset = 1'b1;
        configured_change_edge = clk_edge;
        clear_pending = 1'b0;
        switch_edge = clk_edge;
        switch_count++;
        switch_ns = $realtime;
        switch_now = 1'b1;
      end
      if (ready_now && !model_configured) fail("setup_ready high while the block is not configured");
      if (ready_now && !switch_now && clear_pending && clear_certain &&
          clk_edge - clear_write_edge > CLEAR_NOTICE_EDGES)
        fail("setup_ready high during a clear");

      // Take an item
      if (setup_valid && ready_now) begin
        accept_now = 1'b1;
        if (clk_edge - last_accept_edge < 2) fail("two items accepted less than two edges apart");
        if (source.size() == 0) fail("bench error: an item was accepted with the source empty");
        taken = source.pop_front();
        if (!reset_now) begin
          if (setup_data != taken.data) fail("bench error: setup_data differs from the source");
          model.accept(setup_data, clk_edge);
          if (model.error != "") fail(model.error);
          count_items++;
          accept_total++;
          last_accept_edge = clk_edge;
          if (taken.phase > 0) begin
            if (phase_count[taken.phase] == 0) phase_first[taken.phase] = clk_edge;
            else if (clk_edge - phase_last[taken.phase] > phase_widest[taken.phase])
              phase_widest[taken.phase] = clk_edge - phase_last[taken.phase];
            phase_last[taken.phase] = clk_edge;
            phase_count[taken.phase]++;
          end
        end
      end

      // Check that a waiting word is held
      if (previous_stalled && !core_reset_seen) begin
        if (!wr_valid) fail("wr_valid fell while a word waited for wr_ready");
        else if (wr_addr != previous_addr || wr_data != previous_data)
          fail("wr_addr or wr_data changed while a word waited for wr_ready");
      end
      if (!wr_ready) last_ready_low_edge = clk_edge;
      if (wr_valid && (!previous_valid || previous_transfer)) present_cycle = clk_edge - 1;

      // Compare words on the write link
      previous_transfer = 1'b0;
      if (wr_valid && wr_ready) begin
        previous_transfer = 1'b1;
        if (model.expected.size() == 0)
          fail($sformatf("unexpected word at %h: %h", wr_addr, wr_data));
        head = model.expected.pop_front();
        if (wr_addr != head.addr || wr_data != head.data)
          fail($sformatf("word %0d mismatch: expected %h %h, seen %h %h", transfer_total,
                         head.addr, head.data, wr_addr, wr_data));
        transfer_total++;
        last_word_addr = wr_addr;
        if (!reset_now) count_words++;

        // Measure latency. Words that met back-pressure, or waited behind an earlier item's
        // words, are left out because the specification's bound excludes them.
        if (head.item != last_transfer_item) item_contended = (last_transfer_edge >= head.accept_edge + 9);
        if (!item_contended && last_ready_low_edge < head.accept_edge + 1) begin
          latency = int'(present_cycle - head.accept_edge);
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          latency_words++;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("word at %h came out %0d edges after its item was accepted", head.addr, latency));
        end
        last_transfer_edge = clk_edge;
        last_transfer_item = head.item;
      end
      if (model.expected.size() > held_max) held_max = model.expected.size();
    end

    // Apply rst_n, which takes effect at this edge
    if (reset_now) begin
      model.expected.delete();
      model_configured = 1'b0;
      if (clear_ended_since_reset) configured_change_edge = clk_edge;
      clear_ended_since_reset = 1'b0;
      count_items = 0;
      count_words = 0;
      model.dropped = 0;
      if (clear_restartable) clear_pending = 1'b1;
      if (clear_pending) clear_reset_since = 1'b1;
      busy_rule_write = 1'b0;
      busy_rule_walk = 1'b0;
      last_transfer_item = -1;
      item_contended = 1'b0;
      if (irq_expect == 0 && model.drop_events != irq_dropped_ref) irq_expect = -1;
      core_checks = 1'b1;
    end

    // Keep sampled values for the next edge
    core_reset_seen = reset_now;
    previous_ready = ready_now;
    previous_valid = wr_valid;
    previous_stalled = wr_valid && !wr_ready;
    previous_addr = wr_addr;
    previous_data = wr_data;
    ready_low_run = ready_now ? 0 : ready_low_run + 1;

    // Drive the next item
    if (accept_now) source_gap = (source.size() > 0) ? source[0].gap : 0;
    if (source_gap > 0) begin
      source_gap--;
      setup_valid <= 1'b0;
      if (valid_drop_percent > 0) setup_data <= random_bits();
    end else if (source_hold || source.size() == 0) begin
      setup_valid <= 1'b0;
    end else if (valid_drop_percent > 0 && chance(valid_drop_percent)) begin
      setup_valid <= 1'b0;
      setup_data <= random_bits();
    end else begin
      setup_valid <= 1'b1;
      setup_data <= source[0].data;
    end

    // Drive wr_ready
    if (ready_percent >= 100) wr_ready <= 1'b1;
    else if (ready_percent <= 0) wr_ready <= 1'b0;
    else wr_ready <= chance(ready_percent);

    // Drive rst_n
    if (clk_edge == core_reset_start) begin
      rst_n <= 1'b0;
      core_reset_end = clk_edge + core_reset_cycles;
      core_reset_start = -1;
    end else if (clk_edge == core_reset_end) begin
      rst_n <= 1'b1;
      core_reset_end = -1;
      core_resets_done++;
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master, register model and fabric-side monitors
  // ------------------------------------------------------------------

  typedef struct {
    bit          write;
    bit          foreign;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          waits;
    int          id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_request_count = 0;
  logic [31:0]  ahb_results [int];

  // Register model
  logic [31:0]  reg_base = '0;
  logic [31:0]  reg_size = '0;
  bit           reg_irq_enable = 1'b0;
  bit           busy_model = 1'b0;
  int           clears_ignored = 0;
  longint       clear_write_hclk = -1;
  real          clear_write_ns = 0.0;
  real          busy_low_ns = 0.0;
  longint       busy_low_hclk = -1;
  longint       busy_low_edge = -1;
  bit           clear_on_busy_low = 1'b0;
  int           clear_busy_delay = 0;
  int           clear_countdown = -1;
  int           armed_clear_id = -1;
  longint       irq_enable_edge = 0;

  // Reset control of the fabric side
  longint       fabric_reset_start = -1;
  longint       fabric_reset_end = 20;
  int           fabric_reset_cycles = FABRIC_RESET_MIN;
  int           fabric_resets_done = 0;
  bit           fabric_reset_on_clear = 1'b0;
  int           fabric_reset_clear_offset = 0;
  bit           fabric_reset_on_change = 1'b0;
  int           fabric_reset_change_offset = 0;
  bit           last_cycle_request_valid = 1'b0;
  ahb_request_t last_cycle_request;
  bit           mid_reset_request_valid = 1'b0;
  ahb_request_t mid_reset_request;
  bit           after_reset_request_valid = 1'b0;
  ahb_request_t after_reset_request;

  // Counter change watch
  bit           watch_items = 1'b0;
  logic [31:0]  watched_value = '0;
  bit           watched_known = 1'b0;
  int           watch_changes = 0;

  // Bus state
  bit           fabric_checks = 1'b0;
  bit           hresetn_previous = 1'b0;
  bit           address_active = 1'b0;
  ahb_request_t address_request;
  bit           data_active = 1'b0;
  bit           foreign_active = 1'b0;
  int           foreign_waits = 0;
  ahb_request_t data_request;
  logic         data_phase_q = 1'b0;
  logic         foreign_wait_q = 1'b0;

  // HREADY of the bus
  assign ahb_ready = data_phase_q ? ahb_readyout : !foreign_wait_q;

  function automatic void apply_write(ahb_request_t request);
    case (request.addr[11:2])
      10'h000: reg_base = request.wdata & 32'hFFFF_FFE0;
      10'h001: reg_size = request.wdata & 32'hFFFF_FFE0;
      10'h002: begin
        if (request.wdata[0]) begin
          if (busy_model) begin
            clears_ignored++;
          end else begin
            busy_model = 1'b1;

            // Time BUSY against the walk unless a walk or rst_n is under way, and against
            // the write when the core also holds no item and no word
            busy_rule_walk = !clear_pending && rst_n && core_reset_start < 0 && core_reset_end < 0;
            busy_rule_write = busy_rule_walk && source.size() == 0 && !setup_valid &&
                              model.expected.size() == 0 && !wr_valid && clk_edge - last_accept_edge > 24;
            busy_rule_accepts = accept_total;
            busy_rule_switches = switch_count;
            busy_last_high = -1;

            clear_request_base = reg_base;
            clear_request_size = reg_size;
            clear_request_flag = 1'b1;
            clear_write_hclk = hclk_edge;
            clear_write_ns = $realtime;
            if (fabric_reset_on_clear) begin
              fabric_reset_on_clear = 1'b0;
              fabric_reset_start = hclk_edge + fabric_reset_clear_offset;
            end
          end
        end
      end
      10'h004: begin
        if (reg_irq_enable != request.wdata[0]) irq_enable_edge = hclk_edge;
        reg_irq_enable = request.wdata[0];
      end
      10'h005: if (request.wdata[0]) irq_expect = -1;
      default: ;
    endcase
  endfunction

  // A STATUS read that ends its data phase at an hclk edge shows BUSY as it was before
  // that edge. The walk's last edge is two or three clk edges before the edge at which the
  // bench first samples setup_ready high after the clear.
  function automatic void check_busy_window(bit busy);
    longint elapsed;
    real since_walk;
    real earliest;
    real latest;

    // Count hclk edges from the CLEAR write
    if (busy_rule_write && accept_total == busy_rule_accepts) begin
      elapsed = hclk_edge - clear_write_hclk;
      if (!busy && elapsed <= BUSY_FALL_FIRST)
        fail($sformatf("STATUS.BUSY reads 0 %0d hclk edges after the CLEAR write, so it fell before edge %0d",
                       elapsed, BUSY_FALL_FIRST));
      if (busy && elapsed > BUSY_FALL_LAST)
        fail($sformatf("STATUS.BUSY reads 1 %0d hclk edges after the CLEAR write, so it fell after edge %0d",
                       elapsed, BUSY_FALL_LAST));
      if (busy) begin
        busy_last_high = elapsed;
      end else if (busy_last_high == elapsed - 1) begin
        if (elapsed - 1 < busy_fall_first) busy_fall_first = int'(elapsed - 1);
        if (elapsed - 1 > busy_fall_last) busy_fall_last = int'(elapsed - 1);
        busy_fall_clears++;
      end
    end

    // Time the read from the end of the walk
    if (busy_rule_walk && switch_count == busy_rule_switches + 1) begin
      since_walk = $realtime - switch_ns;
      earliest = real'(BUSY_WALK_FIRST) * HCLK_PERIOD_NS - 3.0 * clk_period_ns;
      latest = real'(BUSY_WALK_LAST) * HCLK_PERIOD_NS - 2.0 * clk_period_ns;
      if (!busy && since_walk < earliest - 0.01)
        fail($sformatf("STATUS.BUSY reads 0 %0.3f ns after setup_ready showed the end of the walk, before hclk edge %0d after it",
                       since_walk, BUSY_WALK_FIRST));
      if (busy && since_walk > latest + 0.01)
        fail($sformatf("STATUS.BUSY reads 1 %0.3f ns after setup_ready showed the end of the walk, after hclk edge %0d after it",
                       since_walk, BUSY_WALK_LAST));
      if (!busy) busy_walk_clears++;
    end
  endfunction

  function automatic void check_read(ahb_request_t request, logic [31:0] value);
    logic [31:0] wanted;
    bit exact;
    exact = 1'b1;
    wanted = '0;
    case (request.addr[11:2])
      10'h000: wanted = reg_base;
      10'h001: wanted = reg_size;
      10'h002: wanted = '0;
      10'h003: begin
        exact = 1'b0;
        if (busy_model) check_busy_window(value[1]);
        if (!busy_model && value[1]) fail("STATUS.BUSY reads 1 with no clear requested");
        if (busy_model && !value[1]) begin
          busy_model = 1'b0;
          busy_low_flag = 1'b1;
          busy_low_ns = $realtime;
          busy_low_hclk = hclk_edge;
          busy_low_edge = clk_edge;
          if (clear_on_busy_low) begin
            clear_on_busy_low = 1'b0;
            clear_countdown = clear_busy_delay;
          end
        end
        if (clk_edge - configured_change_edge > CLEAR_NOTICE_EDGES && core_reset_end < 0 &&
            value[0] != clear_ended_since_reset)
          fail($sformatf("STATUS.CONFIGURED reads %0d, expected %0d", value[0], clear_ended_since_reset));
      end
      10'h004: begin
        exact = 1'b0;
        if (value[0] != reg_irq_enable) fail("IRQ_ENABLE reads back wrong");
      end
      10'h005, 10'h006, 10'h007, 10'h008: exact = 1'b0;
      default: wanted = '0;
    endcase
    if (exact && value != wanted)
      fail($sformatf("register %h reads %h, expected %h", request.addr, value, wanted));
  endfunction

  always @(posedge hclk) begin : fabric_side
    bit reset_now;
    bit hready_now;
    ahb_request_t next;

    hclk_edge++;
    reset_now = !hresetn;
    hready_now = ahb_ready;

    // Check the response. A wait state is allowed in the cycle on either side of a change of
    // hresetn, so the check also passes a slave whose ahb_readyout follows the sampled value.
    if (fabric_checks) begin
      if (ahb_resp !== 1'b0) fail("ahb_resp is not OKAY");
      if (ahb_readyout !== 1'b1) begin
        if (!data_active) fail("ahb_readyout low with no data phase to the slave");
        else if (hresetn && hresetn_previous) fail("ahb_readyout low outside reset");
      end else if (data_active && !hresetn && !hresetn_previous) begin
        fail("a transfer completed while hresetn held the registers in reset");
      end
      if (!reg_irq_enable && hclk_edge - irq_enable_edge > 2 && irq)
        fail("irq high with IRQ_ENABLE clear");
    end

    // Complete the data phase
    if (data_active && hready_now) begin
      if (!reset_now) begin
        if (data_request.write) begin
          apply_write(data_request);
          ahb_results[data_request.id] = '0;
        end else begin
          check_read(data_request, ahb_rdata);
          ahb_results[data_request.id] = ahb_rdata;
          if (watch_items && data_request.addr[11:2] == REG_ITEMS[11:2]) begin
            if (watched_known && ahb_rdata != watched_value) begin
              watch_changes++;
              change_flag = 1'b1;
              if (fabric_reset_on_change) begin
                fabric_reset_on_change = 1'b0;
                fabric_reset_start = hclk_edge + fabric_reset_change_offset;
              end
            end
            watched_value = ahb_rdata;
            watched_known = 1'b1;
          end
        end
      end else begin
        ahb_results[data_request.id] = ahb_rdata;
      end
      data_active = 1'b0;
    end
    if (foreign_active && hready_now) begin
      ahb_results[data_request.id] = '0;
      foreign_active = 1'b0;
    end

    // Take the address phase
    if (hready_now && address_active) begin
      data_request = address_request;
      if (address_request.foreign) begin
        foreign_active = 1'b1;
        foreign_waits = address_request.waits;
      end else begin
        data_active = 1'b1;
      end
      ahb_wdata <= address_request.write ? address_request.wdata : random32();
      address_active = 1'b0;
    end

    // Apply hresetn, which takes effect at this edge
    if (reset_now) begin
      reg_base = '0;
      reg_size = '0;
      if (reg_irq_enable) irq_enable_edge = hclk_edge;
      reg_irq_enable = 1'b0;
      busy_model = 1'b0;
      busy_rule_write = 1'b0;
      busy_rule_walk = 1'b0;
      irq_expect = (model.dropped == 0) ? 0 : -1;
      irq_dropped_ref = model.drop_events;
      fabric_reset_flag = 1'b1;
      watched_known = 1'b0;
      fabric_checks = 1'b1;
    end
    hresetn_previous = hresetn;

    // Drive hresetn and the requests tied to it
    if (hclk_edge == fabric_reset_start) begin
      hresetn <= 1'b0;
      fabric_reset_end = hclk_edge + fabric_reset_cycles;
      fabric_reset_start = -1;
    end else if (hclk_edge == fabric_reset_end) begin
      hresetn <= 1'b1;
      fabric_reset_end = -1;
      fabric_resets_done++;
      if (after_reset_request_valid) begin
        after_reset_request_valid = 1'b0;
        ahb_queue.push_front(after_reset_request);
      end
    end
    if (fabric_reset_end >= 0 && hclk_edge == fabric_reset_end - 1 && last_cycle_request_valid) begin
      last_cycle_request_valid = 1'b0;
      ahb_queue.push_front(last_cycle_request);
    end
    if (fabric_reset_end >= 0 && hclk_edge == fabric_reset_end - fabric_reset_cycles + 5 &&
        mid_reset_request_valid) begin
      mid_reset_request_valid = 1'b0;
      ahb_queue.push_front(mid_reset_request);
    end

    // Send the armed CLEAR ahead of any queued transfer
    if (clear_countdown == 0) begin
      ahb_request_t armed;
      armed = ahb_make(1'b1, REG_CONTROL, 32'h1);
      armed_clear_id = armed.id;
      ahb_queue.push_front(armed);
      clear_countdown = -1;
    end else if (clear_countdown > 0) begin
      clear_countdown--;
    end

    // Drive the next address phase
    if (hready_now) begin
      if (ahb_queue.size() > 0) begin
        next = ahb_queue.pop_front();
        address_request = next;
        address_active = 1'b1;
        ahb_sel <= !next.foreign;
        ahb_trans <= 2'b10;
        ahb_addr <= {next.addr[11:2], 2'(random_below(4))};
        ahb_write <= next.write;
        ahb_size <= 3'(random_below(8));
      end else begin
        ahb_sel <= random_below(4) == 0;
        ahb_trans <= 2'b00;
        ahb_addr <= 12'(random32());
        ahb_write <= random_below(2) == 1;
        ahb_size <= 3'b010;
      end
    end

    // Drive wait states of a foreign slave
    if (foreign_active) begin
      foreign_wait_q <= (foreign_waits > 0);
      if (foreign_waits > 0) foreign_waits--;
    end else begin
      foreign_wait_q <= 1'b0;
    end
    data_phase_q <= data_active;
  end

  // ------------------------------------------------------------------
  // Bus tasks
  // ------------------------------------------------------------------

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_request_t request;
    request.write = write;
    request.foreign = 1'b0;
    request.addr = addr;
    request.wdata = wdata;
    request.waits = 0;
    request.id = ahb_request_count++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int ahb_push_foreign(int waits);
    ahb_request_t request;
    request.write = random_below(2) == 1;
    request.foreign = 1'b1;
    request.addr = {random_below(10) == 0 ? 10'h000 : 10'(random_below(9)), 2'b00};
    request.wdata = random32();
    request.waits = waits;
    request.id = ahb_request_count++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic ahb_request_t ahb_make(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_request_t request;
    request.write = write;
    request.foreign = 1'b0;
    request.addr = addr;
    request.wdata = wdata;
    request.waits = 0;
    request.id = ahb_request_count++;
    return request;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] value);
    int guard;
    guard = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) fail($sformatf("AHB transfer %0d never completed", id));
    end
    value = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    ahb_wait(ahb_push(1'b1, addr, value), unused);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] value);
    ahb_wait(ahb_push(1'b0, addr, '0), value);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] wanted);
    logic [31:0] value;
    read_register(addr, value);
    if (value != wanted) fail($sformatf("register %h reads %h, expected %h", addr, value, wanted));
  endtask

  // Foreign transfers and idle cycles between the block's own
  task automatic bus_noise(int count);
    logic [31:0] unused;
    int last_id;
    last_id = -1;
    for (int i = 0; i < count; i++) begin
      if (chance(60)) last_id = ahb_push_foreign(random_range(0, 3));
      else last_id = ahb_push(1'b0, 12'(4 * random_range(0, 1023)), '0);
    end
    if (last_id >= 0) ahb_wait(last_id, unused);
  endtask

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  function automatic void push_item(logic [399:0] data, int gap, int phase);
    source_t entry;
    entry.data = data;
    entry.gap = gap;
    entry.phase = phase;
    source.push_back(entry);
  endfunction

  function automatic int pick_bin(int bin);
    int chosen;
    if (bin >= 0) return bin;
    if (chance(30)) chosen = recent_bins[random_below(3)];
    else chosen = int'(random_below(256));
    recent_bins[2] = recent_bins[1];
    recent_bins[1] = recent_bins[0];
    recent_bins[0] = chosen;
    return chosen;
  endfunction

  // Push items: bin -1 picks at random, gaps are drawn from gap_low to gap_high
  function automatic void push_items(int count, int style, int bin, int last_percent,
                                     int gap_low, int gap_high, int phase);
    int chosen;
    for (int i = 0; i < count; i++) begin
      chosen = pick_bin(bin);
      push_item(make_item(chosen, style, chance(last_percent)), random_range(gap_low, gap_high), phase);
    end
  endfunction

  // Waits fail after this many edges in which no item and no word moved
  localparam int PROGRESS_EDGES = 5000;

  task automatic wait_source();
    longint idle;
    longint moved;
    idle = 0;
    moved = accept_total + transfer_total;
    while (source.size() != 0) begin
      @(posedge clk);
      idle = (accept_total + transfer_total == moved) ? idle + 1 : 0;
      moved = accept_total + transfer_total;
      if (idle > PROGRESS_EDGES) fail($sformatf("the block stopped taking items with %0d left", source.size()));
    end
  endtask

  task automatic wait_quiet();
    longint idle;
    longint moved;
    idle = 0;
    moved = accept_total + transfer_total;
    while (!(source.size() == 0 && model.expected.size() == 0 && !wr_valid && rst_n &&
             clk_edge - last_accept_edge > 24)) begin
      @(posedge clk);
      idle = (accept_total + transfer_total == moved) ? idle + 1 : 0;
      moved = accept_total + transfer_total;
      if (idle > PROGRESS_EDGES) begin
        if (model.expected.size() > 0)
          fail($sformatf("the block did not go idle: %0d words expected, next %h %h",
                         model.expected.size(), model.expected[0].addr, model.expected[0].data));
        fail($sformatf("the block did not go idle: %0d items not taken", source.size()));
      end
    end
  endtask

  // Counters and interrupt against the model once a snapshot has caught up
  task automatic check_counters();
    logic [31:0] items;
    logic [31:0] words;
    logic [31:0] dropped;
    logic [31:0] status;
    logic [31:0] enable;
    wait_quiet();
    repeat (SNAPSHOT_WAIT_HCLK) @(posedge hclk);
    read_register(REG_ITEMS, items);
    read_register(REG_WORDS, words);
    read_register(REG_DROPPED, dropped);
    if (items != count_items || words != count_words || dropped != model.dropped)
      fail($sformatf("counters read ITEMS %0d WORDS %0d DROPPED %0d, expected %0d %0d %0d",
                     items, words, dropped, count_items, count_words, model.dropped));
    read_register(REG_IRQ_STATUS, status);
    read_register(REG_IRQ_ENABLE, enable);
    if (irq_expect == 0 && model.drop_events != irq_dropped_ref) irq_expect = 1;
    if (irq_expect >= 0 && status[0] != irq_expect[0])
      fail($sformatf("IRQ_STATUS.OVERFLOW reads %0d, expected %0d", status[0], irq_expect));
    if (irq != (status[0] && enable[0])) fail("irq differs from IRQ_STATUS and IRQ_ENABLE");
    note($sformatf("counters ITEMS %0d WORDS %0d DROPPED %0d, OVERFLOW %0d",
                   items, words, dropped, status[0]));
  endtask

  // Clear OVERFLOW while nothing moves, so that it must then read 0
  task automatic clear_overflow();
    logic [31:0] status;
    wait_quiet();
    repeat (SNAPSHOT_WAIT_HCLK) @(posedge hclk);
    write_register(REG_IRQ_STATUS, 32'h1);
    irq_expect = 0;
    irq_dropped_ref = model.drop_events;
    read_register(REG_IRQ_STATUS, status);
    if (status[0]) fail("IRQ_STATUS.OVERFLOW still set after a write of 1");
    repeat (2) @(posedge hclk);
    if (irq) fail("irq high after OVERFLOW was cleared");
  endtask

  // Write CLEAR and read STATUS in the very next transfer
  task automatic start_clear();
    logic [31:0] status;
    logic [31:0] unused;
    int write_id;
    int read_id;
    write_id = ahb_push(1'b1, REG_CONTROL, 32'h1);
    read_id = ahb_push(1'b0, REG_STATUS, '0);
    ahb_wait(write_id, unused);
    ahb_wait(read_id, status);
    if (!status[1]) fail("STATUS.BUSY reads 0 in the transfer after a CLEAR write");
    gen_reset();
  endtask

  // Read STATUS in every hclk cycle until BUSY reads 0, so that its fall is seen to the cycle
  task automatic wait_clear(bit must_configure, output logic [31:0] status);
    logic [31:0] unused;
    int pending [$];
    int guard;
    for (int i = 0; i < 4; i++) pending.push_back(ahb_push(1'b0, REG_STATUS, '0));
    guard = 0;
    do begin
      ahb_wait(pending.pop_front(), status);
      pending.push_back(ahb_push(1'b0, REG_STATUS, '0));
      guard++;
      if (guard > 4000) fail("STATUS.BUSY stayed set");
    end while (status[1]);
    while (pending.size() > 0) ahb_wait(pending.pop_front(), unused);
    if (must_configure && !status[0]) fail("STATUS.CONFIGURED reads 0 after the clear");
  endtask

  // Poll STATUS on every cycle and write CLEAR as soon as BUSY reads 0
  task automatic clear_after_busy();
    logic [31:0] status;
    int waiting;
    int next;
    int guard;
    guard = 0;
    waiting = ahb_push(1'b0, REG_STATUS, '0);
    do begin
      next = ahb_push(1'b0, REG_STATUS, '0);
      ahb_wait(waiting, status);
      waiting = next;
      guard++;
      if (guard > 3000) fail("STATUS.BUSY stayed set");
    end while (status[1]);
    start_clear();
    ahb_wait(waiting, status);
  endtask

  task automatic configure(logic [31:0] base, logic [31:0] size);
    logic [31:0] status;
    write_register(REG_BASE, base);
    write_register(REG_SIZE, size);
    start_clear();
    wait_clear(1'b1, status);
    note($sformatf("configured BASE %h SIZE %h", base & 32'hFFFF_FFE0, size & 32'hFFFF_FFE0));
  endtask

  task automatic core_reset(int cycles);
    int done;
    done = core_resets_done;
    core_reset_cycles = cycles;
    core_reset_start = clk_edge + 1;
    while (core_resets_done == done) @(posedge clk);
  endtask

  task automatic fabric_reset(int cycles);
    int done;
    done = fabric_resets_done;
    fabric_reset_cycles = cycles;
    fabric_reset_start = hclk_edge + 1;
    while (fabric_resets_done == done) @(posedge hclk);
  endtask

  task automatic wait_fabric_reset_done(int done);
    int guard;
    guard = 0;
    while (fabric_resets_done == done) begin
      @(posedge hclk);
      guard++;
      if (guard > 5000) fail("bench error: the armed hresetn never came");
    end
  endtask

  task automatic wait_core_reset_done(int done);
    int guard;
    guard = 0;
    while (core_resets_done == done) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) fail("bench error: the armed rst_n never came");
    end
  endtask

  function automatic void phases_reset();
    for (int i = 0; i < 16; i++) begin
      phase_first[i] = 0;
      phase_last[i] = 0;
      phase_count[i] = 0;
      phase_widest[i] = 0;
    end
  endfunction

  function automatic real phase_interval(int phase);
    if (phase_count[phase] < 2) fail($sformatf("phase %0d took fewer than two items", phase));
    return real'(phase_last[phase] - phase_first[phase]) / real'(phase_count[phase] - 1);
  endfunction

  function automatic logic [31:0] random_base();
    return random32() & 32'hFFFF_FFE0;
  endfunction

  function automatic void print_latency();
    if (latency_words > 0) begin
      note($sformatf("latency %0d to %0d edges over %0d words", latency_min, latency_max, latency_words));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endfunction

  task automatic finish_test();
    ready_percent = 100;
    source_hold = 1'b0;
    check_counters();
    print_latency();
    if (busy_fall_clears > 0)
      note($sformatf("BUSY fell at hclk edge %0d to %0d after the CLEAR write in %0d clears, %0d timed from the walk",
                     busy_fall_first, busy_fall_last, busy_fall_clears, busy_walk_clears));
    note($sformatf("%0d items, %0d words, most words held %0d", accept_total, transfer_total, held_max));
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic test_workload();
    real interval;
    configure(random_base(), 32'h0001_0000);
    write_register(REG_IRQ_ENABLE, 32'h1);
    clear_overflow();
    note("steady traffic");
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    push_items(1400, STYLE_REAL, -1, 8, 0, 0, 0);
    push_items(256, STYLE_REAL, 77, 6, 0, 0, 1);
    push_items(1400, STYLE_REAL, -1, 8, 0, 0, 0);
    wait_source();
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    interval = phase_interval(1);
    note($sformatf("same-bin phase: %0d items, mean interval %0.3f", phase_count[1], interval));
    $display("FIGURE same_bin_interval_cycles %0.3f", interval);
    $display("FIGURE lanes %0d", LANES);
    finish_test();
  endtask

  task automatic test_same_bin();
    real interval;
    configure(random_base(), 32'h0004_0000);
    note("one bin at full rate");
    push_items(512, STYLE_REAL, 200, 6, 0, 0, 1);
    wait_source();
    interval = phase_interval(1);
    note($sformatf("one bin: %0d items, mean interval %0.3f", phase_count[1], interval));
    $display("FIGURE same_bin_interval_cycles %0.3f", interval);

    note("longest items to one bin");
    push_items(160, STYLE_MAXIMUM, 200, 10, 0, 0, 2);
    wait_source();
    note($sformatf("longest items: mean interval %0.3f", phase_interval(2)));

    note("two, three and four bins in turn");
    for (int i = 0; i < 192; i++) push_item(make_item(3 + i % 2, STYLE_MIXED, chance(8)), 0, 0);
    for (int i = 0; i < 192; i++) push_item(make_item(10 + i % 3, STYLE_MIXED, chance(8)), 0, 0);
    for (int i = 0; i < 192; i++) push_item(make_item(20 + i % 4, STYLE_MIXED, chance(8)), 0, 0);

    note("last items and segments in one bin");
    for (int i = 0; i < 160; i++) begin
      case (i % 5)
        0: push_item(make_item(9, STYLE_HEADER, 1'b1), 0, 0);
        1: push_item(make_item(9, STYLE_REAL, 1'b1), 0, 0);
        2: push_item(make_item(9, STYLE_LONG, 1'b0), 0, 0);
        3: push_item(make_item(9, STYLE_MAXIMUM, 1'b1), 0, 0);
        default: push_item(make_item(9, STYLE_SHORT, chance(50)), 0, 0);
      endcase
    end
    wait_source();
    $display("FIGURE lanes %0d", LANES);
    finish_test();
  endtask

  task automatic test_gaps();
    configure(random_base(), 32'h0000_4000);
    note("random gaps of 1 to 5 cycles, setup_valid dropped at random");
    valid_drop_percent = 25;
    push_items(1500, STYLE_MIXED, -1, 8, 1, 5, 0);
    bus_noise(300);
    wait_source();
    valid_drop_percent = 0;
    finish_test();
  endtask

  task automatic test_random_bins();
    configure(random_base(), 32'h0000_4000);
    note("full rate over random bins");
    push_items(2600, STYLE_MIXED, -1, 8, 0, 0, 1);
    bus_noise(300);
    wait_source();
    note($sformatf("random bins: mean interval %0.3f", phase_interval(1)));
    finish_test();
  endtask

  // Header-only last items to every bin once a round, in a new random order each round
  task automatic push_header_rounds(int rounds, int phase);
    int order [256];
    int pick;
    int swap;
    longint idle;
    longint moved;
    for (int round = 0; round < rounds; round++) begin
      for (int bin = 0; bin < 256; bin++) order[bin] = bin;
      for (int bin = 255; bin > 0; bin--) begin
        pick = int'(random_below(32'(bin + 1)));
        swap = order[bin];
        order[bin] = order[pick];
        order[pick] = swap;
      end
      for (int bin = 0; bin < 256; bin++) push_item(make_item(order[bin], STYLE_HEADER, 1'b1), 0, phase);

      // Keep a round queued, so that the link never waits for the bench
      idle = 0;
      moved = accept_total;
      while (source.size() > 256) begin
        @(posedge clk);
        idle = (accept_total == moved) ? idle + 1 : 0;
        moved = accept_total;
        if (idle > PROGRESS_EDGES) fail($sformatf("the block stopped taking items in round %0d", round));
      end
      if ((round + 1) % 256 == 0) note($sformatf("%0d of %0d rounds offered", round + 1, rounds));
    end
  endtask

  task automatic test_lengths();
    real lengths_interval;
    real header_interval;
    real long_interval;
    real groups_interval;
    longint words_before;
    configure(random_base(), 32'h0000_8000);
    note("items of about 60 and 450 bits at full rate");
    push_items(400, STYLE_SHORT_LONG, -1, 0, 0, 0, 1);
    wait_quiet();
    lengths_interval = phase_interval(1);
    $display("FIGURE lengths_interval_cycles %0.3f", lengths_interval);

    note("header-only last items at full rate");
    push_items(400, STYLE_HEADER, -1, 100, 0, 0, 2);
    wait_quiet();
    header_interval = phase_interval(2);
    $display("FIGURE header_last_interval_cycles %0.3f", header_interval);

    note("runs of header-only last items between longest items");
    for (int run = 0; run < 24; run++) begin
      for (int i = 0; i < 4; i++) push_item(make_item(pick_bin(-1), STYLE_MAXIMUM, 1'b0), 0, 3);
      for (int i = 0; i < 8; i++) push_item(make_item(pick_bin(-1), STYLE_HEADER, 1'b1), 0, 3);
    end
    wait_quiet();
    note($sformatf("mixed runs: mean interval %0.3f", phase_interval(3)));

    // Every group of eight items packs to 7 words, 224 bits an item against the 256 allowed.
    // The 485-bit item of group g goes to bin 3g, where the group before left 33 bits,
    // and the 200-bit items rotate through bins 128 to 255.
    note("groups of 485-, 200- and 33-bit items at full rate");
    configure(random_base(), 32'h0000_8000);
    words_before = transfer_total;
    push_item(make_sized_item(0, 33, 1'b0), 0, 0);
    for (int group = 0; group < 40; group++) begin
      push_item(make_sized_item(3 * group, 485, 1'b1), 0, 5);
      for (int i = 0; i < 4; i++) push_item(make_sized_item(128 + (4 * group + i) % 128, 200, 1'b1), 0, 5);
      for (int i = 1; i <= 3; i++) push_item(make_sized_item(3 * group + i, 33, 1'b0), 0, 5);
    end
    wait_quiet();
    groups_interval = phase_interval(5);
    note($sformatf("485-, 200- and 33-bit groups: %0d items, %0d words, mean interval %0.3f, largest %0d",
                   phase_count[5], transfer_total - words_before, groups_interval, phase_widest[5]));
    if (transfer_total - words_before != 280)
      fail($sformatf("bench error: the 40 groups wrote %0d words, not 280", transfer_total - words_before));
    if (phase_widest[5] != 2)
      fail($sformatf("groups taken at a mean interval of %0.3f with a largest of %0d edges, where every interval must be 2",
                     groups_interval, phase_widest[5]));

    // Each bin takes 1,025 last items into a region of 1,024 words, so ITEMS and WORDS
    // pass 2**18 and every bin drops its last word.
    note("2**18 and more header-only last items at full rate");
    configure(random_base(), 32'h0000_8000);
    push_header_rounds(1025, 4);
    wait_quiet();
    long_interval = phase_interval(4);
    note($sformatf("long run: %0d items, mean interval %0.3f", phase_count[4], long_interval));
    if (count_items <= 32'h0004_0000 || count_words <= 32'h0004_0000 || model.dropped != 256)
      fail("bench error: the long run did not take ITEMS and WORDS past 2**18 with 256 drops");
    check_counters();

    if (lengths_interval > 2.0 || header_interval > 2.0 || long_interval > 2.0)
      fail("the accept interval at full rate exceeds 2.0");
    finish_test();
  endtask

  task automatic test_stalls();
    configure(random_base(), 32'h0000_4000);
    note("random wr_ready");
    ready_percent = 50;
    push_items(600, STYLE_MIXED, -1, 8, 0, 0, 0);
    wait_source();

    note("long stalls");
    for (int round = 0; round < 5; round++) begin
      push_items(160, STYLE_MIXED, -1, 10, 0, 1, 0);
      ready_percent = 0;
      repeat (random_range(200, 600)) @(posedge clk);
      if (held_max == 0) fail("no words were held during a stall");
      ready_percent = 100;
      repeat (random_range(5, 60)) @(posedge clk);
      ready_percent = 0;
      repeat (random_range(100, 300)) @(posedge clk);
      ready_percent = (round % 2 == 0) ? 10 : 90;
      wait_source();
    end
    ready_percent = 100;
    note($sformatf("stalls held at most %0d words", held_max));
    finish_test();
  endtask

  task automatic test_overflow();
    logic [31:0] base;
    configure(random_base(), 32'h0000_0100);
    write_register(REG_IRQ_ENABLE, 32'h1);
    clear_overflow();

    note("bin 7 fills its region of 8 words exactly");
    push_items(8, STYLE_HEADER, 7, 100, 0, 0, 0);
    check_counters();
    if (model.dropped != 0) fail("bench error: drops before the region was full");
    note("the next words of bin 7 are dropped");
    push_items(3, STYLE_HEADER, 7, 100, 0, 0, 0);
    push_items(6, STYLE_LONG, 7, 20, 0, 0, 0);
    check_counters();
    if (model.dropped == 0 || !irq) fail("no drop or no irq after bin 7 overflowed");

    note("OVERFLOW is cleared, then set again with IRQ_ENABLE clear");
    clear_overflow();
    write_register(REG_IRQ_ENABLE, 32'h0);
    push_items(2, STYLE_HEADER, 7, 100, 0, 0, 0);
    check_counters();
    write_register(REG_IRQ_ENABLE, 32'h1);
    repeat (3) @(posedge hclk);
    if (!irq) fail("irq low with OVERFLOW and IRQ_ENABLE set");

    note("other bins keep their own regions");
    push_items(300, STYLE_MIXED, -1, 20, 0, 0, 0);
    check_counters();

    note("region at the top of the address space");
    configure(32'hFFE0_0000, 32'h0000_2000);
    push_items(4, STYLE_HEADER, 0, 100, 0, 0, 0);
    push_items(258, STYLE_HEADER, 255, 100, 0, 0, 0);
    push_items(20, STYLE_REAL, 254, 10, 0, 0, 0);
    wait_quiet();
    if (model.word[255] != 258 || !model.over[255]) fail("bench error: bin 255 did not overflow");
    check_counters();

    note("regions that wrap past the top of the address space");
    configure(32'hFFFF_F000, 32'h0000_0800);
    push_items(400, STYLE_MIXED, 1, 10, 0, 0, 0);
    push_items(200, STYLE_MIXED, 2, 10, 0, 0, 0);
    push_items(200, STYLE_MIXED, -1, 10, 0, 0, 0);
    check_counters();

    note("SIZE 0 drops every word");
    configure(random_base(), 32'h0);
    push_items(120, STYLE_MIXED, -1, 25, 0, 0, 0);
    check_counters();

    note("BASE and SIZE ignore their low five bits");
    base = random32() | 32'h1F;
    configure(base, 32'h0000_033F);
    expect_register(REG_BASE, base & 32'hFFFF_FFE0);
    expect_register(REG_SIZE, 32'h0000_0320);
    push_items(300, STYLE_MIXED, -1, 20, 0, 0, 0);
    finish_test();
  endtask

  task automatic test_clear();
    logic [31:0] status;
    logic [31:0] first_base;
    int switches;
    configure(random_base(), 32'h0000_2000);
    push_items(300, STYLE_MIXED, -1, 10, 0, 2, 0);
    wait_quiet();

    note("CLEAR twice in a row, the second while BUSY");
    first_base = random_base();
    write_register(REG_BASE, first_base);
    write_register(REG_SIZE, 32'h0000_1000);
    start_clear();
    write_register(REG_BASE, random_base());
    write_register(REG_SIZE, 32'h0000_0400);
    start_clear();
    if (clears_ignored != 1) fail("bench error: the second CLEAR was not treated as ignored");
    wait_clear(1'b1, status);
    push_items(300, STYLE_MIXED, -1, 10, 0, 0, 0);
    wait_quiet();
    if (model.base != first_base) fail("bench error: model not on the first CLEAR's BASE");

    note("CLEAR in the transfer after the STATUS read that shows BUSY low");
    for (int round = 0; round < 4; round++) begin
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_0800);
      start_clear();
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_1000 + 32'h20 * random_range(0, 64));
      clear_after_busy();
      wait_clear(1'b1, status);
      for (int bin = 0; bin < 256; bin++) push_item(make_item(bin, STYLE_HEADER, 1'b1), 0, 0);
      wait_quiet();
      if (model.base != reg_base || model.size != reg_size)
        fail("bench error: model not on the values of the second CLEAR");
    end

    note("CLEAR while the write link is stalled with words queued");
    for (int round = 0; round < 3; round++) begin
      push_items(120, STYLE_MIXED, -1, 10, 0, 0, 0);
      ready_percent = 0;
      repeat (random_range(150, 300)) @(posedge clk);
      if (model.expected.size() == 0) fail("bench error: no words queued for the stalled clear");
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_1000);
      switches = switch_count;
      start_clear();
      repeat (400) @(posedge clk);
      read_register(REG_STATUS, status);
      if (!status[1]) fail("the clear ended while words were still queued");
      if (switch_count != switches) fail("items were taken during a stalled clear");
      ready_percent = (round == 1) ? 40 : 100;
      wait_clear(1'b1, status);
      ready_percent = 100;
      wait_quiet();
    end

    note("CLEAR written during rst_n");
    push_items(200, STYLE_MIXED, -1, 10, 0, 0, 0);
    repeat (random_range(50, 200)) @(posedge clk);
    write_register(REG_BASE, random_base());
    core_reset_cycles = 60;
    core_reset_start = clk_edge + 1;
    repeat (8) @(posedge hclk);
    start_clear();
    repeat (4) @(posedge hclk);
    read_register(REG_STATUS, status);
    if (!status[1] || rst_n) fail("BUSY low during rst_n, or rst_n ended too early for the test");
    wait_clear(1'b1, status);
    push_items(200, STYLE_MIXED, -1, 10, 0, 0, 0);
    check_counters();

    note("hresetn during the walk, then a new BASE, SIZE and CLEAR at once");
    for (int round = 0; round < 3; round++) begin
      wait_quiet();
      source_hold = 1'b1;
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_0800);
      start_clear();
      repeat (random_range(20, 80)) @(posedge hclk);
      fabric_reset(FABRIC_RESET_MIN);
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_1000 + 32'h20 * random_range(0, 64));
      start_clear();
      wait_clear(1'b1, status);
      for (int bin = 0; bin < 256; bin++) push_item(make_item(bin, STYLE_HEADER, 1'b1), 0, 0);
      source_hold = 1'b0;
      wait_quiet();
      if (model.base != reg_base || model.size != reg_size)
        fail("bench error: model not on the values written after hresetn");
      write_register(REG_IRQ_ENABLE, 32'h1);
      push_items(200, STYLE_MIXED, -1, 10, 0, 0, 0);
    end

    note("hresetn during the walk, then a new CLEAR at each hclk offset from the end of that walk");
    sweep_clear_over_walk_end(-30, 10);

    note("CLEAR 0 to 3 idle cycles after the first STATUS read that shows BUSY low");
    for (int delay = 0; delay < 4; delay++) begin
      int gap;
      clear_at_busy_fall(delay, gap);
      note($sformatf("CLEAR taken %0d hclk cycles after BUSY first read 0", gap));
    end
    write_register(REG_IRQ_ENABLE, 32'h1);
    push_items(200, STYLE_MIXED, -1, 10, 0, 0, 0);
    finish_test();
  endtask

  // Wait for BUSY low after a taken CLEAR, then send a last item to bins 0 and 255
  task automatic check_new_clear(logic [31:0] base, logic [31:0] size, string label, output real busy_ns);
    logic [31:0] status;
    logic [31:0] wanted;
    longint moved;
    real write_ns;
    write_ns = clear_write_ns;
    wait_clear(1'b1, status);
    if (busy_low_ns <= write_ns) fail("bench error: BUSY low was not seen after the CLEAR write");

    // The walk alone takes 256 clk cycles after the write, and BUSY falls after the walk
    busy_ns = busy_low_ns - write_ns;
    if (busy_ns < real'(WALK_EDGES) * clk_period_ns)
      fail($sformatf("%s: BUSY read 0 %0.1f ns after the CLEAR write, before a walk of %0d clk cycles could end",
                     label, busy_ns, WALK_EDGES));

    // Check the first word address of bins 0 and 255
    for (int bin = 0; bin < 256; bin += 255) begin
      moved = transfer_total;
      push_item(make_item(bin, STYLE_HEADER, 1'b1), 0, 0);
      wait_quiet();
      wanted = base + 32'(bin) * size;
      if (transfer_total != moved + 1 || last_word_addr != wanted)
        fail($sformatf("%s: bin %0d wrote %0d words, the last at %h, expected one at %h",
                       label, bin, transfer_total - moved, last_word_addr, wanted));
    end
  endtask

  // hresetn during a walk, then a new CLEAR at each hclk offset from the end of that walk
  task automatic sweep_clear_over_walk_end(int first, int last);
    logic [31:0] status;
    logic [31:0] base;
    logic [31:0] size;
    longint old_write;
    longint target;
    int walk_end;
    int offset_seen;
    int first_seen;
    int last_seen;
    int switches;
    int ended_before;
    real walk_ns;
    real busy_ns;
    real shortest;

    // Measure the walk and BUSY of a clear without hresetn
    wait_quiet();
    switches = switch_count;
    write_register(REG_BASE, random_base());
    write_register(REG_SIZE, 32'h0000_0800);
    write_register(REG_CONTROL, 32'h1);
    gen_reset();
    for (int guard = 0; switch_count == switches; guard++) begin
      @(posedge hclk);
      if (guard > 1000) fail("the measured clear never ended");
    end
    walk_ns = switch_ns - clear_write_ns;
    walk_end = int'(walk_ns / 2.5);
    wait_clear(1'b1, status);
    note($sformatf("the walk ends %0.1f ns (%0d hclk) after CLEAR, BUSY reads 0 after %0.1f ns",
                   walk_ns, walk_end, busy_low_ns - clear_write_ns));

    shortest = 1.0e9;
    ended_before = 0;
    first_seen = last;
    last_seen = first;
    for (int offset = first; offset <= last; offset++) begin
      wait_quiet();
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_0800);
      switches = switch_count;
      write_register(REG_CONTROL, 32'h1);
      old_write = clear_write_hclk;
      repeat (8) @(posedge hclk);
      fabric_reset(FABRIC_RESET_MIN);

      // Time the new CLEAR so that its data phase ends at the offset
      base = random_base();
      size = 32'h0000_1000 + 32'h20 * random_range(0, 64);
      write_register(REG_BASE, base);
      write_register(REG_SIZE, size);
      target = old_write + walk_end + offset - 3;
      if (hclk_edge >= target) fail($sformatf("bench error: offset %0d is too early to reach", offset));
      while (hclk_edge < target) @(posedge hclk);
      write_register(REG_CONTROL, 32'h1);
      if (clear_write_hclk == old_write) fail("bench error: the CLEAR after hresetn was not taken");
      offset_seen = int'(clear_write_hclk - old_write) - walk_end;
      if (offset_seen < first_seen) first_seen = offset_seen;
      if (offset_seen > last_seen) last_seen = offset_seen;
      if (switch_count != switches) ended_before++;
      gen_reset();
      clear_case = $sformatf("new CLEAR at offset %0d", offset_seen);
      check_new_clear(base, size, clear_case, busy_ns);
      if (busy_ns < shortest) shortest = busy_ns;
    end
    clear_case = "";
    note($sformatf("offsets %0d to %0d: the old walk was seen to end first in %0d, BUSY low after %0.1f ns at least",
                   first_seen, last_seen, ended_before, shortest));
  endtask

  // Write CLEAR a set number of idle cycles after the first STATUS read that shows BUSY low
  task automatic clear_at_busy_fall(int delay, output int gap);
    logic [31:0] status;
    logic [31:0] unused;
    logic [31:0] base;
    logic [31:0] size;
    int waiting;
    int next;
    int guard;
    real busy_ns;

    wait_quiet();
    write_register(REG_BASE, random_base());
    write_register(REG_SIZE, 32'h0000_0800);
    start_clear();
    base = random_base();
    size = 32'h0000_1000 + 32'h20 * random_range(0, 64);
    write_register(REG_BASE, base);
    write_register(REG_SIZE, size);

    // Poll STATUS in every cycle, with the CLEAR armed for BUSY low
    clear_busy_delay = delay;
    clear_on_busy_low = 1'b1;
    guard = 0;
    waiting = ahb_push(1'b0, REG_STATUS, '0);
    do begin
      next = ahb_push(1'b0, REG_STATUS, '0);
      ahb_wait(waiting, status);
      waiting = next;
      guard++;
      if (guard > 3000) fail("STATUS.BUSY stayed set");
    end while (status[1]);

    // Wait for the master to send the armed CLEAR, then read STATUS after it
    for (guard = 0; clear_on_busy_low || clear_countdown >= 0; guard++) begin
      @(posedge hclk);
      if (guard > 100) fail("bench error: the armed CLEAR was never sent");
    end
    ahb_wait(waiting, unused);
    ahb_wait(armed_clear_id, unused);
    read_register(REG_STATUS, status);
    gap = int'(clear_write_hclk - busy_low_hclk);
    if (!status[1]) fail($sformatf("a CLEAR written %0d cycles after BUSY read 0 left BUSY at 0", gap));
    gen_reset();
    clear_case = $sformatf("CLEAR %0d cycles after BUSY low", gap);
    check_new_clear(base, size, clear_case, busy_ns);
    clear_case = "";
  endtask

  // rst_n at each clk offset of a clear, then a probe of the regions
  task automatic sweep_core_reset_over_clear(int first, int last, int walk_end);
    logic [31:0] status;
    int done;
    int ended;
    int first_ended;
    ended = 0;
    first_ended = -1;
    for (int offset = first; offset <= last; offset++) begin
      wait_quiet();
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_0400);
      done = core_resets_done;
      core_reset_cycles = CORE_RESET_MIN;
      core_reset_clear_offset = offset;
      core_reset_on_clear = 1'b1;
      write_register(REG_CONTROL, 32'h1);
      gen_reset();
      wait_core_reset_done(done);
      wait_clear(1'b0, status);
      if (!status[0]) begin
        if (offset < walk_end - 6) fail($sformatf("a clear cut by rst_n at offset %0d did not restart", offset));
        ended++;
        if (first_ended < 0) first_ended = offset;
        start_clear();
        wait_clear(1'b1, status);
      end
      for (int bin = 0; bin < 256; bin += 85) push_item(make_item(bin, STYLE_REAL, 1'b1), 0, 0);
    end
    note($sformatf("rst_n offsets %0d to %0d: %0d left the block unconfigured, the first at %0d",
                   first, last, ended, first_ended));
  endtask

  // hresetn at each hclk offset of a clear, then a probe of the regions
  task automatic sweep_fabric_reset_over_clear(int first, int last);
    logic [31:0] status;
    int done;
    int switches;
    int taken;
    int last_lost;
    taken = 0;
    last_lost = -1;
    for (int offset = first; offset <= last; offset++) begin
      wait_quiet();
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_0400);
      write_register(REG_IRQ_ENABLE, 32'h1);
      done = fabric_resets_done;
      fabric_reset_cycles = FABRIC_RESET_MIN;
      fabric_reset_clear_offset = offset;
      fabric_reset_on_clear = 1'b1;
      switches = switch_count;
      write_register(REG_CONTROL, 32'h1);
      gen_reset();
      wait_fabric_reset_done(done);
      read_register(REG_STATUS, status);
      if (status[1]) fail("STATUS.BUSY set after hresetn");
      expect_register(REG_BASE, 32'h0);
      expect_register(REG_SIZE, 32'h0);
      repeat (150) @(posedge hclk);
      for (int bin = 0; bin < 256; bin += 51) push_item(make_item(bin, STYLE_REAL, 1'b1), 0, 0);
      wait_quiet();
      if (switch_count != switches) taken++;
      else if (last_lost < offset) last_lost = offset;
      clear_pending = 1'b0;
    end
    note($sformatf("hresetn offsets %0d to %0d: the clear ran in %0d, the last lost at %0d",
                   first, last, taken, last_lost));
  endtask

  // Largest number of hclk cycles between two changes of ITEMS while items flow
  task automatic measure_snapshot(output int period);
    longint last_change;
    int changes;
    for (int i = 0; i < 120; i++) push_item(make_item(pick_bin(-1), STYLE_REAL, 1'b0), random_range(2, 5), 0);
    watched_known = 1'b0;
    watch_items = 1'b1;
    changes = watch_changes;
    last_change = -1;
    period = 0;
    while (source.size() > 20) begin
      if (ahb_queue.size() < 2) void'(ahb_push(1'b0, REG_ITEMS, '0));
      @(posedge hclk);
      if (watch_changes != changes) begin
        changes = watch_changes;
        if (last_change >= 0 && int'(hclk_edge - last_change) > period) period = int'(hclk_edge - last_change);
        last_change = hclk_edge;
      end
    end
    watch_items = 1'b0;
    if (period == 0) fail("ITEMS never changed while items flowed");
    wait_quiet();
  endtask

  // Poll ITEMS on every cycle until the armed reset has been triggered by a change
  task automatic watch_until_armed(bit core);
    watched_known = 1'b0;
    watch_items = 1'b1;
    while (core ? core_reset_on_change : fabric_reset_on_change) begin
      if (ahb_queue.size() < 2) void'(ahb_push(1'b0, REG_ITEMS, '0));
      @(posedge hclk);
      if (source.size() == 0) fail("no ITEMS change seen while items flowed");
    end
    watch_items = 1'b0;
  endtask

  // rst_n at each clk offset after a counter snapshot was seen to change
  task automatic sweep_core_reset_over_snapshot(int span);
    logic [31:0] value;
    logic [31:0] dropped_before;
    logic [31:0] items_before;
    int done;
    for (int offset = 0; offset < span; offset++) begin
      configure(random_base(), 32'h0000_0020);
      push_items(6, STYLE_HEADER, 9, 100, 0, 0, 0);
      push_items(2, STYLE_HEADER, 10, 100, 0, 0, 0);
      clear_overflow();
      dropped_before = model.dropped;
      items_before = count_items + 40;
      for (int i = 0; i < 40; i++) push_item(make_item(32 + i, STYLE_SHORT, 1'b0), random_range(4, 8), 0);

      done = core_resets_done;
      core_reset_cycles = CORE_RESET_MIN;
      core_reset_change_offset = offset;
      core_reset_on_change = 1'b1;
      watch_until_armed(1'b1);

      // Check that counters read old or zero around rst_n and OVERFLOW stays clear
      for (int i = 0; i < 30; i++) begin
        read_register(REG_DROPPED, value);
        if (value != dropped_before && value != 0)
          fail($sformatf("DROPPED reads %0d around rst_n, expected %0d or 0", value, dropped_before));
        read_register(REG_ITEMS, value);
        if (value > items_before) fail($sformatf("ITEMS reads %0d around rst_n", value));
        read_register(REG_IRQ_STATUS, value);
        if (value[0]) fail("OVERFLOW set by rst_n");
      end
      wait_core_reset_done(done);
    end
    configure(random_base(), 32'h0000_0800);
  endtask

  // hresetn at each hclk offset after a counter snapshot was seen to change
  task automatic sweep_fabric_reset_over_snapshot(int span);
    logic [31:0] value;
    logic [31:0] last_items;
    int done;
    for (int offset = 0; offset < span; offset++) begin
      for (int i = 0; i < 40; i++) push_item(make_item(pick_bin(-1), STYLE_MIXED, chance(10)), random_range(2, 6), 0);
      done = fabric_resets_done;
      fabric_reset_cycles = FABRIC_RESET_MIN;
      fabric_reset_change_offset = offset;
      fabric_reset_on_change = 1'b1;
      watch_until_armed(1'b0);
      wait_fabric_reset_done(done);

      // Check that counters read zero, then the core's counts, which kept running
      last_items = 0;
      for (int i = 0; i < 30; i++) begin
        read_register(REG_ITEMS, value);
        if (value > count_items || value < last_items)
          fail($sformatf("ITEMS reads %0d after hresetn, core count %0d", value, count_items));
        last_items = value;
        read_register(REG_DROPPED, value);
        if (value != 0 && value != model.dropped) fail($sformatf("DROPPED reads %0d after hresetn", value));
        read_register(REG_IRQ_STATUS, value);
        if (value[0] && model.dropped == 0) fail("OVERFLOW set by hresetn");
      end
      wait_quiet();
    end
    write_register(REG_IRQ_ENABLE, 32'h1);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    longint accepts;
    longint walk_edges;
    longint busy_edges;
    int done;
    int walk_end;
    int busy_end;
    int hclk_busy;
    int snapshot_hclk;
    longint start_hclk;

    // Measure a clear: edges to the end of the walk and to BUSY low
    write_register(REG_BASE, random_base());
    write_register(REG_SIZE, 32'h0000_2000);
    start_hclk = hclk_edge;
    write_register(REG_CONTROL, 32'h1);
    gen_reset();
    while (clear_write_edge < 0 || clear_pending) @(posedge clk);
    walk_edges = switch_edge - clear_write_edge;
    wait_clear(1'b1, status);
    busy_edges = busy_low_edge - clear_write_edge;
    hclk_busy = int'(busy_low_hclk - start_hclk);
    note($sformatf("clear: walk ends %0d clk edges after CLEAR, BUSY low after %0d (%0d hclk)",
                   walk_edges, busy_edges, hclk_busy));
    walk_end = int'(walk_edges);
    busy_end = int'(busy_edges);
    write_register(REG_IRQ_ENABLE, 32'h1);

    note("rst_n alone in mid-traffic");
    ready_percent = 70;
    push_items(400, STYLE_MIXED, -1, 8, 0, 1, 0);
    repeat (random_range(100, 300)) @(posedge clk);
    done = core_resets_done;
    core_reset_cycles = CORE_RESET_MIN;
    core_reset_start = clk_edge + 1;
    while (core_resets_done == done) begin
      read_register(REG_SIZE, value);
      if (value != 32'h0000_2000) fail("SIZE changed during rst_n");
    end
    read_register(REG_STATUS, status);
    if (status[0]) fail("STATUS.CONFIGURED still set after rst_n");
    repeat (40) @(posedge clk);
    if (source.size() == 0) fail("bench error: no items left to offer after rst_n");
    ready_percent = 100;
    start_clear();
    wait_clear(1'b1, status);
    check_counters();

    note("hresetn alone in mid-traffic, with accesses in the first cycle after it");
    ready_percent = 100;
    push_items(300, STYLE_MIXED, -1, 8, 0, 0, 0);
    repeat (random_range(30, 100)) @(posedge hclk);
    accepts = accept_total;
    after_reset_request = ahb_make(1'b1, REG_BASE, 32'h1234_5660);
    after_reset_request_valid = 1'b1;
    fabric_reset(FABRIC_RESET_MIN);
    if (accept_total == accepts) fail("no item taken during hresetn");
    accepts = accept_total;
    repeat (4) @(posedge clk);
    if (accept_total == accepts) fail("no item taken in the first cycles after hresetn");
    repeat (2) @(posedge hclk);
    expect_register(REG_BASE, 32'h1234_5660);
    expect_register(REG_SIZE, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    read_register(REG_STATUS, status);
    if (status[1] || !status[0]) fail("STATUS after hresetn alone should be configured and not busy");
    ready_percent = 100;
    check_counters();

    note("AHB write in the last cycle of hresetn");
    last_cycle_request = ahb_make(1'b1, REG_SIZE, 32'h0000_3000);
    last_cycle_request_valid = 1'b1;
    fabric_reset(FABRIC_RESET_MIN);
    repeat (3) @(posedge hclk);
    expect_register(REG_SIZE, 32'h0000_3000);

    note("AHB write in the middle of hresetn waits for its release");
    mid_reset_request = ahb_make(1'b1, REG_IRQ_ENABLE, 32'h1);
    mid_reset_request_valid = 1'b1;
    fabric_reset(FABRIC_RESET_MIN);
    repeat (3) @(posedge hclk);
    expect_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_BASE, random_base());

    measure_snapshot(snapshot_hclk);
    note($sformatf("ITEMS changes at most %0d hclk cycles apart", snapshot_hclk));
    note("hresetn at every hclk offset of the counter snapshot");
    sweep_fabric_reset_over_snapshot(snapshot_hclk);
    write_register(REG_BASE, random_base());
    write_register(REG_SIZE, 32'h0000_0800);

    note("rst_n at every clk offset of the counter snapshot");
    sweep_core_reset_over_snapshot(int'($ceil(real'(snapshot_hclk) * 2.5 / clk_period_ns)));

    note("rst_n at every clk offset of the clear handshake");
    configure(random_base(), 32'h0000_0400);
    sweep_core_reset_over_clear(0, busy_end + 4, walk_end);

    note("hresetn at every hclk offset of the clear handshake");
    sweep_fabric_reset_over_clear(0, hclk_busy + 2);

    note("both resets together from random states");
    for (int round = 0; round < 4; round++) begin
      int core_done;
      int fabric_done;
      write_register(REG_BASE, random_base());
      write_register(REG_SIZE, 32'h0000_1000);
      start_clear();
      wait_clear(1'b1, status);
      ready_percent = 60;
      push_items(300, STYLE_MIXED, -1, 8, 0, 1, 0);
      repeat (random_range(20, 400)) @(posedge clk);
      core_done = core_resets_done;
      fabric_done = fabric_resets_done;
      core_reset_cycles = CORE_RESET_MIN;
      fabric_reset_cycles = FABRIC_RESET_MIN;
      core_reset_start = clk_edge + random_range(1, 20);
      fabric_reset_start = hclk_edge + random_range(1, 8);
      wait_core_reset_done(core_done);
      wait_fabric_reset_done(fabric_done);
      read_register(REG_STATUS, status);
      if (status != 32'h0) fail("STATUS not zero after both resets");
      expect_register(REG_BASE, 32'h0);
      ready_percent = 100;
      write_register(REG_IRQ_ENABLE, 32'h1);
    end
    configure(random_base(), 32'h0000_1000);
    push_items(200, STYLE_MIXED, -1, 8, 0, 0, 0);
    finish_test();
  endtask

  // rst_n falling within a cycle, after an edge that raises setup_ready or leaves it low
  task automatic test_reset_edge();
    real    delays [4] = '{0.10, 0.20, 0.30, 0.45};
    bit     ready_rises [2] = '{1'b1, 1'b0};
    longint accepts;
    int     done;
    int     guard;

    configure(random_base(), 32'h0000_1000);
    foreach (delays[i]) begin
      foreach (ready_rises[j]) begin
        if (ready_rises[j])
          note($sformatf("rst_n falls %0.0f ps after an edge that raises setup_ready", delays[i] * 1000.0));
        else
          note($sformatf("rst_n falls %0.0f ps after an edge that leaves setup_ready low", delays[i] * 1000.0));
        accepts = accept_total;
        push_items(6, STYLE_MIXED, -1, 8, 0, 0, 0);

        // Find an edge with an item offered and setup_ready as wanted
        guard = 0;
        do begin
          @(posedge clk);
          #(delays[i]);
          guard++;
          if (guard > 100) fail("bench error: setup_ready never took the wanted phase");
        end while (!setup_valid || setup_ready != ready_rises[j]);

        // Drop rst_n for the shortest reset, so that the next edge is its first
        done = core_resets_done;
        rst_n = 1'b0;
        core_reset_end = clk_edge + CORE_RESET_MIN;
        wait_core_reset_done(done);

        // Configure again and check that every item was taken once
        configure(random_base(), 32'h0000_1000);
        wait_quiet();
        if (accept_total - accepts != 6)
          fail($sformatf("%0d of 6 items offered around rst_n were taken", accept_total - accepts));
      end
    end
    finish_test();
  endtask

  // Vector files: line 0 control, then items, then expected words
  logic [399:0] vector_lines [0:131071];

  task automatic run_vector_file(string path);
    logic [399:0] control;
    int items;
    int words;
    word_t word;
    for (int i = 0; i < 131072; i++) vector_lines[i] = '1;
    $readmemh(path, vector_lines);
    control = vector_lines[0];
    if (control == '1) fail($sformatf("cannot read %s", path));
    items = int'(control[79:64]);
    words = int'(control[95:80]);
    if (items == 0 || 1 + items + words > 131072) fail($sformatf("%s: bad control line", path));
    model.file_words.delete();
    for (int i = 0; i < words; i++) begin
      control = vector_lines[1 + items + i];
      if (control == '1 || !control[288]) fail($sformatf("%s: expected word %0d missing or unmarked", path, i));
      word.data = control[255:0];
      word.addr = control[287:256];
      model.file_words.push_back(word);
    end
    if (vector_lines[1 + items + words] != '1) fail($sformatf("%s: more lines than its control line gives", path));
    note($sformatf("%s: %0d items, %0d words", path, items, words));

    control = vector_lines[0];
    configure(control[31:0], control[63:32]);
    model.file_name = path;
    model.file_index = 0;
    model.file_check = 1'b1;
    for (int i = 0; i < items; i++) push_item(vector_lines[1 + i], 0, 0);
    wait_quiet();
    model.file_check = 1'b0;
    if (model.file_index != words)
      fail($sformatf("the bench model gives %0d words where %s expects %0d", model.file_index, path, words));
  endtask

  task automatic test_vectors();
    run_vector_file("tests/cases/vectors.hex");
    run_vector_file("tests/cases/vectors_top.hex");
    finish_test();
  endtask

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------

  initial begin : main
    real clk_high_ns;
    real clk_low_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9372;
    numbers = new(seed);
    generator = new(numbers);
    model = new();
    hclk_offset_ns = real'(random_below(2500)) / 1000.0;
    if (test_name == "resets") watchdog_ns = 600000.0;
    if (test_name == "lengths") watchdog_ns = 800000.0;
    if (test_name == "clear") watchdog_ns = 200000.0;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    phases_reset();
    
    $display("BENCH %s: seed %0d, clk %0.4f ns, hclk 2.5 ns from %0.3f ns", test_name, seed,
             clk_period_ns, hclk_offset_ns);

    // Start the clocks and the watchdog
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #1.25 hclk = 1'b1;
          #1.25 hclk = 1'b0;
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
      end
    join_none

    // Wait out the power-up resets, both longer than their minimum
    while (rst_n == 1'b0 || hresetn == 1'b0) @(posedge hclk);
    repeat (4) @(posedge hclk);
    note("resets released");

    case (test_name)
      "workload": test_workload();
      "same_bin": test_same_bin();
      "gaps": test_gaps();
      "random_bins": test_random_bins();
      "lengths": test_lengths();
      "stalls": test_stalls();
      "overflow": test_overflow();
      "clear": test_clear();
      "resets": test_resets();
      "vectors": test_vectors();
      "reset_edge": test_reset_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
