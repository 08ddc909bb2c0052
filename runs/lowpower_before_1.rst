lowpower_before_1: where release 1.1's workload power goes
==========================================================

Release 1.1 (the ECO's layout, ``build/eco/final.def``) signs off at 105.6 mW of workload power at
``typ_1p20V_25C``. Release 1.2 is to be a drop-in at 85.0 mW or less, so it has to find 20.6 mW. This run takes
1.1's sign-off figure apart by group, by unit and by register enable, and counts how much clock power the enabled
registers spend in the cycles in which they hold. These are the "before" figures of release 1.2.

It ran on top of commit ``894b0c2`` as ``make -f Makefile -f scripts/power.mk power-breakdown`` with its defaults
(``POWER_RUN=build/signoff/eco``, ``POWER_DEF=build/eco/final.def``, ``POWER_OUT=build/power/before``), in
90 s (69 s in the tool, 19 s in ``scripts/power_breakdown.py``). ``scripts/power_breakdown.tcl`` reads the DEF
with the kit's LEFs, the kit's typical Liberty of the cells and of the SRAM, sign-off's typical SPEF and its ports
SDC, sources sign-off's activity file of the workload as sign-off's power step does, and writes
``report_power``, each instance's power and each pin's net. The helper groups them. Every figure below comes from
that target unless another is named. The outputs are ``lowpower_before_1/breakdown.txt`` and
``lowpower_before_1/flops.txt``.

The router could not run it. Sign-off's activity file calls ``sta::set_power_pin_activity`` on every pin, and the
router has no such command, so the run stopped at the activity file after 2 s (the same target with
``POWER_TOOL='$(subst -threads 8,-threads 4,$(PNR))' POWER_OUT=build/power/router_plain``). OpenROAD stands in,
as ``POWER_TOOL`` in ``scripts/power.mk`` says. The router also lacks ``sta::set_path_divider``, which the script
calls only for a SPEF whose divider is not ``/``, and sign-off's SPEF has ``/``.

Against sign-off
----------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - sign-off (``report.json``)
     - this run
     - difference
   * - ``power_mw``
     - 105.615
     - 105.623
     - +0.008
   * - ``clock_power_mw``
     - 35.670
     - 35.670
     - 0.000
   * - ``sequential_power_mw``
     - 61.760
     - 61.778
     - +0.018
   * - ``combinational_power_mw``
     - 5.565
     - 5.565
     - 0.000
   * - ``macro_power_mw``
     - 2.620
     - 2.609
     - -0.011
   * - internal, switching, leakage
     - 83.448, 22.145, 0.023
     - 83.466, 22.134, 0.023
     - +0.018, -0.011, 0.000

Sign-off does its own grouping. Its power step writes each instance's power, and a second step, timed in the
``func`` mode, names as clock every instance with a clock on an output (the 2016 clock buffers and inverters, the
sixteen clock gates, and the SRAM clock channel and ``axi_clk`` delay buffers among them) and as sequential every
register of ``all_registers``, the SRAMs coming first as macros. So its 35.67 mW of clock power is the clock tree
and the gates with the clock nets that they drive, and the registers' own clock pins are in its 61.76 mW of
sequential power. Our clock trace from the three clock ports finds the same 2032 cells, and our instances grouped
by sign-off's lists give its clock and combinational figures to the third decimal.

The whole difference of +0.008 mW sits in 520 instances: the eight SRAMs (-0.0105 mW, their outputs' switching)
and the 512 ``gen_stream[N].u_writer.capture`` registers behind them (+0.0181 mW, their data pins' internal
power). Sign-off reads its own copy of the SRAM's typical view, which differs from the kit's in one line: the arc
from ``A_CLK`` to ``A_DOUT`` is ``combinational`` in sign-off's copy and ``rising_edge`` in the kit's, which moves
the outputs' slews. Every other instance has sign-off's power exactly, so the DEF and sign-off's own database of
the layout give the same netlist and loads.

The tool's ``report_power`` has an empty Clock group, since the ports SDC that sign-off's power step reads creates
no clock, and counts the clock tree as combinational. Its Total line is 105.616 mW, 0.007 mW under the sum of its
instances; like sign-off, the breakdown adds up the instances.

Groups
------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock buffers and inverters
     - 2016
     - 18.332
     - 17.196
     - 0.001
     - 35.529
   * - clock gates
     - 16
     - 0.056
     - 0.085
     - 0.000
     - 0.141
   * - registers
     - 12974
     - 60.871
     - 0.899
     - 0.009
     - 61.778
   * - combinational, with port, hold and repair buffers
     - 68383
     - 1.602
     - 3.954
     - 0.009
     - 5.565
   * - SRAMs
     - 8
     - 2.606
     - 0.000
     - 0.003
     - 2.609
   * - fill, tap, decap and antenna cells
     - 438055
     - 0
     - 0
     - 0
     - 0
   * - total
     - 521452
     - 83.466
     - 22.134
     - 0.023
     - 105.623

The clock network's switching, 17.28 mW, is that of the clock nets, which the tool books to the cells that drive
them. Leakage is 0.023 mW in all. Of the registers' 60.87 mW of internal power, 57.91 mW stays when their data is
held: the script sets every register pin but the clock to no toggles, keeps the duties, and asks again. Clock pins
and clock tree together are thus 93.6 mW of the 105.6.

Units
-----

Each unit's clock column shares every clock cell out by the clock pins below it, and gives a unit its own gates
whole. The register column holds the clock pins with the data held (second column) and the rest of the registers'
power.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - registers
     - of them, clock pins
     - clock network
     - logic
     - SRAMs
     - total
   * - eight ``gen_stream[N].u_ingress``
     - 23.056
     - 20.854
     - 14.114
     - 1.300
     -
     - 38.470
   * - eight ``gen_stream[N].u_writer``
     - 18.665
     - 18.137
     - 10.954
     - 0.294
     - 2.607
     - 32.521
   * - ``u_regs``
     - 6.694
     - 6.690
     - 3.911
     - 0.001
     -
     - 10.606
   * - ``u_drain``
     - 5.982
     - 5.164
     - 2.872
     - 0.224
     -
     - 9.079
   * - ``u_time``
     - 3.983
     - 3.678
     - 1.949
     - 0.144
     -
     - 6.076
   * - ``u_filter``
     - 3.104
     - 3.095
     - 1.595
     - 0.004
     -
     - 4.703
   * - ``u_axi``
     - 0.268
     - 0.267
     - 0.220
     - 0.000
     -
     - 0.487
   * - three reset synchronizers
     - 0.026
     - 0.026
     - 0.056
     -
     -
     - 0.082
   * - repair buffers and remapped cells
     -
     -
     -
     - 2.046
     -
     - 2.046
   * - hold buffers
     -
     -
     -
     - 0.813
     -
     - 0.813
   * - top-level logic and port buffers
     -
     -
     -
     - 0.738
     -
     - 0.738
   * - total
     - 61.778
     - 57.912
     - 35.670
     - 5.565
     - 2.609
     - 105.623

Streams 0 to 3 run at 4.9 to 5.2 mW an ingress and 4.4 mW a writer, streams 4 to 7 at 4.5 to 4.8 and 3.7 mW.
The SRAM of each of the first four writers takes 0.63 mW and of the last four 0.02 mW, so the workload writes much
less to the last four rings. The configuration and filter registers (``u_regs``, ``u_filter``) hold almost all the
time and spend nearly all their power on their clock pins.

Registers and their enables
---------------------------

Registers by unit, from the register record of the synthesized netlist: DFF has no enable in the RTL, DFFE has
one. "Behind a gate" counts the DFFE registers behind the RTL's own gates of each ingress and writer.

.. list-table::
   :header-rows: 1

   * - unit
     - DFF
     - DFFE
     - DFFE behind a gate
     - banks
   * - each ``gen_stream[N].u_ingress``
     - 125
     - 479
     - 426
     - 25 to 32
   * - each ``gen_stream[N].u_writer``
     - 192
     - 325
     - 198
     - 16 to 31
   * - ``u_regs``
     - 896
     - 463
     - 0
     - 46
   * - ``u_drain``
     - 564
     - 551
     - 0
     - 26
   * - ``u_time``
     - 372
     - 421
     - 0
     - 13
   * - ``u_filter``
     - 101
     - 524
     - 0
     - 6
   * - ``u_axi``
     - 8
     - 100
     - 0
     - 10
   * - three reset synchronizers
     - 6
     - 0
     - 0
     - 0
   * - total
     - 4483
     - 8491
     - 4992
     - 488

A bank is the set of registers that share one enable net in the layout's netlist. The synthesized netlist has no
multiplexer cells, so the hold multiplexer is found by its function: for each DFFE register, the helper evaluates
the cone of its D pin a level of logic at a time (buffers and inverters free, up to five levels and 18 inputs) and
takes the net that, at one value, makes D equal to Q. Where no single net does, as in a register that its enable
loads and a start clears, it takes two nets that do so together; a gate would take their OR. Each select is
followed back through buffers and inverters, and of a register's choices the one shared by the most bits of its
RTL register wins. That finds a select for 8490 of the 8491 DFFE registers, in 488 banks (133 of two nets) over
407 RTL register names; 101 names split over more than one bank. The one without is ``u_regs.write_taken``, whose
enable synthesis took away.

The load share is the share of clock cycles in which the select is active, its duty or one less it, and for two
nets the sum of theirs (at most 1). Registers (banks) by bank size and load share:

.. list-table::
   :header-rows: 1

   * - bank size
     - never
     - under 1 %
     - 1 to 10 %
     - 10 to 50 %
     - over 50 %
     - all
   * - 1
     - 2 (2)
     - 57 (57)
     - 32 (32)
     - 20 (20)
     - 39 (39)
     - 150 (150)
   * - 2 to 8
     - 90 (14)
     - 601 (95)
     - 104 (19)
     - 102 (16)
     - 121 (35)
     - 1018 (179)
   * - 9 to 16
     - 27 (2)
     - 143 (13)
     - 20 (2)
     - 47 (4)
     - 62 (5)
     - 299 (26)
   * - 17 to 32
     - 90 (3)
     - 832 (34)
     - 69 (3)
     - 140 (7)
     - 0 (0)
     - 1131 (47)
   * - 33 to 64
     - 48 (1)
     - 885 (18)
     - 175 (4)
     - 172 (3)
     - 211 (5)
     - 1491 (31)
   * - 65 and more
     - 396 (6)
     - 1713 (19)
     - 129 (1)
     - 2097 (28)
     - 66 (1)
     - 4401 (55)
   * - all
     - 653 (28)
     - 4231 (236)
     - 529 (61)
     - 2578 (78)
     - 499 (85)
     - 8490 (488)

Over half of the enabled registers load in under 1 % of the cycles. The largest banks are the filter's rule
registers (194 and 193 bits at 0.005 %), the writers' time stamps (78 bits at 0.005 to 0.065 %) and the drain's
buffer, which the workload never loads, since ``drain_ready`` stays high. The ingress FIFO entries load in 22 to
26 % of the cycles.

Clock power of the idle enabled registers
-----------------------------------------

In sign-off's count a register's clock pin with its data held costs 4.08 uW on ``rx_clk`` for an ingress data
bit and 4.96 uW on ``core_clk`` for a configuration bit that stays at one value (the next section says why these
differ). The clock network is shared out per clock pin, for the last stage above each register (leaf) or for
every stage up to the port (tree).

.. list-table::
   :header-rows: 1

   * - registers (mW)
     - count
     - clock pins
     - leaf stage
     - whole tree
   * - DFF
     - 4483
     - 20.155
     - 8.854
     - 12.448
   * - DFFE
     - 8491
     - 37.757
     - 16.283
     - 22.980

If each bank's clock ran only in its loaded cycles, with one gate a bank priced at the mean internal and leakage
power of the sixteen gates in the layout (3.49 uW), the enabled registers would give back:

.. list-table::
   :header-rows: 1

   * - counted (mW)
     - saving
     - 488 gates
     - net
   * - clock pins alone
     - 33.003
     - 1.704
     - 31.299
   * - clock pins and leaf stage
     - 47.056
     - 1.704
     - 45.352
   * - clock pins and whole tree
     - 52.799
     - 1.704
     - 51.095

Gating only the banks that pay for their gate (395 to 409 of them) raises each net figure by under 0.3 mW.
Registers behind a gate of the RTL keep the lower of their select's share and the gate's (97.9 % for most of
them). The registers loading in 10 to 50 % of the cycles, mostly the ingress FIFO entries, give back 8.0 of their
10.7 mW of clock pins, and those loading in under 1 % give back all but 0.01 mW of their 19.35 mW.

The estimate behind release 1.2 was about 28 mW net of gates, against the 20.6 mW that the goal needs. These figures give 31.3 mW
for the registers' clock pins alone and 45.4 mW where the gated registers' leaf buffers stop too, so the goal is
within reach with room to spare, if the tree puts each bank's registers under leaf buffers of their own.

Sign-off's count of a held register
-----------------------------------

The router's own ``report_power`` does run when its ``set_power_activity`` takes the place of sign-off's setter
(``POWER_OWN_SETTERS=1``, densities converted from transitions a second to a nanosecond): ``make -f Makefile -f
scripts/power.mk power-breakdown POWER_TOOL='$(subst -threads 8,-threads 4,$(PNR))' POWER_OWN_SETTERS=1
POWER_OUT=build/power/router``, 29 s. It gives 78.9 mW, 26.7 mW under sign-off, nearly all in the registers
(``lowpower_before_1/router_breakdown.txt``)::

    registers                                12974    35.038     0.872     0.009    35.919
    clock network (the two clock groups)      2032    18.371    16.635     0.001    35.007
    total                                   521452    57.590    21.319     0.023    78.932
    registers' internal power with their data held (clock pins alone): 32.660 mW of 35.038 mW

A held ingress data bit's clock pin there costs 2.72 uW, against 4.08. The library explains the two figures. For
``gen_stream[0].u_ingress.byte_data_q[0]`` (``sg13g2_sdfrbpq_1`` on ``rx_clk``, D and Q high 47 % of the time,
``scan_en`` low), the clock pin's ``internal_power`` group without a ``when`` gives 21.9 fJ a cycle at the
tables' smallest slew, and the two groups whose ``when`` holds with SCE low and D equal to Q give 22.1 and
21.5 fJ, 10.9 fJ when weighted by their probabilities from the duties (0.22 and 0.28). OpenROAD's 4.08 uW is
32.7 fJ a cycle, the sum of the two, and the router's 2.72 uW is 21.7 fJ, one of them. A configuration bit that
stays low has a probability near 1 for its group, and its 4.96 uW at 115 MHz is 43.1 fJ, twice one edge pair.
Sign-off's figure thus counts a held register's clock 1.5 to 2 times what the router does. We read this from the
figures alone and did not look further into either tool.

The goal is judged on sign-off's figure, so the savings above are in the units that count. Power that the router
reports on 1.2's layout will put the registers about 40 % lower, and in its count the gates give back 16.8 mW
net for the clock pins alone and 30.6 mW with the leaf stage.

What was not checked
--------------------

- The breakdown's tool is OpenROAD, as sign-off's is. The router's ``report_power`` was only compared, with a
  setter of our own, and 124 pins were left without an activity of their own there.
- The activity is sign-off's, of the one workload test, without cell delays and so without glitches, and gives
  each pin's mean toggle rate and duty over the run. It gives no joint figures, so a select's duty stands for the
  loaded cycles, two selects are summed, and behind a gate the lower share is taken. Nor does it tell when in the
  run a register loads (the filter's rule values, whose select is active in 2 % of the cycles but hardly ever
  toggles, for one).
- The hold selects are found on the layout's netlist with ``scan_en`` low, the scan multiplexer aside. A counter's
  bit may take a carry of its own rather than the RTL enable, which splits banks.
- The savings come from a model of one gate a bank, above leaf buffers of its own and enabled by the select. The
  gates' enable logic, the hold multiplexers that go away, a new clock tree and timing are not in it, and the
  whole-tree column is an upper bound.
- Nothing ran on release 1.2: ``build/signoff/lowpower`` does not exist yet. For it the target takes
  ``POWER_RUN=build/signoff/lowpower POWER_DEF=build/lowpower/pnr/final.def
  POWER_REGISTERS=build/lowpower/synth/raw/registers.tsv POWER_OUT=build/power/after``, and registers that only a
  gate of the netlist holds are banked by that gate; that path has not run on a gated layout.

The check fails on a missing input, an activity file that does not parse or lacks the loop that applies it, a
report without a Total line or with a line it does not know, and a run with over 5 % of the pins without an
activity. ``make -f Makefile -f scripts/power.mk power-breakdown-bad`` (104 s) runs five cases, the four of
``tests/cases/power_*`` and a missing activity file, and each failed for its own reason::

    power-breakdown-bad: the case activity_cut failed with 'line not understood', as it must
    power-breakdown-bad: the case activity_missing failed with 'cannot read build/power/bad/missing.tcl', as it must
    power-breakdown-bad: the case report_no_total failed with 'no Total line', as it must
    power-breakdown-bad: the case report_cut failed with 'line not understood', as it must
    power-breakdown-bad: the case activity_no_loop failed with 'have no activity of their own', as it must
