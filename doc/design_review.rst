Design review
=============

The plan was reviewed before design work, and the revised plan a second time. Each fault found
is listed once with its failing case. Rows 1 to 13 are the findings on the plan and rows 14 to 19
those on the revised plan. Rows 20 to 24 are the findings on the plan of release 1.1, the clock
network balanced by construction. The covering runs are those of the testbench, the Murphi
models of the cache, the RTL assertions, the sign-off timing and the flow's own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - An element selects an empty B row, so its lane writes nothing for that row. The node above
       never pops, the other queue fills and the pass hangs.
     - serious
     - A lane writes a row-end marker for every row in which it writes no product.
     - random (about 10% empty B rows), with a watchdog
   * - 2
     - A fill writes tag, data and bus in one cycle and meets lookups granted 2 and 4 cycles
       earlier on the bus and on a bank.
     - serious
     - The fill's second slot travels the pipeline like a lookup: tag write one cycle after the
       tag read, data write in stage 3, bus in stage 5.
     - cache_pipeline model, RTL assertions (one bus driver, one bank access a cycle), thrash
   * - 3
     - Two lanes hit in one cycle. The second line is usable in cycle 7, and a latency counted
       from acceptance never sees it.
     - serious
     - Latency is counted from the request, less conflict cycles, and must not exceed 6. Round
       robin bounds the wait.
     - hit-latency assertion in every run, workload (conflict cycles printed)
   * - 4
     - Key (5, 7) gets 1.0, 2^-24 and 2^-24 with a one-cycle gap. Choosing the partial by cycle
       parity gives 0x3F800001 instead of 0x3F800000.
     - serious
     - The partial is chosen by the product's position in the run.
     - arithmetic, equal_keys with stalls inside runs
   * - 5
     - A queue word has no room for a marker flag, so two products in column 65,535 are taken
       for markers and lost.
     - serious
     - Indices run from 0 to 65,534, 0xFFFF is reserved for markers, and sizes above 65,535 are
       refused.
     - equal_keys (column 65,534 on two lanes), apb (size 65,536)
   * - 6
     - A key whose only product is -0 is joined with an empty +0 partial and comes out +0.
     - minor
     - A run of one product is emitted as it is.
     - arithmetic
   * - 7
     - The host writes START and reads STATUS 20 ns later, before busy has crossed, and sees the
       previous pass's done.
     - serious
     - START sets BUSY in the APB domain at once, BUSY clears only on the done of the same pass,
       and writes while BUSY are refused.
     - apb
   * - 8
     - A core reset alone leaves BUSY set for good, or a toggled start invents a pass. An APB
       reset alone shows idle while the core runs.
     - serious
     - Reset states cross, status crosses as levels, the start is a four-phase handshake accepted
       only when idle, an abort is reported, and the core copies its configuration at start.
     - reset_core, reset_apb, reset_both
   * - 9
     - A read returns SLVERR and the line is kept valid, so a retried pass hits the bad line. B
       changed between passes is never read again.
     - serious
     - An error fill delivers its beat, writes the tag invalid and sets the error flag. INVALIDATE
       sweeps the cache at the start of a pass.
     - thrash (error response, pass repeated), random (B changed, INVALIDATE)
   * - 10
     - ``m_axi_arvalid`` stays high two or three cycles after ARESETn falls, which AXI forbids.
     - minor
     - The handshake outputs are also forced low by their domain's raw reset.
     - AXI protocol assertions in the reset runs
   * - 11
     - The SRAM inputs need 60 ps of hold against about 30 ps from a scan flop, so 2,900 inputs
       need about 8,600 hold buffers that neither the size nor the channels allow for.
     - serious
     - The SRAM clock pins are tapped one tree level higher, about 40 ps early. The remaining
       hold buffers are counted per channel, and the channels are sized after placement.
     - hold buffer count per channel after the clock tree, sign-off hold at SS and FF
   * - 12
     - With the plan's own estimates the sizing rule picks 9 lanes and 19 macros, and the
       floorplan was drawn for 8.
     - minor
     - The rule stands. RTL, floorplan, tree and checks work for any ``LANES`` in range and find
       objects by query, with 10 + ``LANES`` macros.
     - first synthesis report by module, floorplan check of the macro count
   * - 13
     - The locked cell figure of 100,000 lets a 150,000-cell netlist pass the size check.
     - minor
     - None. The figure is a ceiling, and the planned size is held to the sizing rule at every
       synthesis.
     - cell count by module in the runs table
   * - 14
     - Row ends travel as broadcast items. One lane ends a row early while another lane's B row
       overfills its queue, and the merge tree hangs.
     - serious
     - Every lane gets exactly one item per row, an element or an empty-row mark, and marks are
       sent without waiting for room in the other lanes.
     - thrash (the case itself: two elements in row 0, 300 and 1 B elements), random
   * - 15
     - After an APB reset alone, the done of the old pass matches the new pass's sequence bit and
       clears BUSY at once.
     - serious
     - The APB side loads the bit from the core before it accepts START.
     - reset_apb
   * - 16
     - A core reset during the start handshake reports ABORTED, and the core then runs the pass
       from the request still held high.
     - serious
     - The APB side withdraws the request when it sees the core in reset, and the core ignores a
       request until it has seen it low.
     - reset_start (core reset at each of 100 offsets around a START)
   * - 17
     - Scan capture between APB and core registers is never checked for hold, because ``func``
       only bounds the crossings and ``shift`` only times the scan inputs.
     - serious
     - In ``shift`` only ``test_mode`` is held by case analysis and ``scan_en`` is left free, so
       the crossings are timed as ``clk`` paths with setup and hold.
     - sign-off timing in ``shift``
   * - 18
     - An APB reset during a START write starts a pass that the bus never completed.
     - serious
     - The start request rises three ``apb_clk`` cycles after the write, so the reset clears it
       first.
     - reset_start (APB reset at offsets around the write that ends START)
   * - 19
     - A lookup joins the miss entry of a failed fill in the cycle in which the fill delivers,
       and is never served.
     - serious
     - The fill closes its entry in stage 2, where lookups join, and carries its waiting list to
       stage 5.
     - cache_pipeline model (the case is one of its covers), apb (SLVERR on one line)
   * - 20
     - The account of release 1.0 and the cause of DRT-1231 need release 1.0's tree, final and
       ECO databases, but a rebuild in the same build folder replaces them, and a 1.1 that fails
       sign-off would have replaced a signed-off 1.0.
     - serious
     - Release 1.0 is built and kept in a build folder of its own, and 1.1 builds in another. The
       README moves to 1.1 only when both revisions pass its release run.
     - the record's name of the kept folder's run (release-1.0d), the README's status
   * - 21
     - Merging the ECO's repair and reroute with the base's would bring in the base's full
       route, which rips up clock wires, and drop the ECO's dont-touch repair options, so the
       frozen tree would move. A shared file outside a stage's digest would leave a kept
       database built by old code.
     - serious
     - The merge covers the base's scripts only. The ECO keeps its repair options and its
       clock-wire keeping. A shared file is in the digest of every stage that reads it.
     - ECO limits (worst clock arrival change) in the release run
   * - 22
     - The documents gave the ECO's ``c_*`` budget as 625 ps and ``m_axi_r*`` as 685 ps for the
       whole interface, but ``c_ready`` is timed at 500 ps and ``m_axi_rready`` at 560 ps. A top
       planned to 625 ps would miss ``c_ready`` by about 113 ps.
     - serious
     - The specification and the integration notes give the signed-off budgets by port and
       direction, and the ECO's interface report gives both handshakes' slack at the wider
       figure too.
     - the integration notes' budget table against the ECO's constraint patch and limits
   * - 23
     - The clock report loads only the SS library and no activity, so it cannot give insertion
       at TT and FF or clock power, and release 1.0 has no recorded clock power.
     - minor
     - Insertion and skew at TT and FF and the clock power come from sign-off's figures of each
       final database, release 1.0's from its kept database.
     - the record's before-and-after table
   * - 24
     - Halving the clock cells and lengthening clusters raises clock-pin slew (limit 60 ps at TT,
       55.2 ps in 1.0), and four data banks were clocked 30.8 to 78.4 ps late against their
       registers where about 40 ps early is planned. Either shows only at sign-off after a full
       rebuild.
     - serious
     - Every tree is judged at the tree stage on clock-pin slew and each SRAM's offset as well,
       and every SRAM must come out early.
     - clock report on each tree database, sign-off's clock checks
