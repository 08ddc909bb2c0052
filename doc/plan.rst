Harrisite-TAP block plan
========================

Harrisite-TAP logs the traffic of four automotive Ethernet links without taking part in it. The PHY cluster hands
us eight descrambled receive streams, one for each side of each link, as bytes with valid, start and error flags on
its common 125 MHz receive clock. Each frame is checked, timestamped, tagged by a small filter and written as a
record into a ring in the stream's own SRAM. A drain merger sends complete records, oldest first, to the chip's
memory writer over a 64-bit valid/ready port. The block is built flat on IHP SG13G2 at 115 MHz, with eight 512x64
SRAM macros, under the approved cell list. What the ports and registers do is given in the interface page; this
page explains how the block is built and why it is sized as it is.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - copies
     - clock
     - job
   * - ingress
     - ``tap_ingress``
     - 8
     - ``rx_clk`` gated per unit, then ``core_clk``
     - input registers, end of frame, CRC-32 check, 64-bit packing, filter window, 4-entry asynchronous FIFO,
       start-of-frame event
   * - filter
     - ``tap_filter``
     - 1
     - ``core_clk``
     - RULES value/mask pairs over the 64-bit window, one decision a cycle, round robin over the streams
   * - time
     - ``tap_time``
     - 1
     - ``core_clk``
     - 80-bit PTP time plus a 32-bit fraction, advanced every cycle, PI servo on 1PPS
   * - ring writer
     - ``tap_ring_writer``
     - 8
     - ``core_clk``, write side gated per writer
     - timestamp queue, frame words, header, commit or drop, SRAM port shared with the drain
   * - drain merger
     - ``tap_drain``
     - 1
     - ``core_clk``
     - oldest-first choice among the committed heads, header from head registers, words from the SRAM, output
       buffer at the east edge
   * - register interface
     - ``tap_axi_slave``, ``tap_regs``
     - 1
     - ``axi_clk``, ``core_clk``
     - AXI4-Lite slave, register bus into the core domain, settings, servo and 24 counters
   * - wrappers
     - ``tap_sram_512x64``, ``tap_clock_gate``, ``tap_sync``, ``tap_reset_sync``
     -
     -
     - SRAM, clock gate, two-flop synchronizer, reset synchronizer with a ``test_mode`` bypass

A frame travels as follows. The ingress registers each byte at the pins, runs the CRC and packs the bytes into
64-bit words. At the first byte it advances a 2-bit Gray frame number, which crosses to the core side and reaches
the stream's writer as a start-of-frame event. The writer takes the time unit's timestamp into a two-entry queue
indexed by that number. The frame's words cross through the FIFO and the writer stores them after two reserved
header words. When the frame ends, the ingress sends a trailer entry with the filter window and the FCS, error and
truncation flags. The writer asks the filter for a decision, writes the two header words and commits the record.
The drain then sees a new head record and, when its turn comes, sends it.

Rates and sizes
---------------

Line rate. Two links at 1000BASE-T1 and two at 100BASE-T1, both sides of each, give 4 x 1 Gb/s + 4 x 100 Mb/s =
4.4 Gb/s. The drain moves one 64-bit word per 8.695 ns cycle, 7.36 Gb/s, so it has 67% headroom on raw data.

Drain load per record. Short frames set the drain's load, because each record costs two header words and a
turnaround. A 65-byte frame at 1000BASE-T1 occupies 85 byte times (with 20 of preamble and gap), 680 ns, and gives a
record of 2 + 9 = 11 words. With such frames on all eight streams, records arrive at 4/680 ns + 4/6800 ns =
6.47 per microsecond, one every 17.8 core cycles. Eleven words take 11 cycles, and one idle cycle between records
leaves 5.8 cycles to spare. A drain that re-arbitrates and refills its pipeline after each record needs 6 to 9 idle
cycles and falls behind, so the drain prepares the next record while the current one goes out.

Ring depth. A full-size frame of 1518 bytes is a record of 192 words. In the worst case it waits while seven other
full-size records drain ahead of it, 7 x 192 = 1,344 cycles (11.7 us). A 1000BASE-T1 stream adds 125 bytes per
microsecond meanwhile, about 183 words, so a ring peaks near 192 + 183 + 22 = 397 words of its 512. The ring
holds 2.67 full-size records.

FIFO depth. A 1000BASE-T1 stream fills a 64-bit FIFO entry every 64 ns. The FIFO pointer round trip is two core
cycles for the write pointer, one for the pop and about three receive cycles for the read pointer, under 50 ns. Four
entries give 256 ns of buffering, five times the round trip. The writer pops at most one entry a cycle, and its
writes take the SRAM port ahead of the drain, so a FIFO entry is never held behind a read. Each frame adds one
trailer entry after its last word.

