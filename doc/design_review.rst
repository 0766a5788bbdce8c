Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements and
the plan. They worked concrete cases through it and reported the faults that they could show. Every fault below was
fixed in the plan or the specification, and no requirement was eased. A second set of cases, found later by reading the
plan and the requirements, is entered after the first. The last column names the testbench run, assertion or flow run
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Tag switch not aligned with sample time
     - With the tag switching at the first word after settled is seen and an ADC latency of 40 cycles, words taken at
       the old range carry the new tag, are still over ``THR_HIGH`` and start further changes.
     - high
     - The tag switches a programmed ``TAG_DELAY`` after the command, and the controller stays busy until the switch.
     - Bench run ``test=ranging`` at two ``TAG_DELAY`` values with an ADC latency in the front-end model.
   * - Coefficients and history undefined after reset
     - Reset in mid-traffic at range 23, then tag 0 with no tag change, so the coefficient sets are never read and the
       first words use stale or unknown coefficients and pre-reset history.
     - high
     - At reset and at a change of *D* every coefficient set is loaded with the word of the tag in use, and the history
       is cleared.
     - Bench run ``test=reset``, output checked against the model without rewriting coefficients.
   * - Front end left at an unknown range after reset
     - Reset at range 40, every new tag is 0, and with release unable to go below 0 no command is ever sent.
     - high
     - The controller commands range 0 from table entry 0 when reset ends, logs it and treats it as a change.
     - Bench run ``test=reset``, checking the PHY model, the log and the first valid output.
   * - Stale settled level right after a command
     - The PHY drops ``settled`` one cycle after the latch, so a controller waiting for a high leaves its wait on the
       previous change's level and steps the range repeatedly.
     - medium
     - A change counts as settled only after ``settled`` was seen low and then high, with a timeout on each.
     - Bench run ``test=settled`` with late, missing and immediate falls and a missing rise.
   * - PHY pin timing read one way only
     - If the pin list's 90 ps and 25 ps are pin figures, the view is 120 ps optimistic on hold.
     - medium
     - The PHY's timing views take the worse of both readings, setup 90 ps and hold 145 ps at the pins, with a 120 ps
       clock path.
     - PHY Liberty views, and sign-off setup and hold on the command pins at SS and FF. Run repair-3 with eco-11 met
       both, hold at FF by +28.4 ps after delay buffers in front of each command pin.
   * - Synchronous reset blocked by closed clock gates
     - Reset with ``smp_valid`` low leaves the buffer and equalizer gates closed, so their counters keep random values.
     - medium
     - Every gate is enabled while its unit is in reset, and ``msg_in_ready`` is low from the start of reset to the end
       of the post-reset clear.
     - Bench run ``test=reset`` from a random start with ``smp_valid`` low, and a message offered in every cycle
       around reset. The four-state simulation of the routed netlist of repair-3 with eco-11 (``make own-four-state``),
       idle with ``smp_valid`` low and with traffic, had every control output known from the third cycle after reset.
   * - Shift-mode hold behind clock gates never repaired
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the gates, so the flow leaves the gated registers
       untimed in shift mode.
     - medium
     - The flow repairs from its own SDC with ``scan_en`` left free, and sign-off keeps both modes with case analysis.
     - Sign-off shift-mode hold at SS, TT and FF. Run repair-3 with eco-11 met it, +0.6 ps at FF.
   * - Scan shift sends random commands to the PHY
     - In shift mode the command register and the PHY's reset come from scan flops, so every pattern load sends random
       commands.
     - medium
     - While ``scan_en`` is 1 the block holds the PHY's reset asserted and ``cmd_valid`` low.
     - In the RTL. The scan-shift simulation (``make own-scan-shift``) checks both pins through every shift of the eight
       chains, and passed on the routed netlist of repair-3 with eco-11.
   * - Controller slot beside the PHY too small
     - With the PHY centred, each side slot is 540 um\ :sup:`2` against about 400 um\ :sup:`2` of controller logic.
     - medium
     - The PHY moves east so that its keep-out ends at the field's east edge, leaving a 44 x 24 um slot.
     - Trial placement, density of that region. Runs close-3 and close-5 placed the controller beside the detector
       instead. On close-5 with eco-8 its command register lies 55 to 109 um from the PHY's pins, and timing is met
       (run record *Clock slew and the models' insertion*).
   * - Size count and area budget leave out placement buffers
     - Hold buffers on SRAM inputs and in shift add 10 to 30% to the placed count.
     - medium
     - The size is the first synthesized netlist's ``logic_cells``, and the SRAM channels leave room for the buffers.
     - First synthesis count and the ``TAPS`` choice, and placed density in the channels.
   * - Samples between the attenuator step and settled get old coefficients
     - With the tag timed from settled, about 500 words taken after the attenuator stepped carry the old tag and are
       corrected with the old gain, so the output dips by about 6 dB. ``TAG_DELAY`` cannot be negative.
     - high
     - The tag switch is timed from the PHY's latch of the command by ``TAG_DELAY``. Settled only confirms the change
       and ends the busy state.
     - Bench run ``test=ranging`` with a front end whose gain steps before settled rises.
   * - Old-range measurements start a second change when busy ends
     - Quiet windows measured at the old range during a long change let a release follow at once, and an old-range
       word still in the detector pipeline when busy ends starts a second attack.
     - high
     - Busy ends when the first word with the new tag reaches the controller. The detector window and the quiet count
       restart at that word, and a window end that reaches the controller with that word is not counted.
     - Bench run ``test=ranging``, one step per overload and no release before enough new-range windows. Bench run
       ``test=quiet_windows``, the window phase swept across the tag switch.
   * - Words taken in an unknown range emitted after reset
     - With *D* = 2,048 and a settle of 1,500 words after reset, about 1,500 words taken before the reset command took
       effect leave the buffer as valid.
     - high
     - Words accepted before the reset command's tag switch are marked unknown and never emitted.
     - Bench run ``test=reset`` with a long settle and *D* = 2,048.
   * - Shift paths behind clock gates untimed in both sign-off modes
     - With ``scan_en`` at 1 the gates pass no edge in OpenSTA, and with it at 0 the scan inputs are off, so a shift hop
       between two gated flops would be timed in neither mode.
     - medium
     - Open until the first routed layout. A timing run of the project's own, on the routed layout with extracted
       parasitics at SS and FF, the 10 ns clock and ``scan_en`` left free, fails on any violation or unclocked scan
       flop.
     - ``make own-shift-timing`` on close-5 with eco-8 found every scan flop clocked, setup met, and hold at +21.8 ps
       (SS) and +2.2 ps (FF), the same worst paths that sign-off reports.

Review of the SRAM clock gating plan
------------------------------------

The plan's section on SRAM clock gating was reviewed against the released RTL and flow before the change. The
enables held up: each gate's enable is the macro's own enable in the same cycle, from flops of the cycle before. Three
findings were fixed in the plan, the flow or the limits, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1. The clock tree hooks undo the gates
     - The pre-tree hook takes every SRAM clock pin off its net, here the gate's output, and the post-tree hook hangs
       it on a free-running branch, so the SRAMs run ungated; the levelling of gates stops on a gate without flops.
     - high
     - The hooks take each SRAM gate off the clock net with its pins, hang each pin through its buffer where it would
       hang ungated, then move the buffers onto the gate and hang the gate at the tap nearest the ungated arrival; the
       levelling skips gates without flops.
     - The tree log of run gate-3 (``FLW-0792``) lists all 26 SRAM clock pins, each under a buffer of its own gate,
       and the hook stops (``FLW-0794``) on a pin that is not. Sign-off's power of gate-3 with eco-9 gives each
       readout bank 2.63 or 3.46 mW (bank 0 or bank 1) against 6.18 mW ungated (run record *SRAM clock gating*).
   * - P2. One ICGx1 cannot drive an SRAM clock pin
     - A pair gate drives two 25 fF pins, over the cell's 46 fF limit, and a single pin gives about 220 ps of slew at
       TT, while ``ICG*`` is barred from repair.
     - high
     - Each gate drives one clock buffer per macro clock pin, as each SRAM pin had before, and its enable is timed
       against the gate's earlier edge.
     - ``scripts/sram_gate_timing.tcl`` on gate-3 with eco-9 and sign-off's parasitics: slew at the 26 SRAM clock pins
       48.9 to 50.4 ps at TT, enable setup +150.1 ps or more at SS and hold +104.3 ps or more at FF; sign-off's clock slew and setup
       passed (run record *SRAM clock gating*).
   * - P3. The power goal could be met by choosing the window
     - A ``from_ns`` and ``to_ns`` that cover bring-up, where the gated SRAMs idle, meet 70 mW whatever the design
       does.
     - medium
     - The limits fix the analysis on the whole workload run from its first cycle, and the workload run keeps its
       stimulus and seed; the project's configuration sets no window.
     - Sign-off's power on gate-3 with eco-9: "activity is counted from 0 to 31705.6 ns of the run's 31705.6",
       on ``test=workload,seed=1``.
