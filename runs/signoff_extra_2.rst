signoff_extra_2: the kit's extra DRC rules on the GDS of releases 1.1 and 1.2
=============================================================================

The kit's extra DRC rules had run only on the 1.0 GDS (``signoff_extra_1``), not on the GDS that release 1.1 handed
off. Each release's configuration was copied into ``build/signoff`` with ``decks.extra_rules`` on and ten times the
usual patience, and sign-off ran its ``drc`` check alone (``signoff run ... --only drc``), once on each GDS.

Release 1.1
-----------

The GDS was rebuilt from the checkout and given release 1.1's time in its headers, after which its SHA-256 equals
the manifest of ``release_2`` (``08b561c7...``, ``make release-1.1-gds``). ``signoff run
build/signoff/harrisite_tap_eco_extra.toml --only drc -D layout=build/release_1.1/final --out
build/signoff/extra_1.1`` ran from 09:29 to 12:05, 9,358 s, beside the work on release 1.2::

  PASS  drc          3 of 3 items passed, 9358 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

.. list-table::
   :header-rows: 1

   * - part of the deck
     - markers
     - log written
   * - front-end, wells, back-end
     - 0, 0, 0
     - 10:15, 10:13, 10:21
   * - extra0 to extra5
     - 0 in each
     - 11:40, 09:49, 09:53, 10:06, 12:05, 10:04

862 rules ran; every report database in ``build/signoff/extra_1.1/drc`` holds no item.

Release 1.2
-----------

A copy of ``signoff/harrisite_tap_lowpower.toml`` made the same way, pointed at a copy of the final DEF and GDS of
commit ``4cba092`` (byte-identical to those that ``signoff_4`` rebuilt, SHA-256 ``42a609ff...``), ran ``signoff
run build/signoff/harrisite_tap_lowpower_extra.toml --only drc --out build/signoff/extra_1.2`` from 12:14 to 15:22,
11,217 s, beside the clean rebuild and the release run::

  PASS  drc          3 of 3 items passed, 11217 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Every report database in ``build/signoff/extra_1.2/drc`` (front-end, wells, back-end and extra0 to extra5) holds
no item, from 862 rules. The slowest parts were ``extra4`` (3 h 3 min) and ``extra0`` (2 h 26 min).

Not run
-------

The density rules (the block carries no metal fill) and the stricter antenna deck of sign-off's closing notes,
which is meant for hardened sub-blocks whose abstracts lack antenna data; the SRAM's LEF carries antenna gate areas
on its inputs, and sign-off's antenna check passes on both releases.
