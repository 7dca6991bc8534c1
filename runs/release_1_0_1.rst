Release 1.0.1 builds
====================

Release 1.0 did not rebuild from a clean checkout.
A fresh clone of ``ec4961c``, with ``build/`` linked to an empty folder and one ``make signoff THREADS=8`` (4 h 19 min on a 15-core, 47 GB machine, peak 21.5 GB), ended ``SIGNOFF TARGET FAIL: clock-report signoff``.
Its logs are not kept here; the figures below are the ones that run reported.

- ``SIGNOFF FAIL francolin_bic (not signed off): 29 passed; failed: rebuilt``. The committed Liberty views differed from the rebuilt ones in 588 entries at SS and 556 at FF (``fab_rst_n`` setup 142.85 against 150.52 ps at SS). ``record`` passed 21 of 21.
- ``make clock-report`` failed at SS in both modes: ``pix_clk 2 tree pins over 90.0 ps, worst 92.8 ps at port_clock_buffer_14/A``.
- Placement came out as in closure run D (56,809 cells, -2.6 ps). The tree stage did not (60,181 cells, -21.4 ps at SS, against run D's 60,114 and -23.8 ps and run C's -17.0 ps), and every later stage differed with it (ECO +7.6 ps, hold +2.5 ps, 61,221 cells).

Three builds of one set of stage inputs had given three trees.

Where two tree stages depart
----------------------------

With ``STEP_DUMPS=1`` the tree stage writes its database after each of its 20 steps (``dump_step`` in ``flow/common.tcl``).
Two runs of the tree stage at ``0b114af`` (``THREADS=8``, side by side) started from closure run D's placement database and were compared step by step, by the bytes of each database and by the DEF written from it.

==========================  ===============  ===============================================================
Step                        Databases        DEF
==========================  ===============  ===============================================================
1 read, 2 SRAM gates off    equal            equal
3 port registers off        differ           equal
4 tree to 7 ungated groups  differ           equal
8 gated groups hung         differ           differ: ``port_clock_buffer_14`` to ``_29`` under other gates
9 on                        differ           differ
==========================  ===============  ===============================================================

One run ended at 60,114 cells and -23.8 ps, its database byte for byte equal to run D's; the other at 60,192 cells and -17.0 ps, run C's figures.

The cause is the order in which the stage takes the port registers.
``lsort -unique`` over database objects sorts the text of their Tcl handles, and that text holds the object's address in memory, which changes from one session to the next (``_088b2f538d550000_p_odb__dbInst``, ``_086b112383550000_...`` and ``_087b5528f6550000_...`` for one instance in three sessions).
The registers were disconnected from the clock in that order, so the databases differ from step 3 while the netlist does not.
At step 8 the gated groups were collected by gate in that order too, so the gates came in a different order, the groups got other numbers, and the moves between taps, which take the groups in turn and let at most three loads hang on one net, went their own way from there.

Fixes
-----

- ``by_name`` (``flow/common.tcl``) orders database objects by name. The port registers (tree stage), the registers of the port report and the clock drivers that ``size_clock_drivers`` walks take it in place of ``lsort -unique``. ``pin_groups`` breaks ties in y by x, so pins on one row fall into groups by place.
- Two runs of the fixed stage (``3c66de9``, otherwise the same) gave byte-equal databases through step 19. Step 20, the last legalization, differed in one cell: ``input13057`` placed ``FN`` in one run and ``N`` in the other. Seven runs of ``detailed_placement`` and ``optimize_mirroring`` on step 19's database, each in a session of its own, all gave ``FN``, so the step depends on the state of the session and not only on its input. Which of the two commands flipped the cell was not isolated; a flip is what mirroring does, and ``6761f5e`` drops ``optimize_mirroring`` after placement and after the tree, where it only shortens wires.
- A port buffer's input reached 92.8 ps at SS on the routed wires of the clean rebuild. In the tree stage the clock drivers were sized to 75 ps of estimated slew before the moves between taps, and not after them, and one gate that clocks only port groups (``_92503_``, at its largest size ``ICGx5``) drove its two groups over 95 um of wire at 101 ps. The gates that clock only port groups now move to the centre of their groups' buffers and are tapped there at the arrival they had, and the drivers are sized to 65 ps after every round of moves. In the fixed runs the worst estimated load slew after the last moves was 63.0 ps.

Liberty views with the sign-off derates
---------------------------------------

``write_timing_model`` leaves the derates out: a slow view written with the constraints' derates and one written after resetting them were byte-equal.
``flow/view_liberty.tcl`` now reads each port's setup and hold slack with the derates and after ``unset_timing_derate``, and ``scripts/view_derates.py`` moves each constraint and each clock-to-output delay by the slack that the derates take (the slow view's delays by setup slack, the fast view's by hold slack) and scales the clock tree path tables by the latency ratio.
On closure run D's final database it moved the setup constraints by +37.4 to +85.9 ps at SS and the hold constraints by +21.7 to +31.3 ps at FF, and the clock-to-output delays by +5.4 to +13.5 ps at SS and -6.8 to -2.9 ps at FF.
Sign-off counts an output budget from a reference register whose clock is derated too, so a delay ratio of 1.05 had left the slow view 29 to 39 ps below sign-off's output margins; the slack offset does not.

Builds A and B
--------------

