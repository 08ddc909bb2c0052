Protocol models
===============

The ring protocol and the drain's order are checked with two Murphi models under ``model/murphi``, which
``make model`` builds with rumur and runs. The message model follows the messages between ingress, ring writer,
filter and drain. The pipeline model follows ``tap_ring_writer`` and ``tap_drain`` register by register, one
``core_clk`` cycle per step. Both work at the smallest size at which requests collide, and both run in two
configurations, because the full model with two streams did not finish within the five minutes we allow a run.
``make model-bad`` runs a copy of each model with one seeded error and passes only when that error is found.

Message model
-------------

Each stream has its ingress, a FIFO of one entry, a ring writer with its two-entry timestamp queue and a ring of
six words. Frames have one or two data words. The filter and the drain are shared. Time advances in ticks, and a
tick is taken only when the core side has nothing left to do, since a commit takes far less than the shortest
frame. A frame lasts one or two ticks from its start event to its trailer, so two ticks stand for one maximum
frame time. Both resets and the stream enable, with its copy on the receive side and the writer's clock gate, are
in the model.

The model checks the following.

- A message that its receiver does not expect in its state is an error (a first word inside a frame, a trailer of
  another frame, a decision nobody waits for, a start event for a queue entry in use).
- The writer writes only words from its commit pointer up to one ring ahead of the read pointer, and the drain
  reads only words between the read pointer and the commit pointer.
- A checker at the port expects every record to be the oldest frame of its stream still owed, with the right
  stamp, length, rule and words in order, and ``drain_last`` on its last word. A frame leaves once or is
  dropped.
- At every choice the chosen record has the oldest stamp among the records committed at that moment, and the
  lower stream wins a tie. Every older record still owed is then still being received and started at most one
  frame time ago, so the stamps on the port step back by at most one frame time.
- Work that waits on the core side or in the drain always has a step that moves it. A liveness property is of
  no use here, since either reset reaches a state with nothing owed.

The two-stream run has frames of one word, only stream 0 sends frames of two ticks, the enable is held,
``rx_rst_n`` stays high and the writer takes each start event and FIFO entry as it is sent. The one-stream run has
all of these. Left out are the status flags other than the filter rule, the length limit, the counters and the
settings other than the enable.

Pipeline model
--------------

The pipeline model holds the writer's pointers (commit, write, release, header and data), the timestamp queue
indexed by the low bit of the frame number, the head registers with their bypass and their loads from the ring,
the port mux that gives writes first, then header loads, then data reads, the SRAM with its read latency and the
capture flip-flops, and the drain's pair compare, take, stale and pending logic, credits and gather stages. Rings
have four words. The environment chooses in every cycle each stream's start event and next FIFO entry, the
filter's decision and the hold. No stream has a third start event before the first of the two is committed or
dropped.

Besides the ownership and port checks of the message model, this model asserts the RTL's own checks (queue
overflow, underflow and frame number, frame order, take only of a loaded head, no more read requests than words,
one writer on the gather at a time). It also checks the choice rule with the exact lag given below, that the first
word of a record committed to an idle drain is on the port within 7 cycles, and the turnaround in the form of the
drain's own assertion. A liveness property asks that every frame can still leave or be dropped. In the
one-stream run the hold can cut a frame that is stuck before its commit, so there the property holds for
committed records only, and the two-stream run has no hold.

The one-stream run drives stream 0 with frames of one or two words and the hold, and a start event may come
after its frame's trailer. Stream 1 stays silent. The two-stream run sends two frames a
stream, stream 1 only frames of one word, has each start event before its frame's first FIFO word, and leaves
out the hold. Because the
frames run out, that run has no deadlock check, only liveness. Left out are ``core_rst_n``, the enable and the
write clock gate (always open), ``drain_ready`` (held high, so the output buffer stays empty), the length limit,
counters, flags and rule number, and the compare between pairs.

Results
-------

``make model`` printed the following with both models as they stand, in 5 minutes 39 seconds with the four
compiles. Every run also reports the cases that its
``cover`` lines ask for (a frame dropped for room, two stamps queued, a head loaded from the ring, a record passed
by a younger one, a request cut by a reset, both heads shown with equal stamps), and none is missed.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``ring_messages``, two streams
     - 1,847,203
     - 8,371,770
     - 83 s
   * - ``ring_messages_one``, one stream
     - 19,910
     - 118,906
     - 1 s
   * - ``ring_pipeline``, one stream
     - 282,924
     - 1,124,208
     - 76 s
   * - ``ring_pipeline_two``, two streams
     - 318,019
     - 923,346
     - 128 s

