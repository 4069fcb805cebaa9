Okanogan-SpGEMM interface
=========================

The block has five interfaces: the A stream in, the AXI4 read master that fetches lines of B,
the C stream out, the APB registers, and the scan port. A, AXI and C run on ``clk`` and APB on
``apb_clk``. Formats, arithmetic and the internal structure are given in the specification, and
the numbers there (formats, reset lengths, budgets) are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 9 25 34

   * - port
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - must run
     - core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - core reset, active low, also the ARESETn of the AXI port
   * - ``apb_clk``
     - 1
     - in
     -
     - must run
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - 1
     - in
     - async
     -
     - APB reset, active low
   * - ``a_valid``
     - 1
     - in
     - ``clk``
     - ignored
     - A element offered
   * - ``a_ready``
     - 1
     - out
     - ``clk``
     - low, at once from ``rst_n``
     - A element taken when high with ``a_valid``
   * - ``a_data``
     - 96
     - in
     - ``clk``
     - ignored
     - {row, column, value BF16, line, length}
   * - ``m_axi_arvalid``
     - 1
     - out
     - ``clk``
     - low, at once from ``rst_n``
     - read address valid
   * - ``m_axi_arready``
     - 1
     - in
     - ``clk``
     - ignored
     - read address taken
   * - ``m_axi_araddr``
     - 37
     - out
     - ``clk``
     - undefined
     - byte address {line, 5'b00000}
   * - ``m_axi_arid``
     - 3
     - out
     - ``clk``
     - undefined
     - miss-table entry, 0 to 7
   * - ``m_axi_arlen``
     - 8
     - out
     - constant
     - 0
     - one beat
   * - ``m_axi_arsize``
     - 3
     - out
     - constant
     - 5
     - 32 bytes
   * - ``m_axi_arburst``
     - 2
     - out
     - constant
     - 1
     - INCR
   * - ``m_axi_rvalid``
     - 1
     - in
     - ``clk``
     - ignored
     - read data valid
   * - ``m_axi_rready``
     - 1
     - out
     - ``clk``
     - low, at once from ``rst_n``, and for one cycle after ``reset``
     - read data taken when high with ``m_axi_rvalid``
   * - ``m_axi_rdata``
     - 256
     - in
     - ``clk``
     - ignored
     - one 32-byte line
   * - ``m_axi_rid``
     - 3
     - in
     - ``clk``
     - ignored
     - ID of the read that the beat answers
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - ignored
     - anything but OKAY sets AXI_RESP
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - ignored
     - low sets AXI_LAST
   * - ``c_valid``
     - 1
     - out
     - ``clk``
     - low, at once from ``rst_n``
     - C element offered
   * - ``c_ready``
     - 1
     - in
     - ``clk``
     - ignored
     - C element taken when high with ``c_valid``
   * - ``c_data``
     - 64
     - out
     - ``clk``
     - undefined
     - {row, column, value FP32}
   * - ``apb_psel``
     - 1
     - in
     - ``apb_clk``
     - access held
     - select
   * - ``apb_penable``
     - 1
     - in
     - ``apb_clk``
     - access held
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``apb_clk``
     - access held
     - write when high
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_clk``
     - access held
     - byte address, every bit decoded
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - access held
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - 0
     - read data, 0 outside a read and the cycle that follows it
   * - ``apb_pready``
     - 1
     - out
     - ``apb_clk``
     - low, at once from ``apb_rst_n``, and for two cycles after ``apb_reset``
     - high in every other cycle (no wait states)
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_clk``
     - 0
     - error response, valid when the access completes
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - ignored
     - scan chain inputs, used in shift only
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - undefined
     - scan chain outputs, from the last flop of each chain
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - must be low
     - shift when high, held low in functional use
   * - ``test_mode``
     - 1
     - in
     - static
     - must be low
     - high for scan test, held low in functional use

"At once from ``rst_n``" means that the output is ANDed with the raw reset pin, so it falls in
the same cycle as the pin, before the synchronized reset arrives, and stays low until the logic
behind it has left reset. "Ignored" inputs may take any value in reset. An ``apb_clk`` cycle
count after ``apb_reset`` counts from the first cycle in which the synchronized reset is low,
which is two or three edges after ``apb_rst_n`` rises.

Pin map
-------

The block comes in two revisions with the same ports: the base and the ECO revision
``spgemm_eco``, which differ only in the edge of the C stream. Pins on the west and east edges
are on M4 and pins on the north and south edges on M5, with at least two routing tracks (96 nm)
between neighbours. The C stream keeps one order in both revisions: ``c_valid``, ``c_ready``,
then ``c_data[0]`` to ``c_data[63]``, counter-clockwise along the outline, which is upward on
the east edge and eastward on the south edge. Coordinates are from the lower left corner of the
die (240.89 x 181.71 um), and the LEF of each revision gives every pin exactly.

Base
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - edge
     - ports
     - layer
     - C stream span
   * - west
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, A stream, APB
     - M4
     -
   * - north
     - AXI AR and R channels
     - M5
     -
   * - east, lower half
     - C stream
     - M4
     - pin centres y 83.87 to 90.11 um
   * - south, west half
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5
     -

ECO revision
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - edge
     - ports
     - layer
     - C stream span
   * - west
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, A stream, APB
     - M4
     -
   * - north
     - AXI AR and R channels
     - M5
     -
   * - south, west half
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5
     -
   * - south, east half
     - C stream
     - M5
     - pin centres x 232.04 to 238.62 um

The east edge has no pins in the ECO revision. Its C pins stand near the south-east corner,
below the output stage, and skip the tracks under the M5 supply straps, so their spacing is
two tracks except at a strap.

A stream
--------

An element is transferred on a rising ``clk`` edge at which ``a_valid`` and ``a_ready`` are both
high. ``a_ready`` comes from a flop and does not depend on ``a_valid``. ``a_data`` is sampled
only in a transfer cycle, so the block does not rely on ``a_valid`` staying high, and a source
that follows the AXI4-Stream rules is compatible.

``a_ready`` is low outside a pass. It rises a few cycles after the core accepts a start (not at
all when ``NONZEROS`` is 0) and falls after the ``NONZEROS``-th element has been taken. It may
fall at any time within a pass while the input stage is full.

The host must send rows in ascending order, each row's elements contiguous and at most
``LANES`` of them, and exactly ``NONZEROS`` elements in the pass. Elements that break these rules
are dropped and flagged as described in the specification, Pass.

AXI read
--------

The block makes only single-beat reads of one 32-byte line, with ``arlen`` 0, ``arsize`` 5 and
``arburst`` INCR. The AR and R channels follow AXI4.

* ``m_axi_arvalid`` comes from a flop. Once high it stays high, with ``araddr`` and ``arid``
  unchanged, until ``m_axi_arready`` is seen high.
* An AR is sent for every miss-table allocation, in allocation order. At most 8 reads are
  outstanding, one for each ID, and an ID is used again only after its beat has been taken.
* ``m_axi_rready`` comes from a flop and is high while the fill register is empty. After a beat
  is taken it stays low for at least five cycles, until the fill has written its data bank.
* ``m_axi_rid`` must name an outstanding read. Beats are taken in any ID order.
* A beat with ``rresp`` other than OKAY, or with ``rlast`` low, is still delivered to the lanes
  that wait for it, so the pass ends, but the line is not kept in the cache and the pass raises
  AXI_RESP or AXI_LAST.

C stream
--------

An element is transferred on a rising ``clk`` edge at which ``c_valid`` and ``c_ready`` are both
high. ``c_valid`` and ``c_data`` come from flops. Once ``c_valid`` is high it stays high with
``c_data`` unchanged until the element is taken, except that ``rst_n`` low removes it at once.
``c_ready`` may be low for any number of cycles and reaches only flops.

A pass sends one element for every (row, column) that received at least one product, in
strictly ascending order of {row, column}, with the value given by the specification,
Arithmetic. Sums of zero are sent. Markers are never sent. The pass is done only after its last
element has been taken.

APB
---

The APB port is APB3 (no ``pprot`` or ``pstrb``), with 12-bit addresses and 32-bit data. A
transfer is a setup cycle (``apb_psel`` high, ``apb_penable`` low) followed by an access phase
(``apb_psel`` and ``apb_penable`` high) that completes in the first cycle in which
``apb_pready`` is high. Outside reset ``apb_pready`` is always high, so every transfer takes two
cycles.

``apb_prdata`` and ``apb_pslverr`` are registered. They are decided from the address, the data
and the state in the cycle before the access completes (the setup cycle when there is no wait
state), and the write commits exactly the decision that its response reports. A refused write
(``apb_pslverr`` high) changes nothing.

Registers
---------

Every access is to a whole 32-bit word. Addresses not listed (including 0x00C and any address
with ``apb_paddr[1:0]`` not zero) are unmapped: a read returns 0 and a write is ignored, both with
``apb_pslverr`` high. Writes to read-only registers are ignored without an error. Unused bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - W
     - 0
     - bit 0 START, bit 1 INVALIDATE (sweep the cache before the pass). Reads 0. A write with
       START while BUSY or NOT_READY is refused. A write with START at 0 has no effect and no
       error.
   * - 0x004
     - STATUS
     - R
     - 0x8
     - bit 0 BUSY (a started pass has not ended), bit 1 DONE (the last started pass completed),
       bit 2 ABORTED (the last started pass was ended by a core reset), bit 3 NOT_READY (START is
       refused), bit 4 ERROR (``ERRORS`` is not 0)
   * - 0x008
     - ERRORS
     - R, W1C
     - 0
     - bit 0 ROW_OVERFLOW, bit 1 ROW_ORDER, bit 2 INDEX_RANGE, bit 3 AXI_RESP, bit 4 AXI_LAST.
       Sticky until written with 1.
   * - 0x010
     - ROWS
     - RW
     - 0
     - [15:0] rows of A and of C. A write with any of bits 31:16 set, or while BUSY, is refused.
   * - 0x014
     - INNER
     - RW
     - 0
     - [15:0] columns of A, which are the rows of B. Same rules as ROWS.
   * - 0x018
     - COLUMNS
     - RW
     - 0
     - [15:0] columns of B and of C. Same rules as ROWS.
   * - 0x01C
     - NONZEROS
     - RW
     - 0
     - [31:0] elements of A in the pass. A write while BUSY is refused.
   * - 0x020
     - CYCLES
     - R
     - 0
     - ``clk`` cycles in which the last completed pass was running, from the acceptance of its
       start to its done
   * - 0x024
     - PRODUCTS
     - R
     - 0
     - products taken by the fold in the last completed pass (markers excluded)
   * - 0x028
     - PRODUCT_CYCLES
     - R
     - 0
     - ``clk`` cycles from the fold's first product to its last, both included, in the last
       completed pass, and 0 when the pass has no product
   * - 0x02C
     - OUTPUTS
     - R
     - 0
     - C elements taken at the port in the last completed pass
   * - 0x030
     - CONFLICTS
     - R
     - 0
     - conflict cycles of cache requests, summed over the lanes, in the last completed pass
   * - 0x034
     - MISSES
     - R
     - 0
     - miss-table allocations (AXI reads) in the last completed pass
   * - 0x038
     - PARAMETERS
     - R
     - ``LANES``
     - [7:0] ``LANES``

The counters are 32 bits and saturate at 0xFFFFFFFF. They and the error bits of a pass are
updated in the cycle in which DONE is set, so ``ERRORS`` and the counters are complete when DONE
is read. An aborted pass updates neither.

STATUS reads 0x8 until the APB side has loaded the core's state after its reset, which happens
before ``apb_pready`` rises, so the first completed read already shows the loaded state.
NOT_READY is set while the core is in reset or in the sweep after its reset, before the core has
seen the start request low after its reset, and while a start handshake has not settled (from
the START write until the core's acknowledge has fallen again). After a core reset, NOT_READY
rises one ``apb_clk`` cycle before BUSY clears and ABORTED is set.

Host sequence
~~~~~~~~~~~~~

1. Wait until STATUS shows BUSY and NOT_READY low.
2. Write ROWS, INNER, COLUMNS and NONZEROS.
3. Write CONTROL with START, and with INVALIDATE if B has changed in memory.
4. Send the A elements and take the C elements.
5. Poll STATUS until BUSY is low. DONE means that every C element has been taken and that
   ``ERRORS`` and the counters belong to this pass. ABORTED means that a core reset ended it,
   and its C is void.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

* While ``rst_n`` is low, and while ``reset`` is active, ``a_ready``, ``m_axi_arvalid``,
  ``m_axi_rready`` and ``c_valid`` are low. After the release, ``a_ready`` and ``c_valid`` stay
  low until a new pass starts, and no AR is sent until a new pass misses. START is refused until
  the sweep after the reset has ended.
* While ``apb_rst_n`` is low, and until ``apb_pready`` rises after ``apb_reset``, every APB
  access is held in its access phase. The core's ports keep working.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two lanes request one line in one cycle
     - One is granted and the other waits one cycle (a conflict cycle). If the line is cached,
       both hit and are delivered in consecutive cycles. If not, the first allocates an entry
       and the second joins it, one AXI read is made, and both receive the line in the same bus
       cycle.
   * - two lanes request lines of one bank in one cycle
     - Same as any two requests: one waits a cycle. Every operation uses the banks only in stage
       3, so there is no bank conflict beyond the wait for stage 0.
   * - one lane requests a line in both slots
     - The second request that meets the open entry on which the lane already waits is answered
       with a retry, and the lane requests again later.
   * - a miss on a line whose fill is pending
     - The miss joins the open entry and receives the line with the fill. A lookup granted after
       the fill's tag write hits instead, and after an error fill it misses and makes a new read.
   * - a fill on a set that a lookup has just read
     - A lookup granted before the fill reads its bank before the fill writes it, so a hit on
       the victim way returns the old line. A lookup granted after the fill sees the new tag.
   * - a lookup that meets an error fill as it delivers
     - A lookup that matched the entry before the fill closed it receives the error beat with the
       fill. A later lookup finds the tag invalid and the entry closed, and makes a new read.
   * - a miss with all 8 entries open
     - The lookup is answered with a retry and the lane requests again later. No request is
       lost.
   * - AXI beats in any ID order
     - Accepted. Each beat fills the entry named by its ID, and fills are processed in the order
       in which the beats are taken.
   * - START while BUSY or NOT_READY
     - Refused with ``apb_pslverr``. Nothing changes.
   * - size or count write while BUSY, or a size above 65,535
     - Refused with ``apb_pslverr``. The register keeps its value.
   * - W1C of an ERRORS bit whose access phase ends on the edge on which a pass sets the bit
     - The bit stays set. A W1C whose access phase ends later clears it.
   * - STATUS read in the cycle in which DONE is set
     - Shows the state of the cycle before the read completes, so either BUSY or DONE. The next
       read shows DONE.
   * - APB access during the APB reset
     - Held in its access phase with ``apb_pready`` low, and completed after the reset with the
       reset state and the loaded core state.
   * - APB access during a core reset
     - Served normally. STATUS shows NOT_READY, and ABORTED if a pass was running. START is
       refused. Size and count writes are accepted when BUSY is low.
   * - APB reset during a START write
     - A START write that the reset cuts is not completed and starts no pass. One that the master
       holds through the reset completes after it against the reset registers, so a pass with
       NONZEROS 0 starts if the core is idle. A reset that falls within three ``apb_clk`` cycles
       after a completed START write can cancel the pass, and STATUS then shows the block idle.
   * - core reset during the start handshake
     - The pass is reported ABORTED and does not run, even if the request was still high when
       the core left reset.
   * - A transfer around a core reset
     - An element taken before ``rst_n`` falls belongs to the aborted pass. In the cycle in which
       ``rst_n`` falls ``a_ready`` falls with it, so whether the source sees a transfer in that
       cycle depends on the timing of the pin. The source must be reset with ``rst_n`` as well,
       or discard the pass. No element is taken until a new pass starts.
   * - C transfer around a core reset
     - ``c_valid`` falls with ``rst_n``. The element on offer is withdrawn, and the C of the
       aborted pass is void. No element is offered until a new pass has results.
   * - AXI transfers around a core reset
     - ``m_axi_arvalid`` and ``m_axi_rready`` fall with ``rst_n``. The AXI port of the
       interconnect is reset with ``rst_n``, so no beat of a read sent before the reset arrives
       after it.
