Release 1.2 peak code ECO
=========================

Release 1.2 adds PEAK and the output-code limit (specification, Output code) as a functional ECO on release 1.1's final database (:doc:`../doc/eco_peak`).
This record covers three passes through the ECO stage on a copy of release 1.1's build A.
The first pass reached a placed database whose detailed route did not converge.
The second found and fixed a fault in the patch extractor's proof, changed the apply step, and routed the changed nets in a scratch design in 27 minutes, but the routed wires break corner spacing against the kept wires.
The third found that the apply step had timed the new nets without wires, fixed it (hold after the route went from -20.5 to -1.5 ps before swaps), added hold swaps, and added repair rounds to the route, which took the ECO's new check_drc markers from 954 to 165 in four rounds but not to zero; so there is still no signed-off ECO database.

Release 1.1 from an empty folder
--------------------------------

A fresh clone of main at ``0046f2d``, with ``build/`` linked to an empty folder, ran ``make gds views THREADS=8`` from 06:00 to 08:58 beside the ECO work below, and ``scripts/compare_builds.sh`` found it equal to build A::

    COMPARE: views/francolin_bic_shift.sdc equal
    COMPARE PASS: 26 files equal

The ECO therefore starts from a database that ``make`` rebuilds from the committed files.
The ECO runs below used a copy of build A's folder, whose content stamps held, so no release 1.1 stage ran again.

Patch and bench
---------------

The RTL, model and bench changes are ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``; ``make peak-src`` applies them to a copy in ``build/eco/src``.
``signoff run signoff/francolin_bic_peak.toml --only lock,design,bench,coverage,mutants`` at ``f4bbf44``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 334 s

``make peak-mutants`` (``scripts/peak_mutants.sh``) caught all 15 hand-made mutants of the new logic (reset value, refusal, forwarding, reserved bits, both gate terms, the COMMIT-time copy, field order, three comparator faults, the limit on passed-unchanged pixels, the switch stage, the take bit lost or taken at every frame), and reports a no-op patch as survived, with exit 1.

The design review of the plan found eleven faults (design review, Peak code ECO).
Its high one, a fabric reset changing PEAK under a commit already received, led to ``peak_commit``, the COMMIT write's copy; the bench run ``peak`` covers it (PEAK 700, 350, 900, COMMIT, fabric reset, then frame 7 with those codes), and the mutant without that copy is caught.

Patch extraction
----------------

``make peak-patch`` (``flow/eco_patch.py``, 59 s) compared release 1.1's final netlist with the patched netlist (51,683 cells) on 4,096 patterns and 199 matched clock gates::

    Changed points (66): 61 registers, 3 gate enables, 2 outputs (hrdata[15:14])
    New registers (133)
    Cells added (517): 133 SDFHx1, 3 ICG, 381 logic cells
    Start nets reused: 194
    Cells removed (24)
    proof: Networks are equivalent. (7666 points, ABC &cec)

The new registers are ``peak`` (30), ``peak_commit`` (30), ``peak_taken`` (30), ``peak_active`` (30), ``stage_take`` (7), ``p10_take``, ``p10_comp``, ``p11_comp``, ``dp_peak`` and ``hrdata[15:14]``.
Every one joins the start gate that matches its patched gate, except ``peak``, ``peak_commit`` and ``peak_active``, whose enables no start gate has; each of those gets a copy of its patched gate.
The 24 removed start cells are the two tie cells of ``hrdata[15:14]`` and gates whose only loads were the next-state logic that the patch replaced.

On a bad input, a copy of the patched netlist with one gate of ``pix_out_data[5]``'s cone changed (``tests/cases/eco_patch/make_bad_patched.py``), ``flow/eco_patch.py --check`` exits 1: ``proof: Networks are NOT EQUIVALENT. (7633 points, ABC &cec), failing at R:u_upsample.u_apply.pix_out_data\[5\]_reg``.

Three earlier rounds decided the form:

- With hold multiplexers on the implied gates (the table gate for ``peak`` and ``peak_commit``, the P11 gate for ``peak_active``) the patch had 541 cells, 180 of them for the multiplexers and their enables before remapping, and the table gate's registers were clocked ahead of the nested gates' registers: hold read -69.7 ps at FF from ``peak[0]`` to ``range[0][3]`` on the shift path, and the registers would have broken the port skew of ``hwdata``'s registers. The copied gates hang beside a nested table gate, with its cell and its two buffer levels.
- The limit compared the saturated code with PEAK after the rounding: -84.0 ps at SS into ``pix_out_data[5]``, -53.5 ps after the gates were copied. The patch now compares the product term with ``{PEAK_c, 1}`` beside the rounding (the rounded code exceeds ``p`` exactly when the term is at least 512 p + 256), and setup reads +2.7 ps at SS, release 1.1's worst path.
- ``peak_active``'s gate beside the P11 gate ``_92504_`` put its registers 64 ps ahead of the output registers that they load (hold -30.1 ps at FF). It now hangs beside ``_92503_``, the gate of ``pix_out_data``, which the apply step finds from the registers that the new registers load.

Apply and place
---------------