``make model-bad`` found both seeded errors. When the drain loads a head up to the write pointer instead of the
commit pointer, the message model stops after 26 states on a read of an uncommitted word. When a commit may fill
the head register in the cycle after a take, while header word 1 of the taken record is still to go out, the
pipeline model stops after 1,404 states because the record carries the next frame's header word 1.

Findings
--------

Both models pass with the RTL as it stands. The cases below come from runs made once with one check or constant
changed, to see which rules the design depends on.

The turnaround stated on the interface page does not hold for every record. The drain's own assertion does hold,
which asks for a head shown, with no ring loading one, five cycles before the last word. With the interface's
plain statement as the check, the pipeline model found two cases.

- Stream 0 commits A, of one data word, in cycle 4, and the drain takes it in cycle 7. The stream's next frame B
  commits in cycle 8, while A's header word 0 goes out, so B cannot use the bypass and its header is loaded from
  the ring. A's data read waits behind B's header writes and loads. The port shows A in cycles 11, 12 and 17 and B
  from cycle 20, so two cycles stay idle.
- Stream 1 commits a record of one data word in cycle 10, and stream 0 commits a record in cycle 11 during the
  take of its ring's last record, so stream 0 loads that head from the ring. The ring's pending load holds every
  choice until the head shows. The short record ends in cycle 19 and stream 0's record starts in cycle 23, with
  three idle cycles.

A record that takes part in a choice is one committed at least two cycles before the drain decides. That is
three cycles before ``take`` reaches the writer, or seven cycles before the chosen record's first word at
``drain_data``. With a lag of one cycle the check fails. Two streams start in the same cycle, stream 1 commits in
cycle 4 and stream 0 in cycle 5, and in cycle 6 the drain picks stream 1, although stream 0 wins the tie.

The writer's clock gate must open on ``sof_valid``, as ``tap_ring_writer`` does. Without it the message model
stalls. Software sets a stream's enable, the receive side loads it, and software clears it again. The receive
side, still on the old copy, starts a frame, and its start event comes while the write clock is stopped and is
lost. The first word opens the gate and is written, and the trailer waits for a stamp that never comes.

The drain must not choose while a ring still loads a committed header (``pending_any``). Without that wait the
message model picks ring 1's record while ring 0 holds an older record behind the one just taken.

The first version of the writer wrote header word 0 from the queue entry when the trailer reached the FIFO head,
without a check that the stamp had come. The pipeline model then assumed the start event ahead of the trailer.
The writer now keeps the trailer at the FIFO head until its stamp is queued, and the one-stream run lets the
start event come after the trailer.

The seeded errors give two more testbench cases. A head loaded up to the write pointer reads a header that is
not committed. A commit in the cycle after a take, on the same stream, must not change header word 1 of the taken
record.

Rules for the specification
---------------------------

These are the choices that the models had to make, and the specification must state them.

1. A record takes part in a choice when its commit came at least two cycles before the drain decides (seven
   cycles before the chosen record's first word on the port). A record committed later waits for the next
   choice. Ties go to the lower stream.
2. The drain makes no choice while any ring holds a committed record whose header is not yet in its head
   registers.
3. A record follows the last word of the one before with at most one idle cycle when its head is shown, and no
   ring loads a header, five cycles before that last word. A record committed during the take of the previous
   record of its ring is loaded from the ring and takes 12 cycles from commit to the port, so a short record ahead
   of it leaves idle cycles (two and three in the cases above).
4. When the drain is idle, the first word of a record is on the port at most seven cycles after its commit.
5. A trailer waits at the FIFO head until its frame's stamp is in the queue, and only then is header word 0
   written or the frame dropped. The start event may therefore cross after the trailer.
6. At most two frames of a stream are between their start event and their commit or drop, so the two-entry queue
   never overflows. A commit must therefore finish within one shortest frame and gap.
7. The writer takes no FIFO entry of the next frame until the current frame is committed or dropped. The trailer
   stays at the FIFO head until the filter's decision.
8. A frame is dropped when one of its words would reach a word not yet released. The read side releases data
   words as it reads them and header words once they are in the head registers.
9. The hold drops every frame not yet committed, a frame waiting for its decision included, and empties the
   queue. The decision of a request cut by the hold is discarded, and the next trailer waits for it.
10. The write clock gate stays open while the stream is enabled or a start event, a FIFO entry, a queued stamp, a
    request, a frame or a counter pulse is pending.

Open points
-----------

A run of very short frames, each cut by the next start, can bring more than two start events to a writer before
its first commit, and rule 6 then fails. Neither model has such a run, so the ingress must prevent it or the
writer must handle it. ``core_rst_n`` is only in the message model, and ``drain_ready`` back-pressure is in
neither.
