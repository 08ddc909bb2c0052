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