Timestamp queue. With back-to-back 64-byte frames, frame *k* commits up to about 180 ns after its end, after the
start of frame *k*\ +1 has reached the writer. A single capture register would give frame *k* the timestamp of
frame *k*\ +1. The queue holds two entries, indexed by the frame number carried in the frame's first FIFO entry.

Time loop. The accumulator of 30 bits of nanoseconds and 32 bits of fraction must add its increment every cycle and
wrap at 10^9 ns, a single-cycle loop that cannot be pipelined. Both sums, with and without the wrap, are formed in
parallel by a carry-save stage and two prefix adders and then selected. The seconds plus one are precomputed. The
accumulator drives only the adder and one replica register, and the eight timestamp captures read a pipelined copy
of the replica that has the start-of-frame path's latency subtracted.

Outline. The first estimate is 0.95 mm2 of standard cells and 8 x 150,102 um2 = 1.20 mm2 of SRAM, 2.15 mm2 in all.
At a starting utilization of 53% the core is 4.06 mm2, and a 1.6:1 rectangle gives about 2,550 x 1,590 um. The
outline was set again from the frozen netlist and is now fixed (see Size).

Memories and the read path
--------------------------

The SRAM's clock-to-output is 6.4 to 6.7 ns at the slow corner, against a period of 8.695 ns less 0.26 ns of
uncertainty and a 5% derate. ``A_DOUT`` therefore goes straight into 64 capture flip-flops placed along the macro's
pin edge, with nothing between. Its data and mask inputs need a hold time of 1.0 to 1.05 ns at the slow corner even
with sharp slews, while a launching flip-flop gives about 0.34 ns of clock-to-output. We tap each SRAM's clock pin
near the root of the tree, so that it arrives ahead of the flip-flops that launch its inputs, and the read path
gains the same lead in setup. Plain ``sg13g2_buf_2`` cells cover the hold that is left, since the cell list has no
delay cells.