Builds A and B ran every stage side by side, each in a fresh worktree with ``build/`` linked to an empty folder, under ``STEP_DUMPS=1 make views THREADS=8`` at ``6761f5e`` (07:39 to 11:16).
``scripts/compare_builds.sh`` then compared their outputs file by file: the netlists, every stage's database and DEF, the route guides, the parasitics (without the ``*DATE`` line of the SPEF header), the GDS (without the timestamps of its library and structure records, ``scripts/gds_digest.py``), the hand-off views and the tree stage's 20 step databases::

    COMPARE PASS: 46 files equal

The same script on build A against closure run D's build folder reports 21 files that differ and fails, and ``gds_digest.py`` fails on a truncated GDS.
Without the two exclusions the SPEF files differed only in the ``*DATE`` line and the GDS in 420 bytes of timestamps.

Stage figures of build A, which are build B's too (flow reports; estimated wires through global route, extracted from the finish stage on):

================  ========  ==============  =============  ==============  =====
Stage             Cells     Setup SS (ps)   TNS (ps)       Hold FF (ps)    SLVT
================  ========  ==============  =============  ==============  =====
synthesis         51,700                                                   18.1%
placement         56,809    -0.7            -1.4                           15.9%
tree              60,113    -34.9           -76.8          +9.9            18.4%
global route      61,194    -15.0           -72.9          +9.5            23.6%
detailed route    61,194    -16.0           -39.2          -0.5            23.6%
ECO               61,194    +7.0            0.0            +2.3            19.8%
================  ========  ==============  =============  ==============  =====

Without mirroring, placement reads -0.7 ps against run D's -2.6 ps.
After the tree the worst path runs from ``gain_data[63]`` into the enable of ``_92508_``, a gate that clocks only port groups and now sits at their centre; global route's repair took it to -15.0 ps.
Detailed routing took 111 minutes in each build, side by side (peak 21.0 GB in build A and 20.8 GB in build B), and ended with no violation.
The finish stage's worst path is ``u_position.p1_code[17]`` into ``u_stress.s2_high[0][22]`` (-16.0 ps). The ECO moved 23 cells to a faster flavor, which closed setup (+7.0 ps, ``p8_reciprocal[5]`` into ``p9_low[27]``) and hold (+2.3 ps), then took 2,315 steps from SLVT to LVT and 3,776 from LVT to RVT, cell leakage 175.1 to 154.5 uW at TT (-11.7%).
Hold repair after the tree put in 1,291 buffers, global route 77, and 142 more on the input ports' paths.

Sign-off of build A
-------------------

``1bbb6fa`` adds build A's views to ``6761f5e``, and ``make signoff RECORD=1`` there (11:19) found every stage's stamp equal, so it ran sign-off and the own checks on build A's databases::

    SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record
    CLOCK PASS: slow corner, func mode, parasitics of final_slow.spef, pix_clk spread 148.7 ps, port register offset up to -36.5 ps, slew 65.3 ps; fab_clk spread 35.3 ps, port register offset up to +24.7 ps, slew 49.9 ps

The clock report lines are from ``make clock-report`` on build B's equal database.

=============================  =====================  =====================  ============================================
Figure                         Closure run D          Release 1.0.1          Cause of the change
=============================  =====================  =====================  ============================================
setup at SS                    +1.5 ps                +7.0 ps                tree stage and placement without mirroring
hold at FF                     +3.8 ps                +2.3 ps
hold at SS                     +14.2 ps               +20.2 ps
port skew at SS (pix_clk)      30.7 ps                31.3 ps
slew, worst pin                301.7 ps               307.1 ps
clock-pin slew at TT           33.6 ps                36.6 ps
clock-path slew at SS          84.5 ps                65.3 ps                drivers sized after the moves, gates moved
pix_clk spread at SS           143.3 ps               148.7 ps
IR drop VDD / VSS              2.22% / 2.32%          2.24% / 2.35%
power (sign-off, TT)           31.94 mW               32.00 mW
cells, placed                  60,958                 61,194
tree buffers without sinks     14 of 1,191            14 of 1,193            not addressed (``scripts/dead_tree_buffers.tcl``)
router markers, DRC            0, 0                   0, 0
=============================  =====================  =====================  ============================================

The drop's worst point is again ``delaybuf_36_pix_clk`` at (73.764, 89.37).

.. image:: release_1_0_1_ir_vdd.png

.. image:: release_1_0_1_route.png

The release run, ``signoff run --release`` at ``47ca161`` (which adds ``runs/signoff.csv`` and this record) on build A, ended ``SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults``, its ``record`` check 21 of 21.
It ran beside the own checks of ``make signoff``, which ended ``SIGNOFF TARGET PASS``.

Not checked
-----------

No ``make signoff`` started from an empty build folder at the release: the views that its ``rebuilt`` check compares come from a build, so the empty-folder builds ran at ``6761f5e`` and ``make signoff`` at ``1bbb6fa`` reused build A's stages. Build B, equal to build A at every stage, stands for an empty-folder build of ``1bbb6fa``, whose stage inputs are those of ``6761f5e``.
The builds repeat at ``THREADS=8`` on this machine; other thread counts and machines were not tried.
The clean rebuild of release 1.0 is known from that run's report only.
Which of ``detailed_placement`` and ``optimize_mirroring`` flipped the one cell was not isolated.
The derated views were compared with sign-off's port slacks on closure run D's database, not again on build A's.
