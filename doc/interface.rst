Interface
=========

The plane-equation compressor takes items from the setup engine on a 400-bit
valid/ready link, compresses each coefficient against the previous item of the
same bin, and writes the packed stream of each bin into its region of the
parameter buffer as 256-bit words on a second valid/ready link. An AHB-Lite
slave on the fabric clock holds the region settings, the counters and the
overflow interrupt.

Everything in this document can be seen at the ports. A testbench that follows
it needs no knowledge of the inside of the block.

Ports
-----

The core clock ``clk`` runs at 1.067 GHz (937.2 ps) and the fabric clock
``hclk`` at 400 MHz (2.5 ns). The two are asynchronous. Every input is sampled
and every output changes on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - clk
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, synchronous, active low
   * - ``setup_valid``
     - in
     - 1
     - clk
     - Item on ``setup_data``
   * - ``setup_data``
     - in
     - 400
     - clk
     - Item, format below
   * - ``setup_ready``
     - out
     - 1
     - clk
     - Block takes the item at the next edge if ``setup_valid`` is high
   * - ``wr_valid``
     - out
     - 1
     - clk
     - Word on ``wr_addr`` and ``wr_data``
   * - ``wr_ready``
     - in
     - 1
     - clk
     - Write path takes the word at the next edge if ``wr_valid`` is high
   * - ``wr_addr``
     - out
     - 32
     - clk
     - Byte address of the word, 32-byte aligned
   * - ``wr_data``
     - out
     - 256
     - clk
     - Word of the bin's stream
   * - ``hclk``
     - in
     - 1
     - hclk
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, synchronous, active low
   * - ``ahb_sel``
     - in
     - 1
     - hclk
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - hclk
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - hclk
     - HSIZE, not used
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - hclk
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - hclk
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - hclk
     - HRESP, always OKAY (0)
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - HRDATA
   * - ``irq``
     - out
     - 1
     - hclk
     - Overflow interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 8
     - none
     - Scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - none
     - Scan chain outputs, low in the RTL; connected by the flow

Both links follow the usual valid/ready rules. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both high. The block never
lowers ``wr_valid`` or changes ``wr_addr`` and ``wr_data`` while a word waits
for ``wr_ready``, except when ``rst_n`` is asserted. ``setup_valid`` may rise
and fall freely, and ``setup_data`` is read only at a transfer.

Item format
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``setup_data``
     - Contents
   * - ``[32*(3k+j) +: 32]``
     - Coefficient j (0 = a, 1 = b, 2 = c) of component k (0 to 3), FP32
   * - ``[391:384]``
     - Bin number
   * - ``[395:392]``
     - Component mask; bit k set when component k is present
   * - ``[396]``
     - Last item of the bin's segment
   * - ``[399:397]``
     - Zero; ignored

Coefficient i = 3k + j is numbered 0 to 11. Each FP32 value is taken as its
raw fields, sign s (bit 31), exponent e (bits 30 to 23) and mantissa m (bits
22 to 0). Zeros, subnormals, infinities and NaNs get no special treatment.

Compression
-----------

Each bin has a predictor state of three values per coefficient: the previous
exponent ``ep`` (8 bits), the previous exponent step ``sp`` (9-bit two's
complement) and the previous mantissa ``mp`` (23 bits). A CLEAR sets every
state to zero.

For each coefficient i whose component is present, in order of i:

#. ``pe = clamp(ep + sp, 0, 255)`` is the predicted exponent.
#. ``r = e - pe`` is the exponent residual, from -255 to 255.
#. ``d = m - mp`` is the mantissa difference as a 24-bit two's-complement
   number.
#. ``n`` is the fewest bits that hold ``d`` in two's complement, and 0 when
   ``d`` is zero (``d = -1`` gives 1, ``d = 1`` gives 2, at most 24).
#. The field is, from its first bit: s, the flag ``r != 0``, ``r`` in 9 bits
   when the flag is set, ``n`` in 5 bits, and the ``n`` low bits of ``d``.
   Every value is written least significant bit first. A field is 7 to 40
   bits long.