We planned a lead of about 1 ns at the slow corner. The layout gives 0.74 to 0.87 ns at slow and 0.20 to 0.33 ns at
fast, where the hold check binds (0.41 ns of hold at the data inputs). The SRAM branch reaches the macros at 0.84
to 0.96 ns, about as early as the port's driver and the channel wire allow, and a larger lead would need a longer
register tree. The plan is restated with these figures: 4,294 hold buffers at the SRAM inputs cover the rest, 3.1%
of the standard-cell area, within the 8% that the specification allows for all hold buffers (run ``margins_1``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
     - setup uncertainty
   * - ``core_clk``
     - 8.695 ns
     - time unit, filter, ingress core sides, writers, drain, register bank
     - 0.26 ns
   * - ``rx_clk``
     - 8.0 ns
     - ingress receive sides, one clock gate per unit
     - 0.24 ns
   * - ``axi_clk``
     - 17.39 ns
     - AXI4-Lite slave only
     - 0.52 ns

Hold uncertainty is 50 ps on every clock. ``axi_clk`` is the chip's divide-by-two of ``core_clk`` and is timed as a
generated clock of it, so paths between the two are synchronous. The chip's divider adds skew between the two ports,
about 0.34 ns for one flip-flop. The constraints add 0.4 ns either way to the uncertainty of every path between the
two clocks, for setup and for hold, which is the skew limit in the integration notes. A source latency on
``axi_clk`` would say the same, but on a generated clock it replaces the latency that the timer measures.

The asynchronous crossings are the ingress FIFO pointers, the start-of-frame frame numbers, the settings copy into
``rx_clk`` (held data behind a synchronized request), the bridged resets and ``pps_in``. Each has a
``set_max_delay`` bound with ``set_false_path -hold`` and a reason in the constraints.

Each domain has its own reset, synchronized inside the block. A reset of ``rx_clk`` or ``core_clk`` alone is
bridged into the other domain and holds both halves of every ingress FIFO and start-of-frame path until both sides
are released. After the release each ingress loads its settings from the core registers again, then waits for
``rx_start``.

In the ``shift`` mode all three clock ports run at 20 MHz, ``test_mode`` and ``scan_en`` are 1, clock gates are
opened through their ``SCE`` pin and the reset synchronizers are bypassed. Sixteen chains each hold flip-flops of one
clock only, because the approved list has no lockup latch: chain 0 on ``axi_clk``, chains 1 to 5 on ``rx_clk`` and
chains 6 to 15 on ``core_clk``.

Floorplan
---------

::

   north:  AXI slave, register bank, counters, 1PPS           (band ~180 um)
   +--------+------------------+--------+------------------+--------+
   |        | SRAM 0  (R0)     |        | SRAM 4  (R0)     |        |
   | ingress| writers 0, 1     | ingress| writers 4, 5     | drain  |
   |  0-3   | SRAM 1  (MX)     |  4-7   | SRAM 5  (MX)     | merger |
   |        | SRAM 2  (R0)     |        | SRAM 6  (R0)     |  and   |
   |  and   | writers 2, 3     |  and   | writers 6, 7     | output |
   | filter | SRAM 3  (MX)     |  time  | SRAM 7  (MX)     | buffer |
   +--------+------------------+--------+------------------+--------+
   west: rx pins by channel height      east: drain pins at mid-height
   south: test ports

The macros stand in two columns of four, unrotated (784.48 x 191.34 um), with the lower macro of each pair
mirrored so that both pin edges face one shared channel. Each channel holds two writers per column, their capture
flip-flops and the first gather stage. Metal1 to Metal4 are blocked over the macros, so north-south traffic uses the
three bands. The west band holds ingress 0 to 3 and the filter, the middle band ingress 4 to 7 and the time unit,
and the east band the drain. With bands of about 350, 350 and 200 um and halos of 20 um, the width is
350 + 784 + 350 + 784 + 200 + 4 x 20 = 2,548 um. Each band's placed density must stay below about 65%.

Streams 0, 1, 4 and 5 enter on the west edge at the height of the upper channel and streams 2, 3, 6 and 7 at the
lower one. The inputs of streams 4 to 7 are registered at the edge and run east through the channels.

Power grid
----------

Signals use Metal1 to Metal5, and TopMetal2 belongs to the chip. Metal1 followpins run east-west, and so does
Metal5, so the rails reach the grid through stacked vias from Metal1 to TopMetal1 at every crossing with the
TopMetal1 vertical straps, which are also the block's supply pins. Metal5 horizontal straps form a macro grid over
each SRAM's 38.8 um band of Metal4 supply stripes along its pin edge, joined to TopMetal1. Static drop must stay
within 3% per rail.

Critical paths
--------------

.. list-table::
   :header-rows: 1

   * - path
     - plan
   * - time accumulator
     - parallel sums with and without the wrap, then a select; the accumulator drives only the adder and a replica
   * - SRAM read
     - capture flip-flops at the pins and an early SRAM clock
   * - drain gather
     - one-hot AND-OR in two registered stages (within a column, then between columns), since the list has no 4:1
       mux; output registers and the skid buffer beside the east pins, so ``drain_ready`` only reaches flip-flops
       there
   * - drain latency
     - commit (cycle 0), head valid and arbitration (1 to 2), header word 0 through the output stages (3 to 6)
   * - port paths
     - every input and output registered within 100 um of its pin

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - outside delay
     - left inside
   * - ``rx_*`` inputs
     - ``rx_clk``
     - 3.2 ns (40%)
     - 4.56 ns
   * - ``drain_*`` inputs and outputs
     - ``core_clk``
     - 5.65 ns (65%)
     - 2.79 ns
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - 7.8 ns (45%)
     - 9.07 ns
   * - test ports in ``shift``
     - shift clocks
     - 20 ns (40%)
     - 28.5 ns

The drain port has the least left, 8.695 - 5.65 - 0.26 = 2.79 ns, which is why its flip-flops sit at the east pins.

Size
----

The plan's estimate was about 34,700 instances, 33,000 of them placed logic. The netlist of the current RTL at
RULES = 4 (synthesis at commit ``8808915``) is larger in cells but close in area:

.. list-table::
   :header-rows: 1

   * - unit
     - planned instances
     - synthesized cells
     - flip-flops
     - area (um2)
   * - ingress x8
     - 12,000
     - 18,601
     - 4,832
     - 357,460
   * - filter
     - 2,500
     - 2,840
     - 625
     - 51,983
   * - time and servo
     - 2,500
     - 3,993
     - 793
     - 68,729
   * - ring writers x8
     - 7,200
     - 18,397
     - 4,136
     - 330,409
   * - drain merger
     - 3,000
     - 7,187
     - 1,115
     - 109,450
   * - slave, registers, counters
     - 4,000
     - 6,672
     - 1,469
     - 118,614
   * - selection logic between units
     -
     - 2,928
     -
     - 26,066
   * - total
     - 31,200
     - 60,628
     - 12,974
     - 1,062,906

The count is off by a factor of two because every enabled flip-flop needs a hold multiplexer, since the kit has no
enable flip-flop, and synthesis builds it from an ``a22oi`` and an inverter, which is smaller than a ``mux2`` but
two cells. Registers keep their stored polarity for the equivalence checks, so the inverter stays. The area is 12%
over the estimate of 0.95 mm2. RULES was set to its lower bound of 4 after the first synthesis, which removed about
2,300 cells, and the planned size is corrected to these figures rather than padding or cutting the design. The
clock tree, ``scan_en`` tree, port buffers, tie cells and repairs add about 15,000 instances in layout (see the run
records).

Fixed outline
~~~~~~~~~~~~~

The outline was derived once from the frozen netlist of ``8808915`` and is now a fixed figure of the floorplan
settings, which the chip builds around. The netlist has 1,209,479 um2 of standard cells, with every flip-flop
counted at its scan size since the flow swaps them in, and the SRAMs 1,200,819 um2, 2,410,298 um2 in all. At 53%
that asks for a core of 4,547,732 um2, and in a 1.6:1 rectangle of whole rows (3.78 um) and sites (0.48 um) the core
is 446 rows by 5,620 sites:

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 2,716.80, 1,701.00
     - 2,716.80 x 1,701.00 (4,621,277 um2, aspect 1.597)
   * - core
     - 9.60, 7.56
     - 2,707.20, 1,693.44
     - 2,697.60 x 1,685.88 (4,547,830 um2)

The margins of 9.60 and 7.56 um between core and die hold the supply ring. The core gives a starting utilization of
53.0% for the frozen netlist (``build/pnr/reports/floorplan.txt``). The bands beside the SRAM columns are fixed
too, at 411.36 um (west), 442.08 um (middle) and 195.20 um (east), in proportion to the 222,293, 239,000 and
105,246 um2 of the units that they hold.

The block specification's 33,000 placed instances is an estimate. The planned size stands at the synthesized count
above: 60,628 cells in the unit table (60,620 after the flow removes synthesis buffers and before the scan swap).
The final layout places 83,392 cells, as the hold multiplexers of enabled flip-flops, the clock tree, the
``scan_en`` tree, hold buffers and repairs add to them (run records ``synth_1`` and ``route_1``).

Release 1.2: clock gating
-------------------------

Release 1.2 is the same RTL with register clock gating, laid out anew on the floorplan above, so the die, core,
bands, pins, macro places and grid stay as they are. About 57.9 mW of release 1.1's 105.6 mW went into register
clock pins with the data held (``lowpower_before_1``), against the 20.6 mW that the goal of 85 mW asks for.

Each inferred ``sg13g2_slgcp_1`` gate clocks at most eight registers: the kit's fanout limit is 8, and the one
drive of the gate gives about 0.17 ns of slew at 39 fF, so a bank of eight within a few tens of microns stays
under the 150 ps clock pin limit at typical with one ``buf_4`` behind the gate. Registers that load every cycle
get no gate, and neither do the synchronizer stages, the launch registers of the worst setup classes (the writers'
header fields, each FIFO's read pointer and read select) and the registers at the drain and AXI ports. Synthesis
gates 3,135 registers behind 409 gates, and the netlist falls from 60,620 to 54,174 cells as their hold
multiplexers go.

The chip balances its clock to 1.1's insertion delays, so each clock's mean arrival at its registers must stay
within 50 ps of 1.1's at each corner. The tree balances the gated branches against the rest, tapping each gate a
level higher. ``rx_clk`` and ``axi_clk`` get delay buffers at their ports, and the sink clusters of seven set
``core_clk`` (``lowpower_3`` to ``lowpower_6``). Hold buffers must stay under 8% of 1.2's smaller cell area
(about 1,422,000 um2, so 113,700 um2), and the chains are stitched again after the tree by clock gate so that
few shift hops cross from one gate's branch to another.

Release 2.0: the compact outline
--------------------------------

Release 2.0 is release 1.3's function laid out anew on the chip's slot of at most 2,460 x 1,540 um. The netlist is
1.3's resynthesis (1.3's patched RTL with 1.2's clock gating), and the ID stays ``0x48540002``. Every mask is new,
and so are the pins and the insertion delays, so the chip places 2.0 as a new abstract.

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 2,460.00, 1,540.00
     - 2,460.00 x 1,540.00 (3,788,400 um2, aspect 1.597)
   * - core
     - 9.60, 7.56
     - 2,450.40, 1,530.90
     - 2,440.80 x 1,523.34 (3,718,168 um2, 403 rows of 5,085 sites)

The die fills the slot. The core keeps 1.x's margins on the west, east and south sides and takes whole rows, so
9.1 um are left on the north side. The frozen netlist (2,410,350 um2 of cells and SRAMs, the basis of 1.0's 53%)
fills 64.8% of the core, and 2.0's netlist 63.6% at the floorplan with its flip-flops at scan size (1,165,654 um2
of cells and 1,200,819 um2 of SRAMs).

The SRAMs stay in two columns of four with 1.x's orientations and pin edges. The north band shrinks from 180 to
100 um, since its 1.2 cells (164,000 um2 with the clock roots and port buffers) fill 67% of that. The two pairs of
each column stand 10.5 um apart at their plain edges, where 1.x left their two halos, so each channel is 313.74 um
from pin edge to pin edge (340.20 um in 1.x). The bands get the 791.84 um left between and beside the columns:

.. list-table::
   :header-rows: 1

   * - band
     - 1.x (um)
     - 2.0 (um)
     - 1.2's final cells (um2)
     - placed density, placement / final
   * - west (ingress 0 to 3, filter)
     - 411.36
     - 300.00
     - 301,700
     - 66.1% / 70.0%
   * - middle (ingress 4 to 7, time unit, gather of column 0)
     - 442.08
     - 341.60
     - 342,900
     - 66.4% / 70.0%
   * - east (drain)
     - 195.20
     - 150.24
     - 102,300
     - 44.3% / 48.4%
   * - north (register unit, AXI slave)
     - 180 high
     - 100 high
     - 163,600
     - 57.9% / 66.9%
   * - channels 0 to 3 (writers)
     - 300.2 high
     - 273.7 high
     - 127,100 each
     - 51.4 to 52.3% / 56.9 to 60.9%

The west and middle bands are sized for about 70% of 1.2's final cells. The east band would need 108 um for its
cells, but its north-south drain wiring overflowed Metal2 and Metal4 at that width, so it takes the rest. Every
band and channel must stay at or below 72% placed density (``make compact-check-floorplan``).

Pins keep their edges. The drain pins spread over 400 um at mid-height, twice 1.x's span, so that the drain's wires
from the upper channel of column 1 reach them without running down the east band. Six trial global routes
decided these sizes (``compact_trial_1`` to ``compact_trial_6``): the kept one overflows 9 gcell edges by one
track each, against 14 in 1.x's routed layout, with setup estimated at +0.70 ns at slow.

The power grid is 1.x's, with one change. Each TopMetal1 strap meets the Metal1 rails through stacked vias in every
row, which take Metal2 to Metal5 tracks where all traffic into a channel passes. The vias of the straps over each
channel mouth (the 30 um soft blockage, the 20 um beside it and 20 um into the channel) are left out, and the rails
there are fed by the straps on either side.

The long feeds between units were estimated from the floorplan before placement and measured on the trial
(``scripts/feeds.py``). The filter's decisions to the writers of column 1 and the writers' heads of column 0 to the
east band are the longest, at about 2.1 and 2.0 mm, each estimated at about 1.0 ns at slow with repeaters, under
12% of the ``core_clk`` period. The FIFO read ports of streams 4 to 7 run 1.3 to 1.6 mm to the filter window, as
in 1.x.

The clock tree is 1.2's, through the register gates with the SRAM tap early, but with no insertion targets from
1.1: only ``axi_clk`` gets buffers at its port to reach ``core_clk``'s mean arrival, since the two are timed as
synchronous. The root and trunks (every clock net that reaches no register or SRAM) take a non-default rule,
``clock_trunk``, with four times each layer's spacing, which keeps the two neighbouring tracks free, so that a
later metal change can't run a wire on the next track. Fifty spare groups stand over the bands and channels. Each
holds release 1.2's six logic cells, their ties and a scan flip-flop on the nearest ungated leaf of its area's
clock, stitched into a chain of that clock.

Release 2.1: the 125 MHz speed grade
-------------------------------------

Release 2.1 runs ``core_clk`` at 125 MHz (8.0 ns) and ``axi_clk`` at 62.5 MHz (16.0 ns) in release 2.0's slot,
with 2.0's outline, pins and pin order, so that the chip's floorplan and its routes to the block stay as they are.
The function is 1.3's with the timestamp offset moved from 12 to 16 ns in both grades and two mends (below), and
the ID becomes ``0x48540003``. The same layout is signed off at 115 MHz on 2.0's limits, so that one abstract serves
both parts. ``rx_clk`` keeps 8.0 ns and stays asynchronous to ``core_clk``. The crossings, exceptions and reset
bridges are 2.0's, with the settings copy's waiting flag as one more synchronized crossing.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period: 0.24 ns on ``core_clk`` and ``rx_clk``, 0.48 ns on ``axi_clk``. The
chip's routes and the memory writer across the die keep their delay when the clock speeds up, so the port budgets
stay 2.0's in nanoseconds: rx 3.2 ns, drain 5.65 ns in and out, AXI 7.8 ns in and out. The drain's paths inside
the block shrink from 3.05 to 8.0 - 5.65 = 2.35 ns, less the uncertainty, so ``drain_ready``'s fan-out to the
output and skid registers at the east pins is followed as a class of its own in every trial. The budgets count
from each clock's mean arrival at its registers, and the chip balances to 2.0's, so each clock's mean insertion
must stay within 50 ps of 2.0's at every corner (1.807, 1.169 and 0.800 ns for ``core_clk`` at slow, typical and
fast; 1.528, 1.003 and 0.697 for ``rx_clk``; 1.744, 1.091 and 0.743 for ``axi_clk``).

The constraints of the 125 MHz grade set the core period and the two uncertainties and then source those of 2.0
(``constraints/func_125mhz.sdc`` for sign-off, ``harrisite_tap_125mhz.sdc`` for the flow and
``lowpower_synth_125mhz.sdc`` for synthesis). Synthesis of the patched RTL with 1.2's clock gating at 8.0 ns gives
54,785 cells (13,176 registers) and 2,230,440 um2 with the mends, close to 1.3's at 8.695 ns.

Mends
~~~~~

Three faults that every release from 1.0 has are mended in 2.1's RTL (``eco/speed/mend.patch`` and
``eco/speed/mend_response.patch``).

