##########################################################
Run 016: the interrupt bench on release 1.1's RTL
##########################################################

The testbench and the reference model learn release 1.2's interrupt, the
revision in ID, IRQ_ENABLE and ``STATUS.bist_end`` from the interface
document (sections "Register map", "Interrupt", "Resets"). Before the RTL
changed, the new bench (twelve runs, ``+test=irq`` added) was run on release
1.1's RTL, at commit ``7dbe962`` with the new bench, model and run list.

Sign-off's bench (Verilator)
============================

.. code-block:: text

   signoff run signoff/rana_dms.toml -j 6 --only design,bench --out /tmp/bench_out/bench_1_1
   PASS  design       14 of 14 items passed, 1 s
   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-PINNOTFOUND: tb/rana_dms_tb.sv:177:6: Pin not found: 'cfg_irq'
   SIGNOFF FAIL rana_dms (not signed off): 1 passed; failed: bench

The four-state simulator (``make bench-sim``) failed every one of the twelve
runs in the same way: ``rana_dms has no port cfg_irq``.

Release 1.1's RTL with ``cfg_irq`` tied low
===========================================

To get past the missing port, a scratch copy of release 1.1's RTL got one
extra output, tied low (not committed). The first failure of each run, with
the sign-off's Verilator options:

.. code-block:: text

   registers: FAIL ID: read 000 gave 444d5301, expected 444d5302
   resets:    FAIL first access after a configuration reset read 444d5301
   bist:      FAIL STATUS bit 7 read 0 at edge 3612, the model has 1 (1)
   model:     FAIL ID after reset: read 000 gave 444d5301, expected 444d5302
   irq:       FAIL IRQ_ENABLE bit 0: read 007 gave 00000000, expected 00000001

With the bench's own stop at 40 failures, the ``irq`` run also failed on
``cfg_irq`` staying low with an enabled cause pending ("error enabled while
pending: cfg_irq stayed 0 for 8 clk_cfg cycles", and the cycle compare "cfg_irq
after clk_cfg edge N is 0, the model gives 1"), and ``resets`` on the causes
and ``cfg_irq`` across both resets. The runs that enable no cause (workload,
binned, blanking, borders, mapswap, modechange, broken) passed, since a tied-low
``cfg_irq`` is what the model predicts there.

The ``irq`` run stops inside its first cause on release 1.1, so its later
parts (clears in every order, the meeting cases, the resets) cannot fail there.
Each was seen to fail on release 1.2's RTL with a single fault put into a
scratch copy: ``cfg_irq`` one cycle early or late, a clear of ``bist_end`` that
wins over a BIST end in its cycle, a refused STATUS write that clears bit 7,
``bist_end`` set from the level of ``BIST.done``, ``error`` not a cause, enable
bits swapped, IRQ_ENABLE bit 7 not read back, ID 0x...01, ``stream_error`` one
``clk_cfg`` cycle slower into the interrupt, and a clear of ``stream_error`` or
``bist_drop`` that wins over a new flag in its ``clk_pix`` cycle (the last two
on each of six seeds tried).
