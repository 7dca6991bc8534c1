Full pass
=========

The frozen RTL (commit ``cbcf862``) was taken from synthesis through the clock tree, global and detailed routing, the ECO, fill, extraction and GDS, and then through the whole sign-off with the project's own checks (``make signoff``).
Stage figures come from the flow's own reports: estimated wires up to global routing, extracted parasitics from the finish stage on.
The SRAM views are typical only, so every figure that involves a macro pin is an estimate.

Placement
---------

Synthesis and placement were run again on the frozen RTL, in which the stress unit's coarse clock gate takes a registered copy of the reset::

    PLACE 52009 cells, SLVT 19.0%
    PLACE worst setup slack -9.6 ps, TNS -18.7 ps at the slow corner

Clock tree
----------

Three changes went into the tree stage after the first route.
Each SRAM clock pin now hangs on the register tree through a BUFx12 of its own beside the pin, since the 25 fF pin at the end of a 40 to 60 um tree wire gave about 300 ps of clock slew in a trial report.
Hold repair keeps 50 ps of setup margin, because in the first route it had put hold buffers on ``gain_data[63]`` ahead of its fan-out, in the way of a clock-gate enable.
The stage reports how far the registers behind the ports lie from their clock's mean arrival, which the port budgets count from::

    CTS: pix_clk 434 port registers, mean 553.3 ps, 312 beyond 30 ps, worst +58.5 ps at u_upsample.stage_valid\[5\]_reg
    CTS: fab_clk 1763 port registers, mean 325.9 ps, 5 beyond 30 ps, worst +33.3 ps at u_ahb.hreadyout_reg
    CTS_BUILT setup -110.7 ps, TNS -12314.5 ps at the slow corner; hold -99.9 ps, TNS -51688.3 ps at the fast corner
    CTS 59947 cells, 7866.3 um2 of cells, utilization over the L 62.5%, SLVT 20.8%
    CTS setup -10.3 ps, TNS -81.9 ps at the slow corner; hold -72.7 ps, TNS -1847.6 ps at the fast corner

The tree builder balances gated and free branches with chains of delay buffers, and the pixel clock's registers arrive between about 460 and 660 ps.
The free port registers (valid bits with reset, output registers) sit at the end of such chains, 30 to 60 ps after the mean.
A trial that moved each port register's clock pin to an earlier tap of its own branch made the spread worse, because many registers landed on the same lightly loaded tap and slowed it, so the stage only reports the offsets.
The setup margin kept hold repair from inserting most of its buffers, and hold was left at -72.7 ps, nearly all on scan inputs between branches of different latency.

Global route
------------

Global routing finished without overflow, with M2 at 37.6% and M3 at 31.7% of their resources.
A second hold pass without the setup margin, which still keeps setup met, closed hold::

    GLOBAL_ROUTE setup -66.5 ps, TNS -4723.3 ps at the slow corner; hold -77.3 ps, TNS -1943.9 ps at the fast corner
    ROUTE_REPAIRED 60976 cells, 7962.2 um2 of cells, utilization over the L 63.1%, SLVT 23.4%
    ROUTE_REPAIRED setup -43.0 ps, TNS -1159.8 ps at the slow corner; hold 7.3 ps, TNS 0.0 ps at the fast corner

The worst path still runs from ``gain_data[63]`` into a clock-gate enable in the gain ingest, through three hold buffers of about 140 ps that the tree stage had put on the port's branch before its margin applied to them.
The next group is the reciprocal multiply of the weight normalization (``p8_reciprocal`` into ``p9_low``, -40.5 ps), launched from a gated branch about 80 ps after the mean.
The ECO therefore removes hold buffers found on setup paths that still fail and repairs hold again with 20 ps of setup margin.

Detailed route and finish
-------------------------

