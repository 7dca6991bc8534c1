Designed clock tree
===================

Release 1.0.1's tree came from the tree builder's own balancing.
It built a tree below every clock gate and then matched the gated branches with chains of BUFx12 delay buffers ahead of the gates and the free branches, up to 14 stages, together with dummy loads on the shallow nets.
The chains toggle in every cycle, gated or not.
On release 1.0.1's tree-stage database, with the wires estimated from placement, the clock-tree group drew 0.887 mW of 1.953 mW of standard-cell power in the idle run, and its 95 delay buffers 0.54 mW of that (in-memory probe of each cell's power at TT on the idle run's activity).
The latency was set by the deepest nested branch: the stress unit gate, 5 buffers below the root, clocks the stress accumulators' gate, whose 1,386 registers sit 4 levels below it, and every other branch was delayed to match, for a mean arrival of 447.0 ps at SS at the port registers as built.

The tree stage now builds the tree from the gates, as the specification's clocking section derives it.
Each top-level gate's output drives its branch from a stand-in gate while the tree builder runs, so the trunk ends at the gates and every branch is a tree of its own, with no delay buffers and no dummy loads.
Each gate is then hung on the trunk or parent net that gives its registers the clock's target, and only leaf gates and register groups that no later net can reach get BUFx2 delay buffers.

Trials on release 1.0.1's placement
-----------------------------------

Each trial ran the tree stage's steps up to the built tree (before legalization and repair) on build A's ``5_place.odb``, with ``THREADS=8`` for the tree and the wires estimated from placement.
Power is ``scripts/power_ratios.sh`` with ``CHECK_SPEF=none`` on the trial's database at TT.
The 1.0.1 row is build A's ``6_cts.odb``, after the tree stage's repair and legalization, so it carries the hold buffers that the trials do not yet have; its setup and hold figures are the stage's own report of the tree as built.

=======================  =====  =============  =====================  ====================  ==============  ==============  =================
Tree                     Delay  pix_clk ports  Setup at SS            Hold at FF            Clock-tree      Clock-tree      Standard cells,
                         cells  mean (ps, SS)  (worst, TNS)           (worst, TNS)          idle (mW)       full load (mW)  full load (mW)
=======================  =====  =============  =====================  ====================  ==============  ==============  =================
Release 1.0.1 build A    95     447.0          -129.8 ps, -10.59 ns   -35.6 ps, -12.18 ns   0.887           2.743           17.674
First trial              304    383.3          -216.0 ps, -7.14 ns    -38.0 ps, -2.78 ns    0.561           2.161           16.769
Second trial             189    357.3          -123.8 ps, -3.74 ns    -40.3 ps, -5.13 ns    0.587           2.206           16.814
=======================  =====  =============  =====================  ====================  ==============  ==============  =================

The first trial hung the ungated registers before the trunk was built, so the trunk reached only the 29 top-level gates and had few nets to tap, and a gate that clocks other gates got delay buffers of its own as well as its nested gates; its registers spread from 322.0 to 438.0 ps at SS.
The second trial keeps the ungated registers on the trunk while it is built, lets a net carry four hung loads, and gives delay buffers only to leaf items that are 20 ps or more early; its registers spread from 336.8 to 392.4 ps.
In the second trial the pipeline gate's loads read 108.5 ps at ICGx5, its top size, so a gate at its top size that still misses the sizing target now gets a BUFx12 beside it to drive its loads.

A third variant, one delay buffer shared by the items early on one net and group buffers starting at BUFx4, left port registers up to 132.0 ps late and hold at -98.1 ps as built, and was not kept.

The idle breakdown of the second trial (in-memory probe, TT, idle run): 157 BUFx2 delay cells 0.147 mW, 42 group buffers 0.132 mW, the trunk's 31 buffers about 0.24 mW, and the gated branches' 1,076 buffers 0.014 mW together.

First build of the designed tree
--------------------------------