#. The state becomes ``ep = e``, ``sp = e - ep`` (9 bits) and ``mp = m``.

The item's record is a 5-bit header (mask bits 0 to 3, then the last flag)
followed by the fields of the present coefficients, so it is 5 to 485 bits
long. A component that is absent emits nothing and keeps its state.

The record is appended to the bin's stream. The stream fills 256-bit words
from bit 0 upwards, and stream bit p of a word is ``wr_data[p]``. A word is
sent when it is full. After a last item the partial word is sent with its
unused bits zero, unless it is empty, and the bin's fill (the bit position in
its partial word) and every coefficient state of the bin return to zero. The
bin's word address goes on from the last word. The next item of the bin then
starts a new word and is predicted from zero, so each segment decodes on its
own. A stream of a bin that has not ended with a last item keeps its partial
word inside the block.

An item completes at most two words, or three when it is last.

Addresses and overflow
----------------------

A CLEAR gives bin b the region that starts at ``BASE + b * SIZE`` and is
``SIZE`` bytes long. Addresses are formed modulo 2**32, so a region that runs
past 0xFFFFFFE0 continues at address 0. The words of a bin go to consecutive
32-byte addresses from the start of its region. A word that
would not fit inside the region is dropped, the bin's overflow flag is set, and
every later word of that bin is dropped until the next CLEAR. A region can end
at the top of the address space (for example ``BASE = 0xFFE00000`` and
``SIZE = 0x2000``, where bin 255 holds 256 words up to 0xFFFFFFE0). A
``SIZE`` of zero drops every word.

Dropped words still advance the bin's stream, so the stream position and
predictor state are the same as if the words had been written.

Order and timing
----------------

Words leave in the order of the items that completed them, and the words of
one item leave in address order. Items of different bins do not overtake each
other.

The block accepts at most one item every two cycles. ``setup_ready`` is high
only in every second cycle, so two transfers are always at least two edges
apart, whatever the gaps in ``setup_valid``. Back-to-back items to one bin are
accepted at the same rate as items to different bins. ``setup_ready`` is low
while the block is not configured, while a CLEAR is in progress, while
``rst_n`` is low, and while the output queue could not take the
words of another item.

With ``wr_ready`` high since the item was accepted, every word that the item
completes is on ``wr_*`` at most 10 edges after its accept edge: the first
word after 8 edges and the others one an edge after it. A word that waits
behind a word of an earlier item leaves one edge after that word.

Registers
---------

The slave answers every transfer with zero wait states and OKAY, except that
``ahb_readyout`` is low while ``hresetn`` is low and a data phase to the slave
is due. Registers are 32 bits wide at word addresses. ``ahb_addr[1:0]`` and
``ahb_size`` are ignored, so every access reads or writes the whole register.
Other addresses read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``BASE``
     - RW
     - Region base, byte address; bits 4 to 0 read zero
   * - 0x004
     - ``SIZE``
     - RW
     - Region size of each bin in bytes; bits 4 to 0 read zero
   * - 0x008
     - ``CONTROL``
     - W
     - Bit 0 CLEAR: writing 1 starts a clear; reads zero
   * - 0x00C
     - ``STATUS``
     - R
     - Bit 0 CONFIGURED: a clear has ended since ``rst_n``. Bit 1 BUSY: a clear
       is in progress
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Bit 0 enables the overflow interrupt
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - Bit 0 OVERFLOW, sticky; write 1 to clear
   * - 0x018
     - ``ITEMS``
     - R
     - Items accepted since ``rst_n``, modulo 2**32
   * - 0x01C
     - ``WORDS``
     - R
     - Words transferred on the write link since ``rst_n``
   * - 0x020
     - ``DROPPED``
     - R
     - Words dropped for overflow since ``rst_n``

Bits that the table does not name read zero and ignore writes.
``irq`` is ``IRQ_STATUS.OVERFLOW`` and ``IRQ_ENABLE`` bit 0 together.

