Release 1.1 builds
==================

Release 1.1 carries the designed clock tree (specification, Clocking; run records, Designed clock tree) into a signed-off build.

Builds A and B
--------------

Builds A and B ran side by side, each in a fresh worktree with ``build/`` linked to an empty folder, under ``make gds views THREADS=8`` at ``4db4e3f`` (18:29 to 20:43, without ``STEP_DUMPS``).
Detailed routing took 76 minutes in each (peak 20.5 GB in build A, 21.3 GB in build B), and ended with no violation.
``scripts/compare_builds.sh`` found their outputs equal::

    COMPARE PASS: 26 files equal

Both ended with one setup miss at SS, which the ECO could not close: ``gain_data[63]`` into the enable of ``_92508_``, the ``ICGx5`` gate (RVT) of the gain ingest's port groups, by 1.8 ps (``signoff run --only timing``: ``fail setup/func/SS: -0.00178 ns ... gain_data[63] to _92508_/ENA``).
Every logic cell on that path was SLVT already, and the ECO keeps the flavors of clock cells, so its rounds swapped nothing more.
The gate's enable setup time is 64.4 ps at SS on RVT.

The ECO was changed three times, and each time both builds ran the ECO onward again from their finish databases; every earlier stage's content stamp held, so no earlier stage ran.

- ``0a78eb8``: a clock gate whose enable misses setup steps to a faster flavor where that raises the enable's slack and lowers neither the worst setup slack at SS nor the worst hold slack at FF. ``_92508_`` went to LVT: enable -2.0 to +12.9 ps, worst setup +2.9 ps. ``make signoff`` on build A after the round at ``4fc2b54``, which ended alike, failed the clocks group and was stopped (its ``rebuilt`` group failed too, since the commit of those views had left the Liberty files out): ``port_skew/func/SS/pix_clk: 0.047553 ns (at most 0.04705), u_gain.u_ingest.held_row[0]_reg/CLK at 0.2901, mean 0.3377``. A probe on the final database at SS put the gate's 56 registers 11.8 ps earlier on LVT than on RVT (301.9 to 290.1 ps for ``held_row[0]``).
- ``4fc2b54``: a leakage pass that lowers the worst slack by more than 0.5 ps gives back first the swaps on or loading a net of the paths below that floor (see below). It changed nothing in these builds.
- ``c4e81e6`` and ``6dead39``: a stepped gate hands the time back to its branch. The buffers that drive the branch's registers step one flavor slower, and the steps stay only where the registers keep within the span of arrivals at SS that they had, give or take 2 ps. At ``c4e81e6`` the rule held both ends of the span within 2 ps, and the step was refused, since the latest register moved 4.7 ps earlier; at ``6dead39`` it reads::

    ECO: gate _92508_ to ICGx5_ASAP7_75t_L: enable -2.0 to 12.9 ps, setup -2.0 to 2.9 ps, hold 3.0 to 3.0 ps, 6 buffers slower, registers 300.7 to 322.4 ps, were 301.9 to 327.1 ps

Builds A and B gave equal outputs again after the rounds at ``4fc2b54`` and ``6dead39`` (``COMPARE PASS: 26 files equal``); the rounds at ``0a78eb8`` and ``c4e81e6`` were stopped after their ECO stage, once its log had been read.

Stage figures of build A, which are build B's too (flow reports; estimated wires through global route, extracted from the finish stage on):

================  ========  ==============  =============  ==============  =====
Stage             Cells     Setup SS (ps)   TNS (ps)       Hold FF (ps)    SLVT
================  ========  ==============  =============  ==============  =====
synthesis         51,700
placement         56,809    -0.7            -1.4                           15.9%
tree              59,273    -40.1           -96.1          +10.0           17.5%
global route      60,311    -21.8           -140.8         +7.8            22.8%
finish            60,311    -2.1            -2.3           +3.0            22.8%
ECO               60,311    +2.7            0.0            +3.0            20.9%
================  ========  ==============  =============  ==============  =====

Synthesis, placement and the tree stage gave the same figures as the first build of the designed tree, whose tree stage differed only in the drive buffers' names (``f8451f7``); the finish stage read -2.1 ps against that build's -0.2 ps, and where the later stages depart was not traced.

Leakage recovery
~~~~~~~~~~~~~~~~

With setup closed before the leakage passes, the passes start at +2.9 ps, and a pass that lowers the worst slack by more than 0.5 ps goes back.
The pass above 80 ps did, as a whole (3,304 cells), so the ECO at ``6dead39`` took 1,174 steps from SLVT to LVT and 1,983 from LVT to RVT, cell leakage 164.7 to 154.6 uW at TT (-6.2%), against 2,309 and 3,841 steps (-12.5%) in the builds of ``4db4e3f``, where the passes started at -2.0 ps.
A probe of the stage on build B's finish database found the worst path, ``p8_reciprocal[3]`` into ``p9_low[27]``, at +2.92 ps before the passes, +2.53 ps after the pass above 150 ps and +2.42 ps after the pass above 80 ps, 3 fs below the floor.
None of that pass's swapped cells lies on that path or loads one of its nets (``ECO: leakage pass above 80 ps, check 1: setup 2.4 ps, hold 3.0 ps, 0 swaps near the paths below the floor given back``), so how the pass slowed it was not traced.

Sign-off
--------

