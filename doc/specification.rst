francolin-bic specification
===========================

francolin-bic is the burn-in compensation block of a tablet OLED display driver.
It sits between the color stage and the timing controller and handles one pixel per clock at 1.0625 GHz.
For every pixel it adds a stress weight to a per-block sum, which leaves on the stress stream for the compensation-memory controller, and it multiplies the pixel by a gain that is interpolated from per-block gains that the controller sends back.
The block is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros.

Ports and registers are listed in the interface description (:doc:`interface`).
This document gives the function, exactly enough to build a bit-exact model from, and the clocks, resets, memories and floorplan.

Frame geometry
--------------

A frame is ``W`` pixels wide and ``H`` lines high.
``W`` and ``H`` come from the FRAME_WIDTH and FRAME_HEIGHT registers.
Both are multiples of 16, ``W`` from 64 to 3,072 and ``H`` from 64 to 1,920.
Blocks are 16 x 16 pixels, so a frame has ``NBX = W/16`` block columns (4 to 192) and ``NBY = H/16`` block rows (4 to 120).

A pixel at column ``x`` and line ``y`` lies in block column ``bx = x >> 4`` and block row ``by = y >> 4``, at offsets ``ox = x & 15`` and ``oy = y & 15``.

The input marks the first pixel of a frame with ``pix_in_sof`` and the last pixel of each line with ``pix_in_eol``.
Markers count only in cycles with ``pix_in_valid`` high.
``pix_in_valid`` may be high in every cycle, including the cycle after an end of line and the cycle after the last pixel of a frame, and it may fall in any cycle.
The block never stalls the input.

Positions are counted from the markers.
A start-of-frame pixel is at ``x = 0, y = 0``.
The pixel after an end-of-line pixel is at ``x = 0`` of the next line.
Every other valid pixel is at ``x + 1`` on the same line.

Pixel pipeline
--------------

Latency
~~~~~~~

