Anchovy-ARC interface
=====================

Anchovy-ARC has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``. Every input is sampled at the rising
edge of ``clk`` and every output changes only after a rising edge. In this document edge *n* begins cycle *n*, and a
value that is "on" a port in cycle *n* is sampled at edge *n* + 1. The parameter ``TAPS`` (4 to 6) sets the number of
equalizer taps. The design is built with ``TAPS`` = 6.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 889 ps in operation and 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low. See `Reset`_.
   * - ``smp_valid``
     - in
     - 1
     - west
     - A sample word is on ``smp_data``. There is no ready; the block accepts every word outside reset.
   * - ``smp_data``
     - in
     - 52
     - west
     - Four lanes. Lane *k* is bits [13k+12:13k], {overrange, sample[11:0]}, with the sample in two's complement. Lane 0
       holds the oldest sample of the word.
   * - ``out_valid``
     - out
     - 1
     - east
     - A corrected word is on ``out_data`` and ``out_range``.
   * - ``out_data``
     - out
     - 64
     - east
     - Four lanes of 16-bit two's complement samples. Lane *k* is bits [16k+15:16k], lane 0 the oldest.
   * - ``out_range``
     - out
     - 6
     - east
     - Range tag of the output word.
   * - ``msg_in_valid``, ``msg_in_data``, ``msg_in_ready``
     - in, in, out
     - 1, 64, 1
     - south
     - Request words. A word transfers at an edge where ``msg_in_valid`` and ``msg_in_ready`` are both 1.
   * - ``msg_out_valid``, ``msg_out_data``, ``msg_out_ready``
     - out, out, in
     - 1, 64, 1
     - south
     - Response words. A word transfers at an edge where ``msg_out_valid`` and ``msg_out_ready`` are both 1.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Held at 0 in operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - Scan chain inputs and outputs. ``scan_out`` is 0 in the RTL and is connected by scan insertion.
   * - ``fe_ser_clk``, ``fe_ser_data``, ``fe_ser_frame``
     - out
     - 1 each
     - north
     - Serial link to the front end, wired straight to the PHY.
   * - ``fe_ser_settled``
     - in
     - 1
     - north
     - Settled line from the front end, wired straight to the PHY, which synchronizes it.

Every functional port is registered inside the block edge, and no combinational path runs from an input port to an
output port. ``msg_in_ready`` comes straight from a register, and ``msg_out_ready`` goes straight into one.

Sample path
-----------

The block accepts a word at every edge where ``smp_valid`` is 1, outside reset (see `Reset`_). Each accepted word is
tagged with the range in effect at the front end when it was taken (see `Tag switch`_), and is delayed in the look-ahead
buffer by *D* accepted words. The buffer and the equalizer advance by one word for each accepted input word and never
stall, so ``out_valid`` repeats the pattern of ``smp_valid`` after a fixed latency. Word *w* leaves on ``out_data``
exactly ``OUT_LATENCY`` cycles after word *w* + *D* is accepted, where ``OUT_LATENCY`` is a constant of the design, 10
cycles, so word *w* + *D* on ``smp_data`` in cycle *c* puts word *w* on ``out_data`` in cycle *c* + 11. With
``smp_valid`` held at 1, four samples leave per cycle.

A word is emitted only if both of these hold.

* It was taken in a known range, which is every word accepted at or after the switch of the reset command (see
  `Reset`_). Words accepted before that switch are marked unknown.
* It was accepted at or after the last change of *D*, or after the last reset.

A word that is not emitted produces no ``out_valid`` pulse, and in the equalizer it counts as a word of zero samples.

Equalizer
~~~~~~~~~

