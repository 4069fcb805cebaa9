Integration notes
=================

Okanogan-SpGEMM is a flat hard block, placed 64 times on the die. It is delivered in two
revisions of the same RTL: the base, which fits the current top level, and the ECO revision
``spgemm_eco``, which fits the next top-level floorplan with the result writer below the block.
The ports and registers are specified in the interface document and the budgets in the
specification, Budgets.

Resets
------

``rst_n`` is the ARESETn of the block's AXI read port. The AXI interconnect port that serves the
block must be reset by the same ``rst_n``, so that no read sent before a core reset returns
after it. The block drops ``m_axi_arvalid`` and ``m_axi_rready`` as soon as ``rst_n`` falls and
starts again with an empty miss table, so a late beat would fill the wrong entry. The source of
A and the sink of C should also be reset with ``rst_n``, or the host must discard a pass that
STATUS reports as ABORTED.

======================  ===================================
reset                   minimum low time
======================  ===================================
``rst_n``               16 ``clk`` cycles
``apb_rst_n``           4 ``apb_clk`` cycles
======================  ===================================

Both clocks must run while either reset is low. Outside reset, either clock may stop. Either
reset can assert and release asynchronously, because the block synchronizes both edges. The
release of ``rst_n`` must still meet the interconnect's own rules for ARESETn. The two resets
are independent: a core reset alone aborts the pass, and an APB reset alone lets a running pass
finish.

After a core reset the block sweeps its cache for 128 ``clk`` cycles, and START is refused
(NOT_READY) until the sweep has ended.

Clocks
------

==============  ===========================  ==============================================
clock           frequency                    reaches
==============  ===========================  ==============================================
``clk``         800 MHz, 100 MHz in shift    core, SRAMs, A, AXI and C ports, scan chains
``apb_clk``     100 MHz, asynchronous        APB registers only (``clk`` replaces it while
                                             ``test_mode`` is high)
==============  ===========================  ==============================================

Both clocks enter on the west edge, and each drives its own tree inside the block.

Pins
----

=====================  ==================================================================
edge                   ports
=====================  ==================================================================
west                   ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, A stream, APB
north                  AXI AR and R channels
east, lower half       C stream (base)
south, east half       C stream (ECO), in the same order as on the east edge of the base
south, west half       ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=====================  ==================================================================

The ECO moves only the C stream pins (``c_valid``, ``c_ready``, ``c_data``). Every other pin, the
outline and the SRAMs keep their places. The LEF of each revision gives the exact pin positions,
and the interface document gives both pin maps.

==================  ========  ==================================================================
edge                layer     spacing
==================  ========  ==================================================================
west, east          M4        at least two M4 tracks (96 nm) between neighbours
north, south        M5        at least two M5 tracks; the ECO's C pins skip the tracks under the
                              block's M5 supply straps
==================  ========  ==================================================================

The die is 240.89 x 181.71 um (43,773 um2) in both revisions, with the core 2.16 um inside it.

The AXI signals that are not ports (``arlock``, ``arcache``, ``arprot``, ``arqos``,
``arregion``) are tied at the interconnect. Every read is one 32-byte beat, with ``arlen`` 0,
``arsize`` 5 and ``arburst`` INCR.

Port budgets
------------

The budgets are delays outside the block, with a minimum of 0 for hold. They count from the mean
clock arrival at the block's port registers, so the top level must time its side of each path
against that arrival. The table gives each budget that is signed off, by port and direction.
The ECO tightens only the C stream's outputs and the AXI R inputs, so its handshakes
(``c_ready`` in, ``m_axi_rready`` out) keep the base's budgets.

===========================================  =========  ==========  ==========
ports                                        direction  base        ECO
===========================================  =========  ==========  ==========
``a_*``                                      in, out    500 ps      500 ps
``m_axi_ar*``                                in, out    625 ps      625 ps
``m_axi_rvalid``, ``m_axi_rdata``, others    in         560 ps      685 ps
``m_axi_rready``                             out        560 ps      560 ps
``c_valid``, ``c_data``                      out        500 ps      625 ps
``c_ready``                                  in         500 ps      500 ps
``apb_p*``                                   in, out    5 ns        5 ns
``scan_*`` in func                           in, out    500 ps      500 ps
every port in shift                          in, out    5 ns        5 ns
===========================================  =========  ==========  ==========

A top that plans ``c_ready`` or ``m_axi_rready`` to the ECO's wider figure of its interface
(625 or 685 ps) takes 125 ps more than is signed off. At release 1.0, ``c_ready`` had +11.9 ps of
setup slack at SS on the ECO at 500 ps, which is -113.1 ps at 625 ps. The ECO's interface
report gives both handshakes' slack at the signed-off and at the wider figure.

The ports are characterized with a BUFx4_ASAP7_75t_R driver and a 4 fF load. The R capture
flops are the first cells behind their pins, and ``m_axi_rready``, ``c_valid`` and ``c_data``
come straight from flops. ``c_ready`` reaches only flops. Paths between the two clocks inside the
block are bounded by 1.25 ns and need no constraint at the top.

Power
-----

