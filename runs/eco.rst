South-edge ECO: run eco2-l7
==============================

The ECO's builds on the base's final database, their sign-off, limits, interface slack and
routed layout picture are in the record of run release-1.0b (``release.rst``). This record is of
the earlier trial.

The ECO revision ``spgemm_eco`` moves the C stream pins (``c_valid``, ``c_ready``,
``c_data[63:0]``) from the lower half of the east edge to the east half of the south edge and
tightens the ``c_*`` output budget to 625 ps and the ``m_axi_r*`` input budget to 685 ps, with
the clock tree frozen. It is ``flow/eco.tcl``, the stage of ``make eco`` in
``build/spgemm/eco``, with its constraint change as a patch in ``eco/`` and its own sign-off
configuration and limits.

Run eco2-l7 could not start from the base's final database: the base pass that was to write
``build/spgemm/final.odb`` was still in its first repair round on extracted parasitics at the
end of the session. ``make eco`` stopped at once with ``build/spgemm/final.odb is missing: the
base is not finished``, and ``make eco-signoff`` was not run. The stage's script was
run instead, outside the repository, on a copy of that pass's routed database before its repair
(``5_route.odb``, detailed routing ended with 0 violations, no fill), in three sessions: one in
full (2 threads, 4 for the detailed route), and two copies of the script that stop before the
detailed route. The checks below read the database of the first copy, which made the same
changes as the full session.

What the script changed
-----------------------

The 66 pins were placed on M5 from x 232.04 to 238.62 um, in their east-edge order from the
south-east corner upward (``c_valid``, ``c_ready``, ``c_data[0]`` to ``c_data[63]``), two M5
tracks apart except at the VSS and VDD straps at x 234.6 to 234.9 um, whose tracks are skipped.
The group is centred on the port buffers and stops one pitch short of the core's east end. The
66 port buffers (65 output buffers and the ``c_ready`` input repeater) were moved beside their
pins on the first row and legalized with every other cell locked.

The repair ran with every cell outside the moved and tightened paths and every clock net and cell
dont-touch: 1,051 cells and 1,375 nets were free. ``repair_design`` found 30 slew violations,
the inverters after the C output registers now driving about 85 um to the south edge, and added
61 buffers on those 30 nets. Setup and hold repair found 31 and 2 endpoints outside the freed
paths and changed nothing. No cell was resized or removed. The figures below and the checks are
of this repair. A third session (no detailed route) repaired setup to a 75 ps margin, which the
stage now keeps for ``c_ready`` (see below): it added one buffer more (62) and raised the
estimate of ``c_ready`` at SS from +73.3 to +74.8 ps.

=========================================  ===============  ===============
figure                                     flow (eco.tcl)   sign-off frozen
=========================================  ===============  ===============
cells added                                61               61
cells moved                                66               66
cells resized, removed                     0, 0             0, 0
nets rewired (wires destroyed, rerouted)   193              132
=========================================  ===============  ===============

The flow counts every net of a changed cell, the sign-off check only the nets whose wires differ
in the database without detailed routing. The sign-off check ``frozen`` (``--only frozen`` on
a copy of the configuration that names the trial's files) passed all 11 items: ports, logic,
clock tree, outline, pins and pin order outside ``c_*``, and V7, M8, V8 and M9.

Interface timing
----------------

Slack in ps under the ECO's budgets, before on the start database (OpenRCX extraction, one
corner a session, ``flow/eco_interface.tcl``) and after on the flow's own placement estimate
at the end of the repair. The after figures are estimates, because the routed database was not
finished.

===========================  ==========  ==========  ==========  ==========
path                         before SS   after SS    before FF   after FF
===========================  ==========  ==========  ==========  ==========
C outputs, setup             +362.4      +240.9      +501.0      +430.1
C outputs, hold              +76.0       +161.8      +26.1       +74.8
``c_ready``, setup           +39.2       +73.3       +255.9      +291.1
``c_ready``, hold            +41.8       +51.3       +42.8       +48.5
R inputs, setup              +85.4       +92.0       +269.0      +263.8
R inputs, hold               +65.0       +63.2       +21.5       +22.8
===========================  ==========  ==========  ==========  ==========

On the same placement estimate the start read +331.1 ps for the C outputs at SS and +109.9 ps
for ``c_ready``, so the pin move cost the C outputs about 90 ps and ``c_ready`` about 37 ps. For
``c_ready`` the estimate reads 71 ps more than the extraction of the start, so its extracted
slack after the move may be near zero, and it is the path to read first once the routed ECO
exists. The R inputs keep 85 ps at SS with the 125 ps tighter budget and need no cell, as the
specification expects.

ECO limits
----------

