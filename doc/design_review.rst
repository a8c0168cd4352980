######################
Rana-DMS design review
######################

This table keeps the result of reviewing the plan of ``rana_dms`` against the
Rana-DMS Block Implementation Specification. Each row is a fault shown with a
concrete failing case, the change that fixed it, and the testbench run or flow
step that covers it. Rows DR-1 to DR-8 come from the review of the first plan.
Rows SR-1 to SR-6 come from a second review of the settings, reset and map
handling after the first fixes. Rows AR-1 to AR-7 come from reviewing the
changes that the implementation made to the plan: the pipeline of nine
clocks, the grid without Metal5 straps in the logic band, the clustered clock
gates, and the settings, window and reset changes. Row AR-8 was found by the
own clock check on the final layout. Row AR-9 comes from reading the global
route change of run 008 (one net order, narrower Metal5 straps kept clear of the
line memory band) against the specification. Row AR-10 comes from reading the
clock tree change of run 009 (trunk, distribution levels, spokes, groups and
leaves built by script) against the specification and the plan. Rows AR-11 to
AR-13 come from reading the changes of run 014 (the scan order by the clock
tree, the clock tree's sizing and hubs, the memories' early clock and the hold
repair) against the specification and the plan. Rows AR-14 to AR-16 come from
reading release 1.2's interrupt and its functional ECO on release 1.1's layout
against the interface document and the specification, and from the bench's
reset sweeps. Rows SG-1 to SG-4 come from the review of the 130 MHz speed
grade's outline plan against the budgets, and rows SG-5 to SG-12 from a
review of the specification's section "Speed grade: 130 MHz (release 1.3)"
against the budgets, at the limits and in ordinary operation, before any
change for the grade. Rows EC-1 to EC-5 come from the review of release 1.4's
plan for spare cells and revision cells against release 1.3's records and
scripts and the kit's cell views. Rows MO-1 to MO-3 come from the review of
release 1.5's plan, the idle interrupt and revision 0x03 made in metal alone on
release 1.4's layout, against release 1.4's RTL, flow, own checks and records
and the sign-off command's help; the files that their tests name (the metal
change's stages, its table of taken spares and its bad layouts) are in release
1.5's commit ``25e62a7``, not in later ones. That review confirmed the group area
(237.7 um2), the revision value (only bit 1 on a ``tiehi``, ID unchanged),
the spare flops' state after reset and the groups' reach in the logic band.
Rows CP-1 to CP-4 come from the review of release 1.6's plan, the pixel clock
gates cloned at their register groups below one shared tree, against the
requirements, the plan and release 1.5's clock power tables, clock tree
sections and targets. That review confirmed a clock power of about 9.7 to
10.1 mW, blanking about 5 to 6% and binned about 32 to 33% of full load, an
unchanged gated share, fan-out and level counts within their limits, safe
hold on the clones' enable and test enable paths, and no effect on resets, mode
changes, BIST or the spares. Their trial figures are run 028's, estimated on
the global route, and their release figures are run 030's, on the routed and
extracted layout of commit ``9183a91``, which is release 1.6. Run 029, the
first release run of commit ``9c8ebff``, is named where its figures differ.
Rows DV-1 to DV-11 come from the review of the plan for the 4,096-pixel
derivative ``rana_dms_4k`` (release 1.8), against the requirements, the plan,
release 1.7's sources and records, the kit's memory views and the sign-off
command's help, hunting faults in ordinary operation, at the limits, errors
and mode changes, and against the budgets. That review confirmed the macro
size, pin edge and area, the core area at 53%, the band width and the reason
that one band cannot fit, the mouth geometry, the read schedule and word wrap
at 4,096 pixels, the tagger and map walk, the minimum vertical blanking
(8,208 clocks) and the idle threshold (8,215 clocks) at 4,096 pixels, latency
and throughput, hold into and out of the 1024x64 macro, whose input tables
equal the 512x64 macro's, the pin pitch on every edge, the clock energy per
cycle and the scaling of the static drop. Make targets take the level as
``DESIGN``.

Rows DV-12 to DV-15 come from the review of the plan for the derivative's
closure (release 1.8, second part): the clock power attempts' effect on the
binned share, the yield of fewer leaves or group nets, the slew step under
clones, and the clock stage's estimate against the routed figure.

Rows PF-1 to PF-8 are faults at the ports of release 1.8 that tests against
the interface document showed (a start of frame after a drop or a BIST run, a
BIST start that meets an accepted frame, and the pixel domain seen in reset
after the configuration reset alone), and what the review of their mends and
their first layout found (release 1.9). Release 1.10 mends PF-6, and PF-8 comes
from the review of its first layout.

