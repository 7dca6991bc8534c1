# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Placement of the trial netlist](runs/trial_netlist_place.png)

**Status: not signed off.** The RTL passes its self-checking bench bit-exactly (nine runs), with coverage and mutants passing in sign-off, and the design has been placed at 941 ps with -6.4 ps of worst setup slack.
The clock tree and global routing have been run once (run record, First route); detailed routing, GDS and a whole sign-off run have not been completed, and no figure of the table below comes from a routed layout.
Open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock (pix_clk, SS, 5% OCV, 28 ps uncertainty) | 941 ps | worst setup slack -6.4 ps after placement, estimated wires, ideal clocks | trial netlist (`runs/trial_netlist.rst`) |
| Clock after the tree and global routing | 941 ps, hold at FF | setup -101.5 ps at SS, hold +5.5 ps at FF, 0 overflow (estimates; macros typical-only) | first route (`runs/first_route.rst`) |
| Latency, port to port | at most 20 cycles, fixed | 13 cycles, checked on every pixel of every run | bench, all runs |
| Pixel rate at full load | 849.3 Mpixel/s | 850.17 Mpixel/s | bench `+test=workload` |
| Cells | about 50,000 | 52,722 at synthesis (TAPS 4), 57,741 after scan and repair | `runs/taps_trial.rst`, trial netlist |
| Utilization over the L | 54% at the start | 54.0% at the floorplan (box 204.12 x 136.08 um) | trial netlist |
| Flops behind clock gates | at least 92% | 95.3% at synthesis | `runs/taps_trial.rst` |
| SLVT share of cells | at most 28% | 18.1% after placement | trial netlist |
| Idle power / full load | at most 15% | not measured yet | |
| Partial-load power / full load | at most 55% | not measured yet | |
| Static IR drop per rail | at most 3% | not measured yet | |
| Control outputs after reset | never unknown | none unknown in 500 pixel and 200 fabric cycles after both resets, zero and random inputs | `scripts/xprop_reset.sh` (Icarus) |
| Multiplier operands on invalid cycles | no toggle | no operand of any multiplier changed without a valid pixel in its stage | `scripts/operand_check.sh` on the workload, partial and random runs |

## Known limitations

- The worst setup paths after the clock tree start at ports and end at clock gates, which are clocked about 300 ps ahead of the registers' mean arrival: `pix_rst_n` into the enable of the stress unit's coarse clock gate (-101.5 ps), and `gain_data[63]` into an ingest gate enable and the row count (-63.9 ps). Both are set by the RTL. Since that run the stress unit's gate takes a registered copy of the reset, which the bench, coverage and mutants pass but which has not been through the tree yet; `gain_data[63]` is not changed yet.
- In the cycle in which `pix_rst_n` first falls, the registered `gain_ready` can still be high, so a gain beat completed in that cycle is dropped by the reset. The bench drops `gain_valid` with the reset.
- Two mutants survive because they change nothing that the specification fixes at the ports (a stress block-row register on a block end that cannot differ, and a table write enable that matters only with the clock gates held open in test mode).
- The SRAM macros have a typical-only timing view, timed with a 10% derate, so slack on paths through them is an estimate.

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

It runs `signoff run signoff/francolin_bic.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), `signoff run --early` on the placed database, and shows that the floorplan check fails on a damaged layout.

On this machine `make ci` took 14 minutes with `THREADS=4`.
`make own-checks` runs the project's own checks (four-state reset simulation, multiplier operands, clock-gate and SLVT shares), and `make test-own-checks` shows each of them failing on its bad input.
`make signoff` rebuilds everything through the GDS and runs the whole sign-off and the own checks; it has not yet been run to its end.

Stages of the flow are separate make targets (`synth`, `floorplan`, `power`, `global`, `place`, `cts`, `route`, `finish`, `eco`, `final`, `gds`, `views`), each saving a database under `build/flow/`; a stage is redone only when the content of its inputs changes.
