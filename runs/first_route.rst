First route
===========

The TAPS 4 netlist was taken from detailed placement through the clock tree, global routing with repair, and detailed routing on M2 to M7 (``make route``).
Both corners were loaded in every session after placement, so setup was repaired at the slow corner and hold at the fast one in the same pass.
Figures are from the flow's own reports, with placement-estimated wires for the tree and global-route estimates after routing.
The SRAM views are typical only, so every figure that involves a macro pin is an estimate.

Clock tree
----------

The tree builder took both clocks with BUFx4, BUFx8 and BUFx12 (LVT) and clock wires estimated on M5.
The SRAM clock pins were taken off their nets before the tree and hung afterwards on a tree net near each macro, about 80 ps ahead of the registers' mean arrival, so that the read path gets part of the cycle and the SRAM inputs gain hold.
The builder balanced the gated branches with chains of delay buffers, and the registers' mean arrival came out at 563 ps at the slow corner, of which about 85 ps is the port's driving cell into the root buffer::

    CTS: u_stress.u_acc_bank0.u_macro clock on delaynet_20_pix_clk, driver 65.8 um away at 474.8 ps, register mean 563.4 ps
    CTS_BUILT setup -239.1 ps, TNS -10211.3 ps at the slow corner; hold -114.1 ps, TNS -80104.1 ps at the fast corner
    CTS 66375 cells, 8475.6 um2 of cells, utilization over the L 63.6%, SLVT 18.6%
    CTS setup -86.3 ps, TNS -2395.5 ps at the slow corner; hold 6.8 ps, TNS 0.0 ps at the fast corner

Hold repair found 4,595 failing endpoints, nearly all scan inputs (``SI``) between registers on branches of different latency, and inserted 4,472 buffers (4.1% of the area).

Global route
------------

Global routing used the platform's layer adjustment of 0.25 on M2 to M7 and finished without overflow after one extra iteration::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              403698        157616           39.04%             0 /  0 /  0
    M3              547576        171437           31.31%             0 /  0 /  0
    Total          2458522        457198           18.60%             0 /  0 /  0
    GLOBAL_ROUTE setup -135.2 ps, TNS -10099.8 ps at the slow corner; hold -5.0 ps, TNS -26.4 ps at the fast corner

Repair on the global-route wires then brought setup back to about where the tree had left it::

    ROUTE_REPAIRED 67195 cells, 8563.4 um2 of cells, utilization over the L 64.1%, SLVT 22.7%
    ROUTE_REPAIRED setup -101.5 ps, TNS -3378.1 ps at the slow corner; hold 5.5 ps, TNS 0.0 ps at the fast corner
    ROUTE_REPAIRED slew 0, capacitance 0, fanout 0 violations

ASAP7's technology LEF states no antenna rules and the kit has no diode cell, so antenna repair found nothing to do (``ANT-0002 Found 0 net violations``).

Remaining setup misses
----------------------

Every path that still fails starts at an input port, and repair does not close any of them.
The input budgets count from the registers' mean arrival (563 ps at the slow corner), while a clock gate is clocked at the top of its own branch, about 300 ps earlier, and the registers behind the ports sit behind gates of their own::

    Startpoint: pix_rst_n (input port clocked by pix_clk)
    Endpoint: u_stress.u_unit_gate.u_icg
    -101.5   slack (VIOLATED)
    Startpoint: gain_data[63] (input port clocked by pix_clk)
    Endpoint: _95155_ (rising clock gating-check end-point clocked by pix_clk)
    -63.9   slack (VIOLATED)
    Startpoint: gain_data[63] (input port clocked by pix_clk)
    Endpoint: u_gain.u_ingest.newest_row[0]_reg
    -46.4   slack (VIOLATED)

The stress unit's coarse gate takes ``pix_rst_n`` into its enable, and the gain ingest takes ``gain_data[63]`` into a gate enable and into the row count in the same cycle.
After the tree, ``stress_ready`` into the stress FIFO's 64 output registers (-65.6 ps) was the third group, and repair at global route closed it.
These paths are set by the RTL, so the fix belongs there: a registered copy of the reset for the gate enable, and a register on ``gain_data[63]`` ahead of the ingest logic, each remove a path.
A later clock on the stress unit's gate (useful skew) is the alternative that leaves the RTL alone.
The RTL now gives the stress unit's gate a registered copy of the reset; that change has passed the bench, coverage and mutants but has not been taken through the tree.

============================  ======  ==========  =========  ==========  ========  ============
Stage                         Cells   Util. (L)   WNS (ps)   TNS (ps)    Hold      Overflow
============================  ======  ==========  =========  ==========  ========  ============
Placement (ideal clocks)      57,741  not kept    -6.4       -11.4       not run   not run
Tree built, before repair     59,557  60.9%       -239.1     -10,211.3   -114.1    not run
Tree, after repair            66,375  63.6%       -86.3      -2,395.5    6.8       not run
Global route, before repair   66,375  63.6%       -135.2     -10,099.8   -5.0      0
Global route, after repair    67,195  64.1%       -101.5     -3,378.1    5.5       0
============================  ======  ==========  =========  ==========  ========  ============

Setup is at the slow corner and hold at the fast one, both with 5% derates and the specification's uncertainty.
Utilization is cell and macro area over the L, as at the floorplan.

What failed or went unchecked
-----------------------------

The first routing run stopped at detailed routing after 20 minutes of repair, because this OpenROAD release rejects ``-bottom_routing_layer`` on ``detailed_route`` (``DRT-0509``); the layers now come from ``set_routing_layers`` alone.
Detailed routing reached 70% of its first iteration in about 11 minutes, with 6,066 violations open and 17.5 GB of memory, and then stopped when the session that ran it ended; it was not restarted::

    Completing 60% with 6066 violations.
    elapsed time = 00:10:03, memory = 16295.77 (MB).
    Completing 70% with 6066 violations.

The ECO, fill, extraction, GDS and sign-off therefore did not run, and the DRC count, the extracted slack and the sign-off verdict are not in this record.
Port skew at the registers and the clock-pin slew at the typical corner, which sign-off checks, were not measured in the flow.
