Anchovy-ARC plan
================

Anchovy-ARC is the autoranging controller of one receive channel of the spectrum analyzer's digital IF. It takes four
12-bit ADC samples per cycle with their overrange bits, detects overload, steers the front end's attenuator and IF gain
through the front-end control PHY, delays the samples in a look-ahead buffer and corrects them with a range-dependent FIR
equalizer. The IF ASIC carries two copies, one per receive channel. The block is flat in ASAP7, with one clock at
1.125 GHz (889 ps), about 48,000 cells, 18 SRAMs and the PHY as a black box. The behaviour at the ports and registers is
specified in the interface document (*Anchovy-ARC interface*). This document gives the structure, the timing and
physical plan, and the sizes and margins derived from them.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Clock
     - ``clk``, 889 ps, no asynchronous domains. Setup uncertainty 27 ps, hold uncertainty 8 ps.
   * - Corners
     - Setup and hold at SS 0.63 V 100 C with 5% OCV. Hold also at FF.
   * - Modes
     - ``func`` (``scan_en`` held at 0) and ``shift`` (10 ns, ``scan_en`` held at 1), eight scan chains, full scan and
       clock gating.
   * - Port budgets
     - Input delay 360 ps on ``smp_*``, output delay 400 ps on ``out_*``, 440 ps each way on ``msg_*``, 50% of the
       period on every other port, all counted from the mean clock arrival at the registers.
   * - Throughput
     - Four samples per cycle, with no stall.
   * - Ranging latency
     - At most 6 cycles from a sample at the west pins to its command at the PHY port.
   * - Outline
     - A rectangle of about 2:1, long side east-west, fixed at RTL freeze from a starting utilization of 52%.
   * - Layers
     - M1 to M7 for signals, with every third M7 track left to the top level. M8 and M9 for power.
   * - Vt mix
     - SLVT on at most 28% of cells.
   * - Static IR drop
     - 2.5% per rail, with 4 mA per SRAM and 12 mA for the PHY's digital side.

Structure
---------

The units follow the data flow from west to east. Each is one module in its own file.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``arc_input``
     - Registers ``smp_*`` at the west edge and tags each word with the current range.
   * - Overload detector
     - ``arc_detect``
     - Per-lane magnitude against ``THR_HIGH`` and ``THR_LOW``, per-word flags, windowed counts.
   * - Histogram
     - ``arc_hist``
     - Four lanes of 64 bins, each lane a pair of 64x64 two-port SRAMs, one counting and one frozen for readout.
   * - Ranging controller
     - ``arc_range``
     - Range state with attack and hysteretic release, range table, command to the PHY, settled handshake, tag switch.
   * - Look-ahead buffer
     - ``arc_lookahead``
     - Delays each accepted word with its tag by *D* words, 8 to 2,048, in eight 256x64 SRAMs.
   * - Coefficient store
     - ``arc_coef``
     - One 64x256 SRAM, one coefficient word per range.
   * - Equalizer
     - ``arc_eq``
     - Four-lane real FIR of ``TAPS`` taps, with each tap's coefficient taken from the range of its own sample.
   * - Range log
     - ``arc_log``
     - 256-entry ring of range changes in one 256x64 SRAM.
   * - Message port
     - ``arc_msg``
     - Packet parser, register file, responses and readout.
   * - Reset and clock gates
     - ``arc_reset``, ``arc_clock_gate``
     - Registered reset fan-out and the clock-gate wrapper with its test enable on ``scan_en``.
   * - Memory wrappers
     - ``arc_ram_sp_256x64``, ``arc_ram_tp_64x64``, ``arc_ram_sp_64x256``
     - One wrapper per SRAM type.

Size
~~~~

The size is counted as the cells of the first synthesized netlist, with buffers and ties aside (``logic_cells``),
before scan, placement and repair. The tap count ``TAPS`` moves the size most and is set
from the first synthesis to the value within 4 to 6 that comes nearest 48,000 cells. The first synthesis gave 45,013
logic cells at ``TAPS`` = 5 and 47,954 at ``TAPS`` = 6, about 2,900 cells a tap, so ``TAPS`` is 6 (run record
*First synthesis and the tap count*). Placement and repair add cells on
top of that count, mainly hold buffers on the SRAM inputs (about five for each live input) and in scan shift, so the
floorplan leaves room for them in the SRAM channels.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 16 40

   * - Use
     - Count
     - Macro
     - Size (um)
     - Organization
   * - Histogram
     - 8
     - fakeregfile_64x64
     - 8.36 x 28.0
     - One pair per lane, one bank counting and one frozen, exchanged on a swap.
   * - Look-ahead buffer
     - 8
     - fakeram_256x64
     - 16.72 x 42.0
     - Four pairs, each pair one 128-bit word of two 59-bit entries (52 sample bits, 6 tag bits and the known bit).
   * - Coefficients
     - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - Word *r* holds the taps of range *r*, tap *t* in bits [16t+15:16t].
   * - Range log
     - 1
     - fakeram_256x64
     - 16.72 x 42.0
     - Ring of 64-bit entries.