A valid pixel that is on the input ports in cycle ``n`` is on the output ports in cycle ``n + 13``, with ``pix_out_valid`` high and its markers copied.
The latency is 13 cycles for every pixel, whatever the traffic, mode or error state.
In a cycle with no pixel to send, ``pix_out_valid`` is low, and ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` hold their last values.
A pixel-domain reset sets ``pix_out_sof`` and ``pix_out_eol`` to 0; ``pix_out_data`` is not reset: at the first edge at which ``pix_rst_n`` is low it takes the code of the pixel in P11, which the reset drops, and then holds.

Output code
~~~~~~~~~~~

Each pixel has three 10-bit codes ``code_c`` (``c`` is R, G or B).
The output code is

.. code-block:: text

   out_c = min(PEAK_c, 1023, (code_c * G_c + 256) >> 9)

where ``G_c`` is the pixel's U1.9 gain (0 to 1023) for that channel and ``PEAK_c`` is that channel's field in the frame's copy of PEAK.
A fabric-domain reset sets every field of PEAK to 1023, so until software writes PEAK the limit is the saturation alone.
A pixel that is *passed unchanged* has ``out_c = code_c``, which is the result for ``G_c = 512``, whatever PEAK holds.

PEAK comes with release 1.2.
Release 1.1 has no register at 0x01C, and its output codes are those of PEAK at 1023 in every field.

A pixel is passed unchanged when any of the following holds:

- no commit has completed since the last pixel-domain reset (STATUS.ACTIVE_VALID is 0);
- ENABLE is 0 in the frame's copy of CTRL;
- the pixel is not inside a good frame (see `Frame errors`_);
- a window fetch of its frame has missed its deadline at or before its line (see `Window fetch and deadline`_).

Gain of a pixel
~~~~~~~~~~~~~~~

The gain is a weighted mean of the gains of the 3 x 3 blocks around the pixel's block, read from the gain row banks.
For tap ``(i, j)``, with ``i`` and ``j`` each in -1, 0 and +1, the entry is that of block row ``clamp(by + i, 0, NBY - 1)`` and block column ``clamp(bx + j, 0, NBX - 1)``.
Each entry holds three U1.9 gains ``g_R``, ``g_G``, ``g_B`` and an 8-bit mean static luma ``m``.

**Spatial weight.**
Per axis, with ``u = 2 * o - 15`` for the pixel's offset ``o`` (``ox`` or ``oy``), the weights in 32nds are

.. code-block:: text

   a(-1) = max(0, -u)
   a( 0) = 32 - |u|
   a(+1) = max(0,  u)

and the spatial weight of tap ``(i, j)`` is ``sw = a_y(i) * a_x(j)`` (0 to 961).
The nine spatial weights of a pixel add up to 1,024.
Because one of the two outer weights of each axis is always zero, a window of two entries per axis, the centre and the neighbour on the side of the offset, gives the same result as three.
The parameter TAPS (9, 6 or 4) selects how many taps are built, and the result does not depend on it.

**Range weight.**
The range index of a tap is ``ri = |guide - m| >> 3`` (0 to 31), where ``guide`` is ``pix_in_guide`` of the pixel, and the range weight is ``rw = RANGE[ri]``, an 8-bit entry of the range table.

**Tap weight.**
``tw = (sw * rw) >> 6``, 0 to 3,828.
The weight sum ``S`` is the sum of the nine tap weights, 0 to 4,080.

**Weighted gain sum.**
``SUM_c`` is the sum over the nine taps of ``tw * g_c``, 0 to 4,173,840 (22 bits).

**Normalization.**
If ``S`` is zero, the gains of the centre tap are used: ``G_c = g_c(0, 0)``.
Otherwise let ``e`` be the position of the leading one of ``S`` (0 to 11) and ``N = S << (11 - e)``, so that ``N`` lies from 2,048 to 4,095.
The reciprocal is interpolated in a constant table of 129 entries

.. code-block:: text

   T[k] = floor((2^22 + 1024 + 8 * k) / (2048 + 16 * k))      k = 0 .. 128
   k    = N[10:4]
   f    = N[3:0]
   REC  = T[k] - (((T[k] - T[k+1]) * f + 8) >> 4)

and the gain is

.. code-block:: text

   G_c = min(1023, (SUM_c * REC + 2^(10 + e)) >> (11 + e))

``T[0]`` is 2,048 and ``T[128]`` is 1,024.
Where every tap has the same gain ``g`` and the same range weight, ``G_c`` equals ``g`` to within one unit of the last place.

Stages
~~~~~~

The pipeline runs in 13 registered stages, P0 (input port registers) to P12 (output port registers).
The table gives the planned split, which the RTL may move by a stage where timing needs it as long as the latency holds.

======  ================================================  ==========================================  ======================================
Stage   Upsample and apply                                Weight normalization                        Stress
======  ================================================  ==========================================  ======================================
P0      input port registers
P1      x, y, block offsets, frame checks                                                             PWL knot pair lookup
P2      mean window; range index, nine times                                                          PWL interpolation multiply
P3      range table lookup, nine times                                                                line accumulator
P4      spatial times range weight, nine taps                                                         block end: accumulator bank read
P5      gain window; 27 gain products                     weight sum                                  add
P6      gain products                                     leading one, normalize ``S``                write back, or offer to the FIFO
P7      per-channel sums of nine products                 reciprocal table and interpolation
P8-P9   normalize multiplies, round and saturate
P10     code times gain
P11     round, saturate, limit to PEAK, unchanged code
P12     output port registers
======  ================================================  ==========================================  ======================================

A pixel on the input in cycle ``n`` is held in stage ``Pk`` during cycle ``n + 1 + k``.

Every stage register loads only in a cycle in which its valid bit is set, so the operands of every multiplier hold still in cycles without a valid pixel.
The RGB code rides a delay line to the apply stages.

Window fetch and deadline
-------------------------

The window entries are read from the gain row banks one block column at a time.
A column fetch reads the three rows that the current line needs from three banks in one cycle.
At the start of a line, columns 0 and 1 are fetched.
During the line, the next column is fetched as soon as the gain window has taken the previous one, which is always before the pixels of the next block need it.
The last block column of a line needs no fetch, because its right-hand column repeats its centre.

The fetch of a line's first two columns needs the three rows of that line (``by - 1``, ``by`` and ``by + 1``, clamped) to be complete in the banks.
A row is complete when its last beat has been written.
The fetch is tried in every cycle until it succeeds or its deadline passes.

**Deadline.**
Let the first pixel of line ``y`` be on the input in cycle ``p``.
The fetch succeeds if each row that it needs had its last beat accepted on the gain port (``gain_valid`` and ``gain_ready`` high) in a cycle ``a <= p - 3``.
If a row's last beat is accepted later, the fetch misses: GAIN_UNDERRUN is set, and every pixel from the first pixel of line ``y`` to the end of the frame is passed unchanged.

For a frame's line 0 the rows are rows 0 and 1 of the gain frame bound to the pixel frame (see `Gain frames and banks`_).

Gain frames and banks
---------------------

The controller sends gains as a stream of 64-bit beats on ``gain_data``, one beat per block in raster order, row by row.
A beat holds ``g_R`` in bits 9:0, ``g_G`` in bits 19:10, ``g_B`` in bits 29:20 and the mean ``m`` in bits 37:30.
Bit 63 is set on the first beat of a gain frame, and clear on all others.
Bits 62:38 are ignored.

Ingest counts ``NBX_i`` beats to a row and ``NBY_i`` rows to a gain frame, from its own copy of FRAME_WIDTH and FRAME_HEIGHT (see `Commit`_).

Rows go round four banks.
Ingest numbers the rows that it writes consecutively, across gain frames, and row ``v`` of that count goes to bank ``v mod 4``.
A gain frame therefore starts in whichever bank follows the last row written.

**Row limit.**
Ingest may write row ``v`` only when ``v <= V_p + 2``, where ``V_p`` is the number, in the same count, of the row that the fetch side serves.
While the fetch side serves block row ``r`` of a frame whose gain frame starts at row ``v0``, ``V_p = v0 + r``.
The fetch side is done with a line when its pixel at ``x = W - 32`` is in P4, so ``V_p`` moves to ``v0 + r + 1``, and a frame that it served ends, at that pixel of the last line of block row ``r`` or of the frame.
When the fetch side serves no frame (before binding, after a miss, after a frame error, or with ENABLE at 0), ``V_p`` is one less than the first row of the newest gain frame, so that only its rows 0 and 1 are admitted, as long as that gain frame has not been bound.
Once it has been bound and the frame that it served has ended or missed, every row is admitted, so that the rest of it drains into the banks and the stream never stops.
While the next beat is not admitted, ``gain_ready`` is low.
After the last beat of a gain frame, ``gain_ready`` is low until the next row of the count is admitted, whatever the next beat's bit 63.
Because ``gain_ready`` is a register, a beat with bit 63 that starts a gain frame beyond the limit can be accepted before its row is admitted; it is then held, with ``gain_ready`` low, until the row is admitted.
Ingest never writes a bank that the fetch side reads in the same cycle, because a fetch reads only complete rows inside the limit and ingest writes only the row after them.

**Binding.**
A pixel frame whose start-of-frame pixel is on the input in cycle ``p`` is bound to the newest gain frame whose first beat was accepted in a cycle ``a <= p - 3``, provided that gain frame has not been bound to an earlier pixel frame.
The fetch side keeps trying up to that deadline, so a gain frame that starts late is still bound.
Only a frame that is good and has ENABLE 1 and a valid active copy at its start binds a gain frame.
Such a frame with no gain frame at its deadline misses, and every pixel of it is passed unchanged.
A bound gain frame is used by that pixel frame alone, whether or not it misses.
If the bound gain frame's geometry differs from the pixel frame's, the frame misses.

**Gain frame errors.**
A beat whose bit 63 does not match the row count sets GAIN_FRAME:

- bit 63 set on a beat that is not the first of a gain frame: the beat is taken as row 0, column 0 of a new gain frame, which starts at the row after the last one that ingest began, whether or not that row is complete;
- bit 63 clear on the beat that should start a gain frame: that beat and every later one up to a beat with bit 63 set are accepted and discarded.

After a pixel-domain reset, and while ingest's copy has ENABLE at 0, beats are accepted and discarded up to a beat with bit 63 set (see `Commit`_ for when ingest opens).
A commit with ENABLE 0 ends every gain frame that ingest holds, so no later pixel frame binds one of them.

The pixel frame being served keeps its own rows after a gain frame restarts in the middle: the row limit stops the new rows from overwriting rows that it still needs, and it misses when it comes to a row of its old gain frame that never arrived.

Stress accumulation
-------------------

**Stress weight.**
Each channel has a 33-knot table ``K_c[0..32]`` of 14-bit weights.
For a code ``x``, with ``i = x >> 5`` and ``f = x & 31``,

.. code-block:: text

   w_c = (K_c[i] * (32 - f) + K_c[i + 1] * f + 16) >> 5

which lies from 0 to 16,383.

**Block sums.**
While STRESS_EN is 1 in the frame's copy of CTRL, the weights of the valid pixels of each block are added up per channel.
The sum of a block over one line (18 bits) is added into the block's entry at the block's last pixel on that line (``ox = 15``).
On the first line of a block row (``oy = 0``) the entry is written with the line sum.
On lines 1 to 14 the entry is read, the line sum is added, and the entry is written back.
On line 15 the entry is read and the line sum is added, and the block's three 22-bit sums leave on the stress stream.
A block's sum is at most 256 x 16,383, so 22 bits never overflow.

**Stress beats.**
Each block gives two beats, beat 0 first:

========  ===================================================================
Beat      Bits
========  ===================================================================
0         63: 1 (first beat); 62: 1 on block row 0, column 0; 61:55: block row;
          54:47: block column; 46:44: 0; 43:22: green sum; 21:0: red sum
1         63: 0; 62:22: 0; 21:0: blue sum
========  ===================================================================

Beats leave in block order through a FIFO of 16 beats on ``stress_valid``, ``stress_ready`` and ``stress_data``.
A block's beats are offered to the FIFO in cycle ``p + 6``, where ``p`` is the cycle in which the block's last pixel was on the input.
A block enters only if at least two places are free at the start of that cycle; a place is free when its beat has been accepted on the port (``stress_valid`` and ``stress_ready`` high) in an earlier cycle, or was never filled.
Otherwise both beats are dropped and STRESS_OVERFLOW is set.
The row and column in beat 0 let the controller realign after a loss.

Frame errors
------------

A frame is *good* from its start-of-frame pixel until its last pixel, unless one of these GEOMETRY errors occurs first:

- an end-of-line pixel at ``x != W - 1``;
- a pixel at ``x = W - 1`` without end of line;
- a start-of-frame pixel while the previous frame is not complete (it has not yet had ``H`` end-of-line pixels); this pixel starts a new frame, which is not good from its start;
- a valid pixel without start of frame after the last end of line of a frame.

A GEOMETRY error sets the flag, and the offending pixel and every later pixel up to the next start of frame are passed unchanged.
Stress accumulation stops at the offending pixel for the rest of that frame: blocks whose last pixel came earlier have already left, and no later block of that frame gives beats.
The first start-of-frame pixel after a pixel-domain reset is never an error, and pixels before it are passed unchanged and checked nowhere; only POSITION's line count counts their end-of-line pixels.
Frames are checked against the pipeline's copy of FRAME_WIDTH and FRAME_HEIGHT, so before the first commit after a pixel-domain reset no GEOMETRY error is set.

Registers and commit
--------------------

Software writes CTRL, FRAME_WIDTH, FRAME_HEIGHT, PEAK, the three PWL tables and the range table in the fabric domain.
These are shadow copies.
A fabric-domain reset sets PEAK to 1023 in every field, and a pixel-domain reset leaves it as it is.
No other shadow is reset by either reset, so software writes every other one of them before the first commit.

Commit
~~~~~~

Writing COMMIT with bit 0 set requests a copy of all shadows into the pixel domain, and STATUS.COMMIT_PENDING rises.
The copy is taken in two parts.

- If the new ENABLE is 1, gain ingest takes FRAME_WIDTH and FRAME_HEIGHT at the first gain beat with bit 63 that it accepts after the request reaches it, and starts that gain frame with them. The pipeline takes everything at the first start-of-frame pixel after that beat.
- If the new ENABLE is 0, ingest and pipeline take their copies at the first start-of-frame pixel after the request reaches the pixel domain, and no gain beat is needed.

The request reaches the pixel domain between 2 and 4 ``pix_clk`` cycles after the COMMIT write's data phase ends, with both clocks running, or later if the previous commit's acknowledge is still returning to zero.
With ENABLE 1, the taking start-of-frame pixel is the first one on the input at least one cycle after the bit-63 beat is accepted.
COMMIT_PENDING falls within 5 ``fab_clk`` cycles after both copies are taken, and STATUS.ACTIVE_VALID is then 1.

The pipeline's copy moves with the start-of-frame pixel: each table and control bit switches at the stage that reads it, so no pixel mixes two frames' settings.
PEAK is read at P11.
The COMMIT write takes a copy of PEAK in the fabric domain, which no reset changes, and the pipeline takes that copy when the start-of-frame pixel that takes the commit is in P2, as it takes the range table; the pixel and every later one use it from P11 on.
The fabric-domain copy keeps a commit received before a fabric-domain reset to the PEAK written before COMMIT, although the reset sets PEAK itself.
The pipeline's copy is taken early because a PEAK write can be accepted again once COMMIT_PENDING falls, which can happen before that pixel reaches P11.

From the moment a commit request reaches the pixel domain, ingest accepts beats (gain_ready high) even where it had been closed after a reset, and discards them up to the first beat with bit 63 set, unless it is already counting a gain frame.

Refused writes
~~~~~~~~~~~~~~

A write to a shadow register, a table or COMMIT gets an AHB ERROR response and changes nothing while any of these holds:

- COMMIT_PENDING is 1;
- the pixel domain is in reset as seen from the fabric domain (STATUS.PIX_RESET);
- STATUS.BUSY is 1: the pixel domain is still completing a commit that it received before a fabric-domain reset.

A write to ERROR gets an ERROR response and changes nothing while an earlier clear is in flight or while PIX_RESET is 1 (see `Status and errors`_).

FRAME_WIDTH and FRAME_HEIGHT keep whole blocks: bits 3:0 of a write are dropped, and a value outside the range is stored as the nearest bound (64, or 3,072 for the width and 1,920 for the height).
PIX_RESET is a synchronized mirror, so it reads 1, and writes are refused, for up to 3 ``fab_clk`` cycles after ``pix_rst_n`` rises.
A write to STATUS or POSITION is ignored with an OKAY response.

Status and errors
~~~~~~~~~~~~~~~~~

The error flags are GAIN_UNDERRUN, STRESS_OVERFLOW, GAIN_FRAME and GEOMETRY.
Each is set in the pixel domain by its event and stays set until software clears it by writing 1 to its bit of ERROR.
A flag is visible in ERROR within 5 ``fab_clk`` cycles after the event.
An event on a flag that is already set adds nothing to it, so you should write 1 only to flags that you have read as 1.

A write of ERROR clears the written bits in the pixel domain through a handshake.
Every write of ERROR that gets an OKAY response starts a clear, even with no bit set, except one taken just before PIX_RESET rises (below); the clear is in flight from the write's data phase until its handshake completes.
The cleared bits read 0 from the next transfer on, and stay hidden until the handshake completes.
A write of ERROR while an earlier clear is still in flight gets an ERROR response.
So does a write of ERROR while STATUS.PIX_RESET reads 1, and it changes nothing, since the pixel-domain reset clears every flag.
A write of ERROR whose address phase is taken in the last ``fab_clk`` cycle before PIX_RESET rises gets an OKAY response, but starts no clear, for the same reason.

**Clear and event in the same flag.**
The clear request crosses into the pixel domain through a two-flop synchronizer and takes effect at one ``pix_clk`` edge, the clear edge.
This is the third ``pix_clk`` edge after the ``fab_clk`` edge that ends the write's data phase, or the fourth when the synchronizer's first stage misses the request at the first edge.
The rule is that a clear must never lose an event that comes after the write.
Every event whose cause is at a ``pix_clk`` edge after the end of the write's data phase (the offending pixel on the input, or the offending beat accepted) shows in ERROR once the handshake completes.
An event whose cause is at or before that edge may be kept or cleared.

At the clear edge each written flag keeps the events recorded at that edge and at the three edges before it, since the request takes two or three edges to cross, so the outcome depends on the edge at which an event reaches its flag:

==================================================  ==========================================
Edge at which the event reaches its flag            Flag after the clear
==================================================  ==========================================
four or more edges before the clear edge            cleared
one to three edges before the clear edge            set, because the event outlives the clear
the clear edge or after                             set
==================================================  ==========================================

A GAIN_FRAME event reaches its flag one edge after the offending beat is accepted, and a GEOMETRY event two edges after the offending pixel is sampled on the input.
So every event caused after the data phase ends is kept, with the clear at the third edge or at the fourth, and events caused up to three edges before the data phase ends may also be kept.
The testbench run ``clears`` sweeps GEOMETRY and GAIN_FRAME events over the pixel edges from six before to six after the data phase, and checks that each event after it shows and that a clear with no new event leaves the flag at 0.
GAIN_UNDERRUN and STRESS_OVERFLOW go through the same flag register, and their timing against a clear is not tested.

POSITION holds the frame count (start-of-frame pixels since the pixel-domain reset, modulo 65,536) and the line count (end-of-line pixels since the last start-of-frame pixel, that pixel's own included, or since the pixel-domain reset until the first one, modulo 2,048) as one pair, taken in one ``pix_clk`` cycle and refreshed continuously through a request and acknowledge handshake.
Reads never wait on ``pix_clk``.

Clocks and resets
-----------------

==========  ===================  ===========================================================
Clock       Period               Domain
==========  ===================  ===========================================================
pix_clk     941 ps (1.0625 GHz)  pixel pipeline, gain and stress streams, active tables, SRAMs
fab_clk     2.5 ns (400 MHz)     AHB-Lite, shadow registers and tables, status mirrors
==========  ===================  ===========================================================

The clocks are asynchronous.
Each domain has its own active-low reset, ``pix_rst_n`` and ``fab_rst_n``, asserted asynchronously and released synchronously to its clock by the chip's reset controller.
Each reset is used directly as the synchronous reset of its domain, so a transfer in the first cycle after release is taken.
Only control state is reset: valid bits, counters, pointers, handshakes, flags and registers with a stated reset value.

**Pixel-domain reset.**
``pix_rst_n`` must stay low for at least 12 ``pix_clk`` cycles, with ``fab_clk`` running, so that the fabric side sees it through its two-flop synchronizer.
Input pixels are dropped at every edge at which it is low.
``pix_out_valid``, ``stress_valid`` and ``gain_ready`` are registers, so they fall at the first such edge and stay low until it is released.
In the cycle before that edge they can still be high: a stress beat accepted there is delivered, and if it is the first beat of its block, the second never comes, so the memory controller must drop a block that a reset cuts short.
It empties the pipeline and the stress FIFO, clears the error flags, the counts and the bank state, makes the active copy invalid and aborts the handshakes on both sides.
After it, the pipeline passes pixels unchanged until the next commit completes, and ingest accepts no beat until a commit request arrives.

**Gain beat in the cycle in which the reset falls.**
In the cycle in which ``pix_rst_n`` first falls, the registered outputs still show the state from before the reset, so ``gain_ready`` can be high in it.
A gain beat is accepted only at a ``pix_clk`` edge at which ``gain_valid``, ``gain_ready`` and ``pix_rst_n`` are all high.
A beat offered in that cycle is therefore not accepted, because ingest is reset at the edge that ends the cycle, and nothing of it reaches the banks.
A pixel or a stress beat on the outputs in that cycle is delivered as usual.
If ``pix_rst_n`` falls so close to the edge that part of the logic sees it only at the next edge, the beat may be taken and is then dropped with the rest of the gain frame by the reset.

The memory controller must therefore not count a beat as accepted at an edge at which ``pix_rst_n`` is low.
Because the reset discards the gain frame in flight, the controller sends it again from its first beat (bit 63 set) once ``gain_ready`` rises after the next commit request.
It may keep a beat offered through the reset, and ingest takes it when it opens: a beat with bit 63 set then starts the gain frame, and any other beat is discarded.
The testbench run ``gain_reset`` offers a start beat and a mid-row beat with ``gain_ready`` high in the cycle in which the reset falls, and checks the next frame bit-exactly.

**Fabric-domain reset.**
``fab_rst_n`` must stay low for at least 4 ``fab_clk`` cycles, with ``pix_clk`` running.
It resets the AHB slave, the fabric halves of the handshakes, COMMIT_PENDING and the mirrors of ACTIVE_VALID and of the error flags, and it sets every field of PEAK to 1023.
The synchronizers of PIX_RESET and BUSY keep running through it, so that a transfer in the first cycle after it already sees the pixel side.
It does not reset the other shadows, or the copy of PEAK that the last COMMIT write took.
A commit received before the reset therefore completes with the PEAK written before COMMIT, and the pipeline keeps using its copy of PEAK until the next commit.
A commit that the pixel domain has already received is completed there, and STATUS.BUSY stays 1 until it is, so that no shadow changes under the copy.
The pixel domain keeps running on its active copy.

Both resets may be asserted together, in any order.

Modes
-----

There are two modes, ``func`` and ``shift``.
In ``shift`` both clocks run at 200 MHz (5 ns), ``scan_en`` selects the scan path of every flop and ``test_mode`` forces every clock gate open.
Scan chains stay inside one clock domain: chains 0 to 5 on ``pix_clk`` and 6 and 7 on ``fab_clk``.
No chain ends on a synchronizer's first stage.
Within a domain the flops are stitched clock gate by clock gate, in nearest-neighbour order inside each gate, and the chain moves on to another gate of the same parent where it can.
A shift path then shares the clock tree down to its gate, so on-chip variation adds little to its hold check and the tree stage needs few hold buffers on it.
The pixel port registers of each gate form a run of their own, because the tree stage hangs them apart from the other registers.
The chains have no lockup latches.
In ``func``, ``scan_en`` and ``test_mode`` are 0.

Memories
--------

============================  =================  =====  ======================================================
Instance                      Macro              Count  Holds
============================  =================  =====  ======================================================
accumulator banks 0 and 1     fakeram7_256x34    2      block-row stress sums, 192 entries x 66 bits
gain banks 0 to 3             fakeram_256x64     4      one block row of gains each, 192 entries x 38 bits
============================  =================  =====  ======================================================

Each macro is single-port with a one-cycle read, behind a wrapper module (``sram_256x34``, ``sram_256x64``).
The accumulator entry of block column ``bx`` is at address ``bx`` in both banks: bank 0 holds the red sum in bits 21:0 and green bits 11:0 in bits 33:22, bank 1 holds green bits 21:12 in bits 9:0 and the blue sum in bits 31:10.
A gain entry is stored as bits 37:0 of the beat, at address ``bx``.

Each wrapper stops its macro's clock with a ``clock_gate`` whose enable is ``ce``, since the macro's Liberty charges 1.345 pJ on every clock edge whether or not it is enabled.
The macro therefore sees no edge in a cycle without an access, and its read data holds the last word read.

The platform's simulation models OR a write into the old word.
The project's own models (``models/``) replace the word on a write and give unknown read data after an edge with ``ce_in`` low; they are the models used in every simulation and named for sign-off.

Power
-----

Full load is 3,072 x 1,920 pixels at 144 Hz, 849.35 Mpixel/s, about 80% of cycles valid.
In idle (no pixels, AHB polling) the standard-cell power must be at most 15% of full load, and at partial load (60 Hz, about a third of cycles valid, in line bursts) at most 55%.
Each load is measured over whole line periods of the bench: full load over four full-width lines back to back at 80% of cycles valid, partial load over four periods of a full-rate line after a gap of two line times, a third of whose cycles are valid, and idle over 6 us of register polling. The bench counts each window's pixel cycles and valid input pixels, and the power record gives both.
Stage registers are gated by their valid bits, table registers by their write enables, and each unit has a coarse gate that closes when nothing is in flight in it.
At least 92% of flops are behind a clock gate.

Floorplan
---------

The outline is a 3:2 box whose north-east 30% belongs to the stream decompressor: the notch takes the east 45% of the width and the north two thirds of the height, so that the west column is tall enough for two gain macros stacked (84 um).
The core is sized for 54% utilization, taken as cell area plus macro area over the area of the L.

The outline was derived from the netlist frozen at ``cbcf862`` (run records, Full pass) and is written into the floorplan stage as fixed figures:

============================================  ====================
Quantity                                      Value
============================================  ====================
cell area of the frozen netlist               6,292.4 um2
macro area (2 x 8.93 x 42, 4 x 16.72 x 42)    3,559.1 um2
L at 54%                                      18,243.5 um2
box (L / 0.7, 3:2)                            200.556 x 133.920 um
die area                                      26,858 um2
notch                                         90.2 x 89.4 um
west column                                   109.2 x 88.3 um
south band                                    43.5 um tall
============================================  ====================

The data flows west to east along the south band.
Pixels enter on the west edge in the band and leave on the east edge below the notch.
The gain and stress streams leave through the north edge of the west column.

The four gain banks stand as a 2 x 2 array against the notch's west edge and the north edge: two mirrored columns whose pins (all on the west edge, M4) face a shared 14 um channel.
The two banks of a column stand 2.7 um apart (a 1.08 um halo on each side and two rows between), because read data bit 0 of the upper bank has its pin at the bottom edge, where a flush stack left the router no room to leave it on M4 (two spacing markers in the second pass).
Ingest enters the channel from the gain pins above it, and the window reads leave at its south mouth toward the upsampling logic in the band.
The two accumulator banks stand as a mirrored pair at the west end of the column against the north edge, pins facing a 14 um channel, above the stress weighting.
Channels are 14 um wide, and rows beside a macro are either flush or at least 14 um long, so that every row gets taps.
Macros keep a halo and channels carry soft placement blockages.
The notch is kept out of placement, routing and the power grid on every layer in the block's own database.
The row just below the notch's south edge also ends at the notch's west edge, so that no rail runs along that edge under the notch.
The straps stop short of the notch's obstructions, so such a rail would be fed only from its west end (8.95% of drop on VDD in the second pass).

Signals route on M1 to M7.
The power grid has M1 and M2 rails, M5 and M6 straps, M5 straps over each SRAM, and an M8 and M9 mesh over the L; the block's supply pins are its M9 straps.
Every rail must be fed from the straps at least every 12 um along its length (two strap pitches and a margin), which the floorplan check measures.

Clocking
--------

``pix_clk`` enters on the west edge in the band and ``fab_clk`` on the south edge.
Each clock tree is built from its clock gates rather than balanced after the fact.
The tree stage first builds a trunk from each clock pin to the top-level gates and to the ungated registers, and a branch below each gate to its registers and nested gates, each balanced within itself.
While they are built, each top-level gate's output drives its branch from a stand-in gate, so the tree builder sees trees of their own and adds neither delay buffers nor dummy loads to match them.
Each clock then has one target arrival at the slow corner, and every gate is hung on the net of its trunk, or of its parent's branch, whose arrival plus the gate's branch delay (measured from its clock pin to the mean of its registers) gives the target.

The target is set by the deepest branch, hung from the earliest net within reach.
For ``pix_clk`` that is the stress unit gate, which clocks the gate of the stress accumulators (1,386 registers behind one ``ICGx1`` and a tree of four levels).
From the earliest trunk net (the repeater behind the pin's BUFx12, about 94 ps at SS on estimated wires) through the unit gate, the nested gate and its tree, the registers are reached at about 358 ps, so the target is 362.8 ps with a margin of 5 ps.
For ``fab_clk`` the AHB table gate sets it at 251.5 ps.
Every other gate taps a later net, the shallow ones near the trunk's leaves, and gates of a large branch near the root.
A gate that clocks other gates is placed at the centre of its sinks before the trees are built, since the placer leaves it beside its enable logic, and its nested gates hang on its own output or its branch's nets.
Where such a gate at ICGx5, its top size, still sees more than the sizing target on its loads, a BUFx12 beside it drives them; in the first build this applied to the stress unit gate and the pipeline gate.

The ungated registers (ports, the pixel chains' ends and the other free flops) stay on the trunk while it is built, so that the trunk has nets in every part of the floorplan, and are then hung in groups of at most 24, each through a BUFx8 at the group's centre, one buffer delay (25 ps) ahead of the target.
The gated port registers are hung the same way below their own gate, and a gate that clocks only port registers is placed at the centre of its groups' buffers and tapped there at the arrival it had.
A net carries at most four hung loads, and in choosing among nets each micron from the load counts as 0.2 ps.
Each gate, group and SRAM gate is moved between nets for a few rounds while it is 8 ps or more off its target, and again after setup repair, since repair shifts the tree's arrivals.
A gate or group that is still 20 ps or more early, because no later net lies within reach, gets BUFx2 delay buffers ahead of it, one at a time; gates that clock other gates get none, since their nested gates move instead.
Buffers left without loads by the moves are removed, and ``make dead-tree`` fails on any tree cell without a register, SRAM or output port below it.
The stage takes the registers, groups and drivers in name order, so that two runs from one placement build one tree.

The SRAM clock gates hang on the trunk about 80 ps ahead of the target, and each drives its macro's clock pin through a BUFx12 placed beside the pin.
The early clock gives the read path, the longest from each macro, some of the cycle.
The port registers must sit within 5% of the period (47 ps) of the registers' mean arrival, so that port budgets count from one mean, and the tree stage reports how far each lies from it.
Coarse unit gates (``clock_gate``) stop the stress path when it is idle, the upsampling stages (P2 to P9) between line bursts, the fabric-domain tables between writes, and each SRAM between accesses.
Fine gates are inferred by synthesis from the load enable of every stage register.
The trial synthesis put 95.3% of the flops behind a clock gate.

Every pin of both clock trees, from the root buffer's input through the buffers and clock gates to the clock pins of the registers and SRAMs, must keep its slew within 90 ps at the slow corner (``set_max_transition -clock_path``).
The limit is derived from sign-off's bound of 60 ps on clock-pin slew at the typical corner.
In the second pass the worst pin of the tree (``port_clock_buffer_15/A``, behind a clock gate) read 223.1 ps at SS and 144.6 ps at TT, a ratio of 1.54 (run records, Second pass).
At that ratio 90 ps at SS is about 58 ps at TT, so a tree that meets the limit at the slow corner keeps its clock pins within sign-off's bound at every level of the tree.
The ratio depends on the driver: over the pins above 60 ps at SS it ran from 1.44 to 1.58 (run records, Clock slew and spread), so the margin at TT is a few ps either way.
The root buffer's input counts as well. The constraints drive every input, the clocks included, from the BUFx2 that the port budgets name, and in the second pass that BUFx2 drove the 93 um wire from the ``pix_clk`` pin to the root buffer at 132.9 ps at SS.
So the tree stage puts a BUFx12 at each clock pin and a repeater halfway to any load of its net more than 40 um away.
On the closure run's tree on estimated wires this brought the root buffer's input from 229 to 35 ps at SS.
The tree stage sizes the gates and buffers of the tree, one step at a time, until no load of theirs sees more than 65 ps of slew on estimated wires at SS, and sizes them again after each round of moves between taps.
One build sized them to 75 ps before the moves only, and a port buffer's input, loaded by a later move, then read 92.8 ps on the routed wires. Sized to 65 ps after the last moves, release 1.0.1's worst tree pin read 65.3 ps at SS on the routed wires (clock report).
The clock report checks every tree pin against the limit at each corner in both modes, and fails on any pin over it.

Logic at the ports
~~~~~~~~~~~~~~~~~~

The port budgets leave 413 ps of the cycle after a north input (gain and stress streams) and 538 ps after a west input, after 28 ps of uncertainty, and a clock gate is clocked ahead of the registers that it clocks, so an input reaches its first registers through few cells.
The table gives, for every input port, the most cells on a path from the port to a register pin (a flop's D pin or a clock gate's enable), with the cells other than buffers and inverters in brackets, and the clock gates whose enable the port reaches, named by the registers that they clock.
The figures are from ``make port-depth`` (``scripts/port_depth.tcl``) on ``build/flow/1_synth.v`` from ``make synth`` at commit ``5955c36`` (53,018 cells); placement and repair buffer and resize later, so they are synthesis figures.

====================  ====  =======  ================================================================
Port                  Bits  Cells    Clock-gate enables reached, cells
====================  ====  =======  ================================================================
pix_in_data           30    0        none
pix_in_guide          8     0        none
pix_in_sof            1     0        none
pix_in_eol            1     0        none
pix_in_valid          1     1 (1)    P0 port registers (40 flops): 0, the port drives the enable
pix_rst_n             1     6 (4)    none
gain_valid            1     10 (9)   ingest's ``nbx``, ``nby`` (15 flops): 3 (2); ingest's held beat (56 flops): 6 (3)
gain_data             64    11 (9)   ingest's ``nbx``, ``nby``: 3 (2); ingest's held beat: 7 (3)
stress_ready          1     4 (3)    stress port registers (61 flops): 3 (2); FIFO read place (5 flops): 2 (1)
hsel, htrans, hready  4     4 (3)    AHB read data (30 flops) and data phase (18 flops): 4 (3)
hwrite                1     6 (4)    AHB read data and data phase: 5 (4)
hsize                 3     6 (4)    AHB read data and data phase: 5 (4)
haddr                 12    19 (15)  AHB read data and data phase: 15 (11)
hwdata                32    9 (8)    AHB read data and data phase: 8 (7)
fab_rst_n             1     6 (2)    none
hburst, hprot         7     --       no load (ignored)
scan_en, test_mode    2     --       test enables of the nine ``clock_gate`` instances: 1 (1); the inferred gates' are tied low until scan stitching
scan_in               8     --       no load until the scan chains are stitched at global placement
====================  ====  =======  ================================================================

The clock inputs, ``pix_clk`` and ``fab_clk``, reach only clock pins.
The second pass's netlist had 11 cells (9) from ``stress_ready`` into the stress port registers' D pins (see `RTL freeze`_).
``gain_valid`` and ``gain_data`` now have the deepest paths among the north inputs, into ingest's ``row`` register; with ideal clocks and no wires they miss setup at SS on this netlist by 4.7 ps and 12.1 ps (by 2.6 ps and none on the second pass's netlist, where placement and repair closed them).
The AHB inputs have 1,250 ps of their 2.5 ns cycle.

Every output comes straight from a register: each output bit is a flop's output through the inverter behind its inverted output (the flops are DFFHQN) and at most one buffer.
The exceptions are constant bits, tied in the netlist: ``stress_data`` bits 46:44, which are 0 in both beats, and ``scan_out`` until the scan chains are stitched.
In release 1.1 ``hrdata`` bits 15:14 are tied to 0 too, since no register of that release has them; release 1.2's PEAK reads there.

RTL freeze
----------

The RTL, the SRAM wrappers and the models were frozen at commit ``cbcf862``.
The outline is fixed with it: the box of 200.556 x 133.920 um (26,858 um2) and the notch given under Floorplan, with 53.9% utilization over the L at the floorplan.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it states that reason.

Five changes have been made since the freeze.
The first two, both in commit ``fd13129``, are for partial-load power, which the full pass measured at 68.1% of full load against the 55% limit (run records, Full pass).

- The SRAM wrappers gained their clock gates. The six macros drew 14.5 mW of the 24.2 mW at partial load and 12.2 mW in idle, mostly clock-pin power that they draw whether or not they are enabled. The accumulator banks now take the stress unit's free clock, since their enable is only ever high while the unit's coarse gate is open, which an assertion checks.
- The upsampling stages gained a coarse gate that is open while a pixel is in P1 to P9 or the reset is seen. At partial load the clock tree drew 2.3 mW of the 9.7 mW of standard-cell power (the report's clock group, on the full pass's final database), and it ran on through the gaps between line bursts, where no stage takes a pixel.

The third, in commit ``5955c36``, is for setup: sign-off's setup report of the second pass missed by 35.5 ps at SS on 41 endpoints, where ``stress_ready`` ran through twelve SLVT stages into the stress FIFO's output registers (run records, Second pass).
The port registers chose between the held and the advanced beat by the accept, and the place count added and subtracted the accept in one adder, so ``stress_ready`` steered 64 data multiplexers and ran through a carry chain.
``bic_stress_fifo`` now chooses the beat and valid bit to load by the registered ``stress_valid``, which gives the same values, since while the port holds a beat it loads only on an accept; the count is the difference of a write place and a read place in beats, and the read place loads through the port registers' load enable with a value from registers.
``stress_ready`` reaches registers only through that enable (the clock gate's enable after synthesis) and through ``stress_valid``'s next value: at most 4 cells, 3 of them other than buffers and inverters, against 11 (9) before, with 259 ps of slack at SS on the synthesized netlist with ideal clocks, against 21.5 ps (see `Logic at the ports`_).
Behaviour at the ports is unchanged cycle for cycle, so `Stress accumulation`_ is unchanged; inside a reset that starts with a beat held and not accepted, the read place clears at the second reset edge rather than the first, as the unit's registers behind its coarse gate do.

The fourth, in commit ``5a5b5b0``, answers the failing testbench run ``clears``: a GAIN_FRAME beat accepted at the first ``pix_clk`` edge after an ERROR write's data phase reached its flag one edge before the clear edge and was cleared with it, which `Status and errors`_ forbids.
``bic_status`` now holds the events of the last three ``pix_clk`` edges and puts them back into the cleared flags at the clear edge, since the request takes two or three edges to cross.

The fifth, in commit ``973fb21``, the last change to ``rtl/``, answers row K1 of the design review (ERROR clear after the freeze).
``bic_ahb`` took an ERROR write while PIX_RESET read 1.
Its clear then ended on PIX_RESET without the acknowledge, which came back after the handshake had ended, and the next clear waited for it in CLEAR_WAIT and came at the fifth ``pix_clk`` edge, so an event at the first edge after that write was cleared.
``bic_ahb`` now refuses an ERROR write while PIX_RESET reads 1, as it refuses shadow writes.
The refusal alone left one case, which the proof through ``bic_ahb`` found: a write whose address phase is taken in the last ``fab_clk`` cycle before PIX_RESET rises meets PIX_RESET in its data phase and starts the same clear.
``bic_ahb`` therefore also sends no clear request while PIX_RESET reads 1.
The pixel-domain reset clears every flag, so neither change loses a clear.

Release 1.2 adds PEAK and the output-code limit as a functional ECO on release 1.1's routed database (:doc:`eco_peak`).
Its RTL change is kept as a patch in ``eco/``, so ``rtl/`` stays as release 1.1 has it and ``make`` still builds release 1.1.
