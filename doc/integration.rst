Integration notes
=================

These notes are for the chip team that places ``harrisite_tap`` as a hard block. The ports and registers are
specified in the interface page. ``make handoff`` builds the views listed in the README into
``build/handoff_2.1``. Use release 2.1, the 125 MHz speed grade described first below, whose figures come from its
sign-off (run ``signoff_13``), for either part of the chip: its one layout is signed off at 125 MHz and at
115 MHz. Release 2.0 follows, then releases 1.3 down to 1.0, which stay buildable from the same checkout (``make
handoff HANDOFF_RELEASE=2.0`` and so on); their figures come from the runs named beside them.

Releases 1.1 to 2.1 are signed off on the kit's installed Liberty, revision 0.1.4, with the SRAM's kit views,
which is what synthesis, the layout and the views were built with. Release 1.0 was signed off on sign-off's default
copy of the standard-cell Liberty, revision 0.1.3.

Release 2.1, the 125 MHz speed grade
------------------------------------

Release 2.1 drops into release 2.0's slot: the outline, the pins, their places and their order are 2.0's
(sign-off's frozen check against 2.0's final layout, and ``make check-lef-pins``), so the chip's floorplan and its
routes to the block stay as they are. ``doc/pin_table.txt`` is the pin map of both. The ID is ``0x48540003``. What
changed since 2.0: ``core_clk`` may run at 125 MHz and ``axi_clk`` at 62.5 MHz; the timestamp offset is 16 ns
instead of 12; a newer settings write replaces a copy that waits for the end of a frame; a core reset reaches the
AXI readies, the AXI responses and the drain port through synchronizers, so a transfer that the master completes in
the cycles after ``core_rst_n`` falls is answered SLVERR, every response is whole and the memory writer sees only
whole words (the interface page, section Resets); and every mask, the netlist and the views are new. The supply straps are 2.0's.

Both grades use the same GDS, netlists, LEF, Liberty and SPEF. The written SDC of ``func`` comes for each grade:
``harrisite_tap_func.sdc`` at 125 MHz and ``harrisite_tap_func_115mhz.sdc`` at 115 MHz, with ``harrisite_tap_shift.sdc``
for scan. The port budgets are 2.0's in nanoseconds at both grades (rx 3.2 ns, drain 5.65 ns in and out, AXI 7.8 ns
in and out), since the chip's routes keep their delay.

The Liberty models time the inputs of a gate that carry one signal one by one, as flat timing of the netlist and
SPEF does, and agree with the block's own timing within 10 ps at every corner (``make check-views``; the largest
difference is a hold arc of ``core_rst_n`` in ``shift``, 8.3 ps more in the model, ``signoff_13``).

Software at 125 MHz writes INCR_NS = 8 and INCR_FRAC = 0 after every core reset, before it loads the time or
enables the servo: the increment resets to 115 MHz's period and the servo cannot absorb the 0.7 ns. A load at 1PPS
counts its synchronizer as 26 ns, three cycles at 115 MHz, so at 125 MHz local time stays 2.000 ns ahead of the
pin edge of the pulse after a load, with the servo on or off, and the driver takes 2 ns off every timestamp and
captured time (the interface page gives an example). At 115 MHz the lead is -0.130 to -0.087 ns, and no
correction is made.

The stamp error, the header timestamp less the local time at the ``rx_clk`` edge that sampled the frame's first
byte, is 0 to +8 ns at 125 MHz and -8.3 to +1.4 ns at 115 MHz over the whole phase between the two clocks (``make
speed-stamp-sweep``), within the 9 ns of the interface page. At 115 MHz this rests on the first stage of each
frame-number synchronizer taking a change within 1.39 ns of an ``rx_clk`` edge: the layout's window reaches
1.250 ns at slow (``make speed-capture-window``).

