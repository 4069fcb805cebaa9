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
(1,360 more in 1.0) and the gates. Run tree-e5 built a trunk of its own (three levels of
fanout 16, 8 and 8 from the bounding-box centres) and was not better below the root: 391 ps from
its root buffer to the latest register against 377 ps for the builder's. Its SRAM buffers were
still on the port net when it was read, so its whole-tree figures are not comparable. Run
tree-e2 shows what large clusters do: a BUFx8 leaf buffer into 20 gates 43 um apart took 64 ps,
and the data bank registers came 100 ps late. Runs tree-e1 to tree-e9 met skew and insertion
with clock-pin slew far over the limit (ICGx1 to ICGx3 into 8 to 24 registers, 60 to 167 ps at
SS); run tree-e10 is the one kept, and the base of release 1.1 was built from it.
