Design review
=============

Working the plan through in concrete cases, with only the requirements and the plan at hand, found the faults
below. Each was shown with a failing case and has been fixed in the plan. The last column names the testbench run,
assertion or flow step that covers it, and its result at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 22 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - All eight streams at line rate with 65-byte frames give a record of 11 words every 17.8 cycles. A drain that
       reads the next header, re-arbitrates and refills its gather stages after each record idles 6 to 9 cycles,
       needs 117 to 131 M cycles/s against 115 M, and the 1000BASE-T1 rings overflow within about 1 ms.
     - high
     - The drain prepares the next record while the current one goes out, with at most one idle cycle between
       records.
     - ``test=short`` and ``test=workload`` (frames lost 0); the drain's idle-cycle assertion.
     - Passed (sign-off's bench at ``182b31b``): frames lost 0 at 4.40 Gb/s. The Murphi cycle model showed the one-idle-cycle
       rule fails when the next header is read back from a ring, and the interface page was restated.
   * - R2
     - The PHY cluster gives no end-of-frame flag, so a plan that relied on one never ends a frame.
     - high
     - A frame ends after more than the stream's gap count of idle cycles (8 at 1000BASE-T1, 16 at 100BASE-T1) or at
       the next ``rx_start``, which truncates the old frame.
     - ``test=framing``: both rates, minimum gaps, 9-cycle byte spacing, a start inside a frame.
     - Passed (sign-off's bench at ``182b31b``).
   * - R3
     - Back-to-back 64-byte frames with all streams reaching the filter together: frame *k* commits after frame
       *k*\ +1's start has reached the writer, and a single capture register gives it the wrong timestamp.
     - medium
     - The start travels as a 2-bit Gray frame number, also carried in the frame's first FIFO entry; each writer has
       a two-entry timestamp queue indexed by it.
     - ``test=short`` checks every timestamp within 9 ns; the writer's queue overflow and underflow assertions.
     - Passed (sign-off's bench at ``182b31b``). Stamps were within -4.6 to +5.4 ns over eight seeds at ``8808915``.
   * - R4
     - Software moves the filter offset from 255 to 256 under traffic. Nine bits cross together and a frame's window
       is cut in the wrong place or never. Frames shorter than offset + 8 had no defined result, and a rule written
       as four words could be judged half-written.
     - medium
     - The offset crosses as held data behind a synchronized request, loaded between frames. The window carries its
       byte count, an incomplete window matches no rule, each frame gets exactly one decision, and a rule is
       applied as a whole from shadow registers.
     - ``test=filter``; the crossing report lists the settings copy as a qualified crossing.
     - Passed: sign-off's bench at ``182b31b``, and its crossing check there lists the settings copy as
       qualified data.
   * - R5
     - A 1518-byte 100BASE-T1 frame starting at t = 0 commits at 121.5 us, after short frames stamped 1 to 121 us
       have left, and the port's order was not defined.
     - medium
     - The order is the oldest start timestamp among records committed at the moment of choice, and timestamps on
       the port can step back by at most one maximum-length 100BASE-T1 frame time.
     - ``test=order``.
     - Passed (sign-off's bench at ``182b31b``).
   * - R6
     - Stream 5 is disabled while the drain is on word 50 of its record. The writer's gated clock froze the SRAM
       port and head registers and the drain stalled for every ring. Re-enabling mid-frame joined two half frames.
     - high
     - The read pointer, head registers and SRAM port mux run on the ungated clock, the writer's gate stays open
       while anything is pending, the receive gate opens and closes only between frames, and bytes are discarded
       until ``rx_start`` after an enable.
     - ``test=enable``; the drain's 64-cycle progress assertion.
     - Passed (sign-off's bench at ``182b31b``).
   * - R7
     - ``rx_rst_n`` alone clears a Gray write pointer and the core side pulls stale words. ``core_rst_n`` alone
       leaves the receive side writing, and after release a frame tail becomes a record with a false start.
     - high
     - Each reset, synchronized into the other domain, holds both FIFO halves and the start path until both sides
       are released. The ingress then waits for ``rx_start``, and the minimum reset length covers the other side's
       synchronizer.
     - ``test=rx_reset``, ``test=core_reset``, ``test=resets``, whose directed sweep lands each reset, alone and all
       three together, in every cycle of the settings copy, the register transfer and a FIFO word's crossing.
     - Passed (sign-off's bench at ``182b31b``). ``make reset-sweep-bad`` shows a core reset that keeps the old
       receive enable failing the sweep, which every other run passes.
   * - R8
     - ``core_rst_n`` after the AXI slave accepted a read leaves RVALID low or returns reset data as OKAY.
       ``axi_rst_n`` near a core edge can write the wrong register. A core reset with ``drain_ready`` low leaves a
       record without ``drain_last``.
     - medium
     - An accepted transaction is answered with SLVERR when a core reset came in between. Flops that the other
       domain samples are cleared synchronously. A core reset truncates a record on the port, and the next
       ``drain_first`` starts a new one.
     - ``test=core_reset``, ``test=axi``.
     - Passed (sign-off's bench at ``182b31b``).
   * - R9
     - Eight ingress units and the filter in a 300 um west band needed about 0.45 mm2 in 0.38 mm2, while the other
       bands were 20% full.
     - high
     - Ingress 4 to 7 move to the middle band, rules live in the filter, and the bands are sized from the first
       synthesis.
     - The floorplan check's band density after global placement (at most 65%) and the global-route congestion map.
     - Passed at placement (west 48.3%, middle 51.7%, east 36.8%). The congestion came from a chain-order fault in
       the stitch, fixed in ``route_1``.
   * - R10
     - The state that the plan named came to about 40,000 instances, with 8-entry FIFOs alone at 4,096 flip-flops.
     - medium
     - FIFOs of 4 entries, a recomputed size table and outline, and RULES set after the first synthesis.
     - The first synthesis's per-unit report in the run records.
     - Recorded in ``runs/synth_1.rst``: the count is about twice the plan, RULES set to 4.
   * - R11
     - With the SRAM clock 0.5 ns early, the 512 data and mask inputs of each macro were still 0.25 to 0.3 ns short of
       hold, about 1,600 buffers.
     - medium
     - Each SRAM clock pin is tapped near the root to arrive about 1 ns early, and plain ``sg13g2_buf_2`` cover the
       rest.
     - Hold at the SRAM pins at both corners after the clock tree; the hold-buffer area script.
     - Passed at ``182b31b``: hold is met at every corner in sign-off, and hold buffers are 6.52% of cell area. The
       SRAM clock leads by 0.74 to 0.87 ns at slow and 0.20 to 0.33 ns at fast, short of the planned 1 ns, and the
       plan is restated with these figures; 4,294 buffers at the SRAM inputs cover the rest (``margins_1``).
   * - R12
     - Metal1 followpins and Metal5 straps both run east-west, so rows between the straps had no path to the
       supply.
     - medium
     - Stacked vias from Metal1 to TopMetal1 at every crossing with the TopMetal1 straps, and Metal5 only as a macro
       grid over each SRAM's supply band.
     - ``check_power_grid`` after the grid stage; the static IR run.
     - Passed at ``182b31b``: sign-off's grid check, and a static drop of 0.113%.

Second round
------------

A second reading of the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 22 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - Stream 0 is enabled with a gap count of 12, then ``rx_rst_n`` alone is pulsed. The receive copy returns to its
       reset values while the registers keep theirs, and nothing sends the settings again.
     - high
     - After either reset ends, each ingress loads the whole settings copy from the core registers again, on the
       ungated receive clock, and discards bytes until it is loaded.
     - ``test=rx_reset`` and ``test=core_reset`` check frames and the gap count after the reset.
     - Passed (sign-off's bench at ``182b31b``).
   * - S2
     - The chip's divider makes ``axi_clk`` reach its port up to 0.34 ns after ``core_clk``. The block was timed
       with both edges at zero, so a core-to-axi path with zero hold slack fails by 0.29 ns.
     - high
     - The integration notes allow 0.4 ns of skew between the two ports in either direction, and the constraints
       add it to the uncertainty of every path between the two clocks, for setup and hold.
     - Setup and hold in ``func`` at both corners with that latency; a path report of a core-to-axi path.
     - Passed at ``182b31b``: sign-off's setup and hold in ``func`` at slow, typical and fast carry the 0.4 ns.
   * - S3
     - Nothing could set the PTP time, so the seconds counted from reset, and a servo that only trims the
       increment needs thousands of seconds to remove a 0.5 s phase error.
     - high
     - SET registers are loaded as a whole at the next 1PPS event with the synchronizer's 26 ns included, or at
       once. The servo starts from there.
     - ``test=time``.
     - Passed (sign-off's bench at ``182b31b``).
   * - S4
     - The plan did not say whether a frame that matches no rule is logged, nor which rule a frame matching two
       reports.
     - medium
     - Every frame is logged. The header reports the lowest-numbered matching rule, or 15 for no match, and no
       counter changes for a mismatch.
     - ``test=filter``.
     - Passed (sign-off's bench at ``182b31b``).
   * - S5
     - Release 1.0 was signed off on sign-off's default copy of the standard-cell Liberty (revision 0.1.3), while
       synthesis, every layout stage and the hand-off views read the kit's installed library (revision 0.1.4). The
       worst path, stream 4's FIFO read select into ``u_filter.window_q[25]``, read +0.108 ns in sign-off and
       +0.027 ns in the flow's own timing on the installed library: the block was signed off on a library that it
       was not built with.
     - high
     - Release 1.1 is signed off on the kit's installed Liberty and the SRAM's kit views at all three corners (the
       configuration ``harrisite_tap-eco``). A timing ECO on the routed 1.0 database takes two hold buffers that
       hold no longer needs out of the ``drain_ready`` trunk and resizes six cells, with unchanged cells locked and
       only the touched nets routed again.
     - The before-run on the installed library (``eco_before_1``: +0.027 ns), the ECO's whole sign-off with its
       goal of +0.10 ns at slow in every mode (``eco_3``), the clean rebuild (``signoff_3``) and the release run
       (``release_2``).
     - Passed at ``530e5f9``: setup +0.250 ns at slow and hold +0.062 ns at fast on the installed library; the
       clean rebuild ended SIGNOFF PASS on both configurations (``signoff_3``) and the release run SIGNOFF PASS
       with nothing open (``release_2``).
   * - D1
     - The testbench holds every reset low from time 0, so no reset edge occurs and a register with an asynchronous
       reset is cleared in simulation only by a clock edge. A gate inferred in front of ``u_regs`` settings, loaded
       only on a register write, stays shut in reset, and a gate-level run from a random start leaves them random:
       streams come up enabled and time runs at a random increment.
     - high
     - Every inferred gate is held open while its registers' reset is asserted: its ``SCE`` is ``scan_en`` or the
       reset asserted, through one ``sg13g2_nand2b_1`` for each reset net (``flow/gate_open.tcl``), as the RTL's
       gates are held open.
     - Sign-off's ``gatesim`` (the bench on the synthesized and final netlists from three random starts and from
       all ones); the project's ``make gatesim-random`` on both netlists, and ``make gatesim-random-bad`` on the
       synthesizer's own netlist, whose gates stay shut in reset and which must fail.
     - Passed at the commit of the README's Release 1.2 section (``signoff_4``): ``gatesim`` 24 of 24; the own
       random-start runs pass on both netlists, and the bad netlist fails on the time calibration (``gatesim_1``).
   * - D2
     - Chains stitched by place before the tree put neighbours behind different gates; a gated leaf arrives 0.08
       to 0.12 ns later at fast, and each such shift hop needs two or three ``buf_2``. About 600 such hops use up
       the room for hold buffers.
     - high
     - The chains are stitched again after the tree, ordered by clock gate and then by place
       (``flow/scan_restitch.tcl``); the gated registers' mean arrival at fast is bounded against the ungated
       ones'; the 8% is taken of the 1.2 area.
     - The hold-buffer report by endpoint class and stage (``make lowpower-hold-report``), the 8% check, shift
       through every chain on the final netlist (``make lowpower-scan-shift``), and the gated-to-ungated bound
       (``make lowpower-insertion-bounds``).
     - Passed (``signoff_4``): hops between gate groups 2,917 before the new stitching and 424 after; 7,439 hold buffers, 5.00% of 1.2's cell area (1.1: 9,362 and 6.52%), 344 of them on scan hops (1.1: 2,214);
       all 16 chains shift; gated registers within 25 ps (``rx_clk`` behind the RTL's gates) and 15 ps (``core_clk`` behind inferred gates) of the ungated at fast.
   * - D3
     - ``sg13g2_slgcp_1`` (one drive) behind a 10-bit bank sees fanout 10 against the limit of 8 and about 0.17 ns
       of slew against 150 ps; a clock of few registers may be left without a tree.
     - medium
     - At most eight registers behind each inferred gate; each gate placed among its registers before the tree,
       and the tree built with the fences lifted, so that its buffers stand by their registers; a flow check of
       fanout and slew behind every gate after the tree, with its failing case.
     - ``make lowpower-gate-outputs`` after the tree and ``make check-gate-outputs-case``; sign-off's
       ``electrical`` and ``clocks``.
     - Passed (``signoff_4``): 425 gates (16 of the RTL, 409 inferred), each inferred gate clocking 3 to 8 registers, at most 8 loads on any net behind a gate, worst slew behind a gate 72.4 ps at typical and 108.4 ps at slow after the tree, and 66.5 ps and 102.4 ps on the final layout with sign-off's parasitics (limits 150 ps, sign-off's at typical, and 225 ps at slow, the own check's, from the measured slow-to-typical ratio of 1.5); the bad case of one gate driving 12 registers fails; ``electrical`` and
       ``clocks`` pass.
   * - D4
     - 1.1's +0.250 ns came from its ECO. Gating delays launches into ungated captures, such as the writers'
       header fields into ``u_drain.pair_key``, and the filter window path starts at the FIFO read select.
     - high
     - The writers' header fields and each FIFO's read pointer and read select stay ungated; the read select's
       flip-flops and inverters are sized up after placement and kept so; the ``drain_ready`` trunk is kept from
       repairs; global routes are priced as sign-off extracts; the flow's timing is compared with sign-off's by
       class.
     - Sign-off's goals of +0.10 ns at slow in both modes; the correlation table (``make correlation``).
     - Passed (``signoff_4``): setup +0.803 ns in ``func`` and +22.233 ns in ``shift`` at slow, hold +0.023 ns; the router on sign-off's parasitics agrees within 5 ps on every
       class's worst endpoint but for the output ports (``correlation_2``). ``lowpower_5`` missed by 0.099 ns on
       the read select path before the last two mends.
   * - D5
     - The chip balances to 1.1's insertion delays. Gated branches a gate later move each clock's mean by 0.1 ns or
       more, and every port budget shifts at the chip.
     - high
     - The tree balances gated branches, tapped higher; delay buffers at the ``rx_clk`` and ``axi_clk`` ports;
       sink clusters sized so that ``core_clk`` comes within bound; each clock's mean stays within 50 ps of 1.1's
       at each corner.
     - Sign-off's mean arrival of each clock at three corners beside 1.1's, within 50 ps (``make
       lowpower-insertion-bounds``); the integration notes.
     - Passed (``signoff_4``): ``core_clk`` +23, +19 and +18 ps at slow, typical and fast, ``rx_clk`` -31, +2 and +28 ps, ``axi_clk`` -6, -26 and -27 ps.
   * - E1
     - 1.2 routes signals on Metal2 to Metal5. Destroying and rerouting the changed nets lets the router move
       neighbouring nets and clock trunks whatever their fixed status, and a net over an SRAM column takes Metal5:
       the Metal5 and Via4 masks change, and a moved clock trunk shifts insertion and threatens the +0.023 ns fast
       hold at ``u_axi.s_axi_bresp[1]``.
     - high
     - Only the new branches are routed, on Metal2 to Metal4, in a session from 1.2's patched DEF in which every
       other net is special and keeps its wires; the branch of an existing net ends on a tap pin over its own
       wire, and the new wiring is spliced into the DEF. The configuration's ``[frozen]`` table keeps base_layers,
       placement, clock_tree, ports, pins, pin_order and outline, and holds Metal5, TopMetal1, Via4 and TopVia1.
     - Sign-off's ``frozen``; the layer comparison against 1.2's GDS (``make metal-mask-list``, with its failing
       case); insertion per clock and corner beside 1.2's; hold at fast.
     - Passed (``signoff_6``): ``frozen`` passed 11 of 11 items, the four held layers among them; 7 masks change,
       Metal1 to Metal4 and Via1 to Via3, every other layer equal to 1.2's; hold at fast +0.040 ns at
       ``u_axi.s_axi_bresp[1]`` (1.2: +0.023). No clock wire moved, but new branches run beside the core clock's
       root on Metal4, whose mean arrival reads 30, 24 and 18 ps later than 1.2's at slow, typical and fast
       (``rx_clk`` and ``axi_clk`` within 1 ps); strips that kept the branches off the trunks' adjacent tracks left
       the router with two shorts (``metal_1``, attempt 5).
   * - E2
     - 1.1's ECO stages remove and replace the fillers and repair antennas with ``sg13g2_antennanp`` diodes, each of
       which breaks base_layers. A new net of about 500 um ending on a ``mux2_2`` input breaks the antenna ratio
       beyond about 225 um of Metal3.
     - medium
     - 1.3 has its own stages with no diode, filler or placement command; the router bridges antennas of the new
       nets to a higher layer within Metal4, and the antenna check runs before the GDS is written.
     - The router's antenna check on the final DEF (``make metal-check-antennas``); sign-off's ``antenna`` and
       ``frozen``.
     - Passed (``signoff_6``): sign-off's ``antenna`` finds no violation, and the GDS is written only when the
       router's check of the final DEF finds none. Attempt 3 left ``net5494`` of the rule tree at 318.9 on
       ``rebuffer5489/A`` (Metal3), since branches met a part of it that only Metal5 joins to its driver; such taps
       are now taken on Metal4 alone, as a jumper would join them (``metal_1``, attempt 4).
   * - E3
     - The flags are tag bits of the FIFO entry read through the read select under the 8.0 ns bound from
       ``entry_q``, 1.2's worst class, not a path with slack. The groups nearest a writer in column 2 are about
       500 um off across the column: two or three stages and about 1 mm of Metal3.
     - high
     - Each writer takes its spare cells from its own stream's band beside the FIFO read port, by type and
       distance; each rule bit enters the writer's cells once, through a spare buffer, from the net of the rule
       tree nearest by wire and weighed by its driver's strength; every new path is timed at slow on global routes
       before the detailed routes.
     - The spare selection report (``build/metal/eco/plan.txt``); the global-route check (``make
       build/metal/eco/grt_check.txt``); setup by path at sign-off, the crossing bound included.
     - Passed (``signoff_6``): setup at slow +0.156 ns in ``func`` (goal +0.10), on stream 5 from
       ``read_select_q[3]`` to ``entry_rule[2]``; the crossing bound from ``entry_q`` through the spare cells
       +0.370 ns at slow on the corner extraction (``make metal-net-report``); the new-path check +0.154 ns, since it
       routes the branches and extracts the layout (``make metal-grt-check``; it read +0.911 ns on global routes).
       Attempt 3 read +0.047 ns, with each damaged net on two pins of each a21oi and mux (``metal_1``).
   * - E4
     - "The updated bench fails on 1.2's RTL" is met by the ID read alone: a patch that ORs only the FCS flag, or
       changes only the bypass, passes, and equivalence can't catch it since the netlist follows its RTL. The
       reference model and the internal bench still expect ``0x48540001``.
     - medium
     - Damaged frames long enough to carry the window meet matching rules in the existing runs, on the bypass and
       on the header read-back, with counts of each that fail when zero; the model and internal bench are patched
       too.
     - ``make metal-bench`` and ``make metal-bench-cases`` (1.2's RTL, the ID alone, each single flag, the bypass
       alone, the SRAM path alone); ``make metal-bench-path-cases``; sign-off's mutant bars.
     - Passed: the patched bench passes on 1.3's RTL and every case fails on a rule or ID mismatch; sign-off's
       ``bench``, ``coverage``, ``mutants`` and ``gatesim`` pass on the patched design (``signoff_6``).
   * - C1
     - The 65% is an average that includes the north band, which holds only the register unit. The other bands and
       the channels then take 1.29 mm2 in about 1.78 mm2, 72% on average against 50% in 1.x, and near 78% in the
       busiest band. The channels fall from 340 to about 257 um between the SRAMs, the bands from 1,049 to about
       790 um, and north-south wires can use only the bands.
     - high
     - The north band shrinks to 100 um; the west and middle bands are sized for about 70% of 1.2's final cells and
       the east band for its wiring; the SRAM pairs stand 10.5 um apart, so the channels are 313.7 um; no supply vias
       in the channel mouths; drain pins over 400 um. A trial placement and global route decided the floorplan.
     - ``make compact-check-floorplan`` (every band and channel at or below 72%, after placement and on the final
       layout); the trial global routes against 1.x's 14 overflowing edges; setup at slow after the trial and at
       sign-off.
     - Passed (``compact_trial_6``, ``compact_1``): 70.0, 70.0, 48.4 and 66.9% in the west, middle, east and north
       bands and 56.9 to 60.9% in the channels on the final layout; 9 overflowing gcell edges at global route, from
       491 in the first trial; setup +0.70 ns at slow on global routes and +0.422 ns at sign-off.
   * - C2
     - The lock bounded only area and aspect, so a die up to 2,478 um wide or 1,549 um tall passed, and sign-off
       could pass a die that the chip can't place.
     - medium
     - The slot is at most 2,460 x 1,540 um, the lock bounds width and height too, and the die fills the slot.
     - Sign-off's goals on ``die_width_um``, ``die_height_um``, ``die_area_um2`` and ``die_aspect``; the floorplan
       report.
     - Passed (``compact_1``): 2,460.00 x 1,540.00 um, 3,788,400 um2, aspect 1.597; the frozen netlist at 64.8% and
       2.0's netlist at 63.6% of the core.
   * - C3
     - A spare flip-flop with its clock tied low and outside the chains can't become a register in a metal-only
       change: its clock pin would join a routed leaf as an unbalanced sink, and the block would no longer be full
       scan.
     - medium
     - Each spare group holds the flow's scan flip-flop, made after placement on the ungated net of its area's clock
       so that the tree builder gives it the nearest leaf, reset by that domain's synchronized reset, with D tied
       low, and stitched into a chain of its clock.
     - The spare report (``make compact-spare-report`` and its case); the scan shift through every chain (``make
       compact-scan-shift``); sign-off's ``clocks``, ``constrained`` and ``gatesim``.
     - Passed (``compact_1``): 50 spare flip-flops on 50 leaves, each in a chain, within -0.154 to +0.020 ns of the
       mean of its 8 nearest registers at slow; 16 chains of 13,024 registers shift clean; sign-off passes.

   * - G1
     - At 125 MHz with the increment written to 8.0 ns, the start of a frame reaches the core synchronizer 16 ns
       after its pin edge, exactly two periods. When the next ``core_clk`` edge follows the ``rx_clk`` edge by less
       than the first stage's capture window, the start is taken a cycle later and the stamp comes out
       3 x 8 - 12 = +12 ns late, outside the 9 ns of the interface page. The bench at 8.0 ns holds one phase and
       simulates without delays, so it can't show this.
     - high
     - The stamp offset moves from 12 to about 16 ns in both grades (ID ``0x48540003``). The load at 1PPS keeps
       26 ns, so at 125 MHz local time leads the pin edge by 2 ns, which the driver takes off. At 115 MHz the
       window's late edge must stay under 2 x 8.695 - 16 = 1.39 ns, so the ECO gives each synchronizer's first
       stage the ``frame_gray_q`` net ahead of the hold buffers of its scan hop.
     - ``make speed-stamp-sweep`` (core at 8.003 and 8.698 ns, increment written, phase over a whole cycle) and its
       1.3 case; ``make speed-capture-window`` at slow and fast on sign-off's parasitics; ``make speed-pps-load``
       and its case; the bench at both periods (``make speed-bench``).
     - Passed (``speed_1``): 0 to +8 ns at 125 MHz and -8.3 to +1.35 ns at 115 MHz; 1.3's offset reaches +12 ns
       at 125 MHz and fails; the load leads by +2.000 ns at 125 MHz. The window's late edge came to 1.62 to
       1.83 ns at slow before the ECO's change and 0.886 to 1.096 ns after it, under 1.39 ns; with the ECO's shift
       hold stage it reaches 1.106 ns (``signoff_9``).
   * - G2
     - With budgets of 65% and 45% of the new periods the chip's drain and AXI paths, whose wires and memory writer
       keep their delay, could miss by 0.45 ns while the block signs off; with 2.0's 5.65 ns the drain's paths
       inside the block shrink from 3.05 to 2.35 ns.
     - high
     - The lock keeps 2.0's budgets in nanoseconds; ``drain_ready``'s fan-out is a class of every trial; each
       clock's mean insertion within 50 ps of 2.0's, which the tree's build and the ECO meet at the ports, the
       tree's root and ``core_clk``'s trunk.
     - Sign-off's port budgets; ``flow/timing_classes.tcl`` in every trial; ``make speed-insertion-bounds`` and
       its case.
     - Passed (``signoff_9``): the ``drain_ready`` class reads +0.408 ns at slow at sign-off, within 2.0's budgets;
       each clock's insertion is within 50 ps of 2.0's at every corner, ``core_clk`` -25, -29 and -24 ps, ``rx_clk``
       +4, -14 and -19 ps, ``axi_clk`` +46, +27 and +18 ps at slow, typical and fast. It had missed after three
       attempts (``speed_trial_7``, ``speed_trial_12``, ``speed_1``: ``core_clk`` +60 ps and ``rx_clk`` +195 ps at
       slow); the fourth found the cause in the layout, a buffer added at the ``rx_clk`` pin and legalized 530 um
       off, outside the west band's fence, and a ``core_clk`` port buffer that no size could bring within bounds
       (``speed_insertion_1``). The response mend's layout missed again, ``core_clk`` 105, 77 and 61 ps late
       (``signoff_12``), with no port buffer for the ECO to act on; with the trunk buffer below the port's own
       shared out among copies of it in the tree's build and a buffer at the root from the ECO, ``core_clk`` reads
       -6, +15 and +30 ps, ``rx_clk`` +34, +12 and +1 ps, ``axi_clk`` -37, -23 and -17 ps (``speed_trunk_1``,
       ``signoff_13``).
   * - G3
     - A trial accepted at +0.10 ns at global route lands near -0.18 ns at sign-off, since 2.0's trial read
       +0.70 ns there and signed off at +0.422 ns.
     - medium
     - A trial is accepted at +0.40 ns at global route, or with its worst classes at +0.10 ns on sign-off's
       corner extraction.
     - Each trial's global route and, for the timed trials, the corner extraction by class
       (``make speed-trial-timing``); the final timing on the corner extraction against sign-off
       (``make speed-final-timing``).
     - Passed: on 2.1's floorplan the global route read +0.336 ns and the extraction +0.051 ns before the ECO
       (``speed_trial_15``); the global route read 0.28 ns better than the extraction in 2.0 and up to 0.29 ns
       worse in 2.1's trials, so trials were judged on the extraction. Sign-off reads +0.312 ns after the ECO, and
       the corner extraction agrees with it mode by mode and corner by corner (``make speed-final-timing``,
       ``signoff_8``, and again after the insertion ECO in ``signoff_9``).
   * - G4
     - A west band at 69% after placement passes a 72% placement check and ends near 73%, since 2.0 grew 3.6 to 9
       points from placement to the final layout and 2.1 repairs more.
     - medium
     - At most 68% in the ingress bands and 63% in the channels and the north band after placement, 72% on the
       final layout.
     - ``make speed-check-floorplan`` after placement and on the final layout; ``make speed-check-floorplan-case``.
     - Passed (``speed_1``): 67.8 and 67.2% in the ingress bands and 58.0% at most elsewhere after placement;
       71.6% at most on the final layout (the same in ``signoff_9``). The read multiplexers beside their FIFOs, which mended the window class
       and the overflow, had taken both ingress bands to 68.5% (``speed_trial_3``).

Faults in the RTL
-----------------

Three faults that every release from 1.0 has were found in release 2.1's RTL rather than in the plan. Release 2.1
mends them in patches of its RTL, and the integration notes say that the earlier releases keep them.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 22 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - M1
     - GAP2 = 16, stream 2 inside a 1161-byte frame, CONTROL written 0xFB and 2.1 us later 0xFF, a 138-byte frame
       20 idle cycles after the long one: the stream loads the first, overwritten copy at the frame's end and
       drops the 138-byte frame without a count. The receive side acknowledged a copy only when it loaded it, so
       a newer write waited behind it. Two quick writes to FILTER_OFFSET mis-tag the next frame the same way.
     - high
     - The receive side takes each copy into a waiting stage as soon as it arrives and acknowledges it then, so a
       newer copy replaces it; the stream loads the waiting copy at a boundary. STATUS reads busy until no copy
       waits, through a waiting flag that leaves two ``rx_clk`` cycles ahead of the acknowledge.
     - The extra bench's ``settings_replaced`` (both cases, the newer write up to 1 us before the frame's end,
       STATUS throughout), in both simulators and from random starts; ``make extra-bench-unmended``, where it
       must fail on the RTL without the mend.
     - Passed (``signoff_11``): ``settings_replaced`` and ``settings_race`` pass at 8.0 and 8.695 ns in both
       simulators and fail on the RTL without the mend (13 and 16 failures); sign-off passes every check but the
       mutant bar, whose survivors are the five of the draw before the mend.
   * - M2
     - A write whose readies rise at edge E-1, with ``core_rst_n`` falling 1.0 ns before E: the readies fell at once,
       a master that sees them through 2.0 ns of wire completes the handshake at E, the slave takes nothing, and
       no response ever comes. The drain port likewise cleared between edges and could show a word with
       ``drain_valid`` and ``drain_last`` high and part of its data already zero.
     - high
     - The core reset reaches the readies only through the ``axi_clk`` synchronizer, and a transfer taken before
       they fall is answered SLVERR; the drain's gather, buffer and port registers clear from a ``core_clk``
       synchronizer of the core reset, and the writers' output flops take no reset, so a torn word needs three
       edges to reach the port and is cleared by then.
     - The extra bench's ``core_reset_at_ports`` (a master with 2.0 ns of wire, the reset 0.6 to 7.3 ns before the
       accept edge, the drain moving, every AXI and drain output checked for a change between edges); the bench's
       core reset runs with the new bound; ``make extra-bench-unmended``.
     - Passed (``signoff_11``): ``core_reset_at_ports`` and the bench's twelve runs pass at both periods, and the
       test fails on the RTL without the mend (176 failures, the first a ready falling 15 ns after an edge);
       sign-off's ``crossings``, ``slack`` and ``gatesim`` pass with the new synchronizers.
   * - M3
     - A read of a register that holds 0xFFFFFFFF, with ``core_rst_n`` falling 1.16 to 1.46 ns before the edge that
       loads the response: the transaction flags cleared at once and moved the D inputs of ``s_axi_rresp`` and
       ``s_axi_rdata`` between edges, each after its own path delay, so the response could be taken in part (SLVERR
       with data left in it, OKAY with part of its data cleared) or its flops could go metastable. ``s_axi_bresp``
       had the same path. No gate-level run with delays was made here.
     - high
     - The flags reset by ``axi_rst_n`` alone and clear at the first ``axi_clk`` edge that sees ``core_running`` low,
       and the SLVERR decision takes ``core_running`` as well, so a response loaded in the first two edges after the
       fall carries the bank's answer whole and every later one is SLVERR with zero.
     - ``make speed-port-reset`` (no output flop's reset or input cone meets a net that ``core_rst_n`` moves between
       edges, on the RTL and the synthesized netlist) with ``make port-reset-case`` (2.1 without the mend and 2.0
       must fail on every response flop); the bench's response rule by edges with
       ``make speed-bench-response-case``.
     - Passed (``signoff_12``): the check passes on 2.1's RTL and netlist (108 port bits) and fails on every bit
       of the three responses without the mend and on 106 bits of 2.0; the bench's twelve runs pass at both
       periods and both planted cases fail by the rule; sign-off passes every check but the mutant bar.
