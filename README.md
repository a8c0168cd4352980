# Rana-DMS demosaic engine

`rana_dms` is the demosaic engine of the camera processor. It takes the raw
stream of a 3-megapixel phase-detect sensor, two 12-bit pixels a clock, tags
every pixel with its class from a loadable pattern map, and returns two 36-bit
RGB pixels a clock. Masked phase-detect pixels are filled in from neighbours of
their own color, 2x2 same-color clusters use taps of their own, and the missing
colors follow the direction of least change among seven. It is one flat block
in IHP SG13G2, specified at 118 MHz and built since release 1.3 as a 130 MHz
speed grade, with eight 512x64 line memories, two 256x32 map memories and about
32,000 standard cells, and a register port with a memory BIST on its own
50 MHz clock. From release 1.4 the layout carries spare cells and revision
cells, so that a later functional change can be made in metal alone.

![Layout of rana_dms](doc/layout.png)

## Release 1.4: an ECO-ready base of the 130 MHz grade

Release 1.4 is a new base layout of the 130 MHz grade with the function,
registers, ID (0x444D5302), outline, macro places, pins and pin order of
release 1.3 (the specification, section "ECO readiness (release 1.4)"):

* 44 spare groups of 14 cells (two scan flops, eleven gates and a tie cell,
  237.7 um2 each): a 7 by 4 grid over the logic band, three in each line
  memory channel and four at the register block, two of them on `clk_cfg`.
  Every spare input is tied low and every output open. Each spare flop is a
  sink of the clock tree on the gated net of the nearest functional flop of
  its domain, and no spare is on a scan chain. The flow sets the groups on
  legal sites at their points after the first global placement and holds
  them, and every stage counts them (`check_spares`). `doc/spare_map.png`
  marks them.
* Revision cells: ID[7:0] comes from a tie pair per bit in `dms_revision`,
  kept through synthesis and set in one row beside the register read
  multiplexer, so a metal change can set another revision. This is the one
  RTL change; the bench still reads 0x444D5302, and the equivalence checks
  hold.
* An own spare check (`make spare-check`, in `make signoff`) holds the final
  layout to the plan's counts, ties, clocks, places and reach, and the CI
  floorplan check holds the counts and places on the placed layout.

A trial to the global route (run 024) came first: groups left to the
legalizer drifted onto the channels' bus tracks and the route came out one
track short in one gcell, so the groups are now set and held before the logic
is legalized.

