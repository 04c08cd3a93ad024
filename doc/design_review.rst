Design review of huila-sre
==========================

Before design work began, the plan was checked against the requirements by
working concrete cases through it. The checks covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the hazards of the design itself. Every finding
below comes with a case that fails, and the interface specification and
the plan carry every fix.

The last column names the test or run that covers each case. Testbench
runs are selected with ``+test=NAME``. Where a run is named only by its
subject, its exact name is still open. Results are kept with the runs, not
here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - A put carries 96 bits besides its local address, so with a 32-bit
       offset a descriptor needs 1 + 5 + 32 + 96 = 134 bits, and
       ``fakeram_256x128`` holds 128.
     - serious
     - The offset is 26 bits, so each base slot covers a 64 MiB window. The
       interface specification fixes the bit map.
     - Testbench run of the review cases: every descriptor field at its
       extremes, checked field by field at the put port.
   * - R2
     - With fire queues two deep and a rule that a queue must have room for
       every fire in flight, a bank took two events in three cycles when
       every event fired. Four such banks gave 2.67 events and puts per
       cycle instead of 4.
     - serious
     - Fire queues are four deep and the room rule is gone. A fire that
       finds its queue full waits in the fire-pending set.
     - ``+test=workload``, with every event firing on four banks at once,
       prints ``events_per_cycle`` and ``puts_per_cycle`` of at least 4.0.
   * - R3
     - Rows whose restored count already met the threshold fired during
       the sweep and waited there for queue room, which stretched a restart
       to between 129 and about 270 cycles.
     - serious
     - The sweep marks such rows fired and sets their pending bits, so it
       always takes 128 cycles, and the drain sends the fires afterwards.
     - ``+test=restart``, with sixteen rows per bank at threshold, all on
       lane 0, prints ``restart_cycles`` of 128 and sees every fire once.
   * - R4
     - With a 13-bit parked sum, two next-generation events of 5,000
       against a threshold of 10,000 parked 8,191, and the restored row
       never fired.
     - serious
     - Count, threshold and parked sum are all 15 bits, so saturation can
       never change a fire decision.
     - Testbench run of the review cases: that case, and a parked sum that
       saturates, each fire exactly once at the restore.
   * - R5
     - The live SRAM has no reset and memory test leaves its patterns, so
       the first sweep added garbage parked sums, fired rows without any
       event and drove unknowns onto the put ports.
     - serious
     - A clearing sweep after reset and after ``mbist_mode`` falls writes
       every row at generation 0, fired, with nothing parked. The event
       ports stay not ready until it ends.
     - The four-state reset simulation, ``+test=mbist`` (a START after
       memory test fires nothing without events), and the testbench run on
       reset in mid-traffic.
   * - R6
     - With ``put0_ready`` low, or a list without a last flag, lane 0's
       queues filled, one bank could issue nothing, its event queues filled
       and every event port stalled behind it.
     - serious
     - The fire-pending set replaces the room rule, so a bank keeps taking
       events. A walk ends after 256 descriptors and counts a list error.
     - ``+test=backpressure``: ``put0_ready`` low for 1,000 cycles under
       four events a cycle, with lanes 1 to 3 at one put a cycle while they
       have lists, and unterminated lists on every lane, each ending in a
       list error.
   * - R7
     - With ``mbist_mode`` raised in mid-traffic, the walkers read March
       patterns as descriptors and sent puts, and events updated rows under
       test.
     - serious
     - While ``mbist_mode`` is high every functional register is held in
       reset and the ports hold ready and valid low. The clearing sweep
       runs when it falls.
     - Testbench run of the review cases: memory test entered in
       mid-traffic, with no put or ready until it ends.
   * - R8
     - Rebinding slot 5 for the next iteration while lane 0 walked a
       64-descriptor list that used it sent half of that list to the new
       buffer.
     - serious
     - A base write waits until the fire path is empty, and fires made
       meanwhile are held.
     - Testbench run of the review cases: a base write during a walk that
       uses the slot, with every put of the earlier list on the old base.
   * - R9
     - The bank-count rule could pick 9 or 10 banks. Five bank tiles of
       about 37 um do not fit in a row of a side near 184 um, and a third
       bank row needs over 215 um of height.
     - serious
     - Two rows serve 6 to 8 banks. Any other count gets a new arrangement
       whose fit the plan shows before the outline freezes. The trial
       synthesis chose six banks, in two rows of three.
     - Run 02, the floorplan check at six banks: gaps of 34.83 um between
       tile columns and a south band of 20.20 um at a side of 194.40 um,
       52.99% utilization with scan flip-flops, and the fit in the plan.
   * - R10
     - 324 put pins over a 20 um lane channel need about 31 um at one pin
       on every second M5 track.
     - minor
     - Each pair's put pins spread over the whole pair (53.4 um) on M5 and
       M7, and the event pins over 40 um of the west edge on M4 and M6.
     - The floorplan check of pin sides in CI, and the pins of the placed
       design.
   * - R11
     - A die sized at 53% before the scan swap ends near 55.5%, because
       ``SDFHx1`` adds about 800 um\ :sup:`2`.
     - minor
     - Utilization is taken with the scan flip-flops counted.
     - The floorplan check of utilization on the floorplan database
       (52.99% in run 02).
   * - R12
     - During a restart of some banks, events for a sweeping bank fill its
       queues and then hold their ports, so other banks lose up to 128
       cycles of events.
     - minor
     - None in hardware. A restart of every bank is the normal case, and
       the interface specification states the effect.
     - ``+test=restart``: a masked restart of banks 0 to 3 in mid-traffic,
       in which every event is applied.
   * - R13
     - A counter row holds one threshold and one list, while "next
       threshold" could be read as several triggers on one counter.
     - minor
     - The interface specification states one trigger per counter and
       iteration. A schedule that needs two uses two counters.
     - Testbench run of the review cases: a counter that keeps counting
       after its fire never fires again in that iteration.