Entries of the look-ahead buffer are collected in pairs, and the pair that holds words *m* and *m* + 1 is written to
bank pair (*m* / 2) mod 4, row *m* / 8, in one cycle. Writes and reads take alternate cycles, so a single-port pair never
sees both in one cycle, for any *D*. Every macro has a typical Liberty view only, so its timing takes a 10% derate and
figures that rest on it are estimates. fakeregfile_64x64 and fakeram7_64x256 have simulation models of the project's
own, since the platform ships none that matches their pins.

Ranging pipeline
----------------

An over-threshold sample is on ``smp_data`` in cycle 0 and the PHY latches its command at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 1
     - Input register with the word's tag
     - West edge
   * - 2
     - Per-lane and per-word over flags
     - West, beside the input register
   * - 3
     - Overload event, after the run across the field
     - Controller, north of the field
   * - 4
     - Next range state
     - Controller
   * - 5
     - Command word from the range table
     - Within 20 um of the PHY keep-out
   * - 6
     - PHY latch
     - Inside ``u_phy``

The path from edge 2 to edge 3 crosses about 150 um from the detector to the controller and holds only wire and
buffers. The PHY latches 120 ps after its clock pin. The clock tree delivers the PHY's clock pin about 120 ps ahead of
the register sinks, so that its internal clock lines up with the registers. The tree builder reads the view's 120 ps and
balances at the slow corner, and since the tree's delay scales with the corner while the view's figure does not, the
first tree placed the PHY's clock pin 142 ps early at SS and 70 ps early at FF. The last stage then loses those 120 ps of
its period, and 889 - 120 - 90 - 27 = 652 ps remain for clock-to-output and wire after the 90 ps setup at the pin and
the setup uncertainty. The command pins are hold-fixed at FF against the 145 ps hold of the PHY's view, which takes four
to eight delay cells on each pin.

Clocking
--------

``clk`` enters at the south edge near the middle. The tree's trunk is built on M5 and M6 at double spacing and the
default width, and its leaf nets may end on M4. A double-width trunk left Rect Only markers at its M5 via ends and broke
M6.W.3 (no even multiple of the minimum width on vertical M6), so the width was dropped before detailed routing. A flop's clock pin reached only from M5 needs a via stack whose M4 and M5 pads break
the kit's rule that those layers hold rectangles only. SRAM clock pins are taken off the tree builder's macro tree and
hung on the register tree, each through a buffer of its own, so that the SRAMs are not clocked far ahead of their
flops. SRAMs farther than 10 um from every free-running leaf buffer share one more buffer, one for each group whose
clock pins span at most 60 um in x and y together, which gives each row of histogram register files its own (run
repair-3). The gated branches get up to three buffers ahead of each clock gate, which brings the gated flops to the
free-running ones' arrival and the port registers within the bar below. The free-running tree's trunk nets run up to
146 um at double spacing, which the estimate after the tree does not see, and they arrive about 28 ps sooner once
routed (run drt-3), so the gated branches are levelled 25 ps ahead of the estimated free-running mean. Registers on port paths sit within 44 ps of the mean clock arrival, which is 5% of the
period, and the tree aims at 30 ps of skew. Clock pins must see at most 60 ps of transition at TT. The timing ECO
reads every clock pin at TT on the routed layout and gives those above 57 ps a repeater on their own leaf, of the leaf
driver's master, halfway between the driver and their centre, one for the pins within 20 um of each other (run
eco-11). Clock gates come from ``arc_clock_gate``, one per unit enable (look-ahead
buffer and equalizer on the accepted word, the histogram lanes, the detector windows), with their test enable on
``scan_en``. Every gate is enabled while its unit is in reset, since a synchronous reset needs clock edges.

