# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Routed layout of release 1.0.1, supply grid hidden](runs/release_1_0_1_route.png)

**Status: release 1.0.1, signed off at `1bbb6fa`. `make signoff RECORD=1` ended `SIGNOFF PASS` with every own check passing (build A).** Builds A and B ran every stage side by side from empty build folders at `6761f5e` with `THREADS=8`, and gave equal files at every stage (run records, Release 1.0.1 builds). `1bbb6fa` adds build A's views; `make signoff RECORD=1` there found every stage's stamp equal and ran no stage again.
It ended `SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record` and `SIGNOFF TARGET PASS`: every own check passed, the clock report passed at every corner and mode, and every check failed on its bad input.
Setup has +7.0 ps at SS, hold +2.3 ps at FF, port skew 31.3 ps at SS; no pin is over the slew limit, no clock-tree pin is over 65.3 ps at SS, the static IR drop is 2.24% on VDD and 2.35% on VSS, and the router left no marker.
Partial load draws 48.5% of full-load power and idle 11.5% of its standard-cell power (`make power-ratios`, whole line periods as in release 1.0).
Release 1.0.1 is `47ca161`, where `signoff run --release` passed with all 30 groups, its `record` check 21 of 21 (Releases, below).
`signoff/pending` holds one row, `dead_tree_buffers`: `make dead-tree`, which joined the own checks of `make signoff` after the release, fails on release 1.0.1's final database, where 14 tree buffers drive nothing but a dummy load. Flat timing across a hierarchy does not apply: the block is hardened flat, with no partition inside it.

**Work towards release 1.1 (clock tree power).** Since `c9f3cc1` the tree stage builds a designed clock tree in place of the tree builder's balancing (specification, Clocking; run records, Designed clock tree), so `make signoff` on `main` rebuilds a tree that the committed views, which are release 1.0.1's, do not describe, and fails `rebuilt` until views from a build of the new tree are committed. Release 1.0.1 builds from `47ca161` as before.

## Targets and results