The block's supply pins are its top mesh on M9: vertical straps 1.6 um wide, every 20 um,
VDD and VSS alternating 10 um apart (12 pin shapes each), above an M8 mesh of the same pitch.
Below them M7 lands only under the vias, M5 and M6 straps run at 5.4 um, and the cell rails are
on M1 and M2; each SRAM's M4 supply pins are reached from M5 straps over it. The top grid joins
the block by M9 straps on the block's strap positions, or by its own M9 mesh over the block on
the same 20 um pitch, so that each of the block's M9 pins lies under a top strap of its net. The
block uses M8 and M9 for power only.

Static IR drop, measured by sign-off from the block's own M9 pins taken as ideal supplies, at the
power of the sustained workload (114.0 mW at TT, run release-1.0):

==========  ===================  ======================================  ==================
rail        drop in the block    share of the 3% left to the top         run
==========  ===================  ======================================  ==================
VDD         1.99% (13.9 mV)      1.01%                                   release-1.0
VSS         1.68% (11.7 mV)      1.32%                                   release-1.0
==========  ===================  ======================================  ==================

The drops of the two levels add, so the top's grid, from its bumps to the block's M9 pins, must
stay within the share in the table. The SRAM power in that analysis is an estimate (4 mW for each
64 x 256, 2 mW for each queue and 1.5 mW for each tag SRAM, against typical-only models), and so
are the drop and the power.

Keep-outs
---------

The block occupies M1 to M9 over its whole outline, and its abstract LEF marks them obstructed:
the top routes no signal across the block. Its pins are reached from outside the outline on
their own layers (M4 on the west and east edges, M5 on the north and south edges). Inside, the
SRAMs keep a 2 um placement halo, and the channels between the data SRAMs hold logic to 45%
density; neither concerns the top.

Clock insertion delay
---------------------

The top's clock tree should reach ``clk`` early by the block's insertion delay, so that the
block's registers see the top's clock. The figures are the mean arrival of ``clk`` at the
block's port registers from its ``clk`` pin, as sign-off measures them, with the port register
farthest from that mean. All registers on ``clk`` see 527.1 to 696.3 ps at SS (clock report,
release-1.0).

=============================  ==========  ==========  ==========  ==================
figure                         SS          TT          FF          run
=============================  ==========  ==========  ==========  ==================
mean arrival, port registers   609.5 ps    463.0 ps    378.7 ps    release-1.0
worst port register offset     32.0 ps     33.7 ps     34.2 ps     release-1.0
``apb_clk``, APB registers     190.3 ps    133.5 ps    102.1 ps    release-1.0
=============================  ==========  ==========  ==========  ==================

The ECO revision keeps the clock tree as built (its sign-off holds every register's arrival to
the base's; the largest change was 2.54 ps, ECO limits of run release-1.0b), so these figures hold
for both revisions. The SRAMs' clock pins are on the register
tree, so no SRAM arc changes them, but paths into and out of the SRAMs are estimates.

Scan
----

The block has 16 scan chains, balanced to within one flop, on ``scan_in[15:0]`` and
``scan_out[15:0]``: chain 0 has 825 flops and chains 1 to 15 have 826 each, 13,215 in all (run
full3-l7; the list is ``build/spgemm/scan_chains.txt``). The chains invert, since the scan flop
has only QN; ``make scan-shift`` shifts a pattern through every chain of the final netlist. They shift on ``clk`` at 100 MHz while ``scan_en`` is high. ``test_mode``
is static and must be high for the whole test: it gives the APB registers ``clk`` and opens every
clock gate. ``apb_clk`` is not used in test. In functional use ``test_mode`` and ``scan_en`` must
be tied or held low. The synchronizers' first stages are the only registers outside the chains.

Hand-off
--------

``make views`` builds the base's views into ``build/spgemm/views`` and ``make eco-views`` the ECO
revision's into ``build/spgemm/eco/views``, each from its final database; ``make model-check``
and ``make pin-check`` (and their ``eco-`` twins) compare the models with flat timing of the
routed block and the LEF with its GDS and the pin map. Each revision is handed over with:

* the routed database,
* GDS and LEF,
* Liberty timing models at the SS (0.63 V, 100 C) and FF corners,
* the netlist, with scan inserted,
* SPEF,
* the SDC of each mode (``func`` and ``shift``),
* the run records.

The timing models are of the functional mode. Each corner has a pair of them, one for max
analysis and one for min analysis (``spgemm_ss.lib`` and ``spgemm_ss_min.lib``, read with
``read_liberty -max`` and ``-min``), because the earliest arrival at an output is shorter than
the latest by more than the derate. Their setup and hold values already carry the block's
derates. Their delay arcs do not, and take the top level's cell derates as any cell does, so the
top must derate them as the block's SDC derates its own cells. The clock arcs include the
block's clock tree. The models are characterized with the slews of the BUFx4 driver and the
4 fF load given in Port budgets.

The SDC of each mode fixes its mode at its top and is read in a session of its own. It places
the port budgets at the mean clock arrival through the sign-off tool's clock-arrival helper,
which it sources, so it needs that helper in the session.

The SRAM macros have only typical Liberty models, so the SRAM timing is derated by 10% and every
figure that rests on the SRAMs (their timing arcs, power and IR drop) is an estimate.