The receive side of each stream's settings crossing takes a copy into a waiting stage as soon as its request has
passed the synchronizer, and acknowledges it then. The stream loads the waiting copy at its next boundary. A newer
write is sent once the acknowledge is back, so it replaces a copy that waits for the end of a long frame. Before,
the receive side acknowledged a copy only when it loaded it, and at the frame's end it loaded the overwritten one.
STATUS reads busy while a copy waits, through a waiting flag that the core side synchronizes. The acknowledge leaves
two ``rx_clk`` cycles after the flag rises, which is longer than the 8.7 ns core cycle, so the core side never sees
the acknowledge before the flag. A newer copy reaches the waiting stage in about 0.2 us: the register write
(about 60 ns), the round trip of a copy already in flight (about 80 ns), then its own request (about 30 ns). The
interface page gives 1 us.

A core reset reaches the port outputs only through a synchronizer in the port's clock. The AXI readies take it
through the slave's ``core_running`` synchronizer, so they fall at the third ``axi_clk`` edge after the pin (the
fourth when the first stage misses it). The responses take it through the same synchronizer. Their
SLVERR decision is the bank's error, a clear transaction flag or ``core_running`` low, and the flags clear at the
first edge that sees ``core_running`` low, so no input of a response flop moves between edges. A response loaded at
the first two edges after the pin (three when the first stage misses) still carries the bank's answer from before
the reset, which is whole because the bank's read data, error and done flops change only at ``core_clk`` edges. A
transfer that the readies take in between is answered SLVERR, since its response comes after ``core_running`` has
fallen, and passes nothing to the register bank, since the same synchronizer clears the request toggle. The drain's gather, output buffer and port registers clear synchronously from a ``core_clk``
synchronizer of the core reset. The writers' output flops take no reset, so a word that the reset tears at the
first edge after it needs three more edges to reach the port registers, by which time they are cleared. The waiting
stage adds about 2,000 um2 to each stream, and the core side of every crossing, 13,200 um2 in all, leaves the
ingress bands (see Floorplan).

