speed_trunk_1: core_clk's insertion brought back within 50 ps of 2.0's
======================================================================

``signoff_12`` left ``core_clk``'s mean insertion 105, 77 and 61 ps over release 2.0's at slow, typical and fast
(1.912 / 1.246 / 0.861 ns against 1.807 / 1.169 / 0.800), with no buffer at its port for the ECO to size or take
out. These trials looked for the cause on that layout, tried changes on its routed database in the ECO, and then
made the one kept in the tree's build. All ran in the working tree at ``704dd1a`` with the changes named, in
results folders of their own. Each figure below is the mean arrival at all 8,456 ``core_clk`` registers, SRAMs
aside, on the flow's own extraction of the final DEF at each corner's factors (``make clock-insertion`` on
``final-corner-timing``'s SPEF), which gave ``signoff_12``'s three sign-off figures to the picosecond on its
layout. Sign-off itself judged only the first trial (``--only timing``).

Cause, read from the layout
---------------------------

The port's net feeds ``clkbuf_0_core_clk`` (``buf_16``, beside the pin at the north edge), which drives one buffer,
``clkbuf_1_0__f_core_clk`` (``buf_16``, in the middle of the core, 698 um away). That one buffer drives all five
second-level buffers, two in the west band, one in column 0's lower channel and two east of the middle, on
4,671 um of trunk. On sign-off's parasitics the wire from it to its loads took 100 to 200 ps at slow, and the
loads saw a slew of 0.30 to 0.43 ns, so their own delay was 0.28 to 0.29 ns where a sharp edge gives about 0.15.
The tree is 8 to 10 stages deep to the registers; the head of the trunk holds about 0.65 ns of the 1.912.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``core_clk`` slow / typical / fast
     - result
   * - ``signoff_12``
     - none
     - 1.912 / 1.246 / 0.861 ns
     - the reference of these trials
   * - ECO, inverters
     - the two head buffers made ``inv_16`` inverters
     - 1.914 / 1.277 / 0.901 ns (sign-off, ``--only timing``)
     - the inverters' input load slowed the port's edge and the rerouted trunk came out longer; hold +0.006 ns
   * - ECO, root out
     - the port's buffer taken out, its load on the port's net
     - 1.934 / 1.249 / 0.852 ns
     - the port's driver now drives 700 um of wire
   * - ECO, wider rule
     - the head trunk nets on a rule of twice the width
     - 2.006 ns at slow on the router's extraction, against 1.946 unchanged
     - rerouted 500 um longer, with more capacitance
   * - ECO, one copy
     - the loads of the far (west) side on one copy of the buffer beside it
     - 1.838 / 1.222 / 0.857 ns
     - typical and fast still over; the rerouted west nets came out longer
   * - ECO, a copy each
     - every load but the nearest on a copy of its own, beside the buffer
     - 1.800 / 1.197 / 0.843 ns
     - the ECO's routes of the new nets ran on Metal2 and Metal3 with detours (2,026 um for an 800 um way), and hold
       missed by 0.111 ns at fast after 943 hold buffers
   * - tree build, a copy each
     - the same change made once the tree is built, before placement repair and global route
       (``cts(trunk_split)``), and no ``core_clk`` target for port buffers
     - 1.737 / 1.145 / 0.801 ns before the ECO; 1.801 / 1.184 / 0.830 ns after it
     - kept: the ECO found the tree 70 ps short at slow and put a ``buf_8`` at its root (1.807 ns on its own
       timing); 9 gcell edges over capacity at the first global route, no failing end in the ECO's final timing

In the tree's build the copies' nets are routed with the rest of the trunk by the first global route, on Metal4 and
Metal5, and the hold repair after the tree and after routing sees them. A net named as an instance reads as that
instance in parasitics, so the copies' nets take the suffix ``_net``.

Changes
-------

- ``flow/trunk_split.tcl``, sourced by ``flow/speed_tree.tcl`` once the tree is built: where ``cts(trunk_split)``
  names a clock, and the buffer on its port's net drives a single trunk buffer, every load of that buffer but the
  nearest gets a copy of it beside it.
- ``flow/settings/speed.tcl``: ``cts(trunk_split) {core_clk each}``, and ``core_clk`` out of
  ``cts(insertion_targets)``: the placement's estimate read 0.16 ns over sign-off's figure, so the ECO, which sizes
  a root buffer against sign-off's own figure, sets the insertion.
- ``eco/finish.tcl`` writes ``4_final_clocks.txt``, each clock's mean arrival at both corners on the router's
  extraction.

The trials' ECO code stays out of the tree; ``signoff_13`` is the layout of these changes from a clean checkout.
