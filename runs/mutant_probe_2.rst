mutant_probe_2: the open mutant bar of release 2.1 tried a third time
=====================================================================

The sign-off tool's notes of this session ask for every row with a 'tool:' reason to be tried again. 2.1's only
such rows are the mutant bar at both grades (25 of 30 against 26). This run tried three things, at ``9c5c250`` and
the commits after it: a better test for mutant 29 in the bench, the release run with that test, and proofs of the
project's own that the five survivors change no output.

A seed that catches mutant 29 at 8.0 ns
---------------------------------------

Mutant 29 (writer 7's bypass compare with bit 6 of the header pointer stuck at 1) was caught only by the bench's
short run at 8.695 ns. Sign-off's compiled mutant bench of ``signoff_9`` ran the short, order, workload, framing,
filter and enable tests with seeds 1 to 8 at 8.0 ns with ``+signoff_mutant=29`` (``seed_runs.txt``). Three runs
failed it, the short test at seeds 2, 4 and 7 (``drain idle for 5 cycles after the record ... while another ring's
record waited``), and the same three passed without a mutant. Sixteen runs of the short and order tests at seeds 1
to 8 did not catch control mutant 109 at 8.0 ns.

``+test=short +seed=2`` went into both design descriptions of 2.1 (``db38511``). ``make speed-bench`` passed all 13
runs at both periods (10.4 s and 9.7 s). The mutant check alone at 125 MHz (``signoff run ... --only mutants``,
349 s, ``ordinary_mutants.txt``) then caught 25 of 30 and 29 among them, with the design's own bench catching 25
(83.3%, from 24): mutant 8 survived, its proof stopping at the CPU limit from a model whose first line differs from
those of ``signoff_9`` and ``release_9``.

The release run with that run (``release_10``) failed the design check, which allows no more than twelve bench
runs, as sign-off's help on it says, and failed the mutant bar at 25 of 30 again: 29 was caught and 8 was not set aside. The run was taken out
(``b04f26f``). A bench of twelve runs that catches 29 at 8.0 ns would have to give up one of the runs that the
issue keeps, so none was.

The equivalence checker on mutant 8
-----------------------------------

Mutant 8 inverts ``scan_en`` at the ``SCE`` pin of writer 0's write gate; ``scan_en`` is held at 0 outside scan,
so the gate stays open. Reading the writer gives the reason why no test can see it: the gate is shut only when the
stream is disabled and nothing is pending (no frame, request, stamp, owed drop, counter pulse, FIFO entry, start or
hold), and in that state every register behind it would load the value it already holds. The one exception,
``request_dead`` at 1 with ``request`` at 0, cannot be reached, since ``request_dead`` rises only while ``request``
stays high.

The equivalence checker was given the writer alone, with ``scan_en`` at 0 against 1 (``tools/write_gate.mk``). It
gave no answer in either mode tried: in strict mode it found no relation between the registers, and in reset mode
its own checker refused the prover's certificate (``tools/README.rst``). Neither is a pass.

An own proof of mutant 8
------------------------

``make write-gate-proof`` (``2c0d275``; from ``6733269`` one side module read twice) builds a miter of two copies
of ring writer 0 in Yosys (``tests/mutants/write_gate_sides.sv``): ``scan_en`` at 0 on one side, at 1 on the other,
every other input shared. The SRAM macro is cut out of both: its read data is one input that both copies share, and the pins that the
writer drives (enable, write, address, data) are compared with the outputs. Equal pins in every cycle give equal
contents and so equal read data, so sharing the read data is sound. The clock gate is a latch-based model that
follows the kit's Liberty function of ``sg13g2_slgcp_1``; ``clk2fflogic`` puts it and every flop on one global
step, with ``core_clk`` a free input. ABC's ``pdr`` proved the miter's output never rises from a start of zeros,
under any inputs (126 s by hand, 127 s in the make target, 110 s after ``6733269``, 106 s in CI at ``3f99870``). Since the rest of the design is the same on both sides and
meets writer 0 only at its ports, mutant 8 changes no output of the design.

``make write-gate-proof-case`` runs the same proof on a writer whose gate no longer opens for a FIFO entry alone
(``tests/cases/write_gate_busy_without_fifo.sed``) and must end in a counterexample: pdr found one in frame 1.
The target also fails when a port of the writer is left unconnected on either side. Both targets run among the own
checks of ``make signoff`` and in CI.

Own proofs of mutants 28 and 20
-------------------------------

The same means served two of the four survivors that ``mutant_probe_1`` found hidden by the reset rules
(``4387b20``; ``make mutant-proofs`` runs all of them). Each mutant is made as sign-off describes it, the register
losing its reset and loading its next value at every clock edge, in reset too (``tests/cases/mutant_28_unreset.patch``,
``mutant_20_unreset.patch``):

- Mutant 28, writer 4's ``request_dead`` never reset: the writer miter of the RTL's writer against the mutated one,
  ``core_clk`` and the reset free, proved in 73 s. A first copy by hand, with the reset line deleted so that the
  register holds through a reset, was proved too (77 s); so was that of sign-off's form (90 s by hand).
- Mutant 20, ``read_taken`` of the register unit never reset: a miter of two copies of ``tap_regs`` with the
  design's four rules (``tests/mutants/regs_miter.ys``), proved in 0.2 s. The unit has one clock, and the model
  takes one step for each of its edges, with the asynchronous reset sampled there, so each reset holds over at
  least one edge, as the interface page gives under Resets. A reset that begins and ends between two edges is
  outside this model. Its case, ``tests/cases/mutant_20_read_taken.patch`` (the reset line deleted, so the register
  keeps a 1 through a reset), ends in a counterexample in frame 6, as it must: that form does show at the unit's
  outputs after the reset.

Own proofs of mutants 25 and 27
-------------------------------

Mutants 25 and 27 (writers 1 and 5's ``request_dead`` with ``request_dead | hold``, or ``request & ~filt_dec_valid``,
stuck at 0) keep ``request_dead`` at 0. They do change the writer's outputs when a filter decision comes after a
hold has ended: the writer then commits a later frame with the earlier frame's decision. What keeps that from
happening lies outside the writer, so the proofs give the writer the environment that the design gives it
(``tests/mutants/writer_side.sv``, ``DEC_WITHIN`` and ``HOLD_AT_LEAST``):

- the filter's decision comes only while the writer's request is out, and at the latest on the twelfth clock edge
  after the request rose. ``make filter-latency-proof`` proves this of the filter with all eight streams asking,
  each holding its request until its decision as a writer does (``tests/mutants/filter_latency.sv``; 0.2 s). The
  tight bound is eleven edges: at ten, its case finds a counterexample in frame 18;
- a hold, once up, stays up for at least sixteen clock edges. This rests on the interface page's Resets section
  and was not proved: each reset is held for at least 200 ns, and the hold is the receive reset carried into the
  ``core_clk`` domain through a two-flop synchronizer, which moves its rise and its fall by about the same edge, so
  a hold lasts about 21 edges or more at 8.695 ns and 23 or more at 8.0 ns.

In that environment the writer miter of the RTL's writer against each mutated one
(``tests/cases/mutant_25_writer.patch``, ``mutant_27_writer.patch``) was proved by ``make mutant-proof-25`` (134 s)
and ``mutant-proof-27`` (116 s). With the hold left free, mutant 25's case finds a counterexample in frame 7, as it must, which
shows that the hold's length is what hides these two.

Sign-off's verdict on mutant 8 from run to run
----------------------------------------------

The mutant check of the 115 MHz configuration alone (``signoff run signoff/harrisite_tap_125mhz_at_115.toml --only
mutants``, 18:10 to 18:14, ``at_115_mutants.txt``) passed: 26 of 30 (86.7%), with mutant 8 proved equivalent and
drawn again, and sign-off noted that nothing failed under the pending row. Its set-aside proof of mutant 8 began
from the model that ``release_9``'s began from and ended "Property proved" at 20.41 s of the 25 s limit. In the ten
runs whose logs are still on this machine (``spread8_runs.txt``), all on the same RTL of 2.1, that proof began from
one of two models: eight times from the one that stops at the limit, twice from the one that proves it. What picks
the model was not found; the thread count, the configuration, the bench runs and the machine's load do not sort
the ten runs. So at either grade the mutant bar can pass or fail on the same design, as that proof falls, and the
row stays in ``signoff/pending`` with its 'tool:' reason; this run is no sign-off.

What stays open
---------------

The mutant bar stays one short at both grades in every whole sign-off, and its rows in ``signoff/pending`` keep
their 'tool:' reason. Each of the five survivors changes no output of the design, by the project's own proofs
(``make mutant-proofs``): mutants 8 and 28 with the clock and the reset free, mutant 20 on a model whose resets hold
over a clock edge, and mutants 25 and 27 in the environment above, whose hold length rests on the interface page's
reset rules and the synchronizer rather than on a proof. No bench can catch them, so with this draw no bench can
reach 26 of 30; sign-off's own proofs, which would replace such mutants with others, end without a verdict on
all five but for mutant 8 in two runs of ten.
