eco_2: the router on sign-off's resolved constraints (failed)
==============================================================

The second attempt tried to make the router time port paths as sign-off does. Sign-off writes the constraints of
each mode and corner as it resolved them (``timing/func/slow_1p08V_125C/effective.sdc`` in the before-run's folder),
with its own reference register for every port budget. The setup stage read that file in place of the flow's
constraints, at the slow corner alone. It ran from the working tree before ``4fab321``.

Result: the router read that file wrongly. Its worst setup slack before any change was -21.6 ns (``drain_data[51]``)
with 396 failing endpoints, where sign-off reads +0.027 ns on the same layout and parasitics, and its repair then
resized 90 cells and inserted 451 buffers, ending at -14.7 ns. The run was stopped there: no legalization that
would be kept, no routing, no sign-off.

What it decided: the ECO reads the flow's own constraints (``constraints/harrisite_tap.sdc``), as every layout
stage of 1.0 did, and allows for the router's reading of port paths with its margin instead (:doc:`eco_3`). Why the
router misreads the written file (its reference pins, derates or case analysis) was not looked into further.