Number the accepted samples in order, so that lane *j* of word *w* is sample *m* = 4\ *w* + *j*, and let *x*\ [*m*] be its
12-bit two's complement value, with 0 for samples of a word that is not emitted. Let *r*\ (*m*) be the tag of the word that
holds sample *m*, and *c*\ :sub:`t`\ (*r*) be bits [16t+15:16t] of the coefficient word of range *r*, read as a signed
16-bit number. The corrected sample is

   *y*\ [*m*] = sat16( ( sum over *t* = 0 .. ``TAPS`` - 1 of *c*\ :sub:`t`\ (*r*\ (*m* - *t*)) \* *x*\ [*m* - *t*] + 512 ) >> 10 )

where >> is an arithmetic shift and sat16 clamps to the range -32,768 to 32,767. A coefficient of 16,384 therefore has a
gain of 16 from the 12-bit input to the 16-bit output. Each tap uses the coefficient set of the range in which its own
sample was taken, so the output stays continuous across a range switch. Samples before the first emitted word after a
reset or a change of *D* are 0. ``out_range`` carries the tag of the output word.

Overload detector
~~~~~~~~~~~~~~~~~

The magnitude of a sample is its absolute value, 0 to 2,048. A lane is over ``THR_HIGH`` when its overrange bit is 1 or
its magnitude is greater than ``THR_HIGH``, and over ``THR_LOW`` in the same way. A word is over a threshold when any of
its lanes is.

The detector counts accepted words in windows of ``WINDOW_LENGTH`` + 1 words. At the end of each window it copies the
number of words over each threshold into ``OVER_COUNT`` and increments ``WINDOW_COUNT``. When the last word of a window
is on ``smp_data`` in cycle *c*, both registers hold that window's figures from edge *c* + 3. A window is quiet when
none of its words was over ``THR_LOW``. The current window is discarded, without a copy, and a new one starts

* at reset,
* at a write to the ``WINDOW`` register, with the word given in `Where requests meet`_, and
* at the first word that carries a new tag after a range change.

Ranging controller
~~~~~~~~~~~~~~~~~~

The controller holds the range *R*, 0 to 63, where a higher range means more attenuation. *R* is 0 after reset. It is
idle or busy. While idle and with ``RANGE_EN`` set, it starts a change in two cases.

* Attack. A word over ``THR_HIGH`` sets *R* to *R* + 1. At *R* = 63 nothing happens.
* Release. When the number of consecutive quiet windows reaches ``RELEASE`` + 1, *R* becomes *R* - 1 and the count
  restarts. At *R* = 0 nothing happens and the count restarts.

A ``WINDOW`` write keeps the quiet count. When the count already meets a lowered ``RELEASE``, the next quiet window
completes the release.

An attack takes precedence over a release in the same cycle. A change sends the command {*R*, attenuator step, IF gain
step} of range-table entry *R* to the PHY with ``cmd_valid`` for one cycle. For an attack, the word over ``THR_HIGH`` that
is on ``smp_data`` in cycle *c* has its command latched by the PHY at edge *c* + 6. This is the ranging latency of six
cycles. A release is latched at most eight cycles after the last word of the window that completed the count.

The controller is busy from the command until all three of these hold.

#. The settled handshake has finished. ``settled`` must first be seen low, within ``FALL_TIMEOUT`` cycles after the
   latch edge *L*, and then high, within ``RISE_TIMEOUT`` cycles after it was seen low. If either does not happen in
   time, the handshake finishes with a timeout. A ``settled`` that is still high from the previous change does not
   count. A handshake finishes at the edge that samples ``settled`` high, or at its deadline on a timeout, which is
   edge *L* + ``FALL_TIMEOUT`` for a missing fall and ``RISE_TIMEOUT`` edges after the edge that first sampled
   ``settled`` low for a missing rise.
#. The tag has switched.
#. The first word with the new tag has reached the controller.

While busy, the controller ignores words over ``THR_HIGH`` and quiet windows, so measurements taken at the old range
never start a second change. The quiet count restarts at 0 when the controller becomes busy and stays at 0 while busy.
The first word with the new tag is the first word that can start an attack, with the same latency of six cycles.
When the handshake finishes last, at edge *H*, words on ``smp_data`` from cycle *H* - 2 on can start an attack.
Clearing ``RANGE_EN`` stops new changes but lets a change in progress finish. While ``RANGE_EN`` is clear the quiet
count runs, and restarts when it reaches ``RELEASE`` + 1.

