Accept rate and the credit count
================================

Up to commit e6f039f the offer for the accept at edge E was loaded at edge
E-1 from ``committed`` as it stood before that edge, the count after E-2.
That count still held the full reservation of the item accepted at E-8,
whose surplus the offset stage gives back at E-1, and the word that the write
link takes at E-1. The decision therefore saw four unresolved items, up to
twelve words when all are last, where the queue of 16 entries is sized for
three, and left one entry for words waiting to leave instead of four.

A stream of groups of eight items, 224 bits an item, shows it: a 485-bit last
item to a bin holding 33 bits (three words), four 200-bit last items (one
word each) and three 33-bit items that are not last (no word). Before the
edge at A+8, ``committed`` is 12. After it, 14 (the item at A+8 reserves 3,
one word leaves), and the offer for A+10 is decided from 14, so
``setup_ready`` is low at A+10 and every group takes 18 edges instead of 16.

Fix
---

Commit 52d09c6 loads the offer from the count that the same edge loads into
``committed`` (``word_taken ? kept_less_one : kept``, compared with 13 on
each side of the select, so that ``wr_ready`` still meets the select last).
That count holds the accept term, which put ``setup_valid`` through the adder
and the compare into ``control.offer``: -0.8 ps at SS on the trial route after
detailed placement (``3_place_paths.rpt`` of the trial in Routing, section
Clean-16), 375 ps into the setup link's budget. Commit ba27e9c leaves the
accept term out. The offer is loaded high only at edges where the offer
register is low, so no item is taken at those edges, and the two counts are
equal wherever the offer can rise. An RTL assertion (``phase || !offer``)
holds that invariant in every bench run, as the credit assertion
(``committed <= 16``) does. ``committed`` is read nowhere else. The bench's ``lengths`` run (commit
e6f039f) now sends 40 of the groups above and fails unless every accept is
two edges after the one before:

.. code-block:: text

   fa47388's RTL:  485-, 200- and 33-bit groups: 320 items, 280 words, mean interval 2.251, largest 4
                   BENCH FAIL: groups taken at a mean interval of 2.251 with a largest of 4 edges, where every interval must be 2
   52d09c6:        485-, 200- and 33-bit groups: 320 items, 280 words, mean interval 2.000, largest 2

Groups
------

Each group below was repeated 40 times in one phase of a scratch copy of the
bench (``+test=rates``, not committed), with ``wr_ready`` high and the items
queued ahead, on the RTL of commits f9a904c and ba27e9c, which gave the same
figures, and on fa47388's ``pc_control``.
"Three-word" is a 485-bit last item to a bin holding 33 bits. "One-word" is a
200-bit last item and "no word" a 33-bit item that is not last, both to an
empty bin. The words that each phase wrote matched the kinds in every group.
Seeds 1, 2, 3 and 5 gave the same figures. A cycle model of the credit count
and the write link (Python, not committed) gives the same figures for both
designs.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - Group
     - Items
     - fa47388 (mean, largest)
     - f9a904c, ba27e9c (mean, largest)
   * - 1 three-word, 1 no word
     - 80
     - 2.000, 2
     - 2.000, 2
   * - 2 three-word, 2 no word
     - 160
     - 2.000, 2
     - 2.000, 2
   * - 3 three-word, 2 no word
     - 200
     - 2.201, 4
     - 2.000, 2
   * - 4 three-word, 3 no word
     - 280
     - 2.143, 4
     - 2.000, 2
   * - 1 three-word, 2 one-word
     - 120
     - 2.336, 4
     - 2.000, 2
   * - 2 three-word, 3 one-word
     - 200
     - 2.392, 4
     - 2.000, 2
   * - 3 three-word, 4 one-word
     - 280
     - 2.287, 4
     - 2.287, 4
   * - 4 three-word, 5 one-word
     - 360
     - 2.446, 4
     - 2.223, 4
   * - 1 three-word, 4 one-word, 3 no word
     - 320
     - 2.251, 4
     - 2.000, 2
   * - 6 three-word, 10 no word
     - 640
     - 2.125, 4
     - 2.125, 4
   * - 3 three-word, 1 no word, 1 header-only last, 6 no word
     - 440
     - 2.000, 2
     - 2.000, 2
   * - 256 three-word, once
     - 256
     - 2.988
     - 2.980

Groups 7, 8 and the run of six lose one accept slot a group, as the Plan's
Output queue section says for bursts of three or more followed by last items
and for six or more in a row. The header-only last item of the second-last
group writes one word, not none, since a last item always flushes its bin's
partial word.

The cases that the Plan lists were also checked on the cycle model with
3,000 to 4,000 random streams each (every stream at full rate). Neither the
model nor the random streams are in the repository, and the random streams
were not run on the RTL.
