Okanogan-SpGEMM specification
=============================

Okanogan-SpGEMM is the sparse matrix multiply engine of a data-center sparse-tensor
accelerator, built in ASAP7 for 800 MHz. It computes C = A x B by the condensed outer-product
method. Matrix A arrives as a stream of nonzeros, row by row. The k-th nonzero of every row is
given to lane k, so the lanes see A as LANES condensed columns. Each lane fetches the row of B
that its element selects through a B-row cache, multiplies the row by the element's value and
writes the partial products into its own queue in (row, column) order. A merge tree combines
the queues by key, and a fold unit at the root sums equal keys, so C leaves the block as one
element per (row, column), in ascending order.

The root takes one product a cycle, which is 800 M products/s at 800 MHz. A row of A with up to
LANES nonzeros is finished in one pass. A longer row does not fit: the host splits A into passes
of LANES condensed columns and adds the partial results.

The die carries 64 of these engines, so the block is planned at high utilization. The design is
flat, with one level (``spgemm``) and one sign-off configuration for the base. The ECO revision
(``spgemm_eco``) is a second revision of the same level.

The ports and registers are specified in the interface document. This document gives the
function, the structure, the clocking and the physical plan.

Sizing parameter
----------------

``LANES`` is the number of lanes. It sets both the area and the width of a pass. Values 6 to 10
are accepted and 8 is planned. The final value is set at the first synthesis, as the value in
that range whose cell count comes nearest 50,000. Everything (RTL, floorplan, clock tree and
checks) is written for any ``LANES`` in range, and the scripts find lanes and macros by query.
The block contains 10 + ``LANES`` SRAM macros.

The estimate before synthesis, in cells, is as follows.

=========================================  ==========
unit                                       cells
=========================================  ==========
lanes (8 x 3,400)                          27,200
cache                                      8,000
merge tree and queue read-out              5,500
fold                                       2,000
input stage, registers, output, crossings  2,500
total before hold and tree buffers         45,200
=========================================  ==========

The first synthesis of the full design (flat Yosys netlist with clock gates, before scan, tree
and hold buffers) gave the counts below, so ``LANES`` is 7, the value nearest 50,000. Rows of up
to seven nonzeros therefore finish in one pass, one fewer than planned. A lane came out at about
4,300 cells against the estimate of 3,400, mostly its two 256-bit line buffers and the element
select.

=======  ========
LANES    cells
=======  ========
6        47,556
7        51,874
8        56,606
=======  ========

The locked cell figure of the sign-off limits (100,000) is a ceiling for the size check and not
the plan. The cell count by module is recorded at every synthesis.

Data formats
------------

A element (``a_data``, 96 bits, most significant field first):

=============  =======  ==========================================
field          bits     meaning
=============  =======  ==========================================
row            95:80    row of A and of C
column         79:64    column of A, which is the row of B
value          63:48    BF16 value
line           47:16    address of the first line of the B row
length         15:0     number of elements in the B row
=============  =======  ==========================================

The line address counts 32-byte lines. A B row is a packed array of 32-bit elements
{column[31:16], value BF16[15:0]}, eight to a line, with element k of a line in bits 32k+31:32k.
A B row starts at element 0 of its first line and occupies lines line, line + 1, up to
line + ceil(length / 8) - 1, and the last line can be partly used. A B row must not pass line
0xFFFFFFFF. Columns must be strictly ascending within a row, which the block does not check. A
length of 0 selects an empty row.

Queue words, the streams inside the merge tree and ``c_data`` share one 64-bit format:
{row[63:48], column[47:32], value FP32[31:0]}. The key is bits 63:32 and orders elements by row,
then column.

Row and column indices run from 0 to 65,534. The index 0xFFFF is reserved for markers, so a
matrix has at most 65,535 rows and columns. A marker is the word {row, 0xFFFF, 0x00000000}. It
sorts after every product of its row. The final marker of a pass is {0xFFFF, 0xFFFF, 0x00000000}
and sorts after everything. Markers never leave the block.

