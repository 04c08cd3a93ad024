Interface of huila-sre
======================

huila-sre replays a compiled collective schedule. Counting events arrive on
four event ports and update counters held in ``NUM_BANKS`` counter banks of
128 rows each. When a counter reaches its threshold, its trigger fires once
for the current iteration and names a list of put descriptors in one of four
issue lanes. The lane walks the list at one descriptor per cycle, rebinds
each local address from a shared base register file and sends the put on its
put port. You load images, descriptors and bases, start iterations and read
status over the configuration stream.

This document gives everything that is seen at the ports: the port list, the
word formats, the configuration packets, the status words, and the outcome,
or that the order is free, wherever requests meet on one address or
resource. ``NUM_BANKS`` is 6 in this release, so the engine holds 768
counters.

Ports
-----

Every port is registered inside the block, and there is no combinational
path from an input port to an output port. One output is driven through
a gate: ``mbist_done`` is the AND of the three memory test controllers'
done registers. All ports are synchronous to
``clk``. A transfer on a valid/ready port takes place on a rising edge of
``clk`` at which both valid and ready are high. A source must hold valid and
data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 800 MHz in functional and memory-test use, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``evP_valid``, ``evP_data`` (P = 0 to 3)
     - in
     - 1, 32
     - Counting event from source P
   * - ``evP_ready``
     - out
     - 1
     - Event port P can take an event
   * - ``putL_valid``, ``putL_data`` (L = 0 to 3)
     - out
     - 1, 160
     - Triggered put from lane L
   * - ``putL_ready``
     - in
     - 1
     - The transmit scheduler takes the put of lane L
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 64
     - Configuration stream word
   * - ``cfg_ready``
     - out
     - 1
     - The configuration decoder takes a word
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 64
     - Status return word
   * - ``sts_ready``
     - in
     - 1
     - The host takes the status word
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains; ``scan_out`` is 0 in the RTL and carries the chains
       once the flow stitches them
   * - ``mbist_mode``
     - in
     - 1
     - Memory test mode, held static while in use
   * - ``mbist_start``
     - in
     - 1
     - Starts a memory test run
   * - ``mbist_done``
     - out
     - 1
     - The memory test run has ended
   * - ``mbist_fail``
     - out
     - 3
     - Controller A, B or C found a mismatch in the last run

Formats
-------

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - bank
     - Counter bank; a value of ``NUM_BANKS`` or more is dropped and counted
   * - 27:21
     - row
     - Counter row within the bank
   * - 20:13
     - generation
     - Iteration generation of the event, modulo 256
   * - 12:0
     - increment
     - Amount added to the count

Counter row
~~~~~~~~~~~

The live counter row and the image row have the same 64-bit layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - count
     - Events counted in this iteration, saturating at 32,767
   * - 29:15
     - threshold
     - The count at which the trigger fires
   * - 37:30
     - generation
     - Generation of the row's iteration
   * - 39:38
     - lane
     - Issue lane of the trigger's list
   * - 47:40
     - list
     - Index of the list's first descriptor in that lane
   * - 48
     - fired
     - The trigger has fired in this iteration
   * - 63:49
     - parked
     - Increments of the next generation, saturating at 32,767

In an image row the generation and parked fields are ignored. An image row
with the fired bit set gives a counter that does not fire in the iteration.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - last
     - Last descriptor of its list
   * - 5:1
     - slot
     - Base register that rebinds the local address
   * - 31:6
     - offset
     - Byte offset within the slot's 64 MiB window
   * - 79:32
     - remote address
     - Copied to the put
   * - 95:80
     - length
     - Copied to the put
   * - 111:96
     - destination
     - Copied to the put
   * - 127:112
     - tag
     - Copied to the put

Put word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 63:0
     - local address
     - base[slot] + offset, modulo 2\ :sup:`64`, with the offset zero-extended
   * - 111:64
     - remote address
     - Descriptor bits 79:32
   * - 127:112
     - length
     - Descriptor bits 95:80
   * - 143:128
     - destination
     - Descriptor bits 111:96
   * - 159:144
     - tag
     - Descriptor bits 127:112

Bits 159:64 of the put are descriptor bits 127:32 unchanged.

Counting events
---------------

An event is applied to its row in one read-modify-write step of its bank.
The step compares the generation of the event with that of the row. Let d be
(event generation - row generation) modulo 256.

.. list-table::
   :header-rows: 1

   * - d
     - Action
   * - 0
     - count = min(count + increment, 32767). If the row has not fired and
       the new count is at or above the threshold, the trigger fires and the
       fired bit is set.
   * - 1
     - parked = min(parked + increment, 32767). The parked sum is added at
       the row's next restore.
   * - 128 to 255
     - The event is older than the row. It is dropped and counted in the
       bank's stale counter.
   * - 2 to 127
     - The event is too far ahead. It is dropped and counted in the bank's
       generation-error counter.

