Release 1.0 from an empty build folder: run release-1.0c
========================================================

One ``make signoff`` from a clean checkout of d8c0025 (release 1.0's scripts; the later commits
change records only) with an empty build folder, as a new user would run it. It took 5 h 12 min,
the ECO at make's 6 threads, and exited with status 0::

    SIGNOFF PASS spgemm: 27 passed
    SIGNOFF PASS spgemm_eco: 28 passed

No copy of the locked files lay beside that checkout, so the lock check was not applicable,
which is the one pass fewer than in run release-1.0b. Every figure of the base and of the ECO
equalled run release-1.0b's (setup +12.8 and +14.8 ps at SS, hold +3.1 and +3.6 ps at FF; ECO 9
cells added, 91 moved, worst clock arrival change 2.54 ps), the own checks and ECO limits
passed, and the ECO's router again reported 52 markers after iteration 15. This run stands for
the "not run" line of release 1.0b's record below.

Run release-1.0d is release 1.0's base rebuilt again from df5831e, in a build folder of its own,
by ``make final`` at the release's thread counts, so that its tree, final and ECO databases can be
read beside release 1.1's (``runs/clock_tree.rst``).

Release 1.0: run release-1.0b
=============================

One ``make signoff`` from a clean clone at commit df5831e, with ``build/`` linked to the build
folder of run full3-l7, from 12:15 to 12:58 UTC. Every base stage's digest matched its scripts,
so make rebuilt nothing of the base: its final database is the one of run release-1.0 (below). The
ECO revision's script, constraints and start were those of its second build (below), so ``make
eco`` beside the base's sign-off rebuilt nothing either. Then the base's own checks ran, then the
ECO's sign-off, own checks and ECO limits. ``make signoff`` exited with status 0.

Base, ``spgemm``
----------------

::

    SIGNOFF PASS spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The database and its figures are those of run release-1.0: setup +12.8 ps at SS, hold +3.1 ps
at FF (func and shift), no slew or capacitance pin over its limit, routing, DRC and LVS clean,
IR drop 1.99% (tables below). The own checks in the run (scan shift, four-state reset, Vt mix,
clock report, floorplan) all pass with the figures given there.

ECO revision, ``spgemm_eco``: second build
------------------------------------------

The first build (run release-1.0) left 4 slew pins at SS on the stretched C output nets. Those
nets run 86 um from the INVx1 after each C output register to its port buffer on the south edge.
On that build's database the placement estimate read ``output9196/A`` at 247 ps and the
extraction at 354 ps. Of the 65 C output nets, 35 were left unbuffered at 84 to 88 um; the 24
longest of them extracted from 9.0 to 20.9 fF at nearly equal length, and the C output nets over
30 um came to 0.15 fF/um on average against 0.17 estimated. So the capacitance of single nets,
not their length or the average, went up to 1.4 times the estimate, which the 20% slew margin did
not cover. The second build keeps 35% of the slew limit in the ECO's ``repair_design`` (commit
7396053).

``make eco ECO_THREADS=14`` ran alone, from 10:29 to 11:56 UTC, on the base's final database.
``repair_design`` then found 67 slew violations, resized 64 cells (the inverters on the
stretched nets) and added 8 buffers on 3 nets; setup repair added 1 buffer. With the C port
buffers moved and the resized cells legalized, 91 cells moved and 206 nets were rewired. The
incremental detailed route stopped at once on the same pin as before::

    [ERROR DRT-1231] Pin lanes\[4\].u_lane.head_line\[16\]$_DFF_P_/SE does not have access point

and the stage routed every signal wire but the clock's again on the kept global route, as
written: 1 hour 14 minutes at 14 threads. The router's own report still listed 52 markers after
iteration 15 (40 shorts, in the east column where the C nets run south). The first short that it
names (``net2225`` on M3 at x 201.969, y 23.93 um) has no ``net2225`` wire at that place in the
written DEF, and sign-off's routing check counts 0 markers and 0 shorts on the database, with DRC
and LVS clean. That mismatch was not explained further.

The ECO's own read of its extracted parasitics at SS (``report_check_types -max_slew
-max_capacitance -violators`` in OpenROAD, before the sign-off) found no pin over either limit;
the four former pins read 90.3 to 122.9 ps.

::

    SIGNOFF PASS spgemm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==========  ==========  ==========
figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
setup WNS, func                        +14.8 ps    +166.5 ps   +241.7 ps
hold WNS, func                         +17.2 ps    +10.3 ps    +3.6 ps
setup WNS, shift                       +522.0 ps   +703.8 ps   +808.1 ps
hold WNS, shift                        +11.6 ps    +10.3 ps    +3.6 ps
worst port register from the mean      32.1 ps     33.9 ps     34.4 ps
mean clk arrival at port registers     610.2 ps    463.6 ps    379.2 ps
=====================================  ==========  ==========  ==========