``make peak-apply`` (3.3 min) applied the patch to release 1.1's final database, placed the new cells with every start cell locked, hung the three new gates, stitched the 133 new registers into their chains and repaired hold on the new nets::

    PEAK: new gate eco_gate_1 (ICGx1_ASAP7_75t_R) beside _92355_, 30 registers under 2 buffer levels
    PEAK: new gate eco_gate_2 (ICGx1_ASAP7_75t_R) beside _92357_, 30 registers under 2 buffer levels
    PEAK: new gate eco_gate_3 (ICGx2_ASAP7_75t_R) beside _92503_, 30 registers under 2 buffer levels
    PEAK: 133 new registers on 25 clock leaf nets, 15 new tree buffers
    PEAK_PATCHED setup 2.7 ps, TNS 0.0 ps at the slow corner; hold -6.5 ps, TNS -9.4 ps at the fast corner
    [INFO RSZ-0032] Inserted 20 hold buffers.
    PEAK_APPLY setup 2.7 ps, TNS 0.0 ps at the slow corner; hold 3.0 ps, TNS 0.0 ps at the fast corner
    PEAK: cells_added 552, cells_resized 0, cells_removed 24, nets to route 803

These figures are on release 1.1's extracted wires, with the new nets still without wires.
The picture marks the 595 new cells of ``08781a5``'s apply step (red; drawn by ``scripts/eco_picture.tcl`` and ``scripts/eco_picture.py``) and the six SRAMs (blue): the AHB slave's registers and read data in the south-west, ``peak_taken`` along the P2 registers under the gain banks, and the apply stage's registers and limit in the south-east.

.. image:: release_1_2_eco_cells.png

Sign-off's checks on this database (``signoff run signoff/francolin_bic_peak.toml -D stage=peak_1_apply``) passed ``placement`` (4 of 4), ``size``, ``structure`` and, with the crossing entry naming ``peak_commit`` and ``frozen.except`` listing the 24 removed cells alone, ``crossings`` (7 of 7) and ``frozen`` (5 of 5: pins, pin order, outline and placement kept).
They failed ``equiv`` and ``rtl``::

    fail registers: 2 of 6956 registers' next states differ from the synthesised netlist: u_ahb.hreadyout_reg, u_ahb.hresp_reg

The AHB response registers keep release 1.1's next-state logic: ``hreadyout_reg``'s D is a NAND of ``resp_state[2]`` and release 1.1's transfer-error cone, so a transfer to 0x01C still gets the error timing of an unmapped address.
The extractor's random patterns never decode 0x01C, and its ABC proof of the same database passed (7,666 points), so the fault lay in the extractor's proof (second pass, below).
``rtl`` also found 15 unmatched registers and ``hrdata[13]`` undecided.

Route
-----

``make peak-route`` took out the wires of the 803 changed nets, kept every other net's wires as fixed, and routed the changed nets alone (4 threads)::

    PEAK: 60399 other nets kept as fixed wires
    [INFO DRT-0199]   Number of violations = 3173.
    [INFO DRT-0267] cpu time = 02:36:07, elapsed time = 00:40:03, memory = 16664.27 (MB), peak = 17898.46 (MB)

Pin access over the whole block took about 13 minutes under load, and each iteration visits the whole die: iteration 1 stood at 2,739 markers half way through, 40 minutes after iteration 0 ended.
Most markers are M1 spacing (494), M2 spacing (679) and M2 shorts (605), among 3,173 after iteration 0.
A likely cause is that the fixed wires of untouched nets over the former fill leave the new cells' pins no access, which the router cannot mend without moving them; where the markers lie against the new cells was not measured.
The run was not converging and was stopped.

A second route (``make peak-route THREADS=10``) also took out the wires of the 3,308 untouched nets whose M1 or M2 guides cross a new cell, so that the router could move them out of the new pins' way, and routed 4,111 nets with the other 57,091 fixed::

    PEAK: 3308 more nets whose M1 or M2 guides cross a new cell, 4111 nets to route
    [INFO DRT-0199]   Number of violations = 8685.
    [INFO DRT-0267] cpu time = 02:52:11, elapsed time = 00:18:37, memory = 19326.22 (MB), peak = 21571.76 (MB)

Iteration 1 left 1,719 markers, and iteration 2 stood at 1,522 at 70% when the session's time for runs ran out (11:13), about 90 minutes after the route began; it is not finished, so no routed ECO database exists.
The first iteration's markers were M2 and M3 shorts (1,133 and 1,072), M2 end-of-line keep-outs (1,149) and the same 469 M1 spacing markers as the first route, which no routing changes, since no net has M1 wires; so they lie between cell shapes, which the legalization and the fill put back beside the new cells can leave, and that was not traced.

Second pass: the extractor's proof
----------------------------------

The proof's BLIF writer wrote a constant one, a cover with no off-set cube, as a ``.names`` line without cubes, which BLIF reads as zero.
Every register on a root clock has the constant one as its enable, so its compared point was its own held value in both netlists, and the proof passed whatever its next state was.
With the cover written as a full cube, ``flow/eco_patch.py --check`` of the empty patch on the first pass's placed netlist fails::

    eco_patch: check of empty_patch.tcl: proof: Networks are NOT EQUIVALENT. (7666 points, ABC &cec), failing at R:u_ahb.hreadyout_reg

