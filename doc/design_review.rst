Design review of huila-sre
==========================

Before design work began, the plan was checked against the requirements by
working concrete cases through it. The checks covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the hazards of the design itself. Every finding
below comes with a case that fails, and the interface specification and
the plan carry every fix.

The column "Covered by" names what shows each fix: a testbench run, which
you select with ``+test=NAME``, a check of ``signoff run`` given by its
name (``goals``, ``gatesim``), a ``make`` target of the project, or a
flow run. "Last passed" gives the run or commit in which it last passed.
Run 11 is the ``make THREADS=8 signoff`` in a fresh clone at commit
699eb4d (release 1.1), which ran all twelve testbench runs, the whole of
``signoff run`` and the project's own checks, as run 08 did at commit
008cdc9 (release 1.0). Where no test shows part of a fix, the
row says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 25 10

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Last passed
   * - R1
     - A put carries 96 bits besides its local address, so with a 32-bit
       offset a descriptor needs 1 + 5 + 32 + 96 = 134 bits, and
       ``fakeram_256x128`` holds 128.
     - serious
     - The offset is 26 bits, so each base slot covers a 64 MiB window. The
       interface specification fixes the bit map.
     - ``+test=config`` sends descriptors with every field at both ends
       and in both alternating patterns, one of them with a full 26-bit
       offset that carries into the upper local address, and checks each
       put field by field.
     - run 11
   * - R2
     - With fire queues two deep and a rule that a queue must have room for
       every fire in flight, a bank took two events in three cycles when
       every event fired. Four such banks gave 2.67 events and puts per
       cycle instead of 4.
     - serious
     - Fire queues are four deep and the room rule is gone. A fire that
       finds its queue full waits in the fire-pending set.
     - ``+test=workload`` fires every event, on four banks in each cycle.
       It prints ``events_per_cycle`` and ``puts_per_cycle`` and fails
       below 4.0, and the ``goals`` check holds both figures to 4.0 or more.
     - run 11
   * - R3
     - Rows whose restored count already met the threshold fired during
       the sweep and waited there for queue room, which stretched a restart
       to between 129 and about 270 cycles.
     - serious
     - The sweep marks such rows fired and sets their pending bits, so it
       always takes 128 cycles, and the drain sends the fires afterwards.
     - ``+test=restart`` restarts every bank with sixteen rows per bank
       at threshold, all on lane 0, and expects each of their lists
       exactly once. It prints ``restart_cycles``, an upper bound taken at
       the ports, which the ``goals`` check holds to 128. The test itself
       does not fail on that figure.
     - run 11
   * - R4
     - With a 13-bit parked sum, two next-generation events of 5,000
       against a threshold of 10,000 parked 8,191, and the restored row
       never fired.
     - serious
     - Count, threshold and parked sum are all 15 bits, so saturation can
       never change a fire decision.
     - ``+test=restart`` parks two events of 5,000 on a row of threshold
       10,000, reads a parked sum of 10,000 and expects one fire at the
       restore. Two parked sums that saturate also fire once there, and a
       parked sum of 9,999 fires only after one more event.
       ``+test=contention`` saturates a count at a threshold of 32,767 and
       restores a saturated parked sum.
     - run 11
   * - R5
     - The live SRAM has no reset and memory test leaves its patterns, so
       the first sweep added garbage parked sums, fired rows without any
       event and drove unknowns onto the put ports.
     - serious
     - A clearing sweep after reset and after ``mbist_mode`` falls writes
       every row at generation 0, fired, with nothing parked. The event
       ports stay not ready until it ends.
     - The ``gatesim`` check runs every test on both netlists from random
       and all-ones starts, memories included, so a START after the first
       reset meets rows that only the clearing sweep can clear.
       ``+test=reset`` reads rows cleared by ``rst_n`` in mid-traffic,
       with events offered while the sweep runs. ``+test=mbist`` starts
       bank 0 after a complete memory test, whose last element leaves
       nonzero parked sums, and fails on any fire without events.
       ``make four-state-netlist`` finds no unknown control output in the
       613 cycles after reset, with idle inputs.
     - run 11
   * - R6
     - With ``put0_ready`` low, or a list without a last flag, lane 0's
       queues filled, one bank could issue nothing, its event queues filled
       and every event port stalled behind it.
     - serious
     - The fire-pending set replaces the room rule, so a bank keeps taking
       events. A walk ends after 256 descriptors and counts a list error.
     - ``+test=backpressure`` holds ``put0_ready`` low for 1,000 cycles
       under four events a cycle. It fails if the ports take fewer than
       four events a cycle, or if lanes 1 to 3 send fewer than one put a
       cycle while they have lists. It then fires an unterminated list on
       every lane and expects 256 puts and one list error on each.
     - run 11
   * - R7
     - With ``mbist_mode`` raised in mid-traffic, the walkers read March
       patterns as descriptors and sent puts, and events updated rows under
       test.
     - serious
     - While ``mbist_mode`` is high every functional register is held in
       reset and the ports hold ready and valid low. The clearing sweep
       runs when it falls.
     - ``+test=mbist`` enters memory test with events queued and lane 0
       blocked. The testbench fails if an event port is ready or a put is
       valid while ``mbist_mode`` holds the logic in reset.
     - run 11
   * - R8
     - Rebinding slot 5 for the next iteration while lane 0 walked a
       64-descriptor list that used it sent half of that list to the new
       buffer.
     - serious
     - A base write waits until the fire path is empty, and fires made
       meanwhile are held.
     - ``+test=config`` writes slot 6 after the first put of a 64-put walk
       on lane 1 that uses it. Every put of that list must carry the old
       base, and the list fired after the write the new one.
     - run 11
   * - R9
     - The bank-count rule could pick 9 or 10 banks. Five bank tiles of
       about 37 um do not fit in a row of a side near 184 um, and a third
       bank row needs over 215 um of height.
     - serious
     - Two rows serve 6 to 8 banks. Any other count gets a new arrangement
       whose fit the plan shows before the outline freezes. The trial
       synthesis chose six banks, in two rows of three.
     - Run 02 placed six banks in two rows of three at a side of
       194.40 um, with gaps of 34.83 um between tile columns and a south
       band of 20.20 um, at 52.99% utilization with scan flip-flops. On
       the final database ``make check-floorplan-final`` finds all 16
       macros fixed in their orientations, and the ``macros`` and
       ``placement`` checks find them inside the die without overlap and
       every instance placed legally.
     - run 11 (figures from run 02)
   * - R10
     - 324 put pins over a 20 um lane channel need about 31 um at one pin
       on every second M5 track.
     - minor
     - Each pair's put pins spread over the whole pair (53.4 um) on M5 and
       M7, and the event pins over 40 um of the west edge on M4 and M6.
     - ``make check-floorplan`` in CI and ``make check-floorplan-final``
       find every pin on the edge of its interface and the put pins west
       of the keep-out. The ``routing`` and ``lvs`` checks find every pin
       routed without an open or short and on its own net. No check
       measures the span or the layers of the pins.
     - run 11, and CI at 699eb4d
   * - R11
     - A die sized at 53% before the scan swap ends near 55.5%, because
       ``SDFHx1`` adds about 800 um\ :sup:`2`.
     - minor
     - Utilization is taken with the scan flip-flops counted.
     - ``make check-floorplan`` in CI and ``make check-floorplan-final``
       measure utilization on the database after the scan swap, fail
       outside 52% to 54%, and fail if any flip-flop lacks its scan twin.
       Run 02 read 52.99%.
     - run 11, and CI at 699eb4d
   * - R12
     - During a restart of some banks, events for a sweeping bank fill its
       queues and then hold their ports, so other banks lose up to 128
       cycles of events.
     - minor
     - None in hardware. A restart of every bank is the normal case, and
       the interface specification states the effect.
     - ``+test=restart`` restarts banks 0 to 3 while the four ports carry
       events for all six banks, and checks that every event is applied.
       No test measures the cycles that the other banks lose.
     - run 11
   * - R13
     - A counter row holds one threshold and one list, while "next
       threshold" could be read as several triggers on one counter.
     - minor
     - The interface specification states one trigger per counter and
       iteration. A schedule that needs two uses two counters.
     - ``+test=contention`` sends twenty back-to-back events to a counter
       of threshold 10, and 64 events from four ports to one of threshold
       100. Each counter fires once and counts on, and a second fire
       would send a list that the testbench does not expect.
     - run 11

