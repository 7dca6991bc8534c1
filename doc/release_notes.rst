Release notes
=============

A release of francolin-bic is one commit whose build has passed the whole sign-off, together with the hand-off views written from that build.
The newest release comes first.
Each release names the runs behind its figures, and the run records hold their reports.

1.2 (not released)
------------------

Release 1.2 is to add the register PEAK (0x01C) and a programmable peak code per channel, which limits every compensated output code, as the display's timing controller asks: on this panel the top codes, once a gain above one lifts them, drive aged subpixels past their rated current (specification, Output code; interface, Registers).
Software written for release 1.1 gets release 1.1's output codes, since a fabric-domain reset sets every field of PEAK to 1023.
It is made as a functional ECO on release 1.1's routed database (:doc:`eco_peak`): ``rtl/``, ``tb/``, ``model/`` and the stage scripts of release 1.1 stay as they are, and ``make`` still builds release 1.1.

It is not released.
On a build of ``a8617ca`` from an empty folder (run ``release_1_2_final_9``), ``signoff run signoff/francolin_bic_peak.toml`` ends ``SIGNOFF PASS`` on the ECO's final database (30 checks passed) and ``make peak-clock-report`` passes at every corner and mode; but ``make signoff`` has not passed as one run, and the status-clear check fails on the ECO's RTL when its cover task runs out of time (run records, Release 1.2 peak code ECO).

Done so far
~~~~~~~~~~~

- The specification, the interface and the ECO's plan, reviewed before the patch was final (design review, Peak code ECO). The review's high finding, a fabric reset changing PEAK under a commit already received, is answered by a copy that the COMMIT write takes.
- ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, with the bench run ``peak``; the ECO's sign-off configuration passes ``lock``, ``design``, ``bench`` (12 runs), ``coverage`` and ``mutants``, and ``make peak-mutants`` catches all 15 hand-made mutants of the new logic.
- The patch extractor's proof wrote a constant one as a constant zero, so every register on a root clock compared its held value with itself. Fixed, the proof found ``hreadyout`` and ``hresp``, and the extraction took its counterexample and rebuilt them. ``make test-own-checks`` now shows the proof alone failing on a gate changed in ``hreadyout``'s cone.
- The apply step timed the new nets with no wire, since ``read_spef`` drops the placement estimate made before it; routed, hold then missed by up to 35 ps more than the step had read. It now reads release 1.1's SPEF with the estimate of every new and changed net merged in (``flow/spef_merge.py``), and the routed hold came within 4.5 ps of its figure.
- The ECO stage through placement: 582 cells added (516 from the patch, 15 tree buffers, 20 hold pads, 17 port buffers and the rest from slew and hold repair), none resized, moved or removed at placement; the 36 start cells that the patch leaves without load stay in place.
- A route of the changed nets in a scratch design where every kept net is special, then repair rounds, each of which keeps the nets at the ECO's check_drc markers and their neighbours regular and lets the router repair them.
- Flavor swaps after the route: faster on setup paths and, new, slower on hold paths where setup keeps 5 ps.
- The detailed router does not judge corner spacing and end-of-line rules against special shapes, nor, in its incremental pass, between two nets that it reads as routed. A last sweep with every net regular, where the nets of the ``check_drc`` markers between two nets lose their wires and are routed again, cleared the route: sign-off's ``routing`` and ``drc`` pass on the final database.
- The swap stage's slew rounds read the constraints' clock-path limit at every pin of the clock tree, which the timer's slew check leaves out, and put ``eco_gate_3`` on ICGx2 SLVT. On run ``release_1_2_final_9``, a build of ``a8617ca`` from an empty folder, ``signoff run`` ends ``SIGNOFF PASS`` (setup +8.6 ps at SS, hold +4.2 ps at FF) and ``make peak-clock-report`` passes at every corner and mode, its worst tree pin 89.2 ps at SS.
- A fresh clone of main at ``0046f2d`` built release 1.1 from an empty folder with ``make gds views THREADS=8`` in 2 h 58 min beside other runs, and gave the same 26 files as build A.

Open
~~~~

