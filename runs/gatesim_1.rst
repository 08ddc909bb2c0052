gatesim_1: the bench from random starts on release 1.2's netlists
=================================================================

Review case D1: the testbench holds every reset low from time 0, so a register with an asynchronous reset is
cleared in simulation by a clock edge alone, and a clock gate that stays shut in reset leaves its registers at a
random start. ``make gatesim-random`` (``tests/gatesim/gatesim.mk``) runs the locked bench on a netlist with four
tests that reach the registers written by the bus and the streams (``short``, ``filter``, ``enable``, ``time``),
each from all ones and from random starts 1, 2 and 3 of the design's flip-flops, with a time-out of 600 s and the
thread count pinned. A run passes on the bench's own verdict; a failed check, a time-out or a run without a verdict
fails the target. ``make gatesim-random-bad`` runs the same on the synthesizer's own netlist, whose inferred gates
stay shut in reset, and passes only if a check of the bench fails there. The runs of the commit ``1ef9779``:

.. list-table::
   :header-rows: 1

   * - netlist
     - runs passed
     - time
   * - ``build/lowpower/synth/harrisite_tap.v`` (gates held open in reset)
     - 16 of 16
     - 5 min 32 s
   * - ``build/lowpower/pnr/final.v`` (written at 12:14, the layout that ``signoff_4`` rebuilt)
     - 16 of 16
     - 11 min 45 s
   * - the placed netlist of ``lowpower_6``
     - 16 of 16
     - 5 min 33 s
   * - ``build/lowpower/synth/gated.v`` (gates shut in reset), the failing case
     - 4 of 16: every random start fails
     - 5 min 32 s

Every failing run of the bad case stops first at 1291.207 ns on the bench's time calibration (``captured time ...
is not local time near the write``: the time registers were never reset), and then on timestamps, frame flags from
gap registers left random, filter rules and register reads (``gatesim_1/runs_gated.txt``). From all ones the
reset synchronizers start high, and their first edge clears the registers behind them, so those runs pass.

The kit's flip-flop models
--------------------------

With the kit's own cell models the bad netlist passed all 16 runs (51 minutes): each of the kit's flip-flop models
is evaluated at time 0, so a reset held low from the start clears it by its level, with no clock edge, and a shut
gate goes unseen. The targets therefore take four flip-flops (``sg13g2_dfrbpq_1``, ``_2``, ``sg13g2_sdfrbpq_1``,
``_2``) from ``tests/gatesim/flops.v``, written from the Liberty function (cleared on a falling reset or at a clock
edge while the reset is low), and every other cell from the kit's models; ``GATESIM_FLOPS=kit`` runs the kit's
models alone. Sign-off's ``gatesim`` check builds its cells from Liberty and passed 24 of 24 on 1.2 (``signoff_4``).
A real flip-flop is cleared by a held reset too, so the shut gate is a fault of simulation only, which the design
removes all the same.

Not run: the kit's models on the good netlists, beyond one run of ``short`` from start 1 (pass, 123 s).