======================================  ====================================================
figure                                  value
======================================  ====================================================
frozen                                  11 of 11: ports, logic, clock tree, pins, pin
                                        order, outline, V7, M8, V8, M9 unchanged
slew and capacitance                    0 pins over in any mode or corner; worst slew
                                        277.6 ps at SS
routing                                 0 router markers, 0 opens of 65,969 signal nets
DRC, LVS                                0 violations; 0 shorts, 0 opens
static IR drop                          1.99% (13.9 mV) VDD, 1.68% (11.7 mV) VSS
power at TT (bench workload)            114.0 mW (estimate, SRAMs typical only)
clock skew, clock slew at TT            168.2 ps, 55.4 ps
placed cells, cell area, utilization    64,000, 9,987.6 um2, 60.3%
wire, vias                              787.0 mm, 717,225
======================================  ====================================================

Own checks of the ECO in the run (``make eco-checks``): scan shift (16 chains of 825 or 826
flops, 906 shift cycles), four-state reset, Vt mix (7.5% SLVT; flops, clock gates, clock buffers
and inverters all LVT), clock report (clk at SS: insertion 528.0 to 696.2 ps, mean 610.2 ps, skew
168.2 ps), floorplan (pins on their edges in the ECO pin map; utilization 60.3% reported, not
judged) and the ECO limits, all pass::

    clock tree cells in the base: 4713, changed: 0
    cells, taps, fill and decaps left out: 63991 in the base, added 9, moved 91 (0.16%, limit 2%), resized 64, removed 0
    flop clock arrival, SS func: 13222 flops, worst change +2.05 ps (lanes[3].u_lane.req_line[2]$_DFF_P_), limit 5 ps, new flops 0
    flop clock arrival, SS shift: 13222 flops, worst change +2.54 ps (u_regs.products[14]$_SDFFE_PN0P_), limit 5 ps, new flops 0
    flop clock arrival, FF func: 13222 flops, worst change +1.30 ps (lanes[3].u_lane.req_line[2]$_DFF_P_), limit 5 ps, new flops 0
    flop clock arrival, FF shift: 13222 flops, worst change +1.56 ps (u_regs.products[14]$_SDFFE_PN0P_), limit 5 ps, new flops 0
    eco_limits: PASS

Resized cells are not counted in the 2%; with them, 164 cells (0.26%) changed.

