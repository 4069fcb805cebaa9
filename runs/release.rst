Release 1.0: run release-1.0
============================

One ``make signoff`` from a clean clone at commit 839e164, with ``build/`` linked to the build
folder of run full3-l7 (``runs/full3.rst``). Every stage's digest matched its scripts, so make
rebuilt nothing of the base: its final database is the one that the routed repair of that run
made with the parasitics read before the SDC. The ECO revision was built from it beside the
base's sign-off run (``make eco``, 6 threads, against ``signoff run -j 8``), then the base's own
checks ran, then the ECO's sign-off, own checks and ECO limits.

Base, ``spgemm``
----------------

::

    SIGNOFF PASS spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run records its figures (``--record``); they are in
``runs/signoff.csv``. Sign-off took 21 minutes.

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
----------------------------

The ECO's incremental detailed route stopped in iteration 0 with::

    [ERROR DRT-1231] Pin lanes\[4\].u_lane.head_line\[16\]$_DFF_P_/SE does not have access point

on a pin that the ECO did not touch, and the stage routed every signal wire but the clock's again
on the kept global route, as it is written to. That route was still running when this record was
written.