Every AXI read is one 256-bit beat: ``araddr`` = {line, 5'b00000}, ``arlen`` 0, ``arsize`` 5
and ``arburst`` INCR. The ID is the index (0 to 7) of the miss-table entry that the read fills.

Arithmetic
----------

The model and the RTL follow these rules bit for bit.

Product
~~~~~~~

The product of the A value and a B value is BF16 x BF16 into FP32 and is exact.

* The sign is the exclusive OR of the input signs, for every result (zero, infinity and flushed
  results included) except NaN.
* An input whose exponent field is 0 (zero or subnormal) is read as zero.
* If either input is NaN, or infinity meets zero, the result is 0x7FC00000.
* Infinity times a nonzero finite value or times infinity gives a signed infinity.
* Zero times a finite value gives a signed zero.
* Otherwise the 8-bit significands (1.m) are multiplied into a 16-bit product and normalized.
  The biased exponent is e = ea + eb - 127, plus 1 when the significand product is 2 or more.
  If e >= 255 the result is a signed infinity. If e <= 0 the result is a signed zero (flush).
  Otherwise the result is {sign, e, product fraction padded with zeros}.

Products are therefore never subnormal.

Sum
~~~

The fold adds FP32 values in IEEE 754 round to nearest, ties to even, with subnormal results
flushed. The exact sum is rounded to 24 significant bits with an unbounded exponent range. If the
rounded magnitude is nonzero and below 2^-126, the result is a zero with the sign of the exact
sum. If the rounded exponent is above the largest finite exponent, the result is a signed
infinity.

* x + (-x) gives +0, (-0) + (-0) gives -0 and (+0) + (-0) gives +0.
* A NaN input, or +infinity plus -infinity, gives 0x7FC00000.
* Infinity plus a finite value, or plus an infinity of the same sign, gives that infinity.

Order of summation
~~~~~~~~~~~~~~~~~~

A run is the sequence of products with one key. It reaches the fold in lane order, because the
merge nodes take the left input (lower lane numbers) first on a tie, and a lane has at most one
product for a key. The products of a run are numbered p1, p2, p3 in that order.

* The odd partial is p1 + p3 + p5 and so on, summed from left to right. The even partial is
  p2 + p4 and so on, summed the same way.
* A run of one product is emitted as it is, with its bits unchanged, so -0 stays -0.
* A run of two or more gives odd + even, which is one more rounding.

A product's partial is chosen by its position in the run, never by the cycle in which it
arrives, so a stall between two products of one key changes nothing. For example, key (5, 7)
with products 1.0, 2^-24 and 2^-24 from lanes 0, 1 and 2 gives odd = 1.0 + 2^-24 = 1.0 and
even = 2^-24, so C is 1.0 + 2^-24 = 0x3F800000. A sum of zero is still emitted, and C holds one
element for every key that received at least one product.

Pass
----

The host writes the sizes (``ROWS``, ``INNER``, ``COLUMNS``) and the nonzero count of A
(``NONZEROS``), then writes ``CONTROL`` with START, and with INVALIDATE if B has changed in
memory since the last pass. The core accepts the start when it is idle, copies the configuration
and takes exactly ``NONZEROS`` elements of A. With INVALIDATE, the 128-cycle sweep runs at the
start of the pass, and the lanes' cache requests wait for it while A is already taken. A pass
whose elements need no line can be done before its sweep ends. The sweep then goes on, and the
next pass's cache requests wait for it. Rows of A must arrive in ascending order, with each
row's elements contiguous. The pass is done when the fold has consumed the final marker and the
last C element has been taken at the port.

Errors in A do not stop a pass. The element is counted towards ``NONZEROS`` and then dropped.

* ROW_OVERFLOW: the (LANES + 1)-th and later elements of a row.
* ROW_ORDER: an element whose row is below the current row.
* INDEX_RANGE: an element with row >= ``ROWS`` or column >= ``INNER``.

An element that meets several conditions raises only the first of ROW_ORDER, INDEX_RANGE and
ROW_OVERFLOW.

A dropped element changes neither the current row nor the element count of that row, and C is
the result of the elements that were kept. A B element whose column is >= ``COLUMNS`` also sets
INDEX_RANGE, and its product is still merged. A B column of 0xFFFF is read as a marker, so that
product gives no C element.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``spgemm_input``
     - Takes one A element a cycle and deals the k-th element of each row to lane k over one
       98-bit item bus with a per-lane valid. It checks rows and ranges and raises the input
       errors.
   * - ``spgemm_lane`` (x ``LANES``)
     - Holds a 2-entry item FIFO and two 256-bit line buffers (slots 0 and 1). It requests the
       lines of its B row in order, at most two outstanding, multiplies each B element by its A
       value in a 2-stage multiplier and writes {row, B column, product} into its queue, a
       128 x 64 1R1W SRAM.
   * - ``spgemm_cache``
     - The B-row cache: 4 ways, 128 sets of 32-byte lines, tags in two 128 x 64 SRAMs, data in
       eight 64 x 256 SRAMs, true LRU in flops, 8 misses outstanding on the AXI read master.
   * - ``spgemm_merge_tree``
     - ``LANES`` - 1 merge nodes combining the queue heads by key.
   * - ``spgemm_fold``
     - Sums the runs of equal keys at the root, one product a cycle, and drops markers.
   * - ``spgemm_output``
     - Registered C stream with a skid buffer. ``c_ready`` reaches only flops.
   * - ``spgemm_regs``, ``spgemm_control``
     - APB registers in the ``apb_clk`` domain, and the start, status and reset crossings.
   * - wrappers
     - ``spgemm_sram_data``, ``spgemm_sram_tag``, ``spgemm_sram_queue``, ``spgemm_sync``,
       ``spgemm_reset_sync`` and ``spgemm_clock_mux``. Every macro, synchronizer and clock mux
       sits behind one. Clock gates are inferred by synthesis.

Input stage
~~~~~~~~~~~

Every lane receives exactly one item for each row of A that has at least one element: the
element itself, or an empty-row mark when the row has fewer elements than the lane number + 1.
The marks of row R are sent when the first element of the next row is seen, or when the last of
the ``NONZEROS`` elements has been taken. After the last element and its row's marks, every lane
receives a final item. Items are of kind element (0), mark (1) or final (2).

Marks are sent to every lane that needs one at once (a multi-hot valid), without waiting for
room in the other lanes. Each lane takes its mark when it has room, and the input stage clears
that lane's valid bit as it is taken. The element that opens the next row follows when every
lane has taken its mark, so the marks of row R reach every lane before any item of row R + 1.
This keeps the merge tree moving when one lane finishes a row early while another lane's B row
fills its queue.

Lanes
~~~~~

For an element, a lane fetches the B row's lines through the cache and writes one queue word per
B element, in B order. For an empty B row (length 0), or a mark, it writes the marker {row,
0xFFFF}. For the final item it writes the final marker. A lane thus writes, for every row, its
products or a row-end marker, and at the end the final marker. Because markers travel in the
queue words, they can never overtake data.

Merge tree
~~~~~~~~~~

A node pops only when both of its inputs show a head. The smaller key goes out. On equal keys
that are both markers, both are popped and one marker is sent on, so the decision still compares
two 32-bit keys. Other ties take the left input first. The left side holds the lower lane
numbers, so a run of equal keys reaches the fold in lane order. A node forwards a marker only
when it is the smaller head, and a lane that has nothing in a row still releases its node
through its marker. The pop decision (compare two keys, select, advance the head) takes one cycle
and cannot be pipelined. Each node has a 2-entry output queue, and its room is taken from the
queue's second entry alone, so a pop from above never reaches the children in the same cycle.

Fold and output
~~~~~~~~~~~~~~~

The fold takes one word a cycle. A marker, or a new key, ends the current run. Products in odd
and even positions of a run are added into two partials by a two-stage adder in a two-cycle loop,
and a second two-stage adder joins the partials when the run ends. A run of one product bypasses
both adders. The fold and the output stage hold together while the output stage is full, so the
loop keeps its spacing through a stall. The final marker ends the pass once the last C element
has been taken.

Registers
~~~~~~~~~

The registers hold the sizes, the nonzero count, start, status, error flags and the counters of
the last completed pass. They sit in the ``apb_clk`` domain. The map is in the interface
document, Registers.

Cache
-----

The cache serves lookups from the lanes and fills from the AXI read channel in one in-order
pipeline, one operation a cycle, so tag and data state are read and written in one order. The
address of a line maps as follows.

==========  ======================================
item        bits
==========  ======================================
set         line[6:0]
tag         line[31:7], stored as {valid, tag}
data bank   line[2:0]
bank word   {set[6:3], way}
==========  ======================================

Consecutive lines of a B row therefore fall into consecutive banks. Tag SRAM 0 holds ways 0 and
1 and tag SRAM 1 holds ways 2 and 3. Each is single-port and has no write mask, so every lookup
reads both and a tag write rewrites a whole word.

A lane raises a request (line and slot) from a flop. Stage 0 is given, in this order of
priority, to a fill's second slot, the sweep, a fill's first slot and then one lookup, chosen by
round robin among the requesting lanes. Fills go ahead of lookups, so ``m_axi_rready`` depends
only on the fill register being free. One 256-bit read bus carries every line to the lane buffers.
It is enough because the tag port allows one lookup a cycle, and a line of eight elements feeds
eight products against the root's one.

The miss table has 8 entries. An entry holds the line, its waiting list (one bit for each lane,
with that lane's slot) and whether it is open. Its index is the AXI ID. A miss that meets an open
entry for its line joins it. A miss with a free entry allocates the lowest free one and queues
the AR, and ARs leave in allocation order. A lane waits at most once on an entry, because the read
bus carries one slot a lane. A miss answered by ``retry`` re-requests the same line and slot.

Stage 0
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup         granted (round robin over the lanes that request), reads both tag words of its
               set
fill slot 1    reads both tag words of the fill's set
fill slot 2    follows slot 1 in the next cycle and writes back the tag word that holds the
               victim way, with {valid, tag} of the new line (valid 0 for an error fill)
sweep          writes both tag words of one set invalid, one set a cycle for 128 cycles
=============  ===============================================================================

Stage 1
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup         tag words arrive, the four ways are compared with the tag, the line is compared
               with the open miss-table entries
fill slot 1    tag words arrive, the victim is chosen (the lowest invalid way, else the least
               recently used way) and passed to slot 2 for its tag write
=============  ===============================================================================

Stage 2
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup, hit    way selected, LRU updated (the way becomes most recently used)
lookup, miss   joins the open entry for its line, else allocates a free entry and queues the
               AR, and ``retry`` pulses if the table is full or the lane already waits on the
               entry
fill slot 2    closes its miss-table entry and takes its waiting list, LRU updated, AXI_RESP
               or AXI_LAST raised for an error fill
sweep          clears the LRU bits of its set
=============  ===============================================================================

Stage 3
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup, hit    reads bank line[2:0] at word {set[6:3], way}
fill slot 2    writes the line from the fill register into the bank at {set[6:3], way} and
               loads it into the read register, which frees the fill register
=============  ===============================================================================

Stage 4
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup, hit    the bank output is selected into the read register
fill slot 2    the line waits in the read register (slot 1, one stage ahead, reads no bank)
=============  ===============================================================================

Stage 5
~~~~~~~

=============  ===============================================================================
operation      action
=============  ===============================================================================
lookup, hit    drives the read bus to the requesting lane and slot
fill slot 2    drives the read bus to every lane and slot in its waiting list
=============  ===============================================================================

The read bus carries ``bus_valid``, the line, one deliver bit and one slot bit a lane, and
``bus_hit`` (1 for a hit, 0 for a fill), all from registers. A lane writes the line into its
buffer at the end of stage 5 and can use it in the next cycle.

Fill ordering
~~~~~~~~~~~~~

A fill's slot 2 closes its entry in stage 2, the stage in which lookups match the miss table,
so a lookup for the line either finds the entry still open or reads the tag that the fill
wrote. Let slot 1 hold stage 0 in cycle t.

* A lookup for the line granted in cycle t - 1 or earlier reaches stage 2 by cycle t + 1 and
  joins the open entry, so it is in the waiting list and receives the line in cycle t + 6.
* A lookup granted in cycle t + 2 or later reads the tag that slot 2 wrote in cycle t + 1. It
  hits, or, after an error fill, misses and allocates a new entry, because the old one closed in
  cycle t + 3.
* A lookup granted before the fill reads its bank in stage 3, by cycle t + 2, before the fill's
  data write in cycle t + 4, so a hit on the victim way returns the old line.

Every operation uses the data banks only in stage 3 and the bus only in stage 5, so the bus never
has two drivers and a bank never sees two accesses in one cycle. Every waiting lane takes the
line from the bus in the fill's cycle, so no waiting lane replays.

A fill whose ``rresp`` is not OKAY, or whose ``rlast`` is low, still delivers its beat to the
waiting lanes so that the pass ends, but writes the tag invalid and sets AXI_RESP or AXI_LAST.
The next request for the line misses and reads it again.

The sweep runs after every core reset and at a pass start with INVALIDATE. It takes 128 cycles,
writes both tag words of every set invalid and clears the LRU state. No request is granted
during the sweep.

Hit latency
~~~~~~~~~~~

Latency is counted from the cycle in which the lane raises its request (cycle 0 if it is granted
at once). Without conflict the stages are: request granted and tag read started (0), tag
compare and way select (1 and 2), data SRAM read (3), bank select into the read register (4)
and bus to the lane buffer (5), so the line is usable in cycle 6 at the latest.

A conflict cycle is a cycle in which a lane holds its request and is not granted, because another
lane's lookup, a fill slot or the sweep holds stage 0. Since the banks are used only in stage 3,
no other conflict exists. Round robin bounds the wait behind other lookups at ``LANES`` - 1
cycles. A hit must satisfy latency - conflict cycles <= 6. An RTL assertion checks in every
simulation that a granted lookup that hits drives the bus exactly 5 cycles after its grant, and a
bench assertion measures every hit from its request. The ``CONFLICTS`` register counts conflict
cycles summed over the lanes.

Start, status and resets
------------------------

Start handshake
~~~~~~~~~~~~~~~

A START write sets BUSY in the APB domain at once and clears DONE and ABORTED, so a status read
in the next transfer already shows the pass. While BUSY is set, START and the size and count
registers are locked, and writes to them end with ``apb_pslverr`` and change nothing.

The start request to the core rises three ``apb_clk`` cycles after the START write. The APB
reset synchronizer asserts its reset at the latest on the third edge after ``apb_rst_n`` falls,
so an APB reset that falls during the START write clears the pending request before it rises.
A write that the bus never completed therefore cannot start a pass.

The request is a four-phase handshake. The core accepts it only when it is idle and ready, that
is, out of reset, past the sweep that follows a reset, and having seen the request low since
that reset. On acceptance the core copies the configuration, toggles its pass sequence bit and
raises its acknowledge. The APB side drops the request when it sees the acknowledge, and the
core drops the acknowledge when it sees the request low. The configuration crosses as data held
stable by the BUSY lock and qualified by the request.

Status and the pass sequence bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps two bits. The pass sequence bit toggles when a start is accepted, and the done
sequence bit takes its value when the pass is done, so the core runs a pass while the two
differ. Both cross as levels, together with the core's ready level. On a START write the APB
side expects the inverse of the done sequence bit it sees. It clears BUSY and sets DONE only
when the crossed done sequence bit equals that expected value, so the done of an earlier pass
can never end a new one. The done sequence bit is taken one ``apb_clk`` cycle later than the
ready level, so that a bit cleared by a core reset is never read as a pass done.

The core holds the counters and the error flags of a pass from its done until the next start.
The APB side copies the counters, and ORs the error flags into ``ERRORS``, in the cycle in which
it sets DONE.

After an APB reset, the APB side loads its expected value from the core's pass sequence bit, and
BUSY from whether the core is running a pass, before it accepts START. NOT_READY is set until
then. Without the reload, the old done of the previous pass could match the reset value of the
expected bit and clear BUSY of the next pass at once.

When the APB side sees the core's ready level low while BUSY is set, it withdraws its start
request, clears BUSY and sets ABORTED. Because the core ignores the request until it has seen it
low, a request that was still high across a core reset cannot start a pass afterwards. START is
refused (NOT_READY) while the core is not ready and while the handshake has not settled (the
pending start, the request or the acknowledge is still up).

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Both resets assert and release synchronously through a two-stage synchronizer in their own
domain (``reset`` in the core, ``apb_reset`` in the APB domain), because ASAP7 scan flops have
no asynchronous reset. The core's reset state reaches the APB side as its ready level, which is
low from the first cycle of ``reset`` to the end of the following sweep. The APB reset reaches
the core as the start request, which ``apb_reset`` clears. The handshake outputs (``a_ready``,
``m_axi_arvalid``, ``m_axi_rready``, ``c_valid`` and ``apb_pready``) are also forced low by
their domain's raw reset pin, so that no transfer is offered or taken before the synchronized
reset arrives. No port accepts a transfer while the logic behind it is in reset.

* A core reset alone aborts the pass. The A, AXI and C ports stop at once, every pipeline and
  queue of the core is cleared, the miss table is emptied, and the cache is swept after the
  release. The APB side reports the pass as ABORTED and refuses START until the sweep has ended.
  The registers keep their values, and the counters and errors of the aborted pass are lost.
* An APB reset alone clears the registers and holds ``apb_pready`` low. A running pass goes on
  with its own copy of the configuration. If the pass is still running when the APB side leaves
  reset, STATUS shows BUSY until its done is seen and then DONE, with the counters and errors of
  that pass. If it ended during the APB reset, STATUS shows the block idle, with neither BUSY nor
  DONE, and the counters read 0.
* Both resets together leave the block idle with the registers at their reset values, and START
  is refused until the sweep has ended.

Both clocks must run while either reset is low. Outside reset, either clock may stop.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset synchronizer samples its raw reset as data. Either edge of the pin reaches the domain
after two or three clock edges, three when the first stage resolves late. A pin held low for n
cycles therefore gives at least n - 1 cycles of synchronized reset. The lengths below are
counted so that each step takes effect while the pin is still low, without relying on the delay
of the release.

``rst_n`` must be low for at least 16 ``clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ``clk`` cycles
   * - ``reset`` asserted through the two-stage synchronizer (2, plus 1 for a late first stage)
     - 3
   * - one cycle of ``reset`` clears the port flops, every pipeline and the start handshake,
       while the pin still holds the handshake outputs low
     - 3 + 1 = 4
   * - the ready level, low from the first cycle of ``reset``, sampled cleanly by the first stage
       of its ``apb_clk`` synchronizer: one ``apb_clk`` period (10 ns) plus one cycle for the
       sampling window
     - 3 + 8 + 1 = 12
   * - specified (two ``apb_clk`` periods)
     - 16

The APB side must see every core reset, or it would keep its start request high, and the core,
which waits to see the request low, would never start again. The 4 cycles of margin keep this
true for an ``apb_clk`` period up to 15 ns. In addition, the ready level stays low through the
128-cycle sweep after the release (160 ns, 16 ``apb_clk`` periods), so the APB side would see
the reset even after a shorter pulse. The sweep adds nothing to the reset length, because lane requests wait and
START is refused until it ends. The APB side acts on what it has seen after the core has left
reset, which the handshake rules allow.

``apb_rst_n`` must be low for at least 4 ``apb_clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ``apb_clk`` cycles
   * - ``apb_reset`` asserted through the two-stage synchronizer (2, plus 1 for a late first
       stage)
     - 3
   * - one cycle of ``apb_reset`` clears the ``apb_pready`` flop, BUSY, the pending start and the
       request, while the pin still holds ``apb_pready`` low
     - 3 + 1 = 4
   * - needed and specified
     - 4

The configuration registers are cleared in the second cycle of ``apb_reset``, one cycle after
BUSY, so that they stay stable for a core that accepts the request in the first. The release
also passes the synchronizer, so a 4-cycle pulse gives at least 3 cycles of ``apb_reset``, which
covers this. The core samples the falling request at 800 MHz, well within 4 ``apb_clk`` cycles
(32 ``clk`` cycles). A reset that falls during a START write clears the pending request on the
third edge at the latest, the edge at which the request would have risen. The synchronizers of
the core's levels have no reset and keep sampling, so the expected bit can be loaded in the first
cycle after ``apb_reset`` ends.

Clocks and crossings
--------------------

``clk`` (800 MHz) reaches every core register, all SRAMs and the output stage. ``apb_clk``
(100 MHz, asynchronous to ``clk``) reaches only ``spgemm_regs`` and the APB halves of the
crossings.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - signal
     - direction
     - scheme
   * - ``rst_n``, ``apb_rst_n``
     - pin to own domain
     - two-stage reset synchronizer
   * - start request
     - APB to core
     - two-stage synchronizer, four-phase handshake
   * - configuration and INVALIDATE
     - APB to core
     - data held stable by the BUSY lock, qualified by the request
   * - ready level, acknowledge, pass sequence and done sequence bits
     - core to APB
     - two-stage synchronizers, levels
   * - counters and error flags of the pass
     - core to APB
     - data held stable from done until the next start, qualified by the done sequence bit

Every crossing path and every asynchronous input is bounded by ``set_max_delay`` 1.25 ns. The
synchronizers' first stages have no reset and are the only registers that are not scan flops.
With ``test_mode`` high, ``spgemm_clock_mux`` gives the ``apb_clk`` registers ``clk``.

Design for test
---------------

Every register except the synchronizers' first stages is a scan flop (ASAP7 SDFH). Scan is
inserted after synthesis into 16 chains balanced to within one flop, on ``scan_in[15:0]`` and
``scan_out[15:0]``. The chains shift on ``clk`` at 100 MHz with ``scan_en`` high. ``test_mode``
is static. When it is high, the ``apb_clk`` registers take ``clk`` through the clock mux, so
every chain is in one domain. The mux's ``clk`` leg joins the ``clk`` tree at the net from which
the APB registers are clocked at the other registers' mean arrival, and the flow repairs hold in
shift mode as well as in the functional mode. Clock gating is inferred by synthesis (ICGx1) on every register
group that has an enable, and the scan insertion joins each gate's test enable (SE) to
``scan_en``, so every gate is open while the chains shift.

The chains are stitched by location after global placement, each in a strip of the core from
the south edge up and back. After the clock tree each run of 12 flops in a chain is sorted by
the clock arrival at the flops, latest first, so that a shift path inside the run never goes
from an early clock to a later one and needs no hold buffer. The listing of the chains is
written with the database.

In ``func``, ``test_mode`` and ``scan_en`` are held low by case analysis. In ``shift``, only
``test_mode`` is held (high) and ``scan_en`` is left free. The paths between APB and core
registers are then clk-to-clk paths in both shift and capture and are timed with setup and
hold. In ``func`` they are only bounded by the crossing limit.

Floorplan
---------

Size
~~~~

The outline is a rectangle near 4:3 at 56% utilization, counted as standard-cell area plus
macro area over core area on the scan-inserted netlist. At ``LANES`` = 7 the macros are as
follows.

=============================  =====  ================  ==========
macro                          count  size (um)         area (um2)
=============================  =====  ================  ==========
fakeram7_64x256 (data)         8      33.25 x 46.80     12,449
fakeram7_128x64 (tags)         2      16.72 x 21.60     722
fakeregfile_128x64 (queues)    7      8.36 x 33.60      1,966
total                          17                       15,137
=============================  =====  ================  ==========

The plan estimated about 9,500 um2 of cells. The scan-inserted netlist of commit 5518e5e has
8,368 um2 of cells at the floorplan, so the core area is (15,137 + 8,368) / 0.56 = 41,973 um2.
At 4:3 the core width is sqrt(41,973 x 4 / 3) = 236.6 um and the height 177.4 um. The flow places
the core on the row and track grid at 236.57 x 177.39 um (4,381 sites by 657 rows) inside a die
of 240.89 x 181.71 um, with a margin of 2.16 um, which gives 56.0% at the floorplan and 57.0%
after placement. Since the RTL freeze the floorplan script takes these sizes as numbers, so a
change to synthesis moves the utilization that the floorplan check reports and never the
outline. The die area of 43,773 um2 is held by the sign-off limits as a goal of at most
43,780 um2.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5518e5e, the last commit that changed ``rtl/``, with the outline
above: die 240.89 x 181.71 um, core 236.57 x 177.39 um. Later RTL changes need a reason from a
report, a review or a failing test, and the outline stays fixed.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - region
     - contents
   * - north band
     - The eight data SRAMs in two rows of four, each row as two facing pairs (MY, then R0)
       around two vertical channels, and along the north edge a strip of rows for the AR and R
       flops, the fill register and the miss table.
   * - channels
     - Write-data fan-out, hold buffers and the first levels of the bank read multiplexer.
       The outer data SRAMs stand 14 um in from the core edge and the inner ones one halo
       apart, so the two channels take the rest of the row, about 36 um each. Partial
       placement blockages hold logic in the channels, at their south mouths and in the seam
       between the rows to 45% during global placement.
   * - read multiplexer
     - Each facing pair of banks is selected first, then the two pairs of one channel (banks
       0, 1, 4 and 5 west, 2, 3, 6 and 7 east), so that only one 256-bit result leaves each
       channel. The read register is placed where the two channels' results meet. Synthesis
       keeps the group outputs, because with one flat multiplexer it mixed banks of both
       channels in one gate and sent every bank's read data across the SRAM rows.
   * - centre
     - Tag SRAMs, tag compare, LRU and pipeline control, below the data SRAMs. The read bus runs
       east to west under them.
   * - south band
     - The lanes as columns, lane 0 to the west, each with its queue SRAM at its foot, pins
       facing the lane.
   * - west
     - Clocks, resets, APB registers and the input stage. The A item bus runs east over the
       lanes.
   * - south-east
     - Merge tree root, fold and output stage, near both the base result pins (east) and the
       ECO result pins (south, east half).

The signal pins of all three macros are on their left edge in M4, so every macro is placed R0
or MY with its pins toward a channel. The two data rows are 93.6 um high, which leaves the
south half of the core to the tags and the lanes. The tag SRAMs stand four rows below the data
SRAMs' halo, so that every rail between them runs out to a strap.

Pins
~~~~

=====================  ===============================================  =====
edge                   ports                                            pins
=====================  ===============================================  =====
west                   clocks, resets, A stream, APB                    183
north                  AXI AR and R                                     319
east, lower half       C stream (base revision)                         66
south, west half       ``scan_in``, ``scan_out``, ``scan_en``,          34
                       ``test_mode``
south, east half       C stream in the ECO, kept free in the base       66
=====================  ===============================================  =====

The north edge is the densest, with 319 pins on about 245 um. The R capture flops are the first
cells behind their pins with no logic between, and ``m_axi_rready`` comes from a flop.

Power plan
----------

The standard-cell rails are on M1 and M2, straps on M5 and M6, and the top mesh on M8 and M9. M7
is used for power only under the vias from M8 to M6. The block's supply pins are on M9. The
macro power pins (M4) are reached from M5 straps over each macro. Signals are routed on M1 to M7.

The static IR drop must stay within 3% on each rail at the power of the sustained workload. The
macros are counted at 4 mW for each 64 x 256, 2 mW for each queue and 1.5 mW for each tag SRAM,
which is 8 x 4 + 7 x 2 + 2 x 1.5 = 49 mW at ``LANES`` = 7. The SRAM Liberty is a single typical
view, so the SRAM figures, and every result that rests on them, are estimates.

Clock tree
----------

One tree is built from ``clk`` on the west edge, and every register is one cell below its sinks.
Each clock gate is cloned by location, one clone for each cluster of at most 16 of its
registers within 30 um, and the clone stands at its cluster's centre. The ungated registers get
leaf buffers in the same way. The tree builder builds only the trunk to these leaf cells,
without dummy loads. Each leaf cell is sized for its cluster's load and then upsized, one step
at a time and two at most, while its output slew is over 45 ps at SS or its output is later than
the median of the leaf cells. The gated groups therefore come out balanced by construction, and
no group is delayed afterwards.

The SRAM clock pins get buffers of their own on the two lowest trunk levels, on the net that
clocks each SRAM nearest 40 ps before the registers that talk to it. The SRAM inputs need 50 ps
of hold, 60 ps with uncertainty, while a scan flop's fast clock-to-output is about 30 ps.
Clocked together, each of the about 2,800 live SRAM inputs (8 x 264 on the data SRAMs, 2 x 73 on
the tags and 7 x 80 on the queues) would need about three hold buffers. The early clock spends
40 ps of the ample setup slack of those inputs instead, and SRAM reads gain it. The hold buffers
that remain are counted per channel after the tree. Clock nets are routed on M5 to M7 with
double spacing, and every clock cell is LVT.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - value
   * - ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``apb_clk``
     - 10 ns
   * - uncertainty
     - 38 ps setup, 10 ps hold, on both clocks
   * - corners
     - setup and hold at SS (0.63 V, 100 C) and at FF, with 5% OCV on cells and nets and 10%
       on the SRAMs
   * - A stream (``a_*``)
     - 500 ps outside the block, input and output
   * - AXI AR (``m_axi_ar*``)
     - 625 ps
   * - AXI R (``m_axi_r*``)
     - 560 ps (ECO 685 ps on the inputs, ``m_axi_rready`` stays at 560 ps)
   * - C stream (``c_*``)
     - 500 ps (ECO 625 ps on the outputs, ``c_ready`` stays at 500 ps)
   * - APB (``apb_p*``)
     - 5 ns
   * - scan ports in ``func``
     - 500 ps
   * - every timed port in ``shift``
     - 5 ns
   * - crossings and asynchronous inputs
     - at most 1.25 ns (``set_max_delay``)
   * - driver and load
     - BUFx4_ASAP7_75t_R, 4 fF
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted, LVT for flops and clock buffers

A budget is the delay outside the block, with a minimum of 0 for hold. It counts from the mean
clock arrival at the registers of the block, and it holds for every port of the interface,
including the handshake signal that runs the other way (``a_ready``, ``m_axi_arready``,
``m_axi_rready`` and ``c_ready``), except where the table gives the handshake its own figure.

ECO revision
------------

The next top-level floorplan places the result writer below the block. The ECO revision
``spgemm_eco`` is a script on the routed base database and makes these changes:

* The C stream pins move to the east half of the south edge, in the same order.
* The budget of the C stream's outputs (``c_valid``, ``c_data``) tightens to 625 ps and that
  of the AXI R inputs to 685 ps. ``c_ready`` and ``m_axi_rready`` keep 500 and 560 ps.

The clock tree is frozen: no clock cell is added, removed, resized or moved, and every flop's
clock arrival stays within 5 ps of the base. The SRAMs and the outline stay in place, and at
most 2% of the cells are added or moved. The RTL is unchanged, and the ECO netlist is proved
equivalent to it. The ECO is signed off under the same limits with the new budgets. Because the
R capture flops sit behind their pins and ``m_axi_rready`` comes from a flop, the R budget needs
no new cells.

Verification
------------

A bit-exact reference model in Python is written from this document. It writes the vectors of
the testbench to tests/cases/.

Two Murphi models check the cache protocol at the smallest size at which requests collide, and
run with ``make model`` outside CI. The message model (``cache_messages``) covers lane requests,
the miss table with joins and retries, AXI reads returning in any ID order, and fills with OKAY
and error responses, at 2 lanes of 2 buffers, 3 lines in one set, 2 ways and 2 miss-table
entries (3.8 million states, about 150 s). The pipeline model (``cache_pipeline``) follows the
six stages cycle by cycle with the tag port, one data bank and the read bus as resources, the
fill's two slots and a sweep of 2 sets, at 2 lanes of 1 buffer and 1 miss-table entry (43,000
states, 10 s). Both check that every lookup gets the right version of its line, that no waiter
is lost and that no state deadlocks, and the pipeline model also checks one bus driver and one
bank access a cycle. Both pass with
the rules of this document. The models' own notes list what each leaves out (the pipeline model
has no second line buffer and a single miss-table entry, because larger sizes did not finish in
five minutes).

