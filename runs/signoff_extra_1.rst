signoff_extra_1: whole sign-off with the kit's extra DRC rules
==============================================================

``make signoff-extra`` ran one whole sign-off of the closed layout with ``decks.extra_rules`` on and ten times the
usual patience, from a configuration that it writes into ``build/signoff`` from ``signoff/harrisite_tap.toml``. It
started at commit ``8e94cab`` on the GDS of the layout that ``signoff_2`` later rebuilt byte for byte (the final DEF
of ``888a9ba`` is identical to those of ``e8c2b61`` and ``182b31b``). Everything but the DRC deck is the same as in
the day-to-day runs. The run started at 00:32 and ran in the background on one core a deck. From 02:48 it ran side
by side with the clean rebuild and the release run, since only its two slowest decks were left by then.

The layout picture is that of ``route_1``.

.. image:: route_1/final.png

Results
-------

Every check other than ``drc`` had ended within 19 minutes, with the same results as ``route_1``. At that commit
``signoff/pending`` still held the mutant row, so ``mutants`` read OPEN with 25 of 30; the RTL checks changed later,
and ``signoff_2`` catches 26 of 30.

The kit's deck splits the extra rules into six parts, each one KLayout process on one core, flat:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - ended (started 00:42)
   * - front end, back end, wells (main deck)
     - 41, 540, 9
     - 0
     - 01:25, 01:30, 01:22
   * - extra 0: front-end rules, recommended ones included (``NW.a`` and on)
     - 179
     - 0
     - 03:20
   * - extra 1: latch-up ``LU.a``
     - 1
     - 0
     - 00:56
   * - extra 2: latch-up ``LU.d``
     - 1
     - 0
     - 01:01
   * - extra 3: latch-up ``LU.d1``
     - 1
     - 0
     - 01:16
   * - extra 4: latch-up ``LU.c`` and ``LU.c1`` (tie extension beyond a contact)
     - 2
     - 0
     - 03:45
   * - extra 5: back-end rules, recommended ones included (``M1.c`` and on)
     - 88
     - 0
     - 01:12

The sign-off lines::

    PASS  lvs          10 of 10 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 11633 s
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN harrisite_tap (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

With the extra rules, the deck ran 862 KLayout rules against 590 without them, and found no marker. The GDS held
every shape and cell of the database. Nothing needed fixing. The run took 3 h 14 min, of which the two slowest
parts, the recommended front-end rules and the latch-up rules ``LU.c`` and ``LU.c1``, took 2 h 38 min and 3 h 3 min
on one core each.

.. list-table::
   :header-rows: 1

   * - figure
     - day-to-day deck (``signoff_2``)
     - extra rules (``signoff_extra_1``)
   * - rules run
     - 590
     - 862
   * - markers
     - 0
     - 0
   * - ``drc`` time
     - 1,375 s
     - 11,633 s

What went unchecked
-------------------

The kit's density rules (``decks.density``), since the block carries no metal fill. The SRAMs are black boxes to
the deck, as in every run. A release of over 10,000 cells leaves the extra rules out, so the release run does not
repeat them.
