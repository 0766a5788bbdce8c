Verification plan
=================

Anchovy-ARC is verified at its ports by a self-checking testbench that was written from the interface specification
and not from the RTL. A Python reference model of the same specification comes first. It is tested against worked
examples, and it generates the golden vectors that the testbench replays for the equalizer. Every run ends with the line
``BENCH PASS`` only when all of its checks have passed, and with ``BENCH FAIL`` otherwise.

Reference model
---------------

``model/anchovy_arc_model.py`` follows the interface specification section by section. It covers the sample word
format, the equalizer formula with a coefficient set per tap, the detector thresholds and windows, histogram binning
and swaps, the tag switch rule, the settled handshake with its timeouts, a word-level ranging controller, the late flag,
the log entry format and the full-log rule, the message header, the address map checks, register masks and the
``LOOKAHEAD`` clamp, the range table reset values and the coefficient staging registers.

``tests/test_model.py`` (pytest) checks the model against small cases worked by hand from the specification, such as
a coefficient of 16,384 giving a gain of 16, rounding at exactly one half, saturation at both ends, a tap that reaches
into the previous word, the range of each tap's own sample, the bin of -2,048 and of an overrange sample, a fall of
``settled`` on the latch edge itself, a fall and a rise of ``settled`` exactly at their timeout edges and one cycle
later, a full log with a pop in the same cycle, and the status of each kind of bad request.

``model/gen_eq_cases.py`` writes three vectors for each ``TAPS`` value from 4 to 6 into ``tests/cases``
(``eq_switch_random_tapsN.hex``, ``eq_switch_taps_tapsN.hex`` and ``eq_switch_saturate_tapsN.hex``). Each file holds
a start range, a ``TAG_DELAY``, the index of the word that goes over ``THR_HIGH``, the coefficient words of the start
range and the next, 24 input words, the tag of each word and the corrected words. The files say that they are
generated and by what. They are regenerated with ``python3 model/gen_eq_cases.py`` from the repository root, and a
model test fails when a committed file differs from what the generator writes.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tb/anchovy_arc_tb.sv``
     - Top module ``anchovy_arc_tb`` with the design instance ``dut`` at its default ``TAPS``. Clock, reset, front-end
       model, sample stimulus, message-port driver and monitor, the testbench's own model of the specification,
       the scoreboards and the tests.
   * - ``tb/arc_tb_pkg.sv``
     - Package ``arc_tb_pkg``. Constants, word and header helpers, the address map check, the log entry format,
       the request class, and the variables through which the PHY model reports to the testbench.
   * - ``tb/fe_phy_model.sv``
     - Simulation model of the PHY macro ``fe_phy`` with the pins of its stub.

The clock period comes from ``+period_ns``. Every input port is driven once per cycle, three quarters of a period after
the rising edge, and the outputs are observed at the same point. Verilator with ``--timing`` lets clocked logic see a
non-blocking assignment made after ``@(posedge clk)`` at that same edge, so nothing is driven at the edge. The
testbench does not reach inside the design, uses no DPI and writes no file. It reads the golden vector files with
``$readmemh``. A watchdog ends a run with ``BENCH FAIL`` after ``+max_cycles`` cycles (90,000 by default), and a run
also stops after 400 errors.

PHY model
~~~~~~~~~

The model latches ``cmd_valid`` and ``cmd_data`` at each rising edge outside its reset. It records each latched command
with its edge number in the package, and shifts it out most significant bit first. Each bit is on ``ser_data`` for one
period of ``ser_clk`` (two cycles of ``clk``), to be read at the rising edge of ``ser_clk``, and ``ser_frame`` is high
for the 32 cycles from the latch edge. A new command restarts the frame. ``ser_settled`` passes through two
synchronizer stages, and the second stage is ``settled``. Reset abandons any frame in flight and holds ``settled`` high.
The model has no delays of its own beyond these.

Front-end model
~~~~~~~~~~~~~~~

The front end applies the commanded range a step delay after the latch edge. A sample taken at range *r* is the signal
scaled by 2\ :sup:`-r/2`, rounded, clipped to 12 bits with the overrange bit set on a clip, and it reaches
``smp_data`` after the ADC latency. The signal is two tones under an envelope that the test sets, plus two LSB of
noise. When ``TAG_DELAY`` equals the step delay plus the ADC latency, the testbench also checks that the tag that the
switch rule gives each word equals the range at which the front end took it.

