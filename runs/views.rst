Hand-off views and the check of the timing models
=================================================

Each revision of the block is handed over with the views listed in the integration notes,
Hand-off. ``make views`` builds them for the base from ``build/spgemm/final.odb`` into
``build/spgemm/views``, and ``make eco-views`` for ``spgemm_eco`` from
``build/spgemm/eco/final.odb`` and the ECO's patched SDC into ``build/spgemm/eco/views``.
``make model-check`` and ``make eco-model-check`` compare each timing model with flat timing of
the routed block, and ``make pin-check`` and ``make eco-pin-check`` compare each LEF with its GDS
and with the interface's pin map.

When this record was first written, neither final database existed. Run full3-l7 was still in its
repair on routed parasitics (``5_3_repair.odb``) at 01:46 UTC, and the ECO had not started, so ``make views`` and the
checks were not run on either revision. The figures below come from the development copies
named with each table.

Views
-----

Each corner is written in two sessions of its own. The first extracts the SPEF with the
platform's rules and keeps the slew that the SDC's driving cell gives each input. The second
reads that SPEF and writes the model. The SS sessions also write the abstract, the netlist and
the SDC of each mode.

============================================  ==================================================
file                                          content
============================================  ==================================================
``spgemm.odb``, ``spgemm.gds``                links to the revision's final database and GDS
``spgemm.lef``                                abstract, with occupied layers bloated
``spgemm.v``                                  netlist with scan, as the flow writes it
``spgemm_ss.spef``, ``spgemm_ff.spef``        OpenRCX extraction, one rule set for both corners
``spgemm_ss.lib``, ``spgemm_ff.lib``          functional-mode model for max analysis
``spgemm_ss_min.lib``, ``spgemm_ff_min.lib``  the same model for min analysis
``spgemm_func.sdc``, ``spgemm_shift.sdc``     the revision's SDC with its mode fixed at the top
``spgemm_ports_*.sdc``                        the driver's slew at each input, used by the model
``spgemm_model_*.sdc``                        the constraints the model was written with
============================================  ==================================================

The view files are not committed. Their make rules are in ``mk/views.mk``. They replace the
Makefile's two rules for the base's LEF and models, whose recipes would write a digest and logs
into the flow's folders, so make warns on every run that it overrides those recipes.

Timing models
-------------

``write_timing_model`` as ``flow/views.tcl`` first used it gave models that differed from flat
timing far beyond a few ps. The check was developed on a copy of the base build's
``5_2_shift.odb`` (taken at 21:57 UTC, before full3-l7 reached that stage) with global-route
parasitics, at SS. The table gives the model's slack less the flat slack for each interface.

=====================  ==================  ==================  ==============  ==============
ports                  setup, first model  hold, first model   setup, now      hold, now
=====================  ==================  ==================  ==============  ==============
A inputs               +46.1 to +53.1      +44.4 to +45.6      +1.5            -0.1
``a_ready``            +5.2                +21.5               -0.7            +1.6
AR outputs             +1.4 to +3.0        +18.6 to +28.8      -0.7            +1.6
R inputs, arready      +32.5 to +51.8      +44.8 to +46.1      +1.3 to +1.4    -0.3 to 0.0
C outputs, rready      +2.9 to +5.9        +18.4 to +22.1      -0.7            +1.6
``c_ready``            +60.4               +37.3               +0.1            +1.5
APB inputs             no arc              no arc              +0.3 to +0.5    +0.1 to +0.3
APB outputs            no arc              no arc              -0.6            +0.8
=====================  ==================  ==================  ==============  ==============

Differences in ps. Five causes were found and fixed in ``flow/views.tcl``.

The APB ports had no arcs. The model keeps only arcs of clocks defined on its ports, and the APB
registers are clocked by the generated clock on the test clock mux. The model's constraints now
leave that clock out, so ``apb_clk`` reaches the registers through the mux, whose ``clk`` leg
``test_mode`` holds off in func.

``write_timing_model`` sets the derates aside, so the setup and hold values lacked the 5% on
the data path and the capture clock, about 45 ps on the inputs. Every setup and hold value is
now taken from the derated timing of the block, as the period less the worst setup slack and as
the negative hold slack from the pin at zero input delay. A check arc takes no cell-delay derate
at the next level, so these values must carry the block's own. The delay arcs stay underated and
take the next level's derates as a cell's do.

The model has a single arc from ``clk`` to each output, the latest arrival, so hold at the
outputs was 18 to 29 ps optimistic. The earliest arrival is shorter by more than the derate
because min analysis takes the low end of the pins' capacitance range. Each corner now has a
second model for min analysis with the earliest arrivals. OpenSTA merges two equal arcs between
the same pins, so the two cannot share one file.

