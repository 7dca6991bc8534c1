Trial synthesis: choice of TAPS
===============================

The upsampling window's size is set from the cell count of synthesis, as the plan asks.
The same RTL was synthesized with the top's TAPS set to 9, 6 and 4 (``make synth``, Yosys, LVT first with RVT and SLVT allowed, clock gates inferred from load enables).
Counts are standard cells after mapping, buffers and ties included, from the flow's synthesis report.

The first round used the first synthesis script, which mapped adders with the stock full-adder map and ABC's default script.
That netlist missed the clock by 106 ps after placement, so synthesis was changed to map for delay (no adder map, ``-noabc`` in the generic pass, then ABC with buffering for delay).
The second round, with the script that the flow now uses, decides.

====  ==============================  ==============================  ======  ==========================
TAPS  Cells, first script (037ca14)   Cells, delay mapping (current)  Flops   Flops behind a clock gate
====  ==============================  ==============================  ======  ==========================
9     55,589                          67,806                          7,382   95.7%
6     46,568                          57,117                          7,009   95.4%
4     40,573                          52,722                          6,808   95.3%
====  ==============================  ==============================  ======  ==========================

With the delay mapping, TAPS 4 comes nearest to the planned 50,000 cells (2,722 over), so the top sets TAPS to 4: a 2 x 2 window of the pixel's block and its neighbours on the side of each offset.
The first round had pointed to 6, which is where the top stood until the synthesis script changed.
The output does not depend on TAPS (specification, Gain of a pixel), so the bench results stand for every value.
The macros add 3,559.1 um2 in every case.