The build ran every stage from an empty build folder with ``make gds views THREADS=8``: synthesis through placement at ``c9f3cc1``, whose stage inputs equal those of release 1.0.1, and the tree stage onward at ``06aa7fd``.
Its ``5_place.odb`` is byte-equal to release 1.0.1 build A's.
The tree stage ran five times in that folder, the last to completion.
The first, at ``c9f3cc1``, was stopped by hand when its sizing left the pipeline gate's loads at 108.5 ps at ICGx5, and ``a27da1b`` gives such a gate a drive buffer.
The second stopped in sizing: the resizer's ``insert_buffer`` stopped on the round's parasitics (EST-0104), so the buffer is now built in the database (``da0d1f1``).
The third stopped with signal 11 in ``repair_design``, in the session that had built the tree, while the same command ran cleanly on the written database of the second trial, so the stage now writes the tree and the state of its taps and repairs in a session of its own (``flow/6_cts_repair.tcl``, ``0ad3497``).
The fourth stopped after repair, when a gate led by its own delay buffers was moved onto their output and closed a loop (no clock reached ``u_ahb.fab_enable_reg``); the moves now leave the delay buffers' nets out (``06aa7fd``).

The build's drive buffers carry their net's name (``u_stress.u_unit_gate.u_icg_drive`` and ``u_upsample.u_pipe_gate.u_icg_drive``), and Verilator refused its netlist for that reason, so ``make power-ratios`` cannot read this build's databases as they stand.
``f8451f7`` names the buffers apart from their nets; the figures below that need the netlist come from copies of the databases with the two nets renamed, which changes nothing else.

============================  =======================  ======================  ================
Tree stage                    Release 1.0.1 build A    First build, 1.1 tree   Change
============================  =======================  ======================  ================
Cells after the stage         60,113                   59,273                  -840
Setup at SS                   -34.9 ps, TNS -76.8 ps   -40.1 ps, TNS -96.1 ps  -5.2 ps
Hold at FF                    +9.9 ps                  +10.0 ps
pix_clk port registers        mean 460.6 ps at SS      mean 363.7 ps at SS     -96.9 ps
Tree cells (make dead-tree)   1,448 and 511 dummy      1,545, no dummy load
Dead tree cells               14 (final database)      0
Clock tree, idle (TT)         0.887 mW                 0.559 mW                -37%
Clock tree, full load (TT)    2.743 mW                 2.207 mW                -20%
Standard cells, full load     17.674 mW                17.110 mW               -0.564 mW
============================  =======================  ======================  ================

Power in this table is ``scripts/power_ratios.sh`` with ``CHECK_SPEF=none`` on each build's ``6_cts.odb``, so the wires are estimated from placement; release 1.0.1's final database drew 1.023 and 3.190 mW in the clock tree on extracted wires, 15% and 16% above its tree-stage figures.
The targets of 0.70 and 2.90 mW count on the final database with ``make power-ratios``.

Global routing left no overflow; after its repair setup read -21.8 ps at SS (TNS -140.8 ps) and hold +7.8 ps, against -15.0 ps and +9.5 ps for release 1.0.1's build A.

The tree stage at ``733cbec``, which names the drive buffers apart from their nets and opens both sessions through one procedure, ran again from the same ``5_place.odb`` with ``THREADS=8`` beside the build's detailed routing.
It gave the same figures (59,273 cells, setup -40.1 ps, hold +10.0 ps), and its ``6_cts.odb`` written as DEF equals the build's once ``_drive_buffer`` is read as ``_drive``.

Routing and ECO
~~~~~~~~~~~~~~~