Without ``set_driving_cell`` the model saw ideal slews at its inputs. The clock port's slew alone
moved every output arc by 8 ps at SS. The driver is still left out, because its delay on the
clock port would count in every arc, but its slews are now set at each input.

The output tables still missed the measured arrival at the 4 fF load by 3 to 4 ps (``a_ready``
fall: 820.9 ps in the table, 817.2 ps measured, both underated). The tool builds each table from
the output buffer's own table around the load it saw without the SDC's load. Each clocked
output's table is now moved to the measured arrival at the SDC's load, for the max and the min
model.

The first ECO run through make rebuilt the SS views on every later make run, because the netlist
copy kept the date of the flow's netlist. The copy is dated when it is made now.

Model check
-----------

``scripts/model_check.tcl`` runs twice per corner. A flat session reads the routed database,
its SPEF and the revision's SDC in func, and records the setup and hold slack of 30 ports and
the external arrival or required time of each. A session in sta then times a wrapper that holds
the model as one cell, with the same clocks, uncertainty, derates, driving cell and load, and
the same port delays against the clock edge. The budgets count from one register's clock
arrival, which the model cannot see, so the wrapper takes them as the flat session found them.
The flat timing also credits reconvergence pessimism between that register's clock path and an
input's capture path (11.4 ps on the APB inputs on the placed copy), which the wrapper's input
delay takes off. The check fails when a slack differs by more than 5 ps, when a port has no path
in either session, or when a report or model cannot be read.

On full3-l7's routed database before its repair rounds (``5_route.odb``, copied at 00:50 UTC)
with its own OpenRCX extraction, every slack agreed within 1.41 ps at SS and 0.76 ps at FF. The
flow's scripts ran by hand in a development folder, with the same sessions that the make rules
run.

At SS (slack in ps)::

    model_check: PASS every slack within 5.0 ps (ss)

====================  ==========  ===========  ==========  =========  ==========  ==========
port                  setup flat  setup model  difference  hold flat  hold model  difference
====================  ==========  ===========  ==========  =========  ==========  ==========
``a_valid``                99.85       101.26        1.41     101.14      101.10       -0.04
``a_data[0]``             317.11       318.51        1.40     102.37      102.34       -0.03
``a_data[95]``            323.44       324.81        1.37      93.82       93.82       -0.00
``a_ready``               544.06       543.72       -0.34     132.35      133.57        1.22
``m_axi_arvalid``         285.63       286.06        0.43     248.34      248.86        0.52
``m_axi_arready``          25.57        26.90        1.33      74.70       74.63       -0.06
``m_axi_araddr[5]``       457.11       457.03       -0.08     103.40      104.42        1.02
``m_axi_araddr[36]``      419.45       419.53        0.07     137.12      137.93        0.81
``m_axi_arid[0]``         448.42       448.50        0.08     111.00      111.89        0.89
``m_axi_rvalid``          242.30       243.55        1.25      53.09       52.95       -0.14
``m_axi_rdata[0]``        289.79       291.05        1.26      99.08       99.19        0.11
``m_axi_rdata[255]``      277.02       278.29        1.27     111.45      111.55        0.10
``m_axi_rid[2]``          255.11       256.44        1.33      63.43       63.41       -0.02
``m_axi_rresp[1]``        283.13       284.43        1.30     105.86      105.94        0.07
``m_axi_rlast``           271.23       272.46        1.23     117.24      117.38        0.14
``m_axi_rready``          431.19       431.63        0.45     180.56      181.03        0.47
``c_valid``               476.99       476.73       -0.27     181.56      182.71        1.15
``c_ready``                49.60        50.21        0.62      29.83       30.81        0.98
``c_data[0]``             593.81       593.50       -0.31      90.88       92.10        1.21
``c_data[63]``            597.90       597.57       -0.34      87.91       89.14        1.23
``apb_psel``             4429.57      4430.03        0.46     206.94      207.16        0.22
``apb_penable``          4432.54      4432.90        0.36     260.10      260.34        0.23
``apb_pwrite``           4440.28      4440.59        0.31     223.53      223.86        0.32
``apb_paddr[2]``         4221.93      4222.35        0.42     241.51      241.77        0.26
``apb_pwdata[0]``        4466.29      4466.64        0.35     188.80      189.06        0.26
``apb_pwdata[31]``       4329.93      4330.32        0.39     168.65      168.94        0.29
``apb_prdata[0]``        4845.47      4845.46       -0.01      88.46       88.69        0.23
``apb_prdata[31]``       4837.03      4837.23        0.21      95.37       95.41        0.04
``apb_pready``           4803.23      4803.28        0.05     122.91      123.09        0.18
``apb_pslverr``          4833.28      4833.43        0.15      99.25       99.33        0.09
====================  ==========  ===========  ==========  =========  ==========  ==========

