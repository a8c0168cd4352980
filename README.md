# Rana-DMS demosaic engine

`rana_dms` is the demosaic engine of the camera processor. It takes the raw
stream of a 3-megapixel phase-detect sensor, two 12-bit pixels a clock, tags
every pixel with its class from a loadable pattern map, and returns two 36-bit
RGB pixels a clock. Masked phase-detect pixels are filled in from neighbours of
their own color, 2x2 same-color clusters use taps of their own, and the missing
colors follow the direction of least change among seven. It is one flat block
in IHP SG13G2 at 118 MHz, with eight 512x64 line memories, two 256x32 map
memories and about 31,000 standard cells, and a register port with a memory
BIST on its own 50 MHz clock.

![Layout of rana_dms](doc/layout.png)

## Targets and results

The figures come from the layout of commit `76d2905`, judged by one whole
`signoff run` that ends in **SIGNOFF PASS** (29 checks passed) and by the
project's own checks for the targets that the command does not measure (run
record `runs/007_signoff_pass.rst`). Power figures use the kit's typical memory
Liberty and are estimates for the memories' share.

| Target (Rana-DMS Block Implementation Specification) | Limit | Measured | Judged by |
|---|---|---|---|
| Pixel clock, slow corner with OCV, every mode | 8.474 ns | setup +0.747 ns, hold +0.078 ns (fast) | sign-off slack |
| Throughput | at least 236 Mpixel/s | 236.0 Mpixel/s | testbench workload |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), 4 lines + 17 (binned) | testbench |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.60 ns | own clock check |
| Clock skew, every sink, slow corner | at most 0.6 ns | 0.37 ns (registers only: 0.35 ns) | own clock check, sign-off |
| Utilization | 53% | 53.64% | own check, sign-off placement |
| Aspect ratio | 1.2 to 1.5 | 1.30 (core 2,199.84 x 1,689.66 um) | floorplan check |
| Static IR drop at full load | 1.6% (2% at 1.25x) | 0.82% (9.84 mV) | sign-off ir |
| Supply strap and via current | DC limits of the kit | worst 31.9% of its limit (VSS Metal1 rail) | own grid check |
| Blanking standard-cell power | at most 15% of full load | 3.3% | own power check |
| Binned standard-cell power | at most 35% of full load | 30.5% | own power check |
| Flops behind clock gates | at least 90% | 97.4% (5,913 of 6,071) | own gating check |
| SRAM enabled only with a read or write | always | assertion in every SRAM wrapper holds in all runs | testbench |
| Size | about 30,000 cells | 31,539 synthesized, 30,423 without buffers and ties | sign-off size |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, no TopMetal2 | sign-off routing, own TopMetal2 check |
| Scan | full scan, 8 chains | 8 chains shift clean (7 x 845 or 846, 1 x 153) | own scan check |
| Memory BIST on the final netlist | passes | passes in 5,167 clocks | own BIST check |
| DRC, LVS, antennas | clean | 0 markers, match, 0 | sign-off |
| Full-load power (typical) | none | 69.8 mW, of which memories 12.0 mW | sign-off power |

No item is open, so the project has no pending list. Not checked: the kit's
density rules and the inside of the memories, which DRC and LVS take as black
boxes.

## Using it

| What | Where |
|---|---|
| Specification, floorplan and clocking | `doc/specification.rst` |
| Ports, registers, stream rules, resets | `doc/interface.rst` |
| Design review table | `doc/design_review.rst` |
| RTL, one module per file | `rtl/` |
| Reference model and testbench | `model/`, `tb/` |
| Constraints, one file per mode | `constraints/` |
| Layout scripts and settings | `flow/` |
| Own checks | `scripts/`, `tests/` |
| Sign-off configuration and open items | `signoff/` |
| Run table and records | `runs/` |
| Tool layer: versions, options, which tool runs each step | `tools/` |

You need the installed tools that `tools/README.rst` lists, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a folder outside the checkout if you want results to
survive a clean checkout.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement with scan, clock tree, routing, ECO and GDS, with timing reports |
| `make signoff` | the whole `signoff run`, then the own checks and the hand-off views on the final layout |
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator |
| `make picture` | the layout pictures |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode), each read back |
| `make pin-order` | `doc/pin_order.csv` from the final layout |
| `make paths` | the worst setup and hold paths of each mode on the final layout, with sign-off's parasitics |

The RTL is frozen. A change to it now needs a reason from a report, a review or
a failing test, named in its commit message.