Tag switch
~~~~~~~~~~

The tag of a word is the range in effect at the front end when the word was taken. The front end's attenuator and gain
change a fixed time after the PHY latches a command, and samples reach the west pins after the ADC and transport
latency, so the tag switches at a fixed delay after the latch. When the PHY latches a command at edge *L*, every word
on ``smp_data`` in cycle *L* + ``TAG_DELAY`` or later carries the new range. Words before keep the old tag. The system
calibrates ``TAG_DELAY`` to the attenuator's step delay plus the ADC and transport latency. The ``settled`` flag only
confirms the change and ends the busy state.

A change is late when it is an attack and the larger of its settle time and ``TAG_DELAY`` exceeds *D* - 6 cycles. The
overload word then reaches the equalizer before the change has landed, which the buffer depth is meant to prevent.

Range log
~~~~~~~~~

Each change, the reset command included, writes one entry to the range log when its settled handshake finishes. The
log holds up to 256 entries, oldest first. A change that finds the log full is dropped, counted in ``LOG_STATUS`` and
flagged in ``STATUS``. Entries leave only by a write to ``LOG_POP``. A pop and a new entry in the same cycle are applied
pop first, so the entry is kept whenever the pop frees room.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [63:36]
     - Timestamp, the cycle count at the latch edge, modulo 2\ :sup:`28`. The cycle count is 0 at the second edge
       after the edge that first samples ``rst_n`` high, so the reset command logs 1. The difference of two timestamps
       is the number of cycles between the two latch edges.
   * - [35:30]
     - New range.
   * - [29:24]
     - Old range. The reset command logs 0.
   * - [23:12]
     - Settle time, the number of cycles from the latch edge to the edge at which the block samples ``settled`` high
       after having sampled it low, saturating at 4,095. A timeout logs 4,095.
   * - [11:2]
     - ``TAG_DELAY`` in effect for the change.
   * - [1]
     - Late.
   * - [0]
     - Timeout.

Histogram
~~~~~~~~~

While ``HIST_EN`` is set, each accepted word adds one to a count of each of its four lanes. The bin of a sample is
min(magnitude >> 5, 63), and a sample with its overrange bit set goes into bin 63. Counts are 64 bits wide. Each lane has
two banks of 64 counts. One bank counts and the other is frozen and can be read. A swap, requested through ``HIST_CTRL``,
first clears the frozen bank while counting goes on in the active bank, and then exchanges the two at a word boundary.
After a swap the frozen bank holds exactly the counts of the words accepted between the previous exchange (or the end of
reset) and this one, so every counted sample lands in exactly one bank. Readout does not change the counts. Both banks
are cleared after reset.

A swap takes 67 cycles whether or not sample words arrive, 64 to clear the frozen bank and 3 after the exchange. When
the ``HIST_CTRL`` write's word transfers at edge *p*, ``SWAP_BUSY`` is 1 from cycle *p* + 2 to cycle *p* + 68. A
histogram read sent right after that write waits for the swap, and its response header comes 65 cycles after its last
word, the longest wait that a swap causes.

Message port
------------

Requests and responses are packets of 64-bit words. The block serves one request at a time, and answers each request
in order. A request is a header word, followed by *N* payload words for a write. A response is a header word, followed
by *N* data words for a successful read. The next request is accepted only after the last word of the previous
response has transferred. Once ``msg_out_valid`` is 1, it and ``msg_out_data`` hold until the word transfers, unless a
reset begins first (see `Reset`_).

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [63:56]
     - Opcode. 0x01 is a read, 0x02 a write.
   * - [55:48]
     - Request id, echoed in the response.
   * - [47:40]
     - *N* - 1, so a packet carries 1 to 256 words.
   * - [39:32]
     - Status in a response. 0x00 is success, 0x01 an unknown opcode, 0x02 a bad address. Ignored in a request.
   * - [31:0]
     - Word address of the first word. The address increments by one for each word.

