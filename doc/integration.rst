Integration notes
=================

``francolin_bic`` is the burn-in compensation block of the display driver, hardened flat on ASAP7 in an L-shaped outline with six SRAM macros.
These notes tell you how to place it, join its supplies and clocks, and time it at the chip level.
What the ports carry is in the interface description (:doc:`interface`), and the function behind them in the specification (:doc:`specification`).

Unless a section says otherwise, every figure here comes from the final database of release 1.1's build A (run records, Release 1.1 builds), whose stages ran from an empty build folder at commit ``4db4e3f``, the ECO stage onward again at ``6dead39``, and wrote the views (``make views``); ``make signoff`` at ``e64b084`` signed it off. A second build from another empty folder gave the same files at every stage.

Views
-----

``make views`` writes every view from the final database into ``build/flow/views/``.
``make views FINAL=DIR`` takes the final database, netlist, parasitics and GDS from the folder ``DIR`` of another build, and reads them as they stand.

==========================  ===========================  ================================================================================
View                        File                         Written by
==========================  ===========================  ================================================================================
Layout                      ``francolin_bic.gds``        KLayout from the final DEF, with the platform's cell layouts
Abstract                    ``francolin_bic.lef``        OpenROAD, with the obstructions of the L (``flow/view_abstract.tcl``)
Timing, SS (0.63 V, 100 C)  ``francolin_bic_slow.lib``   OpenROAD, in a session with the slow corner alone (``flow/view_liberty.tcl``)
Timing, FF (0.77 V, 0 C)    ``francolin_bic_fast.lib``   OpenROAD, in a session with the fast corner alone
Scan-inserted netlist       ``francolin_bic.v``          the final stage, without physical-only cells
Parasitics                  ``francolin_bic_slow.spef``  the final stage's extraction, one copy for each corner
                            ``francolin_bic_fast.spef``
Constraints                 ``francolin_bic_func.sdc``   OpenROAD from the final database, one file for each mode (``flow/view_sdc.tcl``)
                            ``francolin_bic_shift.sdc``
==========================  ===========================  ================================================================================

The abstract and both Liberty views are also committed in ``views/``.
``make commit-views`` copies them there from the build, and sign-off's ``rebuilt`` check compares the committed files with those that ``make views`` writes.
ASAP7 has one set of extraction rules, so the two parasitics files are the same.

Outline and abstract
--------------------

The block is a box of 200.556 x 133.920 um with its origin at the south-west corner.
The notch in the north-east corner belongs to the stream decompressor and runs from (110.322, 44.550) to (200.556, 133.920).
The L therefore has its corners at (0, 0), (200.556, 0), (200.556, 44.550), (110.322, 44.550), (110.322, 133.920) and (0, 133.920), and an area of 18,794 um2.

The abstract's ``SIZE`` is the whole box.
Its obstructions cover the L on every metal layer, M1 to M9, and nothing in the notch, so your router can use the notch on every layer.
If a shape of the layout reaches into the notch, the abstract obstructs that shape as well, so that it stays true of the layout, and ``make check-lef`` then fails.
On the second pass it did, since the top rail of the last row under the notch reached 9 nm into it; the row below the notch now ends at the notch's west edge, and ``make check-lef`` passes on release 1.1's abstract, which equals release 1.0.1's.

The abstract has no ``OVERLAP`` outline.
ASAP7's technology LEF leaves the ``OVERLAP`` layer commented out, and OpenROAD, reading an abstract that names it, reports ``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced`` and drops every obstruction of the macro.
Without that outline the abstract gives the block's extent only as its box, so check how your placer treats the notch before you put the decompressor's cells there.
If your technology LEF defines ``OVERLAP``, you can add the L as a polygon from the corners above.

``make check-lef`` holds the abstract to the following rules, and fails on any other:

- every signal pin is on M1 to M7 and on its own edge: the west and east pins in the south band (below y = 44.550), the north pins west of the notch (x below 110.322) and the rest on the south edge;
- the supply pins are on M9;
- no pin or obstruction lies in the notch, and no obstruction lies outside the box or on a layer that the technology LEF does not define;
- the obstructions cover the L on M1 to M9.