The models fail on these variants, and the rule of this document comes from them: the fill
closing its miss-table entry in stage 0, 3 or 5 instead of stage 1 or 2 (a lookup joins an entry
whose line has already been delivered, and its lane waits forever), the fill driving the bus in
stage 1 (two bus drivers), and an error fill writing its tag valid. They also settled that an
error fill takes the normal victim way and writes it invalid, that a closed entry's index may be
reused as an ARID while the old fill is still in stages 3 to 5, and that bank conflicts cannot
occur because every bank access is in stage 3. The lost-waiter case is exercised in the cache's
unit testbench (``make unit-cache``), where lookups land right behind failed fills, and the top
testbench covers an error response followed by the same pass (run ``apb``).

The self-checking testbench is written from this document and the interface document, by an
engineer other than the RTL's author. It has at most 12 runs taking under 40 s together.

============  ====================================================================================
run           content
============  ====================================================================================
workload      sustained rows of exactly ``LANES`` nonzeros, B rows of 8 to 64 elements, all in the
              cache after a first pass, ``c_ready`` high. It prints ``FIGURE products_per_kcycle
              N`` for the second pass (1,000 x PRODUCTS / PRODUCT_CYCLES, goal at least 990) and
              the conflict cycles.
random        random matrices with random stalls on A and C and random AXI latency, about 10%
              empty B rows
