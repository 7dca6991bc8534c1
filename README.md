# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Routed layout of release 1.1, supply grid hidden](runs/release_1_1_route.png)

Release 1.1 (clock tree power) is signed off at `70e273c`, where `make signoff` on build A ended `SIGNOFF PASS` and `SIGNOFF TARGET PASS` with every own check passing, and the figures below come from that build.
A fresh clone of `0046f2d` repeated the release from an empty build folder with one `make signoff`, every stage's figures equal to build A's.
Release 1.0.1 (`47ca161`) stays signed off and buildable from its commit.
Release 1.2, which adds the register PEAK and a per-channel peak code as a functional ECO on release 1.1's routed database, is not released: on a build of `a8617ca` from an empty folder (run `release_1_2_final_9`), `signoff run` ends `SIGNOFF PASS` on the ECO's final database and the ECO's clock report passes at every corner and mode, but `make signoff` has not passed as one run and the ECO's status-clear check fails on its cover task's time-out (run records, Release 1.2 peak code ECO).
The release notes give each release's changes, builds, sign-off and figures.

## Targets and results

All results are from release 1.1's build A, recorded by `make signoff RECORD=1` at `e64b084` and matched by the `record` check at `70e273c`, unless the row says otherwise.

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

## Releases

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.2 | not released | release 1.1 and the ECO from an empty folder at `a8617ca` (release 1.1 and the sweep onward at 8 threads, the ECO's route to its repair rounds at 12) | `SIGNOFF PASS` (`francolin_bic_peak`, 30 passed); own checks: status clear fails |
| 1.1 | `70e273c` | builds A and B from empty build folders at `4db4e3f`, the ECO onward at `6dead39` | `SIGNOFF PASS` and `SIGNOFF TARGET PASS`, repeated from a clean checkout at `0046f2d` |
| 1.0.1 | `47ca161` | builds A and B from empty build folders at `6761f5e` | `SIGNOFF PASS` and `SIGNOFF TARGET PASS` |
| 1.0 | `e398569` | closure run D from an empty build folder at `5dd4681` | `SIGNOFF PASS`, but a clean rebuild of `ec4961c` failed `rebuilt` and the clock report |

## Known limitations

- Release 1.2's route stage takes about 3 h 15 min (2 h 18 min for the scratch route and two repair rounds at 12 threads, 55 minutes for the sweep at 8) against 60 minutes; whether the sweep alone could replace the repair rounds is not known (run records, Release 1.2 peak code ECO).
- Release 1.2's clock-path slew at SS has 0.8 ps to spare: `eco_gate_3_buffer_1/A` at 89.2 ps against the constraints' 90 ps, with `eco_gate_3` on ICGx2 SLVT (`make peak-clock-report` on run `release_1_2_final_9`). `signoff run` does not judge the clock-path limit, and the timer's own slew check leaves it out; the ECO's swap stage and `make peak-clock-report` read it at every pin of the clock tree (run records, Release 1.2 peak code ECO).
- Release 1.2's clock tree draws 0.704 mW at idle against release 1.1's 0.70 mW target (`make power-ratios` on run `release_1_2_final_9`; run records, Release 1.2 peak code ECO).
- Release 1.1's stages repair slew with the timer's check alone, which leaves out the clock-path limit; release 1.1's clock report, which reads that limit, passes on its final database (release notes, 1.1).
- The status-clear check's cover task does not end within its 20 minutes on release 1.2's RTL, so that check fails there (run records, Release 1.2 peak code ECO).
- Release 1.2 keeps 36 start cells that its patch leaves without load and adds 595 cells against the 600 of its target (run records, Release 1.2 peak code ECO).
- Setup at SS has 2.7 ps to spare and hold at FF 3.0 ps, and the ECO's gate step that closed the last setup miss has met one case so far (release notes, 1.1).
- The clock tree meets its idle power target by 4.4 uW, so any change to the tree must be measured again (release notes, 1.1).
- `fab_clk` spreads 97.6 ps at SS, and no delay buffers are added after the tree's repair, so many tree items end off their target (release notes, 1.1).
- The tree stage runs in two sessions around a crash of `repair_design` whose cause was not traced (run records, Designed clock tree).
- How the leakage pass that went back slowed the worst path was not traced (run records, Release 1.1 builds).
- The ECO's routing repair does not finish on this block, so it is skipped by default (run records, ECO stage).
- Builds were shown to repeat at `THREADS=8` only, and the command that flipped one cell before the mirroring was dropped was not isolated (release notes, 1.1 and 1.0.1).
- `make dead-tree` fails on release 1.0.1's final database (release notes, 1.0.1).
- Synthesis is not stable against text changes of the RTL (release notes, 1.0).
- Sign-off's RTL comparison cannot match the bits of the unpacked array `recent_events` as synthesis names them, so the ECO renames them, and another unpacked array register would need the same (run records, Closure run).
- Only its proof covers the ERROR clear's gate in PIX_RESET, and the proof writes no counterexample traces (release notes, 1.0).
- Three mutants survive, and two states cannot be reached from the ports (release notes, 1.0).
- The registered outputs can still be high in the cycle in which `pix_rst_n` first falls (specification, Clocks and resets).
- The four-state checks miss SRAM read data used two or more cycles after a read (design review, Clock gates after the freeze).
- The bench's pixel clock runs at 0.942 ns, so power figures read about 0.1% low (release notes, 1.0).
- The LEF abstract has no OVERLAP outline (integration notes, Outline and abstract).
- The Liberty views' derates hold only at the constraints' port slew and load (release notes, 1.0.1).
- Slack, power and IR drop at the SRAM macros are estimates (integration notes, SRAM views and estimates).

## Building and testing

You need the tools installed on the machine: Yosys, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, jq and GNU make, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed to run the checks.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/francolin_bic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets) and `signoff run --early` on the placed database, and it shows the floorplan check failing on a damaged layout.

