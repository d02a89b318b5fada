Verification
============

The top-level testbench ``tb/plane_compressor_tb.sv`` (module
``plane_compressor_tb``) checks ``plane_compressor`` at its ports against the
interface specification. It was written from that specification alone, without
the RTL, and treats the block as a black box with ``LANES`` left at its default
of 6. It holds its own model of the compression, a driver and monitor for each
link, an AHB-Lite master with a model of the registers, and a set of runs
chosen by plusargs. It never reaches inside the design, calls no DPI and writes
no file. It reads the vector files under ``tests/cases`` with ``$readmemh``.

Running the bench
-----------------

The bench is built by Verilator (``--binary --timing``) and run once for each
plusargs entry of ``design.json``. Sign-off runs it that way:

.. code-block:: sh

   signoff run signoff/plane_compressor.toml --only design,bench

A run passes when its last line is ``BENCH PASS``. It stops at the first
fault with a ``BENCH FAIL`` line that gives the fault, the run, the ``clk`` and
``hclk`` edge counts and the time. Progress lines start with ``BENCH`` and the
run's name.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Run to execute, from the table of runs below
   * - ``+seed=N``
     - Seed of the bench's own random generator, so a run repeats exactly
   * - ``+period_ns=P``
     - Period of ``clk`` (default 0.9372). ``hclk`` is fixed at 2.5 ns and
       starts at a random offset from 0 to 2.5 ns, so the two clocks keep no
       phase relation.

The bench starts with both resets asserted, judges no output before each
reset has acted, and has a watchdog of 60 us of simulated time (200 us for
``clear``, 600 us for ``resets`` and 800 us for ``lengths``). Every wait also
fails after 5,000 ``clk`` edges in which no item is accepted and no word is
transferred.

Checks in every run
-------------------

Each accepted item goes through the bench's model, which appends the item's
completed words to an expected queue with their addresses. Every transfer on
the write link must equal the head of that queue. Words that are dropped for
overflow are counted and never expected. When ``rst_n`` takes effect the queue
is emptied, so that what came out before the reset must be a prefix of what
was expected, and the model is rebuilt at the end of the next clear.

The end of a clear is seen at the ports as the first ``setup_ready`` after at
least 256 consecutive low cycles that all follow the CLEAR write. The walk
alone holds ``setup_ready`` low for that long, and the block must stop taking
items within 24 ``clk`` edges of the write. Items accepted in that window still
belong to the old configuration.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Monitor
     - Rule
   * - Setup link
     - Accepts are at least two edges apart, and ``setup_ready`` is never high
       in two consecutive cycles. ``setup_ready`` is low while the block is not
       configured, during a clear, and in every cycle after an edge at which
       ``rst_n`` was sampled low. No item is taken at an edge at which
       ``rst_n`` is sampled low.
   * - Write link
     - ``wr_valid``, ``wr_addr`` and ``wr_data`` hold while a word waits for
       ``wr_ready``, and ``wr_valid`` is low after an edge that sampled
       ``rst_n`` low.
   * - Latency
     - Every completed word is on ``wr_*`` at most 10 edges after the edge
       that accepted its item. Words that met a low ``wr_ready`` between the
       accept and their transfer are left out. So is an item whose first word
       had to wait for an earlier item's word still on the link at the
       item's eighth edge, because the specification excuses such words.
   * - AHB responses
     - ``ahb_resp`` is always OKAY. ``ahb_readyout`` is low only when a data
       phase to the slave is due and ``hresetn`` is low, and then it must be
       low. The specification has it follow the ``hresetn`` pin, but the
       monitor lets the cycle on either side of a change of ``hresetn`` go
       either way, so it would also pass a slave that followed the sampled
       value.
   * - Registers
     - ``BASE``, ``SIZE`` and ``IRQ_ENABLE`` read back what was written, with
       bits 4 to 0 of ``BASE`` and ``SIZE`` zero. ``CONTROL`` and unused
       addresses read zero. ``STATUS.BUSY`` reads 1 in the transfer right after
       a CLEAR write and 0 when no clear is requested. ``STATUS.CONFIGURED``
       matches the model once it has been steady for 24 ``clk`` edges.
   * - BUSY
     - Every STATUS read during a clear is held to the window of the interface
       specification, section When BUSY falls. After a CLEAR write to an idle
       block (no item queued at the source, none accepted in the last 24 edges,
       no word expected or on the link, and no reset before BUSY falls), a read
       whose data phase ends at ``hclk`` edge 104 or earlier after the write
       must show 1, and one that ends at edge 107 or later must show 0. Every
       clear that started with no walk or ``rst_n`` under way, and that no
       reset interrupts, is also timed from the ``clk`` edge at which the bench
       first samples ``setup_ready`` high after the walk, two or three edges
       after the walk's last edge. A read 12.188 ns or less after that edge
       must show 1, and one more than 18.126 ns after it must show 0.
   * - Counters and interrupt
     - When the block is idle and 48 ``hclk`` cycles have passed, ``ITEMS``,
       ``WORDS`` and ``DROPPED`` equal the model's counts since ``rst_n``,
       ``IRQ_STATUS.OVERFLOW`` is set if a word was dropped since it was last
       cleared, and ``irq`` equals ``OVERFLOW`` and ``IRQ_ENABLE`` together.
       ``irq`` is never high while ``IRQ_ENABLE`` is clear.