- The route stage takes about 3 h 15 min (2 h 18 min at 12 threads to the repair rounds, 55 minutes for the sweep at 8) against the 60-minute target.
- The clock-path slew at SS has 0.8 ps to spare: ``eco_gate_3_buffer_1/A`` at 89.2 ps against the constraints' 90 ps, with ``eco_gate_3`` on ICGx2 SLVT after the swap stage's slew rounds (``make peak-clock-report``, run ``release_1_2_final_9``). ``signoff run`` does not judge that limit, and the timer's slew check leaves it out; the swap stage reads it at every pin of the clock tree.
- The ECO's clock tree draws 0.704 mW at idle against the 0.70 mW that release 1.1's tree met; standard cells 17.996 mW at full load, idle/full 10.2%, partial/full 47.7% (``make power-ratios``, run ``release_1_2_final_9``).
- ``status-clear`` on the ECO's RTL: its four proof tasks pass, and its cover task does not end in the script's 20 minutes.
- ``make signoff`` has not run as one run on this database; its parts ran as the run records say.

1.1
---

Release 1.1 is commit ``70e273c``.
It lowers the clock tree's power: the tree builder's balancing gives way to a clock tree designed from the floorplan and the clock gates (specification, Clocking; run records, Designed clock tree and Release 1.1 builds).
The RTL is that of release 1.0.1, so the ports and registers behave as before, and only the layout, its timing and power, and the views change.

Changes
~~~~~~~