``scripts/eco_limits.tcl`` now compares both corners in both modes, one OpenROAD session for
each database, corner and mode, and counts cells other than macros, taps, fill and decaps. On the
trial database against its start, with extracted parasitics of both::

    eco_limits: ... SS and FF, func and shift, parasitics spef
      outline: die 0 0 240894 181710, core 2160 2160 238734 179550
      macros: 17
      clock tree cells in the base: 4713, changed: 0
      cells, taps, fill and decaps left out: 63903 in the base, added 61, moved 66 (0.20%, limit 2%), resized 0, removed 0
      flop clock arrival, SS func: 13222 flops, worst change -0.08 ps (c_data[44]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, SS shift: 13222 flops, worst change -0.08 ps (c_data[44]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, FF func: 13222 flops, worst change -0.04 ps (c_data[44]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, FF shift: 13222 flops, worst change -0.04 ps (c_data[44]$_DFF_P_), limit 5 ps, new flops 0
    eco_limits: PASS

The check must fail on a bad input. One leaf clock buffer of the trial database was resized and
the check run again on that copy (``D`` is the trial's folder outside the repository)::

    $ openroad -no_init -exit /dev/stdin <<EOF
    read_db $D/run4/final.odb
    set inst [[ord::get_db_block] findInst clkbuf_leaf_114_clk_regs]
    puts "[\$inst getName] [[\$inst getMaster] getName]"
    \$inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    write_db $D/bad_clock.odb
    EOF
    $ make eco-limits CHECKS_DIR=$D/checks_bad BASE_ODB=$D/run3/start.odb BASE_SPEF=$D/run4/start.spef \
        ECO_ODB=$D/bad_clock.odb ECO_SPEF=$D/run4/final.spef
    eco_limits: /var/cache/okanogan/ecodev/bad_clock.odb against /var/cache/okanogan/ecodev/run3/start.odb, SS and FF, func and shift, parasitics spef
      outline: die 0 0 240894 181710, core 2160 2160 238734 179550
      macros: 17
      clock tree cells in the base: 4713, changed: 1
        resized clkbuf_leaf_114_clk_regs (BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L)
      cells, taps, fill and decaps left out: 63903 in the base, added 61, moved 66 (0.20%, limit 2%), resized 1, removed 0
      flop clock arrival, SS func: 13222 flops, worst change +6.13 ps (u_cache.s2_match[0]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, SS shift: 13222 flops, worst change +6.13 ps (u_cache.s2_match[0]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, FF func: 13222 flops, worst change +2.97 ps (u_cache.s2_match[0]$_DFF_P_), limit 5 ps, new flops 0
      flop clock arrival, FF shift: 13222 flops, worst change +2.97 ps (u_cache.s2_match[0]$_DFF_P_), limit 5 ps, new flops 0
      SS func: 9 flops with a clock arrival more than 5.0 ps from the base
      SS shift: 9 flops with a clock arrival more than 5.0 ps from the base
      the clock tree changed
    eco_limits: FAIL
    make: *** [mk/checks.mk:41: eco-limits] Error 1

The resized buffer is named, and the 9 flops behind it arrive up to 6.1 ps late at SS. At FF the
same change stays under the limit, so the slow corner is the one that catches a small resize.

Own checks
----------

On the trial database, scan shift passed (16 chains of 825 or 826 flops came back after their
length), the four-state reset check passed on RTL and netlist, and the clock report passed
(insertion delay 526.9 to 696.1 ps at SS, no port register over 62.5 ps from the mean, the
worst at -31.2 ps). The floorplan check with ``PIN_MAP=eco`` found every pin on its edge,
the C pins in order and 16 chains of 825 or 826 flops, and failed only on utilization (60.3%
against 56% plus or minus 3 points, a floorplan target that a routed database no longer meets).
The check now leaves fill out of utilization and follows ``scan_en`` and the chains through
buffers, which it could not do on any database after placement. The Vt check failed on 63 clock
buffers and inverters that are not LVT, cells of the base's tree that the ECO does not touch.

What failed or is left
----------------------

* ``make eco`` and ``make eco-signoff`` were not run, because ``build/spgemm/final.odb`` did not
  exist before the end of the session. The sign-off verdict, the extracted after figures, the
  routed picture and the figures in ``runs/signoff.csv`` are therefore missing.
* The detailed route of the full session did not finish. Iteration 0 took 57 minutes at 4
  threads and left 257 violations, and iteration 1 stood at 90% with 95 after 49 minutes when the
  session's two-hour limit (set when it was started) stopped it. No routed ECO database exists,
  so there is no GDS, picture or routing figure, and zero violations is not shown. Each iteration
  of the ECO's route covers the whole die even for 193 changed nets, so ``make eco`` needs about
  two hours or more at 4 threads once the base's final database exists.
* The first attempt estimated parasitics from the global route. On a routed database the
  incremental global route lost the routes of many untouched nets (EST-0026), the estimate of
  the whole design fell from -0.7 to -78.3 ps, and ``repair_design`` stopped on a net without a
  route tree (RSZ-0074). The stage now uses placement parasitics throughout.
* The repair first stopped in ``repair_timing`` (ODB-0373), a move that connected a pin to a
  frozen net, and in ``repair_design`` (RSZ-3006), a buffer before a dont-touch load. Pin swaps,
  clones and buffer removal are left out, and a net is free only where every cell on it is.
* The extracted slack after the move is not known, because the trial database that the checks
  read has no detailed route on its changed nets. The interface report of the stage
  (``make eco-interface``, part of the own checks) gives it once ``make eco`` has run.