CONFIGURED crosses through a two-stage synchronizer, so a read shows the
core's state at the second ``hclk`` edge before the end of its data phase.

A write takes effect at the end of its data phase, so a read whose address
phase is in the same cycle returns the new value. The counters live in the core
domain and reach the registers through a snapshot that is renewed at least
every 40 ``hclk`` cycles, so a counter read can be that much behind the core.
OVERFLOW is set when a new snapshot shows a larger ``DROPPED`` than the one
before it. The first snapshot after ``hresetn`` only sets the reference and
never sets OVERFLOW. The comparison does not allow for ``DROPPED`` wrapping at
2**32. Where a write of 1 to OVERFLOW meets a new overflow in one cycle,
the bit stays set.

Clear
-----

A write of 1 to CONTROL.CLEAR sets BUSY at the end of its data phase and
starts a clear with the ``BASE`` and ``SIZE`` that the registers hold at that
moment. Later writes to ``BASE`` and ``SIZE`` do not change a clear that has
started. A write of CLEAR while BUSY is set is ignored.

The clear runs in the core:

#. No further item is accepted. The core sees the request at most 24 ``clk``
   edges after the end of the CLEAR write's data phase; items accepted before
   then belong to the old configuration and are drained with the others.
#. Every item already accepted goes through the pipeline, and every word that
   it completes leaves on the write link. A clear therefore waits for
   ``wr_ready``.
#. The block walks the 256 bins in 256 ``clk`` cycles, setting each bin's
   state, stream position and overflow flag to zero and its region from the
   sampled ``BASE`` and ``SIZE``.
#. CONFIGURED is set and items are accepted again.

BUSY falls 6 to 8 ``hclk`` edges after the walk has ended, as the next
section gives. When BUSY reads zero, CONFIGURED reads one unless ``rst_n`` was
asserted during the clear. If ``rst_n`` is asserted between the end of the walk
and the fall of BUSY, either outcome can be seen: BUSY falls with CONFIGURED
zero, or the clear runs once more after ``rst_n`` and BUSY falls after it.
Software that reads CONFIGURED zero with BUSY zero writes CLEAR again. If a
new clear request reaches the core while a walk is in progress (only possible
after ``hresetn`` alone), the walk starts again at bin 0 with the newly
sampled values.

When BUSY falls
---------------

The walk ends at the ``clk`` edge that writes bin 255. At the ports you can
find that edge from ``setup_ready``, which first rises again one or two ``clk``
edges after it. In every clear that no reset interrupts, BUSY is cleared at
the sixth, seventh or eighth rising edge of ``hclk`` after the end of the
walk. A drain that waits for ``wr_ready`` delays the walk, but not this count.

If, in addition, the block holds no item in flight and no word on the write
link at the CLEAR write, and accepts no item before the core sees the request,
the walk is fixed as well. BUSY is then cleared at the 104th, 105th or 106th
``hclk`` edge after the edge that ends the write's data phase. A STATUS read
reports BUSY as it was before the edge that ends its data phase, so counted
from the write:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Data phase of the STATUS read ends at
     - BUSY reads
   * - ``hclk`` edge 1 to 104
     - 1
   * - ``hclk`` edge 105 or 106
     - 1 or 0
   * - ``hclk`` edge 107 or later
     - 0

The window follows from the four-phase handshake between the domains. Each
synchronizer has two stages, and its first stage takes a change at the next
edge of its own clock, which comes up to one cycle later. The clock periods are
2.5 ns (``hclk``) and 937.2 ps (``clk``).

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Step
     - Clock
     - Edges
   * - The CLEAR write sets BUSY, then the request rises
     - ``hclk``
     - 1
   * - The request reaches the first stage
     - ``clk``
     - next edge
   * - Second stage, then the clear starts
     - ``clk``
     - 2
   * - Drain (none in an idle block), then the walk state
     - ``clk``
     - 2, plus the drain
   * - Walk over the 256 bins, ending with bin 255
     - ``clk``
     - 256
   * - The acknowledge rises
     - ``clk``
     - 1
   * - The acknowledge reaches the first stage
     - ``hclk``
     - next edge
   * - Second stage, then the request falls
     - ``hclk``
     - 2
   * - The request's fall reaches the first stage
     - ``clk``
     - next edge
   * - Second stage, then the acknowledge falls
     - ``clk``
     - 2
   * - The acknowledge's fall reaches the first stage
     - ``hclk``
     - next edge
   * - Second stage, then BUSY is cleared
     - ``hclk``
     - 2

