eco_1: setup repair alone, in the router's own timing
=====================================================

The first attempt of the ECO of release 1.1, on the routed 1.0 database with sign-off's parasitics of the
before-run (:doc:`eco_before_1`) and the kit's Liberty at slow and fast, in one session of the router. It ran from
the working tree before ``4fab321`` (the stage that became ``eco/setup.tcl``, then without the step that takes out
hold buffers), and it was judged in the router's own timing, not in sign-off: what it decided needed no layout.

What was tried
--------------

``repair_timing -setup`` with buffer removal off, no cone of logic rebuilt, no cell moves and no closing steps
(the hook ``tools/eco_repair.tcl``), at three settings:

.. list-table::
   :header-rows: 1

   * - setting
     - cells changed
     - worst setup at slow, router's timing
     - worst endpoint left
   * - margin 0.20 ns
     - 2 resized (``rebuffer5988`` ``inv_1`` to ``inv_2`` on the read select, ``rebuffer20455`` ``buf_8`` to
       ``buf_2``)
     - +0.030 ns before, +0.194 ns after
     - ``u_drain.drain_data[30]`` from ``drain_ready``, unchanged
   * - margin 0.30 ns
     - 7 resized, two of them hold buffers on ``drain_ready``
     - +0.174 ns
     - the same endpoint, 0.010 ns worse than before
   * - margin 0.30 ns, the router's price of area per period raised to 20
     - the same 7
     - +0.174 ns
     - the same

What it decided
---------------

- Sizing alone mends the filter window: two cells on stream 4's read select take that class from +0.030 to over
  +0.19 ns in the router's timing.
- It leaves the drain gather as it is. The router reads ``drain_ready`` to ``drain_data[30]`` at +0.184 ns where
  sign-off reads +0.107 ns: its copy of the port budgets' procedure picks another reference register for the
  input delay (1.783 ns of clock latency against sign-off's 1.860 ns). At either reading the repair's price of
  area stops it ("further steps gained less than they cost"), and a higher price changes nothing. The path's time
  goes to seven hold buffers on the ``drain_ready`` trunk and four at each bit, which sizing cannot shorten.
- The drain class therefore needs its own step, and the ECO's setup margin has to allow for the 0.08 ns that the
  router reads better on port paths. Both went into :doc:`eco_3`.

What was not run
----------------

No routing, no sign-off. The figures are the router's reports in the stage's log, which later runs overwrote.
