# Rana-DMS demosaic engine

Rana-DMS is the demosaic engine of the camera processor. It takes the raw
stream of a phase-detect sensor, two 12-bit pixels a clock, tags every pixel
with its class from a loadable pattern map, and returns two 36-bit RGB pixels a
clock. Masked phase-detect pixels are filled in from neighbours of their own
color, 2x2 same-color clusters use taps of their own, and the missing colors
follow the direction of least change among seven. It is one flat block in IHP
SG13G2 with eight line memories, two 256x32 map memories, about 31,000
standard cells, and a register port with a memory BIST on its own 50 MHz clock.

The same RTL, testbench and flow build two sign-off levels:

| Level | Sensor | Line memories | Pixel clock | State |
|---|---|---|---|---|
| `rana_dms` | 3 megapixels, lines of up to 2,048 pixels | eight 512x64 | 118 MHz in the specification, built as the 130 MHz speed grade | release 1.12: signed off, every target met |
| `rana_dms_4k` | 12 megapixels, lines of up to 4,096 pixels | eight 1024x64 | 118 MHz | release 1.12: signed off, every target met |

`rana_dms_4k` holds `rana_dms` as its core with line memories twice as deep,
so its ports, registers and stream rules are those of `rana_dms`. Its own
floorplan puts the line memories in two bands at the east side.

![Layout of rana_dms_4k, release 1.12](doc/layout_rana_dms_4k.png)

## Targets and results

Release 1.12 is both levels built from commit `068ad0b`, in clean checkouts
with `make DESIGN=... signoff-level SIGNOFF_FLAGS=--record`, recorded at
commit `2ee822e`, with the release bars run on each build (run 044). It has
release 1.10's function. `rana_dms`'s layout is release 1.10's, byte for
byte. `rana_dms_4k`'s layout is release 1.9's routed layout with release
1.10's function put in by a functional ECO and both clock trees sized again on
the routed wires.
`rana_dms` is judged at the speed grade's 7.692 ns and `rana_dms_4k` at
8.474 ns. The memories' power comes from the kit's Liberty and is an
estimate. The release notes give how each figure is judged.

| Target | Limit | `rana_dms`, runs 042 and 044 | `rana_dms_4k`, run 044 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, goals 6 of 6 | PASS, goals 6 of 6 (die area among them) |
| Setup, every mode and corner | +0.10 ns at least | +0.285 ns | +0.358 ns |
| Hold, every mode and corner | +0.05 ns at least | +0.0659 ns | +0.0655 ns |
| Throughput | 236 Mpixel/s (260 for the grade) | 260.0 | 236.0 |
| Latency beyond four lines | 18 clocks | 11 (full), 17 (binned) | 11, 17 |
| Clock insertion delay | 3.0 ns at most | 2.055 ns | 2.561 ns |
| Clock skew over every sink | 0.6 ns at most | 0.494 ns | 0.500 ns |
| Clock slew, registers (typical) / every tree pin (slow) | 150 ps / 0.2 ns | 119.1 / 184.3 ps | 119.5 / 189.0 ps |
| Clock power, full load (typical) | 11.0 mW for the grade, 10.0 mW for `rana_dms_4k` | 10.575 mW | 9.787 mW |
| Utilization | 53%, own bound 52% to 54% | 54.00% | 53.01% |
| Die, aspect 1.2 to 1.5 | `rana_dms_4k`: 5,620,000 to 5,725,000 um2 | 2,239.84 x 1,729.66 um, 1.295 | 2,639.68 x 2,164.36 um (5,713,218 um2), 1.220 |
| Static IR drop at full load | 1.6% | 1.11% | 1.13% |
| Strap current, worst against its limit | within the kit's DC limits | 57.7% | 57.7% |
| Blanking / binned standard-cell power | 15% / 35% of full load | 5.6% / 32.7% | 5.4% / 34.1% |
| Flops behind clock gates | 90% at least | 97.4% | 97.3% |
| Spare groups, reach | 300 um at most | 44, 268.5 um | 56, 277.4 um |
| Hold buffers | 1,000 at most | 810 | 698 |
| Scan, X after reset, BIST on the final netlist | pass | pass | pass |
| DRC, LVS, antennas | clean | 0, match, 0 | 0, match, 0 |
| Equivalence, crossings | pass | pass | pass |
| Coverage; mutants | 90%; 85% of 30, 70% of 20 | 100%; 28/30, 19/20 | 100%; 29/30, 19/20 |
| Register port acknowledge | none; stated in the interface document | 25 `clk_cfg` cycles at most | 25 |
| Full-load power (typical), memories' share | none | 76.8 mW, 13.3 mW (estimate) | 75.7 mW, 15.9 mW (estimate) |