Release 1.4 is the current release, built from commit `c7e4f07` (run 025).
From a clean checkout of `c7e4f07` with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` ended the whole `signoff run` in **SIGNOFF
PASS** (29 checks), and `signoff run signoff/rana_dms.toml --release` on the
same build ended in **SIGNOFF PASS** under the release bars (30 checks, the
record check included). Every own check passed, the spare check included, but
the grade's clock power bound: the tree draws 11.210 mW against 11.0 mW, so
`make signoff` ends with an error on that check alone. The hand-off views were
built from this run and read back; the LEF's pins equal release 1.3's but for
their antenna figures. By the project's rule the design counts as signed off
only when every own check passes too, so release 1.4, like release 1.3, is not
signed off in full: it is handed over with the clock power bound missed and
listed. Later commits change only records, documents and the generator of the
integration figures, which takes the scan check's new netlist reader (run 025).

| Release | Commit | What changed | Figures that moved |
|---|---|---|---|
| 1.0 | `18312a8` | First release: flow to GDS, sign-off, own checks and hand-off views (run 013) | |
| 1.1 | `5150175` | Leaves sized for slew, hub drivers, memories clocked 0.3 ns early, scan chains ordered by the clock tree, hold repaired only where it misses, ECO timed with sign-off's corner scaling and run twice (run 014) | hold buffers 2,070 to 811; clock power 12.4 to 9.9 mW; utilization 53.91 to 53.46%; setup +0.630 to +0.667 ns; hold +0.100 to +0.063 ns; skew over every sink 0.274 to 0.457 ns; clock slew 100 to 136 ps |
| 1.2 | `bc0b0bd` | Interrupt `cfg_irq`, IRQ_ENABLE at 0x007, `STATUS.bist_end`, ID revision 0x02, as a functional ECO on release 1.1's routed layout (runs 016 and 017) | utilization 53.46 to 53.48%; clock power 9.893 to 9.897 mW; scan-shift setup +4.405 to +4.303 ns; clk_cfg skew 0.127 to 0.137 ns; every other sign-off figure as in 1.1 |
| 1.3 (clock power bound missed) | `34b4ec0` (layout of `91a717b`) | 130 MHz speed grade from the RTL: pins from the committed pin order, compare gates in the channels, density 0.46, read registers 0.40 ns after their memory (runs 018 to 021); testbench at any pixel clock period (run 022); release run (run 023), clock power bound of 11.0 mW missed | pixel clock 8.474 to 7.692 ns; setup +0.667 to +0.231 ns; scan-shift setup +4.303 to +3.960 ns; clock power 9.897 to 11.318 mW; power 69.75 to 77.23 mW; IR drop 1.12 to 1.25%; utilization 53.48 to 53.60%; hold buffers 811 to 840; skew over every sink 0.457 to 0.465 ns; bench throughput figure 236.0 to 260.0 Mpixel/s |
| 1.4 (clock power bound missed) | `c7e4f07` | 44 spare groups and the revision cells, a new base layout of the 130 MHz grade with the same function, pins and outline (trial run 024, release run 025) | setup +0.231 to +0.218 ns; scan-shift setup +3.960 to +3.758 ns; hold +0.064 to +0.065 ns; utilization 53.60 to 53.80%; hold buffers 840 to 866; clock power 11.318 to 11.210 mW; power 77.23 to 77.06 mW; IR drop 1.25 to 1.10%; skew over every sink 0.465 to 0.508 ns; synthesized cells 32,496 to 31,271 |

Each release builds from its commit. Clone the project into a new folder,
check out `18312a8`, `5150175`, `bc0b0bd`, `34b4ec0` or `c7e4f07`, make
`build/` an empty folder (or a link to one), and run `make signoff
SIGNOFF_FLAGS=--record` there, then `signoff run signoff/rana_dms.toml
--release` on the same build; runs 013, 015, 017, 023 and 025 give their
figures. Release 1.2's build rebuilds release 1.1's layout from its commit by
itself. Releases 1.3 and 1.4 share the reference model and the testbench
(run 022), and the lock check compares a checkout with those locked files, so
1.3 and 1.4 pass it; in a checkout of 1.0, 1.1 or 1.2 it fails on the
testbench (and on the model for 1.0 and 1.1), and those releases were not
built again for 1.4.

## Release 1.3: the 130 MHz speed grade

Release 1.3 runs the pixel clock at 130 MHz (7.692 ns) in both functional
modes, pin for pin with release 1.2: the same RTL, registers and interrupt
(ID stays 0x444D5302), outline, macro places, pins and pin order, with
`clk_cfg` at 50 MHz and scan shift at 25 MHz. It is a new implementation from
the RTL (the specification, section "Speed grade: 130 MHz (release 1.3)").
A trial of the unchanged RTL at 7.692 ns (run 018) found that sizing in the
existing stages closes the lanes, so no pipeline stage was added and the RTL is
unchanged; the flow lets the read data's compare gates into the line memory
channels, places at a density of 0.46, and clocks each line memory's read
registers 0.40 ns after the memory. Its release run from a clean checkout of
`34b4ec0` (run 023) ended in SIGNOFF PASS in the record run and under the
release bars, with the clock power bound of 11.0 mW missed at 11.318 mW.

## Targets and results

Figures from run 025, the release run: a clean checkout of commit `c7e4f07`
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record THREADS=8`
and then `signoff run --release` on the same build. The clock power attempts
of release 1.3 are run 020. The memories' power comes from the kit's Liberty
and is an estimate. The specification's pixel clock is 118 MHz; release 1.4
is judged at the speed grade's 130 MHz.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 118 MHz (8.474 ns) in the specification; 130 MHz (7.692 ns) for the grade, with at least +0.10 ns of setup in each functional mode | setup +0.218 ns (full and binned), +3.758 ns (scan shift); hold +0.065 ns (fast, every mode), target at least +0.05 ns | sign-off slack at 7.692 ns |
| Throughput | at least 236 Mpixel/s; 260 Mpixel/s for the grade | 260.0 Mpixel/s as the bench prints it at 7.692 ns, 2.000 pixels per clock | own throughput check on the bench's workload figure at design.json's clock |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), 4 lines + 17 (binned) | testbench at 7.692 ns |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.277 ns `clk_pix`, 0.880 ns `clk_cfg`, every mode | own clock check |
| Clock skew, every sink, slow corner | at most 0.6 ns | 0.508 ns `clk_pix` over 6,012 sinks, spare flops and memories included (the memories are clocked early on purpose; registers, sign-off: 0.278 ns); 0.038 ns `clk_cfg` over 164 sinks | own clock check, sign-off |
| Clock slew at the registers | 150 ps at typical | 136 ps | sign-off clocks |
| Clock power at full load (typical) | 11.0 mW for the grade | **11.210 mW, over** (open); the spare flops' clock pins take 0.026 mW of it | `make clock-power` |
| Utilization | 53%; at most 54% | 53.80% (own bound 52% to 54%; release 1.3: 53.60%, the spares add 0.281 point) | own check, sign-off placement |
| Outline | 3.845 to 3.92 mm2, aspect 1.2 to 1.5 | 3.874 mm2 (2,239.84 x 1,729.66 um), core aspect 1.30, as in release 1.2 | sign-off goals; floorplan check in CI |
| Pins | release 1.2's places and order | `doc/pin_order.csv` equal byte for byte to the pin order written from the final layout; LEF pins as in release 1.3 | hand-off |
| Static IR drop at full load | 1.6% (2% at 1.25x) | 1.10% (13.2 mV) at 130 MHz | sign-off ir |
| Supply strap and via current | DC limits of the kit | worst 63.8% of its limit (VSS Metal1 rail beside the centre tap) | own grid check |
| Blanking standard-cell power | at most 15% of full load | 3.6% | own power check |
| Binned standard-cell power | at most 35% of full load | 30.8% | own power check |
| Flops behind clock gates | at least 90% | 97.4% (6,005 of 6,166, the 88 spare flops included; 97.35% without them) | own gating check |
| Spare groups | 44 groups of 14 cells, inputs tied, outputs open, flops on gated nets of their domain and off the chains, every logic cell within 300 um | 44 groups, 616 cells; largest distance 298.4 um | own spare check; CI floorplan check on the placed layout |
| Revision cells | ID[7:0] from eight tie pairs in one row, giving 0x02 | one row of 16, 0x02; ID reads 0x444D5302 in the bench and on the final netlist | own spare check, bench, own X check |
| SRAM enabled only with a read or write | always | assertion in every SRAM wrapper holds in every run that passes | testbench |
| Size | about 30,000 cells | 31,271 synthesized at 7.692 ns, 30,370 logic cells | synthesis, sign-off size |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, no TopMetal2 | sign-off routing, own TopMetal2 check |
| Scan | full scan, 8 chains | 8 chains shift clean (7 x 845 or 846 on `clk_pix`, 1 x 160 on `clk_cfg`), every functional flop on its chain's clock, no spare on a chain | own scan check |
| Memory BIST on the final netlist | passes | passes, done after 5,278 clocks of the check's count | own BIST check |
| DRC, LVS, antennas | clean | 0 markers, match, 0 | sign-off |
| Testbench, coverage, mutants | every run passes; 90%, 85% and 70% | every run passes at 7.692 ns, on the RTL and on the synthesized and final netlists (24 of 24); lines 100%, branches 100%; mutants 28 of 30 and 19 of 20 in control logic | sign-off |
| Full-load power (typical) | none | 77.1 mW at 130 MHz, of which memories 13.3 mW (estimate) and clock 11.2 mW | sign-off power |
| Hold buffers, clock stage and ECO | at most 1,000 | 866 (812 clock stage, 54 ECO) | flow logs |

