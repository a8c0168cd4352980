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
cells, and release 1.5 used them for an idle interrupt and revision 0x03, made
in metal alone on release 1.4's layout. Release 1.6 carries that function in
its RTL and rebuilds the layout with the pixel clock gates cloned at the
register groups, which brings the clock power under the grade's bound.
Release 1.7 keeps that layout through the detailed route and times its ECO on
sign-off's extraction, which closes the hold margin.

![Layout of rana_dms](doc/layout.png)

## This checkout and the releases

Release 1.7 is the current release, built from commit `f45d152` (run 032).
Its function, registers, ID (0x444D5303), pins, outline, floorplan and clock
tree are release 1.6's, and every stage up to the detailed route is release
1.6's byte for byte. The release runs of `f45d152` end in SIGNOFF PASS in the
record run and under the release bars, with the grade's margins as goals of
the sign-off configuration, and every own check passes, so release 1.7 is
signed off in full (see "Closed and open"). Releases 1.0 to 1.6 are built
from their release commits (see "Building a release" below); release 1.5's
metal change, its patches, stages and sign-off configuration stay in
`25e62a7`. The figures below are run 032's unless another run is named.

## Release 1.7: the hold margin at its cause

Release 1.6 (run 030) read +0.0496 ns of hold slack at sign-off, 0.4 ps short
of the +0.05 ns target, on an input port path that its ECO had read at
+0.070 ns. Release 1.7 finds and removes the cause (run 031):

* `make hold-correlation` times sign-off's worst hold paths at the fast corner
  in a sign-off session and in the ECO's own session on the same database, and
  sets their slack and terms side by side. On release 1.6's layout the ECO
  read the input port paths 19 to 21 ps kinder than sign-off, the memory
  inputs 8 to 10 ps and register paths up to 13 ps.
* The cause is the extraction. The ECO used the layout tool's own extraction,
  which gave the wires about 40% less delay than sign-off's with the same
  rules: the worst path's capture clock had 88 ps of wire where sign-off had
  146 ps. Read with sign-off's extraction, the ECO's session gave sign-off's
  slack within 0.5 ps. The port budgets' reference register, chosen once for
  both corners in the ECO and at each corner in sign-off, moves the slack by
  0.4 ps only.
* The ECO now extracts the routed DEF with OpenROAD and the kit's rules in a
  session of its own (`flow/extract.tcl`), as sign-off does, and scales it for
  each corner as before. The memories' extra 15 ps of hold allowance, which
  made up for the same error, goes. The repair keeps its aim of 15 ps past the
  target, for the nets that it changes and times on estimated wires until its
  second pass routes and extracts them.
