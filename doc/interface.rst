Harrisite-TAP interface
=======================

This is what the block shows at its ports and registers. A testbench written from this page alone must be able to
check every record, register and response. Where two requests can meet on one address or resource, the outcome is
given, or the order is said to be free.

Ports
-----

All ports are on ``harrisite_tap``. Inputs are sampled and outputs change on the rising edge of the clock in the
table, and only there, except that ``axi_rst_n`` clears the AXI4-Lite outputs at once (see Resets). Every port is
registered inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 125 MHz, or 115 MHz in the lower grade (see Time)
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two, rising with every other ``core_clk`` rising edge
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock of the PHY cluster, 125 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``axi_rst_n``, ``rx_rst_n``
     - in
     - 1
     - any
     - resets, active low, asserted asynchronously, released through synchronizers inside the block
   * - ``rx_data``
     - in
     - 64
     - ``rx_clk``
     - received byte of stream *s* in bits 8\ *s*\ +7 to 8\ *s*
   * - ``rx_valid``, ``rx_start``, ``rx_error``
     - in
     - 8
     - ``rx_clk``
     - bit *s* belongs to stream *s*: byte valid, first byte of a frame, receive error
   * - ``drain_data``
     - out
     - 64
     - ``core_clk``
     - record word
   * - ``drain_valid``, ``drain_first``, ``drain_last``
     - out
     - 1
     - ``core_clk``
     - word valid, first word of a record, last word of a record
   * - ``drain_ready``
     - in
     - 1
     - ``core_clk``
     - the memory writer takes the word
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - byte addresses; bits 1 and 0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``pps_in``
     - in
     - 1
     - asynchronous
     - 1PPS from the chip's time reference; its rising edge marks a second
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, shift clocks
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - scan chain outputs; tied low in the RTL until the chains are stitched

Streams
-------

Stream 2\ *L* is side A and stream 2\ *L*\ +1 side B of link *L*. Links 0 and 1 run 1000BASE-T1 (streams 0 to 3, one
byte every ``rx_clk`` cycle), links 2 and 3 run 100BASE-T1 (streams 4 to 7, one byte every ten cycles). The hardware
treats every stream alike.

A frame begins with a byte that has ``rx_valid`` and ``rx_start`` high. The first byte is the first byte of the
destination address and the last four bytes are the FCS. Bytes with ``rx_valid`` low are ignored, whatever
``rx_start`` and ``rx_error`` show. A frame ends when more than GAP\ *s* ``rx_clk`` cycles have passed without a valid
byte, or when a byte with ``rx_start`` arrives, which closes the old frame as truncated and opens a new one.

A start that comes fewer than 32 ``rx_clk`` cycles after the previous start that was taken is not taken as a start.
Inside a frame its byte is an ordinary byte of that frame. Between frames it is discarded with the bytes that follow
it, up to the next start. This only affects frames that the PHY cut after a few bytes, since a legal frame with its
gap lasts at least 84 cycles at 1000BASE-T1.

A stream accepts frames only while its enable is set. After the enable is set, bytes are discarded until the next
``rx_start``. A frame in progress when the enable is cleared is completed and logged, and no further frame is
accepted. The same holds after a reset: the stream waits for ``rx_start`` once its settings are loaded again.

The FCS is checked over the whole frame (CRC-32 of IEEE 802.3, residue ``0xC704DD7B``). A frame that fails is logged
with its FCS error flag set, and so is every frame of fewer than 4 bytes.

A record is complete inside the block within 1.2 us of its frame's end, unless the ring is full. A frame that ends on
the gap count ends GAP\ *s* + 1 cycles after its last byte.

Records
-------

Every accepted frame that is not dropped becomes one record on the drain port: two header words followed by the
frame, padded to whole words with zero bytes. Frame byte *i* is in bits 8(*i* mod 8)+7 to 8(*i* mod 8) of data word
*i* div 8. A frame of *N* bytes gives a record of 2 + ceil(*N*/8) words.

.. list-table:: Header word 0
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - seconds, bits 31 to 0
   * - 31:30
     - zero
   * - 29:0
     - nanoseconds

.. list-table:: Header word 1
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - seconds, bits 47 to 32
   * - 47:32
     - frame length in bytes, FCS included
   * - 31:27
     - zero
   * - 26:24
     - stream number
   * - 23:20
     - zero
   * - 19:16
     - filter rule: 15 (no match) when any of bits 2:0 is set; otherwise the lowest-numbered rule that matched, or
       15 for no match
   * - 15:3
     - zero
   * - 2
     - truncated: the next ``rx_start`` came inside the frame
   * - 1
     - receive error: ``rx_error`` was high on at least one valid byte of the frame
   * - 0
     - FCS error

