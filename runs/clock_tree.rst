Clock network of release 1.1
============================

Release 1.0's clock network
---------------------------

Release 1.0's tree was read again on a rebuild of commit df5831e in a build folder of its own
(run release-1.0d, ``make final`` at the release's thread counts), whose tree database
(``4_cts.odb``) and straight-from-the-builder database (``4_1_tree.odb``) the project's clock
report read on placement parasitics at SS. The cells by kind on the tree database:

==============================================================  ========
kind (clock report)                                             cells
==============================================================  ========
trunk buffers (``clkbuf_*``, BUFx12)                            1,415
leaf buffers (``clkbuf_leaf_*``, BUFx8)                         975
balance buffers (``clock_balance_*``, BUFx2)                    520
the builder's delay buffers (``delaybuf_*``, BUFx12)            91
repeaters (root wire, long nets: BUFx12, BUFx12f, BUFx16f)      52
SRAM clock buffers (BUFx12)                                     24
dummy loads (inverters, CKINVDC and BUFx8 that drive nothing)   1,360
clock gates (ICGx1); test clock mux (AND2, AO21)                274; 2
==============================================================  ========

The latest register's clock path at SS, from the clock port, was 18 cells deep:

================================================  ====================================
stage                                             arrival at its end (ps)
================================================  ====================================
root wire, three repeaters                        165.2 at the trunk's root
trunk, three levels of BUFx12                     331.4
two delay buffers of the builder                  431.5
leaf buffer above the gate, ICGx1                 546.8
the gate's own subtree: two levels, three         837.8, register at 838.2
repeaters (``max_length``, ``clock_repeat``),
leaf buffer
================================================  ====================================

The register nearest the mean (723.1 ps) passed seven delay buffers of the builder and three
balance buffers ahead of its gate. The gate sat 100 um from its registers, whose subtree below
it took 52 ps. Straight from the builder the gated groups' mean arrivals spread from 576.6 to
726.9 ps (150.3 ps), with 66 port registers over the 62.5 ps limit. The balance step moved
them to 645.8 to 748.9 ps. The tree database read a mean of 677.1 ps, skew 171.1 ps over the
12,891 ``clk`` registers, a worst register clock-pin slew of 48.5 ps at SS (38.1 ps at TT) and
2,917 hold buffers (2,096 functional, 575 scan, 229 at SRAM inputs).

The causes read off these paths are the ones the new tree removes. The 15 gates of 256
registers each sat about 100 um from their registers (91 to 124 um from the registers' centroid
on the placed database of run release-1.0d), so each had a subtree of its own two or three
levels deep. The builder balanced each gated subtree by delay buffers and padded its leaves
with dummy loads. The balance step then delayed every group that was early against the 90th
percentile, so the slowest group set everyone's insertion. The builder's sink clustering
allowed a leaf buffer 0.01 of its maximum capacitance (3.7 fF for BUFx8), so each leaf buffer
drove 2 to 3 sinks. Long nets were halved when their wire took over 20 ps, which on M5 is
about 110 um, shorter than a repeater pays for.

The new tree
------------

Each clock gate is cloned by location, one clone per cluster of at most 16 of its registers
within 30 um, and placed at the cluster's centre. The ungated registers get leaf buffers in
the same way, so that every register is one cell below the tree's sinks. The builder builds
only the trunk to those 1,263 leaf cells, without dummy loads. Leaf cells are sized for their
cluster's load and then upsized, one step a round, where their output is late or its slew over
45 ps. A leaf cell that the builder hangs on a trunk net above the leaf buffers gets a buffer of
its own. Each SRAM buffer is hung on the net of the two lowest trunk levels that puts its SRAM
nearest 40 ps before its registers. The balance step and the 20 ps repeat rule are gone (a net
is now halved only where its wire takes longer than a BUFx12, 35 ps).

Each idea was judged at the tree stage on the same placement, on the clock report at SS with
placement parasitics (runs tree-e1 to tree-e10, each ``flow/cts.tcl`` of that moment on the
rebuilt placement of release 1.0's scripts, 4 threads):

========  =================================================  =======  =======  ======  ======  ======
run       tree                                               mean     skew     clock   slew    hold
                                                             (ps)     (ps)     bufs.   SS ps   bufs.
========  =================================================  =======  =======  ======  ======  ======
1.0       release 1.0's scripts                              677.1    171.1    3,077   48.5    2,917
tree-e1   gates cloned (24 in 36 um), builder's trunk        488.6    106.1    640     139.4   1,105
tree-e2   e1 with APB gates, 50 um, leaf sizes by load,      501.5    236.5    201     146.9   1,384
          35 ps repeat rule; builder's clusters of 20 in
          60 um at derate 0.1
tree-e6   e2 with the builder's own clustering, SRAMs by     469.4    134.0    513     144.5   764
          arrival
tree-e9   e6, leaf cells balanced, single sinks lifted       477.9    113.3    534     166.9   778
tree-e10  e9, clusters of 16 in 30 um, ICGx2 to x5, leaf     477.8    106.0    790     45.7    865
          slew 45 ps, balancing only upsizes
========  =================================================  =======  =======  ======  ======  ======

Clock buffers count the buffers and inverters on clock nets, which leaves out the dummy loads
(1,360 more in 1.0) and the gates. Run tree-e8, run tree-e6 with leaf cells resized both ways, read skew 137.4 ps: the latest and
earliest registers both sat behind gates that the builder had hung on trunk nets above its leaf
buffers, one level early, and one of them had been cut to ICGx1 and took 142 ps. Those leaf cells
now get a buffer of their own, and resizing only goes up. Run tree-e5 built a trunk of its own (three levels of
fanout 16, 8 and 8 from the bounding-box centres) and was not better below the root: 391 ps from
its root buffer to the latest register against 377 ps for the builder's. Its SRAM buffers were
still on the port net when it was read, so its whole-tree figures are not comparable. Run
tree-e2 shows what large clusters do: a BUFx8 leaf buffer into 20 gates 43 um apart took 64 ps,
and the data bank registers came 100 ps late. Runs tree-e1 to tree-e9 met skew and insertion
with clock-pin slew far over the limit (ICGx1 to ICGx3 into 8 to 24 registers, 60 to 167 ps at
SS); run tree-e10 is the one kept, and the base of release 1.1 was built from it.

Base of release 1.1: run base-1.1
---------------------------------

``make final`` at commit 1cd5e5e's flow scripts (the tree of run tree-e10) over release 1.0's
placement, from 21:54 to 23:41 UTC, then ``signoff run`` and the own checks. The global route
had no overflow, and the repairs added 848 cells at global route (1,711 for release 1.0) and 40
on the extracted route (88). Sign-off::

    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...'
            at (12.16, 153.53) in spgemm

Every other check passed: setup +6.8 ps at SS, +172.9 at TT, +263.4 at FF; hold +22.7, +12.4
and +4.7 ps (func), shift setup +771.9 ps and hold +4.7 ps at FF; no slew or capacitance pin
over its limit; LVS, routing and IR drop (1.98%) clean; equivalence with the cloned gates
proved. The own checks (scan shift, four-state reset, Vt mix, clock report, floorplan) pass.

The marker lies on the ICGx8DC gate ``_85923__clone_9``. Its clock pin has an M2 strap with V1
cuts down to the pin's M1, and the router reached the pin with a via of its own onto that M1, 10
nm across and 18 nm along from the strap's last cut: 20.6 nm corner to corner, where V1.S.2 asks
23 nm of two cuts that both have an M2 end-cap of more than 5 nm on their facing sides. The
technology LEF gives the router 18 nm of V1 spacing in every direction. The same via stands in
the first detailed route of run base-1.1b (``5_route.odb``), where the other 126 ICGx8DC gates
are reached on their M2 strap, with no via of the router's on the pin. Run drc-fix-1.1 moved a
flop of the row above one site and routed its nets again, with the clock wires kept: its route
ended with 9 violations, and its stage is not in the flow.

The ECO's interface report (``flow/eco_interface.tcl``, now with ``m_axi_rready``) was tried on
this base's final database with the ECO's constraints, before any ECO change, at SS:
``c_ready`` setup +75.3 ps at its signed-off 500 ps and -49.7 ps at 625 ps, ``m_axi_rready``
+399.9 ps at 560 ps and +274.9 ps at 685 ps.

Base and ECO of release 1.1 with the V1 step: run base-1.1b
-----------------------------------------------------------

``make final`` and ``make signoff`` at commit 48cb2a5's scripts, over a build folder that began
empty (stages from 14:17 to 17:03 UTC, sign-off of the base by 17:22). The V1 step
(``flow/v1_spacing.tcl``) found one pair in the first detailed route, the one above, in 51 s.
The routed repair moved ``_85923__clone_9`` one site east before its route of every wire::

    V1 corner conflicts before the route: 1
    V1.S.2 at (12.155, 153.531): _85923__clone_9 moved 1 sites
    detailed route: every signal wire
    V1 corner conflicts after the route: 0
    detailed route violations: 0

The shift rounds changed no net. Sign-off of the base::

    PASS  drc          3 of 3 items passed, 924 s
    SIGNOFF PASS spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.8 ps at SS, +173.1 at TT, +263.5 at FF; hold +22.7, +12.4 and +4.7 ps (func), shift
hold +4.7 ps at FF; clock power 6.05 mW at TT, IR drop 1.98%, 58,429 placed cells, 59.1%. The
own checks pass; the clock report reads 389.6 ps of mean insertion and 94.9 ps of skew at SS.

The ECO revision's build in this run, at 6 threads beside the base's sign-off, stopped with an
error before its V1 step. Its rebuild at 2cc21d0 (``make eco ECO_THREADS=14``, 18:50 to 19:48
UTC, then ``make eco-signoff``): the incremental route lost the untouched pin
``lanes[5].u_lane.fetch_line[12]/SE`` (DRT-1231), every signal wire but the clock's was routed
again, and the router's report ended with 64 markers (46 shorts, 12 end-of-line keep-outs, 6
metal spacing) after iteration 15; the V1 step found no pair. Sign-off::

    PASS  lvs          7 of 7 items passed, 424 s
    PASS  drc          3 of 3 items passed, 969 s
    SIGNOFF PASS spgemm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks pass, and so do the ECO limits: 6 cells added, 104 moved (0.19%), 84 resized,
worst flop clock arrival change 2.72 ps at SS.

Before and after
----------------

Release 1.0 is run release-1.0d (its sign-off passed, 29 checks, every figure equal to release
1.0's). Release 1.1's base is run base-1.1b above. Insertion is the mean clock arrival at the
port registers, skew the spread over the registers on ``clk``, both from sign-off at TT and FF
and from the clock report on the extracted final database at SS. Clock power is sign-off's at
TT on the bench workload.

========================================  ==========  ==========================  ==============================
figure                                    target      release 1.0                 base of 1.1
========================================  ==========  ==========================  ==============================
mean insertion at SS, TT, FF (ps)         <= 450 SS   609.5, 463.0, 378.7         389.6, 301.9, 251.4
skew over the registers at SS (ps)        <= 100      169.2                       94.9
clock buffers, inverters, dummy loads     <= 2,218    4,437                       790
clock gates                               reported    274 ICGx1                   1,094, ICGx2 to ICGx8DC
hold buffers                              <= 2,500    4,590                       1,707
clock power at TT (mW)                    <= 4.0      5.79                        6.05
clock-pin slew at TT (ps)                 <= 60       55.2                        39.7
port registers from the mean at SS (ps)   <= 62.5     32.0                        51.3
SRAMs clocked early                       every one   4 late, by 30.8 to 78.4 ps  2 late, data banks 0 and 1 by
                                                                                  1.3 and 3.2 ps, the others 0.2
                                                                                  to 64.9 ps early
placed cells; utilization                 reported    63,991; 60.3%               58,429; 59.1%
========================================  ==========  ==========================  ==============================

Insertion, skew, clock cells, hold buffers and clock-pin slew meet their targets. Two do not.

Clock power rose by 0.26 mW. The gates now sit at the leaves, so the trunk and 1,094 gate clock
pins toggle every cycle whatever the enables do, where release 1.0's gated subtrees, 3,000
buffers and dummy loads among them, were quiet while their gate was off. The leaf gates were
upsized for slew and arrival (ICGx5 383, ICGx6p67DC 46, ICGx8DC 127). Without the bench's
activity, OpenSTA's clock group on the routed databases (``report_power`` at TT, default
activity) reads 7.50 mW for 1.1 against 8.45 mW for 1.0, with the gates at 2.21 mW against
0.22 mW. The next attempt keeps the gates above their subtrees, each placed at its registers'
centre and cloned only where a group spans the block, with small gates and leaf buffers below.

Data banks 0 and 1 came 1.3 and 3.2 ps late once routed and extracted (1.4 and 3.3 ps in run
base-1.1). The SRAM step had read
them 22.7 and 23.6 ps early on placement parasitics (late arrivals), and the clock report 8.9 ps
early at the tree stage (the mean of early and late arrivals), so the routed nets to them lost
about 10 ps against their registers. The step aims at 40 ps and keeps nothing for that change.

Pictures: ``clock_release_1.0.png`` and ``clock_base_1.1.png`` show each final database with
its clock nets and without the signal and supply nets.
