###############################
Run 010: mutant survivors
###############################

The RTL of commit ``81cc15d`` is unchanged. Two of the five surviving mutants
now have a test that fails on them, and the other three keep a written
argument. Both runs below are ``signoff run signoff/rana_dms.toml --only
bench,coverage,mutants -j 2``, before the change on commit ``89e8fe4`` and
after it on commit ``b323cdf``, into ``build/signoff_base`` and
``build/signoff_mut``. A run on commit ``8a6f73c``, which differs only in
comments and documents, gave the same scores.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 273 s
           note: survivor 11 (all): rtl/dms_sram_256x32.sv:60: u_map_store.u_map0.read_pending stuck at 1
           note: survivor 22 (all): rtl/dms_frame_timer.sv:487: u_frame_timer.column_valid is never reset
           note: survivor 106 (control): rtl/dms_cfg_bridge.sv:136: u_cfg_bridge.request stuck at 1 in
                 'request & ack_seen', in the logic of u_cfg_bridge.rsp_valid

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Coverage, lines and branches
     - 100% (686), 100% (258)
     - 100% (686), 100% (258)
   * - Sign-off time of bench, coverage and mutants, on a shared machine
     - 142 s, 144 s, 305 s
     - 100 s, 100 s, 273 s
   * - Simulated time and wall time of the resets run
     - 198 us, 0.31 s
     - 256 us, 0.35 s

The survivors in the before run are mutants 7, 11, 22, 23 and 106, the same as
in the whole sign-off of run 007. The list in the record of run 007 named
``u_mbist.address`` without its reset in place of mutant 23. That mutant came
from an earlier run with only these checks. The whole sign-off set it aside by
rule and drew mutant 23 instead, and the record is corrected.

Tests
=====

Mutant 7, ``u_lane0.rgb_valid`` never reset, keeps clocking through a pixel
reset. In the clock after the third edge it still holds the last lane stage's
valid bit from before that edge. When a beat is in that stage, the formatter's
output gate opens at the fourth edge and ``m_axis_tdata`` takes the next
beat's pixels while ``m_axis_tvalid`` is low. The interface document called
``m_axis_tdata`` don't care while ``m_axis_tvalid`` is low. It now states what
the RTL does: the data changes only at an edge that puts out a beat, or at the
third edge of a pixel reset. The output monitor checks this in every clock of
every run. The pixel reset in traffic is swept over one line period (18
offsets), so that its third edge meets a beat in the last lane stage. The
resets run fails on the mutant at 16 of the 18 offsets, all but the two whose
third edge falls in the gap between output rows, and in one of the three
trials with both resets:

.. code-block:: text

   [   12499.1 ns] FAIL m_axis_tdata changed in a pixel reset (edge 4 low, 0 after the release)

Mutant 23 drops ``u_mbist.issuing`` at the end of each element but the last,
so the march stops after the 512 writes of up(w0). With the memory models free of
faults it ends with ``done`` set, no failure and every word at 0, as the full
march does. Only its length differs, which the interface did not state. It now
states 5,125 ``clk_pix`` cycles from the start to ``done``, measured on the
RTL. The bist run reads BIST 64 cycles before and after that length, counted
from the start's acknowledge. On the RTL the acknowledge came 72 to 76 ns (about
9 cycles) after the start in three seeds, and a read sees the pixel domain up
to three ``clk_cfg`` cycles (7 cycles) late, so the margin covers both. The bist
run fails on the mutant:

.. code-block:: text

   [   71088.1 ns] FAIL BIST 00000002 5061 clocks after the start, expected running

Arguments
=========

Mutant 11 sets ``read_pending`` of the map bank 0 wrapper to 1, so its read
register loads the macro's ``A_DOUT`` in every clock and not only in the
clock after a read. In the kit's model of the macro, ``A_DOUT`` changes only at
an edge with ``A_MEN`` and ``A_REN`` high, and ``read_pending`` is exactly
those two registered. The register therefore holds the same value in both
designs from the first read after power-up on. Each user takes the register
only after a read of its own: the tagger with a group's last beat or the row 0
fetch, the bridge with ``map_done`` and the BIST with ``read_pipe[2]``. The
mutant costs power and changes no port. The argument rests on the kit's model of the
macro. The proof could not decide it, because the prover cuts the macro out
and leaves ``A_DOUT`` free.

Mutant 22, ``u_frame_timer.column_valid`` never reset, follows ``s1_valid``,
which is reset, so it differs only in the clock after the third edge of a pixel
reset. It enables the window's row shift and flag registers and, with
``column_out_valid``, sets ``window_valid``. In that clock the window rows can
shift once more, while ``window_valid`` and the flags are held in reset. The
lanes take the window only with ``window_valid``. An output beat for columns c
and c + 1 is formed from the window's last five shifts, columns c - 4 to
c + 5, which come from its own row or from the padding beats of the line
before. The first output beat of a frame is formed at the third beat of input
row 4, so the extra shift is overwritten before any beat uses it. The bench compares every pixel of the frames after each reset with the
model, and they match.

