# Rana-DMS demosaic engine

Rana-DMS is the demosaic engine of the camera processor. It takes the raw
stream of a phase-detect sensor, two 12-bit pixels a clock, tags every pixel
with its class from a loadable pattern map, and returns two 36-bit RGB pixels a
clock. Masked phase-detect pixels are filled in from neighbours of their own
color, 2x2 same-color clusters use taps of their own, and the missing colors
follow the direction of least change among seven. It is one flat block in IHP
SG13G2 with eight line memories, two 256x32 map memories, about 32,000
standard cells, and a register port with a memory BIST on its own 50 MHz clock.

The same RTL, testbench and flow build two sign-off levels:

| Level | Sensor | Line memories | Pixel clock | State |
|---|---|---|---|---|
| `rana_dms` | 3 megapixels, lines of up to 2,048 pixels | eight 512x64 | 118 MHz in the specification, built as the 130 MHz speed grade | release 1.7 from commit `f45d152`, signed off in full (run 032); this checkout's base layout signed off again against release 1.7's targets (run 035) |
| `rana_dms_4k` | 12 megapixels, lines of up to 4,096 pixels | eight 1024x64 | 118 MHz | release 1.8 in progress: RTL frozen, first full pass SIGNOFF PASS with two own checks missed (run 034) |

`rana_dms_4k` holds `rana_dms` as its core with line memories twice as deep,
so its ports, registers and stream rules are those of `rana_dms`. Its own
floorplan puts the line memories in two bands at the east side.

![Layout of rana_dms_4k, run 034](doc/layout_rana_dms_4k.png)

## Targets and results

The figures come from three runs, each a clean checkout built with `make
DESIGN=... signoff-level SIGNOFF_FLAGS=--record THREADS=8`: release 1.7 from
commit `f45d152` (run 032), and both levels from commit `7947437` (runs 034 and
035). `rana_dms` is judged at the speed grade's 7.692 ns and `rana_dms_4k` at
8.474 ns. The memories' power comes from the kit's Liberty and is an
estimate. The release notes give every figure of release 1.7 with the check
that judges it; the run records give the others.

| Target | Limit | `rana_dms` release 1.7, run 032 | `rana_dms` this checkout, run 035 | `rana_dms_4k`, run 034 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, goals 6 of 6 | PASS, goals 6 of 6 | PASS, goals 4 of 4 |
| Setup, every mode and corner | +0.10 ns at least | +0.220 ns | +0.308 ns | +0.277 ns |
| Hold, every mode and corner | +0.05 ns at least | +0.0654 ns | +0.0659 ns | +0.0657 ns |
| Throughput | 236 Mpixel/s (260 for the grade) | 260.0 | 260.0 | 236.0 |
| Latency beyond four lines | 18 clocks | 11 (full), 17 (binned) | 11, 17 | 11, 17 |
| Clock insertion delay | 3.0 ns at most | 2.140 ns | 2.008 ns | 2.444 ns |
| Clock skew over every sink | 0.6 ns at most | 0.553 ns | 0.489 ns | 0.525 ns |
| Clock slew, registers (typical) / every tree pin (slow) | 150 ps / 0.2 ns | 124.8 / 191.3 ps | 119.9 / 187.0 ps | 116.7 / **226.8 ps**, missed at 7 pins |
| Clock power, full load (typical) | 11.0 mW for the grade, 10.0 mW for `rana_dms_4k` | 10.459 mW | 10.604 mW | **11.463 mW**, missed |
| Utilization | 53%, own bound 52% to 54% (54% for `rana_dms`) | 53.85% | 53.89% | 53.10% |
| Die, aspect 1.2 to 1.5 | | 2,239.84 x 1,729.66 um, 1.295 | the same | 2,639.68 x 2,164.36 um, 1.220 |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 1.14% | 1.11% | 1.12% |
| Strap current, worst against its limit | within the kit's DC limits | 48.9% | 55.0% | 48.5% |
| Blanking / binned standard-cell power | 15% / 35% of full load | 5.5% / 32.4% | 5.4% / 32.4% | 6.7% / 34.9% |
| Flops behind clock gates | 90% at least | 97.4% | 97.3% | 97.3% |
| Spare groups, reach | 300 um at most | 44, 268.5 um | 44, 268.5 um | 56, 275.8 um |
| Hold buffers | 1,000 at most | 695 | 677 | 899 |
| Scan, X after reset, BIST on the final netlist | pass | pass | pass | pass |
| DRC, LVS, antennas | clean | 0, match, 0 | 0, match, 0 | 0, match, 0 |
| Equivalence, crossings | pass | pass | pass | pass |
| Coverage; mutants | 90%; 26 of 30, 14 of 20 | 100%; 28/30, 19/20 | 100%; 28/30, 19/20 | 100%; 30/30, 19/20 |
| Full-load power (typical), memories' share | none | 76.6 mW, 13.3 mW (estimate) | 76.6 mW, 13.3 mW (estimate) | 78.1 mW, 15.9 mW (estimate) |

