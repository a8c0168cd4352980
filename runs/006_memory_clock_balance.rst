#############################################
Run 006: memory clock pins in the skew budget
#############################################

The own clock check failed on the final layout of commit ``ffcceb0``. The
pixel clock reached the ten memories' clock pins up to 0.72 ns before the
latest registers, against the specification's skew limit of 0.6 ns. Sign-off's
clock check counts registers only, and read 0.40 ns there.

Cause
=====

The tree builder gives the memories' clock pins short branches of their own,
one leaf buffer for each pair of memories. On the placement estimate the clock
stage read 0.39 ns of skew with the memories as the earliest sinks. With
sign-off's extracted parasitics the memory clock pins were clocked 1.93 to
2.18 ns after the port and the registers 2.25 to 2.65 ns.

.. code-block:: text

   clock: func_full clk_pix arrival min 1.927 mean 2.412 max 2.649 ns, skew 0.722 ns
   check: FAIL  func_full: clk_pix skew 0.722 ns, at most 0.6 ns
   clock:   0.722 ns  u_line_store.g_word[1].macro_word_q[25]$_DFF_P_/CLK (2.649) against u_line_store.u_line1.u_macro/A_CLK (1.927)

Fix
===

After the tree is built, the clock stage finds the memory clock pins by query
and adds ``sg13g2_buf_2`` buffers ahead of each one, a round at a time, until
it is within 50 ps of the registers' mean arrival on the placement estimate.
It added 31 buffers, two to four a memory, placed beside the memory pins. The
existing repair and ECO stages then padded the memory inputs for hold.

The memory read path loses the delay that its clock gains. The worst read path
of a line memory, from ``A_CLK`` through ``A_DOUT`` to its read register, went
from +1.024 ns to +0.804 ns of setup slack at the slow corner, and that of a
map memory from +2.517 ns to +2.240 ns. Hold at the memory inputs at the fast
corner went from +0.062 ns to +0.091 ns after repair.

Results
=======

Both layouts were judged by ``signoff run --only slack,electrical,clocks`` and
by ``make clock-check`` with that run's parasitics. Clock figures are the late
arrivals at the slow corner, equal in all three modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pixel clock arrival min / mean / max (ns)
     - 1.927 / 2.412 / 2.649
     - 2.233 / 2.410 / 2.601
   * - Pixel clock skew, memories included (ns)
     - 0.722
     - 0.368
   * - Memory clock pin arrivals (ns)
     - 1.927 to 2.181
     - 2.328 to 2.417
   * - Configuration clock arrival and skew (ns)
     - 0.670 to 0.716, 0.046
     - 0.668 to 0.714, 0.047
   * - Clock stage estimate, insertion and skew (ns)
     - 1.943 to 2.327, 0.385
     - 2.171 to 2.336, 0.164
   * - Setup slack, functional modes, slow corner (ns)
     - +0.798
     - +0.747
   * - Hold slack, functional modes, slow / typical / fast (ns)
     - +0.212 / +0.127 / +0.062
     - +0.299 / +0.190 / +0.078
   * - Scan shift setup slow / hold fast (ns)
     - +4.604 / +0.069
     - +4.471 / +0.078
   * - Hold buffers at the clock stage / cells added by the ECO
     - 835 / 361
     - 975 / 355
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - Sign-off clock_skew_ns / port_skew_ns
     - 0.403 / 0.179
     - 0.350 / 0.170

The skew that remains lies between registers. The earliest sinks are the frame
timer's row counter at 2.233 ns and the latest are line-store word registers at
2.601 ns. Sign-off's placement, macros, grid, routing and antenna checks passed
on this layout, with 693,930 um2 of cells. Static IR drop, DRC and LVS were not
run on it.