* Sign-off's 30 worst hold paths now read within 0.4 ps of the ECO's own
  figures. Hold is +0.0654 ns (the worst path is a line memory's data input)
  and setup +0.220 ns. The ECO added 109 cells where release 1.6's added 114.
* `signoff/rana_dms.toml` holds the grade's margins as goals: setup at least
  +0.10 ns and hold at least +0.05 ns, on sign-off's worst slack over the
  three modes and three corners. Until release 1.7's trial passed, the hold
  goal's item, `rana_dms:goals:hold_slack_ns`, was listed in
  `signoff/pending` with run 030's figure; the list is empty again.

The hand-off abstract's 206 pins keep release 1.6's direction, use, layers
and shapes, and 194 are equal byte for byte. The antenna figures of 12
`s_axis_tdata` pins differ, because the ECO resizes a different set of the
input delay cells than release 1.6's did (run 032).

From a clean checkout of `f45d152` with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` ended the whole `signoff run` in **SIGNOFF
PASS** (29 checks, goals 6 of 6) and every own check passed, so `make signoff`
ended with exit status 0 (65 min 2 s); `signoff run signoff/rana_dms.toml
--release` on the same build ended in **SIGNOFF PASS** under the release bars
(30 checks, the record check included, 15 min 10 s). The hand-off views were
built from this run and read back.

## Release 1.6: clock power at its cause

Release 1.6 changes the structure of the pixel clock tree (the specification,
sections "Clock tree" and "Clock power at its cause (release 1.6)"):

* The clock gates move down to the register groups. The clock stage clones
  each RTL clock gate once per group of its registers, at the group's middle,
  driving the group's driver, or a balance cell for a group of one leaf: 65
  gates and 111 clones, each clone named after its gate with its enable and
  test enable on the gate's nets. Every gated register sits at one depth below
  the shared tree: clone, group cell, leaf. The RTL's gate wrappers do not
  change.
* One shared ungated tree runs from the trunk's end to every clone, to a tip
  buffer with a clone's delay ahead of each ungated group, and to the ten
  memory clock pins through tip cells that set each memory ahead of its read
  registers. It is built by script on Metal4 and Metal5 in two levels of
  clusters, sized for one stage delay, and balanced by arrival: first the
  shared tree at its tips, then the groups' cells, then each tip. The trunk,
  the southwest entry and the `clk_cfg` tree are unchanged.
* The spokes, hubs, distribution levels and the balance cells ahead of the
  gates go. The clock power falls from 11.212 mW (release 1.5) to 10.462 mW
  against the grade's bound of 11.0 mW.
* Each gate's enable is repaired as data right after cloning and timed to its
  farthest clone; the scan enable reaches every clone's test enable through a
  branch built like the shared tree. The binned mode's constraints hold the
  clones of the cluster-tap gates closed with their gates.
* The registers' mean clock arrival moves from 2.021 to 1.861 ns at the slow
  corner (1.293 to 1.190 ns typical, 0.876 to 0.807 ns fast). Every port
  budget counts from it, and the chip's neighbours balance their trees to it
  (the integration notes).
* The own gating, clock, spare and scan checks know a clone as its RTL gate's,
  and the clock check holds the tree's structure (one depth, the tips, fan-out
  of 8). `make clock-structure-tests`, part of `make signoff`, writes bad
  copies of the tree (a flop behind another gate's clone, a clone on another
  enable or off `scan_en`, a clone a level deeper, a group without its tip, a
  memory without its tip, spare flops behind the other domain's or a far
  gate's clone) and holds each check to fail on them.
* The lower map memory's spare grid group now stands in the map memories'
  channel, which brings the largest distance from a logic cell to a spare
  group from 298.4 to 268.5 um.
* Leaves are sized for 0.18 ns of estimated slew, and the own clock check
  holds every clock tree pin to 0.2 ns at the slow corner. The first release
  run (run 029, commit `9c8ebff`) passed every check, but a measurement after
  it found 43 register clock pins up to 211.0 ps behind six `sg13g2_buf_1`
  leaves (release 1.4's layout: 258.4 ps), a target that no check had
  measured; release 1.6 reads 190.9 ps at most.

![Release 1.6's pixel clock tree: trunk, shared tree by level, gates and clones by unit, ungated and memory tips](doc/clock_tree.png)

A trial to the global route (run 028) came first: on the same estimate
(global routes, the workload's activity on each netlist), release 1.4's tree
read 11.819 mW and the new one 10.800 mW, with blanking at 5.6% and binned at
32.4% of full load, so the job went on to detailed routing.

From a clean checkout of `9183a91` with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` ended the whole `signoff run` in **SIGNOFF
PASS** (29 checks) and every own check passed, so `make signoff` ended with
exit status 0 (56 min 43 s); `signoff run signoff/rana_dms.toml --release` on
the same build ended in **SIGNOFF PASS** under the release bars (30 checks,
the record check included, 10 min 25 s). The hand-off views were built from this
run and read back. Hold at the fast corner is +0.0496 ns on the input port path
from `s_axis_tdata[9]`, under the target of +0.05 ns by 0.4 ps, where the
flow's ECO read +0.070 ns; sign-off's own bar (zero slack with 50 ps of hold
uncertainty) passes. Release 1.7 repairs it.

## Release 1.5: the idle interrupt, in metal alone on release 1.4

Release 1.5 is release 1.4's layout with a change of function made in metal
alone (the specification, section "Metal-only change: idle interrupt and
revision 0x03 (release 1.5)"): every cell, its place and every layer below
Metal1 are release 1.4's, and only wiring and vias change.

* Function, revision 0x03 (the interface document): `STATUS.idle` (bit 8,
  W1C) is set one `clk_cfg` cycle after `STATUS.busy`, as read, falls while
  `STATUS.configured` reads 1; `IRQ_ENABLE[8]` makes it a fifth cause of
  `cfg_irq`; ID reads 0x444D5303. It is set once after each reset and
  power-up, and at every frame end whose next frame starts at least
  2 * width + 23 clocks after its last beat; none is reported at the minimum
  vertical blanking.
* The frozen design: at `25e62a7`, `rtl/`, `model/`, `tb/`, `design.json`
  and release 1.4's flow are release 1.4's, and make builds release 1.4's
  layout from them. The change is four patches, which make applies to a copy
  under the build folder; the unchanged synthesis script synthesizes the
  copy, and that netlist is the reference for equivalence. The bench's patch
  was written from the specification apart from the RTL patch and the layout
  stage. Release 1.6 carries the RTL, model and bench patches applied.
* The layout: a scripted stage connects 3 spare flops and 12 spare gates of
  three groups next to the register block, named in the change's table, on
  release 1.4's final database, moves revision bit 0's net to its tiehi, and
  routes the 43 touched nets with every other net held as special wiring. Two
  flops move their clock pins to ungated `clk_cfg` leaves with room (8 sinks
  each), the enable to the IRQ_ENABLE gate's leaf, and all three join chain 7.
  No cell is added, removed, moved or resized, and no clock gate or buffer is
  added.
* Sign-off: the change's own configuration includes the locked limits, takes
  the patched copy and the changed layout, and keeps with `[frozen]` the
  ports, base layers, clock tree, pins, pin order, outline and the supply
  layers of release 1.4's final DEF. The spare, scan, gating and clock checks
  take the change's table. At `25e62a7`, `make signoff` signs off both
  releases.

Release 1.5 was built from commit `25e62a7` (run 027, trial run 026). From a clean checkout of `25e62a7` with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` built release 1.4's layout
again byte for byte (final DEF and netlist equal to run 025's) and the change
on it, and ended both sign-off runs in **SIGNOFF PASS** (29 and 30 checks);
`signoff run --release` of both configurations on the same build ended in
**SIGNOFF PASS** (30 and 31 checks, the record check included). Every own
check passed on both layouts but the grade's clock power bound: 11.2115 mW
for release 1.5 and 11.2104 mW for release 1.4 against 11.0 mW, so `make
signoff` ends with an error on that check alone. The hand-off views of
release 1.5 were built from its layout and read back; its LEF pins equal
release 1.4's. By the project's rule the design counts as signed off only
when every own check passes too, so release 1.5, like releases 1.3 and 1.4,
is not signed off in full: it is handed over with the clock power bound
missed and listed. The commits after it up to the roll-in changed only
records, documents, the header of the power tables and the integration
figures' tracing of chain 7 (run 027); the roll-in then applied release 1.5's
function to `rtl/`, `model/` and `tb/` and took the metal change out of make.

![Release 1.5's changed area: new wires by layer, removed ones dim red](runs/release_1_5_change.png)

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

Release 1.4 was built from commit `c7e4f07` (run 025).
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
listed. The commits after it up to release 1.5 changed only records, documents
and the generator of the integration figures; release 1.5's build gives
release 1.4's layout byte for byte (run 027).

| Release | Commit | What changed | Figures that moved |
|---|---|---|---|
| 1.0 | `18312a8` | First release: flow to GDS, sign-off, own checks and hand-off views (run 013) | |
| 1.1 | `5150175` | Leaves sized for slew, hub drivers, memories clocked 0.3 ns early, scan chains ordered by the clock tree, hold repaired only where it misses, ECO timed with sign-off's corner scaling and run twice (run 014) | hold buffers 2,070 to 811; clock power 12.4 to 9.9 mW; utilization 53.91 to 53.46%; setup +0.630 to +0.667 ns; hold +0.100 to +0.063 ns; skew over every sink 0.274 to 0.457 ns; clock slew 100 to 136 ps |
| 1.2 | `bc0b0bd` | Interrupt `cfg_irq`, IRQ_ENABLE at 0x007, `STATUS.bist_end`, ID revision 0x02, as a functional ECO on release 1.1's routed layout (runs 016 and 017) | utilization 53.46 to 53.48%; clock power 9.893 to 9.897 mW; scan-shift setup +4.405 to +4.303 ns; clk_cfg skew 0.127 to 0.137 ns; every other sign-off figure as in 1.1 |
| 1.3 (clock power bound missed) | `34b4ec0` (layout of `91a717b`) | 130 MHz speed grade from the RTL: pins from the committed pin order, compare gates in the channels, density 0.46, read registers 0.40 ns after their memory (runs 018 to 021); testbench at any pixel clock period (run 022); release run (run 023), clock power bound of 11.0 mW missed | pixel clock 8.474 to 7.692 ns; setup +0.667 to +0.231 ns; scan-shift setup +4.303 to +3.960 ns; clock power 9.897 to 11.318 mW; power 69.75 to 77.23 mW; IR drop 1.12 to 1.25%; utilization 53.48 to 53.60%; hold buffers 811 to 840; skew over every sink 0.457 to 0.465 ns; bench throughput figure 236.0 to 260.0 Mpixel/s |
| 1.4 (clock power bound missed) | `c7e4f07` | 44 spare groups and the revision cells, a new base layout of the 130 MHz grade with the same function, pins and outline (trial run 024, release run 025) | setup +0.231 to +0.218 ns; scan-shift setup +3.960 to +3.758 ns; hold +0.064 to +0.065 ns; utilization 53.60 to 53.80%; hold buffers 840 to 866; clock power 11.318 to 11.210 mW; power 77.23 to 77.06 mW; IR drop 1.25 to 1.10%; skew over every sink 0.465 to 0.508 ns; synthesized cells 32,496 to 31,271 |
| 1.5 (clock power bound missed) | `25e62a7` | Idle interrupt (STATUS[8], IRQ_ENABLE[8]) and ID revision 0x03, in metal alone on release 1.4's layout with 3 spare flops and 12 spare gates (trial run 026, release run 027) | scan-shift setup +3.758 to +3.511 ns; clock power 11.2104 to 11.2115 mW; power 77.058 to 77.064 mW; registers 6,078 to 6,081; chain 7 160 to 163 flops; gated 6,005 to 6,003 of 6,166; 43 nets rerouted on Metal1 to Metal5; every other sign-off figure as in 1.4 |
| 1.6 (hold margin missed by 0.4 ps) | `9183a91` | Release 1.5's function in the RTL; the pixel clock gates cloned at the register groups under one shared tree balanced by arrival; leaves sized for the slow-corner clock slew; the lower map memory's spare group in the map memories' channel (trial run 028, first release run 029, release run 030) | clock power 11.212 to 10.462 mW; power 77.06 to 76.65 mW; setup +0.218 to +0.212 ns; scan-shift setup +3.511 to +3.379 ns; hold +0.065 to +0.0496 ns; hold buffers 866 to 700; insertion 2.277 to 2.140 ns; mean register arrival 2.021 to 1.861 ns (slow); skew over every sink 0.508 to 0.553 ns; register skew 0.278 to 0.327 ns; clock slew 136 to 125 ps; blanking 3.6 to 5.5%; binned 30.8 to 32.4%; strap current 63.8 to 48.9%; spare reach 298.4 to 268.5 um; utilization 53.80 to 53.87% |
| 1.7 | `f45d152` | The ECO timed on sign-off's extraction, which the layout tool's own extraction had missed by 20 ps on hold; the grade's margins as goals of the sign-off configuration (correlation and trial run 031, release run 032) | hold +0.0496 to +0.0654 ns; setup +0.212 to +0.220 ns; ECO cells 114 to 109; hold buffers 700 to 695; utilization 53.87 to 53.85%; register skew 0.327 to 0.329 ns; clock power 10.462 to 10.459 mW; antenna figures of 12 input pins in the LEF |

### Building a release

Each release builds from its commit. Clone the project into a new folder,
check out `18312a8`, `5150175`, `bc0b0bd`, `34b4ec0`, `c7e4f07`, `25e62a7`,
`9183a91` or `f45d152`, make `build/` an empty folder (or a link to one), and
run `make signoff SIGNOFF_FLAGS=--record` there, then `signoff run
signoff/rana_dms.toml --release` on the same build; runs 013, 015, 017, 023,
025, 027, 030 and 032 give their figures.

* Release 1.7 is built from `f45d152` in this way, as this checkout builds it
  (run 032). The commits after it add records, documents and the ECO
  comparison script (`scripts/eco_compare.py`), which no stage runs.
* Release 1.6 is built from `9183a91`: `make signoff` builds the layout from
  the RTL with release 1.5's function and signs it off (run 030). Its sign-off
  configuration has no goals on the margins, and a checkout of `4921179` on
  this machine gave its final layout byte for byte (run 031).
* Release 1.5 is built from `25e62a7`: `make signoff` there builds release
  1.4's layout, then the metal change on it, and signs off both; `signoff run
  signoff/rana_dms_eco.toml --release` in that checkout judges release 1.5 on
  the same build (run 027).
* Release 1.4 is built from `c7e4f07`: `make signoff` there builds release
  1.4's layout from its RTL and signs it off (run 025).

Release 1.2's build rebuilds release 1.1's layout from its commit by itself.
Releases 1.3 to 1.5 share the reference model and the testbench (run 022;
release 1.5's patches were applied to copies), and release 1.6 has release
1.5's patched ones, which are now the locked files. In a checkout of
`34b4ec0`, `c7e4f07` or `25e62a7` the lock check therefore fails on the model
and the testbench (seen with `signoff lock` in checkouts of `c7e4f07` and
`25e62a7`); runs 023, 025 and 027 passed it before the locked files changed.
In a checkout of 1.0, 1.1 or 1.2 it fails on the testbench (and on the model
for 1.0 and 1.1), and those releases were not built again.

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

Figures of release 1.7 from run 032, the release run: a clean checkout of
commit `f45d152` with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` and then `signoff run --release` on the same
build. Where release 1.6's figure differs it is given beside it (run 030). The
memories' power comes from the kit's Liberty and is an estimate. The
specification's pixel clock is 118 MHz; releases 1.3 to 1.7 are judged at the
speed grade's 130 MHz.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 118 MHz (8.474 ns) in the specification; 130 MHz (7.692 ns) for the grade, with at least +0.10 ns of setup in each functional mode | setup +0.220 ns (full and binned; 1.6: +0.212 ns), +3.379 ns (scan shift); hold +0.0654 ns (fast, full and binned), +0.0660 ns (scan shift; 1.6: +0.0496 ns in every mode, under the target) | sign-off slack at 7.692 ns; the goals `setup_slack_ns` (at least 0.10) and `hold_slack_ns` (at least 0.05), worst over the modes and corners |
| Throughput | at least 236 Mpixel/s; 260 Mpixel/s for the grade | 260.0 Mpixel/s as the bench prints it at 7.692 ns, 2.000 pixels per clock | own throughput check on the bench's workload figure at design.json's clock |
| Latency | 4 lines + 18 clocks | 4 lines + 11 (full), 4 lines + 17 (binned) | testbench at 7.692 ns |
| Clock insertion delay, slow corner | at most 3.0 ns | 2.140 ns `clk_pix`, 0.942 ns `clk_cfg`, every mode | own clock check |
| Clock skew, every sink, slow corner | at most 0.6 ns | 0.553 ns `clk_pix` over 6,012 sinks, spare flops and memories included (the memories are clocked early on purpose; registers, sign-off: 0.329 ns; 1.6: 0.327 ns); 0.127 ns `clk_cfg` over 167 sinks | own clock check, sign-off |
| Registers' mean clock arrival, `clk_pix` | the reference of every port budget; the neighbours balance to it | 1.861 ns slow, 1.190 ns typical, 0.807 ns fast, as in release 1.6 | sign-off clocks; integration notes |
| Clock tree structure | one depth for every gated register (shared tree, clone, group cell, leaf); a tip with a clone's delay ahead of each ungated group; tips at the memories; leaves of at most eight | 176 gates and clones (65 RTL gates), 5,897 gated and 105 ungated registers at one depth, 10 memory tips, 7 to 12 cells from the port; every bad copy of the tree fails its check | own clock, gating, spare and scan checks; `make clock-structure-tests` |
| Clock slew at the registers | 150 ps at typical | 125 ps | sign-off clocks |
| Clock slew at every tree pin | 0.2 ns at the slow corner | 191.3 ps over 7,535 `clk_pix` pins, 117.5 ps `clk_cfg` (1.6: 190.9 ps; release 1.6's first release run 029: 211.0 ps, 43 pins over) | own clock check, from `9183a91` |
| Clock power at full load (typical) | 11.0 mW for the grade | 10.459 mW (1.6: 10.462 mW; 1.5: 11.212 mW, over) | `make clock-power` |
| Utilization | 53%; at most 54% | 53.85% (own bound 52% to 54%; 1.6: 53.87%) | own check, sign-off placement |
| Outline | 3.845 to 3.92 mm2, aspect 1.2 to 1.5 | 3.874 mm2 (2,239.84 x 1,729.66 um), core aspect 1.30, as in release 1.2 | sign-off goals; floorplan check in CI |
| Pins | release 1.2's places and order | `doc/pin_order.csv` equal byte for byte to the pin order written from the final layout; the LEF's 206 pins equal release 1.6's in direction, use, layer and shapes, 194 of them byte for byte (the antenna figures of 12 `s_axis_tdata` pins differ, since the ECO resizes other input delay cells) | hand-off, floorplan check |
| Static IR drop at full load | 1.6% (2% at 1.25x) | 1.14% (13.6 mV) at 130 MHz | sign-off ir |
| Supply strap and via current | DC limits of the kit | worst 48.9% of its limit (VSS Metal1 rail beside the centre tap) | own grid check |
| Blanking standard-cell power | at most 15% of full load | 5.5% (the shared tree switches whenever the clock runs) | own power check |
| Binned standard-cell power | at most 35% of full load | 32.4% | own power check |
| Flops behind clock gates | at least 90% | 97.4% (6,006 of 6,169; functional 5,918 of 6,081), each behind its RTL gate or a clone of it | own gating check |
| Spare groups | 44 groups of 14 cells; tied, open, on gated nets of their domain and off the chains; every logic cell within 300 um | 44 groups, 616 cells; largest distance 268.5 um; each spare flop behind the gate or clone of its group's nearest functional flop | own spare check; CI |
| Revision cells | ID[7:0] from eight tie pairs in one row; 0x03 | one row of 16, 0x03 from the RTL; ID reads 0x444D5303 in the bench, the X check and on the final netlist | own spare check, bench, own X check |
| SRAM enabled only with a read or write | always | assertion in every SRAM wrapper holds in every run that passes | testbench |
| Size | about 30,000 cells | 31,301 synthesized at 7.692 ns, 30,275 logic cells, 6,081 registers | synthesis, sign-off size |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required, no TopMetal2; the shared tree and groups' nets on Metal4 and Metal5 | sign-off routing, own TopMetal2 check |
| Scan | full scan, 8 chains | 8 chains shift clean (7 x 845 or 846 on `clk_pix`, 1 x 163 on `clk_cfg`), every functional flop on its chain's clock, every gate and clone's test enable from `scan_en`, no spare on a chain | own scan check |
| Memory BIST on the final netlist | passes | passes | own BIST check |
| DRC, LVS, antennas | clean | 0 markers, match, 0 | sign-off |
| Testbench, coverage, mutants | every run passes; 90%, 85% and 70% | every run passes at 7.692 ns, on the RTL and on the synthesized and final netlists (24 of 24); lines 100% (717 of 717), branches 100% (273 of 273); mutants 28 of 30 and 19 of 20 in control logic | sign-off |
| Equivalence | the final netlist equals the RTL | sign-off equiv and rtl on the final netlist, clones included; the own equivalence check on the placed netlist, before the clones | sign-off, own equivalence check |
| Full-load power (typical) | none | 76.6 mW at 130 MHz, of which memories 13.3 mW (estimate) and clock 10.5 mW | sign-off power |
| Hold buffers, clock stage and ECO | at most 1,000 | 695 (587 clock stage, 108 ECO; 1.6: 700) | flow logs |

### Closed and open

Closed: the release runs of commit `f45d152` end in SIGNOFF PASS in the record
run and under the release bars, with the lock passing, the open-items list
empty and the grade's margins judged as goals, and every own check passes
(run 032). Release 1.7 is signed off in full.

* Hold at the fast corner is +0.0654 ns against the target of +0.05 ns (release
  1.6: +0.0496 ns). The ECO's timing of the final layout agrees with
  sign-off's within 0.4 ps on sign-off's 30 worst hold paths (runs 031 and
  032), where release 1.6's ECO read the input port paths 20 ps kind.
* Setup closes at 7.692 ns in every mode with the target's margin (+0.220 ns
  against +0.10 ns), and the clock power bound of 11.0 mW holds at
  10.459 mW.
* The pins keep release 1.2's places and order, and the hand-off views are
  built and read back.

Open, each recorded with its figure:

* The hand-off abstract's antenna figures of 12 `s_axis_tdata` pins differ
  from release 1.6's (the pins' direction, use, layers and shapes are equal),
  because the ECO resizes a different set of the input delay cells. Holding
  the port nets and their cells in the ECO did not make them equal, because
  release 1.6's own ECO had resized cells on port nets (run 032). A chip
  integrator who checks antennas at the top takes release 1.7's LEF.
* The memories lead their read registers by 0.234 to 0.392 ns against the
  planned 0.40 ns: the bound that keeps the skew over every sink within
  0.6 ns sets their clocks 0.45 ns before the latest register. The read data
  paths keep +0.212 ns of setup, and the skew over every sink is 0.553 ns
  (run 030).
* 219 balance cells ahead of the shared tree's clusters and tips switch in
  every cycle (0.513 mW): the delay from a tip to its registers spreads, and
  resizing the groups' cells on the global route's timing moved few of the
  outliers (run 028). The plan's 9.7 to 10.2 mW counted about 0.1 mW there,
  and a shared tree of about 40 buffers and 25 mm against the 55 and 28.6 mm
  built; the bound holds with 0.54 mW to spare.
* Blanking power rose from 3.6% to 5.5% and binned from 30.8% to 32.4% of full
  load, since the shared tree switches whenever the clock runs; binned keeps
  2.6 points against 35%.
* The project's own equivalence run does not take a netlist with clock gate
  clones (it ends without an answer, run 028); `make equiv` proves the placed
  netlist, before the clones, and sign-off's equiv and rtl checks prove the
  final netlist.
* The clock power estimate of a stage reads the routed figure high, by
  0.49 mW on release 1.4's layout and 0.44 mW on run 029's, in the leaves'
  global-routed wire (runs 028 and 029).
* The interface document says that a `clk_cfg` edge one pixel period or more
  after `busy` falls samples the fall; that rests on the crossing's maximum
  delay of one pixel period, which sign-off times, and the `borders` run is
  the only one that catches a set one cycle late (run 026).
* The bench's older runs check the idle bit loosely: the model leaves it open
  after anything that may end in an idle spell until a STATUS read settles
  it, and some windows are the bench's own allowances (40 `clk_pix` clocks
  after a drop, 12 `clk_cfg` cycles after an APPLY's acknowledge, 12 `clk_pix`
  clocks after a BIST end), since the interface document gives no figure.
