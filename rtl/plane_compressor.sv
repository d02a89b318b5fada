// Plane-equation compressor

module plane_compressor #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         setup_valid,
  input  logic [399:0] setup_data,
  output logic         setup_ready,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int HALF = LANES * 40 + 5;

  // The flow stitches the scan chains and drives these
  assign scan_out = 8'd0;

  // Fabric side
  logic        clear_start;
  logic [26:0] clear_base_word;
  logic [26:0] clear_size_word;
  logic        clear_done;
  logic        configured;
  logic [31:0] count_items;
  logic [31:0] count_words;
  logic [31:0] count_dropped;

  pc_fabric fabric (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .irq             (irq),
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_start     (clear_start),
    .clear_base_word (clear_base_word),
    .clear_size_word (clear_size_word),
    .clear_done      (clear_done),
    .configured      (configured),
    .count_items     (count_items),
    .count_words     (count_words),
    .count_dropped   (count_dropped),
    .scan_en         (scan_en)
  );

  // Accept control
  logic       offer;
  logic       accept;
  logic [7:0] stage;
  logic       clear_busy;
  logic [1:0] released;
  logic       word_taken;

  pc_control control (
    .clk         (clk),
    .rst_n       (rst_n),
    .setup_valid (setup_valid),
    .setup_last  (setup_data[396]),
    .configured  (configured),
    .clear_busy  (clear_busy),
    .clear_start (clear_start),
    .released    (released),
    .word_taken  (word_taken),
    .setup_ready (setup_ready),
    .offer       (offer),
    .accept      (accept),
    .stage       (stage)
  );

  // Clear
  logic        output_empty;
  logic        walk;
  logic [7:0]  walk_bin;
  logic [63:0] walk_meta;

  pc_clear clear (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_start     (clear_start),
    .clear_base_word (clear_base_word),
    .clear_size_word (clear_size_word),
    .drained         (stage == 8'd0 && output_empty && !offer),
    .clear_busy      (clear_busy),
    .clear_done      (clear_done),
    .configured      (configured),
    .walk            (walk),
    .walk_bin        (walk_bin),
    .walk_meta       (walk_meta)
  );

  // Input register and read (A, A+1)
  logic [383:0] item_coefficients;
  logic [7:0]   item_bin;
  logic [3:0]   item_mask;
  logic         item_last;
  logic [2:0]   item_match;

  pc_input input_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .offered      (offer),
    .accept       (accept),
    .read         (stage[0]),
    .forget       (walk),
    .setup_data   (setup_data[396:0]),
    .coefficients (item_coefficients),
    .bin          (item_bin),
    .mask         (item_mask),
    .last         (item_last),
    .match        (item_match)
  );

  // SRAM ports
  logic         state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [511:0] state_wdata;
  logic [511:0] state_rdata;
  logic         tail_ce;
  logic         tail_we;
  logic [7:0]   tail_addr;
  logic [255:0] tail_wdata;
  logic [255:0] tail_rdata;
  logic         meta_ce;
  logic         meta_we;
  logic [7:0]   meta_addr;
  logic [63:0]  meta_wdata;
  logic [63:0]  meta_rdata;
  logic [479:0] state_new;
  logic [7:0]   state_bin;
  logic [255:0] new_tail;
  logic [63:0]  result_meta;
  logic [7:0]   result_bin;

  pc_ram_ports ram_ports (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (stage[0]),
    .read_bin    (item_bin),
    .state_write (stage[3]),
    .state_bin   (state_bin),
    .state_data  (state_new),
    .tail_write  (stage[7]),
    .tail_bin    (result_bin),
    .tail_data   (new_tail),
    .meta_write  (stage[7]),
    .meta_bin    (result_bin),
    .meta_data   (result_meta),
    .walk        (walk),
    .walk_bin    (walk_bin),
    .walk_meta   (walk_meta),
    .state_ce    (state_ce),
    .state_we    (state_we),
    .state_addr  (state_addr),
    .state_wdata (state_wdata),
    .tail_ce     (tail_ce),
    .tail_we     (tail_we),
    .tail_addr   (tail_addr),
    .tail_wdata  (tail_wdata),
    .meta_ce     (meta_ce),
    .meta_we     (meta_we),
    .meta_addr   (meta_addr),
    .meta_wdata  (meta_wdata)
  );

  // SRAMs
  sram_256x64 state0 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[ 63:  0]), .rdata(state_rdata[ 63:  0]));
  sram_256x64 state1 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[127: 64]), .rdata(state_rdata[127: 64]));
  sram_256x64 state2 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[191:128]), .rdata(state_rdata[191:128]));
  sram_256x64 state3 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[255:192]), .rdata(state_rdata[255:192]));
  sram_256x64 state4 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[319:256]), .rdata(state_rdata[319:256]));
  sram_256x64 state5 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[383:320]), .rdata(state_rdata[383:320]));
  sram_256x64 state6 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[447:384]), .rdata(state_rdata[447:384]));
  sram_256x64 state7 (.clk(clk), .ce(state_ce), .we(state_we), .addr(state_addr), .wdata(state_wdata[511:448]), .rdata(state_rdata[511:448]));
  sram_256x64 tail0  (.clk(clk), .ce(tail_ce),  .we(tail_we),  .addr(tail_addr),  .wdata(tail_wdata[ 63:  0]),  .rdata(tail_rdata[ 63:  0]));
  sram_256x64 tail1  (.clk(clk), .ce(tail_ce),  .we(tail_we),  .addr(tail_addr),  .wdata(tail_wdata[127: 64]),  .rdata(tail_rdata[127: 64]));
  sram_256x64 tail2  (.clk(clk), .ce(tail_ce),  .we(tail_we),  .addr(tail_addr),  .wdata(tail_wdata[191:128]),  .rdata(tail_rdata[191:128]));
  sram_256x64 tail3  (.clk(clk), .ce(tail_ce),  .we(tail_we),  .addr(tail_addr),  .wdata(tail_wdata[255:192]),  .rdata(tail_rdata[255:192]));
  sram_256x64 meta   (.clk(clk), .ce(meta_ce),  .we(meta_we),  .addr(meta_addr),  .wdata(meta_wdata),            .rdata(meta_rdata));

  // Capture (A+2)
  logic [383:0] captured_coefficients;
  logic [479:0] captured_state;
  logic [7:0]   captured_bin;
  logic [3:0]   captured_mask;
  logic         captured_last;
  logic [2:0]   captured_match;
  logic [255:0] captured_tail;
  logic [63:0]  captured_meta;

  logic [LANES*32-1:0] beat_coefficients;
  logic [LANES*40-1:0] beat_state;
  logic [LANES-1:0]    beat_present;

  pc_capture #(
    .LANES (LANES)
  ) capture (
    .clk               (clk),
    .scan_en           (scan_en),
    .load              (stage[1]),
    .second            (stage[2]),
    .item_coefficients (item_coefficients),
    .item_bin          (item_bin),
    .item_mask         (item_mask),
    .item_last         (item_last),
    .item_match        (item_match),
    .state_read        (state_rdata[479:0]),
    .state_new         (state_new),
    .tail_read         (tail_rdata),
    .meta_read         (meta_rdata),
    .coefficients      (captured_coefficients),
    .state             (captured_state),
    .bin               (captured_bin),
    .mask              (captured_mask),
    .last              (captured_last),
    .match             (captured_match),
    .tail              (captured_tail),
    .meta              (captured_meta),
    .beat_coefficients (beat_coefficients),
    .beat_state        (beat_state),
    .beat_present      (beat_present)
  );

  // New predictor state (A+3), written at A+4
  pc_state_update state_update (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (stage[2]),
    .coefficients (captured_coefficients),
    .state        (captured_state),
    .bin          (captured_bin),
    .mask         (captured_mask),
    .last         (captured_last),
    .state_new    (state_new),
    .state_bin    (state_bin)
  );

  // Lanes, coefficients 0 to 5 in the first beat and 6 to 11 in the second (A+3 to A+5)
  logic [LANES*40-1:0] fields;
  logic [LANES*6-1:0]  next_lengths;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    pc_lane lane_unit (
      .clk          (clk),
      .scan_en      (scan_en),
      .first_load   (stage[2] || stage[3]),
      .second_load  (stage[3] || stage[4]),
      .present      (beat_present[lane]),
      .coefficient  (beat_coefficients[lane*32 +: 32]),
      .state        (beat_state[lane*40 +: 40]),
      .field        (fields[lane*40 +: 40]),
      .next_length  (next_lengths[lane*6 +: 6])
    );
  end

  // Packer (A+5, A+6)
  logic [4:0]      header;
  logic [HALF-1:0] first_bits;
  logic [7:0]      first_length;
  logic [8:0]      total_length;
  logic [HALF-1:0] second_bits;

  pc_packer #(
    .LANES (LANES)
  ) packer (
    .clk           (clk),
    .scan_en       (scan_en),
    .offset_load   (stage[3] || stage[4]),
    .offset_header (stage[3]),
    .first_load    (stage[4]),
    .second_load   (stage[5]),
    .header        (header),
    .fields        (fields),
    .next_lengths  (next_lengths),
    .first_bits    (first_bits),
    .first_length  (first_length),
    .total_length  (total_length),
    .second_bits   (second_bits)
  );

  // Offset and word accounting (A+6)
  logic [2:0]  match;
  logic [26:0] first_word;
  logic [1:0]  written;
  logic [1:0]  dropped;
  logic [7:0]  first_shift;
  logic [8:0]  second_shift;
  logic [1:0]  end_word;
  logic        last;

  pc_offset offset (
    .clk            (clk),
    .scan_en        (scan_en),
    .copy_load      (stage[3]),
    .offset_load    (stage[5]),
    .captured_bin   (captured_bin),
    .captured_mask  (captured_mask),
    .captured_last  (captured_last),
    .captured_match (captured_match),
    .captured_meta  (captured_meta),
    .total_length   (total_length),
    .first_length   (first_length),
    .header         (header),
    .match          (match),
    .result_meta    (result_meta),
    .result_bin     (result_bin),
    .first_word     (first_word),
    .written        (written),
    .dropped        (dropped),
    .released       (released),
    .first_shift    (first_shift),
    .second_shift   (second_shift),
    .end_word       (end_word),
    .last           (last)
  );

  // Merger (A+7)
  logic [767:0] words;
  logic [26:0]  word_address;
  logic [1:0]   word_count;

  pc_merger #(
    .HALF (HALF)
  ) merger (
    .clk           (clk),
    .scan_en       (scan_en),
    .copy_load     (stage[3]),
    .select_load   (stage[5]),
    .merge_load    (stage[6]),
    .captured_tail (captured_tail),
    .match         (match),
    .first_bits    (first_bits),
    .second_bits   (second_bits),
    .first_shift   (first_shift),
    .second_shift  (second_shift),
    .first_word    (first_word),
    .written       (written),
    .end_word      (end_word),
    .last          (last),
    .words         (words),
    .word_address  (word_address),
    .word_count    (word_count),
    .new_tail      (new_tail)
  );

  // Output queue and write port (A+8 to A+10)
  pc_output output_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (stage[7]),
    .words        (words),
    .word_address (word_address),
    .word_count   (word_count),
    .wr_ready     (wr_ready),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .taken        (word_taken),
    .empty        (output_empty)
  );

  // Counters
  pc_counters counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_accepted (accept),
    .word_sent     (wr_valid && wr_ready),
    .drop_valid    (stage[6]),
    .dropped       (dropped),
    .count_items   (count_items),
    .count_words   (count_words),
    .count_dropped (count_dropped)
  );

  // Check that every write of an item lands at its stage
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!stage[3] || (state_we && state_addr == state_bin));
      assert (!stage[7] || (tail_we && meta_we && tail_addr == result_bin && meta_addr == result_bin));
    end
  end

endmodule