At FF (slack in ps)::

    model_check: PASS every slack within 5.0 ps (ff)

====================  ==========  ===========  ==========  =========  ==========  ==========
port                  setup flat  setup model  difference  hold flat  hold model  difference
====================  ==========  ===========  ==========  =========  ==========  ==========
``a_valid``               384.41       385.17        0.76      50.89       50.61       -0.28
``a_data[0]``             526.72       527.47        0.75      31.57       31.30       -0.27
``a_data[95]``            529.45       530.17        0.72      28.40       28.15       -0.24
``a_ready``               642.68       642.39       -0.29      45.71       46.25        0.54
``m_axi_arvalid``         432.87       433.33        0.46     114.78      114.56       -0.22
``m_axi_arready``         262.63       263.28        0.65      48.46       48.26       -0.19
``m_axi_araddr[5]``       515.74       515.69       -0.05      52.55       52.86        0.31
``m_axi_araddr[36]``      498.82       499.01        0.18      68.31       68.50        0.20
``m_axi_arid[0]``         512.11       512.20        0.08      56.06       56.24        0.17
``m_axi_rvalid``          407.72       408.27        0.55      28.99       28.75       -0.25
``m_axi_rdata[0]``        480.55       481.18        0.63      27.07       26.91       -0.16
``m_axi_rdata[255]``      474.64       475.28        0.64      31.98       31.82       -0.17
``m_axi_rid[2]``          428.67       429.36        0.69      11.30       11.07       -0.23
``m_axi_rresp[1]``        476.21       476.87        0.66      32.41       32.22       -0.19
``m_axi_rlast``           470.64       471.25        0.61      37.17       37.03       -0.14
``m_axi_rready``          549.61       550.08        0.47      72.93       72.74       -0.19
``c_valid``               612.29       612.09       -0.20      68.40       68.87        0.47
``c_ready``               269.64       269.59       -0.06      30.54       30.93        0.38
``c_data[0]``             653.64       653.38       -0.27      40.36       40.88        0.52
``c_data[63]``            656.07       655.78       -0.29      38.33       38.87        0.54
``apb_psel``             4708.54      4708.77        0.23      96.03       96.08        0.04
``apb_penable``          4710.19      4710.34        0.15     115.95      116.04        0.09
``apb_pwrite``           4713.52      4713.65        0.12     108.98      109.11        0.13
``apb_paddr[2]``         4570.78      4570.99        0.21     113.37      113.45        0.08
``apb_pwdata[0]``        4726.76      4726.91        0.15      81.63       81.74        0.11
``apb_pwdata[31]``       4666.44      4666.62        0.18      76.60       76.71        0.11
``apb_prdata[0]``        4903.20      4903.30        0.10      40.47       40.43       -0.03
``apb_prdata[31]``       4899.50      4899.80        0.30      43.91       43.68       -0.23
``apb_pready``           4883.50      4883.69        0.19      56.79       56.73       -0.06
``apb_pslverr``          4897.64      4897.88        0.25      45.63       45.45       -0.18
====================  ==========  ===========  ==========  =========  ==========  ==========

For the ECO, ``make eco-views`` and ``make eco-model-check`` ran through the make rules, with
``BUILD`` pointing at a development folder that held a copy of the ECO's development database
(``/var/cache/okanogan/ecodev``, written at 22:10 UTC from a placed start, with the ECO SDC) and
global-route estimates in place of extraction. Every slack agreed within 1.56 ps at SS and
0.86 ps at FF, and both corners passed.

The check fails on a bad input. The FF model checked against the SS flat timing of the same
routed database::

    CHECK_STEP=model CHECK_CORNER=ss CHECK_DIR=views CHECK_SDC=constraints/spgemm.sdc \
      CHECK_MODEL=views/spgemm_ff.lib sta -no_init -no_splash -exit scripts/model_check.tcl

    a_valid            setup       99.85     141.00      41.15  over
    a_valid            hold       101.14     260.59     159.45  over
    c_ready            hold        29.83     244.95     215.11  over
    apb_psel           setup     4429.57    4621.82     192.25  over
    model_check: FAIL 60 of 60 slacks differ by more than 5.0 ps or have no path (ss)

It exited with status 1. Through make the same check is ``make model-check
MODEL_ss=build/spgemm/views/spgemm_ff.lib``. The first model of the table above also failed it,
with 55 of 60 slacks over the tolerance and no path at the 20 APB slacks.

