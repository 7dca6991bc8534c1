# francolin-bic

francolin-bic is the OLED burn-in compensation block of a tablet display driver.
It handles one pixel per clock at 1.0625 GHz: it weights each pixel's stress into per-block sums that leave on a stream to the compensation-memory controller, and it multiplies each pixel by a gain interpolated from per-block gains that the controller sends back.
It is hardened flat on ASAP7 in an L-shaped outline with six SRAM macros, about 50,000 cells.

![Placement of the trial netlist](runs/trial_netlist_place.png)

**Status: not signed off.** The design has been taken through placement at 941 ps.
Clock tree, routing, GDS and a whole sign-off run have not been done yet, and several bench runs still fail (see below and `signoff/pending`).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock (pix_clk, SS, 5% OCV, 28 ps uncertainty) | 941 ps | worst setup slack -6.4 ps after placement, estimated wires, ideal clocks | trial netlist (`runs/trial_netlist.rst`) |
| Latency, port to port | at most 20 cycles, fixed | 13 cycles for every pixel | bench `+test=workload` |
| Pixel rate at full load | 849.3 Mpixel/s | 850.17 Mpixel/s | bench `+test=workload` |
| Cells | about 50,000 | 52,722 at synthesis (TAPS 4), 57,741 after scan and repair | `runs/taps_trial.rst`, trial netlist |
| Utilization over the L | 54% at the start | 54.0% at the floorplan (box 204.12 x 136.08 um) | trial netlist |
| Flops behind clock gates | at least 92% | 95.3% at synthesis | `runs/taps_trial.rst` |
| SLVT share of cells | at most 28% | 18.1% after placement | trial netlist |
| Idle power / full load | at most 15% | not measured yet | |
| Partial-load power / full load | at most 55% | not measured yet | |
| Static IR drop per rail | at most 3% | not measured yet | |
| Multiplier operands on invalid cycles | no toggle | stage registers load only on valid; no check yet | |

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

Stages of the flow are separate make targets (`synth`, `floorplan`, `power`, `global`, `place`), each saving a database under `build/flow/`; a stage is redone only when the content of its inputs changes.
