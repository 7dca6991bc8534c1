francolin-bic interface
=======================

This is what is seen at the ports and registers of ``francolin_bic``.
The function behind them is in the specification (:doc:`specification`).

Ports
-----

Every output is driven directly by a register.
Times are budgets outside the block, from the clock's mean arrival at the port registers.

Pixel input (west)
~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==========================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==========================================================
pix_clk             in     1      pixel clock, 941 ps
pix_rst_n           in     1      pixel-domain reset, active low, released on ``pix_clk``
pix_in_valid        in     1      a pixel is on the bus; no back-pressure
pix_in_data         in     30     R in 29:20, G in 19:10, B in 9:0
pix_in_guide        in     8      static-content luma of the pixel
pix_in_sof          in     1      first pixel of a frame
pix_in_eol          in     1      last pixel of a line
==================  =====  =====  ==========================================================

Input delay 375 ps, driven by a BUFx2 cell.

Pixel output (east, below the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==========================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==========================================================
pix_out_valid       out    1      a pixel is on the bus, 13 cycles after it came in
pix_out_data        out    30     compensated code, same layout as ``pix_in_data``
pix_out_sof         out    1      copy of ``pix_in_sof``
pix_out_eol         out    1      copy of ``pix_in_eol``
==================  =====  =====  ==========================================================

Output delay 375 ps, load 2 fF.

Gain and stress streams (north, west of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ==========================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==========================================================
gain_valid          in     1      a gain beat is offered
gain_ready          out    1      the beat is accepted in a cycle with both high
gain_data           in     64     63: first beat of a gain frame; 37:30 mean; 29:0 gains
stress_valid        out    1      a stress beat is offered
stress_ready        in     1      the beat is accepted in a cycle with both high
stress_data         out    64     stress beat (specification, Stress accumulation)
==================  =====  =====  ==========================================================

Both streams use ``pix_clk``, with 500 ps each way and 4 fF of load.
A beat that is offered stays offered, unchanged, until it is accepted; ``stress_valid`` never falls before acceptance.
A gain beat is accepted only at an edge at which ``pix_rst_n`` is high as well, so a beat offered in the cycle in which ``pix_rst_n`` falls is not accepted even with ``gain_ready`` high (specification, Clocks and resets).
``gain_ready`` may change in any cycle.
The block never needs ``gain_valid`` to wait for ``gain_ready``.

AHB-Lite (south)
~~~~~~~~~~~~~~~~

==================  =====  =====  ==========================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==========================================================
fab_clk             in     1      fabric clock, 2.5 ns
fab_rst_n           in     1      fabric-domain reset, active low, released on ``fab_clk``
hsel                in     1      slave select
haddr               in     12     byte address
htrans              in     2      IDLE, BUSY, NONSEQ, SEQ
hwrite              in     1      write
hsize               in     3      only 2 (word) is accepted
hburst              in     3      ignored
hprot               in     4      ignored
hwdata              in     32     write data, in the data phase
hready              in     1      the bus's ready
hrdata              out    32     read data
hreadyout           out    1      low only in the first cycle of an ERROR response
hresp               out    1      ERROR
==================  =====  =====  ==========================================================

1.25 ns each way, 4 fF of load.
A transfer is taken in a cycle with ``hsel``, ``hready`` and ``htrans[1]`` high.
Reads and writes complete with no wait state.
An ERROR response takes the usual two cycles.
A transfer with ``hsize`` other than 2, a misaligned address, or an address that the map does not hold gets ERROR.
A read in the transfer right after a write to the same address returns the written value.

Test (south)
~~~~~~~~~~~~

==================  =====  =====  ==========================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==========================================================
scan_en             in     1      shift the scan chains; 0 in function
test_mode           in     1      every clock gate open; 0 in function
scan_in             in     8      chain inputs: 0 to 5 on ``pix_clk``, 6 and 7 on ``fab_clk``
scan_out            out    8      chain outputs
==================  =====  =====  ==========================================================

2.0 ns each way in shift, with both clocks at 5 ns.

Registers
---------

All registers are 32 bits wide and word-aligned.
Bits not listed read 0 and ignore writes.

=========  ================  ======  ==========  ========================================================
Address    Name              Access  Reset       Fields
=========  ================  ======  ==========  ========================================================
0x000      CTRL              RW      none        0 ENABLE, 1 STRESS_EN
0x004      FRAME_WIDTH       RW      none        11:4 width in blocks of 16 pixels, 64 to 3,072 pixels
0x008      FRAME_HEIGHT      RW      none        11:4 height in blocks of 16 lines, 64 to 1,920 lines
0x00C      COMMIT            W       --          0 request a commit; reads 0
0x010      STATUS            R       see below   0 COMMIT_PENDING, 1 ACTIVE_VALID, 2 PIX_RESET, 3 BUSY
0x014      ERROR             R/W1C   0           0 GAIN_UNDERRUN, 1 STRESS_OVERFLOW, 2 GAIN_FRAME, 3 GEOMETRY
0x018      POSITION          R       0           31:16 frame count, 10:0 line count
0x01C      PEAK              RW      0x3FFFFFFF  29:20 red, 19:10 green, 9:0 blue peak code (release 1.2)
0x200      PWL_R[0..32]      RW      none        13:0 knot ``K_R[k]`` at 0x200 + 4k
0x300      PWL_G[0..32]      RW      none        13:0 knot ``K_G[k]`` at 0x300 + 4k
0x400      PWL_B[0..32]      RW      none        13:0 knot ``K_B[k]`` at 0x400 + 4k
0x500      RANGE[0..31]      RW      none        7:0 range weight at 0x500 + 4k
=========  ================  ======  ==========  ========================================================

STATUS after both resets reads COMMIT_PENDING 0, ACTIVE_VALID 0, PIX_RESET 0 and BUSY 0.
PEAK is a shadow register like CTRL, and a commit copies it into the pixel domain with the others.
Its reset value comes from the fabric-domain reset alone; the pixel-domain reset leaves it unchanged.
In release 1.1 a transfer to 0x01C gets an ERROR response, as any unmapped address does.
ACTIVE_VALID and PIX_RESET are mirrors of pixel-domain state, so they follow it within 5 ``fab_clk`` cycles.

Where requests meet
-------------------

================================================  =============================================================================
Case                                              Outcome
================================================  =============================================================================
Shadow or COMMIT write while COMMIT_PENDING       ERROR, nothing changes
Shadow or COMMIT write while PIX_RESET or BUSY    ERROR, nothing changes
COMMIT during a pixel-domain reset                ERROR; software commits again after PIX_RESET falls
Second COMMIT before the first completes          ERROR; the first goes on
Pixel-domain reset with a commit pending          the commit is aborted, COMMIT_PENDING falls, ACTIVE_VALID is 0
Fabric-domain reset with a commit received        the pixel domain completes it; BUSY is 1 until it has
Fabric-domain reset before the request crossed    the request is dropped
ERROR write while a clear is in flight            ERROR response, the flags are unchanged
ERROR write in the data phase of an ERROR write   ERROR response; the first write's clear goes on
ERROR write while PIX_RESET is 1                  ERROR response, nothing changes; the reset clears the flags
ERROR write just before PIX_RESET rises           OKAY if PIX_RESET read 0 in its address phase, but no clear starts
Event one to three edges before the clear edge    the event outlives the clear, the flag shows once the clear completes
Event at or after the clear edge                  the flag shows once the clear completes
Event four or more edges before the clear edge    cleared with the flag (it came before the write)
Fetch read and ingest write on one bank           cannot happen (specification, Gain frames and banks)
Gain beat with the row limit reached              ``gain_ready`` low; the beat waits
Gain beat in the first cycle after pixel reset    not accepted: ``gain_ready`` is low until a commit request arrives
Gain beat in the cycle pix_rst_n first falls      not accepted, although ``gain_ready`` can be high; the controller sends the gain frame again from bit 63
Pixel in the first cycle after pixel reset        taken, passed unchanged (no frame has started)
PEAK write while COMMIT_PENDING, PIX_RESET, BUSY  ERROR, PEAK unchanged (a shadow write)
PEAK write in COMMIT's data phase                 ERROR: COMMIT_PENDING reads 1 from that cycle on
PEAK write after COMMIT, before the frame takes   refused while COMMIT_PENDING; the commit carries the PEAK written before it
PEAK write once COMMIT_PENDING has fallen         taken; the pipeline keeps the committed copy until the next commit
Fabric-domain reset                               PEAK reads 0x3FFFFFFF from the first transfer after it; the pipeline keeps its copy
Fabric-domain reset with a commit received        the commit completes with the PEAK written before COMMIT
Pixel-domain reset                                PEAK unchanged; pixels pass unchanged until the next commit completes
PEAK write in the first cycle after fab reset     taken unless BUSY or PIX_RESET is 1
Commit taken at a start-of-frame pixel            that pixel and every later one use the new PEAK; earlier pixels the old one
Pixel passed unchanged                            ``pix_out_data`` equals ``pix_in_data``, whatever PEAK holds
AHB transfer in the first cycle after fab reset   taken
Read right after a write to the same address      returns the written value
Stress beats with fewer than two places free      the block is dropped, STRESS_OVERFLOW is set
================================================  =============================================================================