Further cases
-------------

These five cases were worked through the plan after the fixes above and
failed on it as well. The plan has been changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 25 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Last passed
   * - R14
     - A restart began while a fire was still being decided in the
       pipeline behind a full lane queue. One pending bit then stood for
       the fires of two iterations, and one list was lost.
     - serious
     - The bank stops taking events, lets its pipeline empty and then
       checks the fire-pending set. If a fire waits, it resumes events and
       tries again.
     - ``+test=restart`` restarts bank 0 with lane 0 blocked and fires
       waiting. At eight offsets it then sends a START while a row reaches
       its threshold in the pipeline behind a full fire queue and
       next-generation events park on that row. ``+test=config`` sends a
       START and then a BASE write that holds a fire, on every bank. In
       both, every list must leave once for each iteration. ``make model``
       checks the rule in the generation model, which found that a held
       fire must block the sweep, and requires the variant without that
       rule to fail.
     - run 11, and ab1c3c0 for ``make model``
   * - R15
     - A waiting fire read its list pointer from the image, which the host
       may already have loaded for the next iteration.
     - serious
     - The drain reads the live row through a read slot, with forwarding,
       and takes a slot from events after 8 cycles of waiting.
     - ``+test=restart`` loads a new image row while the fire of that row
       waits behind lane 0, and expects the old list. ``+test=config``
       checks that an IMAGE write during an iteration changes only the
       next restore. ``+test=contention`` requires waiting fires to leave
       while their bank takes an event every cycle. ``make model`` keeps a
       waiting fire's list across an image write in the generation model
       and checks the forwarding in the pipeline model.
     - run 11, and ab1c3c0 for ``make model``
   * - R16
     - Fires waiting in the fire-pending set when a base write arrived
       were sent later with the new base.
     - serious
     - Fires made while a base write waits go to a held set of their own.
       The write waits until the pending sets and the fire path are empty,
       and the held fires then join the pending set.
     - ``+test=config`` writes a base during a walk that uses the slot,
       writes one while fires wait behind a blocked lane 0, and sends a
       START followed by a BASE write that holds a fire. Each put must
       carry the base in force when its fire was made. The testbench
       accepts either base only for a fire made within 64 cycles before
       the BASE header. ``make model`` checks in the generation model that
       a put never takes a base written after its fire.
     - run 11, and ab1c3c0 for ``make model``
   * - R17
     - After memory test, fires left in the queues and pending sets
       resumed and sent puts read from test patterns.
     - serious
     - Every functional register is held in reset while ``mbist_mode`` is
       high, and the clearing sweep runs when it falls.
     - ``+test=mbist`` enters memory test in mid-traffic with lane 0
       blocked and fires waiting. It fails on any put while
       ``mbist_mode`` holds the logic in reset, or in the 300 cycles after
       it falls and before the next START. It failed first, because the
       SRAM test muxes switched with the pin while the functional logic
       ran three more cycles, and a put left with a descriptor read from
       test data. The muxes now switch with the functional reset.
     - run 11
   * - R18
     - A drain in plain row order let one busy lane idle the other three.
       After a restore of many rows the engine sent about one put per
       cycle, and a blocked lane 0 stopped lanes 1 to 3.
     - serious
     - Each pending row records its lane, and the drain takes the lanes in
       turn, only those whose queue has room.
     - ``+test=backpressure`` restores 768 rows at threshold, rows 0 to 31
       of each bank on lane 0, 32 to 63 on lane 1 and so on, and fails
       below 3.9 puts a cycle while they drain. With ``put0_ready`` low, a
       second restore requires lanes 1 to 3 to drain while the 192 lists
       of lane 0 wait. Two more restores turn the lanes by two and three.
       At commit fb14c85 it sent 3,072 puts in 771 cycles while draining,
       and lanes 1 to 3 sent 752, 753 and 753 puts in as many cycles with
       lane 0 blocked.
     - run 11