Interface slack under the ECO's budgets, extracted, before (the base's final database) and after
(the ECO's), in ps (``make eco-interface``, in the run):

===========================  ==========  ==========  ==========  ==========
path                         before SS   after SS    before FF   after FF
===========================  ==========  ==========  ==========  ==========
C outputs, setup             +362.4      +275.1      +501.1      +448.7
C outputs, hold              +75.5       +117.0      +25.6       +49.0
``c_ready``, setup           +33.8       +11.9       +250.8      +227.3
``c_ready``, hold            +43.2       +70.4       +44.1       +65.4
R inputs, setup              +87.2       +92.5       +268.1      +267.4
R inputs, hold               +67.1       +67.4       +21.5       +20.4
===========================  ==========  ==========  ==========  ==========

``c_ready`` keeps 11.9 ps at SS after the move; the R inputs meet the 125 ps tighter budget.

.. image:: eco_release_final.png
   :width: 480

The ECO's routed layout (final database, fill included): the C pins at the east end of the
south edge.

Views
~~~~~

``make eco-views`` and ``make eco-model-check`` ran on this database beside the run, and ``make
eco-pin-check`` after a fix to the check at 978872d (``views.rst``): every model within 1.41 ps
of flat timing at SS and 0.77 ps at FF.

Left open
---------

* The ECO's build is not incremental in its route: DRT-1231 on an untouched pin sent both builds
  to the full reroute of every non-clock signal wire. Its cause was not found. On the start
  database that pin's flop (SDFHx1, R0, at x 163.35, y 38.34 um) has one access point on each
  signal pin, and abuts the clock buffer ``delaybuf_95_clk`` (BUFx12, LVT since the first
  detailed route), whose clock wires the ECO's routes keep; whether that neighbour takes the
  access point was not tested.
* The router's final report of the ECO lists 52 markers that sign-off does not see (above).
* The ECO was built at 14 threads, alone; ``make signoff`` from an empty build folder builds it at
  6 threads beside the base's sign-off, which was not run for this database.
* Repeated code: the clock Vt swap stands in ``flow/cts.tcl``, ``flow/routed_repair.tcl`` and
  ``flow/finish.tcl``, and the repair and reroute steps in ``flow/route_repair.tcl``,
  ``flow/routed_repair.tcl`` and ``flow/eco.tcl``. Merging them changes stage scripts and so
  reruns the flow from the tree; it waits for the next full pass.

Earlier run release-1.0
-----------------------

One ``make signoff`` from a clean clone at commit 839e164, with ``build/`` linked to the build
folder of run full3-l7 (``runs/full3.rst``). Every stage's digest matched its scripts, so make
rebuilt nothing of the base: its final database is the one that the routed repair of that run
made with the parasitics read before the SDC. The ECO revision was built from it beside the
base's sign-off run (``make eco``, 6 threads, against ``signoff run -j 8``), then the base's own
checks ran, then the ECO's sign-off, own checks and ECO limits.

Base, ``spgemm``
~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run records its figures (``--record``); they are in
``runs/signoff.csv`` as committed with this record (792685e), and a later ``make signoff``
writes its own there. Sign-off took 21 minutes.

=====================================  ==========  ==========  ==========
figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
setup WNS, func                        +12.8 ps    +178.6 ps   +264.2 ps
hold WNS, func                         +17.0 ps    +10.9 ps    +3.1 ps
setup WNS, shift                       +523.5 ps   +705.1 ps   +809.9 ps
hold WNS, shift                        +9.9 ps     +10.9 ps    +3.1 ps
worst port register from the mean      32.0 ps     33.7 ps     34.2 ps
mean clk arrival at port registers     609.5 ps    463.0 ps    378.7 ps
=====================================  ==========  ==========  ==========

The worst setup path at SS runs from ``u_cache.entry_lines[33]`` into
``u_cache.u_lru.fill_order[0]``; the worst hold at FF (func and shift) from ``head_data[321]`` into
the SI pin of ``lanes[6].u_lane.item_entry1[31]``. The routed repair's own timing read of the same
database gave +12.8 ps setup at SS and +3.1 ps hold at FF in func, and +9.9 and +3.1 ps hold in
shift, each within 0.1 ps of sign-off.

======================================  ====================================================
figure                                  value
======================================  ====================================================
slew and capacitance                    0 pins over in any mode or corner; worst slew
                                        280.2 ps at SS
routing                                 0 router markers, 0 opens of 65,960 signal nets
DRC, LVS                                0 violations; 0 shorts, 0 opens
static IR drop                          1.99% (13.9 mV) VDD, 1.68% (11.7 mV) VSS
power at TT (bench workload)            114.0 mW, 102.9 mW of it the SRAMs (estimates)
clock skew, clock slew at TT            169.2 ps, 55.2 ps
placed cells, cell area, utilization    63,991, 9,985.8 um2, 60.3%
wire, vias                              783.5 mm, 742,565
hold buffers in the final netlist       4,590 (4,361 HB4xp67, 229 BUFx2)
======================================  ====================================================

The run reaches the base's own checks only after the ECO's build, so ``make own-checks`` ran
them at the same commit beside the run, on the same final database:

===================  ======  ==============================================================
check                result  figures
===================  ======  ==============================================================
scan shift           pass    16 chains of 825 or 826 flops (13,215), 906 shift cycles
four-state reset     pass    on RTL and on the final netlist
Vt mix               pass    7.5% SLVT; 13,496 flops and clock gates and 4,437 clock buffers
                             and inverters all LVT
clock report         pass    clk at SS: insertion 527.1 to 696.3 ps, mean 609.5 ps, skew
                             169.2 ps; no port register over 62.5 ps (worst -32.0 ps)
floorplan            pass    on the placed design: 56.7%, 17 macros, chains of 825 to 826
===================  ======  ==============================================================

Hold buffers in the final netlist, by the kind of endpoint that they serve (clock report): 797
scan inputs, 3,528 functional, 194 SRAM inputs, 71 of mixed kind; 4,590 in all. The SRAM
clocks stand 11.6 to 51.9 ps before their registers' mean, except data banks 1, 2, 3 and 7,
which the tree clocks 30.8 to 78.4 ps after it.

ECO revision, ``spgemm_eco``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` ran beside the base's sign-off at 6 threads. The pin move and the repair (with the
clock tree and every cell outside the moved and tightened paths held) added 62 buffers and moved
the 66 C port buffers; 195 nets were rewired. The incremental detailed route stopped in iteration
0 with::

    [ERROR DRT-1231] Pin lanes\[4\].u_lane.head_line\[16\]$_DFF_P_/SE does not have access point

on a pin that the ECO did not touch, and the stage routed every signal wire but the clock's again
on the kept global route, as written. That route took 2 hours 7 minutes at 6 threads, and its
report left 78 violations after iteration 15; sign-off's routing check counts 0 router markers,
0 opens and 0 shorts, and DRC and LVS are clean. The whole run, from 06:19 to 09:31 UTC, took
3 hours 12 minutes, most of it the ECO's route.

::

    SIGNOFF FAIL spgemm_eco (not signed off): 28 passed; failed: electrical

``frozen`` passed all 11 items (ports, logic, clock tree, pins and pin order outside ``c_*``,
outline, V7 to M9). ``electrical`` failed on 4 pins over the slew limit at SS, in func and shift:
``output9196/A`` at 354.2 ps and ``_80870_/Y`` at 343.9 ps are the worst, on the C output path that
the move stretched to the south edge. The ECO's ``repair_design`` ran on placement parasitics
with a 20% margin, and the extracted wire came out longer. This is one attempt; the class stands
in ``signoff/pending`` (``spgemm_eco:electrical``). Repairing it needs the ECO's repair on extracted
parasitics of its routed database, as the base's routed repair does.

=====================================  ==========  ==========  ==========
figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
setup WNS, func                        +16.0 ps    +165.3 ps   +240.7 ps
hold WNS, func                         +17.3 ps    +9.8 ps     +2.2 ps
setup WNS, shift                       +523.0 ps   +704.3 ps   +809.3 ps
hold WNS, shift                        +8.6 ps     +9.8 ps     +2.2 ps
worst port register from the mean      31.9 ps     33.7 ps     34.2 ps
=====================================  ==========  ==========  ==========

IR drop 1.99% (VDD), power 114.0 mW, 64,053 placed cells, 9,992.1 um2, 60.4%, 787.0 mm of wire,
clock skew 167.7 ps, clock slew at TT 55.5 ps.

Own checks of the ECO (``make eco-checks``, in the run): scan shift, four-state reset, Vt mix,
clock report, floorplan (pins on their edges in the ECO pin map; utilization 60.4% reported, not
judged) and the ECO limits all pass::

    clock tree cells in the base: 4713, changed: 0
    cells, taps, fill and decaps left out: 63991 in the base, added 62, moved 66 (0.20%, limit 2%), resized 0, removed 0
    flop clock arrival, SS func: 13222 flops, worst change -1.62 ps (lanes[3].u_lane.slots[1].buffer[25]$_DFF_P_), limit 5 ps
    flop clock arrival, SS shift: 13222 flops, worst change -1.86 ps (u_regs.cycles[16]$_SDFFE_PN0P_), limit 5 ps
    flop clock arrival, FF func: 13222 flops, worst change -1.15 ps, limit 5 ps
    flop clock arrival, FF shift: 13222 flops, worst change -1.46 ps, limit 5 ps
    eco_limits: PASS

Interface slack under the ECO's budgets, extracted, before (the base's final database) and
after (the ECO's), in ps (``make eco-interface``):

===========================  ==========  ==========  ==========  ==========
path                         before SS   after SS    before FF   after FF
===========================  ==========  ==========  ==========  ==========
C outputs, setup             +362.4      +270.7      +501.1      +446.5
C outputs, hold              +75.5       +137.3      +25.6       +58.6
``c_ready``, setup           +33.8       +10.8       +250.8      +225.8
``c_ready``, hold            +43.2       +76.6       +44.1       +70.2
R inputs, setup              +87.2       +89.2       +268.1      +267.6
R inputs, hold               +67.1       +66.4       +21.5       +20.7
===========================  ==========  ==========  ==========  ==========

``c_ready`` keeps 10.8 ps at SS after the move. The R inputs meet the 125 ps tighter budget with
no new cell. The ECO's views (``make eco-views``) were not built: the ECO's final database came
too late in the session.

Left open
~~~~~~~~~

* ``spgemm_eco``: 4 slew pins at SS (above).
* The ECO's route: incremental routing lost an untouched pin's access point (DRT-1231) here as in
  the base's routed repair, and the full fallback costs two hours at 6 threads.
* ``make eco-views`` and ``make eco-model-check`` / ``eco-pin-check`` did not run.
* ``make signoff`` exits with status 1 because of the ECO's verdict.
* Repeated code: the clock Vt swap stands in ``flow/cts.tcl``, ``flow/routed_repair.tcl`` and
  ``flow/finish.tcl``, and the repair and reroute steps in ``flow/route_repair.tcl``,
  ``flow/routed_repair.tcl`` and ``flow/eco.tcl``. Merging them changes stage scripts and so
  reruns the flow from the tree; it waits for the next full pass.
