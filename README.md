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

## Release 1.2

Release 1.2 adds a level interrupt, `cfg_irq`, and the silicon revision in ID
(0x444D5302), as a functional ECO on release 1.1's routed layout. `make`
rebuilds release 1.1's layout from its commit, `5150175`, checks that its final
DEF has release 1.1's checksum, and takes the new RTL's changed cones into it:
55 cells added, 20 removed, no old cell moved or resized, the `cfg_irq` pin in
a free place on the south edge, every old pin where it was (the specification,
section "Release 1.2: functional ECO"). The release is the layout of commit
`bc0b0bd`, built from a clean checkout with an empty build folder: `make signoff
SIGNOFF_FLAGS=--record` ran the flow, the whole `signoff run` with `--record`,
which ended in **SIGNOFF PASS** (30 checks passed, the frozen check against the
rebuilt release 1.1 layout among them), every own check and the hand-off views,
each read back; `signoff run --release` then gave **SIGNOFF PASS** with the
release bars (31 checks passed). The run record is `runs/017_release_1_2.rst`, with the ECO report
`runs/017_eco_report.rst`; later commits change only records, documents and
the clock power table's generator, which now counts the ECO's leaf buffer with
the configuration clock's tree.

| Release | Commit | What changed | Figures that moved |
|---|---|---|---|
| 1.0 | `18312a8` | First release: flow to GDS, sign-off, own checks and hand-off views (run 013) | |
| 1.1 | `5150175` | Leaves sized for slew, hub drivers, memories clocked 0.3 ns early, scan chains ordered by the clock tree, hold repaired only where it misses, ECO timed with sign-off's corner scaling and run twice (run 014) | hold buffers 2,070 to 811; clock power 12.4 to 9.9 mW; utilization 53.91 to 53.46%; setup +0.630 to +0.667 ns; hold +0.100 to +0.063 ns; skew over every sink 0.274 to 0.457 ns; clock slew 100 to 136 ps |
| 1.2 | `bc0b0bd` | Interrupt `cfg_irq`, IRQ_ENABLE at 0x007, `STATUS.bist_end`, ID revision 0x02, as a functional ECO on release 1.1's routed layout (runs 016 and 017) | utilization 53.46 to 53.48%; clock power 9.893 to 9.897 mW; scan-shift setup +4.405 to +4.303 ns; clk_cfg skew 0.127 to 0.137 ns; every other sign-off figure as in 1.1 |

Release 1.1 and release 1.0 still build from their commits. Clone the project
into a new folder, check out `5150175` (or `18312a8`), make `build/` an empty
folder (or a link to one), and run `make signoff SIGNOFF_FLAGS=--record` there;
`runs/015_release_1_1.rst` and `runs/013_release_1_0.rst` give their figures.
Release 1.2's build rebuilds release 1.1's layout this way by itself, in
`build/rana_dms/base`. The testbench and reference model of releases 1.0 and
1.1 are the same; release 1.2's learned the interrupt.

## Targets and results

Figures from the release run (run 017). The memories' power comes from the
kit's Liberty and is an estimate.