The front end drives ``fe_ser_settled`` for each latched command in one of the variants below, chosen by the test.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Variant
     - ``fe_ser_settled`` after a command latched at edge *L*
   * - normal
     - Low from cycle *L*, high again after the settle time (a random number of cycles in the test's range).
   * - late fall
     - Low from cycle *L* + 6, so that the block samples ``settled`` low at edge *L* + 9.
   * - no fall
     - Stays high. The handshake must end with a timeout.
   * - no rise
     - Low from cycle *L* for 90 cycles, beyond ``RISE_TIMEOUT``.
   * - at once
     - Low in cycle *L* alone, so ``settled`` is low for exactly one cycle.
   * - fall at the limit
     - Low from cycle *L* + ``FALL_TIMEOUT`` - 3, so that the block first samples ``settled`` low at edge
       *L* + ``FALL_TIMEOUT``, the last edge in time.
   * - fall past the limit
     - Low from cycle *L* + ``FALL_TIMEOUT`` - 2, one cycle too late. The handshake must end with a timeout at edge
       *L* + ``FALL_TIMEOUT``.
   * - rise at the limit
     - Low from cycle *L* to cycle *L* + ``RISE_TIMEOUT`` - 1, so that ``settled`` is sampled high exactly
       ``RISE_TIMEOUT`` cycles after it was first sampled low.
   * - rise past the limit
     - Low one cycle longer than for a rise at the limit. The handshake must end with a timeout.
   * - held
     - Low from cycle *L* until a cycle that the test chooses while the change is in progress.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Output words
     - Every accepted word is stored with its tag by the switch rule. The first output after the first reset gives
       ``OUTPUT_LATENCY``, the cycles from word *w* + *D* on ``smp_data`` to word *w* on ``out_data``. From then on
       every cycle is checked: ``out_valid`` is 1 exactly when a word is due, and ``out_data`` and ``out_range`` equal
       the testbench's equalizer for that word. Words before the reset command's switch or before a ``LOOKAHEAD`` change
       count as zero samples.
   * - Golden vectors
     - The testbench reads ``TAPS`` from the ``ID`` register, replays the words of each vector file for that value
       after two zero words, and their outputs must equal the file's corrected words and tags. Its own equalizer uses
       the same ``TAPS``.
   * - Ranging commands
     - Each command latched by the PHY is the reset command, an attack to *R* + 1 or a release to *R* - 1, and carries
       the range table entry. An attack needs a word over ``THR_HIGH`` with the current tag on ``smp_data`` six cycles
       earlier, found while the controller may be idle. A word over ``THR_HIGH`` found while it must be idle needs its
       command six cycles later. A release needs ``RELEASE`` + 1 quiet windows ending at most eight cycles earlier, and
       must come when the count is certain.
   * - Settled handshake and log
     - The testbench follows ``settled`` as the block samples it, and computes each change's settle time, timeout and
       late bit. Log reads are compared field by field with these entries, and timestamps by their differences. The
       sticky bits of ``STATUS`` and the counts of ``LOG_STATUS`` are compared with the model. A handshake of a
       variant at a timeout limit must end in time, and one past it with a timeout, or the test itself fails.
   * - Reset
     - ``msg_in_ready``, ``msg_out_valid`` and ``out_valid`` are 0 from the cycle after ``rst_n`` is first low, and
       ``msg_in_ready`` stays 0 until 64 cycles after ``rst_n`` rises. The reset command to range 0 with entry 0 must
       be latched within 12 cycles after ``rst_n`` rises. A request offered while ``msg_in_ready`` is low must be taken
       in the first cycle in which it is high, and its response is checked like any other.
   * - Message port
     - Each response header echoes its request and carries the status of the address map check. No request is accepted
       before the previous response has finished, and no response word comes without a request. Read data is compared
       with the model of each region.
   * - Histogram
     - A full read of the frozen bank after a swap gives the exchange point from the lane totals. Every bin must then
       equal the counts of exactly the words since the previous exchange, and no word accepted before the swap request
       may be left out.
   * - Serial frame
     - Each complete frame on the PHY's serial pins equals the latched command.
   * - Scan shift
     - While ``scan_en`` is 1 the PHY is in reset and latches no command.

Where the specification allows a choice, the testbench accepts each allowed outcome. A word that reaches the
controller within two cycles of the end of the busy state may or may not start an attack. A coefficient write makes
either the old or the new coefficients of that range acceptable, for a whole output word, until the write response
plus ``OUTPUT_LATENCY``. A ``LOOKAHEAD`` write takes effect at one of the words accepted between the write and its
response, or at the first word after the response when none is accepted in between. Outputs due from words accepted
before the change may still appear, but must then be correct. Register fields that change on their own (``STATUS``,
``OVER_COUNT``, ``WINDOW_COUNT``, ``LOG_STATUS``) may equal any model value from three cycles before the request to
two cycles after the data word. The late flag may use *D* at the latch or at the end of the handshake.

When a change finishes with the log full while a pop of one entry is being served, the entry may be kept or dropped,
and ``LOG_STATUS`` decides which. Over a sweep that moves the finish later one cycle at a time, the outcome must change
exactly once, from dropped to kept, and an entry that finishes after the pop's response must be kept. A reset that
cuts a coefficient write may leave the old or the new word of that range, which is read back, but never a mix or
a third value, and never the old word once the write response has been sent.

Runs
----

A run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The configuration lists the twelve runs below with
seeds 1 to 12 in this order, and the cycle counts are those of these runs on the RTL. All twelve together simulate in
about 7 s.

.. list-table::
   :header-rows: 1
   :widths: 14 9 77

   * - Run
     - Cycles
     - Content
   * - ``workload``
     - 35,624
     - Sustained traffic with ``smp_valid`` held at 1 and 14 envelope phases, so that the range rises and falls.
       Histogram swaps and readouts, log reads and pops, and register reads run underneath with random
       ``msg_out_ready``. Prints ``FIGURE samples_per_cycle`` (output samples over cycles after the first output,
       at least 4.0) and ``FIGURE ranging_latency_cycles`` (the largest latency from an over-threshold word on
       ``smp_data`` to its command at the PHY model, at most 6).
   * - ``ranging``
     - 19,951
     - Two phases with an ADC latency of 40 and a step delay of 4 (``TAG_DELAY`` 44), then an ADC latency of 0 and a
       step delay of 2 (``TAG_DELAY`` 2). Single steps up, an overload of three times ``THR_HIGH`` held through
       several steps with attacks started by the first word with the new tag, releases with hysteresis, a range
       table write to the entry being commanded, and ``THRESHOLD`` and ``WINDOW`` writes in mid-stream.
   * - ``settled``
     - 14,043
     - Every settled variant but the held one twice, so that each timeout limit is met exactly and missed by one
       cycle twice (``FALL_TIMEOUT`` 12, ``RISE_TIMEOUT`` 60), back-to-back changes with ``settled`` still high from the previous change at
       the latch, timeouts of both kinds, the log entries and the sticky ``TIMEOUT`` and ``LATE`` bits with their
       clear.
   * - ``lookahead``
     - 18,170
     - *D* of 8, 2,048, 333 twice (a write of the unchanged value), 8, 1,001 and 9, each written in mid-stream with
       gaps on ``smp_valid``, the clamps of 5 and 3,000, and late changes at small *D*. Then three writes of 8 behind
       40 words held at *D* of 2,048, with a tag switch among them. One word is accepted one, two or three edges
       after the payload word and no other before the response header. That word must start the new *D*, so
       ``out_valid`` stays low until its output, which follows the eighth word after it, with the history cleared at
       it and the coefficients of its own tag.
   * - ``coefficients``
     - 14,819
     - The three golden vectors (a range switch with random coefficients, with a distinct coefficient on every tap,
       and with saturation), writes to the coefficient set of the range in use in mid-stream, also at range 19 so that
       the range number has bit 4 set, 240 coefficient reads and writes while the range changes every few dozen
       cycles with *D* of 8, so that accesses meet the fetches of the equalizer, staging registers written alone and
       cleared by reset, and a readout of all coefficient words.
   * - ``histogram``
     - 17,483
     - Repeated bins at distances of 1 to 8 words with random gaps, exact counts with the stream stopped, swaps and
       readouts in mid-stream, a swap request during a swap, a read during a swap, and counting disabled.
   * - ``log``
     - 16,458
     - About 280 changes, so the log fills and drops entries. With the log full, 18 pops of one entry each meet a
       change whose ``settled`` rise is placed one cycle later each time, from one edge before the pop's header to
       well after its response. Then pops, reads of the oldest entry and of the
       newest entries while new entries arrive, pops larger than the entries held, ``LOG_POP`` read back as 0 and
       the ``LOG_OVERFLOW`` clear.
   * - ``messages``
     - 11,401
     - Every register with its masks, unknown opcodes, addresses outside the map, bursts crossing regions, writes to
       read-only locations with their payload consumed, the range table, readouts with ``msg_out_ready`` held low
       for 200 cycles and at 15%, requests offered before the previous response has finished, and requests with
       traffic and ranging running.
   * - ``reset`` (two seeds)
     - 56,174 and 55,251
     - Six resets from a random configuration and traffic: in mid-traffic at a raised range with 16 cycles of reset
       and words offered in every cycle, in the middle of a command, with ``smp_valid`` low throughout, with a
       request offered in every cycle around the reset, and two more of random length. After each, the register
       reset values, a cleared frozen bank, the reset command at the PHY and in the log, and outputs checked
       against the model without rewriting coefficients. A final round raises ``scan_en`` in mid-traffic.
   * - ``reset_sweep``
     - 43,190
     - Resets of exactly 16 cycles, each from a random configuration with traffic and ranging running and words
       offered in every cycle through the reset. The first 25 land one cycle apart from the cycle in which the header
       of a four-word coefficient write is offered to one cycle after its response, and the next 37 in the same way
       across a four-word coefficient read and its response. After each reset, a request offered before
       ``msg_in_ready`` rises (a histogram, coefficient, log, register read or a register write, in turn), the
       coefficients of the cut write read back, the registers, and outputs at *D* of 16. Three more resets cut a
       readout of a frozen bank that holds counts, and a histogram read is the first request after each.
   * - ``quiet_windows``
     - 10,326
     - Words in every cycle, placed by their distance from the first word with the new tag, and ``settled`` high
       again a few cycles after each latch. Three quiet windows of four words are counted at ``RELEASE`` 7, and
       ``RELEASE`` is then written as 1, once with ``RANGE_EN`` set throughout and once with it clear until after the
       write. The release must be latched by the 15th edge after quiet words resume. Then two chains of releases at
       ``WINDOW`` 0x10003 and 0x00003, with ``TAG_DELAY`` stepped from 36 to 43 so that the window phase moves across
       the tag switch. Each release must be latched within eight cycles after the last word of the quiet windows that
       follow the first new word of the change before, so a window of old-range words never counts.

Every run starts with a reset of 20 cycles from power-up and writes the coefficient words of all 64 ranges before
any output, since the coefficient SRAM is undefined after power-up. No output is judged before the first reset has
acted.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Finding
     - Covered by
   * - R1
     - ``ranging`` at ``TAG_DELAY`` 44 with an ADC latency of 40, and at ``TAG_DELAY`` 2. Every output's tag is checked,
       the tag is compared with the front end's range at sample time, old-range words must not start a change, and an
       overload of 1.08 times ``THR_HIGH`` must move the range by one step.
   * - R2
     - ``reset`` and ``coefficients``. Outputs after each reset are checked against the model without rewriting
       coefficients, from a random configuration and range.
   * - R3
     - ``reset``. The reset command to range 0 at the PHY model, its log entry, and no ``out_valid`` before *D* words
       after its tag switch.
   * - R4
     - ``settled``. Late fall, no fall, no rise, a one-cycle low, ``settled`` still high from the previous change, and
       a fall and a rise exactly at their timeout limits and one cycle past them.
   * - R6
     - ``reset`` and ``reset_sweep``. A reset with ``smp_valid`` low throughout, a request offered in every cycle with
       ``msg_in_ready`` low through reset and the clear, and resets in every cycle of a request and of a response.
   * - R8
     - ``reset`` checks that the PHY stays in reset and latches nothing while ``scan_en`` is 1. The scan-shift
       simulation through the chains is a separate script.
   * - R5, R7, R9, R10
     - Not testbench items. They are covered by sign-off timing, placement and the first synthesis.
   * - Tag switch timed from the latch
     - ``ranging``. The front end's gain steps at the latch plus a step delay, before ``settled`` rises, and every word
       taken after the step must carry the new tag.
   * - Old-range measurements after busy
     - ``ranging``. One step per overload, and no release before enough windows measured at the new range.
       ``quiet_windows``. A window that ends on the last old-range word, at every window phase across the tag switch,
       never counts toward the next release.
   * - Unknown words after reset
     - ``reset``. No output before the first word at or after the reset command's tag switch, with a long settle.
   * - Gated shift paths untimed
     - Not a testbench item. The project's shift-mode timing run with ``scan_en`` free covers it on the routed layout.

Not covered
-----------

* ``TAPS`` values other than the one the design is built with. The testbench does not override parameters, so only
  the vectors of that value are replayed.
* The order of a pop and a new entry that meet in the same cycle with the log full. The ports show when the pop's
  request and the change's ``settled`` rise happen, but the specification gives neither the cycle in which a pop takes
  effect nor the one in which an entry is written, so the sweep in ``log`` arranges the meeting and checks that the
  outcome changes once and in the right direction, while the rule "pop first" itself is checked in the model's own
  tests alone. A tie broken the other way would move the change of outcome by one cycle, which the ports cannot tell
  from a different internal latency.
* ``LOG_STATUS`` saturation at 65,535 dropped entries, and ``WINDOW_COUNT`` wrapping.
* The acceptance of a word on ``smp_data`` in the first cycle after the internal reset ends. The ``reset`` and
  ``reset_sweep`` runs offer a word in every cycle through each reset, but every word before the reset command's tag
  switch is unknown, so it is never emitted, counts as zero samples, falls in a detector window that the switch
  discards, and is not counted by the histogram, which reset disables. The specification gives such a word no other
  effect at the ports. The first word that the switch makes known is checked like every other word, and its output
  must appear *D* words later in the ``reset`` runs.
* A histogram read request that reset leaves set inside the message unit. Such a request would be served in the first
  cycle after the histogram clear and acknowledged three cycles later. The first request that ``msg_in_ready`` can
  admit is then still being decoded, which ignores the acknowledgement, and the banks that it would read are cleared,
  so no port shows it. The ``reset_sweep`` run reads the histogram first after a reset in mid-traffic and in
  mid-readout, and the mutants check lists this change as a survivor.
* Whether an SRAM clock gate stops its macro's clock while the macro is idle. A gate held open gives the same values
  at every port, since the macro's own enable still decides each access, so the bench cannot see it, and the mutants
  check lists a read gate of the histogram held open (survivor 93) as a survivor. Sign-off's power report shows the
  gates at work, as each gated SRAM's power falls with its share of open cycles. A test that counts the edges at each
  macro clock pin against its enable would catch the mutant, but the bench may not reach inside the design, so the
  survivor stands in ``signoff/pending``.
* Threshold and ``RANGE_EN`` writes while words near a threshold are in flight. The tests write them with the signal
  far from both settings.
* The scan chains themselves, and four-state behaviour. Verilator is a two-state simulator. The project's own scan
  shift simulation and four-state Icarus run cover them on the netlist (``make own-scan-shift`` and
  ``make own-four-state``).

Running
-------

Verilator builds the testbench with the RTL, the macro models and the PHY model in place of the PHY's stub::

   verilator --binary --timing -Wno-fatal -j 4 --Mdir build/tb/obj --top-module anchovy_arc_tb \
       $(ls rtl/*.sv | grep -v fe_phy.sv) models/*.v tb/arc_tb_pkg.sv tb/fe_phy_model.sv tb/anchovy_arc_tb.sv -o sim
   build/tb/obj/sim +test=workload +seed=1 +period_ns=0.889

The model's tests run with ``python3 -m pytest tests/test_model.py``.