Timestamp offset
~~~~~~~~~~~~~~~~

A stamp is the local time at the ``rx_clk`` pin edge that sampled the frame's first byte, and the block reaches it
by reading its time unit some cycles later and taking a fixed offset off. The offset must match the cycles of the
path, which we count here register by register from the RTL. Call the pin edge E0, and C\ *j* the last ``core_clk``
edge before it, so that local time at the pin edge is the accumulator after C\ *j*. C\ *a* is the first core edge at
which stage1 of ``u_frame_sync`` takes the new frame number.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - register
   * - E0 (``rx_clk``)
     - ``tap_ingress``
     - pin registers: ``pin_start_q``, ``pin_valid_q``
   * - E0 + 8 ns
     - ``tap_ingress``
     - byte stage: ``byte_start_q``
   * - E0 + 16 ns
     - ``tap_ingress``
     - frame logic on the gated clock: ``frame_gray_q`` advances (``start_now``)
   * - C\ *a* (``core_clk``)
     - ``tap_sync``
     - ``u_frame_sync.stage1_q``
   * - C\ *a* + 1
     - ``tap_sync``
     - ``u_frame_sync.stage2_q``
   * - C\ *a* + 2
     - ``tap_ingress``
     - ``sof_valid_q``, ``sof_number_q``
   * - C\ *a* + 3
     - ``tap_ring_writer``
     - timestamp queue: ``stamp_ns_q``, ``stamp_sec_q``

