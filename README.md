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
| `rana_dms` | 3 megapixels, lines of up to 2,048 pixels | eight 512x64 | 118 MHz in the specification, built as the 130 MHz speed grade | release 1.7 from commit `f45d152`, signed off in full (run 032) |
| `rana_dms_4k` | 12 megapixels, lines of up to 4,096 pixels | eight 1024x64 | 118 MHz | release 1.8, not yet built |

`rana_dms_4k` holds `rana_dms` as its core with line memories twice as deep,
so its ports, registers and stream rules are those of `rana_dms`. Its own
floorplan puts the line memories in two bands at the east side.

![Layout of rana_dms, release 1.7](doc/layout.png)

## Targets and results

The figures of `rana_dms` are release 1.7's, from run 032: a clean checkout of
commit `f45d152`, `make signoff SIGNOFF_FLAGS=--record THREADS=8` and then
`signoff run --release` on the same build. They are judged at the speed
grade's 7.692 ns. `rana_dms_4k` has no measured figure yet, and its column
gives the plan's figure where there is one (the specification, section "The
4,096-pixel derivative rana_dms_4k (release 1.8)"). The memories' power comes
from the kit's Liberty and is an estimate. The release notes give every figure
of release 1.7 with the check that judges it.

| Target | Limit | `rana_dms`, run 032 | `rana_dms_4k` |
|---|---|---|---|
| Setup, every mode, slow corner | +0.10 ns at least | +0.220 ns at 7.692 ns | not yet built; read paths planned at about +0.23 ns at 8.474 ns |
| Hold, every mode, fast corner | +0.05 ns at least | +0.0654 ns | not yet built |
| Throughput | 236 Mpixel/s (260 for the grade) | 260.0 Mpixel/s | planned 236 Mpixel/s |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), + 17 (binned) | planned 4 lines + 11 and + 17 |
| Clock insertion delay | 3.0 ns at most | 2.140 ns | planned about 2.6 ns |
| Clock skew over every sink | 0.6 ns at most | 0.553 ns | not yet built |
| Clock slew | 150 ps at the registers (typical), 0.2 ns at every tree pin (slow) | 125 ps, 191.3 ps | not yet built |
| Clock power, full load (typical) | 11.0 mW for the grade, 10.0 mW for `rana_dms_4k` | 10.459 mW | not yet built |
| Utilization | 53%, own bound 52% to 54% | 53.85% | planned 53% |
| Outline | aspect 1.2 to 1.5 | die 2,239.84 x 1,729.66 um (3.874 mm2), aspect 1.30 | planned die about 2,640 x 2,167 um (5.72 mm2), aspect 1.218 |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 1.14% | planned near 1.14% |
| Strap current | within the kit's DC limits | 48.9% of its limit at worst | not yet built |
| Blanking standard-cell power | 15% of full load at most | 5.5% | not yet built |
| Binned standard-cell power | 35% of full load at most | 32.4% | not yet built |
| Flops behind clock gates | 90% at least | 97.4% | not yet built |
| Spare groups | every logic cell within 300 um | 44 groups, 268.5 um at most | not yet built |
| Hold buffers | 1,000 at most | 695 | not yet built |
| Scan | full scan, 8 chains | 8 chains shift clean | not yet built |
| Memory BIST on the final netlist | passes | passes, 5,125 clocks | not yet built; 10,245 clocks |
| DRC, LVS, antennas | clean | 0, match, 0 | not yet built |
| Testbench, coverage, mutants | every run; 90%, 85%, 70% | 24 of 24; lines and branches 100%; 28 of 30 and 19 of 20 | not yet built |
| Equivalence | final netlist equals the RTL | proved | not yet built |
| Size | about 30,000 cells | 31,301 synthesized | not yet built |
| Full-load power (typical) | none | 76.6 mW at 130 MHz, memories 13.3 mW (estimate) | not yet built |

## Closed and open

Closed for `rana_dms`: the release runs of `f45d152` end in SIGNOFF PASS in
the record run and under the release bars, with the grade's margins judged as
goals (goals 6 of 6), and every own check passes (run 032). Release 1.7 is
signed off in full.

Open for `rana_dms`, each with its figure (the release notes, section "Closed
and open at release 1.7", give the whole list):

* `rana_dms` from this checkout is a new base layout, since the line memories'
  instance paths change. It is to be signed off again against every target of
  release 1.7 and compared with run 032. That run is planned.
* The hand-off abstract's antenna figures of 12 `s_axis_tdata` pins differ
  from release 1.6's (run 032).
* The memories lead their read registers by 0.234 to 0.392 ns against the
  planned 0.40 ns, because the skew bound over every sink sets their clocks
  (run 030).
* The project's own equivalence run does not take a netlist with clock gate
  clones. It proves the placed netlist, and sign-off proves the final one.
* Not checked: the memories' cycle time at 7.692 ns, the kit's density rules,
  the inside of the memories, dynamic drop, and the hand-off models at other
  input slews than 0.1 ns.

Open for `rana_dms_4k`: every target, since it is not yet built. Its RTL, the
bench and model for both levels, and its floorplan, pins, grid, placement
regions, spare plan and clock tree are being written, and no run of it is
recorded. Its RTL freeze is
declared at the commit that records its first full pass, and its outline
joins its locked limits then.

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
| `make bench-sim` | every testbench run on the RTL in the four-state simulator, at `design.json`'s period or at `PERIOD_NS` |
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
| Integration notes and pin order | `doc/integration.rst`, `doc/pin_order.csv` |
| Clock power by class, memory power by corner | `doc/clock_power.rst`, `doc/memory_power.rst` |
| RTL, one module per file | `rtl/` |
| Reference model and testbench | `model/`, `tb/` |
| Each level's design description | `design.json`, `designs/` |
| Constraints, one file per mode and level | `constraints/` |
| Layout scripts, and each level's settings | `flow/`, `flow/DESIGN/` |
| Own checks | `scripts/`, `tests/` |
| Sign-off configurations and open items | `signoff/` |
| Run table and records | `runs/` |
| Tool layer | `tools/` |