A row fires at most once per iteration. Events that arrive after the fire
keep adding to the count but never fire again in that iteration. A schedule
that needs two triggers on one counter uses two counters.

Because the increments are not negative and the sums saturate, the result
of a set of events on one row does not depend on their order. Events from
one port to one counter are applied in the order in which the port accepted
them. Events from different ports to one counter, in one cycle or not, are
applied in a free order, with the same final row and the same single fire.

Back-to-back events to one counter are accepted at one per cycle per port.
An event to a bank number of ``NUM_BANKS`` or more is accepted, dropped and
counted in the bad-bank counter.

Each bank applies at most one event per cycle. Four events per cycle are
sustained when they go to four different banks.

Fires and puts
--------------

A fire sends the row's list to the row's lane. The lane walks the list from
its first descriptor, one descriptor per cycle, until a descriptor with the
last bit. The descriptor index counts modulo 256. A walk that has sent 256
puts without a last bit ends there and counts a list error for the lane.

Each descriptor gives one put. Puts of one list leave in list order. Lists on
one lane leave in the order in which their fires reached the lane. Lists of
different lanes, and fires of different banks bound for one lane, are in a
free order.

A fire that finds its bank's queue for its lane full is not lost. The row is
marked fired and the fire waits in the bank's fire-pending set, which
records its lane. The bank sends waiting fires in row order within each
lane, taking the lanes in turn and only lanes whose queue has room, so a
blocked lane never holds up the others. A waiting fire reads its list
pointer from the live row, never from the image. The bank sends a waiting
fire in a cycle without an event, or takes a cycle from events after eight
cycles of waiting.

Every fire sends its list exactly once. One lane held not ready stops only
that lane's puts. The banks go on taking events.

Latency
~~~~~~~

In an idle engine, with ``putL_ready`` high, the first put of a fire leaves
as follows. Edge 0 is the edge at which the event is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Event captured in the port register
   * - 1
     - Event written into its bank queue
   * - 2
     - Row address captured by the live counter SRAM
   * - 3
     - New row and fire record registered
   * - 4
     - Fire record at the spine station
   * - 5
     - Fire record in the lane queue
   * - 6
     - Descriptor address captured by the descriptor SRAM
   * - 7
     - Rebound put in the put register, ``putL_valid`` high

The bound is 10 edges. Under load, contention only adds edges: no put is
valid before edge 7 of its event.

Iterations
----------

Each bank holds an 8-bit generation. A START packet names a set of banks.
Each named bank then restarts:

1. It goes on applying events until its fire-pending set is empty and no
   fire is held by a base write.
2. It stops taking events, lets its pipeline empty, and checks both sets
   again. If a fire is waiting, it resumes events and goes back to step 1.
3. It adds 1 to its generation and sweeps rows 0 to 127 at one row per
   cycle. For each row it writes the image row with the new generation, the
   count raised by the live row's parked sum (saturating) and the parked sum
   cleared.
4. A restored row whose count reaches its threshold, and whose image does
   not have the fired bit, is written as fired and its fire waits in the
   fire-pending set. Such fires are sent after the sweep.

The sweep takes exactly 128 cycles from its first to its last row write.
For a bank that is idle when its START header is accepted, the sweep
writes row 0 at the 7th edge after the edge that accepts the header and
row 127 at the 134th.
Events for a bank that is restarting wait in its queues and then stall their
ports, so a restart of some banks slows events for the others. A restart of
every bank at once is the normal case.

A restart never loses a fire of the old iteration: a bank sweeps only with
no fire waiting and no event in its pipeline. It may wait without bound if
its lane is held not ready.

Reset and the clearing sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled on each rising edge and reaches the logic through a
pipeline of three registers. Reset therefore takes hold 3 cycles after
``rst_n`` is first sampled low and ends 3 cycles after it is first sampled
high. Reset resets every control register of the block. It does not clear the SRAMs or the base registers,
whose contents are undefined after reset. Fires, queued events, waiting
packets and puts not yet taken are lost.

After reset every bank runs a clearing sweep. It writes every live row with
generation 0, the fired bit set, and every other field zero.
The bank generation is 0. The event ports are not ready until every bank
has cleared, which takes no more than 140 cycles after ``rst_n`` is sampled
high. The configuration port is ready no more than 8 cycles after
``rst_n`` is sampled high, and a START waits for the clearing sweep to end.
The first START then brings each named bank to generation 1. IMAGE, DESC,
BASE and STATUS packets are executed during the clearing sweep, and the
reply to a ROW packet waits until the sweep has ended and shows the
cleared row.

