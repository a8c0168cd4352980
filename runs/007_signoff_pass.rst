#####################################
Run 007: whole sign-off, SIGNOFF PASS
#####################################

The layout of commit ``76d2905`` (RTL of commit ``81cc15d``, frozen), built by
``make final`` with the memory clock balance and the ECO, was run through the
whole ``signoff run`` with ``--record``, which wrote ``runs/signoff.csv``. The
own checks then ran on the same layout, netlist, parasitics and supply
currents. Later commits change only documents and the CI target.

.. code-block:: text

   PASS  lock design size structure bench crossings antenna equiv placement
   PASS  coverage grid parasitics electrical slack corners rtl exceptions clocks
   PASS  constrained sdc gatesim macros routing power ir mutants lvs
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rana_dms: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - +0.747 ns (``func_full``, ``func_binned``), +4.471 ns (``scan_shift``)
   * - Worst hold slack, fast corner
     - +0.078 ns
   * - Clock latency, mean at registers, slow corner
     - 2.30 ns
   * - Clock skew at registers, port skew
     - 0.35 ns, 0.17 ns
   * - Clock slew at registers, typical corner
     - 63 ps
   * - Power, full-load workload, typical corner
     - 69.8 mW (macros 12.0 mW, clock 9.7 mW)
   * - Static drop, worst rail
     - 9.84 mV, 0.82%
   * - Utilization, placed cells, cell area
     - 53.64%, 39,732, 693,934 um2
   * - Synthesized cells, without buffers and ties
     - 31,539, 30,423
   * - Router violations, DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught
     - 26 of 30, 19 of 20 in control logic

.. code-block:: text

   clock: func_full clk_pix arrival min 2.233 mean 2.410 max 2.601 ns, skew 0.368 ns
   check: ok    utilization 53.64%, within one point of the planned 53%
   check: ok    5913 of 6071 flops (97.4%) are clocked through sg13g2_slgcp_1, at least 90%
   power: workload           32844    57.248      12.013  100.0%
   power: blanking           20053     1.896       0.003    3.3%    15%
   power: binned             13326    17.483       1.296   30.5%    35%
   check: ok    VSS TopMetal1    5815 pieces, worst  17.5600 mA against  150.000 mA,  11.7% of the limit
   current check: 0 failures
   check: ok    no TopMetal2 shape in the block
   scan check: chains 0 to 6 on clk_pix (845 or 846 flops), chain 7 on clk_cfg (153 flops), all PASS
   x check: netlist PASS, rtl PASS
   bist check: PASS

Power figures are standard-cell power on the final netlist with parasitics,
from the testbench's workload, blanking and binned runs at the typical corner.
The memories' power comes from the kit's typical Liberty and is an estimate.
Nothing failed. Not checked here: the kit's density rules, and the inside of
the memories, which DRC and LVS take as black boxes.

Mutant survivors
================

Four of 30 general mutants and one of 20 control mutants survive, within the
bars. No test within the specification can reach them, for these reasons:

* ``u_mbist.issuing`` held low at the end of each element but the last: the
  march stops after up(w0), and with memory models free of faults it ends done,
  with no failure and every word at 0, as a full march does. Its length, the
  only difference, is not stated. (This list first named ``u_mbist.address``
  without its reset, from an earlier run of the mutants alone. This run set
  that mutant aside by rule and drew this one.)
* ``u_lane0.rgb_valid`` and ``u_frame_timer.column_valid`` without their resets:
  their inputs are reset, so they clear within a few clocks, well inside the
  minimum reset length.
* ``u_map0.read_pending`` stuck at 1: the read register then reloads an
  unchanged memory output every clock, which costs power and changes no value.
* ``u_cfg_bridge.request`` stuck at 1 in ``rsp_valid``: the register side takes
  one response for each request and ignores the extra cycles.
