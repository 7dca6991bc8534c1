Peak code ECO
=============

Release 1.2 limits each compensated output code to a programmable peak per channel, set in the register PEAK (specification, Output code; interface, Registers).
On this panel the top codes, once a gain above one lifts them, would drive aged subpixels past their rated current.
The change is made as a functional ECO on release 1.1's routed database, so release 1.1's RTL, testbench and scripts stay as they are and ``make`` still rebuilds release 1.1's database.

What changes
------------

PEAK (0x01C) is a shadow register with three 10-bit fields: 29:20 red, 19:10 green and 9:0 blue.
A fabric-domain reset sets every field to 1023, so software written for release 1.1 gets release 1.1's output codes, and a pixel-domain reset leaves PEAK as it is.
Writes are refused as for every other shadow (COMMIT_PENDING, PIX_RESET or BUSY), and a commit copies PEAK into the pixel domain with the other shadows.
A compensated pixel's code becomes ``min(PEAK_c, (code_c * G_c + 256) >> 9)``, saturated at 1023 as before, and a pixel passed unchanged keeps ``code_c``.
Latency stays 13 cycles, and every other behaviour at the ports is release 1.1's.

The RTL change
--------------

The RTL change lives in ``eco/`` as patches, which ``make`` applies to a copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/eco/src/``.

=================  ==============================================================================================
Module             Change
=================  ==============================================================================================
``bic_ahb``        decode of 0x01C, PEAK among the mapped and shadow addresses, ``dp_peak`` in the data phase,
                   the register ``peak`` and the COMMIT write's copy ``peak_commit`` behind the table gate,
                   which also opens on a registered copy of the fabric reset (``reset_seen``) and on a
                   COMMIT write, and PEAK's read data beside the other registers' read data ``read_base``
``bic_upsample``   ``peak_taken``, loaded from ``peak_commit`` with the range table by the start-of-frame pixel
                   that takes the commit in P2, and the take bit carried from P3 to P9 (``stage_take``)
``bic_apply``      ``p10_take``, ``p10_comp``, ``p11_comp``, the active copy ``peak_active``, loaded when the
                   taking pixel moves from P10 to P11, and the limit between the saturated code ``p11_data``
                   and the output register
``francolin_bic``  the shadow's bus ``fab_peak`` from the AHB slave to the pipeline
=================  ==============================================================================================