In ``tap_time`` the stamp trails the accumulator by three registers (``replica_ns``, ``stamp_early_ns`` and
``stamp_ns``), so the value that the writer stores at C\ *a* + 3 is the accumulator after C\ *a* - 1, less
STAMP_OFFSET_NS. The error of a stamp is therefore

  error = (*a* - 1 - *j*) x increment - STAMP_OFFSET_NS

less the fraction of the local time, which the stamp drops. E0 lies up to one core period T after C\ *j*, and the
frame number changes 2 x 8 = 16 ns after E0, so *a* - *j* follows from where E0 falls in the core cycle.

At 125 MHz, T = 8 ns, and C\ *j* + 3 is the first core edge at or after the change for every phase, so a start
taken in time gives *a* - *j* = 3 and an error of 2 x 8 - offset. When the change lands just before C\ *j* + 3,
inside the first stage's capture window, the start is taken a cycle later, 3 x 8 - offset. Release 1.3's offset of
12 ns gives +4 and +12 ns, the second outside the 9 ns. An offset of 16 ns, the two ``rx_clk`` cycles of the
path, gives 0 and +8 ns.

At 115 MHz, T = 8.695652 ns. When E0 comes less than 2T - 16 = 1.391 ns after C\ *j*, the change lands before
C\ *j* + 2 and *a* - *j* = 2; otherwise it is 3. The errors are T - 16 = -7.304 ns and 2T - 16 = +1.391 ns, and a
start of the first kind taken a cycle later gives +1.391 ns as well. The dropped fraction takes up to 1 ns more off,
so the range is -8.3 to +1.4 ns. With 12 ns it was -4.3 to +5.4 ns.

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - offset
     - *a* - *j*
     - error
   * - 125 MHz
     - 12 ns (1.3, 2.0)
     - 3, or 4 a cycle late
     - +4, +12 ns
   * - 125 MHz
     - 16 ns (2.1)
     - 3, or 4 a cycle late
     - 0, +8 ns
   * - 115 MHz
     - 12 ns (1.3, 2.0)
     - 2 or 3
     - -4.3 to +5.4 ns
   * - 115 MHz
     - 16 ns (2.1)
     - 2 or 3
     - -8.3 to +1.4 ns