Pin check
---------

``scripts/pin_check.py`` compares every LEF pin shape with the GDS's pin shapes (datatype 251 of
each metal, from the layer map of the GDS's ``.lyt``) and finds a label of the pin's own name
inside one of its shapes, in both directions. It compares the LEF's signal pins with the ports of
the interface, Ports, and their edges, layers, the C stream's order and its span with the
interface, Pin map. It also requires two tracks between neighbours on an edge and, for the ECO,
every pin but the C stream's in the base's place.

==============================================  ======================================================
input                                           result
==============================================  ======================================================
ECO development database, LEF against its GDS   PASS, 604 pins, 626 pin shapes and 604 labels agree
same, pin map and full3-l7 ``5_route.odb`` LEF  PASS, C span not checked (the map gives none yet)
full3-l7 ``5_route.odb`` LEF, pin map only      PASS, C stream span 83.856 to 90.120 um as in the map
the ECO LEF with two C pins' shapes swapped     FAIL on both labels and on the C order, as it must
the ECO LEF against the base's pin map          FAIL on 134 problems, as it must
==============================================  ======================================================

The base's LEF was not compared with a GDS, because the base had no final GDS.

Not run
-------

``make views``, ``make model-check`` and ``make pin-check`` on full3-l7's final database, and
their ECO counterparts on eco-l7, were not run, because neither final database existed. The make
rules were exercised only for the ECO targets on the development folder. The base's make targets
walk the flow's own rules for ``final.odb``, so they must run only once the flow is complete.

The models cover the functional mode only. Shift-mode paths are not modelled and were not
checked. The check times 30 ports, a few of each interface, and leaves ``rst_n``, ``apb_rst_n``
and the scan ports out.

Release 1.0, base
-----------------

``make views``, ``make model-check`` and ``make pin-check`` ran at commit fa17fb6 (the views'
sources as at 839e164) on the base's final database of run release-1.0, beside that run. Each
corner's model was written in sessions of its own. Largest difference, model slack less flat
slack, in ps, over the ports of each interface (the number of port checks in brackets):

==============  ==============  ==============  ==============  ==============
interface       setup, SS       hold, SS        setup, FF       hold, FF
==============  ==============  ==============  ==============  ==============
A stream (4)    +1.41           +1.22           +0.77           +0.55
AXI AR (5)      +1.35           +1.03           +0.62           +0.32
AXI R (7)       +1.33           +0.51           +0.69           -0.25
C stream (4)    +0.44           +1.23           -0.28           +0.54
APB (10)        +0.46           +0.37           +0.39           -0.32
==============  ==============  ==============  ==============  ==============

``model_check: PASS every slack within 5.0 ps`` at SS and at FF. The pin check found 604 LEF
pins (602 signal) against 626 GDS pin shapes and 604 labels, the C stream from y 83.856 to
90.120 um as in the pin map: ``pin_check: PASS``.

Release 1.0, ECO revision
-------------------------

``make eco-views`` and ``make eco-model-check`` ran at commit df5831e on the ECO's final database
of the second ECO build (``runs/release.rst``, ECO revision), beside the release run; ``make
eco-pin-check`` ran there too and failed, then passed at commit 978872d (below). Each corner's
model was written in sessions of its own. Largest difference, model slack less flat slack, in ps
(the number of port checks in brackets):

==============  ==============  ==============  ==============  ==============
interface       setup, SS       hold, SS        setup, FF       hold, FF
==============  ==============  ==============  ==============  ==============
A stream (4)    +1.41           +1.22           +0.77           +0.55
AXI AR (5)      +1.24           +1.03           +0.64           +0.38
AXI R (7)       +1.33           +0.40           +0.68           -0.25
C stream (4)    +1.29           +1.19           +0.60           +0.51
APB (10)        +0.47           +0.31           +0.27           -0.21
==============  ==============  ==============  ==============  ==============

``model_check: PASS every slack within 5.0 ps`` at SS and at FF.

The first ``make eco-pin-check`` failed: ``C stream pins span 232.032 to 238.632 um, the pin map
232.04 to 238.62 um``. The ECO's pin map gave the first and last pin centres, and the check read
the pins' shape edges, 12 nm further out; the base's map gave shape edges. The check now reads
centres and both maps give centres. At 978872d ``make pin-check`` and ``make eco-pin-check``
pass: the ECO's LEF has 604 pins (602 signal) against 626 GDS pin shapes and 604 labels, C stream
pin centres from x 232.044 to 238.620 um, every other pin in the base's place; the base's C
stream pin centres run from y 83.868 to 90.108 um. With the ECO's map changed to end at 238.50
um the check failed, as it must.
