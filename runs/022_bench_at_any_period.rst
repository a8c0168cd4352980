##################################################################
Run 022: the bench at any pixel clock period
##################################################################

The bench of release 1.2 judged release 1.3 with two faults that depend on the
pixel clock's period (run 019). This run corrects the bench for any period and
runs it at 7.692, 8.474, 7.500 and 8.000 ns. The RTL, the model and
``design.json`` are those of release 1.3 (commit ``91a717b``); only the bench
changes.

Cause
=====

The interrupt run (``+test=irq``) aims a clear and an enable of
``bist_end`` at the exact ``clk_cfg`` edge where a BIST run ends. It knows that
edge because every run starts a common repeat of the two clocks,
lcm(``clk_pix`` period, 20 ns), after the last, so both clocks stand as they
did for the first run. At 8.474 ns the repeat is 84.74 us. At 7.692 ns it is
38.46 us, shorter than one BIST run (5,125 cycles, 39.42 us), so the next
aligned start has passed before the run ends. At 7.500 and 8.000 ns the repeat
is only 60 and 40 ns.

The search of ``stream_error`` and ``bist_drop`` against their clears
(``irq_pixel_meets``) had the same assumption. It starts each round of trials
one repeat after the last. A round of ``bist_drop`` holds a BIST run, so at
7.692 ns each round's BIST start slipped about 1 us later than the last, until
the trials found no time left. At 7.500 and 8.000 ns every round after the
first fell in the past. Run 019 gave all 31 failures at 7.692 ns to the
misaligned BIST series, but 8 of them came from this search:

.. code-block:: text

   release 1.2's bench, +test=irq at 7.692 ns
   6 FAIL bench error: no time left before the aligned start
   6 FAIL bench error: BIST start not aligned
   ...
   6 FAIL bench error: no time left before the aligned trial
   1 FAIL bist_drop: cfg_irq fell with the first beat that keeps the bit, 11 clocks after the request: the clear won
   1 FAIL bist_drop: cfg_irq fell with the first beat that keeps the bit, 27 clocks after the request: the clear won

The workload run's ``FIGURE mpixel_per_s`` multiplied pixels per clock by a
fixed 118 MHz, so it read 236.0 at any period.

Fix
===

The BIST series now starts each run k repeats after the last, with k the
fewest whole repeats that hold a run and the accesses and waits that follow
it before the next start. The bench computes that span from the period, the
``clk_cfg`` period, the 5,125 cycles of a run, and the latencies of a register
write and of the BIST start, which it measures. It takes the end of a run at
the latest point that the interface document allows, a start that takes effect
at its acknowledge. The expected end edges and the start alignment check
follow from k times the repeat, and every aimed edge and check is as before.

The search of the two pixel-domain causes starts each round at the first point
of the repeat at least 10 ns after the last round ends. Rounds that fit in one
repeat run as before; at 8.474 ns the interrupt run's log is the same as with
release 1.2's bench except for the lines that give the spacing.

The throughput figure multiplies pixels per clock by the bench's own clock,
1000 / ``+period_ns`` MHz. The constant ``CLOCK_MHZ`` is removed.

Changes to the bench
====================

The bench's diff against release 1.2's bench (``git diff bc0b0bd -- tb/``):