`make signoff` rebuilds every stage through the GDS and the hand-off views, ECO included, runs the whole sign-off beside the own checks, and fails at the end if any of them failed. With `RECORD=1` it writes the run's figures into `runs/signoff.csv`, and without it the `record` check compares them with that file.

Each stage is a make target of its own (`synth`, `floorplan`, `power`, `global`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final`, `gds`, `views`) that saves a database under `build/flow/`, and it is redone only when the content of its inputs changes. The `eco` stage skips its routing repair unless `ECO_ROUTE_MINUTES` gives it a budget, and its `ECO` lines say whether the flavor swaps started from the repaired or the finish database. `scripts/compare_builds.sh BUILD_A/flow BUILD_B/flow` compares two builds stage by stage, and with `STEP_DUMPS=1` the tree stage also writes its database after each step into `build/flow/steps/` for that comparison. Do not edit a flow script while its stage runs, because OpenROAD reads the script as it executes it.

The own checks are `make own-checks` (four-state reset simulation, multiplier operands, clock-gate and SLVT shares, `make stress-port` and `make status-clear`) and, on a laid-out database (`CHECK_DB`), `make scan-shift`, `make power-ratios`, `make dead-tree` and `make clock-report`, which fails where a tree pin is over the clock-path slew limit. `make test-own-checks` shows each check failing on its bad input. Flat timing across a hierarchy does not apply, since the block is hardened flat.

`make views` writes the GDS, the LEF abstract, Liberty at SS and FF, the scan-inserted netlist, SPEF and the SDC of each mode into `build/flow/views/`, and `make check-lef` and `make port-timing` check the abstract and the Liberty views. After `make signoff`, `make hand-off RUN_NAME=... RUN_COMMIT=...` writes and checks the views again, commits the LEF and Liberty views into `views/`, and rewrites the integration notes' tables and the power ratios' run record from that run. The views in `views/` are release 1.1 build A's, which sign-off's `rebuilt` group found equal to the rebuilt ones.

Times vary from machine to machine. On this machine (15 cores, 47 GB), `make ci` took about 20 minutes from an empty build folder with `THREADS=4`, and one `make signoff THREADS=8` from a fresh clone of release 1.1 took 5 h 25 min, 2 h 20 min of it in detailed routing (peak 21.8 GB). The sign-off alone took about 25 minutes in closure run D, beside about an hour of own checks.

The release 1.2 ECO has its own targets, each saving its database in `build/eco/flow/`: `peak-src` (the patches in `eco/` applied to a copy of the sources), `peak-synth`, `peak-patch` (`flow/eco_patch.py`), `peak-apply`, `peak-route` (a scratch design with every kept net special, the wires copied back and checked, then repair rounds on the markers beyond release 1.1's against the ECO's nets, one for each distance in `PEAK_NEAR_UMS`, keeping the best round, then a last sweep with every net regular; the apply, route and repair stages run at `PEAK_ROUTE_THREADS` = 12 and the sweep at `PEAK_SWEEP_THREADS` = 8, the counts that the build behind its `SIGNOFF PASS` ran at), `peak-swap`, `peak-final`, `peak-gds` and `peak-views`; `make peak-mutants` runs the hand-made mutants of its new logic, and `make signoff` runs both sign-off configurations and the own checks on both final databases.
Build times vary from machine to machine.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `models/` the SRAM simulation models |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `scripts/` flow checks |
| `signoff/` | sign-off configurations of releases 1.1 (`francolin_bic`) and 1.2 (`francolin_bic_peak`), the locked limits and the pending list |
| `eco/` | release 1.2's RTL, model and testbench changes as patches, which `make` applies to a copy |
| `runs/` | run table, run records, pictures and report excerpts |
| `views/` | the hand-off's LEF abstract and Liberty views at SS and FF, written by `make views` and copied in by `make commit-views` |