The two bounds of the walk's timing are six ``hclk`` cycles less three
``clk`` cycles, and eight ``hclk`` cycles less two ``clk`` cycles. The bench
allows 10 ps beyond each, because the simulator rounds the ``clk`` period to
937 ps. The bench waits for every clear by reading STATUS in
every ``hclk`` cycle, with four reads in flight, so each clear pins the fall of
BUSY to the cycle. At the end of each run it prints the earliest and latest
edge after an idle CLEAR write at which BUSY fell.

The master randomizes ``ahb_addr[1:0]`` and ``ahb_size`` on every transfer,
drives random idle cycles with ``ahb_sel`` high or low, and in some runs mixes
in transfers to other slaves (``ahb_sel`` low) that write the block's
addresses and insert up to three wait states.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks and prints
   * - ``workload``
     - 3,056 items at full rate with ``wr_ready`` high: random bins, exponents
       that drift slowly, mantissas near the previous one, mixed component
       masks and about one last item in twelve. In the middle, 256
       back-to-back items go to one bin. The traffic is steady from
       ``steady_start_ns`` to ``steady_end_ns``, which covers most of the run
       and gives its activity for power.
     - Model and monitors. Prints ``latency_cycles``,
       ``same_bin_interval_cycles``, ``lanes``, ``steady_start_ns`` and
       ``steady_end_ns``.
   * - ``same_bin``
     - 512 items to one bin, then 160 items of 485 bits to that bin, then two,
       three and four bins in turn, then last items of every length mixed with
       others in one bin.
     - The bypasses from the one to three items in flight of the same bin.
       Prints ``same_bin_interval_cycles``, ``lanes`` and ``latency_cycles``.
   * - ``gaps``
     - 1,500 items to random bins with gaps of 1 to 5 cycles, ``setup_valid``
       dropped in a quarter of the cycles and random ``setup_data`` while it
       is low, and bus traffic to other slaves.
     - Model and monitors. Prints ``latency_cycles``.
   * - ``random_bins``
     - 2,600 items at full rate, a mix of all lengths. Three bins in ten repeat
       one of the previous three bins.
     - Model and monitors. Prints the interval and ``latency_cycles``.
   * - ``lengths``
     - 400 items of about 60 and about 450 bits, then 400 header-only last
       items, then runs of four 485-bit items and eight header-only last items.
       Then 40 groups of a 485-bit last item that completes three words, four
       200-bit last items and three 33-bit items, 224 bits an item. Then a
       long run of 262,400 header-only last items at full rate, 1,025
       to each bin in a new random order every 256 items, after a clear that
       gives each bin 1,024 words.
     - Fails if the mean accept interval of the first two phases or of the
       long run exceeds 2.0, or if any accept of the groups comes more than
       two edges after the one before. After the long run ``ITEMS`` and ``WORDS`` are
       past 2**18 and every bin has dropped one word, and all three counters
       must match the model. Prints ``lengths_interval_cycles`` and
       ``header_last_interval_cycles``.
   * - ``stalls``
     - Random ``wr_ready`` at 50%, then five rounds of stalls of 200 to 600
       cycles with short releases, then ``wr_ready`` at 10% or 90%.
     - No word lost, repeated or reordered, and every waiting word held.
   * - ``overflow``
     - A region of 8 words filled exactly by bin 7 and then overrun, OVERFLOW
       cleared and set again with ``IRQ_ENABLE`` clear and set, the region at
       the top of the address space (``BASE`` 0xFFE00000, ``SIZE`` 0x2000,
       bin 255 given 258 words), regions that wrap past 0xFFFFFFE0, ``SIZE`` 0,
       and ``BASE`` and ``SIZE`` written with their low five bits set.
     - Drops, ``DROPPED``, OVERFLOW and ``irq``.
   * - ``clear``
     - CLEAR twice in a row with new values written between them. CLEAR in
       the transfer after the STATUS read that first shows BUSY low. CLEAR with
       words queued behind a low ``wr_ready``, which stays low for 400 cycles
       after the write. CLEAR written
       during ``rst_n``. ``hresetn`` during the walk followed at once by new
       ``BASE``, ``SIZE`` and CLEAR, then a last item to each of the 256 bins.
       ``hresetn`` during the walk, then new ``BASE``, ``SIZE`` and a CLEAR
       write timed to end at each ``hclk`` offset from 30 cycles before to 10
       cycles after the end of the old walk. CLEAR sent by the master 2 to 5
       cycles after the STATUS read that first shows BUSY low.
     - The second CLEAR is ignored, and a CLEAR right after BUSY falls is
       taken. A clear waits while words are queued, and
       every queued word leaves. BUSY stays set through ``rst_n``. After
       ``hresetn`` every bin uses the new values. The last two cases are
       checked as described below.
   * - ``resets``
     - Each reset alone in mid-traffic. ``hresetn`` with a write in its last
       cycle, in its sixth cycle, and in the first cycle after it. Each reset
       at every cycle offset of a clear, from the CLEAR write to BUSY low, and
       at every offset over one counter snapshot. Both resets together from
       four random states. Every reset is at its minimum length (32 ``clk`` or
       16 ``hclk`` cycles), except the power-up pair.
     - Listed below.
   * - ``reset_edge``
     - ``rst_n`` falls 100, 200, 300 or 450 ps after a ``clk`` edge with an
       item offered, once after an edge that raises ``setup_ready`` and once
       after one that leaves it low, for the shortest reset. The block is
       configured again after each reset.
     - No transfer at the first edge of ``rst_n``, and each of the six items
       offered around the reset is taken once and its words leave.
   * - ``vectors``
     - ``tests/cases/vectors.hex`` and ``tests/cases/vectors_top.hex``.
     - Every word the model gives must equal the file's next expected word,
       so the files also check the bench's own model.