While reset holds, ``evP_ready``, ``putL_valid``, ``cfg_ready``,
``sts_valid``, ``mbist_done`` and ``mbist_fail`` are low, and no port takes a
transfer. An access offered in the first cycle after ``rst_n`` rises waits
for ready and then completes normally.

Memory test
-----------

While ``mbist_mode`` is high, every functional register is held in reset,
as if ``rst_n`` were low, and the memory test controllers own the SRAM
inputs. The hold takes effect 3 cycles after ``mbist_mode`` is sampled
high, so a transfer may still complete in those cycles, and from then on
the ports hold ready and valid low. When ``mbist_mode`` falls, the
engine leaves reset as after ``rst_n``, with a clearing sweep. Images,
descriptors and bases are undefined after a memory test run, and you load
them again.

With ``mbist_mode`` high, a rising ``mbist_start`` (sampled low, then high)
starts a run of all three controllers. Controller A tests the live and
image SRAMs of banks 0 to 2, controller B those of banks 3 to 5, and
controller C the four descriptor SRAMs. Each runs March C- at speed on its
SRAMs in parallel, with a solid and an alternating data background.
``mbist_done`` rises when all three have finished, within 49,999 cycles of
the start, and stays high until the next start. From the second clock edge
that samples ``mbist_mode`` low, ``mbist_done`` is low, after a finished
run as after one that the fall ends. A start during a run begins the run
again. ``mbist_fail`` bit A, B or C (0, 1, 2) is high with ``mbist_done``
if that controller saw any read mismatch, and keeps its value until the
next start or ``rst_n``, also after ``mbist_mode`` falls. ``rst_n`` resets
the controllers.

The order of the two backgrounds is not specified, and a controller may run
either first. March C- finds the same faults in either order, and the ports
show only the result of both backgrounds together.

A fall of ``mbist_mode`` during a run ends the run without ``mbist_done``.
From the edge at which ``mbist_done`` is low (above), ``mbist_fail`` shows
the mismatches of the reads compared up to that edge. Both keep these
values until the next start or ``rst_n``, also while the engine is back in
functional operation. Reads still in flight at that edge are dropped, so a
mismatch in them never shows.

A start reaches the controllers 4 edges after it is sampled, and is taken
only if ``mbist_mode`` is sampled high at the 3rd and the 4th of those
edges. This holds also for a start sampled before ``mbist_mode`` rises. A
start that is not taken leaves ``mbist_done`` low and ``mbist_fail`` at the
value of the run before. So if ``mbist_mode`` falls within those 4 edges
and stays low, the start is not taken. Release 1.1 and earlier take the
start when ``mbist_mode`` is first sampled low at the 4th edge, and then
end the run at once with ``mbist_fail`` cleared. From release 1.2 the mode
pin itself gates the start at that edge, so the pin is timed to the
controllers' sequencer registers as well as to its own sample registers.
The reset value of the start sample counts as a low sample, so a start held
high through ``rst_n`` is taken 3 edges after ``rst_n`` is sampled high.

Configuration stream
--------------------

The host sends packets on ``cfg_valid``/``cfg_data``. Each packet is a header
word followed by its data words. Packets are executed one at a time and in
order. The decoder takes the next header only when the previous packet has
completed, so ``cfg_ready`` may stay low for some cycles.

.. list-table::
   :header-rows: 1

   * - Opcode (bits 63:60)
     - Name
     - Header fields
     - Data words
     - Action
   * - 1
     - IMAGE
     - bank 51:48, row 38:32
     - 1: the image row
     - Writes the row into the bank's image SRAM
   * - 2
     - DESC
     - lane 41:40, index 39:32
     - 2: descriptor bits 63:0, then 127:64
     - Writes the descriptor into the lane's descriptor SRAM
   * - 3
     - BASE
     - slot 36:32
     - 1: the base address
     - Writes the base register. The packet completes once the register
       has been written
   * - 4
     - START
     - bank mask 15:0
     - none
     - Restarts the named banks
   * - 5
     - STATUS
     - word 7:0
     - none
     - Returns one status word on ``sts_data``
   * - 6
     - ROW
     - bank 51:48, row 38:32
     - none
     - Returns the live counter row on ``sts_data`` if the bank is below
       ``NUM_BANKS``

Header bits that the table does not name are ignored. A header with any
other opcode is dropped and counted in the bad-packet counter, and the words
after it are read as headers. Mask bits of START at ``NUM_BANKS`` and above
are ignored.

