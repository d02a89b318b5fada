// Scan shift testbench
`timescale 1ps / 100fs

module scan_shift_tb;

  localparam real CLK_PERIOD = 937.2;
  localparam real HCLK_PERIOD = 2500.0;

  // Functional inputs, held at idle levels
  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          setup_valid = 1'b0;
  reg  [399:0] setup_data = 400'd0;
  reg          wr_ready = 1'b1;
  reg          hclk = 1'b0;
  reg          hresetn = 1'b1;
  reg          ahb_sel = 1'b0;
  reg  [11:0]  ahb_addr = 12'h000;
  reg  [1:0]   ahb_trans = 2'b00;
  reg          ahb_write = 1'b0;
  reg  [2:0]   ahb_size = 3'b010;
  reg  [31:0]  ahb_wdata = 32'd0;
  reg          ahb_ready = 1'b1;
  reg          scan_en = 1'b0;

  wire         setup_ready;
  wire         wr_valid;
  wire [31:0]  wr_addr;
  wire [255:0] wr_data;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire [31:0]  ahb_rdata;
  wire         irq;
  wire [7:0]   scan_out;

  integer trace;

  // Chain lengths, edge counts and flop probes of this netlist
  `include "scan_chains.svh"

  // Each clock drives the scan inputs of its own chains
  reg  [7:0] clk_scan_in = 8'd0;
  reg  [7:0] hclk_scan_in = 8'd0;
  wire [7:0] scan_in = (clk_scan_in & CLK_CHAINS) | (hclk_scan_in & ~CLK_CHAINS);

  plane_compressor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .setup_valid  (setup_valid),
    .setup_data   (setup_data),
    .setup_ready  (setup_ready),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  reg [7:0] stimulus [0:MAX_EDGES - 1];

  // Shift on clk
  // scan_out is recorded with the clock low, after the edge before it has
  // settled, and the next bit goes on scan_in in the same low phase.
  task automatic shift_clk;
    integer edge_count;
    begin
      for (edge_count = 0; edge_count <= CLK_EDGES; edge_count = edge_count + 1) begin
        $fdisplay(trace, "out clk %0d %b", edge_count, scan_out);
        if (edge_count > CLK_EDGES - SNAPSHOTS)
          show_clk_chains(edge_count);
        if (edge_count % 500 == 0)
          $display("scan: clk edge %0d of %0d", edge_count, CLK_EDGES);
        if (edge_count < CLK_EDGES) begin
          clk_scan_in = stimulus[edge_count];
          #(CLK_PERIOD / 2.0) clk = 1'b1;
          #(CLK_PERIOD / 2.0) clk = 1'b0;
        end
      end
    end
  endtask

  // Shift on hclk
  task automatic shift_hclk;
    integer edge_count;
    begin
      for (edge_count = 0; edge_count <= HCLK_EDGES; edge_count = edge_count + 1) begin
        $fdisplay(trace, "out hclk %0d %b", edge_count, scan_out);
        if (edge_count > HCLK_EDGES - SNAPSHOTS)
          show_hclk_chains(edge_count);
        if (edge_count % 500 == 0)
          $display("scan: hclk edge %0d of %0d", edge_count, HCLK_EDGES);
        if (edge_count < HCLK_EDGES) begin
          hclk_scan_in = stimulus[edge_count];
          #(HCLK_PERIOD / 2.0) hclk = 1'b1;
          #(HCLK_PERIOD / 2.0) hclk = 1'b0;
        end
      end
    end
  endtask

  // Sequence
  // scan_en rises with both clocks low, so that every clock gate opens
  // before the first edge.
  initial begin
    $readmemb("scan_stimulus.mem", stimulus);
    trace = $fopen("scan_trace.txt", "w");
    #(HCLK_PERIOD);
    scan_en = 1'b1;
    $display("scan: scan_en high, shifting %0d clk and %0d hclk edges", CLK_EDGES, HCLK_EDGES);
    #(HCLK_PERIOD);
    fork
      shift_clk;
      shift_hclk;
    join
    $fclose(trace);
    $display("scan: done at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
