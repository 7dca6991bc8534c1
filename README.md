# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Routed layout before the ECO](runs/full_pass_route.png)

**Status: not signed off.** The RTL is frozen at commit `cbcf862` and passes its self-checking bench bit-exactly (nine runs), with coverage and mutants passing in sign-off.
The frozen netlist has been taken through the clock tree and routing to GDS, and `make signoff ECO=0` has run the whole sign-off and the own checks on it (run records, Full pass): 25 groups pass; setup misses by 27.3 ps at SS on 13 endpoints, port skew at the pixel clock's port registers is 18 ps over its limit, the router left two markers at SRAM pins, and the partial-load power ratio misses its target.
The ECO that repairs the setup misses stopped in detailed routing (DRT-1231); its mended version has not yet routed to its end.
Open items stand in `signoff/pending`; `runs/signoff.csv` holds the figures that `signoff run --record` wrote in that run.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock (pix_clk, SS, 5% OCV, 28 ps uncertainty) | 941 ps | setup -27.3 ps at SS (13 endpoints, from `gain_data[63]` and the stress weighting), hold +2.6 ps at FF; the ECO reached +5.3 ps in its own timing before its routing stopped | `make signoff ECO=0` (Full pass) |
| Scan shift (fab_clk and pix_clk at 200 MHz) | met | setup +432 ps, hold +2.6 ps | `make signoff ECO=0`, mode shift |
| Port skew at port registers (SS) | 47.05 ps | 65.2 ps at pix_clk (missed), 51.0 ps at TT | `make signoff ECO=0` |
| Clock-pin slew (TT) | 60 ps | 37.5 ps | `make signoff ECO=0` |
| Latency, port to port | at most 20 cycles, fixed | 13 cycles, checked on every pixel of every run | bench, all runs |
| Pixel rate at full load | 849.3 Mpixel/s | 850.17 Mpixel/s | bench `+test=workload` |
| Cells | about 50,000 | 49,612 at synthesis, 60,976 placed after the tree and repair | Full pass |
| Utilization over the L | 54% at the start | 53.9% at the floorplan, 63.1% after routing | Full pass |
| Outline | L-shaped, 3:2 box | 200.556 x 133.920 um (26,858 um2), notch 90.2 x 89.4 um | Full pass |
| Flops behind clock gates | at least 92% | 95.3% (6,489 of 6,808) on the final database | `scripts/gating_vt.tcl` in `make signoff ECO=0` |
| SLVT share of cells | at most 28% | 23.4% (14,268 of 60,976) on the final database | `scripts/gating_vt.tcl` in `make signoff ECO=0` |
| Idle power / full load (standard cells, TT) | at most 15% | 13.6% | `scripts/power_ratios.sh` in `make signoff ECO=0` |
| Partial-load power / full load (TT) | at most 55% | 68.1% on total power, 55.2% on standard cells (missed) | same |
| Power at full load (TT) | reported | 47.52 mW, 29.93 mW of it in the SRAMs (estimate) | `make signoff ECO=0` |
| Static IR drop per rail | at most 3% | 2.26% on VSS, 2.22% on VDD (at the SRAMs, estimate) | `make signoff ECO=0` |
| Control outputs after reset | never unknown | none unknown in 500 pixel and 200 fabric cycles after both resets, zero and random inputs | `scripts/xprop_reset.sh` (Icarus) |
| Multiplier operands on invalid cycles | no toggle | no operand of any multiplier changed without a valid pixel in its stage | `scripts/operand_check.sh` on the workload, partial and random runs |
| Scan chains | every flop on a chain, shift clean | 8 chains of 838 to 892 flops shift a pattern clean | `scripts/scan_shift.sh` in `make signoff ECO=0` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | sign-off coverage |

## Known limitations

- Port skew: the tree builder balances gated and free branches with chains of delay buffers, and the free registers behind the pixel ports sit at their ends, about 60 ps after the mean arrival at SS against a limit of 47 ps.
- Partial-load power misses its target. The SRAM model charges every clock edge, and the gain banks' clocks and most stage clock gates keep running between line bursts; gating them is an RTL change that the power figures give the reason for.
- The router left two M4 spacing markers at gain bank pins.
- The ECO's setup repair only sizes and swaps cells, since rebuffering a routed net stops on its missing global route (RSZ-0074). Its detailed routing stopped on DRT-1231 at scan inputs beside resized cells; it now also unroutes the nets of every cell within 1 um of a changed one, but in its one trial that unrouted 11,648 nets and had not finished routing them when this record was written.
- In the cycle in which `pix_rst_n` first falls, the registered `gain_ready` can still be high, so a gain beat completed in that cycle is dropped by the reset. The bench drops `gain_valid` with the reset.
- An error event in the two to four pixel cycles after an ERROR write may be cleared with the old flag; whether the specification's Status and errors section allows that is not settled by a test.
- Two mutants survive because they change nothing that the specification fixes at the ports (a stress block-row register on a block end that cannot differ, and a table write enable that matters only with the clock gates held open in test mode). The commit state machine's default branch and the clear handshake's wait state cannot be reached from the ports with the specified reset lengths.
- The SRAM macros have a typical-only timing view, timed with a 10% derate, so slack, power and IR drop at the macros are estimates.
- The floorplan stage derives the outline from the netlist's cell area; the frozen outline is not yet written into it as fixed figures.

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

## Building and testing

The tools are those installed on the machine: Yosys, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, jq and GNU make, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off and is needed to run the checks.

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/francolin_bic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), `signoff run --early` on the placed database, and shows that the floorplan check fails on a damaged layout.

With the flow stages already built, `make ci` took 7.6 minutes on this machine with `THREADS=4`; from an empty build folder it first runs synthesis through global placement, which took about nine minutes in the full-pass flow run (`THREADS=8`).

`make own-checks` runs the project's own checks on RTL and on a database (four-state reset simulation, multiplier operands, clock-gate and SLVT shares); `make scan-shift` and `make power-ratios` simulate the netlist of a laid-out database (`CHECK_DB`, with `CHECK_SPEF` for power); `make clock-report` gives insertion delay, spread, port-register offsets and clock-pin slew of the final layout at each corner; `make test-own-checks` shows each check failing on its bad input.
`make signoff` rebuilds everything through the GDS and the hand-off views, then runs the whole sign-off (with `--record`, which writes `runs/signoff.csv`) beside the own checks, and fails at the end if any of them failed.
The whole sign-off takes about 17 minutes on this machine; the flow from synthesis to the final database about four hours with `THREADS=8`, half of it in detailed routing.

Stages of the flow are separate make targets (`synth`, `floorplan`, `power`, `global`, `place`, `cts`, `groute`, `route`, `finish`, `eco`, `final`, `gds`, `views`), each saving a database under `build/flow/`; a stage is redone only when the content of its inputs changes.
