# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Routed layout of release 1.1, supply grid hidden](runs/release_1_1_route.png)

**Status: release 1.1 (clock tree power), signed off at `70e273c`. `make signoff` there ended `SIGNOFF PASS` and `SIGNOFF TARGET PASS` with every own check passing (build A).** Builds A and B ran every stage side by side from empty build folders at `4db4e3f` with `THREADS=8`, and the ECO stage onward again at `6dead39`, whose earlier stage inputs are the same; they gave equal files at every stage (run records, Release 1.1 builds). `e64b084` adds build A's views; `make signoff RECORD=1` there and `make signoff` at `70e273c`, which adds the records, found every stage's stamp equal and ran no stage again.
At `70e273c` sign-off ended `SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults` and the target `SIGNOFF TARGET PASS`: every own check passed, the clock report passed at every corner and mode, and every check failed on its bad input. `signoff run --release` there passed with all 30 groups, its `record` check 21 of 21 figures within 2% of `runs/signoff.csv`. At `e64b084` the target had failed on one expected line: the clock report's bad input weakens the buffer that drives the most flop clock pins, which in the designed tree is a `fab_clk` buffer, and the report failed on it (`CLOCK FAIL: slow corner, func mode, ... fab_clk 25 tree pins over 90.0 ps, worst 350.3 ps`) while the line named `pix_clk`; `5e086d3` lets it name either clock.
Setup has +2.7 ps at SS, hold +3.0 ps at FF, port skew 37.0 ps at SS; no pin is over the slew limit, no clock-tree pin is over 70.5 ps at SS, the static IR drop is 1.07% on VDD and 1.09% on VSS, and the router left no marker.
The designed clock tree draws 0.696 mW at idle and 2.660 mW at full load (targets 0.70 and 2.90 mW; release 1.0.1: 1.023 and 3.190 mW), standard cells 17.909 mW at full load (at most 18.35 mW); partial load draws 47.7% of full-load power and idle 10.0% of its standard-cell power (`make power-ratios`). `make dead-tree` finds no tree cell without a sink, and the pending list is empty.
Release 1.0.1 (`47ca161`) stays signed off and buildable from its commit. Flat timing across a hierarchy does not apply: the block is hardened flat, with no partition inside it.

## Targets and results