All results are from release 1.0.1's build A (`make signoff RECORD=1` at commit `1bbb6fa`) unless the row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock (pix_clk, SS, 5% OCV, 28 ps uncertainty) | 941 ps | setup +7.0 ps at SS, hold +2.3 ps at FF (met) | sign-off |
| Scan shift (fab_clk and pix_clk at 200 MHz) | met | setup +391.2 ps at SS, hold +2.3 ps at FF | sign-off, mode shift |
| Port skew at port registers | 47.05 ps | 31.3 ps at SS at pix_clk | sign-off |
| Clock-pin slew (TT) | 60 ps | 36.6 ps | sign-off |
| Clock-path slew (SS) | 90 ps | 65.3 ps at SS, every tree pin below 90 ps; pix_clk spread 148.7 ps | `make clock-report` |
| Slew and capacitance | Liberty limits | no pin over; worst slew 307.1 ps at SS against 320 ps | sign-off |
| Latency, port to port | at most 20 cycles, fixed | 13 cycles, checked on every pixel of every run | bench, all runs |
| Pixel rate at full load | 849.3 Mpixel/s | 850.17 Mpixel/s | bench `+test=workload` |
| Cells | about 50,000 | 51,700 at synthesis, 61,194 after the tree, repair and routing | build A |
| Outline | 200.556 x 133.920 um box, at most 26,859 um2 | 26,858.5 um2, notch 90.2 x 89.4 um | sign-off goal |
| Utilization over the L | 54% at the start | 55.1% at the floorplan, 63.8% after routing | build A |
| Flops behind clock gates | at least 92% | 95.4% (6,502 of 6,817) | `scripts/gating_vt.tcl` |
| SLVT share of cells | at most 28% | 19.8% (12,116 of 61,194) | `scripts/gating_vt.tcl` |
| Idle power / full load (standard cells, TT) | at most 15% | 11.5% | `scripts/power_ratios.sh` |
| Partial-load power / full load (TT) | at most 55% | 48.5% on total power, 46.6% on standard cells, over four whole line periods (33.3% of cycles valid) | `scripts/power_ratios.sh` |
| Power at full load (TT) | reported | 32.00 mW in sign-off, 13.61 mW of it in the macros (12 mW of that the limits' 2 mW for each macro) | sign-off |
| Static IR drop per rail | at most 3% | 2.24% on VDD, 2.35% on VSS | sign-off |
| Router markers, DRC | none | 0 markers, 0 violations | sign-off |
| Control outputs after reset | never unknown | none unknown after both resets, zero and random inputs | `scripts/xprop_reset.sh` (Icarus) |
| Multiplier operands on invalid cycles | no toggle | no operand of any multiplier changed without a valid pixel in its stage | `scripts/operand_check.sh` |
| Scan chains | every flop on a chain, shift clean | 8 chains of 840 to 887 flops shift a pattern clean | `scripts/scan_shift.sh` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | sign-off coverage |

## Known limitations

- Setup at SS has 7.0 ps to spare in release 1.0.1, on the normalization's path from `p8_reciprocal[5]` into `p9_low[27]`. The finish stage read -16.0 ps (`u_position.p1_code[17]` into `u_stress.s2_high[0][22]`), and the ECO's faster flavors on 23 cells closed it; hold at FF has 2.3 ps.
- No `make signoff` of release 1.0.1 started from an empty build folder. Its committed views come from a build, so builds A and B ran every stage from empty folders at `6761f5e`, and `make signoff RECORD=1` at the commit that adds build A's views found every stage current by its content stamps. Build B, equal to build A at every stage, stands for the empty-folder build. The builds repeat at `THREADS=8` on this machine; other thread counts were not tried.
- Which of `detailed_placement` and `optimize_mirroring` flipped one cell between two tree stages from equal databases was not isolated; the mirroring was dropped, and no later run has shown a difference.
- The clock tree's delay chains are BUFx12 buffers ahead of the clock gates and the free branches, and toggle in every cycle: on closure run C's final database 95 of them drew 0.59 mW in idle, a fifth of idle power, and 14 tree buffers drove nothing but one of the tree builder's dummy loads (0.10 mW); the final databases of run D and release 1.0.1 hold the same 14 buffers by name (of 1,191 and 1,193), and what leaves that branch without sinks was not traced. `make dead-tree` names the 14 on release 1.0.1's final database and fails, so `make signoff` fails on it. An in-memory probe with BUFx2 chains saved 0.36 mW at partial load; the same change in the tree stage lost the hung port groups their taps and was stopped there (run records, Findings on run C's final database).
- The designed tree on `main` is not yet signed off. Its first build (run records, Designed clock tree) ran from an empty build folder through the ECO (setup +2.7 ps at SS, hold +3.1 ps at FF in sign-off), but its drive buffers carried their nets' names, so sign-off's netlist readers, the parasitics group and `make clock-report` failed on it; `f8451f7` names them apart and no build has run since. On a copy with the two nets renamed the clock tree drew 0.696 mW idle and 2.660 mW at full load (targets 0.70 and 2.90 mW), so the idle target is met by 4 uW, and `fab_clk` spread 97.6 ps at SS against 35.3 ps in release 1.0.1. IR drop was not measured on the designed tree. In that build the tree stage's last round of moves after repair left 183 of 243 gates, groups and SRAM gates 8 ps or more off their target (worst -69.5 ps), since no delay buffers are added after repair, and at the tree stage 153 of the 1,763 `fab_clk` port registers lay more than 30 ps from that clock's mean (worst -55.3 ps, within 5% of its 2,500 ps period). The tree stage runs in two sessions because `repair_design` stopped on signal 11 in the session that built the tree; the cause in the tool was not traced. A variant with one delay buffer shared by the items early on one net left port registers up to 132.0 ps late and was not kept.
- The static IR drop is 2.22% on VDD and 2.32% on VSS, leaving the chip 0.7 points of each rail's 3%. Its worst point lies in the row in the 2.7 um gap between the stacked gain banks, among 16 BUFx12 delay buffers of the pix_clk tree placed side by side; that row's rails are fed through via stacks every 5.4 um, so the earlier reading that the grid feeds it only at its ends was wrong. The drop was not analysed again with those buffers moved.
- The bench's pixel clock runs at 0.942 ns rather than 0.941 ns, since each half period of 0.4705 ns is rounded to the 1 ps precision (the power windows' cycle counts show it); power figures come from toggle counts over simulated time, so they read about 0.1% low, alike in every run.
- Synthesis names the bits of the unpacked array `recent_events` in `bic_status` `recent_events[0][0]` to `[0][11]`, and sign-off's RTL comparison then fails. The ECO stage renames those eight registers after checking each one's source; another unpacked array register would need the same.
- Synthesis maps for delay and is not stable against text changes: `932210e` and `973fb21` gave 1,640 more cells than closure run A's netlist (51,700 against 50,060).
- The ECO's routing repair (sizing and hold buffers, with the changed nets routed again) did not finish on this block, since detailed routing redoes pin access over the whole block (run records, ECO stage); `ECO_ROUTE_MINUTES` is 0 by default, and the ECO keeps only flavor swaps, leakage recovery and the renaming.
- `973fb21` gates the ERROR clear request while PIX_RESET reads 1. Only the proof (`make status-clear`) covers that gate; the bench cannot see it, and no mutant lands in it. `make status-clear` writes no counterexample traces (`aigsmt none`), since the installed `yosys-witness` crashed converting the PDR engine's traces, and it names a failed assertion from the witness map.
- In the cycle in which `pix_rst_n` first falls, the registered `gain_ready`, `stress_valid` and `pix_out_valid` can still be high. A gain beat offered then is not accepted, and a stress beat accepted then is delivered without the rest of its block (specification, Clocks and resets). The bench run `gain_reset` offers such gain beats and passes.
- Two mutants survive because they change nothing that the specification fixes at the ports, and a third, in the stress FIFO's `valid_next`, is equivalent at the ports outside a reset (specification, RTL freeze). The commit state machine's default branch cannot be reached from the ports with the specified reset lengths, and neither can the clear handshake's wait state since `973fb21`, which the proof of the ERROR clear shows (design review, K3).
- With each SRAM's clock stopped between accesses, its read data holds the last word, so the four-state checks no longer catch read data used two or more cycles after a read.
- The LEF abstract gives the L by its obstructions alone, without an OVERLAP outline, since ASAP7's technology LEF does not define that layer and OpenROAD then drops every obstruction of the macro.
- The Liberty views take sign-off's derates as offsets measured at the constraints' port slew and load (integration notes, Port timing), so at other loads a clock-to-output table is off by the derate's share of the change in delay. As `write_timing_model` writes them, the fast view's clock-to-output delays are the latest arrivals at FF, not the earliest.
- The SRAM macros have a typical-only timing view, timed with a 10% derate, so slack, power and IR drop at the macros are estimates.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `models/` the SRAM simulation models |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `scripts/` flow checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, pictures and report excerpts |
| `views/` | the hand-off's LEF abstract and Liberty views at SS and FF, written by `make views` and copied in by `make commit-views` |

## Building and testing

The tools are those installed on the machine: Yosys, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, jq and GNU make, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed to run the checks.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/francolin_bic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), `signoff run --early` on the placed database, and shows that the floorplan check fails on a damaged layout.