## Closed and open

Closed for both levels at `068ad0b` (run 044): SIGNOFF PASS in the record
run and under the release bars, and every target met, the hand-off views among
them (the timing models within 8.4 ps of the flat layout for `rana_dms` and
7.7 ps for `rana_dms_4k`). `signoff/pending` is empty.

Open:

* Mutants that survive the bench: on `rana_dms` two of all mutants and one
  control mutant, on `rana_dms_4k` one of all mutants (the bank choice of the
  BIST's capture of row 0 word 0, which only a failing map memory can show)
  and one control mutant. Run 044 gives each.
* Not checked: the memories' cycle time, the kit's density rules, the inside
  of the memories, dynamic drop, and the hand-off models at other input slews
  than 0.1 ns.

`rana_dms_4k`'s layout stages up to the detailed route build from a copy of
the RTL that `eco/rana_dms_4k_base.patch` takes back to release 1.9's
configuration registers; the function stage (`scripts/function_patch.py`,
`flow/function_eco.tcl`) then gives that routed layout the present function,
and the clock sizing stage (`flow/clock_sizing.tcl`) sizes both clock trees'
buffers and inverters to their routed loads.

`scripts/eco_compare.py` compares the cells of two final layouts after an ECO.
No stage and no CI step runs it; it served run 031, on the layouts of releases
1.6 and 1.7 (commit `f45d152`).

## Building and using it

You need the installed tools that `tools/README.rst` lists (z3 among them, for the functional patch), the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
`tools/` holds everything that names the tools: versions, options and which
tool runs each step. Targets take the level as `DESIGN` (`rana_dms` unless
given) and build into `build/DESIGN/`; make `build/` a link to a folder outside
the checkout if results should survive a clean checkout.

| Command | What it does |
|---|---|
| `make DESIGN=rana_dms_4k` | the level's flow: synthesis, floorplan, placement with scan, clock tree, routing, ECO and GDS; for `rana_dms_4k` the stages up to the detailed route build from the base's RTL, and the function stage puts in the present function and the clock sizing stage sizes the clock trees before the ECO |
| `make signoff` | both levels: the whole `signoff run`, the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records `runs/signoff.csv`) |
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through placement, equivalence, the early constraint and floorplan checks, for both levels |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode, pin order), each read back |
| `make clock-power`, `make power-kinds` | the clock power by class, and standard-cell power by kind in the full-load, blanking and binned runs |

The Makefile lists every target. No build result is committed.

| What | Where |
|---|---|
| Specification, floorplan and clocking of both levels | `doc/specification.rst` |
| Ports, registers, stream rules, and the differences between the levels | `doc/interface.rst` |
| Integration notes of both levels, pin orders, power tables | `doc/integration.rst`, `doc/pin_order*.csv`, `doc/*clock_power.rst`, `doc/*memory_power.rst` |
| Releases: changes, commits, how to build each, figures | `doc/release_notes.rst` |
| Design review table | `doc/design_review.rst` |
| RTL, reference model and testbench | `rtl/`, `model/`, `tb/` |
| Design descriptions, constraints, layout scripts and level settings | `design.json`, `designs/`, `constraints/`, `flow/` |
| Own checks, sign-off configurations and open items | `scripts/`, `tests/`, `signoff/` |
| Run table and records | `runs/` |
| Tool layer | `tools/` |