In the last two cases of the ``clear`` run, the bench first measures a clear
without ``hresetn`` and takes the end of its walk, rounded to whole ``hclk``
cycles after the CLEAR write, as offset 0. A new clear that reaches the core
during a walk must restart it at bin 0, and one that reaches it after the walk
is an ordinary clear, so in either case these checks hold:

- BUSY reads 1 in the transfer after the CLEAR write and must not read 0
  before 256 ``clk`` cycles (240 ns at 0.9372 ns) have passed since the end of
  the write's data phase. The STATUS read that first shows BUSY low is taken
  as the time of its fall, which can only be later than the true fall, so the
  check never fails a correct design.
- CONFIGURED reads 1 when BUSY reads 0.
- A last item to bin 0 and one to bin 255 each write exactly one word, at
  ``BASE`` and at ``BASE + 255 * SIZE`` of the new values.

The CLEAR after BUSY low is armed in the bench's AHB master, which sends it in
the first address phase after the read that shows BUSY low, or up to three
cycles later. Its data phase then ends 2 to 5 ``hclk`` cycles after the
read's. Two cycles is the earliest that a master which acts on ``ahb_rdata``
can manage.

The ``resets`` run checks these outcomes:

- After ``rst_n`` alone, ``STATUS.CONFIGURED`` is 0, no item is taken until a
  new clear, and the fabric side keeps its registers.