PEAK has three copies besides the register.
A fabric-domain reset sets PEAK, while a commit that the pixel domain received before the reset must still complete with the PEAK written before COMMIT, so the COMMIT write takes ``peak_commit``, which no reset changes and no write can change until the commit is taken, since COMMIT is refused while COMMIT_PENDING or BUSY is 1.
The pipeline holds the other two.
A PEAK write can land in the shadow about 10.9 ns after the commit is taken (the acknowledge's synchronizer, then one ``fab_clk`` cycle each for COMMIT_PENDING to fall, the address phase and the data phase), only 1.5 ns after the taking pixel leaves P10, so a copy taken there would rest on the ratio of the clocks.
``peak_taken`` is therefore taken in P2 with the range table, as the crossing rules of the other tables have it, and ``peak_active`` switches to it when the pixel that took the commit moves from P10 to P11.
The crossing from ``peak_commit`` to ``peak_taken`` is a qualified one, like the range table's: the load follows from the commit request's synchronizer.

The table gate's reset term comes from ``reset_seen``, a register of the fabric reset, as the upsampling gate's comes from a register of the pixel reset.
The reset is asserted asynchronously, and straight into a gate's enable it could cut a short pulse into the clock of the tables, which no reset restores.
PEAK then takes 1023 at the second and later reset edges and in the first cycle after the reset, which a write cannot meet, since its data phase comes a cycle later.

Two nets are kept through synthesis (``keep``): the saturated code ``p11_data`` and ``read_base``, the read data of every register but PEAK.
Each computes the function of a net in release 1.1's database (the D input of ``pix_out_data`` and of ``hrdata``), so the ECO finds them there and builds only the limit and the PEAK read term on top.

The registers whose next state changes are the output code ``pix_out_data``, the read data ``hrdata`` (bits 29:0; bits 15:14 are new registers, since release 1.1 ties them to 0), the AHB response (``resp_state``, ``hreadyout``, ``hresp``), the data phase's ``dp_write``, and the enables of three clock gates: the data phase's, the read data's and the table gate.
New registers: ``peak`` (30), ``peak_commit`` (30), ``reset_seen``, ``dp_peak``, ``peak_taken`` (30), ``stage_take`` (7), ``p10_take``, ``p10_comp``, ``p11_comp``, ``peak_active`` (30) and ``hrdata[15:14]``, whose output ports release 1.1 ties to 0.

The ECO stage
-------------

Each step is a make target that saves its database in ``build/eco/flow/``:

1. Synthesis of the patched RTL with the project's synthesis script, which gives the patched netlist (``files.synth`` of the ECO's sign-off configuration).
2. Patch extraction (``flow/eco_patch.py``): a random simulation of release 1.1's final netlist and the patched netlist, with each register, input port and macro output given the same random values in both and ``scan_en`` and ``test_mode`` held at 0, finds the registers, clock-gate enables and output ports whose function changed. For each, it copies the fan-in cone from the patched netlist into the database, reusing every net of the database that already computes a needed function (an input port is taken at the end of its hold buffers), and checks by simulation that every register, gate enable and output of the result matches the patched netlist. Signatures that are nearly constant are never matched, since a rare decode looks like a constant under random inputs. An ABC proof of every point then decides; a counterexample joins the patterns and the extraction runs again, which is how the AHB response registers, whose change only a transfer to 0x01C shows, are found. Sign-off's equivalence check of the final netlist against the patched netlist is the last word.
3. Apply and place: the new cells go in with every start cell locked. Fill cells are taken out only under new cells, each new cell starts at the centre of the cells it connects to and is legalized alone, and fill goes back into the gaps left. The step times the patched database on release 1.1's extracted wires with the placement estimate of every new net and of every net whose pins changed merged in (``flow/spef_merge.py``), since those nets are routed again, sizes new cells on setup, repairs hold on new nets, and puts a buffer in front of each new register whose hold slack is under 8 ps where setup has room.
4. Clocks: a new register is clocked from a gate of release 1.1 whose registers it joins in the patched netlist, or whose enable equals its own. A register whose enable no start gate has gets a copy of its patched gate, hung on the clock net of a start gate whose registers it loads, with that gate's cell and buffer levels, so that it opens at the same time. A start leaf takes at most four new registers; beyond that, its new registers hang on twin leaf buffers, one for each eight of them, with the leaf driver's cell on the leaf driver's input net (all thirty ``peak_taken`` registers had chosen one leaf, whose clock pins then broke the slew limit at TT). The new flops are scan flops, each put on its chain ahead of the nearest register on the same leaf net, so that a shift path stays inside one branch. The new nets' wires are estimated from placement and the start nets keep release 1.1's extracted wires. New cells are sized, new nets buffered where a slew limit breaks, and hold is repaired on new nets as step 3 says.
5. Routing in a scratch design: every net but those to route becomes a special net whose shapes are its wires, which the detailed router takes as obstructions only, and the routed wires are copied back into the database and checked against the route in DEF. The router does not judge corner spacing and end-of-line rules against special shapes, so ``drt::check_drc`` then checks the merged database and release 1.1's final database, and repair rounds follow (``flow/peak_2_repair.sh``, one round for each distance in ``PEAK_NEAR_UMS``, by default 0.4 and 2 um): each takes the markers that touch a net routed by the ECO and that release 1.1's database does not have, keeps their nets and every net with a wire within the round's distance of such a marker as regular nets with their wires and with guides drawn around them, makes every other net special again, and lets the router repair them from its fourth iteration on; the repaired wires are copied back and checked again. The round with the fewest such markers (``flow/peak_2_count.py``) gives the repaired database.
   A round can move a neighbour beside a special wire just outside its distance, where the router again does not judge the rule, so a last sweep follows (``flow/peak_2_sweep.py``, ``flow/peak_2_sweep.tcl``): every signal net stays regular with its wires and with guides drawn around them, and none is special.
   The router reads every net that has wires as routed, and between two such nets it did not report corner spacing (its first pass over the repaired database at ``8d4da0b`` found 930 markers, none of that kind, where ``check_drc`` found 84 corner-spacing markers between two nets), so the nets of each ``check_drc`` marker between two nets that release 1.1's database does not have lose their wires and are routed again inside their guides, against every other net's wires.
   The router is stepped by hand: one pass in its incremental mode routes those nets and finds the markers, then passes in its marker mode route again only the nets with a marker in their window, until none is left or three passes gain nothing.
   The whole block's routing is then read back from the sweep's DEF (``flow/peak_2_sweep_merge.tcl``), each net's routing is checked against the sweep's in DEF, and ``drt::check_drc`` checks the result, which is the routed database.
6. Extraction in a session of its own (extraction drops the wires' patches from the database), timing of the whole block, and flavor swaps: the drivers of nets over a slew limit, then the cells on setup paths with less than 5 ps of slack. Swaps are given back if hold at FF gets worse. The clock report then checks every tree pin at every corner and mode, since the leaf nets carry new loads. Last, a hold miss under 4 ps is mended by swapping one cell of its path to the next slower flavor, from the launch side, where the paths through that cell keep 5 ps of setup.
7. Final database, GDS and the hand-off views in ``views/peak/``.

The ECO's sign-off configuration, ``signoff/francolin_bic_peak.toml``, takes the same limits, the patched design and netlist, and a ``[frozen]`` table whose start is release 1.1's final database, keeping pins, pin order, outline and placement.