Decap and filler went in before detailed routing, since decap cells hold M1 shapes.
Detailed routing took 1 h 44 min on 8 threads (21.1 GB at its peak) and 64 iterations, and ended with two markers that it could not clear, both M4 spacing between a gain bank's pin and its net::

    [INFO DRT-0199]   Number of violations = 14060.      (first pass)
    [INFO DRT-0199]   Number of violations = 2152.       (first optimization iteration)
    [INFO DRT-0199]   Number of violations = 2.          (from the 15th iteration to the 64th)
    violation type: Metal Spacing  srcs: inst:u_gain.u_gain_bank3.u_macro net:u_gain.bank_data\[64\]  on Layer M4
    violation type: Metal Spacing  srcs: inst:u_gain.u_gain_bank2.u_macro net:u_gain.bank_data\[0\]   on Layer M4

With extracted parasitics the finish stage read::

    FINISH 60976 cells, 7962.2 um2 of cells, utilization over the L 63.1%, SLVT 23.4%
    FINISH setup -26.9 ps, TNS -116.7 ps at the slow corner; hold 2.6 ps, TNS 0.0 ps at the fast corner

Setup came out 16 ps better than at global route, as the clock wires on M5 are lighter than the estimate.

ECO
---

The ECO repairs on the extracted wires of the routed database.
Its first two attempts stopped in setup repair with ``RSZ-0074`` (no global route from which to build a buffer tree on a routed net), also after routing every net globally again, so setup repair there only sizes, swaps threshold and clones::

    ECO_START setup -26.9 ps, TNS -116.7 ps at the slow corner; hold 2.6 ps, TNS 0.0 ps at the fast corner
    [INFO RSZ-0051] Resized 25 instances: 6 up, 0 up match, 0 down, 19 VT
        final |  ... |    5.260 | ...        (worst setup slack after repair, ps, with 5 ps of margin)
    ECO: 0 hold buffers on failing setup paths
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 135 nets to route again

