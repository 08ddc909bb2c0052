First synthesis
===============

Run at commit ``7501e03`` with ``make synth`` (8 threads, 12 s), RULES = 8, against the slow corner with the
technology LEF and the approved cell list. The netlist came to 62,908 standard cells and 8 SRAMs, 13,424
flip-flops and 1.10 mm2 of standard cells (2.30 mm2 with the SRAMs, against 2.15 mm2 in the plan). Every instance
is on the approved list.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - cells
     - logic
     - flip-flops
     - area (um2)
   * - ingress x8
     - 12,000
     - 18,307
     - 16,893
     - 4,768
     - 352,686
   * - filter, 8 rules
     - 2,500
     - 5,116
     - 4,714
     - 1,141
     - 93,546
   * - time and servo
     - 2,500
     - 3,986
     - 3,760
     - 793
     - 68,599
   * - ring writers x8
     - 7,200
     - 18,543
     - 17,155
     - 4,136
     - 331,448
   * - drain
     - 3,000
     - 7,203
     - 6,737
     - 1,115
     - 109,689
   * - slave, registers, counters
     - 4,000
     - 6,675
     - 6,224
     - 1,465
     - 118,509
   * - top-level selection logic
     -
     - 3,078
     - 2,627
     - 6
     - 27,074

The cell count is about twice the plan's while the area is only 16% over. Most of the difference is the hold
multiplexer in front of every enabled flip-flop, since the kit has no enable flip-flop: synthesis builds it as an
``a22oi`` and an inverter (12,471 and 9,445 of them), which is smaller than one ``mux2`` but counts twice.
Registers keep their stored polarity for the equivalence and RTL checks, so the inverter cannot move into the
flip-flop. The filter costs about 560 cells a rule.

The plan sets RULES after the first synthesis to bring the count nearest 33,000. With the count this far off,
RULES goes to its lower bound of 4 (about 2,200 cells fewer), and the planned size is corrected to the measured
one rather than padding or cutting the design.

Worst setup by the synthesis estimate met every clock, with 0.04 ns to spare on ``core_clk`` (the ingress FIFO
read select through the writer's pop). With ideal clocks and no wires OpenSTA gave +1.19 ns on ``core_clk``,
+3.65 ns on ``rx_clk`` and +6.31 ns on ``axi_clk``. The equivalence check proved the netlist equal to the RTL in
8 s, and found a planted ``nand2`` to ``nor2`` change.

The per-unit file ``synth_1_units.txt`` beside this record is a copy of the run's ``units.txt``, written by the
synthesis script.