Every SRAM clock pin is gated too, by an ``arc_clock_gate`` whose enable is the macro's own enable in the same cycle,
so that an SRAM's clock runs only on the cycles that it is accessed. The macros' read data holds while their clocks
are stopped, as it does with the enable low, so no read path changes.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - SRAMs
     - Gates
     - Enable
   * - Look-ahead buffer, 4 pairs
     - ``u_lookahead.g_pair[p].u_ram_gate``, one per pair on both macros' ``clk``
     - the pair's registered enable, which also drives ``ce_in``
   * - Histogram, 8 register files
     - ``u_hist.g_lane[l].u_bank0_read_gate``, ``u_bank0_write_gate``, ``u_bank1_read_gate`` and ``u_bank1_write_gate``, one on each ``rclk`` and ``wclk``
     - that port's read or write enable
   * - Coefficients
     - ``u_coef.u_ram_gate`` on ``clk``
     - the macro's enable (fetch, access or refresh)
   * - Range log
     - ``u_log.u_ram_gate`` on ``clk``
     - the macro's enable (an admitted entry or a readout)

An SRAM clock pin is 25 fF, more than an ICGx1 drives within the clock slew bar, so each gate drives one clock buffer
per macro clock pin (two for a look-ahead pair). The clock tree hooks take each gate and its pins off the clock net
before the tree is built, hang each SRAM pin through its buffer where it would hang ungated, and then move the buffers
onto the gate's output and the gate's clock input to the tap, or one or two levels above it, whose arrival at SS at
the SRAM pins comes nearest the ungated one. The levelling of gates against the free-running flops skips the SRAM
gates, which clock no flops.

Sign-off times ``func`` and ``shift`` with ``scan_en`` held by case analysis. The flow repairs from a third SDC of its
own, with the 889 ps clock and ``scan_en`` left free. An ICG whose test enable is held at 1 passes no edge in OpenSTA,
so repair from the ``shift`` SDC would leave the shift paths behind the gates unrepaired.

Scan is full scan in eight chains balanced to within one flop, stitched by placement. Each chain takes the flops of
one clock branch after another, so that few of its hops cross from one branch to another. Those hops get 30 ps of hold
at both corners after the tree is built. The flow's scan insertion cannot
map ASAP7's flops, so the project's own script swaps in the scan flops. While ``scan_en`` is 1, the block holds the
PHY's reset asserted and ``cmd_valid`` low.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Interface
     - Outside
     - Inside, before uncertainty
   * - ``smp_*`` to the input register
     - 360 ps
     - 529 ps
   * - Output registers to ``out_*``
     - 400 ps
     - 489 ps
   * - ``msg_*``, each way
     - 440 ps
     - 449 ps
   * - ``rst_n``, ``scan_*``
     - 50% of the period
     - 50% of the period

Reset
-----

``rst_n`` is registered at the south edge and fanned out through one register per unit, so a unit sees reset two edges
after the pin. A clock gate then needs one more edge before the registers behind it see an active clock. The PHY's reset
pin must stay asserted for eight cycles (an assumption listed in the PHY views document), and the message port's skid
buffers clear in one edge. That adds up to 11 cycles, so the minimum reset length is set at 16 cycles.

The internal reset ends at most four cycles after ``rst_n`` is sampled high. The histogram clear then takes 64 cycles,
during which ``msg_in_ready`` stays low, and the controller sends the reset command for range 0 at once.

Floorplan
---------

The die is a rectangle of about 2:1, long side east-west, sized from the first synthesized area at a utilization of
52%. The floorplan script reads 6,427 um\ :sup:`2` of standard cells and 10,274 um\ :sup:`2` of macros from the
six-tap netlist and gives a die of 253.152 x 131.760 um (1.92:1) with a core inset of 1.08 um, at 52.0% of the core.
That is wider than a plain 2:1 at 52%, since the field's channels and the row of controller slot, keep-out and PHY
along its north side set the width (run record *First placement*).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9ebab7f, and the outline with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 253.152 x 131.760 um, 33,355.3 um\ :sup:`2`
   * - Core
     - 250.992 x 129.600 um, 32,528.6 um\ :sup:`2`
   * - Utilization of the core
     - 52.0% at the floorplan, 54% placed, 55.7% routed (run drt-4)