``make peak-patch`` then took the proof's counterexample into its patterns and extracted again (7 patterns taken, 90 s).
The patch has 68 changed points (63 registers, among them ``hreadyout``, ``hresp``, ``resp_state[0]`` and ``resp_state[2]``, 3 gate enables and 2 outputs), 133 new registers, 516 cells and 194 start nets reused, and its proof passes on 7,666 points.
``scripts/test_checks.sh eco_patch_proof`` changes the first gate with a twin in ``hreadyout``'s cone of the patched netlist (``tests/cases/eco_patch/make_bad_patched.py``) and runs the check with ``--proof-only``, so that the proof alone judges; it fails at ``R:u_ahb.hreadyout_reg``, as ``make test-own-checks`` expects.

The extractor also takes an input port at the end of its hold buffers now, where the start registers load it, rather than at the port's own buffer.

Second pass: apply
------------------

Routed, the first form of this pass's apply read setup -80.8 ps and hold -14.1 ps, with 97 slew violations, against +2.7 and +3.0 ps before routing.
Three causes were found and fixed in ``flow/peak_1_apply.tcl``:

- A new OR5x1 drove 22 loads with a 360 ps slew at SS, since the new nets had no wires in the timing. The new nets' wires are now estimated from placement, and ``repair_design`` runs on the new nets with every start cell and net kept (2 buffers).
- ``eco_gate_3``'s branch copied the cell of the first buffer level below its sibling gate, which is one of the tree's delay buffers (BUFx2), so ``peak_active`` was clocked 88 ps after ``pix_out_data`` at FF (hold -12.9 ps on the shift path). The copied levels now take the cell of the level that drives the registers.
- Hold repair stops at start paths that it may not change (3.0 ps), so it never reached the 15 ps that the routed new paths need. A buffer now goes in front of each new register whose hold slack is under 15 ps, where setup has 60 ps to spare.

The start cells that the patch leaves without load (the ties of ``hrdata[15:14]`` and the gates of the replaced next-state logic) now stay in place, so no start cell is removed and ``frozen`` needs no ``except``.
Sign-off's ``electrical`` check on the routed database of ``e042019`` (below) failed ``port_buffers`` (24 ports meet logic with no buffer): the extractor took ``haddr`` at the port, and PEAK's fields read ``hwdata`` bits that release 1.1 does not read and so does not buffer.
The extractor now never takes the port itself, and the apply step buffers each input port that new cells load.
``make peak-patch peak-apply`` at ``7f58fc2`` (0.8 and 1.8 min)::

    PEAK: patch added 516 cells (133 registers), 36 start cells left without load
    PEAK: new gate eco_gate_1 (ICGx1_ASAP7_75t_R) beside _92379_, 30 registers  under 2 buffer levels
    PEAK: new gate eco_gate_2 (ICGx1_ASAP7_75t_R) beside _92357_, 30 registers  under 2 buffer levels
    PEAK: new gate eco_gate_3 (ICGx2_ASAP7_75t_R) beside _92503_, 30 registers  under 2 buffer levels
    PEAK: hold round 1, 3 buffers put in front of new registers
    PEAK: 17 input ports that new cells load given a buffer
    PEAK_APPLY setup 2.2 ps, TNS 0.0 ps at the slow corner; hold 3.0 ps, TNS 0.0 ps at the fast corner
    PEAK: cells_added 553, cells_resized 0, cells_removed 0, start cells without load 36, nets to route 822

The 553 cells are the patch's 516 (133 SDFHx1, 3 ICG, 380 logic cells), 15 tree buffers (10 BUFx12, 5 BUFx8), 2 BUFx6f from ``repair_design``, 3 BUFx2 hold buffers and 17 BUFx2 port buffers.

``signoff run signoff/francolin_bic_peak.toml -D stage=peak_1_apply --only equiv,rtl,structure,crossings,placement,frozen,size`` on the database of ``e042019`` (536 cells, without the port buffers) passed every item but the pending rows, which now fail because nothing fails under them::

    PASS  size         2 of 2 items passed, 43 s
    FAIL  equiv        6 of 7 items passed, 110 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:equiv: remove the row
    FAIL  frozen       4 of 5 items passed, 134 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:frozen: remove the row
    FAIL  rtl          7 of 8 items passed, 651 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:rtl: remove the row

``structure``, ``crossings`` and ``placement`` read the same; the rows stay, since the final database is not signed off.
Note that the report before repair read the same figures with and without the estimate (hold -20.9 ps), so how far the estimate reaches the start of each new path was not measured.

Second pass: route
------------------

The router's cost lies in its workers, which load and check every regular net in their window, fixed wires included.
``flow/peak_2_scratch.py`` therefore writes a scratch DEF in which every kept net is a special net whose shapes are its wires, so that the router sees them only as obstructions, and the nets to route are the changed ones and the kept ones with an M1, V1 or M2 shape over a new cell grown by one M2 pitch.
``flow/peak_2_route.tcl`` reads the LEFs and that DEF, routes globally and in detail, and ``flow/peak_2_merge.py`` copies the routed wires into the database, creating the router's block vias where the database lacks them, and fails unless every copied net's routing reads the same in DEF from the route and from the database.
On a bad copy, with every patch rectangle moved by one unit, it failed: ``FLOW FAIL: 1933 copied wires differ from the route in DEF``.
On the first form of this pass's apply (836 changed nets and 1,490 kept nets to route, eight threads)::

    [INFO DRT-0199]   Number of violations = 8976.
    [INFO DRT-0199]   Number of violations = 1907.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    PEAK: 2326 nets routed, 0 routing markers, 0 nets without wires, route took 26.1 min