Detailed routing ended with 0 violations.
The finish stage read setup -0.2 ps at SS and hold +3.1 ps at FF (release 1.0.1 build A: -16.0 and -0.5 ps), and the ECO's faster flavors brought setup to +2.7 ps at SS, hold +3.1 ps at FF, on 60,311 cells with an SLVT share of 21.0% (release 1.0.1: +7.0 ps, +2.3 ps, 61,194 cells, 19.8%).
``make dead-tree`` on the final database: ``DEAD PASS: every tree cell drives a sink (pix_clk 926, fab_clk 619 tree cells walked)``.

The build's drive buffers share their nets' names, so its SPEF names their pins where OpenSTA finds nets (``STA-1652 ... u_upsample.u_pipe_gate.u_icg_drive:86 not found``), and ``make clock-report`` on the final database failed: ``CLOCK FAIL: unparsed line in the parasitic annotation report:   _92339_/CLK``.
The clock and power figures below come from a copy of the final database with the two nets renamed and extracted again with the same rules (``rcx_patterns.rules``).

=======================================  =========================  =========================
Final database, func mode                Release 1.0.1 build A      First build, 1.1 tree
=======================================  =========================  =========================
pix_clk insertion at SS (min/mean/max)   363.2 / 463.6 / 511.9 ps   264.5 / 363.4 / 398.6 ps
pix_clk spread at SS, TT, FF             148.7, 104.1, 85.3 ps      134.1, 94.7, 73.1 ps
pix_clk port register offset, SS         up to -36.5 ps             up to -38.9 ps
fab_clk insertion at SS (mean)           352.5 ps                   295.5 ps
fab_clk spread at SS, TT, FF             35.3, 30.0, 27.2 ps        97.6, 74.0, 64.4 ps
Worst clock-path slew at SS              65.3 ps                    58.2 ps (pix_clk), 70.5 ps (fab_clk)
Tree cells (make dead-tree)              1,448 and 511 dummy loads  1,545, no dummy load
Dead tree cells                          14                         0
Clock tree, idle (TT)                    1.023 mW                   0.696 mW (target 0.70)
Clock tree, full load (TT)               3.190 mW                   2.660 mW (target 2.90)
Standard cells, full load (TT)           18.410 mW                  17.913 mW (at most 18.35)
Idle / full, standard cells              11.5%                      10.1%
Partial / full, total                    48.5%                      47.7%
=======================================  =========================  =========================

The clock figures are ``scripts/clock_report.tcl`` in func mode at each corner, and the power figures ``scripts/power_ratios.sh`` at TT, both on the renamed copy with its own extraction; the shift mode was not run on it.
Every tree pin stayed within the 90 ps clock-path limit at every corner (``CLOCK PASS`` at SS, TT and FF).
The idle figure meets its target by 4 uW, so it has no margin to speak of.
``fab_clk`` is spread nearly three times as wide as in release 1.0.1: the AHB table gate sets its target, and its 128 nested gates, which the tree stage hangs on the table gate's branch, ended -19.3 to +58.4 ps from it (median +38.9 ps) after the last moves; setup at that clock's 2,500 ps period is far from critical, and hold met.

``signoff run`` on the build (the committed views still release 1.0.1's) ended ``SIGNOFF FAIL francolin_bic (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, rebuilt, record``.
Its timing group passed with setup +2.7 ps at SS and hold +3.1 ps at FF, and its electrical group passed.
Every netlist reader stopped on the drive buffers' names (``Cannot add cell `\u_stress.u_unit_gate.u_icg_drive' because a signal with the same name was already created``), the parasitics group found the two drive nets unannotated, ``rebuilt`` found the build's Liberty views 1,007 entries away from the committed ones, and ``record`` had no power figure to compare.
IR drop was therefore not measured on this build.

Builds A and B of release 1.1 at ``4db4e3f`` and later, their sign-off with the shift-mode clock report and the IR analysis of the designed tree, are in the run records, Release 1.1 builds.
On the renamed copy of this build's final database, ``signoff run --only power,ir`` read 1.07% on VDD and 1.09% on VSS, and the clock report passed in the shift mode at SS, TT and FF.

.. image:: tree_design_route.png