After the freeze an RTL change needs a reason from a sign-off report, a review finding or a failing test, and its
commit names that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change after the freeze
     - Reason
   * - A clock gate on every SRAM clock pin (the table under *Clocking*), and a ``scan_en`` input on the range log
       unit for its gate's test enable; nothing changes at the block's ports
     - Sign-off's power report of release 1.2: 120.6 mW at TT on the workload, of which the 18 SRAMs take 81.1 mW,
       since their views charge 1.345 pJ for every edge at every clock pin whether the macro is enabled or not. Both
       register files of a histogram lane drew 6.18 mW, though one only waits for readout, and each look-ahead SRAM
       3.15 mW, though a pair is accessed on about a quarter of the cycles.
   * - The ranging controller counts a window end only while idle and not in the cycle that brings the first word
       with the new tag, and completes a release at any quiet count at or above ``RELEASE``. The look-ahead buffer
       also restarts on a word that it holds in the cycle of the ``LOOKAHEAD`` write pulse. Nothing else changes at
       the ports, and every stated latency stays.
     - Three rules of *Anchovy-ARC interface* failed on release 1.3's RTL, bench runs ``quiet_windows`` and
       ``lookahead``. A window of old-range words that ends as the first new-tag word arrives counted toward the next
       release (section *Ranging controller*, busy). A quiet count above a lowered ``RELEASE`` climbed to 255 and
       wrapped before it matched, about 255 windows late. A lone word accepted one edge after a ``LOOKAHEAD`` write
       kept the old *D* and was never emitted (section *Where requests meet*).

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
   * - Look-ahead field
     - x 77.760 to 166.240, y 8.640 to 96.960
   * - Channels between mirrored buffer pairs
     - 10.800 wide
   * - Channels between histogram pairs
     - 19.872 wide
   * - Controller slot
     - x 73.712 to 117.712, north of the field
   * - PHY keep-out
     - x 117.712 to 166.112, y 107.560 to 131.760

.. code-block:: text

    north   fe_ser_* pins above the PHY
    +--------------+-------------------------------------+---------------+
    | histogram    | controller and   | keep-out and PHY | coefficient   |
    | pairs (2x2,  | range table      |                  | SRAM, its     |
    | pins facing  +-------------------------------------+ read register |
    | channels)    | look-ahead buffer, 2 rows of 4,     | and the       |
    | detector and | MY/R0 pairs facing two channels     | coefficient   |
    | input regs   | with write staging and read mux     | registers     |
    | message port |                                     | equalizer,    |
    | log SRAM     | (field about 93 x 90 um)            | 20 multipliers|
    +--------------+-------------------------------------+---------------+
    west smp_*       south msg_*, scan_*, clk, rst_n          east out_*

The look-ahead field lies between the detector and the equalizer, as the data flows. The controller and its range
table take the 44 x 24 um slot west of the PHY's keep-out, so the ranging path runs along the north side of the field
from the detector to the PHY. SRAM pins are all on one edge (M4), so the macros stand as mirrored pairs (MY beside R0)
whose pins face a shared north-south channel, and the logic that serves a pair sits in its channel. The coefficient SRAM
faces the multiplier array. The PHY is 32.4 x 16.2 um, R0, flush with the north edge, with an 8 um keep-out on its
west, east and south sides that holds no cells and no M1 to M3 routing.

Layers and power
----------------

Signals use M1 to M7. Every third M7 track is obstructed across the whole block for the top level's buses, and the
block's abstract leaves those tracks free. Power uses the M1 and M2 rails, a grid on M5, M6 and M7, M8 straps of
1.2 um every 4 um per rail, and M9 straps of 3.2 um every 10.8 um per rail, VDD and VSS 5.4 um apart. The M9 straps
are the block's VDD and VSS pins. No power via stack lands on a reserved M7 track. The core's M5 straps reach the
rail on the last row edge beside each SRAM, 1.08 um from it.

The PHY's analog supply VDDA has its own M9 straps above the PHY, down to the PHY's M8 bar, and the digital M9 stays
off the PHY. The PHY's digital 12 mA leaves its M6 bars through an M7 strap in every free gap above it, onto the M8
straps that cross the PHY on both sides of the analog bar, at least 1 um clear of it. Those carry it out to the
full-height M9 straps beside the PHY. The 2.5% per rail is shared between the levels, since their drops add, so the
chip's grid gets what the block leaves of it (*Anchovy-ARC chip integration*, section *Power*).

Flops are RVT. Repair may use LVT and SLVT, with SLVT held to at most 28% of cells.
