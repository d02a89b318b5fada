Design review
=============

The plan was reviewed before design work by working concrete cases through it.
The table keeps each fault that held, its fix and the test or run that covers
it. Rows 1 to 10 come from the first round. Rows 11 to 14 come from a second
reading of the plan and the requirements, in which nothing was run; each was
then written as a directed test and run on the design. Row 15 was found on
the laid-out design of release 1.1 by a test of ``rst_n`` against the setup
link.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 33 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Item P accepted at edge 0 and item Q at edge 3 after a one-cycle gap.
       Q's read at edge 4 meets P's state write at edge 4.
     - high
     - A free-running slot bit. ``setup_ready`` is high only in the cycle
       before an even edge, so every accept is on an even edge.
     - Bench run ``gaps``; RTL assertion that no macro is read and written in
       one cycle
   * - 2
     - Bins A to F accepted at edges 0, 2, 4 and so on. At one even edge the
       state group writes the item accepted 4 edges earlier and the meta and
       tail groups older ones, all of different bins.
     - high
     - Each group (state, tail, meta) has its own address, enable and
       write-enable mux.
     - Bench run ``random_bins``
   * - 3
     - ``setup_ready`` is decided a cycle ahead, so three unresolved items
       hold up to nine words when the next is decided. With the words waiting
       for the write link, runs of last items need 13 to 15 queue entries
       against 12, and the accept interval rises above 2.
     - high
     - 16-entry output queue. The offer is made when the count that the edge
       before the accept loads is 13 or less. Items of up to two words run at
       one item every two cycles in any order, and three-word items do in the
       cases that the Plan gives (Output queue). Six or more three-word items
       in a row slow toward the write link's rate.
     - Bench run ``lengths``, which prints the interval of each phase
   * - 4
     - Words entered the queue at A+9 and left one a cycle, so the second word
       of a two-word item left at A+11 and the third of a last item at A+12.
     - high
     - The merger at A+7 shifts both compacted halves at once. The output
       register takes the first word straight from the merger at A+8, so the
       third word leaves by A+10.
     - Bench figure ``latency_cycles`` over every completed word; goal
       ``bench_max_latency_cycles``
   * - 5
     - A macro clock 60 ps late made each of the 962 macro inputs need about
       125 ps of minimum delay, about ten hold buffers an input.
     - high
     - The macro clock pins are hung about 50 ps before the mean register
       arrival.
     - Post-CTS and sign-off hold at the fast corner, with the hold-buffer
       count in runs/
   * - 6
     - ``hresetn`` between the CLEAR request and the core's sample leaves the
       core configured from reset or torn base and size. ``rst_n`` during a
       counter snapshot gives a torn count and a false ``irq``.
     - high
     - Crossing data registers have no reset. Only request, acknowledge and
       control flops are reset.
     - Bench run ``resets``, with each reset asserted at every cycle of both
       handshakes
   * - 7
     - BUSY passed through two ``hclk`` flops and read 0 at the poll after a
       CLEAR write, so a second CLEAR with new values was lost. During
       ``rst_n`` BUSY stayed 0.
     - high
     - BUSY is set on the ``hclk`` side at the CLEAR write and falls only when
       the handshake is idle and the core's clear has ended. A CLEAR while
       BUSY is ignored.
     - Bench run ``clear``: CLEAR twice in a row, CLEAR during ``rst_n``
   * - 8
     - Sign-off adds ``macro_mw`` to the macro Liberty's own power, about
       3.0 mW a macro, so each macro would count 5.0 mW. Point feeds at a
       50 um pitch read 4 to 6% over the macro rows.
     - high
     - A run-time copy of the macro's Liberty with its power removed, so each
       macro counts 2.0 mW. Feeds modelled as the strap points under a 16 um
       pad, with M8 and M9 widened over the macro rows.
     - Sign-off power and IR, with the feed model in the IR record
   * - 9
     - A 44 x 218 um band held about 6,000 um2 of cells (63%), rising to 76 to
       87% after scan and repair.
     - medium
     - State row along the north edge, tail and meta row below it in the
       west, and an east region about 88 um deep for the packer, merger and
       queue.
     - Placement density and congestion map of the first placed run in runs/
   * - 10
     - With ``LANES`` = 4 and three beats an item, the first word reaches the
       port at A+11.
     - medium
     - The pipeline meets the bound only with 6 lanes. A change to 4 lanes
       needs a redesigned and reviewed pipeline.
     - First synthesis cell count in runs/
   * - 11
     - At the end of a frame ``wr_ready`` is low, the output register and the
       queue hold words, and software writes CLEAR. Emptying every stage
       loses those words and drops ``wr_valid`` before its word is taken.
     - high
     - CLEAR stops accepting items and lets the pipeline, queue and output
       register drain through ``wr_*`` before the walk. Only ``rst_n``
       discards words.
     - Bench run ``clear``: CLEAR written with words queued behind a stalled
       ``wr_ready``
   * - 12
     - The core walks after a CLEAR, ``hresetn`` alone clears BUSY, and
       software writes a new base, size and CLEAR. The core took the new
       values in the middle of its walk, so early bins kept the old region.
     - high
     - Every synchronized clear request restarts the walk at bin 0 with the
       newly sampled base and size. The acknowledge waits for the walk's end.
     - Bench run ``clear``: ``hresetn`` during the walk, then new values and
       CLEAR
   * - 13
     - Base 0xFFE00000 and size 0x2000 end bin 255 at 2**32. A 27-bit limit
       word address wraps to 0, so every word of bin 255 is dropped.
     - high
     - The meta entry holds the count of words left in the region instead of
       a limit address, so no comparison crosses the top of the address
       space.
     - Bench run ``overflow``; model self-test; vector file at the top of the
       address space
   * - 14
     - ``hresetn`` alone is low and the master presents a write in the last
       reset cycle. The slave in reset does not record it, but completes the
       data phase with OKAY, so the write is lost.
     - medium
     - The address-phase flops are not reset and keep such a phase, whose data
       phase completes after release. ``ahb_readyout`` is low while
       ``hresetn`` is low and a data phase is due.
     - Bench run ``resets``: address phase in the last cycle of ``hresetn``
   * - 15
     - The parent lowers ``rst_n`` after the edge at which ``setup_ready``
       rose, with an item held on the link. ``setup_ready``, a register,
       stays high at the first edge of ``rst_n``, so the transfer completes
       and the reset drops the item.
     - high
     - ``setup_ready`` is the offer register gated by the ``rst_n`` pin in one
       kit AND gate, which the layout builds as four inverting stages with
       an inverter at each port, beside the pins. The path between the pins has 65.2 ps
       (937.2 ps less 28 ps uncertainty, 469 ps in and 375 ps out) and is
       timed as one path through the block.
     - Bench run ``reset_edge``: ``rst_n`` falls 100 to 450 ps after an edge,
       with ``setup_ready`` rising at it or not

Open points
-----------

Of the ``hclk`` registers on port paths, 96 sit behind
``fabric.regs.copy_gate`` (the counter copies that ``ahb_rdata`` reads) and
one behind ``fabric.regs.hold_gate``, against the plan's rule that port
registers hang on ungated branches. The ``hclk`` tree is small, and the clock
report puts all of them within 7 ps of the mean at both corners, so the RTL
was frozen with those gates. Every ``clk`` port register is ungated once the
chains start and end on ungated flops.
