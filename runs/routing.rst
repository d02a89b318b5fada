Routing
=======

Run route-1 took the tree of run cts-2 through global and detailed routing,
fill and the timing ECO. It is the route of ``make signoff`` on a clean
checkout (see Sign-off), with 8 threads in every stage.

Global route
------------

The router reached no overflow only after it had taken the double-width rule
off four clock nets, all roots of the output queue's slot trees::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[6\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[11\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_stage.slots\[12\].gate.gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_output_stage.slots\[8\].gate.gated_clk

Sixteen slot gates, each with 283 registers spread over the east region, run
sixteen trees through the same channels on M5 and M6. Signal usage was 29%
over M2 to M7 (50% on M2), so the congestion was the clock's alone.

Timing on the global routes came out far from the tree stage's estimate::

   groute: slow before repair, setup -222.6 ps, tns -13749.7 ps, hold -26.3 ps, tns -1362.1 ps
   groute: fast before repair, setup 87.3 ps, tns 0.0 ps, hold -45.6 ps, tns -4689.3 ps

The mean arrival of each gated group at the fast corner, on the global routes
and on the placement estimate of the same database, shows where the hold
misses come from. The merger's groups stay at 218 ps, while the slot groups
of the output queue move from about 220 ps to up to 268 ps:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Group (fast corner, early)
     - Global routes
     - Placement estimate
   * - ``merger.merge_gate`` (1,300 registers)
     - 217.7 ps
     - 220.4 ps
   * - ungated (887)
     - 223.2
     - 230.7
   * - ``output_stage.slots[9].gate``
     - 265.6
     - 225.5
   * - ``output_stage.slots[14].gate``
     - 267.8
     - 226.1

The worst hold paths run from ``merger.words`` into
``output_stage.slots[14].held`` (-40.7 ps). The tree stage balances the
groups on wires estimated from the placement, which does not see the long
slot trees' detours on M5 and M6. Balancing again on the routed clock nets,
or keeping each slot's registers together, is the next step. The ECO repairs
these misses on the extracted wires.

After setup repair (SLVT barred, so that the share stays as the tree stage
left it) and the incremental route, one net came out with a long wire::

   groute: slow setup -619.4 ps, tns -4810.1 ps, hold -18.4 ps, tns -580.6 ps
   groute: fast setup -231.3 ps, tns -231.3 ps, hold -40.7 ps, tns -6700.5 ps

The path runs from ``offset.first_shift[0]`` into ``merger.words[66]``
through an ``OA211x2`` that drives 74.6 fF and an ``OR3x1`` with 830 ps of
delay, a cell that the legalizer moved far from its net after repair. The
ECO's slew and capacitance repair is meant to buffer it. Before that repair
the worst setup path had been -59.2 ps with 66 endpoints failing.
