##################################################################
Run 019: the locked bench at 7.692 ns and at 8.474 ns
##################################################################

The testbench and the reference model are as in release 1.2. The RTL is
unchanged. Every place that runs the bench gives it the period of
``design.json``, 7.692 ns, as ``+period_ns``.

Four-state simulator
====================

``make bench-sim`` (7.692 ns) and ``make bench-sim PERIOD_NS=8.474`` ran the
twelve runs of ``design.json`` on the RTL, at commit ``5e5ef6a``:

.. list-table::
   :header-rows: 1

   * - Run
     - 7.692 ns
     - 8.474 ns
   * - ``workload``, ``binned``, ``blanking``, ``borders``, ``mapswap``,
       ``modechange``, ``registers``, ``resets``, ``bist``, ``broken``,
       ``model``
     - pass (24,576, 3,072, 5,120, 5,328, 4,000, 7,392, 401, 9,346, 608,
       1,360 and 0 output beats checked)
     - pass, the same counts but ``mapswap`` 3,808 and ``resets`` 8,936
   * - ``irq``
     - **fails**: 31 failures, the first "bench error: no time left before
       the aligned start" at 1,260,916 ns; ``cfg_irq`` compared after 109,153
       ``clk_cfg`` edges with 0 mismatches
     - pass
   * - Latency beyond four lines, workload and binned
     - 11 and 17 clocks
     - 11 and 17 clocks
   * - ``FIGURE mpixel_per_s``
     - 236.0
     - 236.0

The interrupt run checks ``STATUS.bist_end`` against a clear and an enable
written in the cycle of a BIST end. To know that cycle, it starts each of six
BIST runs one common repeat of the two clocks after the last:
lcm(``clk_pix`` period, 20 ns). At 8.474 ns that is 84.74 us; at 7.692 ns it
is 38.46 us, shorter than one BIST run (5,125 cycles, 39.42 us), so the next
aligned start has passed before the last run ends. 23 of the 31 failures
follow from the misaligned starts. The other 8 come from the search of
``bist_drop`` against its clear, which starts each round of trials one repeat
after the last although a round holds a BIST run: 6 "no time left before the
aligned trial" and 2 that follow. (Corrected with run 022; this record first
gave every failure to the misaligned starts, and the 8.474 ns counts of
``mapswap`` and ``resets`` for both periods. The ``mapswap`` and ``resets``
sweeps count in ``clk_pix`` clocks, so their counts depend on the period.) The same run, in the same
simulator, passes at 7.686 ns (130.1 MHz; repeat 76.86 us) and at 7.694 ns
(repeat 76.94 us), with ``cfg_irq`` compared after 142,929 and 143,119 edges
and no mismatch.

The workload figure multiplies output pixels per input valid cycle by the
bench's fixed ``CLOCK_MHZ`` of 118, so it reads 236.0 at any period: 2.0000
pixels per clock. At 7.692 ns that is 260.01 Mpixel/s (``make
throughput-check``).

Sign-off's bench (Verilator)
============================

``make signoff`` on the layout built from commit ``96f2e95``: ``bench`` passed 15 of
16 items and failed ``run/test=irq`` with the same first message;
``coverage`` and ``mutants`` could not judge (a run fails without a mutant),
and ``gatesim`` failed ``synth/test=irq`` and ``final/test=irq`` from every
start. These stand in ``signoff/pending``.

Stand-in for coverage, mutants and netlist runs
================================================

To measure what sign-off cannot judge while the interrupt run fails, a scratch
copy of commit ``5a49e62``, whose ``design.json`` gives only the interrupt run
``+test=irq +period_ns=7.686``, ran ``signoff run signoff/rana_dms.toml -j 4
--only bench,coverage,mutants,gatesim`` on the same build. The bench reads the
first ``+period_ns``, so that run went at 7.686 ns and every other run at
7.692 ns, which sign-off adds last. This copy is not committed and is not the
sign-off; its figures are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 16 of 16 items passed
   * - ``coverage``
     - lines 100%, branches 100%
   * - ``gatesim``
     - 24 of 24 items passed (twelve runs on the synthesized and the final
       netlist, from three random starts and from all ones)
   * - ``mutants``
     - 28 of 30 (93.3%) and 19 of 20 in control logic (95%); survivors
       ``u_map_store.u_map0.read_pending`` stuck at 1, ``column_valid`` never
       reset, and ``request`` stuck at 1 in ``rsp_valid``, the three of
       releases 1.0 to 1.2 (run 010)

The same stand-in ran again on the release commit ``91a717b`` and its release
layout (run 021), whose ``signoff/pending`` already listed the interrupt run:
every run passed, so sign-off failed each check only on "nothing fails under
the pending row", and gave lines and branches 100%, 28 of 30 and 19 of 20
mutants with the same three survivors, and all 24 runs on the synthesized and
the release netlists passing.

The failure at 7.692 ns is a property of the bench's schedule, not of the
RTL, which does not see the period. It stays in the sign-off configuration as
a listed miss; a fix needs the bench to space its runs by a multiple of the
repeat that is at least one BIST run long.