- After ``hresetn`` alone, the core keeps taking items through the reset and
  in the first cycles after it. ``BASE``, ``SIZE`` and ``IRQ_ENABLE`` read 0,
  the counters read 0 or the core's running counts, and a write whose address
  phase is in the last cycle of the reset, or in the first cycle after it,
  takes effect. A write in the middle of the reset is held by
  ``ahb_readyout`` until release and then takes effect.
- With ``rst_n`` at offset N after a CLEAR write, BUSY stays set and the clear
  restarts, unless the walk had already ended (from six edges before the walk
  was seen to end). Then BUSY may fall with CONFIGURED 0, and the bench writes
  CLEAR again. Items to four bins then check the regions.
- With ``hresetn`` at offset N after a CLEAR write, BUSY reads 0 after the
  reset. The core either runs the clear with the written values or never sees
  it, and items to six bins then show which. Any other region fails.
- With ``rst_n`` near a snapshot, ``DROPPED`` reads its old value or 0 and
  OVERFLOW stays clear. With ``hresetn`` near a snapshot, ``ITEMS`` reads 0 and
  then rises without passing the core's count, and OVERFLOW stays clear.

Vector files
------------

Each vector file holds one 400-bit hex value a line, after ``//`` comment
lines. Line 0 holds ``BASE`` in bits 31 to 0, ``SIZE`` in bits 63 to 32, the
item count N in bits 79 to 64 and the expected word count W in bits 95 to 80.
Lines 1 to N hold ``setup_data`` of each item, and the W lines after them hold
the expected words in order: ``wr_data`` in bits 255 to 0, ``wr_addr`` in bits
287 to 256 and a 1 in bit 288. The bench fails if a file cannot be read, if it
has more or fewer lines than its control line gives, or if an expected line
lacks its marker.

Results on the RTL
------------------