Release 1.2
-----------

Release 1.2 changes the block as an ECO: the statistics counters saturate,
and a memory test start is cancelled by a low ``mbist_mode`` at the edge
where it reaches the controllers. The change was worked through in the same
way, against the requirements, the plan and the RTL patch, and these cases
failed on it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 25 10

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Last passed
   * - R19
     - The patch and the specification said that ``mbist_mode`` is held by
       case analysis in every timed mode, so the new start gate would add
       no timing path. The modes hold ``mbist_select`` instead, so the pin
       reaches 58 sequencer registers of the three controllers in ``func``
       and ``mbist`` with its 650 ps budget, and those registers join the
       port registers of the clock window.
     - minor
     - The specification, the plan and the RTL comment say that the path
       is timed. The constraints stay as they are, so that the cancel at
       the 4th edge is timed.
     - ``slack``, ``clocks`` and ``sdc`` of ``signoff run
       signoff/huila_sre_eco.toml``
     - none: ``signoff run`` on the ECO's database has not run (run 12 stopped in the ECO route)
   * - R20
     - With ``mbist_mode`` low at one edge within the 4 edges and high
       again at the 3rd and 4th, the start is taken, while the
       specification said that any low sample in the window cancels it.
     - minor
     - The specification states the condition that the RTL implements:
       high at the 3rd and 4th edges.
     - ``+test=mbist_fault,mbist_cancel`` covers a fall that stays low,
       from each of edges 0 to 5. ``+test=mbist_short_low``, added to the
       same bench run, holds ``mbist_mode`` low at one of edges 1 to 4 alone
       and requires the start to be taken at edges 1 and 2 and cancelled at
       edges 3 and 4. Each start is ended by ``mbist_mode`` either before
       any read or past the first background, whichever shows a value that
       the other outcome cannot. Release 1.1 fails it at edge 4.
     - ``bench`` of ``signoff run signoff/huila_sre_eco.toml`` on the
       commit that added ``mbist_short_low``
   * - R21
     - ``mbist_done`` is the AND of the three controllers' done registers,
       against the rule that every port is registered.
     - minor
     - None in the RTL, because an ECO should not add a register for it.
       The specification names the exception, and the top level times the
       output with its 650 ps budget.
     - ``slack`` of ``signoff run``
     - none: as R19
   * - R22
     - The testbench runs of ``signoff run`` brought only the bad-bank
       counter to 0xFFFF, so a mutant of the hold at 0xFFFF in any other
       counter survived the mutants check (mutant 99 of the release 1.2
       draw, the stale counter of bank 0).
     - minor
     - ``+test=bank_counter_top``, added to the ``reset`` bench run, takes
       the stale counters of banks 0 and 2 and the generation-error
       counters of banks 1 and 3 to 0xFFFF and three events past it, each
       bank at one event a cycle on its own port, in about 66,300 cycles.
       The other eight bank counters would add 65,536 cycles for every
       four, the bad-packet counter about 131,000 (the decoder takes a bad
       header every two cycles) and the list errors 16.8 million (256
       cycles each), so these stay with ``make saturation-sim``, which
       drives all 18 counters past 0xFFFF in 17.1 million cycles. Both
       fail with mutant 99 in the RTL.
     - ``bench`` and ``mutants`` of ``signoff run
       signoff/huila_sre_eco.toml``; ``make saturation-sim``
     - ``signoff run signoff/huila_sre_eco.toml --only bench,mutants`` on
       the commit that added the test; ``make saturation-sim`` in run 13
       (commit 697b2a3)
   * - R23
     - A start held high through ``rst_n`` with ``mbist_mode`` high is
       taken 3 edges after reset ends, with no low sample seen.
     - minor
     - The specification states that the reset value counts as a low
       sample. This was so in release 1.1 too.
     - ``+test=mbist_start_reset``, after ``mbist_fault`` in the bench run
       of controller C's fault, holds ``mbist_start`` high through 8
       cycles of ``rst_n`` in mid-run. ``mbist_done`` must rise exactly as
       many edges after ``rst_n`` is sampled high as a whole run of
       ``mbist_fault`` takes from a start taken at the 3rd of them, with
       the fault on ``mbist_fail``.
     - ``bench`` of ``signoff run`` on both configurations on the commit
       that added ``mbist_start_reset``
   * - R24
     - The bad-bank counter takes up to four drops in one cycle, so at
       0xFFFC to 0xFFFF a plain compare with 0xFFFF before adding would let
       it wrap past the top to 0 to 3.
     - major
     - The patch adds the cycle's drop count in 17 bits and gives 0xFFFF
       when bit 16 is set, so any step that would pass the top ends there.
     - ``+test=bad_bank_top`` in the ``reset`` bench run: from 0xFFFB, four
       drops in one cycle, then one to four in one cycle at the top.
       ``make saturation-sim``: entry at 0xFFFC, 0xFFFD and 0xFFFE with one
       drop, and four drops in one cycle after all counters reach 0xFFFF.
     - ``bench`` of ``signoff run signoff/huila_sre_eco.toml`` in CI at 0acebf9 and in run 13; ``make saturation-sim`` in run 13 (commit 697b2a3)
   * - R25
     - A saturated counter must still clear at reset, and count from 0
       after it; a hold at 0xFFFF that took priority over reset would keep
       it.
     - major
     - The patch keeps reset first in each counter's register; the hold
       sits in the count path only.
     - ``+test=bad_bank_top`` resets with the bad-bank counter at 0xFFFF
       and counts three drops from 0; ``+test=bank_counter_top`` resets
       with four bank counters at 0xFFFF and counts two events of each
       from 0; ``make saturation-sim`` resets with all 18 counters at
       0xFFFF and counts one of each from 0.
     - ``bench`` of ``signoff run signoff/huila_sre_eco.toml`` in CI at 0acebf9 and in run 13; ``make saturation-sim`` in run 13 (commit 697b2a3)
   * - R26
     - A status read of a word that holds a saturated counter: a carry out
       of the counter would spill into the next field of the 64-bit word,
       and a read must not change the counter.
     - minor
     - The counters are separate registers that the status mux only reads,
       and the patch adds no carry out of bit 15.
     - ``make saturation-sim`` reads every status word and compares all 64
       bits with the model after each step at and past the top, so the
       fields beside a saturated counter and repeated reads are checked.
     - ``make saturation-sim`` in run 13 (commit 697b2a3)
   * - R27
     - The patch can hand a new gate a net that release 1.1 had buffered:
       in run 13 the memory test start cancel's net (35 loads over 125 um)
       came from one ``NOR2x1`` at 560 ps of slew, since the patch removes
       the placement repair buffers with the cells they served. And the
       ECO's route checks its new wires against the held nets only as the
       router checks special wires: run 13 left corner spacing and
       end-of-line markers between new and held wires.
     - major
     - ``eco/patch.tcl`` buffers a net that a new cell drives with more
       than 12 loads (run 14: the slew and capacitance misses are gone),
       and connects a new load of an input port behind the port's buffer
       (after run 14, whose patch put ``eco_sat_217`` on ``mbist_mode``
       itself). ``eco/hold_wires.py`` gives the router the held shapes
       near the new routes as obstructions too, since the router checks
       corner spacing against obstructions and not against special wires
       (run 14: 76 routing and 2 DRC markers, against 262 and 52). After
       the release the router's checker reads the tiles around the new
       wires with every net regular, and repair rounds route the nets of
       each marker again (run 15: 92, 22, 7, then 2 markers). A start
       driver that the patch loads past 12 pins is not buffered yet.
     - ``electrical``, ``drc`` and ``routing`` of ``signoff run
       signoff/huila_sre_eco.toml``
     - run 15: ``port_buffers`` and ``drc`` pass; ``routing`` (2 markers)
       and slew at SS on ``_012978_`` (17 loads, 0.3277 ns against
       0.32 ns) fail and are listed in ``signoff/pending``