``drt::check_drc`` on the merged database (``flow/peak_2_check.tcl``, 2.8 min) found 1,693 markers, and on release 1.1's final database 758, which release 1.1's sign-off accepts.
Of the 1,693, 1,009 are not in release 1.1's list: corner spacing on M3 (551), M2 (181) and M4 (39), end-of-line keep-outs (180) and end-of-line spacing (38), almost all between a routed net and a kept one.
The router met the same shapes as special nets and reported none of them, so it does not judge corner spacing and end-of-line rules against special shapes.
Sign-off's ``drc`` on that pass's GDS found ``M3.S.6`` (1,479), ``M2.S.6`` (269) and ``V1.S.3`` (27) among its rules, beside ``V1.M2.EN.2`` (20,500) and the routing check's ``Min_Area``, which came from the swap stage saving its database after extraction, which drops the wires' patches; extraction now runs in a session of its own (``flow/peak_3_extract.tcl``).

A second round was tried on that route: the 27,852 kept nets with a shape within 0.1 um of the routed wires stayed regular nets with fixed wires, the rest special, and the 2,326 nets were routed again in the first round's guides.
The router then saw 188 markers after its first iteration and 187 after its second, with no corner spacing among them, and the routed wires changed by 1 um of 51,447; it took 53 minutes, and ``check_drc`` on its merged database ran out of memory (39.5 GB).
So the router does not judge corner spacing against fixed wires either, and the round was not kept.

On the apply database of ``e042019`` (536 cells, without the port buffers), ``make peak-route THREADS=8`` (the scratch step, the route, the copy and the check)::

    PEAK: 805 changed nets and 1424 kept nets with M1 or M2 shapes over new cells to route, 59122 nets special
    PEAK: 2229 nets routed, 0 routing markers, 0 nets without wires, route took 22.6 min
    PEAK: the routing of 2229 nets reads the same in DEF from the route and from the database
    PEAK: copied the wires of 2205 nets into build/eco/flow/peak_2_route.odb
    PEAK: 1579 routing markers on peak_2_route, checks took 3.0 min

The 24 nets without wires are the outputs of start cells left without load, which have one pin.
Against release 1.1's 758 markers, 891 are new: corner spacing 735 (M3 503, M2 187, M4 43), end-of-line keep-outs 114, end-of-line spacing 27, metal spacing 11, minimum width 3 and one short; 70 of release 1.1's markers are gone with the wires routed again.
So ``nets_rerouted`` is 2,229 of the 61,353 nets.

``make peak-final peak-gds`` followed, and ``signoff run signoff/francolin_bic_peak.toml --only drc,routing,slack,electrical,placement,frozen`` on that final database (the route to the GDS took 31.9 minutes) found, besides the pending rows::

    OPEN  electrical   12 of 13 items passed, 120 s
            fail port_buffers: 24 ports meet logic with no buffer or pad between: haddr[0], haddr[10], haddr[11], haddr[1], haddr[2] and 19 more
    OPEN  slack        30 of 36 items passed, 121 s
            fail hold/func/FF: -0.010407 ns (at least 0), u_ahb.range[30][3]_reg/QN to u_ahb.peak_commit[17]_reg/SI; 4 of 12661 endpoints miss, by 0.02229 ns in all
    OPEN  drc          3 of 7 items passed, 337 s
            fail rule/M2.S.6: 97 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 257 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' ...
    OPEN  routing      4 of 20 items passed, 412 s
            fail rules/Corner_Spacing/M3: 499 ...

The deck ran on 59 of the die's 294 windows, so the GDS holds more than these.
With extraction in its own session the wires kept their patches, and ``V1.M2.EN.2`` and the minimum-area markers were gone.
Setup met at every corner (0.36 ps at the worst).

At ``7f58fc2`` (553 cells, with the port buffers), ``make peak-route peak-swap peak-final peak-gds THREADS=8`` took 28.7 minutes, 31.3 with the patch and apply steps before it::

    PEAK: 822 changed nets and 1440 kept nets with M1 or M2 shapes over new cells to route, 59106 nets special
    PEAK: 2262 nets routed, 0 routing markers, 0 nets without wires, route took 19.5 min
    PEAK: 1586 routing markers on peak_2_route, checks took 2.8 min
    PEAK_ROUTED setup -23.7 ps, TNS -94.6 ps at the slow corner; hold -20.5 ps, TNS -40.2 ps at the fast corner
    PEAK: 114 cells on a faster flavor; setup 0.7 ps at the slow corner, hold -20.5 ps at the fast corner
    FINISH hold -20.5 ps, TNS -40.2 ps at the fast corner