A response header echoes the opcode, id, *N* - 1 and address of its request. A request with an unknown opcode is one
header word long and gets a response header with status 0x01. A burst in which any address is outside the address map,
crosses from one region to another, or writes a read-only location, gets status 0x02 and has no side effect. A write
with a bad address still takes its *N* payload words. A read with a bad address gets the response header alone. Writes
take effect before their response header is sent.

With ``msg_out_ready`` held at 1, the response header is on ``msg_out_data`` in cycle *p* + *n* when the request's last
word transfers at edge *p*, with *n* as below. The data words of a read follow the header at a fixed spacing, the first
one that many cycles after the header.

.. list-table:: Response times
   :header-rows: 1
   :widths: 46 24 30

   * - Request
     - Header, *n*
     - Data word spacing
   * - Read of registers, success
     - 4
     - 2 cycles
   * - Read of the range table, success
     - 4
     - 4 cycles
   * - Read of coefficient words, success
     - 4
     - 7 cycles
   * - Read of the histogram, success
     - 4
     - 6 cycles
   * - Read of the range log, success
     - 4
     - 6 cycles
   * - Read with a bad address, or unknown opcode
     - 4
     - none
   * - Write of registers, or write with a bad address
     - 2
     - none
   * - Write of the range table
     - 4 for one word, at most 6 for a burst
     - none
   * - Write of coefficient words
     - 4 for one word 0 to 2, 7 for one word 3, at most 9 for a burst
     - none

A coefficient access takes one cycle longer for each coefficient fetch of the equalizer that it meets, and the
equalizer fetches only at the first output word of a new tag and after a restart of the buffer. A log read takes one
cycle longer when it meets a new log entry. A histogram read also waits for a swap in progress (see `Histogram`_).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Addresses
     - Access
     - Content
   * - 0x0000 to 0x000C
     - see below
     - Registers.
   * - 0x0100 to 0x013F
     - read, write
     - Range table, entry *r* at 0x0100 + *r*. Bits [9:5] are the attenuator step and [4:0] the IF gain step. Other bits
       write as don't care and read as 0. Entry *r* resets to attenuator step *r* >> 1 and IF gain step *r* mod 2.
   * - 0x0400 to 0x04FF
     - read, write
     - Coefficient words. Word *k* of range *r*, at 0x0400 + 4\ *r* + *k*, holds bits [64k+63:64k] of that range's
       256-bit coefficient word. See `Coefficient writes`_.
   * - 0x2000 to 0x20FF
     - read
     - Frozen histogram bank. Lane *l*, bin *b* at 0x2000 + 64\ *l* + *b*.
   * - 0x3000 to 0x30FF
     - read
     - Range log. Address 0x3000 + *i* holds the *i*-th oldest entry, or 0 when the log holds *i* entries or fewer.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read
     - see fields
     - [63:32] 0x41524300, [15:8] 1 (version), [7:0] ``TAPS``.
   * - 0x001
     - ``CONTROL``
     - read, write
     - 0
     - [0] ``HIST_EN``, [1] ``RANGE_EN``.
   * - 0x002
     - ``THRESHOLD``
     - read, write
     - 1800, 900
     - [11:0] ``THR_HIGH``, [27:16] ``THR_LOW``.
   * - 0x003
     - ``WINDOW``
     - read, write
     - 255, 3
     - [15:0] ``WINDOW_LENGTH`` (a window is this + 1 words), [23:16] ``RELEASE`` (this + 1 quiet windows).
   * - 0x004
     - ``LOOKAHEAD``
     - read, write
     - 2048
     - [11:0] *D*. A written value below 8 is taken as 8, and one above 2,048 as 2,048. Reads return the value taken.
   * - 0x005
     - ``TAG_DELAY``
     - read, write
     - 16
     - [9:0] ``TAG_DELAY`` in cycles.
   * - 0x006
     - ``SETTLE``
     - read, write
     - 8, 4095
     - [7:0] ``FALL_TIMEOUT``, [31:16] ``RISE_TIMEOUT``, both in cycles.
   * - 0x007
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``LATE``, [1] ``TIMEOUT``, [2] ``LOG_OVERFLOW``, all sticky (see `Where requests meet`_). Read only:
       [8] ``BUSY``, [9] ``SWAP_BUSY``, [21:16] *R*, [29:24] tag of the newest accepted word.
   * - 0x008
     - ``HIST_CTRL``
     - read, write
     - 0
     - Writing 1 to bit [0] requests a swap. Reads return [0] swap in progress and [1] the active bank.
   * - 0x009
     - ``OVER_COUNT``
     - read
     - 0
     - [16:0] words over ``THR_HIGH`` and [48:32] words over ``THR_LOW`` in the last completed window.
   * - 0x00A
     - ``WINDOW_COUNT``
     - read
     - 0
     - [31:0] windows completed since reset.
   * - 0x00B
     - ``LOG_STATUS``
     - read
     - 0
     - [8:0] entries held, [31:16] entries dropped, saturating at 65,535.
   * - 0x00C
     - ``LOG_POP``
     - write (reads 0)
     - 0
     - Writing *n* in [8:0] removes the min(*n*, held) oldest entries.

