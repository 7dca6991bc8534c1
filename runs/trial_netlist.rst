Trial netlist
=============

The full RTL was taken through placement on the L-shaped floorplan at 941 ps, with scan flops, inferred clock gates, 5% derates and 28 ps of setup uncertainty, timed at the slow corner with placement-estimated wires and ideal clocks (``make place``).
The bar for this stage was a worst setup slack no worse than about -47 ps.

First placement
---------------

The first synthesis script mapped adders with the platform's full-adder map and ran ABC's default script.
After placement and repair the pixel clock missed by 106 ps, and repair had started from 584 failing endpoints::

    [INFO RSZ-0094] Found 584 endpoints with setup violations.
    0* | ... | -231.346 | -99608.5 | ... | u_upsample.u_normalize.g_channel\[0\].p9_low\[27\]_reg/D
    PLACE worst setup slack -105.9 ps, TNS -17155.9 ps at the slow corner

The worst paths ran through ripple-carry chains in the 12 x 10 gain products (P5) and the normalize multiplies (P8 and P9).
The closing notes for ASAP7 record the same cause at this size.
Synthesis was changed to map for delay: no adder map, the generic pass without ABC, then ABC with buffering and sizing for delay.
The ingest counters, which took ``gain_data[63]`` from the port, were the other group; repair fixed them.

Delay-mapped synthesis
----------------------

The same RTL with TAPS 6 then placed with -0.2 ps of worst slack (one endpoint), at 57,117 cells after synthesis.
Mapping for delay raised the cell count by about a fifth, so the choice of TAPS was repeated with this script (run record, Trial synthesis) and TAPS 4 was set.

With TAPS 4 (commit 7b41cd6)::

    OUTLINE cells 6650.5 um2, macros 3559.1 um2, target L 18906.6 um2 at 54%
    OUTLINE box 204.120 x 136.080 um, core 201.960 x 133.920 um, margin 1.08 um
    OUTLINE notch from (112.266, 45.360): 45.0% of the width, 66.7% of the height, 30.0% of the box
    OUTLINE L core area 18909.5 um2, utilization 54.0%, west column 111.2 x 89.6 um, south band 44.3 um tall
    SCAN: chain 0 .. 5 on pix_clk: 838 to 841 flops; chain 6 and 7 on fab_clk: 881 and 892 flops
    PLACE 57741 cells, SLVT 18.1%
    PLACE worst setup slack -6.4 ps, TNS -11.4 ps at the slow corner
    CHECK PASS: floorplan and scan targets

The worst endpoints are the normalize stage (``u_normalize ... p9_low``, -6.4 ps) and the stress FIFO's output register (-2.7 ps).

==============================  ===========  ===========  ============  =========  ========
Run                             Cells        WNS (ps)     TNS (ps)      SLVT       Overflow
==============================  ===========  ===========  ============  =========  ========
TAPS 6, first script            not kept     -105.9       -17,155.9     not kept   not run
TAPS 6, delay mapping           59,530       -0.2         -0.2          20.0%      0
TAPS 4, delay mapping           57,741       -6.4         -11.4         18.1%      not run
==============================  ===========  ===========  ============  =========  ========

The overflow figure comes from a global route run by hand outside the flow (17% of the routing resources used).
Not checked at this stage: hold, the fast corner, the clock tree, routed parasitics and DRC.
The SRAMs have a typical view only, timed with a 10% derate, so slack on paths through them is an estimate.