| Target (Rana-DMS Block Implementation Specification) | Limit | Measured | Judged by |
|---|---|---|---|
| Pixel clock, slow corner with OCV, every mode | 8.474 ns | setup +0.667 ns (full), +0.865 ns (binned), +4.303 ns (scan shift); hold +0.063 ns (fast; scan shift +0.077 ns) | sign-off slack |
| Throughput | at least 236 Mpixel/s | 236.0 Mpixel/s | testbench workload |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), 4 lines + 17 (binned) | testbench |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.397 ns `clk_pix`, 0.889 ns `clk_cfg`, every mode | own clock check, clock stage |
| Clock skew, every sink, slow corner | at most 0.6 ns | 0.457 ns `clk_pix` with the 5% late derate, memories included, which are clocked 0.3 ns early on purpose (registers, sign-off: 0.28 ns); 0.137 ns `clk_cfg`, the ECO's new flops included | own clock check, sign-off |
| Utilization | 53% | 53.48% (own bound 52% to 54%; release 1.1: 53.46%, and 53.41% to 53.48% on its placement seeds 2 to 5) | own check, sign-off placement |
| Outline | 3.845 to 3.92 mm2, aspect 1.2 to 1.5 | 3.874 mm2 (2,239.84 x 1,729.66 um), core aspect 1.30 | sign-off goals; floorplan check in CI |
| Static IR drop at full load | 1.6% (2% at 1.25x) | 1.12% (13.4 mV) | sign-off ir |
| Supply strap and via current | DC limits of the kit | worst 53.2% of its limit (VSS Metal1 rail beside the centre tap) | own grid check |
| Blanking standard-cell power | at most 15% of full load | 3.9% | own power check |
| Binned standard-cell power | at most 35% of full load | 31.0% | own power check |
| Flops behind clock gates | at least 90% | 97.4% (5,917 of 6,078) | own gating check |
| SRAM enabled only with a read or write | always | assertion in every SRAM wrapper holds in all runs | testbench |
| Size | about 30,000 cells | 31,253 in the new RTL's synthesis, which the ECO netlist is proved against (release 1.1's layout holds 31,539 synthesized); 30,212 logic cells | sign-off size |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, no TopMetal2 | sign-off routing, own TopMetal2 check |
| Scan | full scan, 8 chains | 8 chains shift clean (7 x 845 or 846, 1 x 160 with the ECO's 7 flops) | own scan check |
| Memory BIST on the final netlist | passes | passes, done after 5,167 clocks of the check's count | own BIST check |
| DRC, LVS, antennas | clean | 0 markers, match, 0 | sign-off |
| Coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 28 of 30 and 19 of 20 mutants caught | sign-off |
| Full-load power (typical) | none | 69.8 mW, of which memories 12.0 mW (estimate) and clock 9.90 mW (limit 10.0 mW) | sign-off power |
| Memory power, slow and fast corners | none | 9.80 mW slow, 15.61 mW fast (estimates, kit's Liberty of each corner) | `make memory-power` |
| Hold buffers, clock stage and ECO | none | 811 (11,189 um2), from release 1.1; the functional ECO needs none | flow logs |
| Interrupt, ID | `cfg_irq` level from a `clk_cfg` flop, causes and enables as the interface document gives | bench compares `cfg_irq` in every `clk_cfg` cycle of every run (12 runs); netlist checks on the final netlist | testbench, own X and BIST checks |
| ECO confined to the change | other cells keep name, master and place | 55 added, 20 removed, 0 moved or resized; placement, clock tree, pins, pin order and outline as release 1.1 but for the listed additions | sign-off frozen, own netlist comparison, ECO report |

### Closed and open

Closed: every check of the sign-off command and every own check passes on the
release layout. Sign-off's frozen check holds release 1.1's placement, clock
tree, pins, pin order and outline but for the ECO's listed additions, and its
equivalence checks prove the ECO netlist against the new RTL's synthesis and
the RTL. The own netlist comparison finds every difference from release 1.1's
final netlist inside the change. The release 1.1 layout behind it was built as
release 1.1 is: the global route runs once in the router's own net order and
stops on any overflow, and the clock stage builds the pixel clock's trunk and
tree by script and stops above 16 levels, 3.0 ns or 0.6 ns of skew at any sink
in any mode (runs 014 and 015).

Open, each recorded with its figure:

* `signoff/pending` holds one row of the project's own, not a sign-off check:
  the ECO thins the utilization margin from 53.46% to 53.48% (bound 53.5%,
  met). The interrupt's flops alone take 0.012 point, and the ECO may remove
  no other cell; three ways of shrinking the change reached +1,069, +762 and
  +713 um2 net (run 017).
* Clock power is 9.897 mW against the limit of 10.0 mW, 0.004 mW over release
  1.1, from the new `clk_cfg` sinks.
* Scan-shift setup slack is +4.303 ns, 0.10 ns under release 1.1's; see run
  017 for the path.
* The router routed again 28 nets outside the change, beside the new cells,
  with their connections unchanged; the ECO report lists them (run 017).
* The bench's interrupt checks allow ranges where the interface document does
  not fix a cycle: the `clk_pix` edge that sets `stream_error` or `bist_drop`
  after the bad beat (up to three edges), the edge that takes a BIST start, and
  whether read data comes from before or after the acknowledge edge. A cause
  of bits 1 or 2 that recurs in the cycle of its clear is checked by sampling
  at six clock phases, not proved. The optional `+strict_in_flight` run reads
  the document's earlier wording on a pixel reset during an access and fails
  on the RTL; the document now states the window (review row AR-15).
* The clock slew at the registers is 136 ps at the typical corner against
  sign-off's limit of 150 ps, since the leaves are sized to the slew plan; the
  ECO leaves it as in release 1.1.
* The hold slack at the fast corner is +0.063 ns, since the ECO now pads to
  its target (65 ps aimed, 50 ps required) and keeps no slack in hand.
* The skew over every sink is 0.457 ns of the 0.6 ns limit, with the memories
  clocked early; the clock stage stops above 0.6 ns on its estimate, which read
  0.44 to 0.51 ns on five seeds.
* The ECO's setup sizing covers only paths under 0.55 ns. On seed 3 the ECO read
  +0.522 ns; only the committed placement is judged by sign-off.
* Three mutants survive with a written argument and no test (run 010):
  `u_map0.read_pending` stuck at 1, `column_valid` without its reset, and
  `rsp_valid` equal to `ack_seen`.
* The own scan check does not check which clock each chain shifts on, and the
  netlist comparison traces removed cells back from register pins only.
* Not checked: the kit's density rules (the block has no metal fill), the
  inside of the memories, which DRC and LVS take as black boxes, dynamic drop,
  and the hand-off models at other input slews than 0.1 ns.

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
| Clock power by class, memory power by corner | `doc/clock_power.rst`, `doc/memory_power.rst` (release 1.0: `runs/clock_power_release_1_0.rst`) |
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
| `make` | release 1.2: release 1.1's layout rebuilt from its commit, the functional ECO and its timing repair, and GDS; `START=rtl` runs this RTL's own full flow (synthesis, floorplan, placement with scan, clock tree, routing, ECO and GDS), with timing reports |
| `make signoff` | the whole `signoff run`, then the own checks and the hand-off views on the final layout (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator |
| `make picture` | the layout pictures |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode), each read back |
| `make pin-order` | `doc/pin_order.csv` from the final layout |
| `make base` | release 1.1's layout, rebuilt from commit `5150175` in `build/rana_dms/base` and checked against its DEF checksum |
| `make netlist-compare`, `make eco-report` | the comparison of the final netlist with release 1.1's, and the ECO report in `build/rana_dms/final/eco_report.rst` |
| `make paths`, `make paths-record` | the worst setup and hold paths of each mode on the final layout, with sign-off's parasitics, and their tables in `runs/012_paths_and_margins.rst` |
| `make integration-figures` | the figure tables of the integration notes, `doc/integration_figures.rst`, from the final layout and its sign-off run |
| `make clock-power`, `make memory-power` | the clock power by class of the tree, `doc/clock_power.rst`, and the memories' power at three corners, `doc/memory_power.rst`, from a sign-off run's folder (`SIGNOFF_OUT`) |

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit message; release 1.2's interrupt changed it
after the bench failed on release 1.1's RTL (run 016).
