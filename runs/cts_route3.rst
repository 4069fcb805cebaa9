Grouped read multiplexer, spread placement and a balanced clock tree
===================================================================

Run cts2-l7 overflowed in global routing south of the data SRAMs and over them. The congestion
report named read data of every bank in the overflowed cells, for example bank 0's read data
crossing over bank 1 on M6 at y 120 to 146 um, and the flat synthesis had mixed banks of both
channels in single gates (bit 77 went through one AO22 with banks 0 and 1, then an AO21 with bank
2). Every one of the 2,048 read wires therefore had to leave its channel. Three changes were made
for run cts3-l7 on commit 5518e5e.

* The bank select is written per facing pair and per channel, with the group outputs kept
  through synthesis, so that one 256-bit result leaves each channel. The netlist has 52,623
  cells, against 53,432 before.
* The wider channels of run cts2-l7 return, with the tag SRAMs four rows lower, so that no rail
  ends between them under the data SRAMs' halo. ``check_power_grid`` passes on the floorplan.
* Global placement is timing- and routability-driven at a density of 0.50 in place of 0.60. The
  placed cells now fill the outer strips and the north strip, which were empty before.

Global routing then converged with no overflow, on the tree of cts3-l7 and again on every later
tree::

    layer        M2      M3      M4      M5      M6      M7
    usage     44.5%   38.7%   29.3%   15.0%   26.3%    1.1%

Clock tree
----------

The tree of cts3-l7 had 10,611 hold buffers and still missed hold by 72 ps at SS and 69 ps at FF.
A listing of each register's arrival by the clock gate above it (SS, placement parasitics) showed
the cause. The tree builder balances the gates' input pins against the ungated register tree,
but the gated groups then differ by what lies below each gate.

==================================  ==========  ================================
registers                           count       mean arrival (ps)
==================================  ==========  ================================
ungated                             1,884       614 (598 to 646)
gated, by group mean                11,007      545 to 723, median 654
groups of 256 flops (lane buffers)  256 each    545 to 598, the earliest
groups of 6 flops                   6 each      about 722, the latest
==================================  ==========  ================================

``flow/clock_balance.tcl`` now follows the tree. Every group that is more than 12 ps early
against the 90th percentile of the flops' arrivals gets BUFx2 buffers ahead of its gate's clock
pin, and the ungated registers get them at the root of their own tree, about one buffer for each
20 ps, until every group is within 12 ps. It inserted 450 buffers in three rounds, against a
target of 685 ps, and left 25 small groups late by more than 12 ps. Two other schemes were tried
first and dropped. Moving late gates one level up the tree loaded its upper nets, and the groups
did not settle in eight rounds. Moving port registers to the mean the same way failed alike.

The scan chains are ordered by clock after the balance, in 10 ps bins of arrival, latest first,
each bin walked along the chain's strip. Sorting inside windows of 12 flops of the location order
had been tried first (run cts3-l7), and each window boundary ran from the earliest clock of one
window to the latest of the next, which left the worst shift paths 150 ps short of hold. With the
bins, 307 of 13,215 shift paths run into a clock more than 5 ps later.

The hold margin of the repair fell from 15 ps to 5 ps, because at 15 ps nearly every shift path
took a buffer and the repair stopped at its default cap of 20% of the instances (RSZ-0064).
Ports got buffers at placement (427 inputs, 153 outputs, ``test_mode`` by ``insert_buffer``),
since every port that switches needs one at sign-off. The scan chains are stitched behind the
scan port buffers.

=====================================  =================  =================
figure                                 cts3-l7            route-l7
=====================================  =================  =================
placement WNS at SS (ideal clock)      +18.3 ps           +18.3 ps
clock balance buffers                  none               450
hold buffers after the tree            10,611             6,701
setup WNS at SS after the tree         -10.8 ps           -5.5 ps
hold WNS at SS / FF after the tree     -71.8 / -69.4 ps   -26.6 / -18.1 ps
cells after the tree                   74,605             71,387
global route overflow                  0                  0
=====================================  =================  =================

Routing
-------

Run route-l7 was built in its own build folder from the tree of commit dd42291. The first two
attempts at the step after the tree failed in the tools, not in the design. The hold repair on
global-route parasitics reran the global route of every changed net and had not finished its
first pass after 40 minutes, and in the next attempt the incremental global route crashed in
detailed placement (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The last repair therefore
runs on placement parasitics ahead of a single global route, which passes with no overflow, and
detailed routing is a step of its own from the saved global route.

The slack read on global-route parasitics is far below that on placement parasitics::

    route-l7, after the last repair     SS setup   SS hold   FF hold
    placement parasitics                +0.2 ps    +5.0 ps   +5.0 ps
    global-route parasitics             -161.4 ps  -42.8 ps  -114.6 ps

The worst setup path (lane 5's ``consume_slot`` to ``operand_column[11]``) carries slews of 190
to 375 ps through a buffered high-fanout net, and the worst hold path ends in lane 5's second slot
buffer, whose gated subtree is 300 ps deep at FF on global-route parasitics. The same two paths read on
placement parasitics of the same database::

    path                                      placement      global route
    consume_slot to operand_column[11]        +79.5 ps       -161.4 ps
      load of the buffer place8010            27.9 fF        44.7 fF
      AO21 _78334_ (with its input wire)      106 ps         249 ps
    bus_data[215] to slot 1 buffer[215]       +20.0 ps       -114.6 ps
      gate _85878_ to its flops (FF)          140 ps         298 ps

The clock subtree below the gate takes twice as long on the global route, and the signal nets
carry 60% more load, so repair on placement parasitics alone cannot close the block. Detailed
routing was stopped at 90% of its first pass, with 12,952 violations, because it could not end
in this session.

Scan chain ends
---------------

The crossing check on the netlist of route-l7 found four chains that end on APB registers
(``u_regs.errors[2]``, ``u_regs.misses[23]``, ``request_invalidate``,
``u_regs.product_cycles[17]``), so that in func those ``scan_out`` ports show apb_clk registers.
The arrival bins put the APB registers last, because their clock is the earliest. The tree step
now moves the earliest clk register of such a chain behind them. On the tree of that flow
(run chains-l7, built from the placement of route-l7) the crossing check passes, 311 shift paths
run into a later clock, and the tree's figures are those of route-l7 (6,701 hold buffers, hold
-26.6 ps at SS and -18.1 ps at FF after legalization). That tree has not been routed. The tree
step was run once more after its constraint re-read became a procedure, and gave the same
figures.

Sign-off on a stand-in
----------------------

A dry run of ``make signoff`` (``make -n``) started the whole sign-off run, because its line also
held ``$(MAKE)``, with the unrouted tree database of run chains-l7 in place of the final
database and no GDS. Its figures were not kept in ``runs/signoff.csv``, and the Makefile now puts
the run on a line of its own. On that stand-in, bench, coverage, mutants, gate simulation, size,
equivalence, the RTL check, structure, crossings, placement, macros, grid and antenna passed.
Routing, power, IR drop, DRC and LVS stayed open, and the timing checks stopped, because
extraction found no routed net. None of this is a result for the final layout.
