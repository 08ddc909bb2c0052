mend_1: release 2.1's mended RTL on 2.1's floorplan
===================================================

The mend (``eco/speed/mend.patch``: the settings crossing's waiting stage, the core reset through synchronizers at
the AXI readies and the drain port) synthesized at 125 MHz and laid out with ``make speed-final`` on 2.1's
floorplan as it stood at ``7375785``, in the working tree of ``97e9d34``. Release 2.0's layout was rebuilt first
from a ``functional.sdc`` whose settings lines now depend on ``settings_waiting``: its final GDS came out byte for
byte as ``release_6``'s (sha256 ``dea6bef4...``), and ``write_sdc`` of 2.0's final layout read with the old and the
new file gives the same 6,970 lines.

The bench first
---------------

2.1's patched bench failed two of its twelve runs on the mended RTL at 8.0 ns, as the new reset rule requires::

    test=core_reset        FAIL    0.50 s
    test=resets            FAIL    3.20 s
    BENCH FAIL 15396.000 ns: drain_valid high during core reset

Its drain and AXI monitors wanted the port low at the first edge after ``core_rst_n`` fell. The bench's patch for the
mend (``eco/speed/mend_tb.patch``) now accepts the first three edges and checks every word that moves, and all
twelve runs pass at both periods.

Sign-off's mutant check alone on the mended RTL (``--only mutants``) drew the same five survivors under new
numbers, 9, 21, 28, 30 and 31 for 8, 20, 25, 27 and 28, with 2 mutants proved equivalent, so 25 of 30, and 17 of 20
in control logic. One control survivor is new: 94, ``take`` inverted in the logic of a waiting offset register
alone, which loads the held offset a few cycles before its request arrives.

The layout
----------

.. image:: mend_1/final.png

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - this run
   * - ingress bands after placement
     - 68%
     - 69.9 and 68.9% (west 294.2, middle 347.4 um)
   * - channels and north band after placement
     - 63%
     - 54.9% at most, north 58.1%
   * - densest band, final layout
     - 72%
     - 73.5 and 72.3% (ingress bands)
   * - gcell edges over capacity, global route
     - 9
     - 4 (4 tracks)
   * - setup and hold before the ECO, sign-off's extraction
     - +0.10 ns and 0 ns
     - +0.448 ns at slow, +0.019 ns at fast
   * - hold buffers
     - 8%
     - 3,491, 2.48% of the cell area

The waiting stage added about 2,000 um2 to each stream's receive side, 45,700 um2 of settings logic in all, of which
13,200 um2 is the core side (held copy, want and request flags, the acknowledge and waiting synchronizers). All of
it stood in the ingress bands, which cannot widen: 2.1's east band gives no width to them (``speed_trial_5``,
``speed_trial_8``), and the bands and columns fill the die. The core side meets only the register unit and, under its
``rx_clk`` bound, the receive side, so the trials that followed moved it out of the bands (``mend_trial_1`` to
``mend_trial_4``).