The testbench runs are named as they are selected on the command line (for
example ``+test=mapswap``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Turned line memories have their Metal4 supply stripes running east to
       west. Metal5 straps run the same way and never cross them, so all eight
       macros are left unpowered.
     - High
     - TopMetal1 straps cross the stripes and reach down by stacked vias
       through Metal5. Each macro gets at least one ``VDD`` strap over the
       39 um strip where its ``VDD!`` stripes lie.
     - Flow check for unconnected supplies at global placement, sign-off power
       grid and IR checks
   * - DR-2
     - A toggle handshake in the bridge, reset on one side only, acknowledges a
       request that never ran and replays the last held map write or swap.
       The pixel-domain settings also fall back to defaults while the
       registers still read the old values.
     - High
     - Four-phase level handshake, each half held in reset by both resets.
       Accesses that need the pixel domain while it is in reset complete with
       the error bit. The configuration half sends the settings again after
       every pixel reset. Minimum reset lengths cover the synchronization.
     - ``resets``, ``registers``
   * - DR-3
     - Binned beats allowed anywhere from one to four clocks apart let a pixel
       of a line with short gaps wait for neighbours in a later line with long
       gaps, so latency reaches 4 lines + 19 clocks or far more.
     - High
     - The stream rules fix the cadence within a frame. P is 9, giving
       4 lines + 11 clocks at full resolution and 4 lines + 17 binned. Only
       runs that keep the cadence report the latency figure.
     - ``workload``, ``binned``
   * - DR-4
     - A bank swap taken at the start-of-frame beat comes after the tagger has
       fetched the first map word, so the first eight pixels of the frame use
       the old classes. A mode applied at start of frame also closes the
       cluster-tap gate under the last pixels of the previous frame.
     - Medium
     - Settings commit only when no frame is in progress, before the first map
       word is fetched. The binned bit travels with each beat and enables the
       cluster-tap gate together with the stage valid.
     - ``mapswap`` (row 0, columns 0 to 7 after a swap), ``modechange``
   * - DR-5
     - The BIST had its own pins into every macro with no arbitration. A frame
       during the BIST received BIST data, ``A_BIST_EN`` could change under a
       functional access, and scan shift could enable a macro through the BIST
       pins.
     - Medium
     - The BIST drives the functional port through a multiplexer ahead of the
       input registers, and the ``A_BIST_*`` pins are tied off. A start is
       refused unless the pixel domain is idle. A frame during the BIST is
       dropped and flagged, map accesses are refused, and ``scan_mode``
       forces ``A_MEN`` low.
     - ``bist`` on the RTL and the final netlist, scan shift simulation with
       the ``A_MEN`` assertion
   * - DR-6
     - The four flush lines run at about 85% of full load after the last input
       line. A blanking figure that starts at the last input beat fails the 15%
       limit for any blanking shorter than about 35 lines.
     - Medium
     - Blanking power is measured from the last output beat of a frame to the
       next start of frame, because the latency bound forces the flush. The
       blanking run holds at least 20,000 such clocks.
     - ``blanking`` with the power measurement on the final netlist
   * - DR-7
     - A 75 um channel offers 312 vertical tracks on Metal2 and Metal4 against
       about 240 wires with shared buses, over 360 with BIST buses, before pin
       access and SRAM hold cells.
     - Medium
     - Channels of 110 um (458 tracks) with 10 um between pairs, giving a band
       of 2,000.7 um. One write bus per channel, ``A_BM`` and the BIST pins
       tied at the macro.
     - Global route with no overflow before the outline is frozen
   * - DR-8
     - The outline was to be fixed from the first synthesis, but the direction
       count, the scan swap, SRAM hold cells and repair add 0.15 mm2 or more
       afterwards, ending near 58% utilization against 53%.
     - Medium
     - The outline is fixed after the synthesis that sets ``NUM_DIRECTIONS``,
       from a trial placement and clock tree with all of these in.
     - Utilization measured on the final layout, 53% within one point
   * - SR-1
     - Settings that commit at the end of the last input line reach the four
       flush lines, which then run with the next frame's width and mode and
       spoil the frame's last four rows.
     - Medium
     - Settings commit only at idle, after the flush. Flush lines and padding
       use the settings of their own frame.
     - ``modechange``, ``mapswap``
   * - SR-2
     - When ``last_line`` is set larger than the sensor's frame, the last line
       never arrives, the frame never ends, and a corrected setting can never
       commit.
     - High
     - A start of frame while a frame is in progress ends that frame with
       ``STATUS.stream_error``. The pixel domain is then idle, the corrected
       settings commit, and the next frame runs on them.
     - ``broken``
   * - SR-3
     - Bank, binned mode, width and last line cross between the clocks as
       separate levels, so a commit can take some bits of a new value and some
       of the old.
     - Medium
     - An APPLY sends the whole set through the bridge in one transfer into
       pending registers in the pixel domain. Nothing else crosses as a level.
     - ``registers``, ``modechange``, sign-off clock-domain crossing check
   * - SR-4
     - An asynchronous pixel reset can change a macro's enable or address
       inside its setup and hold window and write a random word into the map
       or a line memory.
     - High
     - The pixel reset is staged. A synchronous copy forces every SRAM enable
       low one clock before the rest of the domain enters reset, and the SRAM
       input registers have no asynchronous reset.
     - ``resets``, sign-off clock-domain crossing check (``rst_pix_n`` reaches
       only the synchronizers' data inputs), sign-off recovery and removal
       timing of the staged reset
   * - SR-5
     - A swap that commits a few clocks before a start of frame leaves the
       first map word fetched from the old bank. After a pixel reset, frames
       also run on default settings that the registers do not show.
     - Medium
     - A commit completes only when the new bank's first map word has landed,
       and a frame that starts earlier runs entirely on the old settings.
       After a pixel reset, frames are ignored until the first commit.
     - ``mapswap``, ``resets``
   * - SR-6
     - A map access that reaches the pixel domain after an APPLY with a new
       bank, but before its commit, writes the bank that is about to become
       active.
     - Medium
     - Map accesses while a swap is pending are refused with the error bit,
       and ``STATUS.swap_pending`` shows the state.
     - ``mapswap``, ``registers``

The review also worked through the macro area and band arithmetic, the line
store's access schedule and its read-before-write order, padding at the
borders, the flush timing, the map size and prefetch, the SRAM read paths with
a register at each pin, window fan-out timing, hold into the SRAMs, pin counts
per edge, the clock insertion estimate, binned power, IR drop, tap current and
the scan chain split, and found them sound.

.. list-table:: Review of the implementation's changes
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - With TopMetal1 straps alone feeding the Metal1 rails, current spreads
       sideways only through the rails and the ring. A resistor model of the
       grid gave 30 mV of static drop on ``VDD`` over line memory 2 against
       19.2 mV, and sign-off's IR check on the routed layout read 28 mV
       (2.33%) on ``VDD`` and 25.6 mV (2.14%) on ``VSS`` at 78 mW.
     - High
     - TopMetal1 straps 10 um wide, an 8 um ring, and Metal5 straps across
       the logic band joined only up to TopMetal1, so they form no via walls.
       Sign-off read 9.84 mV (0.82%) at 69.8 mW with 5 um straps (run 007),
       and 12.2 mV (1.02%) with the 2.5 um straps that leave the global route
       its headroom (run 008); 12.6 mV (1.05%) at 72.7 mW with the scripted
       clock tree of release 1.0 (run 013).
     - Sign-off IR check on the full-load workload
   * - AR-2
     - In the same model the corner taps drive 11 to 12 mA into the 5 um Metal5
       ring (limit 10 mA), the Metal1 rails beside the centre strap carry
       0.45 mA (limit 0.44 mA), and the 3 um centre tap pin holds one cut for
       28.6 mA.
     - High
     - The wider ring and straps, the Metal5 straps, and tap pins of 8 um at
       the corners and 10 um at the centre. Every strap and via is now within
       its limit, the rails at 47% at most on the layout of run 008 and at
       73% in release 1.0 (run 013), on the ``VSS`` rail beside the centre
       tap, where the clock gate cluster stands (AR-9, AR-10).
     - Own strap current check on sign-off's current files
   * - AR-3
     - The specification still said that Metal5 straps feed the logic band.
     - Low
     - The specification describes the grid as built and why.
     - Document
   * - AR-4
     - A second APPLY that arrives while a commit reads its first map word
       could make the new bank active with the old bank's word.
     - Medium
     - The design already abandons the read when an APPLY arrives and starts
       the commit again from the new set. The interface now states it.
     - ``mapswap`` (start of frame swept across the APPLY transfer)
   * - AR-5
     - After a dropped frame with no pending set, the tagger could keep a map
       word of the dropped row, so row 0 of the next frame would get the wrong
       classes.
     - Medium
     - The design already fetches row 0 word 0 again whenever it is idle
       without it, and refuses a start of frame until that word has landed.
     - ``broken`` (every error is followed by a frame checked in full)
   * - AR-6
     - With no registers for window rows 1 and 7, two of the eight line memory
       reads of every odd beat fed nothing, about 8 mW at full load.
     - Low
     - The two memories that serve rows 1 and 7 of the line being read keep
       ``A_MEN`` low.
     - ``workload`` and every run with frames (a wrong memory left idle gives
       wrong pixels)
   * - AR-7
     - The pipeline table placed the class lookup in the second stage, which
       left the map prefetch a clock less than the design gives it.
     - Low
     - The table shows the class lookup in the input-register stage, as built.
     - Document
   * - AR-8
     - The memories' clock pins sit on short branches of their own and arrive
       about 0.5 ns before the flops, so the skew over every clock sink is
       0.72 ns at the slow corner against 0.6 ns. Sign-off's clock check counts
       registers only (0.40 ns) and does not show it.
     - Medium
     - After the tree is built, each memory clock pin that arrives more than
       50 ps before the registers' mean gets buffers until it does not (31 in
       all), which brings the skew to 0.37 ns.
     - Own clock check on the final layout with extracted parasitics
   * - AR-9
     - The global route kept the first of eight net orders that routed clean,
       so a shortage of one track beside the TopMetal1 straps and below the
       channel mouths passed unseen. Placement seed 3 overflowed in all eight
       orders, seeds 1 and 2 in two each. The grid change that frees those
       tracks keeps the logic band's Metal5 straps 100 um clear of the line
       memory band's keep-out, and both centre taps lie 54 um below it. The
       ``VDD`` strap through the centre tap, the most loaded Metal5 strap of
       run 007 (3.1 mA), is gone, and the nearest straps run 85 um (``VDD``)
       and 127 um (``VSS``) from the taps. On the main layout the worst rail
       current rose from 31.9% to 46.8% of its limit beside the centre taps,
       the via stacks from 15.0% to 20.5%, and the drop from 0.82% to 1.02%.
       The strap columns still keep about 5 vertical tracks fewer than the
       others, with 14 to 26 gcells left without one in each seed, and
       seed 3 still overflows by one Metal3 track in two gcells of its lane
       logic beside the straps.
     - Medium
     - The route stage routes once in the router's own net order, counts both
       the router's overflow markers and the gcells over capacity in its grid,
       writes the free tracks of every gcell, and stops on any overflow.
       Metal5 straps of 2.5 um with the 100 um clearance route the frozen
       netlist clean in that order in four of five placement seeds, the main
       layout among them. The drop and the strap currents stay within the
       specification's limits, so no strap is put back at the centre taps.
       The clustered clock gates sit in the same strip, their top row 90 um
       below the keep-out, so a change to the clock trunk is judged against
       this margin.
       A placement that overflows, such as seed 3, stops the flow. DRC, LVS
       and antennas were not run on the changed grid in run 008. The release
       run passed them on it (run 013).
     - Route stage stop, shown on the old grid's seed 3 placement; route
       headroom report; sign-off routing, slack, electrical, grid and IR
       checks and own strap current check on the main layout (run 008)
   * - AR-10
     - The tree builder, given the pixel clock at its port, built 19 to 22
       levels, and after small netlist changes 21 to 33 levels with 3.22 to
       4.20 ns of insertion delay against 3.0 ns. The scripted tree that
       replaces it follows the plan: three ``sg13g2_buf_16`` over 1,811 um from
       the southwest port to a distribution point at the middle of the gate
       cluster, two distribution levels, then spokes, groups and leaves below
       the 65 gates, 9 to 14 levels on three placements. It costs margin
       elsewhere. Utilization is 53.91% against the own bound of 54% (53.61% in
       run 008), and placement seed 3 came out at 54.16%. Hold repair adds
       2,068 buffers against 1,217 (999 in the clock stage and 1,069 in the
       ECO, against 935 and 282). Most of the extra goes to scan links between
       flops of different branches, which drift apart at the fast corner (585
       of the ECO's 1,157 in an earlier build of run 009). Setup slack fell
       from +0.770 to +0.630 ns. The worst path joins registers of two gates,
       whose clock paths part at the first distribution level with 1.34 and
       1.36 ns each below it, and the 5% derate on these costs it 0.135 ns. The
       level plan is summed from the trunk buffers and distribution levels as
       built, so an extra trunk buffer or distribution level raises the bound
       instead of stopping the stage, and only the insertion limit then holds.
       A sink with no arrival in a mode counts as behind a closed gate, and
       neither the stage nor the own clock check compares that count with the
       mode's (0, 608 and 0).
     - Medium
     - The clock stage builds the pixel clock tree by script and gives the
       builder only ``clk_cfg``. It stops before writing its database on more
       than 16 levels, or on insertion over 3.0 ns or skew over 0.6 ns at any
       of the 5,928 sinks, the ten memory clock pins included, in each mode at
       the slow corner. Three delay cells ahead of the deepest sink stopped it
       with 17 levels, 3.983 ns and 1.935 ns of skew. On the final layout the
       insertion delay is 2.293 ns and the skew 0.274 ns with the memories,
       within the plan's 2.7 ns and 0.5 ns. The clock cells in the strip below
       the line memory band left its route headroom as it was or better (gcells
       with no free horizontal track below channels 1 and 2: 18 in run 008, 11
       now), and seed 3 now routes clean. Not fixed: the utilization margin of
       0.09 point (about 3,300 um2, some 300 hold buffers), the seed that
       misses it, and the added hold buffers. The two gaps of the stage check
       were closed afterwards: the plan is the specification's fixed 16 levels
       with at most three trunk buffers and two distribution levels, and an
       unclocked sink must lie behind a gate that the mode holds closed, which
       only ``func_binned`` may do (a copy that allowed none there stopped on
       its 608 cluster-tap registers). The grid, IR, DRC and LVS checks of
       this layout are in the release run.
     - Clock stage level and per-mode checks (shown failing on three added
       delay cells and on a closed gate in a mode that closes none); own clock and utilization checks on the final layout;
       sign-off placement, routing, parasitics, slack, clocks and electrical
       checks on the main layout; route headroom report (run 009)

   * - AR-11
     - Ordered by location, 2,122 of the 5,911 scan links of the pixel clock
       joined registers of different gates, whose clocks part at the
       distribution point. Each such link needs hold repair wherever its
       capture clock runs later than its launch clock at the fast corner. The
       order by the clock tree that replaces it lengthens the scan wire from
       132 mm to 163 mm, and shift timing and the chains' lengths must not
       change: the Rana-DMS Block Implementation Specification asks for full
       scan and the plan for eight chains, none crossing clocks or ending on a
       synchronizer's first stage.
     - Low
     - The clock stage orders the chains by leaf, group and gate, entering
       each group or gate by a flop clocked no later than the last one where
       one lies within 150 um more wire. 5,092 links stay under one leaf and 65
       cross gates. The chains keep 845 or 846 flops (153 on ``clk_cfg``), the
       synchronizer rule and the port buffers. The final layout has no hold
       buffer ahead of a scan input (18 with the same flow and the old order),
       scan shift keeps +4.4 ns of setup, and the global route stays clean on
       five seeds.
     - Own scan check on the final netlist (every chain shifts), clock stage
       link counts, sign-off slack in ``scan_shift``
   * - AR-12
     - Release 1.0 spent 12.44 mW on the clock at full load against about
       9.7 mW before the scripted tree. The leaves, held to a stage delay of
       0.25 ns, were mostly ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (2.85 mW), and
       every group had its own spoke from the gate cluster, 130 mm of the
       tree's 275 mm of wire. Sizing every driver for its slew alone saved more
       (8.81 mW) but broke the skew limit: routed delays of weak drivers on
       long nets strayed up to 0.26 ns from the estimate, and the skew over
       every sink reached 0.660 ns against 0.6 ns.
     - Medium
     - Leaves may take 0.40 ns within the 0.2 ns slew plan and span 300 um
       (830 leaves, mostly ``sg13g2_buf_2``). Groups of one gate within 900 um
       share one spoke into a hub driver, which takes the second spoke level,
       so the 16-level plan holds (8 to 14 levels). Longer nets keep 0.25 ns,
       and the tree is balanced on a global route. Clock power is 9.89 mW,
       insertion 2.397 ns and skew 0.457 ns over every sink (0.28 ns between
       registers). The clock slew at the registers rose from 100 to 136 ps,
       against sign-off's limit of 150 ps at the typical corner.
     - Clock stage level, insertion and skew checks, own clock check,
       sign-off clocks and power, ``make clock-power``
   * - AR-13
     - The memories hold their inputs 0.39 to 0.41 ns after the clock at the
       fast corner. Clocked with the registers, most write data pins took two
       delay cells, and the ECO padded every end to 0.06 ns and past it, since
       the layout tool keeps slack in hand by default: 2,070 hold buffers. The
       margin itself stood for an extraction difference that came mostly from
       timing the fast corner at nominal capacitance. Padding only misses
       leaves no room for that difference, and the port budgets' reference
       register, chosen before extraction, hid input hold misses of 15 ps.
     - Medium
     - The memories are clocked 0.3 ns before the registers, within the 0.6 ns
       skew limit, and their read paths gain the time. The ECO scales its
       extraction as sign-off does, chooses the reference register again after
       extracting, aims 15 ps past the 50 ps target (30 ps at the memories'
       pins, from the measured differences) and runs twice. 811 hold buffers;
       sign-off hold +0.063 ns. The ECO also sizes paths under 0.55 ns of setup
       slack: +0.667 ns at sign-off against the target of 0.5 ns.
     - Sign-off slack in every mode at both corners, own clock check
   * - AR-14
     - An interrupt whose cause and clear meet can be lost or stick. A cause
       set in the cycle of its clear could be cleared with it; an enable
       written as its cause arrives could miss it; a BIST run that ends during
       a configuration reset leaves no trace once the reset clears the
       configuration domain; a STATUS clear of bits 1 or 2 during a pixel
       reset cannot reach the pixel domain.
     - Medium
     - ``cfg_irq`` is a flop that takes OR(STATUS bit AND enable) at every
       edge, so it follows the bits and never holds a cause of its own. Each
       sticky bit gives the set priority over the clear. ``STATUS.bist_end`` is
       set on the rise of the synchronized ``BIST.done``, which returns after a
       configuration reset, so a run that ended during it is reported after
       the release. A clear that needs the pixel domain while it is in reset is
       refused with the error bit and clears nothing. The interface document
       gives every delay in ``clk_cfg`` cycles.
     - ``+test=irq`` (each cause, clears in all 24 orders, each meeting case),
       ``+test=resets`` (each reset alone with causes pending, minimum-length
       resets in each cycle of a clear's crossing), ``cfg_irq`` compared in
       every ``clk_cfg`` cycle of every run
   * - AR-15
     - The interface document said that an access in flight when
       ``rst_pix_n`` falls completes with the error bit. In the bench's reset
       sweep a reset that fell 24 ns before the acknowledge let a STATUS clear
       complete without the error bit, and one at clock 18 of a MAP write let
       the write complete: the pixel domain had already answered.
     - Low
     - The document now states the window: the access is refused only when the
       configuration half sees the reset, two to three ``clk_cfg`` cycles
       after it falls, before the answer arrives. A reset four or more cycles
       before the acknowledge is always seen. The RTL is unchanged.
     - ``+test=resets`` (the bench leaves the outcome open inside the window
       and checks that bits 0 and 7 are kept or cleared together)
   * - AR-16
     - A functional ECO on a routed layout can change more than it should: a
       resynthesis of the new RTL differs from release 1.1's in 3,052 register
       pins by structure, cells can be moved by legalization, nets outside the
       change can be rerouted, and timing repair can touch old paths.
     - Medium
     - The ECO takes only the pins that a SAT sweep does not prove equal (4),
       reuses old nets of equal structure, places new cells with every old cell
       locked, routes only nets whose connections changed, and repairs timing
       with every other cell and net held. Sign-off's frozen check compares
       placement, clock tree, pins, pin order and outline with the rebuilt 1.1
       layout, and the equivalence checks prove the netlist against the new
       RTL's synthesis and the RTL.
     - Sign-off ``frozen``, ``equiv``, ``rtl``, ``gatesim``; the own netlist
       comparison against 1.1's final netlist; the ECO report's route
       comparison
   * - SG-1
     - A new pipeline stage for the 130 MHz grade, or a cut retimed between
       the window and lane stage 1, holds at least 1,036 flops over both lanes
       (about 65,800 um2). Utilization would go from 53.48% to about 55.25%,
       over the own check's 54% in the locked outline.
     - High
     - No new stage. The lanes close by sizing, placement and restructuring
       inside the existing stages, and a change that adds flops is budgeted in
       area first. The trial at 7.692 ns called for no RTL change (run 018).
     - Own utilization check on the release layout; the trial's area budget
       (run 018); CI floorplan check
   * - SG-2
     - Release 1.2's clock tree at 130 MHz draws 10.90 mW, so release 1.1's
       clock power bound of 10.0 mW cannot hold at this clock, and a bound
       left unstated would drop silently.
     - Medium
     - The specification states that 10.0 mW cannot hold at 130 MHz and sets
       11.0 mW for the grade, which keeps the clock's energy per cycle within
       1% of release 1.2's.
     - ``make clock-power`` on the release layout
   * - SG-3
     - A plan that names release 1.0's slow lane gate sizes the wrong cells. On
       release 1.2 the lane endpoints that fail at 7.692 ns come from
       ``u_window.g_row[6].g_kept.row_q[99]`` through ``_31871_``
       (``o21ai_1``, 1.011 ns into 81.5 fF), and the binned worst through
       ``_36531_`` (``a221oi_1``, 1.296 ns into 70.5 fF).
     - Low
     - The budget's lane rows are taken from release 1.2's path tables, with
       undersized complex gates as the sizing targets. The trial's worst lane
       path has the same kind of cell (``a221oi_1``, 1.35 ns into 80 fF), and
       after the clock tree's repair no lane endpoint is under +0.4 ns.
     - The trial's path report at placement and after the tree (run 018)
   * - SG-4
     - A new stage makes P 10: outputs leave one clock later than the interface
       document gives, and binned latency reaches exactly the bound of 18,
       while the locked model's pipeline depth stays 9.
     - Low
     - Follows from SG-1: P stays 9, and the interface document and the
       integration notes keep their timing.
     - The bench's latency figures at 7.692 ns, full resolution and binned
       (``+test=workload``, ``+test=binned``)
   * - SG-5
     - At 7.692 ns the locked bench's interrupt run fails: it starts a series
       of BIST runs one common repeat of the two clocks apart, lcm(7.692 ns,
       20 ns) = 38.46 us, but a BIST run lasts 39.42 us, so no aligned start is
       left and its BIST end checks fail (31 failures). Sign-off's bench,
       coverage, mutants and netlist runs cannot pass.
     - High
     - The grade keeps 7.692 ns everywhere, as it is specified. The bench
       starts each run of the series the fewest whole repeats after the last
       that hold a BIST run and its trial (two repeats, 76.92 us, at
       7.692 ns), and its search of the pixel-domain causes, which also
       assumed that a round fits in one repeat, starts each round at the
       first repeat point after the last. Release 1.2's bench fails the run
       at 7.692 ns (run 019).
     - ``make bench-sim`` at 7.692, 8.474, 7.500 and 8.000 ns; sign-off
       ``bench``, ``coverage``, ``mutants`` and ``gatesim`` at 7.692 ns
       (run 022)
   * - SG-6
     - The throughput of 260 Mpixel/s is never measured: the bench multiplies
       pixels per clock by a fixed 118 MHz and prints 236.0 at any period, and
       the locked goal of at least 236 would pass a design that lost up to 9%
       of its beats at 130 MHz.
     - Medium
     - The bench prints the figure at its own pixel clock, 1000 /
       ``+period_ns`` MHz (260.0 at 7.692 ns). The own throughput check takes
       the figure as printed, requires the workload log's period to be
       ``design.json``'s, and fails under 260 Mpixel/s.
     - ``make throughput-check`` in ``make signoff`` (run 022)
   * - SG-7
     - The specification's timing repair says that sign-off sees at least
       0.5 ns of setup in the functional modes. At 7.692 ns the read data path
       cannot reach it (7.692 less 0.25, 6.84 and about 0.35 ns leaves about
       0.25 ns before skew), so the text would be false and the grade's target
       of +0.10 ns unstated.
     - Medium
     - The grade's section states the +0.10 ns target and why, and the
       timing repair's text says where sizing can give 0.5 ns.
     - Sign-off slack; the ECO's slack lines; ``make paths``
   * - SG-8
     - "Chip integration changes only its clock" is wrong: tap currents rise
       about 10%, the block's own drop from about 13.4 to 14.8 mV, the mean
       register arrival and the models change; the interface document and the
       integration notes still gave 118 MHz, 43.4 us for the BIST and an
       8.474 ns reset bound, and the plan did not say whether ID changes.
     - Medium
     - The grade's section lists what integration takes anew, states that ID
       stays 0x444D5302, and the interface document and the integration notes
       give the 130 MHz figures.
     - ``make integration-figures`` and ``make handoff`` on the release layout
   * - SG-9
     - The read data row ended under its own +0.10 ns line (+0.058 ns after the
       tree) and named no fix: ``u_line6``'s clock pin arrived 0.10 ns after
       its earliest read register with the derates, not 0.3 ns before.
     - Low
     - The row names the cause (the lead over a memory's own read registers)
       and the fix if the routed layout stays under +0.10 ns; run 018 records
       the routed trial.
     - ``make endpoints``, ``make paths``, sign-off slack, the own clock check
   * - SG-10
     - Each macro cycles at 130 MHz (read and write on consecutive edges of
       the written line memory, and every clock in the BIST), but the kit's
       views give only a 0.4 ns pulse width and no cycle time.
     - Low
     - The grade's section states the back-to-back access, and the memories'
       cycle time at 7.692 ns is listed as not checked.
     - None can cover it here; listed as not checked in the release record
   * - SG-11
     - The 11.0 mW clock power bound leaves 0.9% over an estimate that scales
       release 1.2's tree, while release 1.3 builds a new tree on a placement
       at a lower density, so a few percent more leaf and group wire would use
       up the room unseen.
     - Low
     - Clock power is measured on the release layout, and the clock power
       table's generator fails over the bound.
     - ``make clock-power`` in ``make signoff``
   * - SG-12
     - The budget table let the register port row stand for the crossings,
       left out the scan-shift crossing (+4.303 to +3.521 ns), the memory
       inputs and the reset recovery, and said that every setup path moves by
       0.782 ns, although the scan ports' budget of 40% of the period moves
       them by 0.469 ns.
     - Low
     - The table is relabeled and has these rows.
     - ``make paths`` on the release layout
   * - EC-1
     - The scan stitch and the chain order take every scan flop and trace its
       clock pin back to a port. A spare scan flop with its clock tied to a
       ``tielo`` stops the stitch and the chain order, and without that stop
       it would be stitched into a chain.
     - High
     - Every spare cell's name begins with ``spare_``. The scan swap, the
       stitch and the clock stage's chain order tell spare flops by that
       prefix and leave them off the chains, and the chain order never
       removes a spare buffer as one left without a load. The own scan, clock
       and gating checks count spares apart. The spare flops are also clocked
       (EC-2).
     - The per-stage count in the flow (``check_spares`` in
       ``flow/setup.tcl``, called after each stage from the placement on,
       stops on a spare input off its tie net); the CI floorplan check
       (``make check`` on the placed layout); the own scan check (the chains
       hold every functional flop and no spare); the own spare check (``make
       spare-check``, in ``make signoff``, on the final layout); the release
       1.4 run (run 025)
   * - EC-2
     - A spare flop with its clock tied low cannot be put into service by
       metal alone. A leaf holds at most eight sinks, and a ninth fails the
       electrical check. One more sink 150 um away adds about 29 fF, which
       delays the leaf's other sinks by 23 to 26 ps at the fast corner (hold
       from +0.065 ns to about +0.04 ns against +0.05 ns) and slows a 130 ps
       clock edge to about 190 ps against 150 ps. A metal-only change can
       neither resize the leaf nor add a hold buffer. A free sink kept on
       every leaf near a group would cost about a tenth more leaves, since
       the groups are everywhere.
     - High
     - Spare flops are clocked in the base. At insertion each joins the gated
       clock net of the nearest gated functional flop of its domain, so the
       clock stage builds, balances, slew-limits and hold-checks the tree with
       them as sinks. A metal change connects only their data, reset and scan
       pins. The plan's cost is 88 sinks and about 0.2 mW of clock power,
       named in the clock power figure, and the gated share stays near 97.4%.
     - The own clock check (skew and insertion over every sink, spares
       included); sign-off's clocks check (clock slew at the registers, spares
       included) and its slack and electrical checks; the own gating check;
       the own spare check (each spare flop on a gated net of its domain, and
       the gate behind it, ``make spare-check`` on the final layout); ``make
       clock-power`` (the spare flops' share of the clock figure); the release
       1.4 run (run 025)
   * - EC-3
     - The plan's placement list gave 32 grid, 8 channel and 4 register block
       groups, 44 in all, against a stated 40 with its area and gated-share
       figures, so an own check that counts the groups fails on one total or
       the other.
     - Medium
     - The count and its figures are stated together: 28 on the grid, 12 in
       the channels and 4 at the register block, 44 groups of 14 cells (616
       cells, 88 flops, 10,458 um2). The flow takes the count from one place
       in its plan of the groups, and the per-stage count checks against it.
     - The per-stage count in the flow (``check_spares`` in
       ``flow/setup.tcl``, called after each stage from the placement on);
       the own spare check against the plan's count (``make spare-check``, in
       ``make signoff``, on the final layout); the release 1.4 run (run 025)
   * - EC-4
     - The line memories' data pins run the whole 784 um pin edge, so in every
       channel about seven read registers per memory sit about 774 um above
       the mouth, 382 um from a group at mid-height, beyond the reach of
       300 um.
     - Medium
     - Three groups per channel, 130, 392 and 654 um above the mouth in the
       west, east and west pin strip, never on the bus tracks in the middle.
       The grid becomes 7 by 4 (pitch 314.3 um by 224.6 um), for 44 groups,
       0.281 points of utilization and about 53.89% with the revision cells,
       and at least 36 groups stay if area must be recovered.
     - The own spare check's largest distance from any logic cell to the
       nearest group, at most 300 um Manhattan (``make spare-check``, in
       ``make signoff``, on the final layout); the CI floorplan check (``make
       check`` on the placed layout: no cell in a memory's halo, utilization
       at most 54%); the release 1.4 run (run 025)
   * - EC-5
     - In a metal-only change on a routed database the router also moves
       neighbouring wires and the clock trunks, whatever their wire type, so
       timing only the new sink misses a trunk moved above every sink. In
       release 1.3 the hold slack is only 0.014 ns above its target.
     - Medium
     - The change routes only its touched nets, in a session where every other
       net is held as fixed special wiring, and nothing below Metal1 changes.
       The whole block is timed in every mode and corner on the changed
       layout, and the change's sign-off configuration has a ``[frozen]``
       table that keeps ``base_layers``.
     - Release 1.5 (specification, section "Metal-only change: idle interrupt
       and revision 0x03 (release 1.5)", subsection "Routing"): its 43 touched
       nets were routed with the other 40,059 nets held as special wiring, and
       the own layout comparison (``make eco-layout-check``) finds no other
       net's wiring and nothing outside the nets changed. Its whole sign-off
       on the changed layout, every mode and corner timed and ``base_layers``
       kept in ``[frozen]``, is run 026 (trial) and run 027 (release)
   * - MO-1
     - ``rst_pix_n`` released alone with IRQ_ENABLE[8] set: ``pix_idle`` rises
       at the fourth ``clk_pix`` edge, before the configuration half's
       automatic set arrives, so ``busy`` reads 0 with ``configured`` 0, the
       bit is set and ``cfg_irq`` rises; ``busy`` then reads 1 for the commit
       and falls again, setting the bit a second time about 8 ``clk_cfg``
       cycles later. The plan said ``busy`` reads 1 until the commit.
     - Medium
     - The fall sets the bit only while ``STATUS.configured`` reads 1 (one more
       gate input). ``configured`` rises one ``clk_pix`` before ``pix_idle``
       and passes the same synchronizer, so it is never seen later. One set
       after each pixel reset, after both resets together and in either
       release order.
     - ``resets`` (each reset alone and both together in mid-frame, in each
       release order, counting sets and ``cfg_irq`` rises; a mutant without
       the qualifier fails it and ``irq``); the X check on the change's
       netlist (``make x-check``, in ``make signoff``); ``equiv`` and ``rtl``
       of the change's layout against the patched RTL
   * - MO-2
     - Width 2,048 at the minimum vertical blanking (4,112 clocks): the drain
       count reloads with the last flush beat, ``pix_idle`` could first rise
       at clock 4,117, and the next frame starts at 4,112 to 4,116, so
       ``busy`` never falls; at 4,117 or 4,118 ``busy`` is low for 7.7 or
       15.4 ns, under one 20 ns ``clk_cfg`` period, and the set depends on
       clock phase. The plan said the bit is set after each frame.
     - Medium
     - The bit reports an idle spell of at least three ``clk_pix`` clocks. The
       specification gives, from the frame timer, the blanking from which
       every frame end is reported, 2W + 23 clocks (4,119 at width 2,048),
       and that none is reported up to 2W + 20 clocks, the minimum of 2W + 16
       included.
     - ``borders`` (widths 16 and 64 binned at every blanking from 2W + 16 to
       2W + 24 clocks, width 2,048 at 4,112, 4,116 and 4,119: no set at the
       minimum, one set per frame at 2W + 23); ``model``
   * - MO-3
     - The change keeps the taken spare flops' names, so the own scan check
       fails them as spares on a chain with tied ``D``, ``SCD``, ``SCE`` and
       ``RESET_B`` expected, and the gating check expects all 88 spare flops
       gated and finds 86; ``make signoff`` fails on the changed layout. The
       plan also named the ``clk_cfg`` chain 8, which is chain 7 (chains 0 to
       7).
     - Medium
     - The spare, scan, gating and clock checks take the change's table
       (``eco/spare_use.csv``, through ``ECO_TABLE``), count a taken spare as
       a functional cell of its new net and behave as in release 1.4 without
       it; the chain is chain 7.
     - The own checks in ``make signoff-eco`` on the changed layout; each seen
       failing on edited copies of the changed layout that
       ``tests/eco/bad_layouts.py`` writes (a taken flop off chain 7, on its
       gated net, on a ``clk_pix`` leaf; an unused spare untied; a taken
       gate's output open; a gate listed as a flop), and on release 1.4's
       layout with the table; without the table they fail on the changed
       layout as this row says (run 026)
   * - CP-1
     - The shared tree was balanced by wire length, but its tips led to
       different depths: a memory clock pin on a tip is clocked at about
       1.7 ns, an ungated group (driver, leaf) at 2.35 ns and a gated register
       (clone, driver, leaf) at 2.65 ns. Skew over every sink is then about
       0.95 ns against 0.6 ns, and the memories lead their read registers by
       0.95 ns instead of 0.40 ns.
     - High
     - Every tip leads to the same depth, and the shared tree is balanced by
       arrival time. ``flow/clock.tcl`` gives each ungated group a
       ``clock_tip`` buffer whose delay into the group's entry comes nearest a
       clone's (step "Give each group of ungated registers a tip buffer with a
       clone's delay"), and each memory clock pin one to three
       ``clock_memory_tip`` cells toward max(earliest read register - 0.40 ns,
       latest register - 0.45 ns) (step "Give each memory clock pin its
       tip"). It balances the clusters at the tips' clock pins, resizes the
       groups' cells toward the median delay below a tip, and brings each tip
       within 50 ps of the latest middle less 50 ps (steps "Balance the shared
       tree at its tips, cluster by cluster, then each tip by the registers
       below it" and "Size each group's driver so that the delay from its tip
       to the middle of its registers comes near the median"). These cells
       count in the level plan and the power estimate, and the stage stops on
       an insertion over 3.0 ns or a skew over 0.6 ns at any sink, memories
       included, in each mode.
     - The own clock check's structure part (every ungated register behind a
       ``clock_tip`` at the gated registers' depth, every memory clock pin
       behind its ``clock_memory_tip``), seen failing on the bad copies
       ``missing_tip`` and ``memory_tip`` and passing on the unchanged copy
       in ``make clock-structure-tests`` (commit ``46886e6``, on the clock
       stage of run 028's first tree, variant A). Run 028 (trial): skew over
       every sink 0.514 to 0.522 ns, registers 0.208 to 0.229 ns, insertion
       2.054 ns, line memories 0.26 to 0.37 ns ahead of their read registers,
       on the global route's estimate. Run 030 (release): the own clock check
       passes in every mode on sign-off's extraction, with the skew over every
       sink 0.553 ns, memories included, the insertion 2.140 ns and the
       memories 0.234 to 0.392 ns ahead of their read registers (run 029:
       0.493 ns and 2.098 ns, before the leaves were sized for 0.18 ns of
       estimated slew). Sign-off's clocks check passes (register skew
       0.327 ns, clock slew 124.6 ps at the registers at the typical corner).
       ``make clock-structure-tests``, in ``make signoff`` on run 030's clock
       stage: every bad copy failed its check with the expected finding, and
       the unchanged copy passed the gating, clock, spare and scan checks
   * - CP-2
     - A clone per hub needs a hub driver below it (37 of 44 hub nets took
       ``buf_8`` or ``buf_16``), so its registers arrive at about 2.9 ns, a
       clone driving leaves directly at about 2.4 ns and the usual path at
       2.65 ns: 0.5 ns of spread among gated registers, while the estimate
       removed the hub drivers and balance cells that this would need.
     - Medium
     - One depth for every gated register. ``flow/clock.tcl`` (step "Clone
       each pixel clock gate once per register group of its sinks") cuts each
       gate's sinks into leaves and groups, keeps the gate for the group
       nearest to it and gives every other group a clone at its middle, which
       drives the group's driver. A group of one leaf gets a balance cell in
       the driver's place. There are no hubs and no clones per hub. The step
       "Count the cells from each clock port to each sink against the plan"
       stops the stage on a path above 19 cells or a structure deeper than
       planned.
     - Run 028's clock stage log: 65 pixel clock gates and 176 gates and
       clones, one for each group of gated registers; 167 group drivers and 25
       balance cells of one-leaf groups; ``clk_pix`` sinks 8 to 12 cells from
       the port (3 at 8, 412 at 9, 3,195 at 10, 2,253 at 11, 149 at 12),
       planned at most 18. The own clock check's item "every gated
       ``clk_pix`` register at one depth", seen failing on the bad copy
       ``deep_clone`` in ``make clock-structure-tests`` (commit ``46886e6``).
       Run 030 (release): its clock stage log gives the same 176 gates and
       clones, 167 group drivers and 25 balance cells of one-leaf groups, and
       ``clk_pix`` sinks 7 to 12 cells from the port (1 at 7, 8 at 8, 387 at
       9, 1,834 at 10, 3,488 at 11, 294 at 12), planned at most 19 (run 029:
       8 to 12). The own clock check on the final layout finds, in every
       mode, all 5,897 gated registers at one depth and the 105 ungated ones
       behind their tips at the same depth. ``deep_clone`` failed that item
       again on run 030's clock stage
   * - CP-3
     - The trial's rule allowed every gate open: the removed classes then
       count about 4.53 mW instead of 3.14 mW at the workload's activity,
       about 1.4 mW of credit, more than the 0.8 mW margin, so a tree that
       saves nothing would pass. Blanking and binned power were not in the
       rule.
     - Medium
     - The trial estimates both trees at the workload's activity, as the
       clock power figure is measured, and requires the new tree 0.8 mW below
       release 1.4's with blanking and binned within 15% and 35%. ``make
       clock-power-estimate`` (``scripts/stage_parasitics.tcl``,
       ``scripts/clock_power.tcl``, ``scripts/clock_power_estimate.py`` and
       ``.tcl``) takes a global-routed stage's own routes as parasitics,
       sign-off's activity of the workload's full-load window on the stage's
       own netlist, and the simulator's workload, blanking and binned runs on
       the same netlist.
     - Run 028 (trial), both trees from the same RTL: 11.819 mW for release
       1.4's tree and 10.800 mW for release 1.6's, 1.019 mW below; blanking
       3.7% and 5.6%, binned 30.9% and 32.4% of full load. Run 030
       (release): sign-off's clock power figure on the extracted layout is
       10.462 mW, under 11.0 mW and 0.34 mW below the trial's estimate, and
       ``make clock-power`` splits it by class. The own power check on the
       final netlist gives blanking 5.5% and binned 32.4% of full load. Run
       029, with smaller leaves, read 10.360 mW, blanking 5.4% and binned
       32.3%, and its classes added to sign-off's figure within 0.5%
   * - CP-4
     - The plan's parts add to 2.65 ns of insertion, not 2.6 ns, and the
       enable gain is about 0.35 ns, not 0.7 ns, since the launching
       registers move later too. The new mean register arrival was not
       carried to chip integration, whose neighbours balance to it.
     - Low
     - The specification gives 2.65 ns and a gain of about 0.35 ns (section
       "Clock tree"). ``flow/clock.tcl`` repairs the enables as data on the
       placement estimate right after the cloning (step "Buffer the enables
       of the gates and clones as data"), and the setup repair after the tree
       times each enable to its farthest clone. The integration notes and the
       hand-off timing models take the mean register arrival from the final
       layout.
     - Run 028 (trial): setup +0.320 ns in ``func_full`` at the slow corner,
       enables included, and the registers' mean arrival 1.923 ns, 0.20 ns
       earlier than release 1.4's tree on the same RTL. Run 030 (release):
       sign-off's slack check passes in every mode and corner. It has no item
       of its own for the enables: the clock gate cell's setup arcs on
       ``GATE`` and ``SCE`` make every enable of a gate or clone a setup end,
       so the setup items cover them. The worst setup ends are +0.212 ns in
       ``func_full`` and ``func_binned`` at the slow corner and +3.379 ns in
       scan shift (run 029: +0.277 ns and +3.298 ns). Sign-off's mean
       register arrival is 1.861, 1.190 and 0.807 ns at the slow, typical
       and fast corners, against release 1.5's 2.021, 1.293 and 0.876 ns
       (run 029: 1.845, 1.181 and 0.800 ns), and the integration notes give
       it. ``make handoff``, in ``make signoff``: every view is built and read
       back, and the Liberty models of the three corners match the flat
       timing of the extracted netlist within the 10 ps tolerance, 408 port
       checks at each corner (largest difference 4.8 ps; run 029: 7.7 ps).
       Hold at the fast corner is +0.0496 ns in every mode, under the
       specification's +0.05 ns, at an input port path
       (``s_axis_tdata[9]`` to ``u_frame_timer.beat_pixels[9]``); that miss
       is outside this finding and is not repaired in release 1.6.
       Release 1.7 repairs it in the ECO (+0.0654 ns, runs 031 and 032)
   * - DV-1
     - The locked bench instantiates ``rana_dms``, expects widths 2,056 and
       4,088 refused, ID 0x444D5303 and a BIST of 5,125 clocks, and its model
       stops widths at 2,048 with an 11-bit ``last_line``. The project's BIST,
       X and scan benches bind ``rana_dms`` and the 512x64 macro. Under the
       derivative's configuration every run either simulates the 512-word
       engine or fails.
     - High
     - The bench, the model and the own benches take the level from each
       level's design description as defines (``DMS_TOP``,
       ``DMS_LINE_WORDS``, ``DMS_MAX_WIDTH``, ``DMS_MAX_LAST_LINE``,
       ``DMS_WIDTH_BITS``, ``DMS_LAST_LINE_BITS``, ``DMS_RESET_WIDTH``,
       ``DMS_RESET_LAST_LINE``, ``DMS_ID``, ``DMS_BIST_CLOCKS``) and derive
       every wait and figure from them. The bench and model are unlocked
       while the derivative's bench is written and locked again on the bench
       that lands at the derivative's RTL freeze. Each level's bench is seen
       to fail once against the other level's RTL.
     - Every bench run on both levels in sign-off's bench and gate
       simulation checks, on the RTL and the synthesized and final netlists
       (runs 034 and 035; ``make ci`` runs lock, design, bench, coverage and
       mutants for both levels); the own BIST, X and scan checks on each
       level's final netlist (runs 034 and 035); ``make cross-level-bench``,
       each level's bench against the other level's top: 5 of 12 runs fail on
       ``rana_dms_4k`` and 8 of 12 on ``rana_dms`` (run 034)
   * - DV-2
     - Release 1.7's worst read path with the 1024x64 access (7.332 ns,
       7.699 ns derated), ``sdfrbpq_1`` setup of 0.316 ns, a ``buf_8`` on the
       ``A_DOUT`` net and a memory clock that OCV leaves 14 ps behind its
       register gives +0.097 ns at 8.474 ns, under the +0.10 ns margin. The
       plan's room of 0.44 to 0.59 ns was spent by the setup and the buffer
       alone.
     - High
     - The path is budgeted term by term (specification, section "The
       4,096-pixel derivative rana_dms_4k (release 1.8)", subsection "Read
       path"). Each read register stands at its pin so that ``A_DOUT`` needs
       no buffer, which leaves about +0.23 ns, and each memory's clock tip
       leads its read registers as far as the 0.6 ns skew bound over every
       sink allows. No two-cycle read path, since a macro is written in the
       clock after its read. The access range is 7.27 to 7.47 ns over memory
       clock slews up to 0.19 ns, not 7.27 to 7.41 ns.
     - The trial's read path report at 8.474 ns: +0.238 to +0.246 ns at
       placement with no buffer on any ``A_DOUT`` net, +0.384 to +0.500 ns at
       the global route with the tree (run 033); sign-off's goal
       ``setup_slack_ns`` in the derivative's configuration, +0.277 ns (run
       034)
   * - DV-3
     - The core of 2,576 by 2,147 um has an aspect of 1.1998, and the die
       with its 20 um ring margin 1.196, both under 1.2.
     - Medium
     - The outline is chosen from the die: a core of about 2,600 by 2,127 um
       and a die of about 2,640 by 2,167 um (aspect 1.218), leaving about
       558 um for the middle band.
     - The CI floorplan check (``make check DESIGN=rana_dms_4k``, part of
       ``make ci``): die 2,639.68 x 2,164.36 um, aspect 1.220 (runs 033 and
       034); the own utilization check's die aspect line (run 034). The die
       area joins the derivative's locked limits as a goal at its RTL
       freeze
   * - DV-4
     - The window and both lanes take about 0.45 mm2, and the middle band
       (1,576 by about 548 um) about 0.40 mm2 at the flow's placement density,
       before the formatter and the four mouths' read buses.
     - Medium
     - The window stays next to both lanes and the registered read bus takes
       the longer wires: the window in the west half of the middle band,
       lane 1 east of it, and lane 0 at the band's west end reaching into the
       west column.
     - The trial at 8.474 ns (``make route-trial DESIGN=rana_dms_4k``): no
       overflow in the middle band or at the mouths, window to lane 0
       +1.444 ns and to lane 1 +1.196 ns after repair (run 033); the route
       stage of the first full pass, with no overflow once the routers keep
       0.25 of Metal3 (runs 033 and 034)
   * - DV-5
     - The trunk grows to about 2.86 mm (+0.25 ns), and the west column's
       groups lie 1.8 to 2.3 mm from the trunk's end. Balancing every other
       tip to them adds about 300 balance cells (about 0.65 mW), over the
       0.51 mW that the 10.0 mW bound leaves, and insertion reaches about
       2.6 ns, not 2.4 ns.
     - Medium
     - The west column is fed from a branch at the trunk's bend, balanced by
       arrival with the middle band's tips. Insertion is planned at about
       2.6 ns, and the clock power is budgeted class by class at the trial
       against 10.0 mW.
     - The clock power estimate by class on the trial's global route,
       11.347 mW (run 033); the own clock check and ``make clock-power`` on
       the first full pass, 11.463 mW against 10.0 mW, listed as a miss in
       ``signoff/pending`` (run 034)
   * - DV-6
     - The flow library takes line 0's lower edge as the band's edge and
       builds the channel boxes and spare grid for one north band, places
       channel spares above each mouth (inside the north band's macros for
       the south band), and matches anchored names (``^u_line_store\.``,
       ``u_cfg_regs.*``, the revision cells, ``u_window.*``, the memory macro
       path in the clock stage) that the derivative's top prefixes with
       ``u_core.``. Read registers leave their pins and the spare stage
       stops.
     - High
     - Placement regions and the spare plan are each level's own files and
       take each channel's edges and mouth direction from its macros. The
       library takes the core's instance path from the level's settings
       (``CORE_PATH``, empty in ``rana_dms`` and ``u_core.`` in
       ``rana_dms_4k``), and every query logs its count and stops the stage
       on none.
     - The CI floorplan check and the flow through global placement on both
       levels (``make ci``); the own spare check, 56 groups on the
       derivative with each channel's mouth direction taken from its
       memories (run 034); the counts that every stage logs for each query
   * - DV-7
     - Left unchanged, the BIST tests words 0 to 511 of each line memory
       only. With the address widened, the map guard and the map compare on
       bit 8 alone fold addresses 512 to 767 onto map words 0 to 255, and in
       the up(r0, w1) element address 512 reads the 1 just written to word 0,
       failing both good maps.
     - Medium
     - The BIST's address width and last address follow ``LINE_WORDS``. A
       map macro takes an access, and its data is compared, only while every
       address bit above bit 7 is 0.
     - The bench's ``bist`` run on both levels; the own BIST check on each
       level's final netlist, which needs every word of each line memory,
       word 1,023 included in the derivative, written and read (runs 034 and
       035)
   * - DV-8
     - The derivative's BIST runs 10,245 clocks (86.82 us at 8.474 ns),
       against the bench's 5,125-clock wait, a wait of 3,000 ``clk_cfg``
       cycles in the interrupt run, and a series spaced by one common repeat
       of the clocks, 84.74 us, shorter than a run, so the next start is
       refused.
     - Medium
     - Every BIST wait comes from 10 * ``LINE_WORDS`` + 5 clocks, and the
       series is spaced by the smallest whole number of common repeats that
       holds a run, two in the derivative (169.48 us).
     - The bench's ``bist`` and ``irq`` runs on both levels (runs 034 and
       035)
   * - DV-9
     - WIDTH and LAST_LINE reset to 2,048 and 1,535 in the derivative too, so
       after power-up or a reset with no register write a 4,096-pixel frame
       has no ``tlast`` at beat 1,023 and every frame is dropped with the
       stream error.
     - Medium
     - The reset values follow ``LINE_WORDS``, 4 * ``LINE_WORDS`` and 3 *
       ``LINE_WORDS`` - 1, which is 4,096 and 3,071 in the derivative. The
       interface document gives both levels (section "Levels").
     - The bench's ``resets`` run on both levels, with a full-width frame
       after each reset and no register write, checked over its first six
       lines (runs 034 and 035)
   * - DV-10
     - Choosing the macro by ``LINE_WORDS`` puts a generate scope into the
       memories' instance paths, so ``rana_dms``'s netlist cannot stay release
       1.7's and the clock stage's memory query finds nothing. A rebuild of
       release 1.7 byte for byte from this checkout cannot hold.
     - Medium
     - Release 1.7 stays built from its release commit, ``f45d152``.
       ``rana_dms`` from this checkout is a new base layout, signed off again
       against every target of release 1.7, with its figures beside run
       032's.
     - Release 1.7 from ``f45d152``: run 032, SIGNOFF PASS. ``rana_dms`` from
       this checkout: SIGNOFF PASS and its own checks, with its figures
       against run 032's (run 035)
   * - DV-11
     - The workload's two frames of twelve 4,096-pixel lines take about
       67,000 cycles, over the bound of 50,000 cycles for the power runs.
     - Medium
     - The derivative's workload, blanking and binned runs stay under 50,000
       cycles, with every line memory written and read in the workload's
       measured window.
     - The bench's power runs print and check their cycle counts (workload
       34,442, binned 14,960, blanking 28,681 on the derivative); the own
       power check on the final netlist fails a run of 50,000 cycles or more
       (run 034)
   * - DV-12
     - The measures that carry most of a clock power cut lower gated classes
       (leaves, group drivers, their wire), whose binned-to-full ratio is
       about 0.3, under the binned share of 0.349. 1.46 mW from them alone
       puts binned at about 35.1%, a miss, while every other guard passes.
     - High
     - Every attempt takes at least 0.5 mW of its cut from the part of the tree
       that switches in every cycle, carries a binned column in its class
       table, and is accepted only with binned within 35%.
     - Power by kind on the first full pass: the clock tree is the only kind
       above the share (ratio 0.513; run 036). The attempt taken cut 0.670 of
       its 0.781 mW from the ungated part on the estimate, binned 35.1% to
       34.3% (run 037); the release's own power check gives the binned share
       on the final layout (run 040)
   * - DV-13
     - More sinks per leaf gains almost nothing (879 leaves against a floor
       near 873); the gain needs fewer group nets.
     - Medium
     - Fewer group nets, neighbouring groups merged under one clone so that
       gating is unchanged, with the driver sizing that it forces counted.
     - Clock stage log: 166 gates and clones for 215, 163 group drivers for
       194, 877 leaves (run 037); one clone for several groups was tried and
       not taken (run 038); own clock check's slew at every tree pin on the
       release layout (run 040)
   * - DV-14
     - The slew step sizes group drivers up under clones that come in one
       size, and a pin sized to just under 0.2 ns on the ECO's extraction can
       read over on sign-off's.
     - Medium
     - The step re-checks each driver's parent net and, under a clock gate,
       moves the driver to its loads instead of sizing it; it aims at 0.19 ns
       (the two extractions agree on the first pass's three nets), reads every
       pin again after the hold repair's routing, repeats at most twice and
       stops the stage on a pin over 0.2 ns. The causes are mended in the
       clock stage: the trunk's spacing within the slew plan, and drivers
       over the plan on the global routes sized before the balance.
     - ECO log of the pins read and sized (runs 037, 040); own clock check
       on the final layout of both levels (run 040)
   * - DV-15
     - The estimator read the first pass 1% low, so an attempt accepted at
       10.0 mW on the estimate would route to about 10.1 mW; the attribution
       compared estimated classes with release 1.7's routed ones.
     - Low
     - The attribution is redone from the first pass's routed classes,
       measured as release 1.7's; attempts go on to routing only near or
       under the threshold, and the routed figure decides.
     - Routed classes against release 1.7's (run 036). On one layout the
       estimate reads 3.7% high (11.890 against 11.463 mW), not 1% low: the
       reading came from two layouts; the threshold is corrected in the
       specification (run 036)
   * - PF-1
     - A start of frame in any of the four clocks after the beat that drops a
       frame (each kind of stream error) is taken as a stream error, so the
       frame gives no output: the tagger has lost row 0 word 0 and fetches
       it again, which lands three clocks later.
     - High
     - The tagger keeps row 0 word 0 of the active bank in a register of its
       own, loaded with every fetch of it and with the BIST's last read of
       address 0, and the first group of every frame takes its classes from
       it.
     - ``+test=broken``: a frame 1 to 5 clocks after each kind of drop, with
       every row checked; fails on release 1.8's RTL (20 checks at each
       level), passes at ``880cf2e``
   * - PF-2
     - A start of frame at R to R + 4, R being the edge at which a BIST run's
       ``running`` falls, is dropped with ``bist_drop``, since the frame
       timer waits for the fetch of row 0 word 0 after the run.
     - High
     - A start of frame no longer waits for that fetch (PF-1's register holds
       the word from the march's last read), and may cut it short.
     - ``+test=bist``: a start of frame at each of R to R + 4 must run with no
       ``bist_drop``; fails on release 1.8's RTL, passes at ``880cf2e``
   * - PF-3
     - Review of PF-2's first mend: a start of frame at R itself is still
       dropped, because the frame timer samples ``running`` as 1 at that edge
       and the map store gives the BIST priority in the run's last cycle.
     - Low
     - The BIST hands the stores back in the run's last cycle, in which the
       march has drained (``bist_sel`` is ``running`` and not drained), and
       starts of frame are held on that select.
     - ``+test=bist``, the start of frame at R + 0 (passes at ``880cf2e``)
   * - PF-4
     - A BIST start that the bridge takes one clock after, or in the same
       clock as, an accepted start of frame is carried out: the bridge reads
       a registered idle level, the frame is aborted with ``bist_drop``, and
       ``busy`` falls during the run, so ``STATUS.idle`` is set about 5,000
       clocks before ``done``.
     - High
     - The bridge refuses the start from the frame timer's present state, a
       start of frame at that edge included; no frame is aborted for the
       BIST, and an assertion holds the frame timer idle during a run.
     - ``+test=bist``: whole frames started two and one clocks before the
       BIST takes its start must run with the start refused, no ``busy`` and
       no idle interrupt during the run; fails on release 1.8's RTL, passes
       at ``880cf2e``
   * - PF-5
     - After ``rst_cfg_n`` alone, an APPLY, MAP access, BIST start or STATUS
       clear taken at the third or fourth edge is refused, and
       ``STATUS.pix_reset`` reads 1, because the configuration reset clears
       the synchronizer of ``rst_pix_n``.
     - High
     - The synchronizers of each domain's reset into the other have no reset.
       The set after a pixel reset is queued on the rise of ``pix_ready`` once
       the status synchronizer has sampled twice after the configuration
       reset, so a reset that cut that set still sends it.
     - ``+test=resets``: each access held through the release and taken at the
       third and at the fourth edge must be carried out, with
       ``STATUS.pix_reset`` at 0; fails on release 1.8's RTL (22 checks at
       each level), passes at ``880cf2e``
   * - PF-6
     - After a pixel reset with ``MODE.bank`` at 1, a MAP write taken in the
       first ``clk_cfg`` cycle in which ``pix_ready`` reads 1 goes to the
       pixel domain before the set that the configuration half sends, which
       is queued one edge later. It lands in bank 1, which that set then
       makes active, against the rule for a map access that meets that set
       (interface document, Requests that meet). After both resets, accesses
       taken at the third to fifth edges after ``rst_cfg_n`` rises go ahead
       of that set in the same way, and a BIST start then runs with
       ``STATUS.configured`` at 0. An APPLY, a MAP read and a STATUS clear of
       bit 1 or 2 go ahead likewise. Release 1.8 does the same.
     - Medium
     - The set starts in the cycle in which the need is seen, ahead of any
       host access. An access that needs the pixel domain waits while the
       pixel status is unread after ``rst_cfg_n`` (the third and fourth
       edges), and at the fifth edge it is refused with the error bit if the
       set starts there, or carried out if none is needed. Held behind the
       set instead, it would be acknowledged up to 26 cycles after its
       request (29 with crossing delays), over the port's bound of 25.
     - ``+test=resets``: MAP reads and writes, APPLY and STATUS clears taken
       at each edge from n to n + 7 after ``rst_pix_n`` rises alone, at four
       phases, must be refused while ``STATUS.pix_reset`` reads 1 and then
       reach the bank that is inactive after the commit; accesses after
       ``rst_cfg_n`` alone must be carried out at the third to fifth edge.
       ``+test=bist``: BIST starts, MAP writes and APPLYs after both resets
       must be refused when held or taken at the third to fifth edge, and
       carried out behind the set at the sixth and seventh. On release
       1.9's RTL they fail 16 (17 on ``rana_dms_4k``) and 48 checks; they
       pass at ``78ad5ad``. An acknowledge sweep of the RTL there found at
       most 21 cycles, 24 with crossing delays
   * - PF-7
     - Review of PF-1's first mend on the layout: the drop put row 0 word 0
       back into the tagger's word register through a multiplexer whose
       select came from the stream checks, so the pixel input's worst path
       ran into 32 flops through a net of 0.93 ns slew, and the hand-off
       model read the setup of ``s_axis_tvalid`` and ``s_axis_tuser`` 10.4
       to 14.1 ps tighter than the flat layout, against the check's 10 ps.
     - Low
     - The first group of a frame takes its classes from the tagger's copy of
       the word, selected by the frame timer's counters, and no drop loads
       the word register.
     - Own hand-off model check at every corner (run 041); the bench runs of
       PF-1 to PF-5 at ``880cf2e``
   * - PF-8
     - Review of PF-6's first layout (``e9722e2``): ``rana_dms``'s hand-off
       model read the setup of ``s_axis_tvalid`` 12.2 ps tighter than the
       flat layout at the slow corner, against the check's 10 ps. The port's
       worst path ran into the map store's bank address register through an
       ``sg13g2_a221oi_1`` driving a net of 0.93 ns slew. The final database
       timed with the model's constraints gives the flat slack, so the
       difference lies in the model's arcs; as in PF-7, it came with a net
       near 1 ns of slew on the port's path.
     - Low
     - The ECO buffers, at its driver, each net over 0.5 ns of slew on an
       input port's four worst setup paths at the slow corner, leaving nets
       held against changes.
     - Own hand-off model check at every corner on the layouts of
       ``ebece8d`` (run 042)
