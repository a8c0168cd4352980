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

## Release 1.0

Release 1.0 is the layout of commit `18312a8`, built from a clean checkout with
an empty build folder. One `make signoff` there ran the flow to GDS, the whole
`signoff run` with `--record`, which ended in **SIGNOFF PASS** (29 checks
passed), the project's own checks, all passing, and the hand-off views, each
read back. `signoff run --release` then gave **SIGNOFF PASS** with the release
bars. The run record is `runs/013_release_1_0.rst`; later commits change only
records and documents.

## Targets and results

Figures from the release run (run 013). Power figures use the kit's typical
memory Liberty and are estimates for the memories' share.

| Target (Rana-DMS Block Implementation Specification) | Limit | Measured | Judged by |
|---|---|---|---|
| Pixel clock, slow corner with OCV, every mode | 8.474 ns | setup +0.630 ns (functional), +4.521 ns (scan shift); hold +0.100 ns (fast) | sign-off slack |
| Throughput | at least 236 Mpixel/s | 236.0 Mpixel/s | testbench workload |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), 4 lines + 17 (binned) | testbench |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.293 ns, every mode | own clock check, clock stage |
| Clock skew, every sink, slow corner | at most 0.6 ns | 0.274 ns with the 5% late derate, memories included (registers without derate: 0.261 ns) | own clock check, sign-off |
| Utilization | 53% | 53.91% (own bound 52% to 54%) | own check, sign-off placement |
| Outline | 3.845 to 3.92 mm2, aspect 1.2 to 1.5 | 3.874 mm2 (2,239.84 x 1,729.66 um), core aspect 1.30 | sign-off goals; floorplan check in CI |
| Static IR drop at full load | 1.6% (2% at 1.25x) | 1.05% (12.6 mV) | sign-off ir |
| Supply strap and via current | DC limits of the kit | worst 73.2% of its limit (VSS Metal1 rail beside the centre tap) | own grid check |
| Blanking standard-cell power | at most 15% of full load | 3.5% | own power check |
| Binned standard-cell power | at most 35% of full load | 30.6% | own power check |
| Flops behind clock gates | at least 90% | 97.4% (5,913 of 6,071) | own gating check |
| SRAM enabled only with a read or write | always | assertion in every SRAM wrapper holds in all runs | testbench |
| Size | about 30,000 cells | 31,539 synthesized, 30,423 without buffers and ties | sign-off size |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, no TopMetal2 | sign-off routing, own TopMetal2 check |
| Scan | full scan, 8 chains | 8 chains shift clean (7 x 845 or 846, 1 x 153) | own scan check |
| Memory BIST on the final netlist | passes | passes, done after 5,167 clocks of the check's count | own BIST check |
| DRC, LVS, antennas | clean | 0 markers, match, 0 | sign-off |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 28 of 30 and 19 of 20 mutants caught | sign-off |
| Full-load power (typical) | none | 72.7 mW, of which memories 12.0 mW (estimate) and clock 12.4 mW | sign-off power |

### Closed and open

Closed: every check of the sign-off command and every own check passes on the
release layout, with no pending item, so the project has no pending list. The
global route runs once in the router's own net order and stops on any
overflow; the clock stage builds the pixel clock's trunk and tree by script,
as the specification plans it, and stops above 16 levels, 3.0 ns or 0.6 ns of
skew at any sink in any mode.

Open, each recorded with its figure:

* Utilization is 53.91%, 0.09 points inside the own bound of 54%; placement
  seed 3 of the same netlist gives 54.16% and would fail it (run 009). The
  scripted clock tree needs about 850 more hold buffers than the tree
  builder's did (2,068 against 1,217).
* Global placement seed 3 overflowed the global route by one Metal3 track in
  two gcells before the clock tree change and routed clean after it (runs 008
  and 009); the committed seed routes clean. The strap columns keep about five
  vertical tracks fewer than other columns.
* Three mutants survive with a written argument and no test (run 010):
  `u_map0.read_pending` stuck at 1, `column_valid` without its reset, and
  `rsp_valid` equal to `ack_seen`.
* Not checked: the kit's density rules (the block has no metal fill), the
  inside of the memories, which DRC and LVS take as black boxes, dynamic drop,
  and the hand-off models at other input slews than 0.1 ns.
* The memories' power at the slow and fast corners has no limit. From the
  kit's Liberty of each corner with the full-load activity it is 9.8 mW slow
  and 15.6 mW fast, against 12.0 mW typical (`doc/memory_power.rst`).

## Hand-off

`make handoff` builds the views into `build/handoff/` from the final layout,
and `make signoff` builds them too. None is committed.

| View | File |
|---|---|
| GDS, merged with the kit's cell and memory layouts | `rana_dms.gds` |
| LEF abstract: outline, pins, obstructions on Metal1 to Metal5 and TopMetal1, TopMetal1 supply taps, antenna figures | `rana_dms.lef` |
| Liberty timing models, slow, typical and fast, with port arcs, capacitances, area and clock insertion delay | `rana_dms_<corner>.lib` |
| Netlist without and with physical-only cells | `rana_dms.v`, `rana_dms_physical.v` |
| SPEF, slow, typical and fast | `rana_dms_<corner>.spef` |
| Stand-alone SDC of each mode | `rana_dms_func_full.sdc`, `rana_dms_func_binned.sdc`, `rana_dms_scan_shift.sdc` |
| Pin order | `pin_order.csv`, equal to the committed `doc/pin_order.csv` |

Each view is read back: the LEF and the Liberty models into the layout
tool on a top that instantiates the block, and the models' port arcs against
the flat timing of the final layout at each corner, within 10 ps. The
integration notes, `doc/integration.rst`, give the outline and pins, clock
entry and insertion delay, resets, supply taps and currents, what the chip's
grid must provide, scan, the BIST and the power figures.

## Using it

| What | Where |
|---|---|
| Specification, floorplan and clocking | `doc/specification.rst` |
| Ports, registers, stream rules, resets | `doc/interface.rst` |
| Design review table | `doc/design_review.rst` |
| Integration notes and pin order | `doc/integration.rst`, `doc/pin_order.csv` |
| Clock power by class, memory power by corner | `doc/clock_power.rst`, `doc/memory_power.rst` |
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
| `make signoff` | the whole `signoff run`, then the own checks and the hand-off views on the final layout (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator |
| `make picture` | the layout pictures |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode), each read back |
| `make pin-order` | `doc/pin_order.csv` from the final layout |
| `make paths`, `make paths-record` | the worst setup and hold paths of each mode on the final layout, with sign-off's parasitics, and their tables in `runs/012_paths_and_margins.rst` |
| `make integration-figures` | the figure tables of the integration notes, `doc/integration_figures.rst`, from the final layout and its sign-off run |
| `make clock-power`, `make memory-power` | the clock power by class of the tree, `doc/clock_power.rst`, and the memories' power at three corners, `doc/memory_power.rst`, from a sign-off run's folder (`SIGNOFF_OUT`) |

The RTL is frozen. A change to it now needs a reason from a report, a review or
a failing test, named in its commit message.