Of the 1,586 markers, 902 are not in release 1.1's list (corner spacing 712, end-of-line keep-outs 141, end-of-line spacing 32, metal spacing 13, minimum width 4).
Hold fails on ``peak_commit[17]``'s shift input from ``range[30][3]`` (-20.5 ps), ``peak[0]`` and ``peak[10]`` from ``fab_in_reset`` (-6.3 and -4.8 ps), ``peak[29]`` (-1.4 ps) and two start paths (``p2_guide[3]`` -2.8 ps, ``p3_range_index[4]`` -2.2 ps).
``signoff run signoff/francolin_bic_peak.toml --only drc,slack,electrical`` on that final database passed ``electrical`` (13 of 14 items, the 14th being its pending row, now removed), so the port buffers answer ``port_buffers``, and found::

    OPEN  slack        30 of 36 items passed, 114 s
            fail hold/func/SS: -0.024892 ns (at least 0), u_ahb.range[30][3]_reg/QN to u_ahb.peak_commit[17]_reg/SI; 1 of 12661 endpoints miss
            fail hold/func/FF: -0.020546 ns (at least 0), u_ahb.range[30][3]_reg/QN to u_ahb.peak_commit[17]_reg/SI; 8 of 12661 endpoints miss, by 0.04019 ns in all
    OPEN  drc          3 of 7 items passed, 255 s
            fail rule/M2.S.6: 98 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 273 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' ...

Setup met with 0.69 ps to spare; ``routing`` was not run on this database.

Second pass: timing after the route
-----------------------------------

``make peak-swap`` (``flow/peak_3_extract.tcl``, then ``flow/peak_3_swap.tcl``) on that route::

    PEAK_ROUTED setup -48.3 ps, TNS -283.9 ps at the slow corner; hold -10.4 ps, TNS -22.3 ps at the fast corner
    PEAK_ROUTED slew 43, capacitance 0, fanout 0 violations
    PEAK: slew round 1, 1 drivers swapped to a faster flavor
    PEAK: round 1, 13 setup misses, worst 0.4 ps, 122 cells swapped to a faster flavor
    PEAK: 123 cells on a faster flavor; setup 0.4 ps at the slow corner, hold -10.4 ps at the fast corner
    PEAK_SWAP slew 0, capacitance 0, fanout 0 violations

The setup misses are the AHB read paths from ``haddr`` into ``hrdata``, which the PEAK read term lengthens by one gate, and the swaps meet them with 0.4 ps to spare, short of the 5 ps that the stage aims for.
Hold still fails on three new registers (``peak_commit[17]`` from ``range[30][3]`` at -10.4 ps, ``peak[10]`` and ``peak[0]`` from ``fab_in_reset`` at -5.6 and -5.1 ps) and on one start path (``p1_guide[3]`` to ``p2_guide[3]``, -1.1 ps), which a flavor swap cannot mend; each needs a hold buffer and another route of its net.
So 123 start and new cells change flavor (``cells_resized``).

Third pass: the apply step's timing
-----------------------------------

``read_spef`` drops what ``estimate_parasitics`` made before it.
The apply step estimated the new nets from placement and then read release 1.1's SPEF, so that 710 new nets timed with no wire and 229 start nets whose pins changed timed with their old wires only; ``report_parasitic_annotation`` on the apply database read 165 unannotated drivers after the estimate and 710 (with 229 partly annotated) after the SPEF.
That is why the routed new paths missed the apply step's figures by up to 35 ps: ``peak_commit[17]``'s clock arrived at 142.3 ps at FF in the apply step's timing and at 196.8 ps routed, its leaf net read 4.3 fF (the pins alone) against 17.1 fF routed.

