####
Runs
####

Each run that decided something has a record in this folder, and
``signoff.csv`` holds the main figures of the last recorded sign-off run of each
level, written by ``signoff run signoff/DESIGN.toml --record``: rows
``rana_dms`` and ``rana_dms_4k`` from run 044, release 1.12 (release 1.11's are in
run 043's commit ``2f1edb7``, release 1.10's in run 042's commit ``18a951e``, release 1.9's in run 041's commit ``6dcb796``, release 1.8's in run 040's commit ``4b9bdb1``). The rows ``rana_dms_eco``
are release 1.5's metal-only change (run 027), whose configuration is in its
commit ``25e62a7``; no later run writes them. Slack is the
worst over the functional modes at the slow corner for setup and at the fast
corner for hold, in ns. Area is standard-cell area without fill, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001 sizing
     - synthesis
     - -1.18 (estimate)
     - -29.75 (estimate)
     - not timed
     - not routed
     - not run
     - 528,239
   * - 002 r1, Metal5 straps in the logic band
     - global route
     - -0.212
     - not read
     - not timed
     - 11,189
     - not run
     - not read
   * - 002 r5, no Metal5 straps in the logic band
     - global route
     - +0.121
     - 0
     - not timed
     - 25
     - not run
     - not read
   * - 002, seven directions, tree and repair
     - global route
     - +0.950
     - 0
     - +0.095 (slow)
     - 31
     - not run
     - not read
   * - 003 R2, no ECO
     - GDS, sign-off timing
     - +0.239
     - 0
     - -0.031
     - 0
     - not run
     - not read
   * - 003 R3, with ECO
     - GDS, sign-off timing, layout, DRC, LVS
     - +0.238
     - 0
     - +0.063
     - 0
     - 0
     - 689,782
   * - 005, first whole sign-off
     - GDS, whole sign-off (26 passed)
     - +0.798
     - 0
     - +0.062
     - 0
     - 0
     - 691,428
   * - 006, memory clock pins delayed to the registers' mean
     - GDS, sign-off timing and layout
     - +0.747
     - 0
     - +0.078
     - 0
     - not run
     - 693,930
   * - 007, whole sign-off, SIGNOFF PASS
     - GDS, whole sign-off and own checks
     - +0.747
     - 0
     - +0.078
     - 0
     - 0
     - 693,934
   * - 008, Metal5 straps of 2.5 um, one net order
     - GDS, sign-off timing, electrical, routing, grid, IR
     - +0.770
     - 0
     - +0.091
     - 0
     - not run
     - 692,818
   * - 009, scripted trunk, one builder tree below each gate (``7de56cd``)
     - GDS, sign-off timing, electrical and clocks
     - +0.688
     - 0
     - +0.072
     - 0
     - not run
     - 710,969
   * - 009, scripted trunk and spokes to groups (``18fa16f``)
     - GDS, sign-off timing, electrical and clocks
     - +0.193
     - 0
     - +0.079
     - 0
     - not run
     - 734,484
   * - 009, ``18fa16f`` on the floorplan of run 008
     - GDS, sign-off timing
     - +0.718
     - 0
     - +0.081
     - 0
     - not run
     - 733,270
   * - 009, clock cells sized for their loads, leaves by script (``e4c83cd``)
     - GDS, sign-off timing, electrical, clocks and routing
     - +0.630
     - 0
     - +0.100
     - 0
     - not run
     - 704,071
   * - 010, mutant survivors, RTL only
     - bench, coverage and mutants (28 of 30, 19 of 20 caught)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not read
   * - 012, paths of the 007 layout with sign-off's parasitics
     - GDS, path report
     - +0.747
     - 0
     - +0.078
     - not run
     - not run
     - not read
   * - 012, paths of the release layout with sign-off's parasitics
     - GDS, path report
     - +0.630
     - 0
     - +0.100
     - not run
     - not run
     - not read
   * - 013, release 1.0 from a clean checkout, SIGNOFF PASS
     - GDS, whole sign-off with record and release bars, own checks, hand-off views
     - +0.630
     - 0
     - +0.100
     - 0
     - 0
     - 704,071
   * - 014, every clock driver sized for slew, hubs, memories clocked early
     - GDS, sign-off timing, clocks, power and IR; own clock check failed (skew 0.660 ns)
     - +0.910
     - 0
     - +0.066
     - 0
     - not run
     - 686,117
   * - 014, leaves sized for slew, scan order, two-pass ECO (``1c4353b``)
     - GDS, sign-off timing, clocks, power and IR, own checks
     - +0.667
     - 0
     - +0.063
     - 0
     - not run
     - 687,373
   * - 015, release 1.1 from a clean checkout, SIGNOFF PASS
     - GDS, whole sign-off with record and release bars, own checks, hand-off views
     - +0.667
     - 0
     - +0.063
     - 0
     - 0
     - 687,373
   * - 016, the interrupt bench on release 1.1's RTL (``7dbe962``), fails as it should
     - testbench only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - 017, release 1.2 from a clean checkout (``bc0b0bd``), functional ECO on release 1.1, SIGNOFF PASS
     - GDS, whole sign-off with record and release bars, frozen against release 1.1, own checks, netlist comparison, ECO report, hand-off views
     - +0.667
     - 0
     - +0.063
     - 0
     - 0
     - 688,086
   * - 018, the unchanged RTL at 7.692 ns: trial to placement and the clock tree
     - clock tree, placement estimate
     - +0.058
     - 0
     - +0.000
     - not routed
     - not run
     - not read
   * - 018, the same after the channel and density changes (``96f2e95``)
     - GDS, sign-off slack and electrical
     - +0.216
     - 0
     - +0.061
     - 0
     - not run
     - 692,738
   * - 019, the locked bench at 7.692 ns and 8.474 ns; stand-in with the interrupt run at 7.686 ns
     - testbench, coverage, mutants, netlist runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - 020, clock power attempts at 7.692 ns, best meeting every other target
     - GDS, sign-off slack, power and clocks
     - +0.216
     - 0
     - +0.061
     - 0
     - not run
     - 692,738
   * - 021, release 1.3 candidate from a clean checkout (``91a717b``), 130 MHz; SIGNOFF OPEN, release bars FAIL on the locked bench's interrupt run
     - GDS, whole sign-off with record and release bars, own checks (clock power over its bound), hand-off views
     - +0.231
     - 0
     - +0.064
     - 0
     - 0
     - 692,589
   * - 022, testbench at any pixel clock period (7.692, 8.474, 7.500 and 8.000 ns); whole sign-off at 7.692 ns from a clean checkout (``e37c18c``): SIGNOFF PASS, layout of run 021 byte for byte
     - testbench runs, GDS, whole sign-off with record, own checks (clock power over its bound), hand-off views
     - +0.231
     - 0
     - +0.064
     - 0
     - 0
     - 692,589
   * - 023, release 1.3 run from a clean checkout (``34b4ec0``), 130 MHz: SIGNOFF PASS in the record run and under the release bars, layout of run 021 byte for byte
     - GDS, whole sign-off with record and release bars, own checks (clock power over its bound), hand-off views
     - +0.231
     - 0
     - +0.064
     - 0
     - 0
     - 692,589
   * - 024, spare groups and revision cells at 7.692 ns: trial to the global route (groups only legalized with the logic: one gcell one track short)
     - global route, estimated wires
     - not timed
     - not timed
     - +0.002 (clock stage)
     - 1
     - not run
     - not read
   * - 024, the same with the groups set and held before legalization (``7f8c382``)
     - global route, estimated wires
     - +0.273
     - 0
     - +0.002 (clock stage)
     - 0
     - not run
     - 699,076
   * - 025, release 1.4 run from a clean checkout (``c7e4f07``), 130 MHz with the spare groups and revision cells: SIGNOFF PASS in the record run and under the release bars
     - GDS, whole sign-off with record and release bars, own checks (clock power over its bound), hand-off views
     - +0.218
     - 0
     - +0.065
     - 0
     - 0
     - 699,827
   * - 026, release 1.5's metal-only change on release 1.4's final layout: trial to detailed route, extraction and sign-off but power, IR and the bench's checks of the layout
     - GDS of the change, 22 sign-off checks, own checks with the change's table, hand-off views
     - +0.218
     - 0
     - +0.065
     - 0 (43 nets routed)
     - 0
     - 699,827
   * - 027, release 1.5 run from a clean checkout (``25e62a7``): release 1.4's layout rebuilt byte for byte and the metal-only change on it, both SIGNOFF PASS in the record run and under the release bars
     - GDS of both, whole sign-off of both with record and release bars, own checks (clock power over its bound in both), hand-off views of both
     - +0.218
     - 0
     - +0.065
     - 0 (43 nets routed)
     - 0
     - 699,827
   * - 028, release 1.6 trial: gate clones at the register groups under one shared tree, against release 1.4's tree on the same RTL, to the global route, clock power estimated (10.800 against 11.819 mW)
     - global route, stage reports in every mode and corner, clock power estimate with blanking and binned shares
     - +0.320 (estimate)
     - 0
     - -0.033 (estimate, before the ECO)
     - 0
     - not run
     - not read
   * - 029, first release run of release 1.6 (``9c8ebff``): SIGNOFF PASS in the record run and under the release bars, every own check passing, clock power 10.360 mW; the clock slew at the slow corner, measured after it, 211.0 ps at 43 pins, over 0.2 ns
     - GDS, whole sign-off with record and release bars, own checks, bad tree copies, hand-off views
     - +0.277
     - 0
     - +0.065
     - 0
     - 0
     - 699,551
   * - 030, release 1.6 run from a clean checkout (``9183a91``, leaves sized for the slow-corner slew): SIGNOFF PASS in the record run and under the release bars, every own check passing, clock power 10.462 mW; hold +0.0496 ns, under the +0.05 ns target by 0.4 ps
     - GDS, whole sign-off with record and release bars, own checks with the slew item, bad tree copies, hand-off views
     - +0.212
     - 0
     - +0.0496
     - 0
     - 0
     - 702,374
   * - 031, hold correlation of the ECO with sign-off on release 1.6's layout (ECO 20 ps kind on input port paths, from its extraction), and the ECO timed on sign-off's kind of extraction on the same detailed route as a trial
     - GDS, sign-off slack, hold correlation before and after
     - +0.220
     - 0
     - +0.0654
     - 0
     - not run
     - 701,904
   * - 032, release 1.7 run from a clean checkout (``f45d152``): SIGNOFF PASS in the record run and under the release bars with the margins as goals, every own check passing; LEF antenna figures of 12 input pins differ from release 1.6's
     - GDS, whole sign-off with record and release bars, own checks, bad tree copies, hand-off views, hold correlation
     - +0.220
     - 0
     - +0.0654
     - 0
     - 0
     - 701,904
   * - 033, rana_dms_4k trial at 8.474 ns: placement with setup repair in the trial's session, global route with no overflow, read paths +0.238 to +0.246 ns with no buffer on read data; clock tree with the west branch to the global route, clock power estimated at 11.347 mW against 10.0 mW
     - global route, stage reports in every mode and corner, clock power estimate
     - +0.238 (placement, repaired), +0.384 (global route with the tree)
     - 0
     - -0.064 (global route, before the ECO)
     - 0
     - not run
     - not read
   * - 034, rana_dms_4k first full pass (``7947437``): SIGNOFF PASS with goals 4 of 4; clock power 11.463 mW against 10.0 mW and clock slew 226.8 ps at 7 tree pins against 0.2 ns, both listed; the pass at ``f7064b6`` before it, SIGNOFF PASS, stopped the own checks on 29 unloaded buffers
     - GDS, whole sign-off with record, own checks, bad tree copies, netlist checks, hand-off views
     - +0.277
     - 0
     - +0.0657
     - 0
     - 0
     - 722,244
   * - 035, rana_dms from this checkout (``7947437``), a new base layout against release 1.7's targets at 7.692 ns: SIGNOFF PASS with goals 6 of 6 and every own check passing; the build at ``b2e3177`` before it had 17 unloaded buffers and an extra level of fan-out in the tree (utilization 54.02%)
     - GDS, whole sign-off with record, own checks, bad tree copies, netlist checks, hand-off views
     - +0.308
     - 0
     - +0.0659
     - 0
     - 0
     - 703,194
   * - 036, rana_dms_4k's routed clock classes against release 1.7 scaled to 118 MHz, and power by kind, on run 034's outputs: balance cells +0.52 mW, leaves +0.43, shared tree and west branch +0.41, group drivers +0.34, clones +0.22; the clock tree the only kind above the binned share; the estimate reads 3.7% high on the same layout
     - tables from run 034's outputs, no build
     - +0.277 (run 034)
     - 0
     - +0.0657 (run 034)
     - 0
     - 0
     - 722,244
   * - 037, clock slew mended at its cause (trunk spacing, drivers sized on the global routes, the ECO's slew step) and the first clock power attempt, register groups over 800 um: estimate 11.890 to 11.109 mW, binned 35.1 to 34.3%; rana_dms byte for byte run 035's
     - ECO (trial), clock power estimate on the global route
     - +0.280
     - not read
     - +0.066 (ECO's extraction)
     - 0
     - not run
     - not read
   * - 038, second attempt: shared clones and a wider spacing of the ungated tree; estimate 11.342 mW with 63 more balance cells, not taken
     - global route, clock power estimate
     - not timed
     - not read
     - not timed
     - 0
     - not run
     - not read
   * - 039, third attempt: the ungated tree at twice the spacing; the ECO's global route overflowed at 4 places, not taken
     - ECO (stopped)
     - -0.397 before the ECO
     - not read
     - -0.046 before the ECO
     - 4 (ECO)
     - not run
     - not read
   * - 040, release 1.8, rana_dms (``ac393b0``, recorded at ``4b9bdb1``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars, every own check passing; the final layout is run 035's byte for byte
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.308
     - 0
     - +0.0659
     - 0
     - 0
     - 703,194
   * - 040, release 1.8, rana_dms_4k (``ac393b0``, recorded at ``4b9bdb1``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars; every own check passing but the clock power bound (10.679 mW against 10.0 mW, listed); clock slew 183.5 ps at worst; binned 34.2%; the candidate at ``f62a149`` failed the gating check at four clones
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.285
     - 0
     - +0.0653
     - 0
     - 0
     - 719,219
   * - 041, first layout of the port mends, rana_dms (``142cef7``): SIGNOFF PASS in the record run and under the release bars; the hand-off model read the pixel input's setup 14.1 ps tighter than the flat layout against 10 ps; not taken (figures of rana_dms)
     - GDS, whole sign-off with record, release bars, own checks, hand-off views
     - +0.375
     - 0
     - +0.0667
     - 0
     - 0
     - 704,009
   * - 041, first layout of the port mends, rana_dms_4k (``142cef7``): SIGNOFF PASS; 1,134 hold buffers against 1,000 and 11.335 mW of clock power, with the lanes the other way round; not taken
     - GDS, whole sign-off with record, own checks, hand-off views
     - +0.254
     - 0
     - +0.0633
     - 0
     - 0
     - 724,533
   * - 041, rana_dms_4k with the first-group select (``9dcf165``): one gcell one Metal2 track short at the mouth of the north band's pair gap; two route changes tried, not taken
     - global route (stopped)
     - not read
     - not read
     - not read
     - 1
     - not run
     - not read
   * - 041, trials of the derivative with its lanes parted (``142cef7`` and ``9dcf165``'s RTL): 155 and 161 gates and clones, 763 and 609 hold buffers in the clock stage, the route clean
     - GDS (flow only)
     - +0.284 (ECO, flow timing)
     - 0
     - +0.066 (ECO)
     - 0
     - not run
     - not read
   * - 041, release 1.9, rana_dms (``880cf2e``, recorded at ``6dcb796``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars, every own check passing
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.301
     - 0
     - +0.0655
     - 0
     - 0
     - 704,544
   * - 041, release 1.9, rana_dms_4k (``880cf2e``, recorded at ``6dcb796``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars; every own check passing but the clock power bound (10.401 mW against 10.0 mW, listed); 722 hold buffers
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.320
     - 0
     - +0.0657
     - 0
     - 0
     - 718,673
   * - 042, first layout of the PF-6 mend (``671b31e``, RTL of ``5d18f40``): stopped when the acknowledge sweep of its RTL read 26 cycles after both resets (29 with crossing delays) against 25; rana_dms SIGNOFF PASS in a trial before
     - sign-off, rana_dms (trial)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 042, layout of the mend (``e9722e2``): SIGNOFF PASS on both levels; rana_dms's hand-off model read s_axis_tvalid 12.2 ps tighter than the flat layout against 10 ps; not taken (figures of rana_dms)
     - GDS, whole sign-off with record, own checks, hand-off views
     - +0.285
     - 0
     - +0.0659
     - 0
     - 0
     - 707,040
   * - 042, release 1.10, rana_dms (``25c9548``, recorded at ``18a951e``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars, every own check passing
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.285
     - 0
     - +0.0659
     - 0
     - 0
     - 707,329
   * - 042, release 1.10, rana_dms_4k (``25c9548``, recorded at ``18a951e``): SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars; every own check passing but the clock power bound (10.630 mW against 10.0 mW, listed); 721 hold buffers
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.358
     - 0
     - +0.0658
     - 0
     - 0
     - 716,200
   * - 043, trial builds of the derivative's functional ECO on release 1.9's routed layout (sign-off power alone): 10.4021 mW with every structurally changed input moved, 10.4025 mW with the 39 changed in function; spacing rules on the patch's nets overflowed the global route
     - GDS, sign-off power, equiv and rtl
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - 043, first record run of rana_dms_4k (``2abc720``): SIGNOFF PASS, but the spare check read the revision cells as 0x01 (the patch had moved the ID read multiplexer to other tie cells) and the clock structure tests failed on the unchanged copy; run again at ``26d69a1``
     - GDS, whole sign-off with record, own checks, bad tree copies
     - +0.321
     - 0
     - +0.0657
     - 0
     - 0
     - 719,482
   * - 043, release 1.11, rana_dms (``2abc720``, recorded at ``2f1edb7``): run 042's final DEF byte for byte; SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars, every own check passing
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.285
     - 0
     - +0.0659
     - 0
     - 0
     - 707,329
   * - 043, release 1.11, rana_dms_4k (``26d69a1``, recorded at ``2f1edb7``): release 1.9's routed layout with the functional ECO; SIGNOFF PASS with goals 6 of 6 in the record run and 30 passed under the release bars; every own check passing but the clock power bound (10.402 mW against 10.0 mW, listed); 722 hold buffers
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.320
     - 0
     - +0.0657
     - 0
     - 0
     - 719,459
   * - 044, trials of the clock sizing stage on the derivative (sign-off power and timing alone): 10.348 mW with the configuration clock's tree alone; 9.728 mW with both trees and no rule on arrivals, register skew 0.649 ns, not taken; the stage stopped on its own slew check while loads' data nets lifted its limit; 9.787 mW with the arrival rule
     - final layout, sign-off power and timing
     - +0.320, +0.391, +0.358
     - 0
     - +0.0657, +0.0627, +0.0655
     - 0
     - not run
     - not read
   * - 044, release 1.12, rana_dms (``068ad0b``, recorded at ``2ee822e``): run 042's final DEF byte for byte; SIGNOFF PASS with goals 6 of 6 in the record run and under the release bars, every own check passing
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.285
     - 0
     - +0.0659
     - 0
     - 0
     - 707,329
   * - 044, release 1.12, rana_dms_4k (``068ad0b``, recorded at ``2ee822e``): release 1.9's routed layout with the functional ECO and the clock sizing stage; SIGNOFF PASS with goals 6 of 6 in the record run and 30 passed under the release bars; every own check passing, the clock power bound among them (9.787 mW against 10.0 mW); 698 hold buffers
     - GDS, whole sign-off with record, release bars, own checks, bad tree copies, netlist checks, hand-off views
     - +0.358
     - 0
     - +0.0655
     - 0
     - 0
     - 716,868