- The top-level gates sit on stand-ins while the tree builder builds the trunk, so every gate's branch is a tree of its own, with no delay chain and no dummy load. Each gate is then hung on the trunk or parent net whose arrival gives its registers the clock's target, and the ungated registers hang in groups one buffer ahead of it.
- The tree stage runs in two sessions (``flow/6_cts.tcl`` and ``flow/6_cts_repair.tcl``). A gate at its top size that still misses the slew target gets a drive buffer, which is named apart from its net.
- The ECO steps a clock gate whose enable misses setup to a faster flavor, and the last buffers of its branch one flavor slower, so that its registers keep the span of arrivals that they had at SS.
- ``make dead-tree`` is one of the own checks of ``make signoff``. It fails on a tree cell without a flop, latch, macro or output port below it, and it fails on release 1.0.1's final database.
- The pending list was removed in ``3cd2325``, once ``make dead-tree`` passed on this release's final database, and no miss stands.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Builds A and B ran every stage side by side, each from an empty build folder at ``4db4e3f``, under ``make gds views THREADS=8``.
As the ECO changed, both ran the ECO stage onward again at ``0a78eb8``, ``4fc2b54``, ``c4e81e6`` and ``6dead39``, and every earlier stage's content stamp held.
After the rounds at ``4db4e3f``, ``4fc2b54`` and ``6dead39`` the two builds gave equal files at every stage, 26 of 26 (the SPEF header's date and the GDS timestamps left out).
The rounds at ``0a78eb8`` and ``c4e81e6`` were stopped after their ECO stage, once its log had been read.
Side by side, builds A and B took 2 hours 14 minutes each through the views, 76 minutes of it in detailed routing at up to 21.3 GB.

``e64b084`` adds build A's views to ``6dead39``.
``make signoff RECORD=1`` there on build A found every stage's stamp equal and ran no stage again.
It ended ``SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record`` with every own check passing, and the target ended ``SIGNOFF TARGET FAIL: test-own-checks`` on one expected line.
The clock report's bad input weakens the buffer that drives the most flop clock pins, which in the designed tree is a ``fab_clk`` buffer, and the report failed on it (``CLOCK FAIL: slow corner, func mode, ... fab_clk 25 tree pins over 90.0 ps, worst 350.3 ps``) while the expected line named ``pix_clk``.
``5e086d3`` lets that line name either clock.

``make signoff`` at ``70e273c``, which adds the recorded ``runs/signoff.csv`` and the records, ran on the same build and again ran no stage.
It ended ``SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults`` and ``SIGNOFF TARGET PASS``.
Every own check passed, the clock report passed at every corner and mode, and every check failed on its bad input.
``signoff run signoff/francolin_bic.toml --release`` at ``70e273c`` passed with all 30 groups, its ``record`` check 21 of 21 figures within 2% of ``runs/signoff.csv``.

Release 1.1 repeats from a clean checkout.
A fresh clone at ``0046f2d``, with ``build/`` linked to an empty folder, built and signed off the release with one ``make signoff THREADS=8`` in 5 h 25 min on a 15-core, 47 GB machine (peak 21.8 GB, 2 h 20 min of it in detailed routing).
It ended ``SIGNOFF PASS francolin_bic: 30 passed`` (``rebuilt`` 3 of 3, ``record`` 21 of 21) and ``SIGNOFF TARGET PASS``, and every stage's figures equalled build A's.

Figures against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are build A of their release, on its final database.
Power is ``make power-ratios`` at TT, the insertion and spread are ``make clock-report``, the tree cells ``make dead-tree``, and the rest is sign-off.

====================================  ==========================  ==========================
Figure                                Release 1.0.1               Release 1.1
====================================  ==========================  ==========================
Clock tree at idle                    1.023 mW                    0.696 mW (at most 0.70)
Clock tree at full load               3.190 mW                    2.660 mW (at most 2.90)
Standard cells at full load           18.410 mW                   17.909 mW (at most 18.35)
Idle / full load, standard cells      11.5%                       10.0%
Partial / full load, total            48.5%                       47.7%
Cells, placed                         61,194                      60,311
Tree cells                            1,448 and 511 dummy loads   1,545, no dummy load
pix_clk insertion at SS               363.2 to 511.9 ps           264.5 to 398.6 ps
pix_clk spread at SS, TT, FF          148.7, 104.1, 85.3 ps       134.1, 94.7, 73.1 ps
fab_clk spread at SS, TT, FF          35.3, 30.0, 27.2 ps         97.6, 74.0, 64.4 ps
Setup at SS                           +7.0 ps                     +2.7 ps
Hold at FF                            +2.3 ps                     +3.0 ps
Port skew at SS (pix_clk)             31.3 ps                     37.0 ps
Clock-path slew at SS                 65.3 ps                     70.5 ps
Static IR drop, VDD and VSS           2.24% and 2.35%             1.07% and 1.09%
Power in sign-off                     32.00 mW                    31.47 mW
Router markers, DRC                   0, 0                        0, 0
====================================  ==========================  ==========================

The IR drop and the power of the macros rest on the limits' estimate of 2 mW for each macro, so they are estimates (integration notes, SRAM views and estimates).
In release 1.1 no pin is over the slew limit and no clock-tree pin is over 70.5 ps at SS.
Every target of the release is met.

What stays open
~~~~~~~~~~~~~~~

- Setup at SS has 2.7 ps to spare, on the normalization's path from ``p8_reciprocal[3]`` into ``p9_low[27]``, and hold at FF has 3.0 ps. The finish stage read -2.1 ps. After the ECO's logic swaps, ``gain_data[63]`` still missed the enable of ``_92508_``, the gate of the gain ingest's port groups, by 1.8 ps, because its logic was SLVT already. The gate step closed that path, and it has met this one case so far.
- The clock tree meets its idle power target by 4.4 uW (0.696 mW against 0.70 mW), so any change to the tree must be measured again.
- ``fab_clk`` spreads 97.6 ps at SS against 35.3 ps in release 1.0.1, because the AHB table gate sets its target. In the first build of the designed tree, whose tree stage these builds repeat but for two buffers' names, the clock's 128 nested gates ended -19.3 to +58.4 ps from that target. Its period is 2,500 ps, and hold met.
- In that build the last round of moves after repair left 183 of 243 gates, groups and SRAM gates 8 ps or more off their target (worst -69.5 ps), since no delay buffers are added after repair. A variant with one delay buffer shared by the items early on one net left port registers up to 132.0 ps late and was not kept.
- The tree stage runs in two sessions because ``repair_design`` stopped on signal 11 in the session that built the tree. The cause in the tool was not traced.
- The worst static IR drop lies at ``u_stress.u_acc_bank0.u_macro``, whose power is the limits' estimate of 2 mW for each macro. In release 1.0.1 it lay among 16 BUFx12 delay buffers of the tree builder in the gap between the stacked gain banks, which the designed tree no longer places.
- The ECO's leakage recovery took cell leakage down 6.2% at TT (164.7 to 154.6 uW), against 11.7% in release 1.0.1. With setup closed before the leakage passes, they start at +2.9 ps, and the pass above 80 ps lowered the worst path by 0.11 ps, 3 fs below its floor, so it went back whole. None of its swapped cells lies on that path or loads one of its nets, and how it slowed the path was not traced.
- The builds repeat at ``THREADS=8`` on this machine. Other thread counts were not tried.

1.0.1
-----

Release 1.0.1 is commit ``47ca161``, a build that repeats (run records, Release 1.0.1 builds).
Release 1.0 had not repeated from a clean checkout, because two tree stages from one placement could give two trees.

Changes
~~~~~~~

- The tree stage takes the port registers and the clock drivers in name order. It had taken them in the order of their Tcl handles' text, which holds memory addresses that change from one session to the next, so two tree stages from one placement departed when the gated port groups were hung.
- The last legalization of the placement and tree stages runs without ``optimize_mirroring``, which flipped one input buffer in one of two tree stages from byte-equal databases.
- A clock gate that clocks only port groups is placed at their centre, and the clock drivers are sized to 65 ps of estimated slew after every round of moves between taps, for the 90 ps clock-path limit at SS.
- The Liberty views carry sign-off's derates (integration notes, Port timing).
- The testbench is the locked one, equal to the project's, and ``signoff lock`` compares it.
- ``scripts/compare_builds.sh`` compares two build folders stage by stage.

Build and sign-off
~~~~~~~~~~~~~~~~~~

Builds A and B ran every stage side by side, each from an empty build folder at ``6761f5e``, under ``make views THREADS=8``.
They gave byte-equal files at every stage, 46 of 46 (the SPEF header's date and the GDS timestamps left out).
On 15 cores they took 3 hours 37 minutes each through the views, 111 minutes of it in detailed routing.

``1bbb6fa`` adds build A's views to ``6761f5e``.
``make signoff RECORD=1`` there on build A found every stage's stamp equal, so no stage ran again, and ended ``SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and ``SIGNOFF TARGET PASS``.
The sign-off took 30 minutes, beside an hour of own checks.
``signoff run signoff/francolin_bic.toml --release`` at ``47ca161``, which adds the recorded ``runs/signoff.csv`` and the run record, ran on the same build and ended ``SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults``, its ``record`` check 21 of 21 figures within 2% of ``runs/signoff.csv``.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are closure run D's and release 1.0.1's are build A's, from sign-off and ``make power-ratios``.

=============================  ==================  ==================
Figure                         Release 1.0         Release 1.0.1
=============================  ==================  ==================
Setup at SS                    +1.5 ps             +7.0 ps
Hold at FF                     +3.8 ps             +2.3 ps
Clock-path slew at SS          84.5 ps             65.3 ps
Port skew at SS (pix_clk)      30.7 ps             31.3 ps
Static IR drop, VDD and VSS    2.22% and 2.32%     2.24% and 2.35%
Power in sign-off              31.94 mW            32.00 mW
Cells, placed                  60,958              61,194
Partial / full load            48.5%               48.5%
Idle / full load               11.6%               11.5%
=============================  ==================  ==================

What stays open
~~~~~~~~~~~~~~~

- Release 1.0.1 stays signed off and buildable from its commit. Its tree builder's delay chains, BUFx12 buffers ahead of the clock gates and the free branches, toggle in every cycle, and 14 tree buffers drive nothing but one of the tree builder's dummy loads, so ``make dead-tree`` fails on its final database.
- Its worst static IR drop (2.24% on VDD and 2.35% on VSS) lies among 16 BUFx12 delay buffers of the tree builder in the gap between the stacked gain banks.
- Which of ``detailed_placement`` and ``optimize_mirroring`` flipped one cell between two tree stages from equal databases was not isolated. The mirroring was dropped, and no later run has shown a difference.
- The Liberty views take sign-off's derates as offsets measured at the constraints' port slew and load, so at other loads a clock-to-output table is off by the derate's share of the change in delay. As ``write_timing_model`` writes them, the fast view's clock-to-output delays are the latest arrivals at FF, not the earliest. Both hold for release 1.1 too.
- Release 1.0 stays buildable from its commit, with the tree stage that does not repeat.

1.0
---

Release 1.0 is closure run D's build at ``e398569`` (run records, Closure run).
It carries the RTL frozen at ``cbcf862`` with the changes made since the freeze, the last of them in ``973fb21`` (specification, RTL freeze).

Build and sign-off
~~~~~~~~~~~~~~~~~~

The stages ran from an empty build folder at ``5dd4681`` under ``make gds`` with ``THREADS=8``, and ``make signoff RECORD=1`` at ``1552b09``, which adds run D's views, found every stage current by its stamp.
``signoff run --release`` at ``e398569`` passed with all 30 groups, its ``record`` check 21 of 21 figures within 2% of ``runs/signoff.csv``, and ``.ci/run`` passed.
In that run the flow from synthesis to the GDS took 2 hours 45 minutes, 87 minutes of it in detailed routing at 21.0 GB.
The whole sign-off took about 25 minutes (its RTL comparison alone 25 minutes), and the own checks beside it about an hour.

Release 1.0 did not repeat from a clean checkout.
A fresh clone of ``ec4961c``, whose stage inputs equal those of ``5dd4681``, built from an empty folder with one ``make signoff THREADS=8`` (4 h 19 min, peak 21.5 GB).
It ended ``SIGNOFF FAIL francolin_bic (not signed off): 29 passed; failed: rebuilt`` and ``SIGNOFF TARGET FAIL: clock-report signoff``.
Its placement equalled run D's, but its tree stage did not (60,181 cells and -21.4 ps at SS, against 60,114 and -23.8 ps).
Its Liberty views therefore differed from the committed ones in 588 entries at SS and 556 at FF, and two tree pins were over the 90 ps clock-path slew limit at SS (92.8 ps at ``port_clock_buffer_14/A``).
Its other figures met every target (ECO +7.6 ps at SS, hold +2.5 ps at FF, IR 2.34%, partial load 48.5%, idle 11.6%, port skew 26.4 ps).
That run's logs are not kept in the repository.

What stays open
~~~~~~~~~~~~~~~

These items date from release 1.0 and remain open.

- The bench's pixel clock runs at 0.942 ns rather than 0.941 ns, since each half period of 0.4705 ns is rounded to the 1 ps precision, which the power windows' cycle counts show. Power figures come from toggle counts over simulated time, so they read about 0.1% low, alike in every run.
- Synthesis maps for delay and is not stable against text changes. ``932210e`` and ``973fb21`` gave 1,640 more cells than closure run A's netlist (51,700 against 50,060).
- Synthesis names the bits of the unpacked array ``recent_events`` in ``bic_status`` ``recent_events[0][0]`` to ``[0][11]``, and sign-off's RTL comparison then fails. The ECO stage renames those eight registers after checking each one's source, and another unpacked array register would need the same.
- The ECO's routing repair (sizing and hold buffers, with the changed nets routed again) did not finish on this block, since detailed routing redoes pin access over the whole block (run records, ECO stage). ``ECO_ROUTE_MINUTES`` is 0 by default, and the ECO keeps only flavor swaps, leakage recovery and the renaming.
- ``973fb21`` gates the ERROR clear request while PIX_RESET reads 1. Only the proof (``make status-clear``) covers that gate, because the bench cannot see it and no mutant lands in it. ``make status-clear`` writes no counterexample traces (``aigsmt none``), since the installed ``yosys-witness`` crashed converting the PDR engine's traces, and it names a failed assertion from the witness map instead.
- Two mutants survive because they change nothing that the specification fixes at the ports, and a third, in the stress FIFO's ``valid_next``, is equivalent at the ports outside a reset (specification, RTL freeze). The commit state machine's default branch cannot be reached from the ports with the specified reset lengths, and since ``973fb21`` neither can the clear handshake's wait state, which the proof of the ERROR clear shows (design review, K3).