A STATUS packet puts exactly one word on the status port, and so does a ROW
packet for a bank below ``NUM_BANKS``. The decoder takes no further header
until that word has been transferred.

A bank number of ``NUM_BANKS`` or more in an IMAGE or ROW header counts as
a bad header in the bad-packet counter. Such an IMAGE packet writes
nothing, but its data word is consumed. Such a ROW packet returns no status
word, and the next header is taken at once, so you must not wait for a
reply to it. A STATUS packet for the word of a bank of ``NUM_BANKS`` or
more (0x16 to 0x1F with six banks) is not a bad header. It returns one word
that reads as 0, like every other word that the status table does not
list.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports send events to one counter in one cycle
     - Both are applied, in a free order, with the same result
   * - Back-to-back events to one row
     - Each is applied, the second seeing the first, at one per cycle
   * - An event for a bank that is restarting
     - Waits in the bank's queue and is applied after the sweep, against the
       restored row
   * - Events around a START
     - An event accepted before the START header is applied before the
       sweep if its bank has taken it from its queue, else after it, where
       an event of the old generation counts as stale. Which side of the
       sweep an event accepted near the header falls on is free
   * - An IMAGE write to a bank with a restart requested or sweeping
     - Waits until that sweep has ended, so it applies to the next restart
   * - An IMAGE write to a row during its iteration
     - Changes only the next restore. A waiting fire reads the live row
   * - A DESC write to a lane
     - The lane takes no further fire until every list already in its queue
       has been walked, then the write takes effect. A fire still in a bank
       or on the spine when the packet's last data word is accepted may be
       walked before or after the write
   * - A BASE write
     - Every fire made before the header is accepted, queued, waiting or
       being walked, takes the old value. Every fire made by an event
       accepted after the last data word takes the new value. A fire made
       by any other event may take either value. Fires made while the write
       waits are held, then sent after it
   * - START for a bank that is already restarting
     - The packet waits until that bank's sweep has ended
   * - START with fires waiting or queued for a blocked lane
     - The bank keeps applying events and sweeps only once no fire waits.
       Fires already in the lane queues keep their lists
   * - STATUS or ROW while events are in flight
     - The word shows the state at some cycle between the header's
       acceptance and the word's transfer. Which in-flight events it
       includes is free
   * - ``mbist_mode`` raised in mid-traffic
     - Everything in flight is lost, no put or ready is seen until
       ``mbist_mode`` falls and the clearing sweep ends
   * - ``rst_n`` low in mid-traffic
     - As above, until ``rst_n`` rises and the clearing sweep ends

Status words
~~~~~~~~~~~~

The statistics counters are 16 bits wide. From release 1.2 each counter
stops at 0xFFFF and keeps that value until reset, which clears it. A count
that would pass 0xFFFF gives exactly 0xFFFF, also where the bad-bank
counter takes up to four drops in one cycle. Release 1.1 and earlier wrap
from 0xFFFF to 0, so after a burst of errors a count read there can show
any value.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0x00
     - 15:0
     - Banks with a restart requested or sweeping, one bit each
   * - 0x00
     - 16
     - A clearing sweep is running
   * - 0x00
     - 17
     - A BASE write is waiting. Reads 0 in every reply, since a BASE
       packet completes only once its register has been written
   * - 0x00
     - 31:24
     - ``NUM_BANKS``
   * - 0x01
     - 15:0
     - Events dropped for a bank number out of range
   * - 0x01
     - 31:16
     - Bad headers: unknown opcodes, and IMAGE or ROW headers for a bank
       number out of range
   * - 0x02
     - 63:0
     - List errors of lanes 0 to 3, 16 bits each, lane 0 in bits 15:0
   * - 0x10 + b
     - 15:0
     - Bank b stale events
   * - 0x10 + b
     - 31:16
     - Bank b generation errors
   * - 0x10 + b
     - 39:32
     - Bank b generation
   * - 0x10 + b
     - 40
     - Bank b has a restart requested or sweeping
   * - 0x10 + b
     - 41
     - Bank b has a fire waiting in its fire-pending set

Unlisted bits and words read as 0.

Throughput and restart figures
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Requirement
   * - events per cycle
     - Events accepted per cycle with four events offered every cycle to
       four different banks
     - at least 4.0
   * - puts per cycle
     - Put transfers per cycle in the same window, with every ``putL_ready``
       high
     - at least 4.0
   * - event to put
     - Edges from acceptance of an event in an idle engine to its first
       put's valid
     - at most 10
   * - restart
     - Cycles from the first to the last row write of one sweep, inclusive
     - at most 128
   * - memory test
     - Cycles from ``mbist_start`` to ``mbist_done`` with all three
       controllers
     - at most 49,999
