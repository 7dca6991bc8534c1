Trial synthesis: choice of TAPS
===============================

The upsampling window's size was set from the cell count of the first synthesis, as the plan asks.
The same RTL (commit 037ca14 with the top's TAPS changed) was synthesized three times with ``make synth`` (Yosys, LVT first, RVT and SLVT allowed, clock gates inferred from load enables).
The counts are standard cells after mapping, with buffers and ties, from the flow's synthesis report.

====  ===========  =============  ======  ==========================
TAPS  Cells        Cell area um2  Flops   Flops behind a clock gate
====  ===========  =============  ======  ==========================
9     55,589       7,370.9        7,382   95.7%
6     46,568       6,284.5        7,009   95.4%
4     40,573       5,561.9        6,808   95.3%
====  ===========  =============  ======  ==========================

TAPS 6 comes nearest to the planned 50,000 cells (3,432 under, against 5,589 over for 9), so the top sets TAPS to 6: three block columns by two block rows, the row on the side of the pixel's vertical offset.
The output does not depend on TAPS (specification, Gain of a pixel), so the bench results stand for every value.
The macros add 3,559.1 um2 in every case.
