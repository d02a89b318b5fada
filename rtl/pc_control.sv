// Accept slots, stage valids and output credits

module pc_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       setup_valid,
  input  logic       setup_last,
  input  logic       configured,
  input  logic       clear_busy,
  input  logic       clear_start,
  input  logic [1:0] released,
  input  logic       word_taken,
  output logic       setup_ready,
  output logic       offer,
  output logic       accept,
  output logic [7:0] stage
);

  // Offer an accept only at every second edge, so that reads fall on odd
  // edges and writes on even ones whatever the gaps in setup_valid.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Take no item at an edge where rst_n is sampled low. The gate is a kit
  // cell, so that the layout can keep the path from the rst_n pin within the
  // 65 ps that the port budgets leave. The routed layout builds it as four
  // inverting stages, an inverter at each port and a NOR2 between them,
  // because each port must meet a buffer. Inside, the edge resets every
  // stage, so accept need not wait for rst_n.
  AND2x4_ASAP7_75t_L ready_gate (
    .A (rst_n),
    .B (offer),
    .Y (setup_ready)
  );

  assign accept = setup_valid && offer;

  // Track each item through the stages
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[6:0], accept};
  end

  // Count queue entries that are taken or reserved. An item reserves three
  // words if last, else two, and gives back the ones it does not write once
  // its word count is known.
  logic [4:0] committed;
  logic [4:0] kept;
  logic [4:0] kept_less_one;

  assign kept          = committed
                       + (accept ? (setup_last ? 5'd3 : 5'd2) : 5'd0)
                       - (stage[6] ? {3'd0, released} : 5'd0);
  assign kept_less_one = kept - 5'd1;

  // Select on word_taken after the sum, because it follows wr_ready, which
  // arrives 470 ps into the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      committed <= '0;
    else
      committed <= word_taken ? kept_less_one : kept;
  end

  // Raise the offer ahead of an accept edge when the next item's words fit.
  // Compare the count that this edge loads, not the one it replaces, since
  // the older count still holds the word leaving now and the reservation
  // that the offset stage gives back now. The offer is loaded high only at
  // edges where it is low, so no item is taken there, and the count leaves
  // accept out to keep setup_valid off this path.
  logic [4:0] settled;
  logic [4:0] settled_less_one;
  logic       fits;

  assign settled          = committed - (stage[6] ? {3'd0, released} : 5'd0);
  assign settled_less_one = settled - 5'd1;
  assign fits = word_taken ? (settled_less_one <= 5'd13) : (settled <= 5'd13);

  always_ff @(posedge clk) begin
    if (!rst_n)
      offer <= 1'b0;
    else
      offer <= !phase && configured && !clear_busy && !clear_start && fits;
  end

  // Check the credits
  always @(posedge clk) begin
    if (rst_n) begin
      assert (committed <= 5'd16);
      assert (phase || !offer);
      assert (!(accept && stage[0]));
    end
  end

endmodule