## Closed and open

Closed: release 1.7 of `rana_dms` is signed off in full (run 032).
`rana_dms` from this checkout, a new base layout since the line memories'
instance paths carry a generate scope, ends in SIGNOFF PASS with every own
check passing against every target of release 1.7 (run 035). The derivative's
RTL is frozen (specification, section "The 4,096-pixel derivative rana_dms_4k
(release 1.8)"), and its first full pass ends in SIGNOFF PASS with the margins
as goals (run 034).

Open, each listed in `signoff/pending` with its figure:

* `rana_dms_4k`'s clock power is 11.463 mW against its bound of 10.0 mW.
* `rana_dms_4k`'s clock slew at the slow corner is up to 226.8 ps at 7 of
  7,955 tree pins, against 0.2 ns.

So `rana_dms_4k` is not signed off. Also open or not checked:

* The derivative's die area is to join its locked limits as a goal, and its
  bench and model are to be locked, for the closure.
* The derivative's integration notes, integration figures and release bars
  (`--release`) are not written or run; its hand-off views are built and read
  back by `make signoff`.
* Four mutants survive the bench: on `rana_dms` two of all mutants and one
  control mutant, on `rana_dms_4k` one control mutant. Run 034 gives each
  and why no test at the ports sees it.
* Not checked, as in release 1.7: the memories' cycle time, the kit's
  density rules, the inside of the memories, dynamic drop, and the hand-off
  models at other input slews than 0.1 ns. The release notes list release
  1.7's own open items.

## Building and using it

You need the installed tools that `tools/README.rst` lists, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`tools/` holds everything that names the tools: versions, options and which
tool runs each step. The layout, sign-off and own-check targets take the level
as `DESIGN` (`rana_dms` unless given) and build into `build/DESIGN/`. Make `build/` a link to a
folder outside the checkout if you want results to survive a clean checkout.

| Command | What it does |
|---|---|
| `make DESIGN=rana_dms_4k` | the level's full flow: synthesis, floorplan with its pins, placement with scan, clock tree, global and detailed routing, ECO and GDS, with timing reports |
| `make signoff` | builds and signs off both levels: for each, the whole `signoff run` of `signoff/DESIGN.toml` on the final layout, the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make ci` | the test command, for both levels: lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator, at the level's design description's period or at `PERIOD_NS` |
| `make cross-level-bench` | each level's bench against the other level's top, where some run must fail |
| `make route-trial` | a global route trial of the placed layout with setup repair, read paths and overflow by region |
| `make endpoints`, `make stage-report` | setup endpoints by kind on the placement, and slack, clock arrival, skew and slew of a clock or global route stage, for a trial |
| `make clock-check`, `make spare-check`, `make power-check` | single own checks on the final layout |
| `make clock-power`, `make clock-power-estimate` | the clock power by class, on the routed layout or on a global-routed stage |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode, pin order), each read back |
| `make picture` | the layout pictures and the maps of the spare groups and the pixel clock tree |

The Makefile lists every target. None of the build results is committed.

| What | Where |
|---|---|
| Specification, floorplan and clocking of both levels | `doc/specification.rst` |
| Ports, registers, stream rules, resets, and the differences between the levels | `doc/interface.rst` |
| Design review table | `doc/design_review.rst` |
| Releases: changes, commits, how to build each, figures | `doc/release_notes.rst` |
| Integration notes of release 1.7, and each level's pin order | `doc/integration.rst`, `doc/pin_order.csv`, `doc/pin_order_rana_dms_4k.csv` |
| Clock power by class and memory power by corner, release 1.7 | `doc/clock_power.rst`, `doc/memory_power.rst` |
| RTL, one module per file | `rtl/` |
| Reference model and testbench | `model/`, `tb/` |
| Each level's design description | `design.json`, `designs/` |
| Constraints, one file per mode and level | `constraints/` |
| Layout scripts, and each level's settings | `flow/`, `flow/DESIGN/` |
| Own checks | `scripts/`, `tests/` |
| Sign-off configurations and open items | `signoff/` |
| Run table and records | `runs/` |
| Tool layer | `tools/` |