Mutant 106 makes ``rsp_valid`` equal ``ack_seen``. The register file reads
``rsp_valid`` only while ``waiting`` is high. ``waiting`` rises in the cycle
after ``cmd_valid``, which needs ``cmd_ready``, so ``ack_seen``, ``request``,
``loading`` and ``returning`` are low before it. In its first cycle
``request`` is still low and so is ``ack_seen``, since ``ack`` rises only
after the pixel half has seen ``request``. From then on ``request`` stays high
until the cycle after ``ack_seen`` rises, and ``waiting`` ends in the cycle in
which ``ack_seen`` rises, or when ``pix_ready`` falls, which clears ``request``
and ``waiting`` at the same edge. A configuration reset clears both at once.
In every cycle with ``waiting`` high, ``request & ack_seen`` equals
``ack_seen``. The interface now states one acknowledge for each request, and
the register monitor counts the acknowledges of every request in every run.
Both designs pass that check.

Mutant 4, ``u_mbist.address`` never reset, was set aside by rule in both runs.
The address is read only while ``issuing`` is high, by the stores only while
``running`` selects the BIST, and into ``map_pipe`` only for reads that
``read_pipe`` follows. A start loads it with 0, and a pixel reset clears
``running`` and ``issuing``. Nothing readable over the register port shows it:
BIST reads 0 after a pixel reset before any start, which the resets and bist
runs check.

New checks
==========

The interface document now states the port levels from the fall of each
reset to the edges after its release, one acknowledge for each request, and
the BIST length. The bench checks these statements. Each check was seen to
fail once. The mutants above were run with ``+signoff_mutant=N`` on the
mutated netlist of the before run. The other checks were run from scratch
copies that were not committed.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Seen to fail on
   * - ``m_axis_tdata`` holds from the fourth edge of a pixel reset to the first
       beat after the release
     - Mutant 7, resets run, in Verilator and in the four-state simulator
   * - ``m_axis_tdata`` changes only with a beat
     - An RTL copy whose formatter clears the data between beats: 10 of 11
       runs fail in Verilator and in ``make bench-sim``
   * - ``m_axis_tvalid``, ``tuser`` and ``tlast`` low from the third edge of a
       pixel reset to the third edge after its release
     - A bench copy that starts the hold at the second edge: a beat comes out
       at edge 2 in the resets run
   * - The third edge may change ``m_axis_tdata``
     - A bench copy without that exception: the resets run fails at edge 3
   * - ``cfg_ack`` low and ``cfg_rdata`` 0 up to the third edge after
       ``rst_cfg_n`` rises
     - A bench copy that holds them one edge longer: every run fails at the
       first access after start-up
   * - ``cfg_ack`` and ``cfg_rdata`` cleared 1 ps after ``rst_cfg_n`` falls
     - A bench copy that expects ``cfg_ack`` high there: every run fails
   * - One acknowledge for each request
     - A bench copy that expects two: every run fails at its first request
   * - BIST length of 5,125 cycles
     - Mutant 23, bist run, in Verilator and in the four-state simulator
   * - BIST result kept by a configuration reset and cleared by a pixel reset
     - A bench copy with the two values swapped: both reads fail

The bench also changed in ways that the checks needed. Beats at the first two
edges of a pixel reset are now compared with the frame, and the expected
counts of a cut frame include the beats that the flush lines trigger. Reset
changes that would fall on a rising clock edge are moved 1 ps later, so the
bench counts the same edges as the block.

``make bench-sim`` runs the eleven runs on the RTL in the four-state
simulator. All pass, in about 9 s in all, and with the formatter copy above ten
fail.

Netlists, and what was not checked
==================================

This worktree builds no netlist. The changed bench was run in Verilator on
the synthesized and final netlists of run 007 (layout of commit ``76d2905``),
flattened by that run's sign-off with its cell and memory models, from all ones
and from three random starts as sign-off does: all 88 runs pass. The next
whole sign-off repeats this on its own netlists. The eleven runs also pass on
that final netlist in the four-state simulator, from unknown values. The power
check, which runs three of them on the final netlist with parasitics, was not
run. The four-state runs used one seed each. The argument for mutant 11 rests on the kit's behavioural model of
the macro. The own BIST check on the netlist counts the reads and writes of
every macro, which would also show mutant 23, but it is not part of the mutant
runs. The README's BIST figure of 5,167 cycles comes from that check. It is
counted from the start's write request to the first read with ``done``, at a
polling interval of 50 ``clk_cfg`` cycles, so it is not the same figure as the
5,125 cycles stated here.