Both figures rest on the capture window of the first stage, measured from the pin edges: its late edge is the
``rx_clk`` insertion of ``frame_gray_q`` plus clock to Q and wire, less the ``core_clk`` insertion of stage1, plus
setup, and its early edge the same with the early delays, less hold. A start is taken in time when the next core
edge follows the change by more than the late edge. At 115 MHz the late edge must stay below 2T - 16 = 1.39 ns,
since beyond it a start whose change lands between 1.39 ns and the late edge before C\ *j* + 3 is taken at
C\ *j* + 4, 3T - 16 = +10.1 ns. At 125 MHz a late edge up to 8 ns keeps +8 ns, and an early edge below 0 would add
-8 ns, also within the 9 ns. ``make speed-capture-window`` measures the window at slow and fast with sign-off's 5%
derate. On release 2.0's layout and sign-off parasitics it reads an early edge of +0.225 ns (stream 2 at fast) and
late edges of 1.153 to 1.484 ns at slow. Every stream but 5 stays below the limit, the closest being stream 7 at
1.310 ns, while stream 5 reads 1.448 and 1.484 ns. The path of its bit 1 runs through six hold buffers, 0.7 ns at
slow, and that of stream 0 bit 0 through five, although the constraints do not check hold on these paths. The 2.1
layout must keep them short enough for the 1.39 ns at slow, or the 115 MHz grade can stamp up to +10.1 ns.

A load at 1PPS takes three core edges from the ``pps_in`` pin edge: the two stages of ``u_pps_sync`` and the event,
which loads the accumulator with SET_NS + 26 at the third edge. Counted back to the last core edge before the pin
edge, local time there is SET_NS + 26 - 3T, 2 ns ahead at 125 MHz and 0.087 ns behind at 115 MHz with the reset
increment. The servo aims at PPS_NS = 26, the same instant, and keeps the same lead. The interface page gives the
correction that the driver applies at 125 MHz, and ``make speed-pps-load`` checks both figures.

Floorplan
~~~~~~~~~

The before trial (``speed_before``) laid 2.1's netlist out with 2.0's settings. It read +0.211 ns at slow on the
corner extraction of the routed layout, but 38 gcell edges overflowed at global route, and a clock net that ran
from one channel of column 0 into the other went round through a band and brought 37,800 um2 of hold buffers into
that channel. The fixes, each tried in its own trial (``speed_trial_1`` to ``speed_trial_14``):