thrash        cache thrash with the miss table full and AXI responses out of order, the merge
              deadlock case of one lane stalled on a long B row, and one-line passes whose miss
              count is checked exactly against a true-LRU model
equal_keys    equal keys on every lane, with stalls inside runs
arithmetic    corner values of the product and sum, a single -0 product
long_rows     rows longer than ``LANES`` (ROW_OVERFLOW)
apb           register access, refusals, sizes above 65,535, status read after START
reset_core    core reset alone in mid-traffic
reset_apb     APB reset alone in mid-traffic and while idle, with the sequence-bit case
reset_both    both resets together at the minimum lengths, from a random state
reset_start   core reset at each of 100 offsets around a START, APB reset around the write
              that ends START
============  ====================================================================================

The reset runs use the minimum lengths, cover every cycle of a transfer between the clocks, and
make an access in the first cycle after each reset. Every run carries the hit-latency assertion
and the AXI protocol assertions. The RTL carries assertions of one read-bus driver and one bank
access a cycle.

The project's own scripts cover the scan shift simulation through every chain, a four-state
simulation (Icarus) in which no control output is unknown after reset, utilization, Vt mix,
port-register skew, the floorplan and scan targets, and the ECO's limits on moved cells and
clock arrival. Everything else is checked by the ``signoff`` command.

