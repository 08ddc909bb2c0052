metal_1: the metal-only change of release 1.3, attempts
=======================================================

Release 1.3 tags damaged frames with rule 15 and reads ID ``0x48540002``, on release 1.2's spare cells alone. The
RTL change is ``eco/metal/rtl.patch``. The stages are ``eco/metal/*``, and ``make metal-gds`` runs them from 1.2's
final DEF. Every attempt below ran in the working tree from the same 1.2 layout, and each was judged on the
corner extraction at sign-off's factors (``make final-corner-timing``) and the router's antenna check. The
figures of attempt 3 are in ``signoff_5`` and ``release_4``, and those of attempt 4, which was kept, in ``signoff_6``.

The logic
---------

Each writer's loads of the filter's ``dec_rule_q`` are found by tracing the rule tree through its repair buffers
and inverters. There are 58 load pins, each with its polarity, since the flip-flops that a reset sets hold the
complement. Each writer's three flags are nets that equal the OR of the four FIFO entries' tag bit under their one-hot read
selects, proved on random register values. The patch computes ``damaged = f0 | f1 | f2`` as a NOR and a NAND, and
for each rule bit and polarity that the writer's loads take, ``rule | damaged`` or its complement. The choices are a
NOR, an a21oi (in attempts 1 to 3 with ``damaged`` on both AND inputs, from attempt 4 with the rule on both and
``damaged`` on B1), a mux that selects its tied-low input on damage, a mux that gives ``damaged`` where the rule is
0 (in attempts 1 to 3 selected by ``damaged`` itself, from attempt 4 by the rule), or a NAND of the complement and
``damaged``'s inverse. For the ID, read select 0 leaves read data bit 0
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
   * - 3
     - one spare buffer for each rule bit of each writer, its tap weighed by the driver's strength, on the
       driver's side of the net below Metal5, one tap to each group of new pins
     - +0.047 ns (stream 5, ``read_select_q[3]`` to ``entry_rule[2]``)
     - 1 (``net5494`` at ``rebuffer5489/A``, 318.9 on Metal3)
     - clean but for branches on their own net; after the splice one Metal4 notch (sign-off's M4.b)
   * - 4, kept
     - as 3, with the damaged net on one pin of each cell, taps beyond the driver's part on Metal4 alone, and the
       splice's notches filled
     - +0.156 ns (the same path)
     - 0
     - clean but for branches on their own net; one notch filled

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

Attempt 4
---------

Release 1.3's third attempt left five items open in sign-off (``signoff_5``, ``release_4``). The fourth mends each
at its cause, on the same spare cells and with no change to the logic's function:

- Fanout. The damaged nets of streams 4, 6 and 7 drove 12, 11 and 9 pins, since each a21oi and each mux that
  gives ``rule | damaged`` took the damaged net on two pins. The a21oi now takes the rule on both AND inputs and
  the damaged net on B1 (``!(rule | damaged)``), and the mux is selected by the rule between itself and the
  damaged net (``rule ? rule : damaged``). The damaged nets now drive at most 8 pins (stream 4; 7 for streams
  6 and 7). The patched netlist is again EQUIVALENT to the patched RTL (``make metal-equiv-patch``).
- Antenna. ``net5494`` had lost three writer pins to the change, and so their gate area. The branches of
  writers 0 and 2 met its southern part, which only Metal5 joins to its driver, on Metal2; their Metal3 then
  counted on ``rebuffer5489/A`` (its Metal3 ratio rose from 10.9 in 1.2 to 221.5, by the router's check of
  both layouts). A tap beyond the driver's part is now taken on Metal4 alone, where the net has a Metal4 wire
  there, so that the branch's lower metal joins that part only once Metal4 is made, as a jumper would. The
  router's check of the final DEF finds no violation, and the GDS is now written only when it finds none.
- Notch. Where the branch of ``gen_stream[5].u_writer._0112_`` met its own net's wire at a jog beside a Via4
  pad 5 nm wider than the wire, the merged shape kept a notch of 0.175 um (M4.b is 0.21). A stage after the
  splice (``eco/metal/notches.py``) reads the spliced DEF, looks for notches of Metal2 to Metal4 on every shape
  that the new wiring touches, fills each with a patch of its layer, and adds the patch to the net's wiring.
  On attempt 3's DEF it found the one notch that sign-off's DRC reported (1881.859 to 1881.980 um by 1030.360
  to 1030.535 um) and nothing else; on attempt 4 it found and filled the same notch. A patch that would join a
  second shape, or come within 0.21 um of another net, stops the stage.
- Setup. With the damaged nets lighter, stream 5's worst path reads +0.156 ns at slow on the corner extraction
  (``make metal-final-timing``), against +0.047 in attempt 3; hold at fast reads +0.040 ns at
  ``u_axi.s_axi_bresp[1]``. Every new net's wire delay to its farthest load is at most 0.217 ns
  (``make metal-net-report``), and the global-route check's worst is +0.911 ns.

The plan takes 113 spare cells, as before (54 west, 58 middle, 1 north). The routing session's 58 markers all lie
between a branch and the net that it joins, which the splice makes one net. Sign-off's figures are in
``signoff_6``.

Attempt 5, not kept
-------------------

Sign-off of attempt 4 in the working tree read the core clock's mean arrival 30, 24 and 18 ps later than 1.2's at
slow, typical and fast (1.802, 1.162 and 0.793 ns; attempt 3: 1.780, 1.144, 0.779); ``rx_clk`` and ``axi_clk``
stayed within 1 ps. The tree's cells and places are 1.2's (``frozen``'s clock_tree), so the shift comes from the
wiring beside it. Between the typical SPEFs of sign-off's extraction of attempt 3 (``signoff_5``) and attempt 4,
the root net ``clknet_0_core_clk`` gained 21 fF (0.108 to 0.129 pF), and all 2,751 clock nets together 33 fF. The
new wiring within 0.3 um of the root on Metal4 is 268 um of the branch of rule-tree net ``net18903`` and 161 um of
``eco13_s4_rule0_local``, both rule bits of the filter, which change only when software writes a rule. The taps
beyond the driver's part that attempt 4 moves onto Metal4 brought these branches there.

Attempt 5 blocked, in the routing session only, a strip on the adjacent track beside each clock wire of 10 um or
more, kept the least space from every held shape, and left room round the taps and the spare cells used
(``metal_1/attempt5_keepout.patch``, written by ``git diff`` against attempt 4's stages, in its last variant):

- strips beside every clock net on Metal3 and Metal4 (10,207): the session counted 27,000 spacing faults between
  the strips and the held wires of other nets. Stopped.
- strips kept clear of every other shape, beside the 51 trunk nets with the tree builder's non-default rule, on
  Metal3 and Metal4 (430) and on Metal4 alone (400): in both, two shorts the router did not close, one between
  two new nets of stream 0 on Metal3 (381 to 385 um, 1004 um) and one between a held net and a branch of stream 4
  on Metal2 (1880 um, 1132 um), neither beside a strip.

Attempt 4 is kept, and the insertion shift stands, with its figures in ``signoff_6`` and the integration notes.

Global-route check counting the old wires
-----------------------------------------

On attempt 4 the check before the detailed routes (``eco/metal/grt_check.tcl``) read the worst new path at
+0.911 ns, where the corner extraction reads +0.156 ns on the same path (stream 5, ``read_select_q[3]`` through
``spare_middle_11_nand2_2``, ``spare_middle_10_inv_4`` and ``spare_middle_10_nand2_2`` to ``entry_rule[2]``). We
timed that path net by net in the router's timer, on the check's parasitics and on the extraction's SPEF, which
reads +0.154 ns there.

The old check did route the old wires' length. Its global route of the flag net ``_0112_`` was 857 um long, and the
final DEF draws 843 um (the old wire of 409 um, 403 um of it on Metal5, and a branch of 434 um). The check priced
every wire at the layer values of ``flow/lowpower.tcl``, which give 0.096 fF/um on Metal5 at slow, and the
extraction charges the old Metal5 wire of ``_0112_`` 0.27 fF/um, most of it coupling to its neighbours. Other old
nets on the path lost load in the same way, and the clock tree, rerouted with detours, came 0.35 ns late at the
launch register and 0.18 ns late at the capture register. Loads in pF, with pins, and the launch clock in ns:

.. list-table::
   :header-rows: 1

   * - net
     - old check
     - old wires extracted, new wiring on global routes
     - new check
     - extraction
   * - ``_0112_`` (flag, old wire and branch)
     - 0.122
     - 0.208
     - 0.222
     - 0.222
   * - ``_0361_`` (old, 120 um on Metal5)
     - 0.024
     - 0.041
     - 0.041
     - 0.041
   * - ``_0107_`` (old, beside the branch)
     - 0.033
     - 0.028
     - 0.032
     - 0.031
   * - ``eco13_s5_rule2_true`` (new)
     - 0.271
     - 0.226
     - 0.258
     - 0.258
   * - ``clknet_0_core_clk`` (clock root)
     - 0.174
     - 0.126
     - 0.155
     - 0.162
   * - launch clock at ``read_select_q[3]``
     - 2.253
     - 1.864
     - 1.889
     - 1.905
   * - worst new path, setup at slow
     - +0.911
     - +0.407
     - +0.154
     - +0.154 (+0.156 in OpenROAD)

With the old wires kept and extracted at sign-off's factors, and only the new wiring estimated from its global
routes, the path read +0.407 ns. The rest comes from the new wiring itself. In stream 5's corridor the new wires
take about half their load from coupling to old wires, which the layer values do not hold, and they load their old
neighbours in turn (40 fF on the clock root), which no global route shows. With every new and joined net priced
exactly as extracted, the path still read +0.205 ns. Over all new nets the estimates came within 4% of the
extraction in total, but with 19% of scatter per net.

The check now routes the new wiring in its own session exactly as ``route.tcl`` does, appends each branch's wire to
its net, and extracts the whole layout with the platform's rules at 1.12 and 0.88 times their capacitance, since
the router has no ``adjust_rc``. It reads the libraries only after the routing, because with timing at hand the
router takes other ways. The session's routes equal ``3_route.def`` byte for byte, and its extraction equals the
router's extraction of the final DEF net by net. The check writes no layout, so the final DEF and GDS stay as they
are. Against the extraction, through each of the 113 spare cells:

.. list-table::
   :header-rows: 1

   * - figure
     - old check
     - old wires extracted, new wiring on global routes
     - new check
   * - worst new path, setup at slow
     - +0.911 ns
     - +0.407 ns
     - +0.154 ns
   * - setup less the extraction's, every cell
     - -0.654 to +2.399 ns
     - -0.588 to +0.436 ns
     - -0.040 to +0.098 ns
   * - the same, 20 cells under 1 ns at the extraction
     -
     -
     - -0.024 to +0.070 ns
   * - hold at fast less the extraction's
     -
     -
     - -0.026 to +0.005 ns
   * - run time (4 threads)
     - 16 s
     - 34 s
     - 32 s

The remaining differences come from the router's extractor against OpenROAD's, which sign-off's figures follow:
577 of the 15,032 nets over 20 fF differ by more than 5%, the clock root among them (0.155 against 0.162 pF).

``make metal-grt-check`` compares the check's worst path with that of ``metal-final-timing`` and passes within
0.05 ns (+0.154 against +0.156). ``make metal-grt-check-case`` takes stream 5's flag branch from the far end of its
old wire (``tests/cases/grt_check_far_tap.tsv``). The check then reads -0.599 ns through ``spare_middle_11_nand2_2``
with 6 cells under the goal, and the target passes only on that failure. The old check never read the taps and
would have read +0.911 ns there.

All of this ran on copies of attempt 4's stage inputs in a scratch folder, the make targets with ``METAL_DIR``
pointing there. The plan rebuilt from 1.2's final DEF gave the same ``patch.tsv``. Not run: the stages after the
check in ``build/metal``, which make now takes as out of date, and sign-off. ``route.tcl`` gave ``3_route.def``
again byte for byte in the scratch folder. The middle column is a diagnosis and is not kept in the check.

Later, ``rebuild_1`` ran the stages after the check from a clean checkout, and 1.3's GDS came out equal to
``release_5``'s manifest byte for byte; the check read +0.154 ns there. In the working tree at ``03d015b``, ``make
metal-grt-check metal-grt-check-case`` passed in 2.4 minutes: the check read +0.154 ns against the extraction's
+0.156 ns on the same path, and the far tap case read -0.599 ns with 6 cells under the goal.

What stayed open after attempt 3
--------------------------------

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