All results are from release 1.1's build A (`make signoff RECORD=1` at commit `e64b084`) unless the row says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock (pix_clk, SS, 5% OCV, 28 ps uncertainty) | 941 ps | setup +2.7 ps at SS, hold +3.0 ps at FF (met) | sign-off |
| Scan shift (fab_clk and pix_clk at 200 MHz) | met | setup +419.2 ps at SS, hold +3.0 ps at FF | sign-off, mode shift |
| Port skew at port registers | 47.05 ps | 37.0 ps at SS at pix_clk | sign-off |
| Clock-pin slew (TT) | 60 ps | 32.8 ps | sign-off |
| Clock-path slew (SS) | 90 ps | 70.5 ps at SS (fab_clk), every tree pin below 90 ps at every corner; pix_clk spread 134.1 ps | `make clock-report` |
| Clock tree power at idle (TT) | at most 0.70 mW | 0.696 mW (release 1.0.1: 1.023 mW) | `make power-ratios` |
| Clock tree power at full load (TT) | at most 2.90 mW | 2.660 mW (release 1.0.1: 3.190 mW) | `make power-ratios` |
| Standard-cell power at full load (TT) | at most 18.35 mW | 17.909 mW | `make power-ratios` |
| Tree cells without a sink | none | none of 926 (pix_clk) and 619 (fab_clk) | `make dead-tree` |
| Slew and capacitance | Liberty limits | no pin over; worst slew 316.2 ps at SS against 320 ps | sign-off |
| Latency, port to port | at most 20 cycles, fixed | 13 cycles, checked on every pixel of every run | bench, all runs |
| Pixel rate at full load | 849.3 Mpixel/s | 850.17 Mpixel/s | bench `+test=workload` |
| Cells | about 50,000 | 51,700 at synthesis, 60,311 after the tree, repair and routing | build A |
| Outline | 200.556 x 133.920 um box, at most 26,859 um2 | 26,858.5 um2, notch 90.2 x 89.4 um | sign-off goal |
| Utilization over the L | 54% at the start | 55.1% at the floorplan, 63.3% after routing | build A |
| Flops behind clock gates | at least 92% | 95.4% (6,502 of 6,817) | `scripts/gating_vt.tcl` |
| SLVT share of cells | at most 28% | 20.9% (12,594 of 60,311) | `scripts/gating_vt.tcl` |
| Idle power / full load (standard cells, TT) | at most 15% | 10.0% | `scripts/power_ratios.sh` |
| Partial-load power / full load (TT) | at most 55% | 47.7% on total power, 45.7% on standard cells, over four whole line periods (33.3% of cycles valid) | `scripts/power_ratios.sh` |
| Power at full load (TT) | reported | 31.47 mW in sign-off, 13.61 mW of it in the macros (12 mW of that the limits' 2 mW for each macro) | sign-off |
| Static IR drop per rail | at most 3% | 1.07% on VDD, 1.09% on VSS | sign-off |
| Router markers, DRC | none | 0 markers, 0 violations | sign-off |
| Control outputs after reset | never unknown | none unknown after both resets, zero and random inputs | `scripts/xprop_reset.sh` (Icarus) |
| Multiplier operands on invalid cycles | no toggle | no operand of any multiplier changed without a valid pixel in its stage | `scripts/operand_check.sh` |
| Scan chains | every flop on a chain, shift clean | 8 chains of 840 to 887 flops shift a pattern clean | `scripts/scan_shift.sh` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | sign-off coverage |

## Known limitations

- Setup at SS has 2.7 ps to spare in release 1.1, on the normalization's path from `p8_reciprocal[3]` into `p9_low[27]`, and hold at FF 3.0 ps. The finish stage read -2.1 ps, and after the ECO's logic swaps `gain_data[63]` still missed the enable of `_92508_`, the gate of the gain ingest's port groups, by 1.8 ps: its logic was SLVT already. The ECO now steps such a gate to a faster flavor and its branch's last buffers a flavor slower, so that its registers keep their arrivals (run records, Release 1.1 builds); that rule has met one case so far.
- No `make signoff` of release 1.1 started from an empty build folder, and no single run went through every stage at one commit. Builds A and B ran every stage from empty folders at `4db4e3f`, and the ECO stage onward again at `0a78eb8`, `4fc2b54`, `c4e81e6` and `6dead39` as the ECO changed; `make signoff RECORD=1` at `e64b084`, which adds build A's views to `6dead39`, found every stage current by its content stamps. The two builds were equal at every stage after the rounds at `4db4e3f`, `4fc2b54` and `6dead39`; the rounds at `0a78eb8` and `c4e81e6` were stopped after their ECO stage, once its log had been read. They repeat at `THREADS=8` on this machine; other thread counts were not tried.
- Which of `detailed_placement` and `optimize_mirroring` flipped one cell between two tree stages from equal databases was not isolated; the mirroring was dropped, and no later run has shown a difference.
- In release 1.0.1 the tree builder's delay chains, BUFx12 buffers ahead of the clock gates and the free branches, toggled in every cycle, and 14 tree buffers drove nothing but one of the tree builder's dummy loads; `make dead-tree` fails on release 1.0.1's final database for them. Release 1.1's designed tree has neither (run records, Designed clock tree).
- The designed tree meets its idle power target by 4.4 uW (0.696 mW against 0.70 mW), so any change to the tree must be measured again. `fab_clk` spreads 97.6 ps at SS against 35.3 ps in release 1.0.1, since the AHB table gate sets its target; in the first build of the designed tree, whose tree stage these builds repeat but for two buffers' names, its 128 nested gates ended -19.3 to +58.4 ps from it. Its period is 2,500 ps, and hold met. In that build the last round of moves after repair left 183 of 243 gates, groups and SRAM gates 8 ps or more off their target (worst -69.5 ps), since no delay buffers are added after repair. The tree stage runs in two sessions because `repair_design` stopped on signal 11 in the session that built the tree; the cause in the tool was not traced. A variant with one delay buffer shared by the items early on one net left port registers up to 132.0 ps late and was not kept.
- The static IR drop is 1.07% on VDD and 1.09% on VSS in release 1.1, at `u_stress.u_acc_bank0.u_macro`, whose power is the limits' estimate of 2 mW for each macro; in release 1.0.1 it was 2.24% and 2.35%, among 16 BUFx12 delay buffers of the tree builder in the gap between the stacked gain banks, which the designed tree no longer places.
- The ECO's leakage recovery took cell leakage down 6.2% at TT (164.7 to 154.6 uW) in release 1.1, against 11.7% in release 1.0.1: with setup closed before the leakage passes they start at +2.9 ps, and the pass above 80 ps lowered the worst path by 0.11 ps, 3 fs below its floor, so it went back whole. None of its swapped cells lies on that path or loads one of its nets, and how it slowed the path was not traced.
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
The whole sign-off took about 25 minutes on this machine in closure run D (its RTL comparison alone 25 minutes), and the own checks beside it about an hour; the flow from synthesis to the GDS took 2 hours 45 minutes with `THREADS=8` in that run, 87 minutes of it in detailed routing at 21.0 GB. Release 1.0.1's builds A and B, side by side on 15 cores, took 3 hours 37 minutes each through the views, 111 minutes of it in detailed routing, and the sign-off 30 minutes beside an hour of own checks. Release 1.1's builds A and B, side by side, took 2 hours 14 minutes each through the views, 76 minutes of it in detailed routing at up to 21.3 GB.

Stages of the flow are separate make targets (`synth`, `floorplan`, `power`, `global`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final`, `gds`, `views`), each saving a database under `build/flow/`; a stage is redone only when the content of its inputs changes.
The `eco` stage first tries a routing repair in a session of its own, which is stopped after `ECO_ROUTE_MINUTES` (0 by default, which skips it, since on this block its detailed route had not finished after 65 minutes, run records, ECO stage); its flavor swaps and leakage recovery then run on the repaired database, or on the finish database if the repair was skipped, stopped or failed, and its `ECO` lines say which.
Builds repeat: two builds of one commit from empty folders at one `THREADS` give equal files at every stage. `scripts/compare_builds.sh BUILD_A/flow BUILD_B/flow` compares two build folders stage by stage and fails on any difference, leaving out the SPEF header's date and the GDS timestamps; with `STEP_DUMPS=1` the tree stage also writes its database after each of its steps into `build/flow/steps/`, which the script compares too.
Do not edit a flow script while its stage runs: OpenROAD reads the script as it executes it, so an edit shifts the rest of the run onto other lines of the new file.

## Releases

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.0 | `e398569` | closure run D: stages from an empty build folder at `5dd4681` under `make gds`, `make signoff RECORD=1` at `1552b09` | `SIGNOFF PASS` (30 groups with `--release`); a clean rebuild of `ec4961c` failed `rebuilt` and the clock report |
| 1.0.1 | `47ca161` | builds A and B, each from an empty build folder at `6761f5e` under `make views`, `THREADS=8`; `make signoff RECORD=1` at `1bbb6fa` on build A | `SIGNOFF PASS` and `SIGNOFF TARGET PASS` at `1bbb6fa`; `SIGNOFF PASS` (30 groups with `--release`) at `47ca161` |
| 1.1 | `70e273c` | builds A and B, each from an empty build folder at `4db4e3f` under `make gds views`, the ECO onward again at `6dead39`, `THREADS=8`; `make signoff RECORD=1` at `e64b084` and `make signoff` at `70e273c` on build A | `SIGNOFF PASS` and `SIGNOFF TARGET PASS` at `70e273c`, `SIGNOFF PASS` (30 groups with `--release`) there; at `e64b084` the target failed on one expected line (Status) |

### 1.1

Release 1.1 replaces the tree builder's balancing with a clock tree designed from the floorplan and the clock gates (specification, Clocking; run records, Designed clock tree and Release 1.1 builds):

- The top-level gates sit on stand-ins while the tree builder builds the trunk, so that each gate's branch is a tree of its own, with no delay chain and no dummy load; each gate is then hung on the trunk or parent net whose arrival gives its registers the clock's target, and the ungated registers hang in groups one buffer ahead.
- `make dead-tree` joins the own checks of `make signoff`: it fails on a tree cell without a flop, latch, macro or output port below it, and fails on release 1.0.1's final database.
- The tree stage runs in two sessions (`flow/6_cts.tcl`, `flow/6_cts_repair.tcl`), and a gate at its top size that still misses the slew target gets a drive buffer named apart from its net.
- The ECO steps a clock gate whose enable misses setup to a faster flavor, and its branch's last buffers a flavor slower.

Against release 1.0.1, on build A's final database: clock tree 0.696 mW at idle (1.023 mW) and 2.660 mW at full load (3.190 mW), standard cells 17.909 mW at full load (18.410 mW), idle 10.0% (11.5%), partial load 47.7% (48.5%); 60,311 cells (61,194), 1,545 tree cells without a dummy load (1,448 and 511 dummy loads); pix_clk insertion 264.5 to 398.6 ps at SS (363.2 to 511.9 ps), spread 134.1, 94.7 and 73.1 ps at SS, TT and FF (148.7, 104.1, 85.3 ps); fab_clk spread 97.6, 74.0 and 64.4 ps (35.3, 30.0, 27.2 ps); setup +2.7 ps at SS (+7.0 ps), hold +3.0 ps at FF (+2.3 ps), port skew 37.0 ps (31.3 ps), clock-path slew 70.5 ps at SS (65.3 ps), IR 1.07% and 1.09% (2.24% and 2.35%), 31.47 mW in sign-off (32.00 mW).

- `make signoff RECORD=1` at `e64b084`, which adds build A's views to `6dead39`, on build A: `SIGNOFF PASS francolin_bic: 29 passed; not applicable: frozen, antenna, levels, faults, record`, every own check passing, and `SIGNOFF TARGET FAIL: test-own-checks` on the clock report's expected line (Status). Every stage's stamp held, so no stage ran again.
- `make signoff` at `70e273c`, which adds the recorded `runs/signoff.csv` and the records, on the same build: `SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults` and `SIGNOFF TARGET PASS`; `signoff run signoff/francolin_bic.toml --release` there: `SIGNOFF PASS francolin_bic: 30 passed; not applicable: frozen, antenna, levels, faults`, its `record` check 21 of 21.
- Builds A and B gave equal files at every stage, 26 of 26 (the SPEF header's date and the GDS timestamps left out), after the first round at `4db4e3f` and after the last at `6dead39`.
- Every target of the release is met; the idle clock-tree power by 4.4 uW (Known limitations).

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
The LEF abstract and the Liberty views committed in `views/` are build A's of release 1.1, and sign-off's `rebuilt` group found them equal to the rebuilt ones.