``make signoff RECORD=1`` at ``e64b084``, which adds build A's views to ``6dead39``, on build A found every stage's stamp equal and ran no stage again.
Sign-off ended ``SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record``; every own check passed and the clock report passed at every corner in both modes.
The target ended ``SIGNOFF TARGET FAIL: test-own-checks``: ``TEST FAIL: clock_slew failed without the expected line``.
That case weakens the buffer that drives the most flop clock pins, which in the designed tree is ``fab_clk``'s ``group_clock_buffer_18``, and the clock report failed on it (``CLOCK FAIL: slow corner, func mode, parasitics of final_slow.spef, fab_clk 25 tree pins over 90.0 ps, worst 350.3 ps at u_status.fab_position[1]_reg/CLK``), while the expected line named ``pix_clk``. ``5e086d3`` lets the line name either clock; every other check failed on its bad input.

``make signoff`` at ``70e273c``, which adds the recorded ``runs/signoff.csv`` and these records, on the same build found every stage's stamp equal, and ended ``SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults`` (its ``record`` check 21 of 21) and ``SIGNOFF TARGET PASS``, with ``TEST: clock_slew caught the bad input``.
``signoff run signoff/francolin_bic.toml --release`` at ``70e273c``, beside it on the same build: ``SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults``.

=============================  =====================  =====================
Figure (sign-off)              Release 1.0.1 build A  Release 1.1 build A
=============================  =====================  =====================
setup at SS                    +7.0 ps                +2.7 ps
hold at FF                     +2.3 ps                +3.0 ps
port skew at SS (pix_clk)      31.3 ps                37.0 ps
clock-pin slew at TT           36.6 ps                32.8 ps
worst slew at SS               307.1 ps               316.2 ps (limit 320 ps)
IR drop VDD / VSS              2.24% / 2.35%          1.07% / 1.09%
power (sign-off, TT)           32.00 mW               31.47 mW
cells, placed                  61,194                 60,311
router markers, DRC            0, 0                   0, 0
=============================  =====================  =====================

The setup path at SS is ``p8_reciprocal[3]`` into ``p9_low[27]``; the port-group gate's enable reads +123.3 ps at TT and +179.9 ps at FF.
The drop's worst point is the SRAM ``u_stress.u_acc_bank0.u_macro`` at (5.545, 111.984), whose power is the limits' estimate; the 16 BUFx12 delay buffers of release 1.0.1's worst point are gone.

.. image:: release_1_1_ir_vdd.png

The layout picture of build A's final database, supply grid hidden:

.. image:: release_1_1_route.png

The clock tree beside release 1.0
---------------------------------

Figures of the final databases in the func mode: the clock report (``make clock-report``) for insertion and spread, and ``make dead-tree`` for the tree cells, both run on each release's final database.
Release 1.0 is closure run D's build, release 1.0.1 its build A, release 1.1 its build A; the insertion delays are the late arrivals at every register and SRAM clock pin, and SS, TT and FF take the slow, slow and fast parasitics.

=====================================  ==========================  ==========================  ==========================
                                       Release 1.0                 Release 1.0.1               Release 1.1
=====================================  ==========================  ==========================  ==========================
Tree cells, pix_clk                    834 and 405 dummy loads     834 and 415 dummy loads     926, no dummy load
Tree cells, fab_clk                    614 and 95 dummy loads      614 and 96 dummy loads      619, no dummy load
Tree cells without a sink              14                          14                          0
pix_clk insertion at SS                370.5 to 513.8 ps           363.2 to 511.9 ps           264.5 to 398.6 ps
pix_clk insertion at TT                275.7 to 377.3 ps           275.2 to 379.2 ps           196.9 to 291.6 ps
pix_clk insertion at FF                219.8 to 302.2 ps           218.9 to 304.2 ps           158.6 to 231.7 ps
pix_clk spread at SS, TT, FF           143.3, 101.6, 82.4 ps       148.7, 104.1, 85.3 ps       134.1, 94.7, 73.1 ps
fab_clk insertion at SS                342.4 to 376.6 ps           341.8 to 377.1 ps           235.7 to 333.3 ps
fab_clk insertion at TT                249.1 to 278.3 ps           248.8 to 278.8 ps           172.6 to 246.6 ps
fab_clk insertion at FF                196.3 to 222.9 ps           196.0 to 223.3 ps           132.9 to 197.3 ps
fab_clk spread at SS, TT, FF           34.2, 29.2, 26.6 ps         35.3, 30.0, 27.2 ps         97.6, 74.0, 64.4 ps
pix_clk port skew at SS (sign-off)     30.7 ps                     31.3 ps                     37.0 ps (limit 47.05)
Worst clock-path slew at SS            84.5 ps                     65.3 ps                     70.5 ps (fab_clk)
Clock tree, idle (TT)                  1.018 mW                    1.023 mW                    0.696 mW (target 0.70)
Clock tree, full load (TT)             3.186 mW                    3.190 mW                    2.660 mW (target 2.90)
Standard cells, full load (TT)         18.350 mW                   18.410 mW                   17.909 mW (at most 18.35)
=====================================  ==========================  ==========================  ==========================

The tree cells are those that ``make dead-tree`` walks from each clock port through buffers, inverters and clock gates; the dummy loads are the tree builder's, which the designed tree no longer places.
The insertion figures of releases 1.0 and 1.0.1 are those of their integration notes' clock tables, which the same clock report wrote; the power figures are ``make power-ratios`` at TT on each final database: closure run D's from the power ratios record at ``e398569``, release 1.0.1 build A's from that record at ``04a8a08``, and this build's from its ``make signoff``.
``fab_clk`` spreads nearly three times as wide as before (run records, Designed clock tree): its period is 2,500 ps, and hold met.