.. code-block:: diff

   diff --git a/tb/rana_dms_tb.sv b/tb/rana_dms_tb.sv
   index c704c46..b2a4d95 100644
   --- a/tb/rana_dms_tb.sv
   +++ b/tb/rana_dms_tb.sv
   @@ -9,7 +9,6 @@ module rana_dms_tb;
      localparam int NEVER = 32'h3FFF_FFFF;
      localparam real CFG_PERIOD_NS = 20.0;
      localparam real RESET_MINIMUM_NS = 320.0;
   -  localparam int CLOCK_MHZ = 118;
      localparam int BIST_CLOCKS = 5125;
    
      // One clock of the pixel input
   @@ -1873,7 +1872,8 @@ module rana_dms_tb;
          full_load_start = $realtime;
          play(plan);
          wait_outputs(40000, "workload");
   -      rate = real'(2 * (output_beats - beats_before)) / real'(input_valid_cycles - valid_before) * CLOCK_MHZ;
   +      rate = real'(2 * (output_beats - beats_before)) / real'(input_valid_cycles - valid_before) * 1000.0
   +             / pix_period_ns;
          $display("FIGURE mpixel_per_s %0.1f", rate);
    
          // Give the full-load window for power, from the first start of frame to the last output beat
   @@ -3382,20 +3382,33 @@ module rana_dms_tb;
                                                     address, host_ack_edge, ack_edge));
        endtask
    
   +    // Longest time from a BIST start's request to the check before the next start
   +    // The run ends up to 5,125 clk_pix cycles after the start's acknowledge and bist_end is set up to four edges
   +    // later. The aimed write is acknowledged up to one edge after that, and six cycles, the BIST read and, from the
   +    // fourth trial on, a clear and an enable follow. Each access takes its latency and two cycles. The start's
   +    // request and the aimed write's return add half a cycle each, and the check keeps 10 ns.
   +    function automatic longint bist_trial_ps(int start_latency, int latency);
   +      longint edges;
   +      edges = start_latency + 4 + 1 + 6 + 3 * (latency + 2) + 1;
   +      return longint'(BIST_CLOCKS) * pix_period_ps() + edges * CFG_PERIOD_PS + 10000;
   +    endfunction
   +
        // bist_end against a clear and an enable in the cycle of the BIST end
   -    // Every run is started one clock repeat after the last, so it ends at a known edge, and the clear or the
   -    // enable is aimed one edge before that, at it, and one edge after it.
   +    // Every run is started a whole number of clock repeats after the last, the fewest that hold a run and its
   +    // checks, so it ends at a known edge, and the clear or the enable is aimed one edge before that, at it, and
   +    // one edge after it.
        task automatic irq_bist_end_exact();
          longint start_ps;
          longint first_end;
          longint end_edge;
          longint edge_index;
   -      longint repeat_edges;
   +      longint repeats;
   +      longint spacing_ps;
   +      longint spacing_edges;
          int latency;
   +      int start_latency;
          longint start_edge;
   -      note($sformatf("irq: BIST ends against a clear and an enable of bist_end, runs %0d ns apart end at known edges",
   -                     repeat_ps() / 1000));
   -      repeat_edges = repeat_ps() / CFG_PERIOD_PS;
   +      note("irq: BIST ends against a clear and an enable of bist_end");
          set_enables(cause_mask(CAUSE_BIST_END));
          latency = int'(host_ack_edge - host_request_edge);
    
   @@ -3404,6 +3417,15 @@ module rana_dms_tb;
          wait_for_request_at(start_ps);
          bist_start();
          start_edge = host_request_edge;
   +      start_latency = int'(host_ack_edge - host_request_edge);
   +
   +      // Space the runs by the fewest clock repeats that hold a run and its checks
   +      repeats = bist_trial_ps(start_latency, latency) / repeat_ps() + 1;
   +      spacing_ps = repeats * repeat_ps();
   +      spacing_edges = spacing_ps / CFG_PERIOD_PS;
   +      note($sformatf("irq: runs start every %0d ns, k = %0d times the clock repeat of %0d ns, to hold a run and %s",
   +                     spacing_ps / 1000, repeats, repeat_ps() / 1000,
   +                     $sformatf("its checks (%0.3f ns)", real'(bist_trial_ps(start_latency, latency)) / 1000.0)));
          wait_irq(1'b1, 3000, "first BIST end", edge_index);
          first_end = edge_index - 1;
          note($sformatf("irq: a BIST run started at edge %0d set bist_end after edge %0d", start_edge, first_end));
   @@ -3412,8 +3434,8 @@ module rana_dms_tb;
          // Run again and aim at the end
          for (int trial = 0; trial < 6; trial++) begin
            longint target;
   -        start_ps += repeat_ps();
   -        end_edge = first_end + (trial + 1) * repeat_edges;
   +        start_ps += spacing_ps;
   +        end_edge = first_end + (trial + 1) * spacing_edges;
            if (trial >= 3) begin
              clear_causes(cause_mask(CAUSE_BIST_END));
              set_enables(32'd0);
   @@ -3421,7 +3443,7 @@ module rana_dms_tb;
            check(now_ps() < start_ps - 10000, "bench error: no time left before the aligned start");
            wait_for_request_at(start_ps);
            bist_start();
   -        check(host_request_edge == start_edge + (trial + 1) * repeat_edges, "bench error: BIST start not aligned");
   +        check(host_request_edge == start_edge + (trial + 1) * spacing_edges, "bench error: BIST start not aligned");
            cfg_cycles(1);
            pin_bist_end(end_edge);
            target = end_edge + ((trial < 3) ? trial - 1 : trial - 4);
   @@ -3566,6 +3588,9 @@ module rana_dms_tb;
          bit dipped;
          bit searching;
          longint round_ps;
   +      longint repeats;
   +      longint fewest;
   +      longint most;
          longint phase;
          longint best;
          longint distance;
   @@ -3583,7 +3608,7 @@ module rana_dms_tb;
          high[0] = int'((host_ack_edge - host_request_edge + 2) * CFG_PERIOD_PS / pix_period_ps()) + 4;
          note($sformatf("irq: %s against its clear, which takes %0d clk_cfg cycles: beats %0d to %0d clk_pix clocks",
                         cause_name(cause), host_ack_edge - host_request_edge + 1, -4, high[0]));
   -      note($sformatf("irq: searched at %0d places of the clock repeat, runs %0d ns apart", PLACES, repeat_ps() / 1000));
   +      note($sformatf("irq: searched at %0d places of the clock repeat of %0d ns", PLACES, repeat_ps() / 1000));
          if (cause == CAUSE_BIST_DROP)
            bist_wait_end();
    
   @@ -3606,11 +3631,21 @@ module rana_dms_tb;
            high_dipped[place] = 1'b0;
          end
    
   -      // Bisect at every place in each repeat
   +      // Bisect at every place in each round
   +      // A round starts at the first point of the clock repeat at least 10 ns after the last round ends. A round
   +      // outlasts one repeat where a BIST run is longer than the repeat, or where the repeat is a few clocks long.
          rounds = 0;
   +      round_ps = base_ps;
   +      fewest = NEVER;
   +      most = 0;
          searching = 1'b1;
          while (searching) begin
   -        round_ps = base_ps + rounds * repeat_ps();
   +        if (rounds > 0) begin
   +          repeats = (now_ps() + 10000 - round_ps) / repeat_ps() + 1;
   +          round_ps += repeats * repeat_ps();
   +          fewest = (repeats < fewest) ? repeats : fewest;
   +          most = (repeats > most) ? repeats : most;
   +        end
            if (cause == CAUSE_BIST_DROP) begin
              wait_for_request_at(round_ps);
              bist_start();
   @@ -3656,7 +3691,9 @@ module rana_dms_tb;
                           cause_name(cause), slot_ps[place] % pix_period_ps(), high[place],
                           choose(high_dipped[place], "fell", "stayed high")));
          end
   -      note($sformatf("irq: %s against its clear searched in %0d repeats", cause_name(cause), rounds));
   +      note($sformatf("irq: %s against its clear searched in %0d rounds, %0d to %0d ns apart (k = %0d to %0d)",
   +                     cause_name(cause), rounds, fewest * repeat_ps() / 1000, most * repeat_ps() / 1000, fewest,
   +                     most));
          irq_quiet();
        endtask
    

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - ``CLOCK_MHZ`` removed
     - Nothing in the bench uses it once the figure takes the bench's own
       clock. The own throughput check, which read it, now takes the figure
       as printed (section "Throughput check").
   * - ``rate`` multiplied by ``1000.0 / pix_period_ns``
     - The figure gives Mpixel/s at the clock the bench runs, 260.0 at
       7.692 ns and 236.0 at 8.474 ns. The check against 236 Mpixel/s is kept.
   * - New ``bist_trial_ps``
     - Gives the longest time from a start's request to the check before the
       next start: the run after the start's acknowledge, up to four edges to
       ``bist_end``, the aimed write up to one edge later, six cycles, the
       BIST read, a clear and an enable (each access its latency and two
       cycles), one cycle for the two half cycles, and the 10 ns of the check.
   * - Task comment of ``irq_bist_end_exact``
     - States the new spacing.
   * - ``repeat_edges`` replaced by ``repeats``, ``spacing_ps``,
       ``spacing_edges``; new ``start_latency``
     - The spacing is k repeats; the start's latency is measured on the first
       run.
   * - Opening note without the spacing
     - The spacing is known only after the first start.
   * - ``start_latency`` measured, ``repeats`` and the spacing computed, and a
       note giving the spacing, k, the repeat and the span
     - k is the fewest repeats whose span exceeds ``bist_trial_ps``.
   * - ``start_ps += spacing_ps``, ``end_edge`` and the alignment check with
       ``spacing_edges``
     - The ends and starts follow from the spacing, as they followed from one
       repeat.
   * - ``irq_pixel_meets``: ``repeats``, ``fewest``, ``most``
     - Hold the spacing of each round for the closing note.
   * - ``irq_pixel_meets``: note of the repeat
     - The note gave the repeat as the spacing of the rounds, which it no
       longer is.
   * - ``irq_pixel_meets``: ``round_ps`` moved to the first point of the
       repeat at least 10 ns after the last round
     - A round of ``bist_drop`` holds a BIST run, and at a short repeat any
       round outlasts the repeat.
   * - ``irq_pixel_meets``: closing note
     - Gives the rounds, their spacing in ns and in repeats.

Four-state simulator
====================

``make bench-sim PERIOD_NS=<period>`` ran the twelve runs of ``design.json``
on the RTL at the four periods, side by side, two threads each:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run, output beats checked
     - 7.692 ns
     - 8.474 ns
     - 7.500 ns
     - 8.000 ns
   * - ``workload``
     - pass, 24,576
     - pass, 24,576
     - pass, 24,576
     - pass, 24,576
   * - ``binned``
     - pass, 3,072
     - pass, 3,072
     - pass, 3,072
     - pass, 3,072
   * - ``blanking``
     - pass, 5,120
     - pass, 5,120
     - pass, 5,120
     - pass, 5,120
   * - ``borders``
     - pass, 5,328
     - pass, 5,328
     - pass, 5,328
     - pass, 5,328
   * - ``mapswap``
     - pass, 4,000
     - pass, 3,808
     - pass, 4,000
     - pass, 3,904
   * - ``modechange``
     - pass, 7,392
     - pass, 7,392
     - pass, 7,392
     - pass, 7,392
   * - ``registers``
     - pass, 401
     - pass, 401
     - pass, 401
     - pass, 401
   * - ``resets``
     - pass, 9,346
     - pass, 8,936
     - pass, 9,522
     - pass, 9,146
   * - ``bist``
     - pass, 608
     - pass, 608
     - pass, 608
     - pass, 608
   * - ``broken``
     - pass, 1,360
     - pass, 1,360
     - pass, 1,360
     - pass, 1,360
   * - ``model``
     - pass, 0
     - pass, 0
     - pass, 0
     - pass, 0
   * - ``irq``
     - pass, 48
     - pass, 48
     - pass, 48
     - pass, 48
   * - Clock repeat
     - 38,460 ns
     - 84,740 ns
     - 60 ns
     - 40 ns
   * - BIST series: span needed, spacing
     - 39,931.5 ns; k = 2, 76,920 ns
     - 43,939.25 ns; k = 1, 84,740 ns
     - 38,947.5 ns; k = 650, 39,000 ns
     - 41,510 ns; k = 1,038, 41,520 ns
   * - Search rounds, ``stream_error``
     - 7 rounds, k = 1 (38,460 ns)
     - 7 rounds, k = 1 (84,740 ns)
     - 7 rounds, k = 552 to 556 (33,120 to 33,360 ns)
     - 7 rounds, k = 829 to 835 (33,160 to 33,400 ns)
   * - Search rounds, ``bist_drop``
     - 7 rounds, k = 2 (76,920 ns)
     - 7 rounds, k = 1 (84,740 ns)
     - 7 rounds, k = 644 (38,640 ns)
     - 7 rounds, k = 1,030 (41,200 ns)
   * - ``cfg_irq`` compared, mismatches
     - 131,527 edges, 0
     - 157,074 edges, 0
     - 105,312 edges, 0
     - 111,318 edges, 0
   * - ``FIGURE mpixel_per_s``
     - 260.0
     - 236.0
     - 266.7
     - 250.0
   * - ``FIGURE latency_beyond_four_lines``, workload, binned, blanking
     - 11, 17, 11
     - 11, 17, 11
     - 11, 17, 11
     - 11, 17, 11
   * - Wall time, twelve runs
     - 14.4 s
     - 15.3 s
     - 14.0 s
     - 15.8 s

Every run used the simulator's seed 1, which gives the bench seed 3110019207
and a ``clk_cfg`` phase of 16.412 ns in the interrupt run. The interrupt run
passed again at each of the four periods with bench seeds 11, 22, 33, 44 and
55 (``clk_cfg`` phases 11.107, 12.450, 5.728, 11.789 and 16.515 ns), with the
same spacings.

The ``mapswap`` and ``resets`` counts depend on the period, because those runs
sweep a start of frame or a reset over a register transfer counted in
``clk_pix`` clocks. Release 1.2's bench gives the same counts at 7.692 ns
(4,000 and 9,346); run 019 listed the 8.474 ns counts for both periods.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Interrupt run
     - 7.692 ns
     - 8.474 ns
     - 7.500 ns
     - 8.000 ns
   * - Release 1.2's bench
     - fails, 31 failures
     - pass
     - fails, stopped at 40 failures
     - fails, stopped at 40 failures
   * - This bench
     - pass
     - pass
     - pass
     - pass

The first failure of release 1.2's bench is "bench error: no time left before
the aligned start" at every failing period (1,260,916 ns at 7.692 ns).

Checks seen to fail
===================

A copy of this bench with one repeat fewer in the BIST series (k - 1) fails
at 7.692 ns with the first failure of release 1.2's bench, at the same time:
"bench error: no time left before the aligned start", then "BIST start not
aligned" and "no BIST end in the model's range". At 7.500 and 8.000 ns the
same copy passes, with k = 649 and 1,037. The span takes the latest end that
the interface document allows, a start that takes effect at its acknowledge,
while the RTL's start takes effect earlier in that range: with k the check
before a start found at least 160 ns (7.500 ns) and 120 ns (8.000 ns) left,
against the 10 ns it needs.

The search's own check, "no time left before the aligned trial", failed with
this bench's BIST series but release 1.2's round spacing: at 7.692 ns in the
``bist_drop`` search (6 failures and 2 that follow), and at 7.500 and
8.000 ns in the first round after the first.

Throughput check
================

``make throughput-check`` (``scripts/throughput_check.py``) no longer reads a
constant from the bench. It takes ``bench_mpixel_per_s`` from sign-off's
report and the figure and the ``clk_pix`` period from the workload run's log,
and fails unless the two figures agree, the period is ``design.json``'s, and
the figure is at least 260 Mpixel/s. On the sign-off bench run of this bench
at 7.692 ns it read 260.0 Mpixel/s and passed. It was seen to fail on a bound
of 261, on a report without the figure, on a log without it, on a log whose
period reads 8.474 ns, on a log whose figure differs from the report's, and on
an earlier sign-off folder at 7.692 ns, where release 1.2's bench had printed
236.0.

Sign-off's bench, coverage, mutants and netlist runs
====================================================

``signoff run signoff/rana_dms.toml -j 8 --only bench,coverage,mutants,gatesim``
with an output folder of its own ran in a clean checkout of commit
``e37c18c`` (this bench, the throughput check's change and the pending list
without the interrupt run's rows; RTL, constraints, flow and limits as in
``91a717b``), on the build of run 021, which holds release 1.3's synthesized
and final netlists. It took 3 min 19 s and ended SIGNOFF PARTIAL, as an
``--only`` run does, with the four checks passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 16 of 16 items passed, every run at 7.692 ns; the interrupt run spaced
       its BIST series by k = 2 (76,920 ns), and compared ``cfg_irq`` after
       131,528 ``clk_cfg`` edges with 0 mismatches
   * - ``coverage``
     - lines 100% (707 of 707), branches 100% (268 of 268)
   * - ``gatesim``
     - 24 of 24 items passed: the twelve runs on the synthesized and the
       final netlist, each from three random starts and from all ones
   * - ``mutants``
     - 28 of 30 (93.3%), and 19 of 20 in control logic (95%); survivors
       ``u_map_store.u_map0.read_pending`` stuck at 1, ``column_valid`` never
       reset, and ``request`` stuck at 1 in ``rsp_valid``, the three of
       releases 1.0 to 1.3 (run 010)

These equal run 019's stand-in figures, which needed the interrupt run at
7.686 ns; no new mutant survives.

Whole sign-off
==============

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean checkout of
commit ``e37c18c`` beside the lock, with an empty build folder, in 41 min
50 s. The flow built the layout of run 021 again, byte for byte: the final DEF
(sha256 ``fc1f7ab22474...``) and netlist (``ff969a954739...``) equal those of
the clean build of ``91a717b``.

* ``signoff run``: **SIGNOFF PASS**, 29 checks passed; ``frozen``,
  ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. ``bench``
  16 of 16, ``coverage`` 3 of 3 (lines 707 of 707, branches 268 of 268),
  ``gatesim`` 24 of 24, ``mutants`` 2 of 2 (28 of 30, 19 of 20), ``drc`` in
  1,506 s.
* Own checks: clock, utilization, gating, power, grid and throughput checks
  passed; the throughput check read 260.0 Mpixel/s at 7.692 ns. The clock
  power table was written and failed its bound as listed in
  ``signoff/pending``: 11.3184 mW against 11.0 mW. The scan check (8 chains,
  each flop on its chain's clock, shift clean), the X check and the BIST check
  (done after 5,278 ``clk_pix`` cycles, ``cfg_irq`` set and cleared) passed
  on the final netlist.
* Hand-off: every view built and read back.
* ``make signoff`` exited 1, on the clock power bound alone.

Every figure that sign-off records equals run 021's but the bench's
throughput, 236.0 to 260.0 Mpixel/s (``runs/signoff.csv``): setup +0.231 ns
in both functional modes and +3.960 ns in scan shift, hold +0.064 ns (binned
+0.070 ns), clock power 11.318 mW, power 77.23 mW, IR drop 1.25%,
utilization 53.60%, DRC 0, LVS match.

Not run, and left as it was
===========================

* At 7.500 and 8.000 ns there are only three and two phases between the two
  clocks, so the six places of the search fall on those phases, several
  places on one. Every phase that occurs is searched.
* The span that sets k takes the latest BIST end that the interface document
  allows. The RTL's start takes effect earlier in that range, so one repeat
  fewer also passes at 7.500 and 8.000 ns; k is the fewest for the allowed
  range, not for this RTL.
* The netlist runs, coverage and mutants ran only at 7.692 ns, not at the
  other three periods.
