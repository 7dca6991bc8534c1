Release 1.2 peak code ECO
=========================

Release 1.2 adds PEAK and the output-code limit (specification, Output code) as a functional ECO on release 1.1's final database (:doc:`../doc/eco_peak`).
This record covers the first pass through the ECO stage on a copy of release 1.1's build A, from synthesis of the patched RTL to a routed database.
The detailed route of the changed nets did not converge, so there is no final ECO database, no views and no sign-off of ``francolin_bic_peak`` yet.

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
The picture marks the 552 new cells (red) and the six SRAMs (blue): the AHB slave's registers and read data in the south-west, ``peak_taken`` along the P2 registers under the gain banks, and the apply stage's registers and limit in the south-east.

.. image:: release_1_2_eco_cells.png

Sign-off's checks on this database (``signoff run signoff/francolin_bic_peak.toml -D stage=peak_1_apply``) passed ``placement`` (4 of 4), ``size``, ``structure`` and, with the crossing entry naming ``peak_commit`` and ``frozen.except`` listing the 24 removed cells alone, ``crossings`` (7 of 7) and ``frozen`` (5 of 5: pins, pin order, outline and placement kept).
They failed ``equiv`` and ``rtl``::

    fail registers: 2 of 6956 registers' next states differ from the synthesised netlist: u_ahb.hreadyout_reg, u_ahb.hresp_reg

The AHB response registers keep release 1.1's next-state logic: ``hreadyout_reg``'s D is a NAND of ``resp_state[2]`` and release 1.1's transfer-error cone, so a transfer to 0x01C still gets the error timing of an unmapped address.
The extractor's random patterns never decode 0x01C, and its ABC proof of the same database passed (7,666 points), so the fault lies in the extractor's proof, whose cause was not traced.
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

Not done or not met
-------------------

- No final ECO database: no extraction, flavor swaps, fill, GDS, views, clock report, power ratios, IR drop or sign-off of ``francolin_bic_peak`` on a routed database.
- The ECO stage's 60-minute target is missed: the route alone ran past 80 minutes without converging.
- ``equiv`` and ``rtl`` fail on ``hreadyout`` and ``hresp`` (above).
- 24 start cells are removed (listed in ``frozen.except`` with their reason), against the target of none.
- 552 cells added, within the 600 of the target.
- The clock tree's idle power with the three new gates and 15 buffers was not measured.