From an empty build folder `make ci` took about 20 minutes on this machine with `THREADS=4`, synthesis through global placement included.

`make own-checks` runs the project's own checks on RTL and on a database (four-state reset simulation, multiplier operands, clock-gate and SLVT shares); `make scan-shift` and `make power-ratios` simulate the netlist of a laid-out database (`CHECK_DB`, with `CHECK_SPEF` for power); `make dead-tree` walks both clock trees of a laid-out database from their ports through buffers, inverters and clock gates, and fails on any tree cell without a flop, latch, macro or output port below it (`CHECK_DB`); `make clock-report` gives insertion delay, spread and port-register offsets of the final layout at each corner in both modes, and fails where a tree pin is over the constraints' clock-path slew limit; `make port-depth` lists the cells from each input port to its first registers and clock-gate enables, and what drives each output, on the synthesized netlist (`scripts/port_depth.tcl`); `make test-own-checks` shows each check failing on its bad input.
`make stress-port` compares the stress FIFO's port stage with the FIFO as frozen, by proof and co-simulation, and `make status-clear` proves the ERROR clear's rule; both are among the own checks, and their broken copies among the bad inputs. `make check-lef` holds the LEF abstract to its pin sides and layers and to the L, `make port-timing` reads the port timing of both Liberty views against the budgets, and `make power-report` writes the power ratios' run record after `make power-ratios`.
After `make signoff`, `make hand-off RUN_NAME=... RUN_COMMIT=...` writes the views again, runs those checks, commits the LEF and Liberty views into `views/`, and rewrites the integration notes' tables and the power ratios' run record from that run.
`make signoff` rebuilds everything through the GDS and the hand-off views, then runs the whole sign-off beside the own checks, and fails at the end if any of them failed. With `RECORD=1` sign-off writes the run's figures into `runs/signoff.csv` (`--record`); without it, its `record` check compares them with the committed file.
The whole sign-off took about 25 minutes on this machine in closure run D (its RTL comparison alone 25 minutes), and the own checks beside it about an hour; the flow from synthesis to the GDS took 2 hours 45 minutes with `THREADS=8` in that run, 87 minutes of it in detailed routing at 21.0 GB. Release 1.0.1's builds A and B, side by side on 15 cores, took 3 hours 37 minutes each through the views, 111 minutes of it in detailed routing, and the sign-off 30 minutes beside an hour of own checks.