Mutants without a test
~~~~~~~~~~~~~~~~~~~~~~

The mutation check of the ``signoff`` command runs the top testbench, because every further
bench must stand on the same top, and it draws its mutants in the flattened ``spgemm``. Three
mutants of the default draw change no behaviour that the interface defines and are left as
survivors.

======  ===========================  ====================================  ======================
mutant  module                       change                                only shown by
======  ===========================  ====================================  ======================
18      ``spgemm_output``            load condition of the C data          ``c_data`` while
                                     register (``skid_valid | accept``)    ``c_valid`` is low
                                     stuck at 1                            after a core reset
28      ``spgemm_cache``             ``sweep_active`` stuck at 0 in the    an AXI beat taken
                                     grant of a fill's first slot          during a sweep
30      ``spgemm_cache_miss_table``  bit 2 of the entry index inverted     a miss-table entry
                                     in the invalidation's clear of the    open at a pass start
                                     waiting lists, which skips entry 6
                                     and clears entry 2 twice
======  ===========================  ====================================  ======================

Mutant 18 loads the C data register whenever the output register is free, and not only when an
element moves into it. The fold's output register changes only when it takes a new element and
raises its valid, and by the time that valid is low the element has moved into the output stage.
Outside reset the extra load therefore writes the value that the C data register already holds.
Only a core reset that catches elements between the fold and the port leaves the two registers
apart. The mutant then shows the fold's element on ``c_data`` until the next pass offers its
first element, where the design shows the element that was in the output stage. The interface
document (Ports, C stream) leaves ``c_data`` undefined in reset, lets ``rst_n`` remove the
element on offer and gives ``c_data`` no meaning while ``c_valid`` is low. A test that caught this
mutant would pin a value that the interface leaves open. The design itself can change ``c_data``
across a core reset, for example when ``c_ready`` is high as the reset arrives.

Mutant 28 lets a fill's first slot take stage 0 while the sweep runs, which needs a beat in the
fill register during a sweep. The sweep runs after a core reset and at a pass start with
INVALIDATE, and because no request is granted during it, no read is issued in it. ``rst_n`` is
also the ARESETn of the AXI port and ``m_axi_rid`` must name an outstanding read, so no beat can
arrive in the sweep after a core reset. A pass starts only when the previous one is done, that
is, when the fold has taken the final marker. Every lane writes its final marker after it has
consumed every line it requested, and every open miss-table entry has at least one lane in its
waiting list. Every entry has therefore been closed by its fill before a pass starts, and no read
is outstanding in its sweep either.

Mutant 30 keeps the waiting list of entry 6 through an invalidation. A waiting list is read only
while its entry is open, by a joining miss and by the fill that closes the entry, and every
allocation writes the list afresh. The invalidation comes with a pass start, when no entry is
open as shown above, and entry 6 is allocated again before its list is read.

The cache's unit testbench invalidates the cache with reads outstanding, a state that the block
never reaches. There the RTL's own assertion of one stage 0 operation a cycle fails on mutant 28,
and mutant 30 passes. Neither result counts in the sign-off check, which simulates the flattened
top without its assertions.