Fields not listed read as 0 and ignore writes. ``ID``, ``OVER_COUNT``, ``WINDOW_COUNT`` and ``LOG_STATUS`` are read only,
and a write to them is a bad address. ``LOG_POP`` accepts writes and reads as 0.

Coefficient writes
~~~~~~~~~~~~~~~~~~

The coefficient SRAM is written a whole 256-bit word at a time. Writes of words 0 to 2 of any range go to three staging
registers, one per word index. A write of word 3 of range *r* writes {word 3, staging 2, staging 1, staging 0} into range
*r*. A range is therefore written as one burst of four words at 0x0400 + 4\ *r*. Reads return the stored words. The
staging registers are 0 after reset. The coefficient SRAM keeps its contents through reset and is undefined after
power-up, so the system writes every range that it uses before it enables the output.

Reset
-----

``rst_n`` must be held low for at least 16 cycles. That covers the two-stage reset distribution, the clock gates'
latches, the PHY's reset pin and the message port's skid buffers. Here and in `Where requests meet`_, *E* is the edge
that first samples ``rst_n`` low and *X* the edge that first samples it high.

After edge *E* no word is accepted, and ``msg_in_ready``, ``msg_out_valid`` and ``out_valid`` are 0 from cycle *E* on
through the reset. These outputs come from registers, so a message word may still transfer in either direction at edge
*E* itself. The reset abandons the transaction in progress: a request gets no response, and a response stops where it
stands. The message fabric must therefore be reset with the block, or drop its outstanding request and any partial
response when it resets the block. Sample words are dropped from edge *E* and accepted again from edge *X* + 2.

Reset sets every register to its reset value, empties the look-ahead buffer and the log, sets *R* and the tag to 0 and
marks the tag unknown, restarts the detector window and the quiet count, clears the staging registers and holds the
PHY in reset. The histogram is disabled and ranging is disabled. After reset, both histogram banks of every lane are
cleared, which takes 64 cycles, and ``msg_in_ready`` stays low until that clear is done. It is first 1 in cycle
*X* + 66.

The front end's range is unknown after reset, so the controller commands range 0 from range-table entry 0 whether or
not ``RANGE_EN`` is set. The PHY latches this reset command at edge *X* + 3. The controller treats it like any other
change. It is busy until the change has finished and logs it. Words accepted before the tag switch of this command are
unknown and are never emitted.