Its detailed routing went from 1,448 markers after the first pass to 1,158 after the first iteration, and stopped 23 minutes in, in the second iteration, on two scan-input pins beside resized cells, on nets that it had not unrouted::

    [ERROR DRT-1231] Pin u_stress.s3_bx\[0\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_gain.u_window.right\[108\]_reg/SI does not have access point
    Error: 9_eco.tcl, 97 DRT-1231

The ECO now also unroutes every net of a cell within 1 um of a new, resized or moved cell.
That version was started once on a copy of the routed database: it unrouted 11,648 more nets, and its detailed routing had reached 70% of its first pass with 7,897 markers open when this record was written, so the halo is too wide; unrouting only the changed cells' direct neighbours in their own row is the next try.
The whole sign-off therefore ran on the routed database without the ECO (``make signoff ECO=0``), and its setup misses stand in the pending list.

Sign-off before the ECO
-----------------------

While the ECO ran, the whole sign-off ran on the routed database before it (``8_finish``, the same configuration pointed at that database and its GDS), in 17 minutes.
23 groups passed, among them lvs, drc (0 markers outside the classes that stock blocks break), gatesim (18 items), equiv, rtl (446 of 21,040 compare points rest on random cycles), power (47.52 mW at TT on the workload, 29.93 mW of it in the SRAMs with the limits' 2 mW each), ir (2.26% on VSS, 2.22% on VDD), electrical, corners and constrained.
These failed::

    FAIL  structure    fail unread_input: 51 unread inputs not listed under [[allow]] ...
    FAIL  crossings    fail unlisted/func: 1783 crossings with no [[crossing]] entry ...
    FAIL  routing      fail rules/Metal_Spacing/M4: 2 ... u_gain.u_gain_bank2.u_macro and u_gain.bank_data[0] ...
    FAIL  slack        fail setup/func/SS: -0.0273 ns (at least 0), gain_data[63] to _88358_/ENA; 13 of 14077 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/pix_clk: 0.065228 ns (at most 0.04705), u_status.u_position_request_sync.stage1_reg/CLK at 0.571, mean 0.5058; 248 of 446 port registers over
                       fail port_skew/func/TT/pix_clk: 0.050964 ns (at most 0.04705) ...; 119 of 446 port registers over
    ERROR record       runs/signoff.csv has no row for finish: run once with --record, and commit it

Structure and crossings were configuration: the unread inputs and constant outputs are the reserved beat bits and unused bus fields, and the crossings are the commit, clear and position handshakes with the data that they qualify.
Both now pass with entries in the sign-off configuration (checked with ``--only structure,crossings``).
Slack is what the ECO repairs.
The port skew is the tree's: the free registers behind the ports sit at the end of the builder's delay chains (see Clock tree), about 60 ps after the mean at the slow corner.
The record item needs a run with ``--record``, which ``make signoff`` now gives.

Own checks on the same database
-------------------------------

The scan shift simulation passed on all eight chains (838 to 892 flops, 113 s).
The power ratios, from the workload, partial and idle runs on the netlist with its extracted parasitics at TT, with activity on 99.6% of the pins::

    POWER: workload: total 35.535 mW, standard cells 17.607 mW, 6 macros 17.928 mW
    POWER: partial: total 24.217 mW, standard cells 9.716 mW, 6 macros 14.500 mW
    POWER: idle: total 14.598 mW, standard cells 2.390 mW, 6 macros 12.208 mW
    POWER: idle/full 13.6% (limit 15%), partial/full 68.1% (limit 55%)
    POWER: partial/full on standard cells alone 55.2%

Idle meets its limit; partial load misses on total power and, narrowly, on standard cells alone.
The SRAM model charges 1.345 pJ on every clock edge whether or not the macro is enabled, and the gain banks' clocks run in every cycle, so the macros draw 12.2 mW even in idle.
Gating each SRAM's clock with its enable, and the pipeline stages' clocks between line bursts, is the next fix; it is an RTL change that these figures give the reason for.

Whole sign-off
--------------

``make signoff ECO=0`` (commit ``dca4992``) then built the final database from the routed one (fill, extraction, the same figures as the finish stage), the GDS and the hand-off views, and ran the whole sign-off with ``--record`` beside the own checks.
The sign-off took 24 minutes (rtl the longest, at 1,437 s) with the own checks running beside it::

    SIGNOFF FAIL francolin_bic (not signed off): 25 passed; failed: slack; open: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        fail setup/func/SS: -0.0273 ns (at least 0), gain_data[63] to _88358_/ENA; 13 of 14077 endpoints miss, by 0.1179 ns in all
    OPEN  clocks       fail port_skew/func/SS/pix_clk: 0.065228 ns (at most 0.04705) ... 248 of 446 port registers over
    OPEN  routing      fail rules/Metal_Spacing/M4: 2 ...
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Structure and crossings pass with their new entries.
The setup miss was not yet on the pending list when the run was made and has been added since, so the same run would now end SIGNOFF OPEN.
Its figures: hold +2.6 ps at FF, scan shift setup +432 ps, clock-pin slew 37.5 ps at TT (limit 60), register mean arrival 506 ps at SS, 47.52 mW at TT on the workload (29.93 mW in the SRAMs, with the limits' 2 mW each), IR drop 2.26%, 0 DRC markers outside the classes that stock blocks break, 250,921 um of signal wire.

The own checks in the same run: the four-state reset simulation, the multiplier operand check and the clock-gate and SLVT shares passed (6,489 of 6,808 flops gated, 95.3%; 14,268 of 60,976 cells SLVT, 23.4%), and the scan shift passed on all eight chains.
The power ratios failed as on the database before the ECO (idle 13.6%, partial 68.1% on total and 55.2% on standard cells), since the final database is the same layout.
The clock report read a pixel-clock spread of 159.2 ps over all registers at SS (100.1 ps at FF), with port registers up to 65.7 ps after the flop mean, the latest at registers that the reset reaches; it checks no budget, since the specification states none.
Every own check failed on its bad input (``TEST PASS: every check caught its bad input``), and the target ended::

    SIGNOFF TARGET FAIL: own-checks signoff (logs in build/signoff-logs)

What failed or went unchecked
-----------------------------

The SRAM views are typical only, so macro power, IR drop at the macros and every slack through a macro pin are estimates.
The partial-load target is judged here on total power, since the requirement limits idle alone to standard-cell power; it misses on both readings.
Port skew at the pixel clock's port registers is 18 ps over its limit at SS and 4 ps at TT; moving register clock pins to earlier taps made it worse in a trial and was not kept.
Two M4 spacing markers at gain bank pins were left by the router.
