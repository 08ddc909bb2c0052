mutant_probe_1: the open mutant bar of release 2.1 tried again
=============================================================

Sign-off's mutant bar is open at both grades of 2.1 (``signoff_8``): 25 of 30 caught against 26, the survivors
being 8, 20, 25, 27 and 28. The pending row's reason starts with 'tool:', so the bar was tried again in the working
tree at ``1d44901``, on the same RTL, in two ways: the check alone with more patience, and a better test for each
survivor other than 8.

More patience
-------------

A copy of ``signoff/harrisite_tap_125mhz.toml`` with ``patience = 10`` in place of 3 ran the mutant check alone
(``signoff run ... --only mutants``, 3 min 26 s). It drew the same 30 and left the same five survivors
(``patience_10.txt``). Mutant 8 inverts the test enable of writer 0's write gate, which sign-off sets aside when a
proof shows that the mutant acts only through a clock gate's test pin. That proof ran under the same CPU limit of
25 s at patience 10 as at 3 (``spread8_command.txt``), and its log stops without a verdict, so the mutant stays a
survivor. On 2.0's RTL, whose only differences are the stamp offset and the ID, the same proof finished and the
mutant was set aside. Patience does not reach this limit, so the row keeps its 'tool:' reason.

A better test
-------------

Two tests were written for the survivors 20, 25, 27 and 28, in an extra bench that is the patched bench with the
tests of ``tests/mutants/harrisite_tap_extra_tests.svh`` added (``make extra-bench``):

- ``read_after_core_reset``: twelve rounds of reads with the read toggle high or low, then a core reset alone, all
  three resets, or a core reset that cuts a read, and after each six reads of known registers, checked for value,
  order, count and acceptance within 16 ``axi_clk`` cycles;
- ``rx_reset_at_decision``: frames that end together on all eight streams and an ``rx_clk`` reset 0 to 32 core
  cycles after the last byte in half-cycle steps, so that the hold reaches each writer in every cycle between its
  trailer and its filter decision.

Both pass at 8.0 and 8.695 ns from zeros and from three random starts. ``make extra-bench-case`` fails the read
test on a copy whose read done toggle is left out of the reset (``BENCH FAIL 34548.000 ns: after the first core
reset: first read never accepted``), as it must.

Neither test catches any of the four. They were run on the mutated netlist of ``signoff_8``'s mutant check, built
as sign-off builds its mutant bench but with the extra bench file, and selected with ``+signoff_mutant=N``
(``netlist_runs.txt``):

::

    m20.read_after_core_reset.8             BENCH PASS
    m25.rx_reset_at_decision.8              BENCH PASS
    m27.rx_reset_at_decision.8              BENCH PASS
    m28.rx_reset_at_decision.8              BENCH PASS
    m9.read_after_core_reset.8              BENCH FAIL 300001.000 ns: watchdog: test read_after_core_reset still running at 300001 ns
    m30.read_after_core_reset.8             BENCH FAIL 43700.000 ns: stream 4 frame 0 (64 bytes, start 30106.001 ns, end 35282.001 ns) never left the drai

Mutants 9, 30 and 92, which the bench already catches, fail both tests there, so the tests do reach faults in that
netlist. The survivors are not seen because the specification's reset rules hide them, which probes in the same
runs showed:

- 20, ``read_taken`` never reset: in the mutated netlist the register loses only its reset, so it loads the
  sampled request, held at 0 in reset, at the first ``core_clk`` edge inside the reset. The clocks run through
  every reset and a reset lasts at least 200 ns, so that edge always comes. With the line deleted in the RTL, the
  register still holds 1 after 7 of the 13 resets, and the spurious read start that follows sets the read done
  toggle to the 0 it already has, before the AXI side can send a request.
- 25 and 27, ``request_dead`` forced to 0: a filter decision arrives 4 to 7 cycles after the hold rises, and the
  hold lasts at least 25 cycles. During the hold, commits are blocked and the frame is closed, so the decision is
  dropped with or without ``request_dead``. A later trailer would need the stream's settings reloaded after the
  ``rx_clk`` reset first.
- 28, ``request_dead`` never reset: the register clears on the same edge at which ``request`` first rises.

Sign-off's own proofs of these four, from a start of zeros, ended without a verdict. The bar therefore stays one
short, and the row in ``signoff/pending`` stands with this run added to its reason. The extra bench runs among
the own checks of ``make signoff`` and in CI. It is not named in the sign-off configurations, since it catches no
mutant that the configured benches leave. ``make extra-bench-case EXTRA_CASE=20`` fails (the case is missed, since
the copy passes), and stays listed as a miss.