### Closed and open

Closed: the release run of commit `c7e4f07` ends in SIGNOFF PASS under the
release bars with the lock passing (run 025). The base layout carries the 44
spare groups and the revision cells, and the own spare check passes on it.
Every own check passes but the clock power bound, timing closes at 7.692 ns in
every mode with the targets' margins, the pins keep release 1.2's places and
order, and the hand-off views are built from the release run and read back.
Release 1.3's commit `34b4ec0` still builds its layout byte for byte (run 025).

Open, each recorded with its figure:

* Clock power is 11.210 mW against the grade's bound of 11.0 mW
  (`clock_power_mw` in `signoff/pending`); release 1.3's was 11.318 mW. Four
  kinds of attempt on release 1.3 missed the bound or broke the setup and
  hold targets (run 020). The release is handed over with this bound missed,
  and `make signoff` fails on it alone (run 025).
* The largest distance from a logic cell to a spare group is 298.4 um against
  300 um: a map memory's tie cell at the west end of the map memories'
  channel, which the plan's grid reaches only from beside the memories. No
  group reaches the strip west of line memory 0 near the north edge either: in
  the trial a repair buffer placed there stood 323.3 um from a group (run 024).
  The release layout has no cell there, but a build that puts one there fails
  the spare check.
* A spare flop is clocked only while the gate of its net is open. Six of them
  (grid groups at column 4, row 0 and column 5, rows 1 and 2) hang on lane
  1's cluster gate, which `func_binned` holds closed; the spare check prints
  the gate of each.