Counted from the end of the walk, the acknowledge rises one ``clk`` cycle
(0.375 ``hclk`` cycles) later and is taken at the first or second ``hclk``
edge. The request falls two edges after that. Its fall comes back as the
acknowledge's fall 2 to 3 ``clk`` cycles later (0.75 to 1.125 ``hclk``
cycles), which the first stage takes at the first or second ``hclk`` edge
after the request fell. BUSY is cleared two edges later. That is 5 or 6 edges
after the edge that took the acknowledge, and so the sixth to eighth edge after
the end of the walk.

Counted from an idle CLEAR write, the request rises one ``hclk`` cycle after
it and the walk ends 260 to 261 ``clk`` cycles after the request, 246.2 to
247.1 ns (98.5 to 98.8 ``hclk`` cycles) after the write. The first ``hclk``
edge after the walk is therefore always edge 99, and BUSY is cleared at edge
104 to 106. With the clocks at a fixed ratio each of the three edges occurs,
and clocks that drift give the same window, because each step above allows
for any phase.

Resets
------

Both resets are synchronous and act at the first rising edge of their own
clock at which they are sampled low. Each can be asserted alone, and the other
domain keeps running. The minimum lengths are 32 ``clk`` cycles for ``rst_n``
and 16 ``hclk`` cycles for ``hresetn``. Each covers at least three cycles of
the other clock for the synchronizers on the far side, and is long enough for
the four-phase handshakes between the domains to return to idle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Every item in flight and every word not yet transferred is lost, and
       ``wr_valid`` is low from the first edge. The counters read zero after
       the next snapshot, CONFIGURED falls, and no item is accepted until a
       clear has ended. A clear that was requested and not finished starts
       again from bin 0 once ``rst_n`` is released, and BUSY stays set until
       it ends, unless ``hresetn`` has cleared BUSY before ``rst_n`` is
       released. The clear is then dropped, and BUSY and CONFIGURED read zero.
   * - ``hresetn``
     - ``BASE``, ``SIZE``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and BUSY are zero,
       and the counter registers read zero until the first snapshot after
       release. STATUS.CONFIGURED keeps reading the core's state. The core
       keeps its configuration, its counts and its traffic. A clear runs to
       its end in the core with the values it sampled, unless ``hresetn``
       takes effect at the first ``hclk`` edge after the CLEAR write, which
       drops it.

While the ``rst_n`` pin is low, ``setup_ready`` is low through a
combinational path from the pin, so no item is taken at an edge at which
``rst_n`` is sampled low. A word that the write link hands over at that edge
was complete before the reset.

The AHB slave takes an address phase in any cycle of ``hresetn``, including
the last, and completes its data phase after release, so a write presented
then takes effect. While the ``hresetn`` pin is low, ``ahb_readyout`` is low
when a data phase to the slave is due and high otherwise, through a
combinational path from the pin. A transfer is therefore never reported
complete to a master while the registers are held in reset. As the
AMBA protocol requires, the bus must keep ``ahb_trans`` idle or ``ahb_sel`` low
with ``ahb_ready`` high for at least one cycle of every reset at power-up.

In the first cycle after either reset ends, the ports work normally: a register
access completes, and an item is accepted if the block is configured.

Scan
----

In shift mode (``scan_en`` high) every flip-flop of each chain shifts by one
place an edge of its clock. The chain cells invert, so a bit that enters
``scan_in[c]`` leaves ``scan_out[c]`` inverted if the chain is odd in length.
The flow stitches the chains and gives their lengths.
