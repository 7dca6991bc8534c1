Closure run
===========

The closure runs take the RTL with the stress FIFO's new port stage and the ERROR clear that keeps recent events (specification, RTL freeze) through the flow with ``THREADS=8``, each from a build folder that held no stage of its netlist.
They carry a fix for each class that the second pass left open, each at its cause.

=========  ============================================================  =======================================================
Run        Commits                                                       Reached
=========  ============================================================  =======================================================
first try  ``d528690`` (RTL before the ERROR clear change)               global route, then stopped for the RTL change
A          ``5a5b5b0`` through detailed routing, ``5f60bb1`` after it     sign-off (``ECO_ROUTE_MINUTES=0``), own checks
B          ``c0beb9b`` through the tree stage, ``d4cbd96`` after it       detailed routing, stopped unfinished    
C          ``1c3a25b`` through the finish stage, ``2a9eb48`` after it     sign-off at ``c79db93``, own checks
=========  ============================================================  =======================================================

Run A's commit ``5f60bb1`` is ``5a5b5b0`` with the ECO stage, the checks and the make targets of ``f9412d3``, none of which is an input of a stage before the ECO.
Run B's constraints give the clock ports the BUFx2 driving cell that sign-off requires, and its tree stage buffers each clock pin.
Stage figures come from the flow's own reports: estimated wires up to global routing, extracted parasitics from the finish stage on.
The SRAM views are typical only, so every figure that involves a macro pin is an estimate.

Causes and fixes
----------------

Setup at SS, -35.5 ps
    ``stress_ready`` ran through 11 cells (9 of logic) into the stress port registers, behind an ICGx1 with 143 ps of slew that clocked them 60 ps early.
    The RTL (``5955c36``) lets the ready input reach the port registers only through their load enable (4 cells), and the tree stage sizes every gate and buffer of the tree for its load.

Flow -10.5 ps against sign-off -35.5 ps
    The SDC picked the budgets' reference register before the wires were loaded, 22 ps from the extracted mean.
    Every stage that times now reads the constraints on its wires, and the final reports come from one session a corner (run records, Final timing).

Clock-path slew, 223 ps
    ICGx1 gates drove up to seven hung BUFx8 port buffers, and the port's BUFx2 drove a 93 um root wire.
    The constraints set ``set_max_transition -clock_path 90``, and the tree stage upsizes gates and buffers to 75 ps on estimated wires; from ``cf06c9e`` on it also buffers each clock pin.

4,893 hold buffers
    Scan chains crossed between clock gates 3,551 times, and each crossing met 5% OCV on the tree.
    The chains are stitched gate by gate, with 190 changes of gate (run records, Scan order).

IR drop 8.95% on VDD
    The rail on the notch's south edge ran under the notch and was fed only from its west end.
    The row below that edge ends at the notch's west edge, and the floorplan check measures every rail's feeds.

2 M4 markers
    Read data bit 0 of the upper gain banks sat at the edge that abutted the lower bank.
    The stacked banks stand 2.7 um apart (halos and two rows).

Partial load 55.5%
    The clock tree and the hold buffers run between bursts, and the cells leak.
    Fewer hold buffers, and leakage recovery in the ECO.

Sign-off of run A
-----------------

