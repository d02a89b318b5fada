// Reset check testbench
`timescale 1ps / 100fs

module xprop_reset_tb;

  localparam real CLK_PERIOD = 937.2;
  localparam real HCLK_PERIOD = 2500.0;
  localparam integer CORE_RESET_EDGES = 32;
  localparam integer FABRIC_RESET_EDGES = 16;
  localparam integer SETTLE_HCLK = 4;
  localparam integer IDLE_HCLK = 64;

  // Idle inputs
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          setup_valid = 1'b0;
  reg  [399:0] setup_data = 400'd0;
  reg          wr_ready = 1'b1;
  reg          hclk = 1'b0;
  reg          hresetn = 1'b0;
  reg          ahb_sel = 1'b0;
  reg  [11:0]  ahb_addr = 12'h000;
  reg  [1:0]   ahb_trans = 2'b00;
  reg          ahb_write = 1'b0;
  reg  [2:0]   ahb_size = 3'b010;
  reg  [31:0]  ahb_wdata = 32'd0;
  reg          ahb_ready = 1'b1;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         setup_ready;
  wire         wr_valid;
  wire [31:0]  wr_addr;
  wire [255:0] wr_data;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire [31:0]  ahb_rdata;
  wire         irq;
  wire [7:0]   scan_out;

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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  // Edge counts
  integer clk_edges = 0;
  integer hclk_edges = 0;
  integer core_release_edge = -1;
  integer fabric_release_edge = -1;

  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge hclk) hclk_edges = hclk_edges + 1;

  // Release each reset after its minimum number of edges
  always @(negedge clk)
    if (!rst_n && clk_edges == CORE_RESET_EDGES) begin
      rst_n = 1'b1;
      core_release_edge = clk_edges;
      $display("xprop: rst_n released after %0d clk edges at %0.1f ns", clk_edges, $realtime / 1000.0);
    end

  always @(negedge hclk)
    if (!hresetn && hclk_edges == FABRIC_RESET_EDGES) begin
      hresetn = 1'b1;
      fabric_release_edge = hclk_edges;
      $display("xprop: hresetn released after %0d hclk edges at %0.1f ns", hclk_edges, $realtime / 1000.0);
    end

  // Output record
  // Each output is sampled a quarter period ahead of the rising edge of its
  // clock, and counts once its reset has been released.
  integer samples [0:8];
  integer unknown [0:8];
  integer first_unknown [0:8];
  integer first_known [0:8];
  integer index;

  initial
    for (index = 0; index < 9; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
      first_known[index] = -1;
    end

  task automatic record(input integer slot, input integer edge_count, input integer after_reset, input is_known);
    begin
      if (is_known && first_known[slot] < 0)
        first_known[slot] = edge_count;
      if (after_reset) begin
        samples[slot] = samples[slot] + 1;
        if (!is_known) begin
          unknown[slot] = unknown[slot] + 1;
          if (first_unknown[slot] < 0)
            first_unknown[slot] = edge_count;
        end
      end
    end
  endtask

  // Sample the core outputs
  // wr_addr and wr_data count only while wr_valid is high.
  always @(posedge clk) begin
    #(CLK_PERIOD * 0.75);
    record(0, clk_edges, core_release_edge >= 0, ^setup_ready !== 1'bx);
    record(1, clk_edges, core_release_edge >= 0, ^wr_valid !== 1'bx);
    if (wr_valid === 1'b1) begin
      record(2, clk_edges, core_release_edge >= 0, ^wr_addr !== 1'bx);
      record(3, clk_edges, core_release_edge >= 0, ^wr_data !== 1'bx);
    end
    record(8, clk_edges, core_release_edge >= 0, ^scan_out !== 1'bx);
  end

  // Sample the fabric outputs
  always @(posedge hclk) begin
    #(HCLK_PERIOD * 0.75);
    record(4, hclk_edges, fabric_release_edge >= 0, ^ahb_readyout !== 1'bx);
    record(5, hclk_edges, fabric_release_edge >= 0, ^ahb_resp !== 1'bx);
    record(6, hclk_edges, fabric_release_edge >= 0, ^irq !== 1'bx);
  end

  // Register reads
  integer reads = 0;
  integer bad_reads = 0;

  // Present the address phase before an edge and check the data phase after it
  task automatic read_register(input [11:0] address, input [8*12-1:0] name);
    begin
      @(negedge hclk);
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = 1'b0;
      ahb_addr = address;
      @(negedge hclk);
      reads = reads + 1;
      record(7, hclk_edges, 1, ^ahb_rdata !== 1'bx);
      if (ahb_readyout !== 1'b1 || ^ahb_rdata === 1'bx || ahb_rdata !== 32'd0)
        bad_reads = bad_reads + 1;
      $display("xprop: read %0s (0x%03h) at hclk edge %0d: ahb_rdata %h, ahb_readyout %b",
               name, address, hclk_edges, ahb_rdata, ahb_readyout);
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_addr = 12'h000;
    end
  endtask

  task read_every_register;
    begin
      read_register(12'h000, "BASE");
      read_register(12'h004, "SIZE");
      read_register(12'h008, "CONTROL");
      read_register(12'h00C, "STATUS");
      read_register(12'h010, "IRQ_ENABLE");
      read_register(12'h014, "IRQ_STATUS");
      read_register(12'h018, "ITEMS");
      read_register(12'h01C, "WORDS");
      read_register(12'h020, "DROPPED");
    end
  endtask

  // Report one output
  task automatic report(input integer slot, input [8*12-1:0] name, input [8*5-1:0] clock);
    $display("CHECK %0s %0s samples %0d unknown %0d first_unknown %0d first_known %0d",
             name, clock, samples[slot], unknown[slot], first_unknown[slot], first_known[slot]);
  endtask

  // Sequence
  initial begin
    $display("xprop: clk %0.1f ps, hclk %0.1f ps, every flop starts unknown", CLK_PERIOD, HCLK_PERIOD);
    wait (rst_n && hresetn);
    repeat (SETTLE_HCLK) @(negedge hclk);

    // Read STATUS while the block is idle, then every register
    $display("xprop: reading STATUS and the registers after reset");
    repeat (3) read_register(12'h00C, "STATUS");
    read_every_register();

    // Let the snapshots renew, then read again
    repeat (IDLE_HCLK) @(negedge hclk);
    $display("xprop: reading the registers after %0d idle hclk cycles", IDLE_HCLK);
    read_every_register();
    repeat (2) @(negedge hclk);

    report(0, "setup_ready", "clk");
    report(1, "wr_valid", "clk");
    report(2, "wr_addr", "clk");
    report(3, "wr_data", "clk");
    report(4, "ahb_readyout", "hclk");
    report(5, "ahb_resp", "hclk");
    report(6, "irq", "hclk");
    report(7, "ahb_rdata", "hclk");
    report(8, "scan_out", "clk");
    $display("CHECK reads %0d bad %0d", reads, bad_reads);
    $display("xprop: done at %0.1f ns after %0d clk and %0d hclk edges", $realtime / 1000.0, clk_edges,
             hclk_edges);
    $finish;
  end

endmodule