Surviving mutants
-----------------

The mutants check of ``signoff run`` draws 30 mutants of the RTL, 20 of
them in control logic. Four survived run 06. Each got a test, and the
table gives what the test found. A testbench run may hold several tests,
separated by commas, each from its own reset (``+test=config,base_update``).

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - Mutant
     - Test
     - Result
     - Observable
   * - Controller B's drain stuck on (``sre_mbist.sv``, ``draining``)
     - ``+test=mbist_fault,mbist_abort`` with a stuck bit in bank 5's live
       SRAM ends runs by ``mbist_mode`` at twelve offsets around the first
       mismatch and checks ``mbist_done`` and ``mbist_fail`` against the
       rule of the interface specification, section Memory test, then
       completes a run with ``mbist_fail`` of 010.
     - Caught. The interface now defines the ports after a run that
       ``mbist_mode`` ends.
     - yes
   * - Base register slot 6 written half a cycle early (clock of its
       clock gate inverted)
     - ``+test=config,base_update`` writes each of the 32 slots while
       every lane is idle and fires one-put lists from events offered 4
       cycles before to 11 cycles after the BASE header, each checked
       against the reference model, and a walked list across the write.
     - Survives. By the BASE rule of the interface specification the write
       waits until no fire made before it is queued or walked, and holds
       new fires, so no put reads a slot in the cycle of its write. This
       rests on reasoning and the test, not on a proof.
     - no
   * - Fire-queue count bit of bank 5, lane 2, stuck at 0 in the full
       compare (``sre_bank.sv``, ``fire_room``)
     - ``+test=backpressure,lane_queue`` holds ``put2_ready`` low while
       every bank fires on lane 2, fills bank 5's queue for lane 2 (4 in
       firing order, 36 more waiting and sent in row order), keeps lane 1
       going, then releases lane 2 and checks every put.
     - Survives, and cannot be caught. The queue is four deep
       (``FIRE_QUEUE_DEPTH``), and the 3-bit count runs from 0 to 4. The
       mutant changes the compare only at a count of 5, which an assertion
       in the bank rules out. The count needs its three bits, so no
       area is lost.
     - no
   * - Controller A's background inverted (``sre_mbist.sv``, ``pattern``)
     - ``+test=mbist`` and the three fault runs.
     - Survives. Inverting the background only swaps the order of the
       solid and alternating backgrounds. The interface specification,
       section Memory test, leaves the order free because March C- finds
       the same faults in either order and the ports show only the result
       of both.
     - no

   * - Stale counter of bank 0 at 0xFFFF keeps its value with bit 7
       inverted (``sre_bank.sv``, the hold of ``stale_count``; release 1.2
       only)
     - ``+test=bank_counter_top`` in the ``reset`` bench run drops 65,534
       stale events on bank 0, then one and three more, and reads the
       status word after each step (R22). ``make saturation-sim`` drives
       the stale counter of every bank past 0xFFFF.
     - Caught. The status word of bank 0 reads 0xFF81 after the three
       events past the top, where 0xFFFF is expected. ``make
       saturation-sim`` also fails with the mutant in the RTL.
     - yes
   * - Bank 2 sweep waits for the last event to land even with room in
       every fire queue (``sre_bank.sv``, ``hold`` stuck at 1 in
       ``stage_may_wait``; release 1.2 draw)
     - ``+test=restart`` and ``+test=config``, which restart banks in
       mid-traffic and check every list and the 128-cycle sweep.
     - Survives. The sweep then starts one or two cycles later, after
       the bank closes its queues, and the interface specification fixes
       the length of the sweep and not the cycle at which it starts after
       a START. At the ports one more event of a stream may then be
       applied before the sweep instead of after it. Section Iterations
       of the interface specification allows both, since it gives no
       cycle at which a START reaches the bank, and ``+test=restart``
       accepts a probe on either side. This rests on reasoning, not on a
       proof.
     - no

``signoff run signoff/huila_sre.toml --only mutants,coverage`` with these
tests caught 27 of 30 mutants and 20 of 20 in control logic, with 99.7%
of lines and 99.3% of branches covered. On the release 1.2 sources
(``signoff/huila_sre_eco.toml``) the draw caught 27 of 30 and 18 of 20,
and coverage passed; with ``+test=bank_counter_top`` it catches 27 of 30
and 19 of 20, with survivors 4, 8, 26 and 109.