``flow/spef_merge.py`` now writes, for each corner, release 1.1's SPEF with the D_NET blocks of every new net and every net whose pins changed replaced by the estimate's (written by ``estimate_parasitics -spef_file``, in the SPEF's units), and the apply step reads that file.
It stops on any line it does not parse; ``make test-own-checks`` shows it refusing a resistor line with a fifth word (``tests/cases/spef_merge``).
At ``a14c689``, ``make peak-apply``::

    PEAK: slow: SPEF_MERGE: 60405 nets kept from build/flow/final_slow.spef; from build/eco/flow/peak_1_estimate_slow.spef, 229 nets replaced and 547 added; 24 listed nets dropped without an estimate, 0 listed nets in neither file
    PEAK_PATCHED setup -51.8 ps, TNS -131.3 ps at the slow corner; hold -12.8 ps, TNS -16.0 ps at the fast corner
    PEAK: hold round 1, 20 buffers put in front of new registers
    PEAK_APPLY setup -20.9 ps, TNS -33.9 ps at the slow corner; hold 3.0 ps, TNS 0.0 ps at the fast corner
    PEAK: cells_added 582, cells_resized 0, cells_removed 0, start cells without load 36, nets to route 851

The 24 nets dropped are outputs of start cells left without load.
With the merged wires, a hold pad target of 15 ps took 48 pads (610 cells added, over the 600 allowed); the step now pads to 8 ps, with 20 pads on ``peak`` and ``peak_active`` inputs.
The setup miss of -20.9 ps is the AHB read path from ``haddr[2]`` into ``hrdata[7]``, which the swap stage mends after the route.

After the scratch route of that database (below) the extraction read hold -1.5 ps and setup -25.9 ps, against -20.5 ps of hold at ``7f58fc2``: the estimate now meets the routed wires within 4.5 ps on hold.
The remaining misses were three start paths whose capture registers share a leaf net with new registers (``p1_guide[3]`` to ``p2_guide[3]`` -1.5 ps, ``p3_range_index[4]`` -0.9 ps, ``p2_take`` -0.7 ps); the apply step cannot pad them, since it keeps start nets.
``flow/peak_3_swap.tcl`` now mends a hold miss under 4 ps by swapping one cell of its path to the next slower flavor, from the launch side, where every path through the cell keeps 5 ps of setup; on that route 9 swaps gave hold +4.3 ps with setup unchanged at +0.7 ps.

Third pass: the route
---------------------

The scratch route of ``a14c689``'s apply database (851 changed nets and 1,469 kept nets with M1 or M2 shapes over new cells) took 28.2 minutes at eight threads, with no marker in the router's view; ``check_drc`` on the merged database found 1,634 markers, 954 of them not in release 1.1's 758 (corner spacing 729, end-of-line keep-outs 171, end-of-line spacing 38), as before.

A fourth form was tried first on ``7f58fc2``'s merged database: ``detailed_route`` of the whole block, every net regular with its wires.
Its iteration 0 took 18.8 minutes at eight threads and ended with 2,772 markers in the router's view (metal spacing 2,648, corner spacing 1), and iteration 1 ran at about the same pace; it was stopped there, since a repair at 20 minutes an iteration of the whole block is the detailed route that the ECO is not to be.

The fifth form, now the stage's last step (``flow/peak_2_repair.sh``), repairs in rounds.
A round reads the markers that touch a net the ECO has routed, keeps their nets and every net with a wire within 0.4 um of such a marker on its layer as regular nets, with their wires and with guides drawn 0.5 um around them, makes every other net special again, and routes that scratch design in detail (``flow/peak_2_repair.py``, ``flow/peak_2_repair_route.tcl``).
The router leaves routed nets alone for its first three iterations and repairs from the fourth on; reading the scratch design from the database instead of a DEF crashed it on writing back (``endFR``, signal 11), so the round writes a DEF and a guide file.
The repaired wires are copied back with the same DEF comparison, and ``check_drc`` runs again.
A trial round without the neighbours took the ECO's markers from 955 to 276 and left them against kept special wires again.

``make peak-route THREADS=8`` at ``9183417``:

::

    PEAK: repair round 1: 955 of 1634 markers on peak_2_route touch the ECO's nets; 7316 nets kept routed (6125 of them neighbours within 0.4 um of a marker)
    PEAK: repair round 1 routed 7316 nets, 1 routing markers, took 39.4 min
    PEAK: 904 routing markers on peak_2_repair1, checks took 2.4 min
    PEAK: repair round 2 routed 2953 nets, 0 routing markers, took 23.3 min
    PEAK: 888 routing markers on peak_2_repair2, checks took 2.7 min
    PEAK: repair round 3 routed 2733 nets, 3 routing markers, took 17.1 min
    PEAK: 815 routing markers on peak_2_repair3, checks took 2.5 min
    PEAK: repair round 4 routed 1905 nets, 12 routing markers, took 18.8 min
    PEAK: 833 routing markers on peak_2_repair4, checks took 2.5 min

Against release 1.1's 758 markers (compared by kind and box), the markers beyond them fell from 954 to 228, 213, 144 and 165; round 4's include 70 corner spacing, 63 end-of-line keep-outs and 5 shorts.
The stage takes the last round's database, not the round with the fewest markers (round 3), which it should.
The route steps routed 10,226 nets in all (``nets_rerouted``), most of them neighbours of markers, of 61,353; the route, the checks and the four rounds took about 2 h 20 min, so the stage from release 1.1's final database to the ECO's GDS took about 2 h 30 min at eight threads against the 60-minute target.

Third pass: timing and sign-off
-------------------------------

``make peak-gds`` on that route::

    PEAK_ROUTED setup -15.2 ps, TNS -34.9 ps at the slow corner; hold -5.3 ps, TNS -21.4 ps at the fast corner
    PEAK: 50 cells on a faster flavor; setup 1.7 ps at the slow corner, hold -5.3 ps at the fast corner
    PEAK: hold round 1, 17 paths under 4 ps, worst 3.4 ps, 17 cells swapped to a slower flavor
    PEAK_SWAP setup 1.7 ps, TNS 0.0 ps at the slow corner; hold 3.4 ps, TNS 0.0 ps at the fast corner
    FINISH hold 3.4 ps, TNS 0.0 ps at the fast corner

So 67 cells change flavor (``cells_resized``).
``signoff run signoff/francolin_bic_peak.toml --only slack,electrical,clocks,routing,drc`` on that final database::

    PASS  electrical   13 of 13 items passed, 131 s
    FAIL  slack        36 of 37 items passed, 132 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:slack: remove the row
    OPEN  clocks       14 of 16 items passed, 346 s
            fail slew/func/TT: 65.052 ps (at most 60), u_upsample.peak_taken[17]_reg/CLK; 8 of 6950 pins over
    OPEN  drc          3 of 6 items passed, 347 s
            fail rule/M2.S.6: 4 ...   fail rule/M3.S.6: 20 ...   fail rule/M5.S.2: 2 ...
    OPEN  routing      4 of 18 items passed, 465 s
            83 markers: corner spacing 54 (M2 6, M3 42, M4 6), end-of-line keep-outs 18, end-of-line spacing 4, metal spacing 2, shorts 3

Setup and hold now pass at every corner (setup +1.7 ps at SS, hold +3.4 ps at FF and +5.8 ps at SS), so the slack row is removed from the pending list.
The deck ran on 59 of 294 windows and found 26 markers there, against 399 at ``7f58fc2``.
The clock-pin slew at TT is 65.1 ps on eight new registers of ``peak_taken`` against the 60 ps limit: their leaf net is longer than the apply step's tree plans for.


So each round mends most of the markers that it reads but puts new ones beside kept wires that it held as special, and the count falls by less each round: it does not converge within the stage's time.


Fourth pass
-----------

At ``08781a5`` the apply step hangs new registers beyond four on a start leaf on twin leaf buffers: the 30 ``peak_taken`` registers, which had all joined ``clknet_leaf_13__47780_`` (38 loads, 36 fF estimated at TT), now sit on four twin ``BUFx8_ASAP7_75t_L`` leaves of 7 to 15 fF each, and 595 cells are added (23 hold pads).
The repair rounds now repair only markers that release 1.1's final database does not have (``check_drc`` on it found 758), take a neighbour distance per round (``PEAK_NEAR_UMS``, 0.4, 0.4 and 2 um) and keep the round with the fewest markers beyond release 1.1's.
On ``9183417``'s third round, a trial round at 2 um took those markers from 144 to 103 in 54 minutes, where round 4 at 0.4 um had given 165.

``make peak THREADS=8`` at ``08781a5``::

    PEAK: 2345 nets routed, 0 routing markers, 0 nets without wires, route took 25.5 min
    PEAK: 937 markers beyond release 1.1's touch the ECO's nets on peak_2_route
    PEAK: 284 markers beyond release 1.1's touch the ECO's nets on peak_2_repair1    (7469 nets)
    PEAK: 258 markers beyond release 1.1's touch the ECO's nets on peak_2_repair2    (2698 nets)
    PEAK: repair round 3 routed 10582 nets, 0 routing markers, took 63.6 min
    PEAK: 176 markers beyond release 1.1's touch the ECO's nets on peak_2_repair3
    PEAK_ROUTED setup -22.5 ps, TNS -59.0 ps at the slow corner; hold 1.9 ps, TNS 0.0 ps at the fast corner
    PEAK_SWAP setup 6.3 ps, TNS 0.0 ps at the slow corner; hold 4.0 ps, TNS 0.0 ps at the fast corner

Of round 3's 176 markers, 68 lie between a net that the round routed and a kept wire held special, 14 between two routed nets, and 94 on one net alone; sign-off's routing check on ``9183417`` listed only two-net markers, all of them against wires held special.
The 2 um round costs an hour, and the route stage took about 3 h in all, so this schedule does not meet the 60-minute target either and leaves more markers than ``9183417``'s best round (144); it is a sixth form that missed.
The ``peak-views`` target then built release 1.1's flow again in the hand-off folder, since the ECO's rules named ``$(BUILD)`` for release 1.1's folder and the sub-make sets ``BUILD``; they now name ``ECO_START``, which the sub-makes pass on. The views and sign-off were started on this final database and stopped unfinished at the end of the session, so neither has a result, and the clock-pin slew of the twin leaves after the route is not measured.

Fifth pass: sign-off of the final database
------------------------------------------

At ``8d4da0b``, which repairs in two rounds (0.4 and 2 um) in place of three, a fresh checkout with ``build/`` linked to an empty folder ran ``make gds views THREADS=8`` for release 1.1 (17:19 to 19:55; its placement, tree, finish and ECO figures read as build A's above), then ``make peak-route THREADS=12`` and ``make peak-gds THREADS=12`` from the patch on::

    PEAK: cells_added 595, cells_resized 0, cells_removed 0, start cells without load 36, nets to route 863
    PEAK: 30 new registers of leaf clknet_leaf_13__47780_ on 4 twin leaf buffers (BUFx8_ASAP7_75t_L) beside clkbuf_leaf_13__47780_
    PEAK: 2345 nets routed, 0 routing markers, 0 nets without wires, route took 19.9 min
    PEAK: 937 markers beyond release 1.1's touch the ECO's nets on peak_2_route
    PEAK: repair round 1 routed 7469 nets, 0 routing markers, took 39.4 min
    PEAK: 284 markers beyond release 1.1's touch the ECO's nets on peak_2_repair1
    PEAK: repair round 2 routed 13572 nets, 0 routing markers, took 69.5 min
    PEAK: 203 markers beyond release 1.1's touch the ECO's nets on peak_2_repair2
    PEAK_ROUTED setup -15.0 ps, TNS -37.5 ps at the slow corner; hold 2.5 ps, TNS 0.0 ps at the fast corner
    PEAK_SWAP setup 6.2 ps, TNS 0.0 ps at the slow corner; hold 4.1 ps, TNS 0.0 ps at the fast corner

The route stage took 2 h 18 min (19:54 to 22:12), and its two rounds left 203 markers beyond release 1.1's, against 176 after three rounds at ``08781a5``.
``make peak-views`` and ``make peak-commit-views`` then wrote ``views/peak``.

Before the route, ``signoff run signoff/francolin_bic_peak.toml -D stage=peak_1_apply --only gatesim,equiv,rtl,structure,crossings,frozen,sdc,constrained,exceptions`` on the apply database failed each of the nine only for its pending row (``nothing fails under the pending row francolin_bic_peak:rtl: remove the row``, and the same for the other eight).

``signoff run signoff/francolin_bic_peak.toml --record`` on the final database, every check, with the pending list as it stood (one row a check, all for the route and the clock-pin slew)::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  rebuilt      0 of 1 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 16 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:antenna: remove the row
    FAIL  placement    4 of 5 items passed, 31 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:placement: remove the row
    FAIL  grid         7 of 8 items passed, 35 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:grid: remove the row
    PASS  size         2 of 2 items passed, 43 s
    FAIL  structure    7 of 8 items passed, 52 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:structure: remove the row
    FAIL  macros       11 of 12 items passed, 75 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:macros: remove the row
    FAIL  parasitics   3 of 4 items passed, 103 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:parasitics: remove the row
    PASS  electrical   13 of 13 items passed, 104 s
    FAIL  crossings    7 of 8 items passed, 106 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:crossings: remove the row
    PASS  slack        36 of 36 items passed, 108 s
    FAIL  corners      11 of 12 items passed, 122 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:corners: remove the row
    FAIL  frozen       4 of 5 items passed, 155 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:frozen: remove the row
    PASS  design       14 of 14 items passed, 156 s
    FAIL  equiv        6 of 7 items passed, 179 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:equiv: remove the row
    PASS  bench        16 of 16 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 213 s
    FAIL  lvs          7 of 8 items passed, 251 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:lvs: remove the row
    FAIL  exceptions   3 of 4 items passed, 271 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:exceptions: remove the row
    FAIL  clocks       16 of 17 items passed, 271 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:clocks: remove the row
    FAIL  constrained  19 of 20 items passed, 271 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:constrained: remove the row
    FAIL  sdc          23 of 24 items passed, 272 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:sdc: remove the row
    OPEN  routing      5 of 9 items passed, 491 s
            fail rules/Corner_Spacing/M2: 8 in build/signoff/francolin_bic_peak/routing/violations.txt: _00727_ and net14962 at 58.001 29.061 um, _25541_ and net12317 at 167.424 9.351 um, _34336_ and net13328 at 33. ...
    OPEN  drc          3 of 5 items passed, 655 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (33.79, 46.30) in francolin_bic, (32.79, 11.98) in francolin_bic; stock blocks have none [open: ...]
    FAIL  power        4 of 5 items passed, 706 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:power: remove the row
    PASS  mutants      2 of 2 items passed, 715 s
    FAIL  gatesim      24 of 25 items passed, 730 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:gatesim: remove the row
    FAIL  ir           2 of 3 items passed, 782 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:ir: remove the row
    FAIL  rtl          7 of 8 items passed, 1153 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:rtl: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:goals: remove the row
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:record: remove the row
    SIGNOFF FAIL francolin_bic_peak (not signed off): 8 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals, record; open: routing, drc, rebuilt; not applicable: levels, faults

``rebuilt`` ran before ``make peak-commit-views`` had written ``views/peak``; ``signoff run signoff/francolin_bic_peak.toml --only rebuilt`` after it::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail pending/*: nothing fails under the pending row francolin_bic_peak:rebuilt: remove the row

So on the final database only ``routing`` and ``drc`` fail on their own account; the clock-pin slew of the twin leaves passes the ``clocks`` check, and ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``, ``sdc``, ``constrained`` and ``exceptions`` pass.
Sign-off also read setup +6.2 ps at SS and hold +4.1 ps at FF, 31.56 mW at TT on the workload and 1.09% of IR drop, and wrote the ECO's figures into ``runs/signoff.csv``.
The pending list now holds two rows, each with its own figure::

    francolin_bic_peak:routing        78 router markers on the ECO's final database: corner spacing on M2 (8) and M3 (63), end-of-line keep-out (6) and end-of-line spacing (1) on M2. The ECO routes its nets in a design where kept wires are special, the router does not judge these rules against special shapes, and two repair rounds leave 203 check_drc markers beyond release 1.1's (run records, Release 1.2 peak code ECO)
    francolin_bic_peak:drc            36 deck markers on 59 of the die's 294 windows: M3.S.6 (34) and M2.S.6 (2), corner-to-corner spacing, the deck's view of the corner spacing that the routing row counts (run records, Release 1.2 peak code ECO)

``signoff run signoff/francolin_bic_peak.toml`` again on the same database with the two rows and ``views/peak`` in place (22:39 to 23:01)::

    OPEN  routing      5 of 9 items passed, 603 s
    PASS  rtl          7 of 7 items passed, 1155 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN francolin_bic_peak (not signed off): 29 passed; open: routing, drc; not applicable: antenna, levels, faults

No row is left to remove.

Not done or not met
-------------------

- The route is not clean: on the final database of ``8d4da0b`` sign-off's router check finds 78 markers and the deck 36 on 59 of 294 windows, corner spacing and end-of-line rules. Six forms of the route have missed (changed nets with the rest fixed; the same with the nets whose guides cross new cells; the scratch design with every kept net special; a detailed route of the whole block, stopped in its second iteration; repair rounds at 0.4 um, which do not converge; repair rounds that widen to 2 um). Best figure: 144 markers beyond release 1.1's after round 3 at ``9183417``.
- The route stage takes 2 h 18 min at 12 threads at ``8d4da0b``, against 60 minutes, and its last round routes 13,572 nets.
- Not run on this final database: the clock report, power ratios, the own checks, clock tree power and ``make signoff`` as a whole; the ECO's stages ran at 12 threads, not at the 8 that ``make signoff`` uses.