Stages of the flow are separate make targets (`synth`, `floorplan`, `power`, `global`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final`, `gds`, `views`), each saving a database under `build/flow/`; a stage is redone only when the content of its inputs changes.
The `eco` stage first tries a routing repair in a session of its own, which is stopped after `ECO_ROUTE_MINUTES` (0 by default, which skips it, since on this block its detailed route had not finished after 65 minutes, run records, ECO stage); its flavor swaps and leakage recovery then run on the repaired database, or on the finish database if the repair was skipped, stopped or failed, and its `ECO` lines say which.
Builds repeat: two builds of one commit from empty folders at one `THREADS` give equal files at every stage. `scripts/compare_builds.sh BUILD_A/flow BUILD_B/flow` compares two build folders stage by stage and fails on any difference, leaving out the SPEF header's date and the GDS timestamps; with `STEP_DUMPS=1` the tree stage also writes its database after each of its steps into `build/flow/steps/`, which the script compares too.
Do not edit a flow script while its stage runs: OpenROAD reads the script as it executes it, so an edit shifts the rest of the run onto other lines of the new file.

## Releases

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | `e398569` | closure run D: stages from an empty build folder at `5dd4681` under `make gds`, `make signoff RECORD=1` at `1552b09` | `SIGNOFF PASS` (30 groups with `--release`); a clean rebuild of `ec4961c` failed `rebuilt` and the clock report |
| 1.0.1 | `47ca161` | builds A and B, each from an empty build folder at `6761f5e` under `make views`, `THREADS=8`; `make signoff RECORD=1` at `1bbb6fa` on build A | `SIGNOFF PASS` and `SIGNOFF TARGET PASS` at `1bbb6fa`; `SIGNOFF PASS` (30 groups with `--release`) at `47ca161` |

### 1.0

Release 1.0 is closure run D's build at `e398569`, where `signoff run --release` passed with all 30 groups, its `record` check 21 of 21 figures within 2% of `runs/signoff.csv`, and `.ci/run` passed.
It did not repeat from a clean checkout. A fresh clone of `ec4961c`, whose stage inputs equal those of `5dd4681`, built from an empty folder with one `make signoff THREADS=8` (4 h 19 min, peak 21.5 GB), ended `SIGNOFF FAIL francolin_bic (not signed off): 29 passed; failed: rebuilt` and `SIGNOFF TARGET FAIL: clock-report signoff`.
Its placement equalled run D's, but its tree stage did not (60,181 cells and -21.4 ps at SS, against 60,114 and -23.8 ps), so its Liberty views differed from the committed ones in 588 entries at SS and 556 at FF, and two tree pins were over the 90 ps clock-path slew limit at SS (92.8 ps at `port_clock_buffer_14/A`).
Its other figures met every target (ECO +7.6 ps at SS, hold +2.5 ps at FF, IR 2.34%, partial load 48.5%, idle 11.6%, port skew 26.4 ps); that run's logs are not kept in the repository.

### 1.0.1

Release 1.0.1 is a build that repeats (run records, Release 1.0.1 builds):

- The tree stage takes the port registers and the clock drivers in name order. It had taken them in the order of their Tcl handles' text, which holds memory addresses that change from one session to the next, so two tree stages from one placement departed when the gated port groups were hung.
- The last legalization of the placement and tree stages runs without `optimize_mirroring`, which flipped one input buffer in one of two tree stages from byte-equal databases.
- A clock gate that clocks only port groups is placed at their centre, and the clock drivers are sized to 65 ps of estimated slew after every round of moves between taps, for the 90 ps clock-path limit at SS.
- The Liberty views carry sign-off's derates (integration notes, Port timing).
- The testbench is the locked one, equal to the project's; `signoff lock` compares it.
- `scripts/compare_builds.sh` compares two build folders stage by stage.

Both builds gave byte-equal files at every stage, 46 of 46 (the SPEF header's date and the GDS timestamps left out).

- `make signoff RECORD=1` at `1bbb6fa`, which adds build A's views to `6761f5e`, on build A: `SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record` and `SIGNOFF TARGET PASS`. Every stage's stamp held, so no stage ran again.
- `signoff run signoff/francolin_bic.toml --release` at `47ca161`, which adds the recorded `runs/signoff.csv` and the run record, on the same build: `SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults`, its `record` check 21 of 21 figures within 2% of `runs/signoff.csv`.
- Against release 1.0: setup +7.0 ps at SS (+1.5 ps), hold +2.3 ps at FF (+3.8 ps), clock-path slew 65.3 ps at SS (84.5 ps), port skew 31.3 ps (30.7 ps), IR 2.24% and 2.35% (2.22% and 2.32%), 32.00 mW (31.94 mW), 61,194 cells (60,958); partial load 48.5% and idle 11.5% (11.6%).
- Release 1.0 stays buildable from its commit, with the tree stage that does not repeat.

`make views` writes every view into `build/flow/views/` (or from another build's final database with `FINAL=DIR`): GDS, LEF abstract, Liberty at SS and FF, the scan-inserted netlist, SPEF at SS and FF, and the SDC of each mode.
The LEF abstract and the Liberty views committed in `views/` are build A's of release 1.0.1, and sign-off's `rebuilt` group found them equal to the rebuilt ones.