* Verilator once compiled an early form of release 1.5's bench wrongly (ID
  read 0x444D5306 where the four-state simulator read 0x03): a variable of the
  bench shared storage with a tie cell's output. The bench was reshaped and
  five runs check ID, but a like fault elsewhere could go unseen.
* No spare group reaches the strip west of line memory 0 near the north edge:
  in release 1.4's trial a repair buffer placed there stood 323.3 um from a
  group (run 024). The release layout has no cell there, but a build that puts
  one there fails the spare check.
* A spare flop is clocked only while the gate of its net is open; the spare
  flops behind the cluster-tap gates' clones are not clocked in `func_binned`,
  which holds those gates closed. The spare check prints the gate of each.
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
* A rebuild of release 1.3, 1.4 or 1.5 from its commit now fails the lock
  check on the model and the testbench, since the locked files are release
  1.5's patched ones (see "Building a release"); their release runs passed it.
* Not checked: the memories' cycle time at 7.692 ns (their views give only a
  0.4 ns pulse width), the kit's density rules (the block has no metal fill),
  the inside of the memories, which DRC and LVS take as black boxes, dynamic
  drop, and the hand-off models at other input slews than 0.1 ns.

## Hand-off

`make handoff` builds the views into `build/handoff/` from the final layout,
and `make signoff` builds them too; release 1.7's are those of a checkout of
`f45d152` (run 032), release 1.6's those of `9183a91` (run 030). Release 1.5's views are built by `make signoff` in a
checkout of `25e62a7`, from its changed layout, into `build/handoff_eco/`.
None is committed. Release 1.6's and 1.7's registers are clocked earlier than
release 1.5's (mean arrival 1.861 against 2.021 ns at the slow corner), so the
chip's neighbours balance their trees to the new figure, which the Liberty
models and the integration notes give.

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
| `make signoff` | the whole `signoff run` of `signoff/rana_dms.toml` on the final layout, then the own checks and the hand-off views on the same layout (`SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`) |
| `make ci` | the test command: lock, design, bench, coverage and mutants (the sign-off run ends PARTIAL, as runs of some checks do), the flow through placement, equivalence of the placed netlist, the early constraint check and the floorplan check |
| `make checks` | every scan flop clocked from its chain's clock port as the constraints declare it, scan shift through every chain, unknown values after reset, BIST on the netlist |
| `make bench-sim` | every testbench run on the RTL in the four-state simulator, at design.json's period or at `PERIOD_NS` |
| `make endpoints` | the setup endpoints of the functional modes by kind on the placement (`ENDPOINT_STAGE=clock` after the tree), under `ENDPOINT_LIMIT` |
| `make spare-check` | the spare groups and revision cells of the final layout against the plan: counts, ties, clocks, chains, places, reach and the revision value, 0x03 |
| `make throughput-check` | the bench's workload figure from a sign-off run, as printed at the period of its log, which must be design.json's, at least 260 Mpixel/s |
| `make picture` | the layout pictures, the map of the spare groups, `doc/spare_map.png`, and the map of the pixel clock tree, `doc/clock_tree.png` |
| `make clock-structure-tests` | bad copies of the clock stage's tree, on which the own gating, clock, spare and scan checks must each fail, and an unchanged copy on which they pass |
| `make stage-report` | slack, clock arrival, skew and slew of a clock or global route stage in every mode and corner, for a trial before the detailed route |
| `make clock-power-estimate` | the clock power by class of a global-routed stage (`STAGE`), with the blanking and binned shares, from its global routes and its own netlist's workload activity |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode), each read back |
| `make pin-order` | `doc/pin_order.csv` from the final layout |
| `make paths`, `make paths-record` | the worst setup and hold paths of each mode on the final layout, with sign-off's parasitics, and their tables in `runs/012_paths_and_margins.rst` (or `PATHS_RECORD`) |
| `make hold-correlation` | sign-off's worst hold paths at the fast corner timed in a sign-off session and in the ECO's own session on the same database, slack and terms side by side (`CORRELATION_PARASITICS=1` adds the ECO's session on sign-off's extraction) |
| `make integration-figures` | the figure tables of the integration notes, `doc/integration_figures.rst`, from the final layout and its sign-off run |
| `make clock-power`, `make memory-power` | the clock power by class of the tree, `doc/clock_power.rst`, judged against 11.0 mW, and the memories' power at three corners, `doc/memory_power.rst`, from a sign-off run's folder (`SIGNOFF_OUT`) |

The RTL, the model, the bench and the design description are frozen. A change
to them needs a reason from a report, a review or a failing test, named in its
commit message; release 1.2's interrupt changed the RTL after the bench failed
on release 1.1's RTL (run 016), the 130 MHz grade's trial (run 018) called for
no change, and release 1.5's function, made as a metal change with patches to
copies, was applied to `rtl/`, `model/` and `tb/` for release 1.6.
