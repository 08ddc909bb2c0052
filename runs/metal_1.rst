metal_1: the metal-only change of release 1.3, attempts
=======================================================

Release 1.3 tags damaged frames with rule 15 and reads ID ``0x48540002``, on release 1.2's spare cells alone. The
RTL change is ``eco/metal/rtl.patch``. The stages are ``eco/metal/*``, and ``make metal-gds`` runs them from 1.2's
final DEF. Every attempt below ran in the working tree from the same 1.2 layout, and each was judged on the
corner extraction at sign-off's factors (``make final-corner-timing``) and the router's antenna check. The
figures of the attempt that was kept are in ``signoff_5``.

The logic
---------

Each writer's loads of the filter's ``dec_rule_q`` are found by tracing the rule tree through its repair buffers
and inverters. There are 58 load pins, each with its polarity, since the flip-flops that a reset sets hold the
complement. Each writer's three flags are nets that equal the OR of the four FIFO entries' tag bit under their one-hot read
selects, proved on random register values. The patch computes ``damaged = f0 | f1 | f2`` as a NOR and a NAND, and
for each rule bit and polarity that the writer's loads take, ``rule | damaged`` or its complement. The choices are a
NOR, an a21oi with its AND inputs joined, a mux that selects its tied-low input on damage, a mux that selects
``damaged``, or a NAND of the complement and ``damaged``'s inverse. For the ID, read select 0 leaves read data bit 0
for a tie cell and joins bit 1 through a mux.

The patched netlist was proved equal to the patched RTL before any routing. 1.2's netlist fails that proof,
and the resynthesized 1.3 netlist passes it. A first patch failed, since it read ``dec_rule_q``'s Q as the rule,
but a flip-flop that resets to 1 holds the complement here.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - how the new pins meet the old nets
     - setup, func, slow
     - antenna (router)
     - routing session
   * - 1
     - a branch to the nearest old pin of the net; held nets written into the DEF as special wires
     - -1.338 ns (``dec_rule_q[3]`` to stream 7's ``entry_rule[3]``)
     - 8 violations
     - 6,887 markers among the converted held shapes, 20 on new wires
   * - 2
     - held nets made special with their own wires; a tap pin on the net's nearest wire, with room round it
     - -1.996 ns (``dec_rule_q[0]``, a size-1 flip-flop, drives 0.30 pF)
     - 7, then 0 with the router's jumpers
     - clean but for branches on their own net
   * - 3, kept
     - one spare buffer for each rule bit of each writer, its tap weighed by the driver's strength, on the
       driver's side of the net below Metal5, one tap to each group of new pins
     - +0.047 ns (stream 5, ``read_select_q[3]`` to ``entry_rule[2]``)
     - 1 (``net5494`` at ``rebuffer5489/A``, 318.9 on Metal3)
     - clean

The first held session held nothing. The router gives no access to the shapes of a wire from a script, so every net
came out special with no wires, and only the DRC report showed it. Spare inputs under their tie net's wire, and one
load pin under the wire of its own old net, had no access point. The tie nets are now routed whole, and a wire
of the old net that runs on over a lifted pin is cut and bridged round it. A cut that left a via alone on a layer
gets a patch of the layer's least area (18 markers before). Spare cells with a pin that other nets' wires cover
from above are left out (14 pins).

In attempt 2 the taps went to the nearest wire of any net of the rule tree. Some were the register's own Q net
and the tree's size-1 inverters, which then drove up to 0.42 pF at 2.6 ns of slew. Attempt 3 takes each bit once
for the writer, through a spare ``buf_4`` (or ``inv_4``) among its cells, from the tree net nearest by wire with
the distance weighed four times on a size-1 driver, twice on size 2. That closed the rule paths: no endpoint but
the one below reads under +0.2 ns at slow.

Later tries on attempt 3 are not kept. They gave each tree net one branch, put the taps on Metal4 alone, took
the inverter first, or took each flag through a spare inverter. Each one ran short of spares in the west band
(stream 3), or left two antenna violations and three router shorts.

What stays open
---------------

The worst path is stream 5's flag read: a flag's ``inv_1`` drives its old wire and the branch to the middle
band (0.23 pF at 1.45 ns slew), and a spare NAND drives 0.26 pF across the SRAM column to the writer:

::

    gen_stream[5].u_writer._1491_/Y (sg13g2_inv_1)      0.234 pF  1.453 ns  +1.262   5.693
    spare_middle_11_nand2_2/Y (sg13g2_nand2_2)          0.118 pF  0.781 ns  +1.151
    spare_middle_10_inv_4/Y (sg13g2_inv_4)              0.093 pF  0.348 ns  +0.429
    spare_middle_10_nand2_2/Y (sg13g2_nand2_2)          0.259 pF  1.270 ns  +1.080
    gen_stream[5].u_writer.entry_rule[2]$_DFFE_PP_/D                        slack +0.047

The crossing bound from ``entry_q`` passes with +0.61 ns. No spare lies nearer to the writers than the middle band,
and the change may add no cell. On global routes the new paths read +0.99 ns at worst (``grt_check.txt``): that check
routes every net anew and misses the load that the old wires of the tree and flag nets already carry, so it
passes paths that the extraction fails. It is a weakness of the check, listed here.

The antenna violation is on an old gate, not a new one. The branches that writers 0 and 2 take from
``net5494`` land on a part of it that only Metal5 joins to its driver, so their metal counts on
``rebuffer5489/A`` until Metal5 is made. The router's jumper pass sees only the session's branch nets, which end
on a tap pin, so it cannot fix this. Both items are in ``signoff/pending``.

Not checked: the DRC of the routing session beyond the router's own markers (sign-off's ``drc`` and ``lvs`` run
on the GDS in ``signoff_5``).