The timestamp is the local time (see Time) at the ``rx_clk`` edge that sampled the frame's first byte at the
block's pins, within 9 ns either way. The start of a frame reaches the time unit through a two-flop synchronizer
into ``core_clk``, so the stamp depends on where the start falls between two ``core_clk`` edges, and a start that
lands close to a ``core_clk`` edge may be taken one cycle later. The block takes a fixed offset of 16 ns off the
local time for the path (12 ns up to release 2.0) and keeps whole nanoseconds. The error of a stamp is the stamp
less the local time after the last ``core_clk`` edge before that ``rx_clk`` edge:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` and increment
     - ``rx_clk`` edge after the last ``core_clk`` edge
     - start taken in time
     - start taken a cycle later
   * - 125 MHz, 8 ns written after reset
     - any time
     - 0 ns
     - +8 ns
   * - 115 MHz, 8.695652 ns (the reset value)
     - less than 1.39 ns
     - -8.3 to -7.3 ns
     - +0.4 to +1.4 ns
   * - 115 MHz, 8.695652 ns (the reset value)
     - 1.39 ns or more
     - +0.4 to +1.4 ns
     - never

The error is therefore 0 to +8 ns at 125 MHz and -8.3 to +1.4 ns at 115 MHz. At 115 MHz the local time has a
fraction, which the stamp drops, so each figure there spans 1 ns. The last row rests on the layout: the first stage
of the synchronizer must take, at a ``core_clk`` edge, every change of the frame number launched by an ``rx_clk``
edge 1.39 ns or more before it (the plan, section Release 2.1: the 125 MHz speed grade). For example, at 125 MHz a
frame whose first byte is sampled 3 ns after a ``core_clk`` edge at which local time became 1000.000000800 carries
1000.000000800, or 1000.000000808 when its start was taken a cycle later. With release 2.0's offset of 12 ns the
errors would be +4 and +12 ns at 125 MHz, so release 2.0 must not run at 125 MHz.

Every frame is logged whether or not a rule matches it. The filter only tags the record.

A damaged frame (truncated, receive error or FCS error) carries rule 15 whatever the rules match, since the
window bytes of such a frame can't be trusted and software selects frames by their tag. This holds from release
1.3 on. Releases 1.0 to 1.2 tag a damaged frame by its window like any other, and their ID register reads
``0x48540001``.

A frame is dropped, and counted in DROPS\ *s*, when its record does not fit in the free part of the stream's ring
(512 words), when it is longer than 2040 bytes, or when a reset cuts it (see Resets). A dropped frame leaves
nothing on the port. A frame is never split or delivered twice.

Drain port
----------

The port uses valid and ready. A word moves in a cycle where ``drain_valid`` and ``drain_ready`` are both high. While
``drain_valid`` is high and ``drain_ready`` is low, ``drain_valid``, ``drain_data``, ``drain_first`` and
``drain_last`` hold their values, except at a core reset (below). ``drain_first`` marks header word 0 and ``drain_last`` the last frame word. Records
never interleave.

The drain chooses, among the streams that have a complete record waiting, the record with the oldest header
timestamp, and the lower stream number on equal timestamps. Only records already complete at the moment of choice
take part, so a long frame that completes late goes out after shorter frames that started after it. The timestamps
on the port can therefore step back, by at most the duration of one 2040-byte frame at 100BASE-T1 (about 165 us).
The memory writer must not assume rising timestamps. Across the wrap of the seconds at 2^48 the order is free.

The drain chooses the next record once every word of the current record has been read from its SRAM and at most six of
them are still to leave the port, and never less than 3 cycles after the previous choice. The choice comes at least 5
cycles before the chosen record's first word on the port, and exactly 5 when the drain was idle. A record takes part
when it was committed at least 2 cycles before the choice. While ``drain_ready`` is low, a chosen record waits, and a
record committed after the choice goes to a later choice even if it is older. No choice is made while a ring is still
loading a committed header into its head registers, so the order rule holds against every record that the drain could
have seen.

With ``drain_ready`` held high, when the next record's header is already in its head registers five cycles before the
last word of the current record, at most one cycle without ``drain_valid`` falls between the two records, or at most
two after a record of three or four words whose ring has a further record waiting. A record that was committed while
its ring was being taken has its header read back from the ring and reaches the port up to 12 cycles after its commit,
and a ring that has a further record waiting pauses for two cycles after that record's header words. When the drain is
idle, the first word of a record leaves within 7 ``core_clk`` cycles of its commit inside the block.

At a core reset, ``drain_valid`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls (the fourth when
the fall comes within the first stage's capture window before an edge). Until then the port carries only whole words
of records that the drain had already taken from their rings, which the memory writer may take. A record is cut where
``drain_valid`` falls, and the next ``drain_first`` begins a new record.

The drain moves at most one word a cycle, 8.0 Gb/s at 125 MHz and 7.36 Gb/s at 115 MHz, against a combined line
rate of 4.4 Gb/s.

Register map
------------

Registers are 32 bits wide at word addresses. A write changes only the byte lanes whose ``s_axi_wstrb`` bit is set.
Unused bits read as zero and ignore writes. A read or write of an address that is not in the table is answered with
SLVERR, and a read of it returns zero. A write to a read-only register is ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x000``
     - ID
     - RO
     - ``0x48540003``
     - block identifier (``0x48540002`` in releases 1.3 and 2.0, ``0x48540001`` in releases 1.0 to 1.2)
   * - ``0x004``
     - CONTROL
     - RW
     - 0
     - bits 7:0, stream enables
   * - ``0x008``
     - FILTER_OFFSET
     - RW
     - 12
     - bits 10:0, byte offset of the filter window in the frame
   * - ``0x00C``
     - STATUS
     - RO
     - 1
     - bit 0: a settings update is being loaded into the receive side of some stream (after a reset, the copy of
       the registers' values)
   * - ``0x010``
     - COUNTER_CLEAR
     - WO
     -
     - bit *s* clears FRAMES\ *s*, bit 8+\ *s* clears DROPS\ *s*, bit 16+\ *s* clears FCS_ERRORS\ *s*; reads 0
   * - ``0x020`` + 4\ *s*
     - GAP\ *s*
     - RW
     - 8 (*s* < 4), 16
     - bits 7:0, idle ``rx_clk`` cycles that a frame may contain
   * - ``0x100``
     - RULE_VALUE_LO
     - RW
     - 0
     - shadow value, window bytes 3 to 0
   * - ``0x104``
     - RULE_VALUE_HI
     - RW
     - 0
     - shadow value, window bytes 7 to 4
   * - ``0x108``
     - RULE_MASK_LO
     - RW
     - 0
     - shadow mask, window bytes 3 to 0; a 1 compares that bit
   * - ``0x10C``
     - RULE_MASK_HI
     - RW
     - 0
     - shadow mask, window bytes 7 to 4
   * - ``0x110``
     - RULE_APPLY
     - WO
     -
     - bits 3:0 rule number *n*, bit 8 enable: copies the four shadow registers and the enable into rule *n*; reads 0
   * - ``0x114``
     - RULE_ENABLED
     - RO
     - 0
     - bit *n* set while rule *n* is enabled
   * - ``0x200``
     - TIME_CTRL
     - RW
     - 0
     - bit 0 capture (write 1, reads 0), bit 1 load at the next 1PPS (reads 1 until loaded), bit 2 load now (reads 0)
   * - ``0x204``
     - TIME_NS
     - RO
     - 0
     - captured nanoseconds
   * - ``0x208``
     - TIME_SEC_LO
     - RO
     - 0
     - captured seconds, bits 31:0
   * - ``0x20C``
     - TIME_SEC_HI
     - RO
     - 0
     - captured seconds, bits 47:32 in bits 15:0
   * - ``0x210``
     - SET_NS
     - RW
     - 0
     - bits 29:0, nanoseconds to load
   * - ``0x214``
     - SET_SEC_LO
     - RW
     - 0
     - seconds to load, bits 31:0
   * - ``0x218``
     - SET_SEC_HI
     - RW
     - 0
     - seconds to load, bits 47:32 in bits 15:0
   * - ``0x220``
     - INCR_NS
     - RW
     - 8
     - bits 7:0, whole nanoseconds of the nominal increment
   * - ``0x224``
     - INCR_FRAC
     - RW
     - ``0xB21642C8``
     - fraction of the nominal increment, in units of 2^-32 ns
   * - ``0x228``
     - SERVO_CTRL
     - RW
     - 0
     - bit 0 enable, bits 7:4 proportional shift KP, bits 11:8 integral shift KI
   * - ``0x22C``
     - SERVO_ERROR
     - RO
     - 0
     - phase error *e* of the last 1PPS, signed nanoseconds
   * - ``0x230``
     - SERVO_INTEGRAL
     - RO
     - 0
     - servo integral, signed nanoseconds
   * - ``0x234``
     - PPS_NS
     - RO
     - 0
     - local nanoseconds at the last 1PPS event
   * - ``0x238``
     - PPS_SEC_LO
     - RO
     - 0
     - local seconds, bits 31:0, at the last 1PPS event
   * - ``0x23C``
     - INCR_EFF_NS
     - RO
     - 8
     - whole nanoseconds of the increment in use
   * - ``0x240``
     - INCR_EFF_FRAC
     - RO
     - ``0xB21642C8``
     - fraction of the increment in use
   * - ``0x300`` + 4\ *s*
     - FRAMES\ *s*
     - RO
     - 0
     - records committed for stream *s*
   * - ``0x320`` + 4\ *s*
     - DROPS\ *s*
     - RO
     - 0
     - frames of stream *s* dropped
   * - ``0x340`` + 4\ *s*
     - FCS_ERRORS\ *s*
     - RO
     - 0
     - frames of stream *s* with the FCS error flag (a bad FCS or fewer than 4 bytes), logged or dropped

Counters count up by one for each event and wrap at 2^32.

Receive settings
^^^^^^^^^^^^^^^^

CONTROL, FILTER_OFFSET and GAP\ *s* are held in the core domain and copied to the receive side of each stream. A write
to any of them sends a copy of all three to every stream, and so does the end of either reset (see Resets), so the
receive side always ends up with the values that the registers read. Each stream takes every copy into a waiting stage
as soon as it arrives, and loads the waiting copy only between frames or at a start that truncates a frame, so a frame
in progress finishes with the settings it started with. A copy reaches a stream that is between frames within 1 us of
the write or of the end of the reset, and a stream that is inside a frame within 1 us of that frame's end. A copy that
is still waiting when another write comes is replaced by the newer values within 1 us of the newer write. STATUS bit 0
reads 1 from a write, and after a reset, until every stream has loaded the newest copy. Software that needs to know
that a change has taken effect polls STATUS.

Filter
^^^^^^

The window is the eight frame bytes starting at FILTER_OFFSET: window byte *i* is frame byte FILTER_OFFSET + *i*,
and the rule's bits 8\ *i*\ +7 to 8\ *i* (LO for *i* < 4, HI for the rest) compare with it. Rule *n* matches when it
is enabled, the frame has all eight window bytes (its length is at least FILTER_OFFSET + 8, FCS bytes counted), and
every bit set in the mask equals the value. A frame shorter than that matches no rule. Each frame gets exactly one
decision, and the header reports the lowest-numbered matching rule. The block has RULES = 4 rules, numbered 0 to 3;
RULE_APPLY with a number of 4 or more is ignored, and RULE_ENABLED bits 11 to 4 read 0.

Time
^^^^

Local time has 48 bits of seconds, 30 bits of nanoseconds and 32 bits of fraction. Every ``core_clk`` cycle it
advances by the increment in use; nanoseconds wrap from 999,999,999 to 0 and carry into the seconds. After a core
reset it starts at zero with the increment INCR_NS.INCR_FRAC, and it first advances on the third ``core_clk`` edge
after ``core_rst_n`` rises. The local time at an instant is the value after the last ``core_clk`` edge.

- Capture: writing TIME_CTRL bit 0 copies into TIME_NS, TIME_SEC_LO and TIME_SEC_HI the local time after the fifth
  ``core_clk`` edge from the ``axi_clk`` edge that accepts the write.
- Load now: writing TIME_CTRL bit 2 sets the local time to SET_SEC.SET_NS with a zero fraction.
- Load at 1PPS: writing TIME_CTRL bit 1 arms a load. At the next 1PPS event the local time is set to SET_SEC, SET_NS
  plus 26 ns with a zero fraction. The 26 ns is the synchronizer's latency of three core cycles at 115 MHz. The bit
  then reads 0. Software must keep SET_NS below 999,999,974.
- 1PPS event: ``pps_in`` passes a two-flop synchronizer, and a rising edge is seen as one event on the third
  ``core_clk`` edge after the pin edge, or on the fourth when the pin edge comes less than 2.0 ns before a
  ``core_clk`` edge and the first stage misses it. Each event that does not load the time stores the local time in PPS_NS
  and PPS_SEC_LO. An event that loads the time changes nothing else.

The servo acts on every event that does not load the time. With PPS_NS = *t*, the phase error is *e* = *t* - 26, less 10^9 when *e* is at
least 5 x 10^8. SERVO_ERROR takes *e* whether or not the servo is enabled. With the servo enabled,

- SERVO_INTEGRAL becomes *I* = *I* + *e*, saturated to the signed 32-bit range;
- the correction is *c* = (*e* shifted left by KP) + (*I* shifted left by KI), saturated to the signed 32-bit range;
- the increment in use becomes INCR_NS.INCR_FRAC - *c*, where *c* is in units of 2^-32 ns.

A positive error means local time is ahead, so the increment falls. With the servo disabled, SERVO_INTEGRAL is 0 and
the increment in use is INCR_NS.INCR_FRAC, and a write to INCR_NS or INCR_FRAC takes effect at once. With it enabled,
the increment in use changes only at an event, on the seventh ``core_clk`` edge after it. Software keeps SET_NS below
10^9 for a load now, and INCR_NS.INCR_FRAC at least 0.5 ns away from 0 and from 256 ns, because a load now of a
larger SET_NS and a correction that takes the increment in use out of its 40 bits are not defined.

The increment resets to the 115 MHz period. At 125 MHz software writes INCR_NS = 8 and INCR_FRAC = 0 after every
core reset, before it loads the time or enables the servo. The servo cannot make up the difference, because its
correction is at most 2^31 units of 2^-32 ns (0.5 ns a cycle), against the 0.695652 ns between the two periods.

A load at 1PPS counts the synchronizer as 26 ns, but at 125 MHz its three cycles are 24 ns. After a load the local
time at the pin edge of the pulse is therefore SET_SEC, SET_NS plus 2 ns, and it stays 2 ns ahead, since the servo
aims at PPS_NS = 26, the same instant. At 115 MHz the lead is 26 - 3 x 8.695652 = -0.087 ns, well within a
nanosecond. Here the local time at the pin edge is the local time after the last ``core_clk`` edge before it, as for
a timestamp.

At 125 MHz the driver subtracts 2 ns from every header timestamp and every captured time (TIME_NS, TIME_SEC_LO and
TIME_SEC_HI). It loads the time as at 115 MHz, and PPS_NS and SERVO_ERROR keep their meaning, so PPS_NS reads about
26 and SERVO_ERROR about 0 once the servo has settled. For example, with SET_SEC = 1000 and SET_NS = 0 loaded at the
pulse that marks second 1000, a frame whose first byte is sampled in the same ``core_clk`` cycle as the pulse's pin
edge carries 1000.000000002 (or 1000.000000010 when its start was taken a cycle later), and the driver reports
1000.000000000 (or 1000.000000008).

AXI4-Lite slave
^^^^^^^^^^^^^^^

The slave takes one write (address and data together) and one read at a time. ``s_axi_awready`` and ``s_axi_wready``
rise together once both valids are high. A response waits for its ready. The next transaction on a channel is not
accepted before the response of the last one has been taken.

Collisions:

- A read and a write accepted in the same ``axi_clk`` cycle: the write takes effect first, and a read of the same
  register returns the new value.
- A read accepted after a write to the same register, before the write's response: the read returns the value that
  the write left.
- A counter increment in the cycle of its clear: the counter reads 1 afterwards. An increment is never lost.
- A register write in the same cycle as a settings copy being loaded: the newer values are copied next.
- RULE_APPLY while a frame is being judged: the decision uses either the old rule or the new one as a whole, never
  a mixture; which one is free.
- A write to SET_* while a load at 1PPS is armed: the values at the moment of the event are loaded.
- Capture and a load now in one write: the capture takes the time before the load.
- A load now in the cycle of a 1PPS event: the load now wins, the event counts as one that loads the time, and an
  armed load at 1PPS ends with it (TIME_CTRL bit 1 reads 0).
- RULE_APPLY acts when its byte lane 0 is written, and takes the enable from lane 1 (0 when lane 1 is not strobed).
  COUNTER_CLEAR and TIME_CTRL act only on the lanes that are strobed. Writing 0 to TIME_CTRL bit 1 does not disarm a
  load.

Starts of frames on several streams in one cycle are independent: each stream has its own path and timestamp.

The writer and the drain share each stream's SRAM port. Writes go first, and a read waits. This is not visible at
the port beyond the bounds given under Drain port.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Every reset must be
held low for at least 200 ns, which covers two cycles of every clock's synchronizer on both sides of each crossing.
The clocks keep running during every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what stays
   * - ``core_rst_n``
     - every register, counter, rule and ring; local time; the drain port (see Drain port); the receive side of every
       stream is held until both resets are released; a frame in progress is lost without a count
     - nothing of the core domain
   * - ``rx_rst_n``
     - the receive side of every stream; a frame in progress is dropped and counted in DROPS\ *s* only (not in
       FCS_ERRORS\ *s*), except that one whose first byte came less than 48 ns before the reset may be lost without a
       count, because its start has not yet crossed to the core side; a frame that has ended but whose record is not
       yet complete is logged, or dropped and counted so
     - registers, counters, rules, rings and records already complete; local time
   * - ``axi_rst_n``
     - the AXI4-Lite slave; a transaction under way gets no response. A write under way may or may not take effect,
       and never in part.
     - every register and the whole data path

After ``core_rst_n`` or ``rx_rst_n`` ends, each stream loads the settings of its registers (see Receive settings) and
then waits for ``rx_start``.

``axi_rst_n`` is the reset of the AXI4-Lite interface, asserted for master and slave together as AXI gives it. It
clears the slave's outputs at once, and the slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low
while it lasts. A ``core_rst_n`` reaches the readies through a synchronizer in ``axi_clk``. They are low from the
third ``axi_clk`` edge after ``core_rst_n`` falls (the fourth when the fall comes within the first stage's capture
window before an edge) until the slave accepts again after the release. The slave accepts a transaction within 16
``axi_clk`` cycles after both resets are released.

The slave itself is not in reset during ``core_rst_n``, so every transfer that it takes gets one response, and
every response is whole: OKAY with the register's whole value, or SLVERR with zero read data. The responses take a
``core_rst_n`` through the same synchronizer as the readies. A response that the slave loads at the first or second
``axi_clk`` edge after ``core_rst_n`` falls (up to the third when the fall comes within the first stage's capture
window) carries what the register bank answered before the reset, which can be OKAY. From the third edge (the fourth)
on, a transaction that the slave had accepted before the fall, and one that it takes after the fall, are answered
with SLVERR, and a read so answered returns zero. A write accepted before the fall leaves its register at the reset
value whatever its response, and one taken after the fall changes no register. A response that is already valid on
the port when the core reset comes keeps its OKAY, since AXI does not let a valid response change.

Clock gates
-----------

Each stream has two clock gates, placed in the RTL. Neither shows at the ports, since every flip-flop behind a
closed gate would keep its value anyway. In functional operation a gate is open while one of the conditions in the
table holds, and closed otherwise.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - what it clocks
     - open while
   * - ``gen_stream[s].u_ingress.u_clock_gate``
     - ``rx_clk``
     - the frame logic of stream *s* and the write side of its FIFO
     - the enable that the stream has loaded (see Receive settings) is set, a frame is open, the receive side is held
       by a reset (until the first ``rx_clk`` edge after it), or a last word or trailer waits for room in the FIFO
   * - ``gen_stream[s].u_writer.u_write_gate``
     - ``core_clk``
     - the write side of ring writer *s*: frame state, filter request, timestamp queue and counter pulses
     - CONTROL bit *s* is set, a frame is in progress, a filter request waits for its decision, a timestamp is queued,
       drop counts are owed, a counter pulse is out, the FIFO shows an entry, a start of frame arrives, or the core
       side is held by ``rx_rst_n``

So a stream whose enable is clear has both gates closed once its last frame is logged and counted. Frames on its
pins keep them closed, because the pin and byte registers that discard them run on the free ``rx_clk``. The read
side of the writer (head register, SRAM reads and words towards the drain) runs on the free ``core_clk``, so records
already committed still leave the port. In the ``shift`` mode ``scan_en`` holds every gate open.

Scan
----

In the ``shift`` mode all three clocks run at 20 MHz, ``test_mode`` and ``scan_en`` are 1, the clock gates are held
open and the reset synchronizers are bypassed. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``, each of
flip-flops of one clock only. In functional operation ``test_mode`` and ``scan_en`` are 0.