* The metal-only change that the spares serve (release 1.5) was not made, so
  its routing method, with every other net held as fixed wiring, has not run.
* Utilization is 53.80%, 0.20 point over release 1.3's: the spares take
  0.281 point and the revision cells 0.003, and the rest of the cells take
  3,337 um2 less, since synthesis with the revision module kept gives
  7,144 um2 less than release 1.3's netlist (run 024).
* The bench's interrupt checks allow ranges where the interface document does
  not fix a cycle (run 017); the optional `+strict_in_flight` run reads the
  document's earlier wording and fails on the RTL (review row AR-15).
* At 7.500 and 8.000 ns the two clocks take only three and two phases, so
  several of the six places at which the interrupt run searches a
  pixel-domain cause against its clear fall on one phase; every phase that
  occurs is searched (run 022).
* Three mutants survive with a written argument and no test (run 010):
  `u_map0.read_pending` stuck at 1, `column_valid` without its reset, and
  `rsp_valid` equal to `ack_seen`.
* The hold slack at the fast corner is +0.065 ns, since the ECO pads to its
  target (65 ps aimed, 50 ps required); the read data paths hold the setup
  margin to +0.218 ns, as the memories' 6.5 ns of access leave about 0.25 ns
  before skew at 7.692 ns.
* Not checked: the memories' cycle time at 7.692 ns (their views give only a
  0.4 ns pulse width), the kit's density rules (the block has no metal fill),
  the inside of the memories, which DRC and LVS take as black boxes, dynamic
  drop, and the hand-off models at other input slews than 0.1 ns.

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
| `make` | this RTL's full flow: synthesis, floorplan with the pins of `doc/pin_order.csv`, placement with scan, clock tree, global and detailed routing, ECO and GDS, with timing reports (`ECO=0` takes the final layout from the detailed route) |
| `make signoff` | the whole `signoff run`, then the own checks and the hand-off views on the final layout (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make ci` | the test command: lock, design, bench, coverage and mutants (their sign-off run ends PARTIAL, as a run of some checks does), the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | every scan flop clocked from its chain's clock port as the constraints declare it, scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator, at design.json's period or at `PERIOD_NS` |
| `make endpoints` | the setup endpoints of the functional modes by kind on the placement (`ENDPOINT_STAGE=clock` after the tree), under `ENDPOINT_LIMIT` |
| `make spare-check` | the spare groups and revision cells of the final layout against the plan: counts, ties, clocks, chains, places, reach and the revision value |
| `make throughput-check` | the bench's workload figure from a sign-off run, as printed at the period of its log, which must be design.json's, at least 260 Mpixel/s |
| `make picture` | the layout pictures and the map of the spare groups, `doc/spare_map.png` |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode), each read back |
| `make pin-order` | `doc/pin_order.csv` from the final layout |
| `make paths`, `make paths-record` | the worst setup and hold paths of each mode on the final layout, with sign-off's parasitics, and their tables in `runs/012_paths_and_margins.rst` |
| `make integration-figures` | the figure tables of the integration notes, `doc/integration_figures.rst`, from the final layout and its sign-off run |
| `make clock-power`, `make memory-power` | the clock power by class of the tree, `doc/clock_power.rst`, judged against 11.0 mW, and the memories' power at three corners, `doc/memory_power.rst`, from a sign-off run's folder (`SIGNOFF_OUT`) |

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit message; release 1.2's interrupt changed it
after the bench failed on release 1.1's RTL (run 016), and the 130 MHz grade's
trial (run 018) called for no change.
