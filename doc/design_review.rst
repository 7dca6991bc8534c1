Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second reading of the plan against the requirements added cases C1 to C4.
Each row gives the failing case, its severity, the fix that the specification now holds, and the bench run (``+test=NAME``) or flow run that covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One tap window moved at P1 while gains are used at P5: at 100% valid, pixels 12 to 15 of a block multiply the next block's gains, and gain operands change in invalid cycles.
     - high
     - A mean window at P2 and a gain window at P5, each advanced when the first pixel of a new column or line reaches its stage, both loaded from one column buffer that holds until P5 has taken it.
     - ``workload``, ``frames`` (bit-exact across block edges and back-to-back lines at 100% and random valid); operand-stability check in the bench
   * - R2
     - The platform's SRAM models OR a write into the old word, so a read-modify-write stores 0x300 for 0x200 and a reused gain bank reads wrong gains.
     - high
     - The project's own models, in which a write replaces the word, are used in every simulation and named for sign-off.
     - ``frames`` and ``workload`` (stress beats after many read-modify-writes, gains after bank reuse); gate-level runs
   * - R3
     - Rows 0 and 1 due before the first pixel: the first window of a frame is fetched during the previous frame's last block, so a row finished ten cycles early still underran.
     - high
     - The fetch is retried in every cycle up to a deadline stated in port cycles: a row whose last beat is accepted at least 3 cycles before the line's first pixel is in time.
     - ``errors`` (rows delivered exactly at the deadline, and one cycle late with an underrun expected)
   * - R4
     - A committed FRAME_WIDTH reached gain ingest two rows late, so rows of 96 beats were counted as 192.
     - medium
     - As E3: ingest takes its copy at the first gain beat with bit 63 after the request.
     - ``frames`` (width changed in both directions across frames)
   * - R5
     - Gray coding of the line count fails at the wrap from 1,919 to 0, and separate synchronizers pair frame N+1 with line 1,919.
     - medium
     - Frame and line counts cross together as one POSITION snapshot through a request and acknowledge handshake.
     - ``idle`` and ``frames`` (POSITION polled across frame ends, each read a consistent pair)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Stress beats dropped one at a time and without identity: after one loss the controller filed every later block one entry off.
     - high
     - A block enters the FIFO only with two places free, and beat 0 carries a first-beat flag, a start-of-frame flag, the block row and the block column.
     - ``errors`` (stress_ready held low until blocks drop; every later beat's identity checked)
   * - E2
     - After a pixel reset alone, ingest restarted at row 0 while the controller went on mid-row, and every later frame kept the offset.
     - high
     - After a pixel reset, and after a GAIN_FRAME error, ingest discards beats up to one with bit 63 set.
     - ``resets`` (pixel reset in mid-row, then a frame checked bit-exactly)
   * - E3
     - Ingest needs the geometry before the start-of-frame pixel brings the committed copy.
     - high
     - Ingest takes its copy at the first gain beat with bit 63 after the request, the pipeline at the first start of frame after that, and COMMIT_PENDING falls when both are taken.
     - ``frames``, ``resets``
   * - E4
     - With a two-flop reset synchronizer, a write in the first cycle after fab_rst_n rose was lost with an OKAY response.
     - high
     - Both resets are released synchronously by the chip's reset controller and used directly as synchronous resets.
     - ``resets`` (AHB write and read, pixel and gain beat in the first cycle after each reset)
   * - E5
     - A second COMMIT toggled the request back, and a COMMIT during a pixel reset was answered OKAY and lost.
     - high
     - A four-phase handshake, and COMMIT (like every shadow write) gets ERROR while a commit is pending or the pixel domain is in reset; STATUS.ACTIVE_VALID shows whether the active copy is valid.
     - ``frames`` (COMMIT twice in one blanking), ``resets`` (COMMIT during and right after a pixel reset)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The 2 x 2 gain-bank array is 84 um tall, but a notch of 50% x 60% left a west column 78 um tall.
     - high
     - The notch takes 45% of the width and two thirds of the height (still 30% of the box).
     - floorplan check in CI (macros inside the L, clear of the notch, channel widths); placement run
   * - B2
     - Same as R3.
     - medium
     - As R3.
     - As R3
   * - B3
     - Resetting every flop would add a gate to about 5,300 storage flops and a reset net with over 5,000 loads.
     - medium
     - Only control state is reset.
     - gate-level runs from random and all-ones starts; four-state simulation with no control output unknown after reset
   * - B4
     - Nine-operand sums and leading-one normalization each exceed one stage at the slow corner.
     - medium
     - The weight sum and reciprocal are computed beside the gain products, and normalization takes two stages.
     - placed timing at the slow corner (runs record)
   * - B5
     - Port registers behind valid gates at the die's extremes risk the port-skew bar.
     - medium
     - Port registers sit at one depth of the tree; if the bar fails they become ungated registers with load enables.
     - sign-off's clocks check at the first routed run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After a pixel reset, gain_ready stays low until a commit completes, but the commit waits for a gain beat, so it never completes; and a commit with ENABLE 0 waits for gains that the controller does not send.
     - high
     - A commit request opens ingest, which discards up to bit 63; a commit with ENABLE 0 is taken at the next start of frame without a gain beat.
     - ``resets`` and ``frames`` (commit after reset with no gain stream; ENABLE 0 with stress enabled)
   * - C2
     - A fabric reset during a commit left ingest and pipeline with different geometry, and a start of frame just after the reset could copy cleared shadows.
     - high
     - Shadows are not reset; the pixel side completes a commit that it has received, and STATUS.BUSY refuses shadow writes until it has.
     - ``resets`` (fabric reset in each cycle of a commit transfer)
   * - C3
     - A gain frame restarted mid-frame overwrote the banks being read.
     - high
     - The row limit admits rows of a new gain frame only into banks that the served frame no longer needs; the served frame keeps its rows and misses at the first row that never came, and the new gain frame serves the next pixel frame.
     - ``errors`` (restart mid-frame)
   * - C4
     - An abstract that obstructs the notch on every layer blocks the area that belongs to the stream decompressor.
     - high
     - The hand-off LEF claims only the L: its obstructions on M1 to M9 cover the L and nothing in the notch, and the notch's corner is given in the integration notes. The notch blockages stay in the block's own database. The LEF carries no OVERLAP outline, because ASAP7's technology LEF does not define that layer and OpenROAD then drops every obstruction of the macro.
     - ``make check-lef`` on the LEF that ``make views`` writes, in ``make signoff``; shown failing on a damaged abstract

Clock gates after the freeze
----------------------------

The SRAM clock gates and the upsampling stages' coarse gate (specification, RTL freeze) were reviewed against the requirements, the specification and the RTL by a reviewer who had no part in them.
Old and new RTL were simulated side by side in four states (upsampling at 4, 6 and 9 taps, the stress unit and the gain bank wrapper, 100,000 to 400,000 cycles each, with resets in mid-traffic and in gaps, pixels in the first cycle after a reset, bursts and gaps, and random ``test_enable``), and gave no mismatch at the outputs.
The same harness with ``stage_valid[9]`` left out of the coarse gate's enable gave 68,409 mismatches, with ``pix_out_valid`` stuck high after a burst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The specification and the README still named ``cbcf862`` as the last change to ``rtl/``, and coverage and mutants had not been run again on the changed RTL.
     - low
     - The RTL freeze section lists the two changes; the whole sign-off of the second pass runs coverage and mutants on them.
     - ``make signoff`` (run records, Second pass)
   * - G2
     - The registered reset in the coarse gate's enable changes nothing: ``stage_valid`` is the only register with a reset below the gate, and it is already zero whenever the gate is closed.
     - low
     - None. The term is kept as a precaution for registers with a reset added below the gate later.
     - side-by-side simulation without the term (no mismatch)
   * - G3
     - With each SRAM's clock stopped between accesses, its read data holds the last word instead of going unknown, so the four-state checks no longer catch read data used two or more cycles after the read.
     - low
     - None. Both readers (the window loads and the stress unit's P5) use the data in the cycle after the read.
     - ``workload``, ``frames``, ``errors`` (gains and stress sums bit-exact)

Stress FIFO output stage after the freeze
-----------------------------------------

Commit ``5955c36`` changed the stress FIFO so that ``stress_ready`` reaches registers only through load enables (specification, RTL freeze).
The change was reviewed against the requirements, the specification and the FIFO as it stood at ``b9475a8``.
``scripts/stress_port_equiv.sh`` drives both FIFOs with the same inputs and compares them at the ports.
In its proofs the start state is free and every reset lasts 2 cycles or more, so the traces include every reset of the specification's 12 cycles.

- A proof without bound (``abc pdr``) that ``stress_valid`` and ``two_free`` are the same in every cycle, that a beat stays offered until it is accepted, that ``stress_valid`` is low after a reset edge, and that ``two_free`` follows the specification's count of free places.
- A bounded check (``abc bmc3``, 16 cycles) that ``stress_data`` is the same while ``stress_valid`` is high and holds while a beat waits, and that the two beats of every block leave in push order with the fields of the specification's beat table. A longer run of the same check reached 26 cycles in 19 minutes with no counterexample.
- A co-simulation of the two FIFOs (Icarus, four seeds of 250,000 cycles) that checks each beat against a queue kept from the specification. It runs nine ``stress_ready`` patterns against three push patterns, each pair at least 12 times, with resets of 12 to 20 cycles at random points. The ``stress_ready`` patterns are: always high, random at 10% to 90%, toggling in every cycle (both phases), low and high in alternating stretches of up to 401 cycles, low in the cycle in which each beat is first offered, high while beat 1 is offered and otherwise in about 3% of cycles, high in about 2% of cycles, and random levels held for 1 to 13 cycles.
- A co-simulation of the stress unit around each FIFO (two seeds of 400,000 cycles), which also checks that blocks leave in the order in which their last pixels arrived, less the blocks dropped. It uses seven of the ``stress_ready`` patterns, with low stretches of up to 3,001 cycles so that blocks are dropped.

No run found a difference at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - Run
     - Cycles
     - Compared
     - Corners reached
   * - FIFO co-simulation
     - 1,000,000
     - 203,469 beats of 103,542 blocks
     - 494 resets (207 entered with a beat held and not accepted, 90 with a beat accepted), 147,256 cycles full, 114,877 blocks refused, 6,129 wraps of the changed FIFO's 5-bit places
   * - Unit co-simulation
     - 800,000
     - 3,316 beats, 1,658 block identities
     - 76 blocks dropped, 59 resets (3 entered with a beat held)
   * - Cover (``smtbmc z3``)
     - 12 steps
     - none
     - reset entered with a beat held and with a beat accepted, an accept from a full FIFO, a push in the first cycle after a reset

``scripts/stress_port_equiv.sh --broken`` runs the same checks on a copy of the FIFO, made in a temporary folder, whose read place advances on ``stress_ready`` instead of ``stress_valid``.
The proof, the bounded check and all six co-simulations fail (718,395 mismatches in the first FIFO run).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The specification says that ``stress_valid`` is low while ``pix_rst_n`` is low. Because the reset is synchronous, ``stress_valid`` falls only at the first ``pix_clk`` edge in reset, so a beat is still offered in the first reset cycle and can be accepted there. When that beat is beat 0, beat 1 of its block never comes. The FIFO behaves this way before and after ``5955c36`` (90 of 494 resets in the FIFO co-simulation, and the cover task). ``pix_out_valid`` and ``gain_ready`` are registered in the same way and were not checked here.
     - low
     - Not yet made. The specification should say that these outputs are low from the first ``pix_clk`` edge at which ``pix_rst_n`` is low, and that a stress beat accepted in the first reset cycle is the last beat before the reset, after which the controller realigns on the next first-beat flag. The top-level testbench already checks from that edge.
     - ``scripts/stress_port_equiv.sh`` (cover task, FIFO co-simulation)
   * - S2
     - The only case in which ``5955c36`` changes what a register holds is a reset that begins while a beat is held and not accepted, where the read place clears at the second reset edge instead of the first. The top-level testbench never reaches it. In a Verilator build of the testbench with a counter bound into the FIFO, ``pix_rst_n`` fell 192 times over its nine runs (counting the random toggles at power-up), and never in a cycle with a beat held or accepted. Its passing run on ``5955c36`` therefore does not cover the change.
     - low
     - The new check enters 207 such resets in simulation and covers the case in its proofs. The ``resets`` run of the testbench could also hold ``stress_ready`` low across a reset.
     - ``scripts/stress_port_equiv.sh``
   * - S3
     - After a reset of one cycle that begins with a beat held, the changed FIFO keeps its read place, so ``two_free`` is wrong in the first cycle after release, and ``stress_valid`` rises in the next cycle with no block pushed. The frozen FIFO cleared everything in one cycle.
     - low
     - None. The specification requires 12 cycles, and the stress unit's coarse gate already needs 2.
     - ``scripts/stress_port_equiv.sh`` (tasks ``short`` and ``short_valid``, expected to differ)

ERROR clear after the freeze
----------------------------

Commit ``5a5b5b0`` changed ``bic_status`` so that a clear keeps the events of the last three ``pix_clk`` edges in the flags that it clears (specification, Status and errors, and RTL freeze).
The change was reviewed against the requirements, the specification, the interface description and the RTL at ``f9412d3``.

``scripts/status_clear_check.sh`` proves the error flags and the clear handshake of ``bic_status`` in both clock domains with SymbiYosys (``abc pdr``). The position snapshot is not checked.
The proofs write no trace, because the installed ``yosys-witness`` stops on 12 unnamed inputs of the AIGER model, also on the unchanged check, so the script names a failed assertion from the model's witness map.
The proof rests on these assumptions:

- The two clocks have a free phase, with two or three ``pix_clk`` edges in every ``fab_clk`` period, as 941 ps against 2.5 ns gives.
- The first stage of every synchronizer on the clear path (request, acknowledge and flags) can take a change that came just before its edge one edge late, so the clear edge can be the third or the fourth ``pix_clk`` edge after the write.
- Both domains start in reset, and each reset lasts at least its specified minimum (12 ``pix_clk`` and 4 ``fab_clk`` cycles) and may begin at any edge.
- ERROR writes are free in the tasks ``prove`` and ``pix_reset_flags``, which assume that the AHB slave takes one only with BUSY low and with ``fab_rst_n`` high in its address and data phases. In ``pix_reset_rule`` and ``pix_reset_view`` they come from ``bic_ahb`` itself, with free bus inputs and ``hready`` tied to ``hreadyout``, and those conditions are asserted instead. ``fab_pix_reset`` is built as in ``bic_commit``.
- All four events are free in every cycle. The latency from an offending pixel or beat to its event is not part of the proof.
- In ``prove``, no ERROR write has its data phase while STATUS.PIX_RESET reads 1. ``pix_reset_flags`` proves the flag register with such writes, and ``pix_reset_rule`` and ``pix_reset_view`` take them as ``bic_ahb`` does (K1 and K2).

With these assumptions, the proof shows the following, for every flag:

- At a clear edge, a written flag with no event at that edge or at the three edges before it reads 0, and a flag with an event at any of those edges reads 1.
- A flag falls only at a clear edge, and only if its bit was written. Outside a clear, a flag keeps every event.
- A flag rises only at an edge with its event, so no event from before a pixel-domain reset comes back through ``recent_events``. Every flag reads 0 in reset.
- The three statements above also hold when ERROR writes have their data phase while PIX_RESET reads 1.
- Every event that reaches a flag at a ``pix_clk`` edge after the ``fab_clk`` edge that ends the write's data phase stays in the flag until the next pixel-domain reset. This is the specification's rule, stated at the flag register.
- With no reset between the write and its clear edge, the clear edge is the third or the fourth ``pix_clk`` edge after the write. CLEAR_WAIT is never entered, and two clear edges are at least 11 ``pix_clk`` edges apart. A second clear therefore never sees the recent events of the first, and the 11 edges are reached when a fabric reset cuts the first handshake short.
- While BUSY is 1, the written bits of ERROR read 0. BUSY falls within 24 ``fab_clk`` edges. When the handshake completes without a reset, a clear edge has occurred, ERROR shows every flag whose event reached it after the write and up to the clear edge, and it reads 0 for a written flag with no event from three edges before the clear edge on.

The cover task (``smtbmc z3``, 110 steps, resets shortened to 2 cycles) reaches a clear at the third and at the fourth edge, an event three edges before the clear edge kept and one four edges before it cleared, a completed handshake that shows a kept flag and one that reads the written flag as 0, and a clear edge within 12 ``pix_clk`` edges after a pixel-domain reset.

With ERROR writes as ``bic_ahb`` takes them, the rule holds (``pix_reset_rule``), and so does every statement above (``pix_reset_view``), with CLEAR_WAIT never entered.

The same script with ``--broken depth`` checks a copy, made in a temporary folder, in which ``recent`` holds only ``recent_events[0]``. The proof fails on the event kept at the clear edge and on the rule for events after the write.
With ``--broken reset``, the copy keeps ``recent_events`` through a pixel-domain reset. The main proof still passes, since without ERROR writes in PIX_RESET no clear edge comes within three edges of a reset, but ``pix_reset_flags`` fails: a clear just after the reset sets a flag from an event before it. The reset of ``recent_events`` is therefore needed, and the RTL has it.
With ``--broken refusal``, the copy of ``bic_ahb`` is that of ``3a86bc6``, and with ``--broken data-phase`` it refuses ERROR writes while PIX_RESET reads 1 but still sends a clear request then. ``pix_reset_rule`` fails on both, on the rule for events after the write.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Result
     - Figures
   * - ``scripts/status_clear_check.sh`` at ``3a86bc6``
     - pass
     - proofs in 82 s and 21 s, cover in 92 s, both expected counterexamples found
   * - ``scripts/status_clear_check.sh`` at ``973fb21``
     - pass
     - ``prove`` 57 s, ``pix_reset_flags`` 27 s, ``pix_reset_rule`` 59 s, ``pix_reset_view`` 72 s, cover 99 s (5 min 19 s in all)
   * - the same, ``--broken refusal`` and ``--broken data-phase``
     - fail, as they should
     - ``pix_reset_rule`` fails on ``(flags & late_events) == late_events`` in 18 s and 29 s. Run by hand on the same copies, ``pix_reset_view`` fails on ``(fab_error & late_mask & quiet) == 4'b0000`` (K2) and on the rule.
   * - ``make bench``
     - PARTIAL (lock, design, bench, coverage and mutants pass)
     - 11 runs pass, ``clears`` among them. Coverage is 99.4% of lines (816 of 821) and 98.7% of branches (393 of 398), and 28 of 30 and 19 of 20 mutants are caught.
   * - ``make bench`` at ``daff62f``, with ``-j 4``
     - PARTIAL (lock, design, bench, coverage and mutants pass)
     - 11 runs pass in 8 min 38 s in all, ``resets`` with 7 ERROR writes refused while PIX_RESET read 1. Coverage is 99.4% of lines (821 of 826) and 98.7% of branches (393 of 398), and 28 of 30 and 19 of 20 mutants are caught. No mutant was drawn in the two new terms.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - An ERROR write is taken while STATUS.PIX_RESET still reads 1, because only shadow and COMMIT writes are refused then. Its handshake ends on PIX_RESET without the acknowledge, but the request, still high when ``pix_rst_n`` rises, reaches the pixel domain, and its acknowledge reaches the fabric side only after BUSY has fallen. A second ERROR write two ``fab_clk`` cycles after BUSY falls finds that acknowledge high and waits in CLEAR_WAIT, so its clear edge comes at the fifth ``pix_clk`` edge after the write. An event at the first edge after the write is then four edges before the clear edge and is cleared, which the rule forbids. The counterexample needs no late synchronizer stage, so the testbench could show it too.
     - medium
     - Made in ``973fb21``. ``bic_ahb`` refuses an ERROR write while PIX_RESET reads 1, as it refuses shadow writes, since the reset clears the flags anyway. The refusal alone was not enough: with ERROR writes from ``bic_ahb`` in the proof, a write whose address phase is taken in the last ``fab_clk`` cycle before PIX_RESET rises starts the same clear from its data phase, and ``pix_reset_rule`` failed. ``bic_ahb`` therefore also sends no clear request while PIX_RESET reads 1. With both, ``pix_reset_view`` shows that CLEAR_WAIT is never entered.
     - ``scripts/status_clear_check.sh`` (task ``pix_reset_rule``, which fails on ``--broken refusal`` and ``--broken data-phase``), and the bench run ``resets`` for the ERROR response
   * - K2
     - In the same case, the pixel domain clears the flag at about the time BUSY falls, while the mirror in the fabric domain still holds the old value. ERROR then reads 1 for a written flag in the first transfer after the handshake, with no new event, until the mirror follows two or three ``fab_clk`` cycles later, although the specification says that the cleared bits read 0 from the next transfer on.
     - low
     - Made with K1 in ``973fb21``, since the case no longer arises. In the same case a kept flag could also read 0 in the first transfer after the handshake and show a cycle or two later, which the specification's limit of 5 ``fab_clk`` cycles for a flag to show allows.
     - ``scripts/status_clear_check.sh`` (task ``pix_reset_view``, every assertion with ERROR writes from ``bic_ahb``)
   * - K3
     - The testbench never enters CLEAR_WAIT (lines 128 to 131 of ``bic_status.sv`` are uncovered in ``make bench``), and with ideal synchronizers its ``clears`` run always puts the clear edge at the third edge. The README says that the wait state cannot be reached from the ports, which K1 contradicts.
     - low
     - Made in ``daff62f``, without the event at the first edge. The ``resets`` run writes ERROR between STATUS reads over the end of eight pixel-domain resets and expects ERROR for every write between two reads of PIX_RESET 1. It then writes ERROR back to back from inside a reset until one is taken, which is the first write after PIX_RESET falls, commits with ENABLE 0 at once, and checks that the GEOMETRY event of a one-pixel frame is kept. No event can come at the first edge after that write: every event needs a frame under a committed configuration, COMMIT is refused while PIX_RESET reads 1, and the first start of frame after a reset is never an error. In the run, the pixel came 8 cycles after the COMMIT write's data phase (pixel cycle 14,576 against 14,568), which follows the ERROR write's. The run fails on ``bic_ahb`` of ``3a86bc6``, and passes on a copy without the data-phase term, which only the proof catches. CLEAR_WAIT stays uncovered (``bic_status.sv`` lines 133 to 136 in ``make bench`` at ``daff62f``), and ``pix_reset_view`` shows that it can no longer be entered. Whether the new case reached it on ``3a86bc6`` was not measured.
     - ``scripts/status_clear_check.sh``, and the bench run ``resets``
   * - K4
     - The README still lists the lost event as an open limitation and says that coverage and mutants stand in ``signoff/pending``, but ``5a5b5b0`` removed those rows and ``make bench`` passes ``clears``, coverage and mutants.
     - low
     - Made. The README no longer lists the lost event or those rows, and since ``973fb21`` it lists K1 as closed.
     - ``make bench``

The change adds 12 flops on the free ``pix_clk``. The README's share of flops behind clock gates (6,497 of 6,808) was measured before it, and by count the share would be 6,497 of 6,820 (95.3%), which was not measured on a netlist.

Peak code ECO
-------------

Release 1.2's change (specification, Output code and Registers and commit; :doc:`eco_peak`) was reviewed before its RTL patch was final, by a reviewer who had no part in it and got only the specification, the interface and the ECO's plan.
The reviewer worked resets of each domain alone and together, commits racing PEAK writes, refused writes, writes in the first cycle after each reset, frame boundaries at full rate, passed-unchanged pixels, reads, and the ECO plan's steps.
Those cases showed no fault beyond the rows below, among them the plan's two copies in the pipeline (the earliest PEAK write lands 10.9 ns after the take, 1.5 ns after the taking pixel leaves P10) and the 13-cycle latency.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - PEAK is written and COMMIT follows with ENABLE 1; before the bit-63 gain beat arrives, ``fab_rst_n`` is held low. The reset sets PEAK to 1023, the pixel domain still completes the received commit, and the pipeline's copy at P2 takes the reset value, or a mix of old and reset bits where the reset edge meets the P2 edge, against "no shadow changes under the copy".
     - high
     - The COMMIT write takes ``peak_commit``, which no reset changes and no write can change until the commit is taken, and the pipeline copies it. The specification (Clocks and resets, Commit) and the interface state the outcome.
     - bench run ``peak`` (fabric reset with a commit received); sign-off's crossing check (``peak_commit`` to ``peak_taken`` qualified)
   * - P2
     - The plan says the fabric reset resets the status mirrors; if PIX_RESET and BUSY restarted from a reset value, a write in the first cycle after the reset would be judged against it.
     - medium
     - No change to the design: the synchronizers of PIX_RESET and BUSY are not reset by the fabric reset (release 1.1 already). The specification now says so.
     - bench runs ``resets`` and ``peak`` (a write in the first cycle after each reset)
   * - P3
     - Nets matched by random simulation alone: a rare decode (a PEAK write) looks constant, so a tie net could stand in for it and the closing simulation would pass.
     - medium
     - Nearly constant signatures are never matched; the extractor adds counterexamples from fresh patterns and proves the whole patched database against the patched netlist with ABC ``&cec`` before it writes the patch (it did find two gate enables that no pattern exercised). Sign-off's equivalence check proves the final netlist.
     - ``flow/eco_patch.py`` proof; sign-off ``equiv`` and ``rtl``
   * - P4
     - The output ports ``hrdata[15:14]`` stay tied to 0 if only registers and enables are compared.
     - medium
     - Output ports are points of the comparison; the patch reconnects their port buffers to the new registers and removes the two tie cells.
     - ``flow/eco_patch.py`` report; bench run ``peak`` (PEAK read back)
   * - P5
     - ``scan_en`` and ``test_mode`` given random values would make every register differ.
     - low
     - Both are held at 0 in both netlists.
     - ``flow/eco_patch.py``
   * - P6
     - ``peak`` has a new enable that no gate has; hung on the table gate without a hold multiplexer it would load on every table write.
     - medium
     - A register whose gate is new gets a copy of that gate (``peak``, ``peak_commit`` and ``peak_active``), hung beside a start gate of the same branch with its buffer levels, in place of a hold multiplexer, which cost 180 cells and clocked the registers early.
     - ``flow/eco_patch.py`` proof; sign-off ``equiv``
   * - P7
     - New sinks change release 1.1's clock tree, and the repair step does not time old paths again.
     - medium
     - The swap step times the whole block on its extracted wires; the clock report checks every tree pin at every corner and mode on the ECO's database; hold buffers go on new nets.
     - ``make clock-report`` on the ECO's database; sign-off timing
   * - P8
     - A new flop stitched next to its nearest flop can cross branches in shift.
     - low
     - Each new flop goes ahead of the nearest register on its own clock leaf, else under its gate, else beside its gate.
     - ``scripts/scan_shift.sh`` on the ECO's database; sign-off timing in mode shift
   * - P9
     - "The P10 gate" is ambiguous; the gate of P10's own registers closes when P9 is empty.
     - low
     - The plan names the gate by its enable (P10 valid); ``peak_active`` now has a copy of its own gate.
     - bench run ``peak`` (frame boundary)
   * - P10
     - No outcome given for a PEAK write in COMMIT's data phase.
     - low
     - Refused, since COMMIT_PENDING reads 1 from that cycle (release 1.1's rule); a row in the interface.
     - bench run ``peak``
   * - P11
     - ``fab_rst_n`` straight into the table gate's enable can cut a short clock pulse into the tables, which no reset restores.
     - low
     - The gate takes the commit unit's register of the reset (``fab_in_reset``), as the upsampling gate takes a register of the pixel reset.
     - sign-off ``crossing`` (reset scheme); bench run ``peak``