A command decided before edge *E* may still be latched by the PHY at edge *E* + 1, and the PHY's reset then cuts its
frame.

While ``scan_en`` is 1, the block holds the PHY's reset asserted and its ``cmd_valid`` low, so scan shift sends no
command to the front end. Scan shift changes every register, and the SRAMs' controls come from those registers, so the
contents of every SRAM, the coefficient words included, are undefined after a shift. The system then resets the block
and writes every range that it uses again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Coefficient write to the range in use
     - After the write, every coefficient set that holds that range is read again from the SRAM. Each output word is
       computed wholly with the old or wholly with the new coefficients of that range. Output word *w* uses the new ones
       when word *w* + *D* is accepted after the write's response header has transferred. Which words accepted between
       the write and that edge use which set is free.
   * - Range-table write to the entry being commanded
     - A command carries the entry as it stands at the edge that loads the command register, so it carries either the
       old or the new value when the write and the change meet. The order is free. Every later command carries the new
       value.
   * - Swap request during a swap
     - Ignored. The swap in progress finishes as if the request had not come. The write gets a success response.
   * - Swap request during a readout
     - Cannot happen, because the port serves one request at a time and the next request is accepted only after the
       readout's last word has transferred.
   * - Histogram read during a swap
     - The read response waits until the swap has finished and then returns the newly frozen bank.
   * - Log entry when the log is full
     - Dropped, counted in ``LOG_STATUS``, and ``LOG_OVERFLOW`` is set.
   * - Log entry while the oldest entry is being read
     - The new entry goes to a free slot and the read returns the stored oldest entry. When the log is full the entry is
       dropped as above. A read never sees a partly written entry.
   * - ``THRESHOLD`` write in mid-window
     - The new thresholds apply from a word accepted between the write and its response. The counts of the current
       window may mix both settings.
   * - ``WINDOW`` write in mid-window
     - The current window is discarded. When the request word that writes ``WINDOW`` transfers at edge *p*, the first
       word accepted at edge *p* or later is the first word of the new window, which has the new ``WINDOW_LENGTH``.
   * - ``LOOKAHEAD`` write in mid-stream
     - Takes effect at a word accepted between the write and its response, even if the value is unchanged. Words before
       that word are never emitted, the equalizer's history is cleared, and every coefficient set is loaded with the
       coefficient word of the tag in use. ``out_valid`` stays low until *D* words have been accepted after the change.
   * - ``TAG_DELAY`` or ``SETTLE`` write during a change
     - A change uses the ``TAG_DELAY`` in effect at its latch edge, for its tag switch, its log entry and its late flag.
       A ``SETTLE`` write applies at once, also to a handshake in progress, which times out at once if its new limit
       has passed.
   * - ``STATUS`` write that clears a sticky flag
     - An event that sets ``LATE``, ``TIMEOUT`` or ``LOG_OVERFLOW`` in the cycle of a write that clears it leaves the
       flag set.
   * - Overload during settling
     - Ignored while busy. Only words with the new tag can start the next change.
   * - ``settled`` never falls, never rises, or is still high from the previous change
     - The handshake waits for a low after the latch, then a high. A missing fall or rise ends it with a timeout, sets
       ``TIMEOUT`` and logs the change with its timeout bit. The controller then finishes the change as usual.
   * - Reset in the middle of a command
     - The PHY's reset abandons any frame in flight, also that of a command latched at edge *E* + 1. After reset the
       controller commands range 0 as described in `Reset`_.
   * - ``msg_out_ready`` held low during a readout
     - The response waits without loss. No new request is accepted until it has been sent.
   * - Message request in the cycles around reset
     - ``msg_in_ready`` is 0 from cycle *E* until it is first 1 in cycle *X* + 66, so no request word transfers after
       edge *E* until edge *X* + 67. A word offered with ``msg_in_ready`` at 1 in the cycle before edge *E* transfers at
       edge *E*, and its request gets no response.