Pins
----

Signal pins are 24 nm wide and 84 nm deep, on M4 at the west and east edges and on M5 at the north and south edges.
The table is written from the committed abstract by ``make commit-views``.

.. include:: integration_pins.inc

Supplies
--------

The supply pins are the block's M9 straps, which run north and south.
The table is written from the committed abstract by ``make commit-views``.

.. include:: integration_straps.inc

Below them the block has its own M8, M7, M6 and M5 straps and M1 and M2 rails (``flow/3_power.tcl``), all under the M9 obstruction.
Join every M9 strap to the chip's grid along its length, since the block's static IR drop was measured with each strap held at the supply over its whole length.

The static drop limit is 3% per rail, and it is shared between the block and the chip, because their drops add.
Sign-off measures the block's own drop at TT, with 2 mW counted for each SRAM.

.. include:: integration_supply.inc

In release 1.1 the block's own drop is 1.07% on VDD and 1.09% on VSS, at the stress accumulator bank 0 SRAM (``u_stress.u_acc_bank0.u_macro``, at (5.545, 111.984)), whose power is an estimate of 2 mW for each macro, which leaves the chip about 1.9 points of each rail's 3%. Budget your grid for that share. In release 1.0.1, whose clock tree placed 16 BUFx12 delay buffers side by side in the gap between the stacked gain banks, it was 2.24% and 2.35% there.

Clocks
------

``pix_clk`` enters on the west edge and ``fab_clk`` on the south edge.
The two clocks are asynchronous, and every path between them goes through a two-flop synchronizer or carries data held stable by a handshake.

Balance the chip's registers that talk to the block to the block's mean clock arrival at its registers, since every port budget counts from that mean.
Sign-off holds every port register within 5% of the period of that mean, which is 47.05 ps for ``pix_clk`` and 125 ps for ``fab_clk``.
The table gives, in ps, the insertion delays of the clock report (``make clock-report``, late, with the 5% derate) and the mean and port skew that sign-off measured, all with the constraints' BUFx2 driving the clock port.

.. include:: integration_clocks.inc

The Liberty views are written with the clock ports undriven, because a driving cell in the constraints would add its delay to every arc of the view.
Their insertion delay is therefore lower than in the table: each view gives it, with the early and the late derate, in its clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``, and the mean at the registers in its third line.
Your chip-level timing adds the delay of whatever drives the block's clock pins.

Port timing
-----------

The budgets outside the block count from the mean clock arrival at the block's registers.
In ``func``, ``pix_clk`` has a period of 941 ps and ``fab_clk`` 2.5 ns, with 28 ps of setup and 8 ps of hold uncertainty.

===================  ===========  ============  ===================
Ports                Input delay  Output delay  Driver and load
===================  ===========  ============  ===================
pix_in_*, pix_rst_n  375 ps                     BUFx2
pix_out_*                         375 ps        2 fF
gain_*, stress_*     500 ps       500 ps        BUFx2, 4 fF
h*, fab_rst_n        1.25 ns      1.25 ns       BUFx2, 4 fF
scan_in*, scan_out*  2.0 ns       2.0 ns        BUFx2, 4 fF (shift)
===================  ===========  ============  ===================

Every minimum input and output delay is 0.
Crossings between the clocks are bounded to 900 ps without the clock tree.

Sign-off times the block with 5% on-chip variation at each corner.
``make port-timing`` checks the same budgets against the two Liberty views.
For each port group it gives the worst clock-to-output or setup time at SS, and the worst hold time or earliest clock-to-output at FF, in ps from the clock port, and the margin left beyond the budget once the view's mean arrival is taken off.
A positive margin is time that the block leaves unused.

.. include:: integration_timing.inc