All eleven runs pass on the current RTL with the seeds of ``design.json``.
The ten runs before ``reset_edge`` also passed with seeds 1 to 30 (300 runs)
on the RTL before ``setup_ready`` was gated by ``rst_n``, and that sweep was
not repeated. The eleven runs take about 6 s together, 3.6 s of it in
``lengths`` (the long run) and 0.9 s in ``resets``. Sign-off's ``bench`` check passes, in 111 s including the build,
and so does its ``mutants`` check (below). The ``gatesim`` results that
follow were taken before the bench read STATUS in every cycle and held BUSY to
its window, and were not taken again since. On the synthesized netlist,
sign-off's ``gatesim`` passed every run from all four starts, at 15 to 20 s a
start on the shared machine (11 to 16 s of it in ``lengths``). The final
netlist did not exist then, so that half of ``gatesim`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - ``latency_cycles``
     - 10 (least 8)
     - every run but ``lengths`` (9)
   * - ``same_bin_interval_cycles``
     - 2.000
     - ``workload``, ``same_bin``
   * - ``lanes``
     - 6
     - ``workload``, ``same_bin``
   * - ``lengths_interval_cycles``
     - 2.000
     - ``lengths``
   * - ``header_last_interval_cycles``
     - 2.000
     - ``lengths``
   * - ``macro_write_latency_cycles``
     - 8 (state 4, tail and meta 8)
     - every run, in the macro write build

The last figure comes from a second build that binds
``tb/macro_write_monitor.sv`` to the macro ports (Measurements). The
Measurements page gives the three hand-off figures with their runs.

BUSY fell at ``hclk`` edge 104 or 105 after an idle CLEAR write in every run
with the seeds of ``design.json``, 59 clears timed to the cycle in all. Over
seeds 1 to 30, 1,790 clears were timed to the cycle and 2,846 reads from the
end of the walk. Edge 106 was seen in six of those runs (five of ``clear`` and
one of ``overflow``), so each edge of the window occurs.

In ``resets`` the walk ended 266 ``clk`` edges after the CLEAR write and BUSY
first read 0 after 280 edges (108 ``hclk`` cycles from the start of the
write). ``rst_n`` left the block unconfigured only from offset 264.
``hresetn`` lost the clear only at offset 0, the cycle right after the write.
``ITEMS`` changed at most 6 ``hclk`` cycles apart, so the snapshot sweeps cover
6 ``hclk`` and 17 ``clk`` offsets.

In ``clear`` the clear measured without ``hresetn`` ended its walk 248.5 ns
(99 ``hclk`` cycles) after the CLEAR write, and BUSY read 0 after 265.0 ns.
The sweep reached offsets -30 to 10. The old walk was seen to end before the
new CLEAR at 10 of the 41 offsets, and BUSY never read 0 sooner than 262.5 ns
after the new CLEAR write. The armed CLEAR was taken 2, 3, 4 and 5 ``hclk``
cycles after the read that showed BUSY low. In ``lengths`` the long run kept
the mean accept interval at 2.000 and ended with ``ITEMS`` 263,488, ``WORDS``
263,194 and ``DROPPED`` 256.

The bench was seen to fail on bad input. It fails against a stub that has the
ports alone. Eleven faults were injected through a shell around the RTL, built
only in the build folder: a flipped data bit, an address bit, a word delayed
by three cycles, a lost word, ``setup_ready`` high twice in a row, a wait state
outside reset, an ERROR response, BUSY reading 0, ``irq`` stuck high, a waiting
word withdrawn, and ``ITEMS`` off by one. Each stopped its run with the
matching ``BENCH FAIL`` line. A vector file that is missing, or has one
expected bit changed, also fails. The checks of the long run and of the two
late clear cases were each seen to fail once, on a copy of the bench in the
build folder given one wrong expectation at a time: ``ITEMS`` with bit 18
clear, BUSY held for 512 ``clk`` cycles, bin 255 at ``255 * (SIZE + 32)``
from ``BASE``, and the armed CLEAR leaving BUSY at 0. Each run stopped with
the new check's own ``BENCH FAIL`` line, and the copy passed with no wrong
expectation selected.

The check that no item is taken at an edge at which ``rst_n`` is sampled low
failed on the RTL before the mend, in ``reset_edge`` at its first reset
(``setup_valid and setup_ready high at an edge at which rst_n is sampled
low``, 100 ps after an edge that raised ``setup_ready``) and with the same
line in ``clear`` and ``resets``, whose resets also fell after such edges.
The other eight runs passed there.

The BUSY window checks were seen to fail in the same way. With a copy of
``pc_ahb_regs.sv`` in the build folder that clears BUSY as soon as the
acknowledge is seen, every run stopped at its first clear with ``STATUS.BUSY
reads 0 103 hclk edges after the CLEAR write`` (104 in some runs). A copy of the
bench without the count from the write stopped ``workload``, ``clear`` and
``resets`` on that RTL with the walk check's own line (``reads 0 10.368 ns
after setup_ready showed the end of the walk``). On the real RTL, a copy of the
bench whose window ended at edge 104 stopped ``workload`` and ``clear`` with
``STATUS.BUSY reads 1 105 hclk edges after the CLEAR write``, and one whose walk
window ended at the fifth edge stopped the same three runs with ``reads 1
12.868 ns after setup_ready showed the end of the walk``.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over the eleven runs
together, and counts every instance of a module once. You get the figures
with:

.. code-block:: sh

   signoff run signoff/plane_compressor.toml --only coverage -j 4 --out build/signoff_coverage

Each figure must reach 90%. The file ``coverage/uncovered.txt`` in the output
folder lists every line and branch that no run reached. With the current RTL
and bench it is empty, so no exclusion is needed. The figures below come
from ``--only coverage,mutants`` on the RTL with ``setup_ready`` gated by
``rst_n`` and the eleven runs, in which both checks passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Covered
     - Figure
   * - Lines
     - 400 of 400
     - 100%
   * - Branches
     - 170 of 170
     - 100%

Verilator counts both arms of some ``?:`` selects on every evaluation, so
their branch figures show nothing (``pc_capture.sv`` line 55,
``pc_packer.sv`` line 64, ``pc_ram_ports.sv`` lines 41 and 47). Their selects
were checked instead in a toggle-coverage build of the ``same_bin``,
``workload``, ``clear`` and ``stalls`` runs, where ``item_match[0]``,
``first_load`` and ``walk`` each rose and fell.

Not tested
----------

- Sign-off's ``mutants`` check passes with 30 of 30 drawn over all modules
  caught and 19 of 20 in control logic (one proved equivalent), after it set
  aside and redrew eight that change only a RAM's idle pins, unused reads, the
  order of words or scan mode. Since ``setup_ready`` became ``offer`` gated
  by ``rst_n``, the draw holds ``!clear_start`` stuck at 1 in the logic of
  ``control.offer``, and it survives. It lets one more item in at the edge
  after the core sees a CLEAR request, which the Interface page allows, since
  the core may take items for up to 24 ``clk`` edges after the CLEAR write.
  No test within the specification can tell it apart, and none was written.
  Before that change every mutant of the draw was caught (20 of 20 in control
  logic). The long run of ``lengths`` catches
  ``count_items[18]`` stuck at 0. The sweep over the end of the walk in
  ``clear`` catches the walk flag of the clear crossing stuck at 1. With 11 of
  the seeds 1 to 12 it first failed at offset -3 or -2, where BUSY falls before
  the restarted walk has ended, and with seed 5 already in the case of
  ``hresetn`` during the walk followed at once by a new CLEAR. The mutant
  that makes BUSY fall when the acknowledge of the clear handshake is seen
  high, rather than when it returns low, clears BUSY at edge 102 or 103 after
  an idle CLEAR write. The BUSY window stops every run at its first clear, and
  sign-off reports the mutant caught by ``test=same_bin,seed=2``.
- ``rst_n`` is lowered within a cycle only in ``reset_edge``, and released
  only at a ``clk`` edge. The first edge of the power-up reset is not judged,
  since gate simulation starts from random states.
- Verilator simulates two states, so X propagation is left to the four-state
  Icarus run.
- Scan shift, and the ports in scan mode (``scan_en`` is held low).
- A write of 1 to OVERFLOW in the same cycle as a new overflow. The ports do
  not show when a snapshot lands, so this case is not aimed at.
- OVERFLOW after ``hresetn`` while ``DROPPED`` is not zero. The specification
  compares each snapshot with the one before it, and does not say what the
  first snapshot after ``hresetn`` is compared with. The bench leaves OVERFLOW
  unchecked until it is next cleared.
- The counters wrapping at 2**32, and ``HTRANS`` values other than IDLE and
  NONSEQ.
- The ten-cycle bound on the internal state and tail writes, which the ports
  do not show, is not checked by the sign-off runs. RTL assertions cover it,
  and the macro write build measures it (Measurements).