``signoff run --record`` on run A's final database passed 22 groups and failed seven::

    SIGNOFF FAIL francolin_bic (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical, sdc, rebuilt
    fail setup/func/SS: -0.006615 ns (at least 0), u_upsample.u_recip.p8_reciprocal[3]_reg/QN to u_upsample.u_normalize.g_channel[2].p9_low[25]_reg/D; 5 of 14103 endpoints miss
    fail hold/func/FF: -0.005986 ns (at least 0), scan_in[0] to u_commit.u_request_sync.stage1_reg/SI; 3 of 12422 endpoints miss
    fail port_skew/func/SS/pix_clk: 0.064583 ns (at most 0.04705), u_commit.u_request_sync.stage1_reg/CLK at 0.4567, mean 0.3921; 1 of 455 port registers over
    fail slew/func/FF: 28 pins over; worst _79731_/A1 0.3719 ns (at most 0.32)
    fail driver/func: fab_clk, pix_clk: no set_driving_cell for both edges, min and max
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
    fail pending/drop/VDD: nothing fails under the pending row ...: remove the row

The routing and IR groups failed only on their stale pending rows: the router left no marker, and the drop is 1.11% on VDD and 1.24% on VSS.
The other misses are new or smaller, and each is traced below.

=============================  =====================  =====================  ===========================================
Figure                         Second pass            Closure run A          Cause of the change
=============================  =====================  =====================  ===========================================
setup at SS                    -35.5 ps, 41 ends      -6.6 ps, 5 ends        ``stress_ready`` through 4 cells
hold at FF                     +3.95 ps               -6.0 ps, 3 ends        a synchronizer first in scan chain 0
port skew at SS (pix_clk)      32.1 ps                64.6 ps                the same flop, now a port register
clock-path slew at SS          223.1 ps               101.9 ps (root wire)   gates sized, root wire not yet buffered
pix_clk spread at SS           182.2 ps               173.6 ps               gates sized, fewer delay buffers
hold buffers after the tree    4,893                  1,307                  chains stitched by clock gate
router markers                 2 (M4)                 0                      gain banks 2.7 um apart
IR drop VDD / VSS              8.95% / 1.09%          1.11% / 1.24%          no rail under the notch
cell leakage at TT             187.9 uW               155.3 uW               leakage recovery (-8.1% in the ECO)
SLVT share                     25.5%                  22.5%                  leakage recovery
power (sign-off, TT)           32.02 mW               30.83 mW
cells, placed                  64,075                 56,558
=============================  =====================  =====================  ===========================================

The IR drop maps (``scripts/ir_map.py`` on sign-off's ``VDD.voltage.csv``, worst drop per 1 um bin) show the fix:

.. image:: second_pass_ir_vdd.png

.. image:: closure_a_ir_vdd.png

The first is drawn on a scale to 9% and the second to 3%.

.. image:: closure_a_route.png

**Setup.** The worst paths run from ``p8_reciprocal`` into the normalization's ``p9_low``, between two branches below the upsampling's coarse gate.
In the first try's global route report the data path took 887 ps, mostly SLVT, and the launching registers' gate sat behind one more of the tree's delay buffers than the capturing one's, 84.5 ps of skew against the path.
A trial at global route on run A's tree delayed the clock gates whose registers ended misses while their own paths had room (``skew_gates``, not kept): it left the worst slack where it was, since the worst path's launching registers had no room, and it was dropped.

**Hold and port skew.** The chains are now stitched by clock gate, and chain 0 begins at ``u_commit.u_request_sync.stage1_reg``, the first stage of a synchronizer in the free tree, clocked 64.6 ps after the mean.
The scan input's budget counts from the mean, so the flop is a port register, and both its hold from ``scan_in[0]`` and the port skew fail.
The tree stage hangs only the pixel ports' registers at the mean; the chain end flops need the same, or the chain must begin elsewhere.

**Slew.** A placement buffer (BUFx10, ``net8777``) drives 98 loads, and a fabric table register drives 6; on the extracted wires their loads see up to 372 ps at FF against the library's 320 ps, while global route's estimates read no miss.
Run B repairs at global route with a 20% slew margin and a 20 ps hold margin.

**Constraints and views.** Run A's constraints gave the clock ports a 40 ps edge in place of a driving cell, which sign-off's ``sdc`` group rejects, and the Liberty step of ``make views`` requires a driving cell on each clock port to take off, so run A wrote no views (``FLOW FAIL: the driving cell of a clock port did not pass through the filter``).
The pending rows for it were dropped once the constraints were fixed, since sign-off fails a row under which nothing fails. Since ``cf06c9e`` every input takes the specification's BUFx2, and the tree stage puts a BUFx12 at each clock pin with a repeater halfway to loads further than 40 um; on run A's tree with the BUFx2 and estimated wires, a trial of that step took the root buffer's input from 229 to 35 ps at SS.

Own checks of run A
-------------------

The scan shift passed on all eight chains (``SCAN PASS: 8 chains shift on their own clocks``), as did the operand, gating (95.4%, 6,502 of 6,817 flops; SLVT 22.5%) and stress port checks.
The four-state reset check could not run: Icarus cannot read the assignment pattern that ``5a5b5b0`` used for the ERROR clear's event history (``bic_status.sv:68: syntax error``).
Commit ``932210e`` writes it element by element, and ``make xprop`` passes on that text.
Yosys proves the two texts of ``bic_status`` equivalent (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``: 132 of 132 cells proven; a copy whose third history stage is tied to 0 leaves 4 unproven), so the four-state result holds for the laid-out RTL too.
The first power simulation failed, since the cell models had no ICGx2 to ICGx5, which the tree stage now sizes in; the models were added and the power ratios run again (run records, Power ratios).
Idle came to 11.7% of full load and partial load to 55.9% on total power (54.2% on standard cells), against 10.9% and 55.5% in the second pass.
Full load fell from 20.02 to 18.85 mW and partial load from 11.11 to 10.53 mW, so the ratio rose; the report's groups do not separate the hold buffers, whose removal is the largest change, and leakage recovery saved 13.7 uW, little against these figures at TT.
The clock tree draws 1.97 mW of partial load, since its free branches run through the gaps between line bursts, and the SRAMs' 0.77 mW of leakage stands in every run.
The clock report failed on the root buffer's input (101.9 ps at SS against 90 ps), the only tree pin over the limit.

Global route of run B
---------------------

Run B's first global route read -66.3 ps after repair, on ``gain_valid`` into the ingest's port registers, whose clock arrived 153 ps ahead of the budgets' reference register.
Setup repair had swapped 15 of the tree's cells to SLVT, among them the chain of 13 delay buffers above the ingest port groups, because input port paths carry the reference register's clock path.
Global route and the ECO now hold the tree's buffers out of repair (not its clock gates, on which ``repair_design`` stopped with RSZ-3006), and run B's global route was run again, with margins of 20% on slew and 20 ps on hold for the extracted wires::

    GLOBAL_ROUTE: 1229 clock tree cells held out of repair
    ROUTE_REPAIRED 61681 cells, 8009.6 um2 of cells, utilization over the L 63.3%, SLVT 22.6%
    ROUTE_REPAIRED setup -59.0 ps, TNS -2754.0 ps at the slow corner; hold 12.1 ps, TNS 0.0 ps at the fast corner

The ingest's port paths no longer lead, and the worst paths are again the normalization's.
The 20 ps hold margin cost 5,144 cells over the first global route of run B (56,537): the database holds 6,659 hold buffers against 1,356 in run A's global route, which will cost partial-load power, so a smaller margin on the port paths alone is the better fix.
Run B's detailed routing was stopped before it finished, so run B has no extracted figures.

Not checked
-----------

Run A's routing ECO was skipped (``ECO_ROUTE_MINUTES=0``), since in the ECO stage's test it did not finish within its budget (run records, ECO stage); ``make signoff`` with the default budget tries it first and falls back to the same flavor swaps when it does not finish.
The ``rebuilt`` check compared the second pass's committed views with none.
Views were then written from run A's final database with the constraints of ``57b0a60`` (``make views FINAL=...``), which give the clock ports the BUFx2; ``scripts/check_lef.py`` passed on that abstract (``LEF PASS: pins on their sides and layers, the L obstructed and the notch free``) and ``scripts/port_timing.py`` on the two Liberty views (``PORTS PASS: every port leaves its outside budget at SS and holds at FF``), and they are the committed views.