The Liberty views carry the specification's 5% on-chip variation, and 10% on the SRAM macros, as sign-off applies it.
Each setup or hold constraint and each clock-to-output delay is moved by the slack that the derates take from its port in sign-off, at the constraints' port slew and load, the delays of the slow view by the setup slack and those of the fast view by the hold slack, so that the views read sign-off's port margins.
Set the derates of the block instance to 1.0 (``set_timing_derate`` on that instance), so that the chip-level timing does not derate the block's arcs again, and keep your own derates for the logic around it.
In release 1.1 sign-off's worst setup slack at SS is +2.7 ps, inside the block, and every port path meets its budget. Hold at FF is +3.0 ps inside the block, a small margin: time hold flat across the boundary, with the block's netlist and parasitics, rather than from the views alone.
Take sign-off's figures as binding.
The views model ``func`` only, so time scan shift from the netlist, the parasitics and ``francolin_bic_shift.sdc``.
They list ``VDD`` and ``VSS`` as plain input pins, without ``pg_pin`` groups.

Constraints
-----------

The committed constraints (``constraints/``) find each clock's mean arrival while they are read, with sign-off's helper ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``.
The hand-off files ``francolin_bic_func.sdc`` and ``francolin_bic_shift.sdc`` need no helper.
They are written from the final database with its parasitics, and each budget names the register clock pin nearest the mean at both corners as its ``-reference_pin``.
Their first lines name that pin and the mean arrival at each corner.
Read them in a session of the block alone, with its netlist as the top: read the parasitics, then the constraints, then the parasitics again, because OpenSTA times a port load that is set after the parasitics wrongly until they are read again.
To read the committed files instead, a session needs ``/opt/signoff/sdc.tcl``, the final database or netlist with its parasitics read before the constraints, and ``set ::clock_tree_built 1``, as the flow's own sessions do.

Resets
------

Each reset must be asserted asynchronously and released synchronously to its own clock by the chip's reset controller, as AHB-Lite requires of its reset.
The block uses each one directly as the synchronous reset of its domain, so a transfer in the first cycle after release is taken.

=========  =======  =====================  ===================
Reset      Clock    Minimum length         Held with
=========  =======  =====================  ===================
pix_rst_n  pix_clk  12 ``pix_clk`` cycles  ``fab_clk`` running
fab_rst_n  fab_clk  4 ``fab_clk`` cycles   ``pix_clk`` running
=========  =======  =====================  ===================

Either domain can be reset alone, and both can be asserted together in any order (specification, Clocks and resets).
Each reset's input delay is that of its side: 375 ps for ``pix_rst_n`` and 1.25 ns for ``fab_rst_n``.

Scan
----

In ``shift`` you drive ``scan_en`` and ``test_mode`` to 1 and run both clocks at 5 ns (200 MHz).
In ``func`` both are 0.
Every flop is on one of eight chains, each within one clock domain, and no chain ends on a synchronizer's first stage.

.. include:: integration_scan.inc

ASAP7's scan flop has only an inverted output, so a bit leaves a chain inverted when the chain holds an odd number of flops.
``make scan-shift`` shifts a pattern through every chain of the final netlist and compares it at ``scan_out``.
The scan ports have 2.0 ns each way in shift, and sign-off's slack in ``shift`` is in the table under Port timing.

SRAM views and estimates
------------------------

Both SRAM macros (``fakeram7_256x34``, ``fakeram_256x64``) have a typical view only (0.7 V, 25 C), which is read at every corner with a 10% derate on its delays.
Every figure that involves an SRAM pin is therefore an estimate: slack on paths to and from the macros, the SRAMs' share of power, and the IR drop, which counts 2 mW for each macro.
The Liberty views of the block inherit this on every arc that passes through an SRAM.
The platform ships no layout for either macro, so the GDS holds each SRAM as an empty cell of its name, to be replaced by the memory's own layout.
The power ratios and sign-off's power figure are compared in the run records (Power ratios).

Release 1.2
-----------

Release 1.2 adds one register, PEAK at 0x01C, which limits each channel's compensated output code (interface, Registers; specification, Output code).
Its ports, pins and outline are release 1.1's, and after a fabric-domain reset its output codes are release 1.1's.
Release 1.2 is not released: its ECO has no signed-off database, so it has no views of its own, and the views in ``views/`` are release 1.1's (release notes, 1.2).
When it is released, its views go to ``views/peak/``, and what moved in them will be listed here.
