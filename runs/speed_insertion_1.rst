speed_insertion_1: the clock insertion of release 2.1 brought within 50 ps of 2.0's
=================================================================================

The mean insertion of 2.1's layout missed 2.0's by more than the 50 ps that finding G2 allows, after three
attempts (``signoff_8``): ``core_clk`` +60 ps at slow and ``rx_clk`` +195, +112 and +69 ps at slow, typical and
fast. This run looked again at the layout of ``speed_1`` before changing anything, found the cause of each, and
ran the changed ECO stages on ``speed_1``'s routed database (``build/speed/pnr/9_final.odb``, with the parasitics
of its before-run) in a results folder of its own, in the working tree at ``89875e7`` with the changes of
``7375785``. Sign-off judged the result with ``--only`` runs, each with its own ``--out``. The routed database
and the trees are those of ``speed_1``; only the ECO stages changed.

Causes, read from the layout
----------------------------

- ``rx_clk``: the tree's root buffer ``clkbuf_0_rx_clk`` stands at (9, 699) um, beside the pin at (0, 708). The
  ECO set the buffer that it adds to a short tree at the pin, and the legalizer put it at (303, 483), about 530 um
  away (x plus y), so the pin's net ran out to it and its own net ran back to the root. The sizing had timed the
  buffer on the old parasitics, where neither wire exists: it read 1.532 ns at slow, and sign-off read 1.723 ns.
  The legalizer moved it that far because the cells of the west band stand in a fence, which keeps out a cell
  that belongs to none, and the nearest place outside every fence was the channel mouth at x = 303 um.
- ``core_clk``: the port feeds one buffer that the tree's build put there (``core_clk_insertion0``, ahead of the
  root ``clkbuf_0_core_clk`` 20 um away). Its four sizes gave 1.862 to 1.906 ns at slow against 2.0's 1.807 ns,
  so no size could meet the bound; without the buffer the ECO's timing reads 1.797 ns.

Changes (``7375785``)
---------------------

- A buffer added at a short tree goes at the tree's root, at the middle of the cells that the port's net feeds,
  and joins the fence of the first of them; after legalizing, the stage fails if it stands more than 50 um (x plus
  y) from there. A first pass without the fence left it 509.7 um off and stopped on a 20 um bound; with the fence
  it stood 24.7 um off, and the bound became 50 um, whose wire adds a few ps against the 30 ps tolerance.
- A clock whose port feeds a single buffer may lose it: the loads take the port's net, the mean is timed, and the
  buffer comes out where that is nearer 2.0's figure than its best size.
- After the hold stage, a second hold stage in scan shift, under the shift constraints alone, keeps 0.05 ns at
  fast (``eco(shift_hold_margin)``), for the reason below. It is the same script as the hold stage
  (``ECO_HOLD_MODE=shift``), run only in 2.1's flow; the route stage then starts from it.

Results
-------

The first pass with the root buffer and without the shift hold stage put every insertion mean within 50 ps, but
sign-off's ``slack`` failed hold in ``shift`` at fast by 0.7 ps, on ``gen_stream[0].u_ingress.frame_gray_q[0]`` into
the first stage of its frame-number synchronizer. In shift all three clocks run in step, so this crossing is timed
for hold there; the ECO's first stage gives these first stages ``frame_gray_q``'s own net (``eco(direct_sinks)``),
and with ``rx_clk`` now earlier against ``core_clk`` than on ``speed_1`` its +0.042 ns was used up. The ECO's hold
stage reads only the functional constraints, under which the crossing has no hold check. The shift hold stage
added 24 buffers and raised the worst shift hold at fast from -0.000 to +0.055 ns in its own timing.

Sign-off on the kept pass (``--only slack,clocks``, ``signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``speed_1`` (``signoff_8``)
     - kept pass
   * - setup, ``func`` at slow, typical, fast
     - +0.312, +1.017, +1.373 ns
     - +0.312, +1.022, +1.377 ns
   * - hold, ``func`` at slow, typical, fast
     - +0.354, +0.186, +0.047 ns
     - +0.355, +0.203, +0.082 ns
   * - hold, ``shift`` at fast
     - +0.042 ns
     - +0.050 ns
   * - mean insertion against 2.0's, ``core_clk``
     - +60, +25, +13 ps
     - -25, -29, -24 ps
   * - mean insertion against 2.0's, ``rx_clk``
     - +195, +112, +69 ps
     - +4, -14, -19 ps
   * - mean insertion against 2.0's, ``axi_clk``
     - +46, +27, +18 ps
     - +46, +27, +18 ps

2.0's means are 1.807, 1.169 and 0.800 ns (``core_clk``), 1.528, 1.003 and 0.697 ns (``rx_clk``) and 1.744, 1.091 and
0.743 ns (``axi_clk``) at slow, typical and fast (``signoff_7``). The ECO's own lines are in ``eco.txt``. The
whole sign-off of this layout, the own checks and the views ran in the clean rebuild that followed
(``signoff_9``), whose layout equals this pass's.

Not run here: the other sign-off checks, the 115 MHz configuration and the own checks, which the clean rebuild
ran.

.. image:: speed_insertion_1/final.png

The picture is the kept pass's final layout, drawn from the working tree's ``build/speed`` after ``make
speed-final`` at ``7375785``, whose DEF equals the pass's byte for byte; 2.0's GDS, rebuilt there too since its ECO
scripts changed, still equals ``release_6``'s manifest (sha256 ``dea6bef4...``).