The insertion delay from each clock port to its registers, the mean arrival at all the registers of each clock as
sign-off measures it, against 2.0's:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
     - against 2.0
   * - ``core_clk``
     - 1.801 ns
     - 1.184 ns
     - 0.830 ns
     - -6, +15 and +30 ps
   * - ``rx_clk``
     - 1.562 ns
     - 1.015 ns
     - 0.698 ns
     - +34, +12 and +1 ps
   * - ``axi_clk``
     - 1.707 ns
     - 1.068 ns
     - 0.726 ns
     - -37, -23 and -17 ps

Each clock lies within the 50 ps of 2.0's that the plan allows, at every corner, so a chip that balances to 2.0's
delays keeps them for 2.1. In ``core_clk``'s tree the buffer below the port's own drives one of its five loads and
four copies of it beside it drive the others, and the ECO put a buffer at the tree's root; the buffers at the
``axi_clk`` port are sized to 2.0's mean; ``rx_clk``'s tree needed no change. The block's own budgets count from
each clock's mean arrival. The clock rules
of 2.0 stand.

Workload power (eight streams at line rate, typical corner, sign-off's ``power`` in ``signoff_13``): 86.2 mW at
125 MHz (clock network 27.0, registers 51.1, logic 5.6, SRAMs 2.5 mW) and 82.7 mW at 115 MHz, against 81.0 mW
for 2.0. The block's own static drop is 1.92 mV (0.160%) on the worse rail.

The chip generates its scan patterns anew. The chains are 2.0's in number and clock: chain 0 of 110 registers on
``axi_clk``, chains 1 to 4 of 932 and chain 5 of 933 on ``rx_clk``, and chains 6 to 15 of 845 or 846 on
``core_clk``, 13,227 registers in all (``build/speed/pnr/chains.txt``). The spares are 2.0's in kind: 51 groups of release 1.2's six
logic cells and an ``sdfrbp_1`` scan flip-flop on an ungated leaf of its area's clock, 357 logic cells in all,
0.52% of the 68,936 instances when they were added (``make speed-spare-report``).

Release 2.0 on the compact slot
-------------------------------

Release 2.0 is release 1.3's function, laid out anew to fit the chip's slot of 2,460 x 1,540 um. The registers, the
header fields and the ID (``0x48540002``) are 1.3's, and the netlist is 1.3's resynthesis. It is not a drop-in:
every mask is new, the pins have new places, and the insertion delays are new, so the chip places the new abstract
and balances to the delays below. Every view must be taken anew: GDS, netlists, LEF, the Liberty views of both
modes at three corners, SPEF, the written SDC and the cell list.

The block is a rectangle of 2,460.00 x 1,540.00 um, long side east-west, with its origin at the lower left corner.
The core is 2,440.80 x 1,523.34 um at (9.60, 7.56). The eight SRAMs stand in two columns of four, as in 1.x, with
narrower bands and channels (the plan's section on the compact outline). The pins keep their edges:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``rx_data``, ``rx_valid``, ``rx_start``, ``rx_error``, ``rx_clk``, ``rx_rst_n``; streams 0, 1, 4 and 5 at
       the upper channel, 2, 3, 6 and 7 at the lower one, the clock and reset between them (90 pins)
     - Metal3
   * - east
     - ``drain_*``, within 200 um of mid-height (68 pins)
     - Metal3
   * - north
     - ``s_axi_*``, ``pps_in``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n`` (111 pins)
     - Metal2
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (34 pins)
     - Metal2

The pin map is ``doc/pin_table.txt``: every signal pin with its edge, layer, position along the edge and width,
written from the abstract by ``make pin-table``. ``make check-pin-edges`` holds the abstract to it and to the
planned edges, and every port of the netlist to a pin.

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.20 um wide, each net on a 75.6 um pitch: ``VSS`` centred at
x = 29.6 + 75.6 k um (33 straps, k = 0 to 32) and ``VDD`` at x = 67.4 + 75.6 k um (32 straps, k = 0 to 31). The
chip joins them from TopMetal2, which the block leaves empty, as for 1.x. At the workload's 81.0 mW the block's own
static drop is 1.33 mV (0.111%) on the worse rail (``signoff_7``).

The clock rules of 1.x stand: ``axi_clk`` is the chip's divide-by-two of ``core_clk`` and must reach its port
within 0.4 ns of the ``core_clk`` edge that it follows (the Clocks section below). The insertion delay from each
clock port to its registers, the mean arrival at all the registers of each clock as sign-off measures it:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
     - against 1.3
   * - ``core_clk``
     - 1.807 ns
     - 1.169 ns
     - 0.800 ns
     - +5, +7 and +7 ps
   * - ``rx_clk``
     - 1.528 ns
     - 1.003 ns
     - 0.697 ns
     - -476, -303 and -210 ps
   * - ``axi_clk``
     - 1.744 ns
     - 1.091 ns
     - 0.743 ns
     - +232, +146 and +100 ps

``rx_clk`` arrives earlier than in 1.x because 2.0 adds no delay at its port to meet 1.1's insertion, and
``axi_clk`` later because it is brought to ``core_clk``'s mean arrival, with which it is timed as synchronous. The
port budgets count from each clock's mean arrival. The root and trunks of every tree run on the non-default rule
``clock_trunk`` (four times each layer's spacing), so that a later metal change can't run a wire on the tracks next
to them (``make compact-clock-rules`` lists the 296 nets and their layers).

The chip must generate its scan patterns anew. There are 16 chains, each of one clock: chain 0 of 110 registers on
``axi_clk``, chains 1 to 5 of 895 or 896 on ``rx_clk``, and chains 6 to 15 of 843 or 844 on ``core_clk``, 13,024
registers in all, the 50 spare flip-flops among them (``build/compact/pnr/chains.txt`` lists them in shift order).

Spare cells: 50 groups, each with an ``inv_4``, a ``buf_4``, a ``nand2_2``, a ``nor2_2``, an ``a21oi_2``, a
``mux2_2`` and an ``sdfrbp_1`` scan flip-flop, their inputs on three ``tielo`` cells. That is 350 logic cells,
0.51% of the 68,984 instances when they are added. Each flip-flop is clocked from the nearest ungated leaf of its
area's clock, reset by that clock's synchronized reset, with D tied low, and sits in a chain of its clock, so a
later metal change rewires only D and Q (``make compact-spare-report`` gives each one's leaf, chain and insertion
beside its neighbours'). By area:

.. list-table::
   :header-rows: 1

   * - area
     - groups
     - flip-flop clock
   * - west band
     - 10
     - ``rx_clk`` 8, ``core_clk`` 2
   * - middle band
     - 13
     - ``rx_clk`` 10, ``core_clk`` 3
   * - east band
     - 4
     - ``core_clk``
   * - north band
     - 5
     - ``core_clk``
   * - channels of column 0, lower and upper
     - 5 and 5
     - ``core_clk``
   * - channels of column 1, lower and upper
     - 4 and 4
     - ``core_clk``

Release 1.3 and earlier
-----------------------

The sections below are those of releases 1.0 to 1.3. Release 1.2 keeps the outline, pins, pin order, macro places,
straps and power grid of releases 1.0 and 1.1, and 1.3 keeps all of 1.2's base layers.

Replacing release 1.2 with 1.3
------------------------------

Release 1.3 is a metal-only change of release 1.2. A record of a damaged frame (truncated, receive error or FCS
error) now carries rule 15 (no match) in header word 1 whatever the rules match, and the ID register reads
``0x48540002`` (1.0 to 1.2 read ``0x48540001``); the interface page gives both. Nothing else at the ports or in
the registers changes. The change is made on 1.2's spare cells alone: every cell stands where 1.2 placed it, with
the same size, the fillers and the clock tree included.

The masks that change are Metal1 to Metal4 and Via1 to Via3, seven in all. Every base layer (Activ, GatPoly,
Cont, the implants and wells), Via4, Metal5, TopVia1 and TopMetal1 are equal to 1.2's GDS, shape for shape (``make
metal-mask-list``, which compares the two GDS files layer by layer and gives the shape counts). Sign-off's
``frozen`` check holds base_layers, placement, clock_tree, ports, pins, pin order, outline and those four layers
against 1.2's final DEF. The abstract's pins equal 1.2's (``make check-lef-pins``). The chip keeps its floorplan,
clock tree, grid and budgets, and takes the new GDS, netlists, Liberty views and SPEF.

The chip must generate its scan patterns again. The chains are 1.2's, register for register, but the captured
responses of the changed logic are not.

Clock insertion: the tree is 1.2's, cell for cell and wire for wire, but new branches run beside the core clock's
root on Metal4, so ``core_clk`` reaches its registers 30, 24 and 18 ps later than in 1.2 at slow, typical and fast
(table below). ``rx_clk`` and ``axi_clk`` are within 1 ps of 1.2's. The port budgets count from each clock's mean
arrival, so they are unchanged; a chip that balances its core clock to the block should take 1.3's figures.

Spare cells: 1.2 placed 264 logic spare cells (44 groups of six, on 88 tie cells that are not spares). Release 1.3
takes 113 of them: 54 in the west band for streams 0 to 3, 58 in the middle band for streams 4 to 7, and one in
the north band for the ID. Of the 151 left, 137 can still take a branch (west 26, middle 36, north 47, east 28);
the other 14 have a pin that wires of other nets cover from above. There is no spare flip-flop, so a change that
needs a register can't be made in metal. The next base-layer revision can carry spare flip-flops, left free for
the tree builder, which stops at a flip-flop that repairs may not touch.

Replacing release 1.1 with 1.2
------------------------------

Release 1.2 is the same RTL, synthesized with register clock gating and laid out anew on 1.1's floorplan. It
draws 81.1 mW on the workload against 1.1's 105.6 mW (typical corner, all eight streams at line rate). The chip keeps its floorplan, its clock tree and its
budgets: the outline, pins, pin shapes and pin order are 1.1's (sign-off's ``frozen`` check against the 1.0 final
DEF, and ``make check-lef-pins`` on the abstract), the supply straps are the same, and each clock's insertion lies
within 32 ps of 1.1's at every corner (below). The port budgets are unchanged.

The chip must take the new GDS, netlists, Liberty views, SPEF and written SDC, and must generate its scan patterns
again: the chains keep their number, clocks and lengths (110 registers on ``axi_clk``, five of 891 or 892 on
``rx_clk``, ten of 840 or 841 on ``core_clk``), but their order follows the clock gates, so the register behind
each shift position differs from 1.1's. In shift every clock gate is open, so the chains shift as before.

Outline and pins
----------------

The block is a rectangle of 2,716.80 x 1,701.00 um, long side east-west, with its origin at the lower left corner.
The core is 2,697.60 x 1,685.88 um at (9.60, 7.56). The eight SRAMs stand in two columns of four, and the signal
pins sit on the four edges as the picture shows (generated from the final DEF by ``make pin-map``).

.. image:: images/pin_map.svg

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``rx_data``, ``rx_valid``, ``rx_start``, ``rx_error``, ``rx_clk``, ``rx_rst_n``; streams 0, 1, 4 and 5 at
       the upper channel, 2, 3, 6 and 7 at the lower one, the clock and reset between them
     - Metal3
   * - east
     - ``drain_*``, within 100 um of mid-height
     - Metal3
   * - north
     - ``s_axi_*``, ``pps_in``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
     - Metal2
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - Metal2

Every signal port has a buffer inside the block. Signals use Metal1 to Metal5 only.

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, which are also its supply pins. They run north-south over the
whole core height (y = 6.93 to 1,694.07 um), 2.20 um wide, each net on a 75.6 um pitch, so that the two nets
alternate every 37.8 um. The ``VSS`` straps are centred at x = 29.6 + 75.6 k um (36 straps, k = 0 to 35) and the
``VDD`` straps at x = 67.4 + 75.6 k um (35 straps, k = 0 to 34). Below them the block has its own grid: Metal1 rails
under every row joined by stacked vias to TopMetal1, and Metal5 straps over each SRAM's supply pins.

The chip joins the straps from TopMetal2, which the block leaves empty, with TopVia2 where its own TopMetal2 lines
cross a strap of the same net. TopMetal2 lines wider than 5.0 um that run parallel for more than 50 um must keep
5.0 um apart (the kit's rule TM2.bR), against 2.0 um otherwise (TM2.b).

At the workload's 81.1 mW (typical corner, all eight streams at line rate) the block's own static drop is 1.19 mV
on ``VDD`` (0.099%) and 1.51 mV on ``VSS`` (0.125%) of 1.2 V, with every strap fed at its full length (sign-off,
``signoff_4``; release 1.1: 0.115% and 0.105% at 105.6 mW). The block specification allows 3% in all, so 2.88% of the supply is left to the chip's grid and
bumps on each rail.

Clocks
------

``core_clk`` (8.695 ns) and ``axi_clk`` (17.39 ns) enter on the north edge, ``rx_clk`` (8.0 ns) on the west edge.
``axi_clk`` must be the chip's divide-by-two of ``core_clk``, rising with every other rising edge of ``core_clk``.
Paths between the two clocks are timed as synchronous. The block was closed with ``axi_clk`` arriving at its port
within the window below of the ``core_clk`` edge that it follows. The chip must hold the two ports inside that
window at every corner, or the register bus can fail hold at any frequency.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``axi_clk`` at its port after ``core_clk``, earliest
     - -0.4 ns
   * - ``axi_clk`` at its port after ``core_clk``, latest
     - +0.4 ns

The insertion delay from each clock port to its registers, for the chip's balancing, is the mean arrival at all
the registers of each clock as sign-off measures it on the kit's library, for release 1.3 (``signoff_6``), with
release 1.2's (``signoff_4``) and 1.1's (``signoff_3``) beside it:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``core_clk``
     - 8,406
     - 1.802 ns (1.2: 1.773, 1.1: 1.750)
     - 1.162 ns (1.2: 1.138, 1.1: 1.119)
     - 0.793 ns (1.2: 0.775, 1.1: 0.757)
   * - ``rx_clk``
     - 4,458
     - 2.004 ns (1.2: 2.003, 1.1: 2.034)
     - 1.306 ns (1.2: 1.305, 1.1: 1.303)
     - 0.907 ns (1.2: 0.907, 1.1: 0.879)
   * - ``axi_clk``
     - 110
     - 1.512 ns (1.2: 1.512, 1.1: 1.518)
     - 0.945 ns (1.2: 0.945, 1.1: 0.971)
     - 0.643 ns (1.2: 0.644, 1.1: 0.670)

The SRAM clock pins hang on a separate branch from the ``core_clk`` port and see the clock 0.84 to 0.96 ns after
it at slow (the flow's final report, ``9_final_tree.txt``). The port timing below already counts from the mean
arrival, so a chip that balances its clock to these figures sees the budgets as stated.

``rx_clk`` is asynchronous to both other clocks. ``pps_in`` is asynchronous and passes a two-flop synchronizer.
Each of its high and low phases must last at least three ``core_clk`` cycles (26 ns).

Port timing
-----------

The budgets are the delay outside the block, counted from the clock's mean arrival at the block's registers.
Every port is timed with a ``sg13g2_buf_4`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - delay outside the block
   * - west
     - ``rx_data``, ``rx_valid``, ``rx_start``, ``rx_error``
     - ``rx_clk``
     - 3.2 ns input (40%)
   * - east
     - ``drain_*``
     - ``core_clk``
     - 5.65 ns input and output (65%), because the memory writer sits across the die
   * - north
     - ``s_axi_*``
     - ``axi_clk``
     - 7.8 ns input and output (45%)
   * - every edge, ``shift``
     - every port
     - the chain's clock at 20 MHz
     - 20 ns input and output (40%)

The hand-off SDC files state these as numbers. The Liberty views carry the same arcs at each corner, one file for
each mode: ``harrisite_tap_func_CORNER.lib`` from the block's ``func`` timing and ``harrisite_tap_shift_CORNER.lib``
from its ``shift`` timing, with the same SPEF, for the chip to time its scan chains through the block. Each agrees
with the block's own timing in its mode within 9.8 ps (``make check-views``, run ``signoff_4``). Their setup and
hold figures include the block's 5% early and late derates, but their delay arcs (clock to output and the clock
pins' insertion) carry none, so the chip's timer must derate the block instance as it derates its own cells. The
SDC files name an internal register clock pin as the reference of each budget, so they time the block's own
netlist and SPEF, not the Liberty view.

Memory writer
-------------

Records arrive oldest first among those complete at the moment of choice. Because a long frame completes late, the
timestamps on the port can step back by up to one maximum-length 100BASE-T1 frame time, about 165 us. The memory
writer must not assume rising timestamps. It may hold ``drain_ready`` low for any time. The rings then fill, and
frames that do not fit are dropped whole and counted.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each must be held low
for at least 200 ns with every clock running. The resets need no order: each domain's reset is bridged into the
other domains that it holds, and the receive side of a stream waits for both its resets to end.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
   * - ``core_rst_n``
     - every register, counter, rule and ring, local time and the drain port; holds the receive side of every
       stream until both resets end
   * - ``rx_rst_n``
     - the receive side of every stream; a frame in progress is dropped and counted
   * - ``axi_rst_n``
     - the AXI4-Lite slave only, clearing its outputs at once. It is the reset of the AXI interface, asserted for
       master and slave together as AXI gives it, and a transaction under way gets no response.

During ``axi_rst_n`` the slave holds its ready outputs low. A ``core_rst_n`` reaches the readies, the responses and
the drain outputs through synchronizers, so they change only at clock edges, and a transfer that the slave takes
after ``core_rst_n`` falls is answered with SLVERR. The slave accepts a transaction within 16 ``axi_clk`` cycles
after both resets end. In releases 1.0 to 2.0, ``core_rst_n`` clears the AXI readies and the drain outputs at once,
between clock edges, so a handshake that the master or the memory writer completes near the reset can be lost or see
a partly cleared word. In releases 1.0 to 2.0, a ``core_rst_n`` that falls shortly before the edge that loads an AXI
response can tear the response (SLVERR with data left in it, OKAY with part of its data cleared) or leave its flops
metastable.

After ``core_rst_n`` or ``rx_rst_n`` each stream loads its settings again before it logs the next frame. In releases
1.0 to 2.0, a newer write to CONTROL, FILTER_OFFSET or a GAP register while a stream is inside a frame can leave that
stream on the overwritten values for a few ``rx_clk`` cycles after the frame's end. The interface page gives the
details (sections Resets and Receive settings).

Scan
----

In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, the clock gates are held open through their test pin,
the reset synchronizers are bypassed, and all three clocks run at 20 MHz in step. The sixteen chains are stitched by
location after placement, each within one clock, with no lockup latch needed:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flip-flops)
   * - 0
     - ``axi_clk``
     - 110
   * - 1 to 5
     - ``rx_clk``
     - 891 or 892
   * - 6 to 15
     - ``core_clk``
     - 840 or 841

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. In ``func`` both controls must be 0. The chain order is in
``build/pnr/chains.txt``, and ``make scan-shift`` shifts a pattern through every chain of the routed netlist.

What was not checked
--------------------

The kit's density rules were not run, since the block carries no metal fill. The stricter antenna deck that the
closing notes of sign-off describe was not run: the block has no hardened sub-block, and the SRAMs' LEF carries the
antenna gate areas that the router and sign-off read. Flat timing of the block inside the chip was not run.