Further cases
-------------

These five cases were worked through the plan after the fixes above and
failed on it as well. The plan has been changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A restart began while a fire was still being decided in the
       pipeline behind a full lane queue. One pending bit then stood for
       the fires of two iterations, and one list was lost.
     - serious
     - The bank stops taking events, lets its pipeline empty and then
       checks the fire-pending set. If a fire waits, it resumes events and
       tries again.
     - ``+test=restart``: a restart of bank 0 while lane 0 is not ready
       and its fires wait, with rows reaching their threshold in the
       pipeline and parked sums that reach the next threshold. Every list
       leaves once for each iteration. The generation model checks the
       rule, and also found that a fire held by a base write must block
       the sweep. Passes at commit a3319f7.
   * - R15
     - A waiting fire read its list pointer from the image, which the host
       may already have loaded for the next iteration.
     - serious
     - The drain reads the live row through a read slot, with forwarding,
       and takes a slot from events after 8 cycles of waiting.
     - ``+test=restart`` (a new image loaded while fires wait behind lane
       0) and ``+test=config`` (an IMAGE write during an iteration changes
       only the next restore). Both pass at commit a3319f7.
   * - R16
     - Fires waiting in the fire-pending set when a base write arrived
       were sent later with the new base.
     - serious
     - Fires made while a base write waits go to a held set of their own.
       The write waits until the pending sets and the fire path are empty,
       and the held fires then join the pending set.
     - ``+test=config``: a base write during a walk that uses the slot,
       a base write with fires waiting behind a blocked lane 0, and a
       START followed by a BASE write that holds a fire. Passes at commit
       a3319f7.
   * - R17
     - After memory test, fires left in the queues and pending sets
       resumed and sent puts read from test patterns.
     - serious
     - Every functional register is held in reset while ``mbist_mode`` is
       high, and the clearing sweep runs when it falls.
     - ``+test=mbist``: memory test entered in mid-traffic with lane 0
       blocked. It failed first, because the SRAM test muxes switched with
       the pin while the functional logic ran three more cycles, and a put
       left with a descriptor read from test data. The muxes now switch
       with the functional reset. Passes at commit a3319f7.
   * - R18
     - A drain in plain row order let one busy lane idle the other three.
       After a restore of many rows the engine sent about one put per
       cycle, and a blocked lane 0 stopped lanes 1 to 3.
     - serious
     - Each pending row records its lane, and the drain takes the lanes in
       turn, only those whose queue has room.
     - ``+test=backpressure``: six banks with rows 0 to 31 on lane 0,
       32 to 63 on lane 1 and so on, 768 rows restored at threshold and
       drained at 3.9 puts a cycle or more, then again with ``put0_ready``
       low, when lanes 1 to 3 must drain while the 192 lists of lane 0
       wait. Two more restores turn the lanes by two and three. At commit
       fb14c85 it sent 3,072 puts in 771 cycles while draining, and lanes
       1 to 3 sent 752, 753 and 753 puts in as many cycles with lane 0
       blocked.