- Clock buffers whose loads stand on both sides of an SRAM, or in the north band and a channel, go into the band
  beside the column at the mean height of their loads (``flow/tree_bands.tcl``). Metal1 to Metal4 are blocked over
  the SRAMs and Metal5 runs east-west, so such a net has to run through a band, and the tree builder's straight
  line misses that.
- The SRAM clock branch gets a buffer for each column in the middle band, between the port buffer and the channel
  buffers, so that no net runs from the port into all four channels. The hold buffers fell from 6.6 to 4.0% of
  the cell area.
- Free logic whose inputs all come from one fence joins it, two levels deep, which takes each FIFO's read
  multiplexer into its ingress band (``floorplan(fence_by_drivers)``). Stream 5's multiplexer had stood in column
  1's lower channel, 300 um below its FIFO. This cut the overflow from 35 to 3 edges and lifted the window select
  class by 1.3 ns.
- The filter's window registers and the gates that drive them stand in the middle third of column 0's upper
  channel, between the two ingress bands (``floorplan(cone_fences)``), and the west band gives 5.76 um to the
  middle band. The read multiplexers had taken both ingress bands to 68.5% after placement.
- Each clock's mean insertion is brought to 2.0's by the ECO: the buffers at its port take the size whose timing
  on sign-off's parasitics comes nearest to 2.0's figure at slow, or a single one comes out where that is nearer;
  a tree that came more than 30 ps short gets a buffer first, at its root and in its root's fence, so that no new
  wire goes untimed. The trees of equal settings came out up to 110 ps apart from one floorplan to the next. A
  hold stage in scan shift follows the ECO's hold stage, since the moved arrivals change the crossings between
  ``rx_clk`` and ``core_clk``, which only shift times for hold.
- The core side of each stream's settings crossing, with two levels of its logic, stands in a fence of 0.12 of the
  lower channel beside its band, at the channel's west end (``mend_trial_3``). The mend's waiting stage had taken
  the ingress bands to 69.9 and 68.9% after placement (``mend_1``), and the west band takes back the 1.92 um that it
  had given the middle band. Fences of a third of a channel pushed its writers into the other column, and both
  fences in column 0's lower channel left ``rx_clk``'s tree a level deeper, 320 ps later than 2.0's
  (``mend_trial_1``, ``mend_trial_2``, ``mend_trial_4``).
- The ECO gives each frame-number synchronizer's first stage the net of ``frame_gray_q`` ahead of the hold
  buffers of its scan hop, which had brought the capture window's late edge to 1.62 to 1.83 ns at slow. It reads
  1.250 ns at slow on the final layout (``signoff_13``), under the 1.39 ns of the section above.

The global route of 2.1's layout leaves 9 gcell edges over capacity by one track each, as many as 2.0's, and 1
after repair (``signoff_13``); the five layouts of the first mend's netlist took 4 to 17 edges, at the east band's
drain arbitration beside column 1's lower pair, and detailed routing ends clean. The east band keeps 150.24 um: 12 and 7.2 um less of
it overflowed 77 and 99 edges beside the drain pins. A fence for the time unit's servo in column 1's upper channel
freed the middle band but overflowed 55 edges and made ``core_clk``'s trunks late.

.. list-table::
   :header-rows: 1

   * - band
     - 2.0 (um)
     - 2.1 (um)
     - placed density, placement / final (``signoff_13``)
   * - west (ingress 0 to 3, filter)
     - 300.00
     - 296.16
     - 67.4% / 70.9%
   * - middle (ingress 4 to 7, time unit, gather of column 0)
     - 341.60
     - 345.44
     - 67.4% / 70.8%
   * - east (drain)
     - 150.24
     - 150.24
     - 45.1% / 49.1%
   * - north (register unit, AXI slave)
     - 100 high
     - 100 high
     - 58.3% / 67.9%
   * - channels 0 to 3 (writers; the window select in channel 0's upper, the settings fences in the lower ones)
     - 273.7 high
     - 273.7 high
     - 47.0 to 56.2% / 55.0 to 64.1%

The grid, the tree, the chains and the spares are 2.0's: the trunks on ``clock_trunk``, the SRAM tap early, the
chains stitched after the tree, and a scanned spare flip-flop in each group. In ``core_clk``'s tree the buffer below
the port's own keeps its nearest load, and four copies of it beside it drive the other four, which one buffer had
driven over 4.7 mm of trunk with up to 0.43 ns of slew; the ECO then sets the insertion with a buffer at the root
(``speed_trunk_1``).
