Model checking
==============

Two parts of the quadrant let requests meet on one resource in a way that a
simulation rarely hits: the read-modify-write pipeline of a bank, where three
updates to one SRAM word can be in flight at once, and the lane arbitration,
where a losing lane holds its request and stalls behind it. We check both in
Murphi with Rumur, at the smallest size at which requests collide, before their
RTL is written. The models are in ``model/murphi``.

``make model`` runs every check (``make -C model/murphi model`` does the same).
It needs the Debian package ``rumur``. Each model is turned into C by Rumur,
compiled with ``cc -O2 -mcx16 -lpthread`` and run for at most 300 s, and a run
that is stopped counts as failed. The script prints one line per run and
``model: N passed, N failed``, and exits non-zero on any failure. Generated
files, logs and counterexample traces go to ``build/murphi/NAME.log``.

Besides the two models as specified, the script builds variants with one rule
of the design removed. Each variant must fail with a stated error, which shows
that the property can see the fault, and its trace gives the directed test
listed below.

Bank pipeline
-------------

``bank_pipeline.m`` holds one bank with two words of two halves, clocked edge
by edge from the winner register to the port B write.

.. list-table::
   :header-rows: 1

   * - Model state
     - Hardware
     - Loaded at edge
   * - ``winner``
     - winner register at the bank (word, half)
     - 5
   * - ``port_a``
     - port A read and the SRAM output it gives
     - 6
   * - ``read_data``
     - read-data register with its word and half
     - 7
   * - ``memory``, ``history``
     - port B write and the two-entry forwarding history (valid, word, full
       word of data)
     - 8

At every edge of a pass the winner register takes an update to any bin or
none. The increment stage takes the youngest history entry that matches its
word, or else the read data, adds one to its half with saturation, and port B
writes the whole word. Port A's read is dropped when its word equals the word
that port B writes on the same edge. A pass can end at any edge. The pipeline
then drains, the scan takes the bank (clearing the history valid bits), and
reads and clears both words in any order that the scan engine may use: at one
edge a read of an unread word and a clear of a different word read on an
earlier edge. It then gives the bank back and the next pass starts.

Counts saturate at 3 instead of 65,535, so saturation is reached in a few
updates. Fields of empty stages, invalid history entries and the read data of a
dropped read are undefined, which keeps the state space small and makes any
use of the dropped read data an error.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Every accepted update is counted exactly once. For each bin, the stored
       count plus the updates to it still in the pipeline, saturated, equals
       the number accepted at the winner register (a ghost count, cleared when
       the scan clears the word).
     - invariant
   * - Port A and port B never address one word with both enabled on one edge.
     - assertion at every edge
   * - The increment never uses the data of a dropped read.
     - assertion
   * - A scan read returns the accepted count.
     - assertion
   * - No deadlock. No state is stuck, and from every state the bank can get
       back to an empty pipeline in a pass.
     - deadlock detection, liveness
   * - The model reaches a dropped read, a forward from the older history
       entry, both halves of one word in flight and a saturated count.
     - cover (a cover never hit is an error)

Lane arbitration
----------------

``lane_arbitration.m`` holds two lanes (and, in a second run, three) and two
banks. Each lane has a FIFO of 2 entries, the head register, the lookup stage
and the bin stage, and each bank has a round-robin arbiter. At every edge any
lane may receive a timestamp. An arrival goes straight into the head register
when the FIFO is empty and the head is empty or moving on, and is lost when the
FIFO held 2 entries at the start of the cycle. The bank of an entry is chosen
freely as it enters the bin stage and is kept through its retries. A lane whose
request loses holds its bin stage, lookup stage and head, and the bank pointer
moves to the lane after the winner.

Every entry carries its age, the number of older entries of its lane still in
flight, so a timestamp that is lost inside the lane, repeated or overtaken
shows up as a wrong age at its grant. The age is a ghost value that follows
from the entry's position, so it does not add states.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Every accepted timestamp is granted exactly once and in lane order. The
       granted entry has age 0, and no two entries of one lane have one age.
     - assertions at every grant
   * - No lane is granted by two banks and no bank grants a lane that does not
       ask for it.
     - assertions at every grant
   * - A waiting lane is granted within ``LANES - 1`` retries.
     - invariant on a wait counter per lane
   * - The head register is filled before the FIFO.
     - invariant
   * - No deadlock. No state is stuck, and from every state every lane can
       drain.
     - deadlock detection, liveness
   * - The model reaches every lane asking for one bank, and a full FIFO behind
       a stalled lane.
     - cover

Results
-------

These figures come from ``make model`` with two threads (Rumur 2025.02.02) on
the development machine. The variants run on one thread, so the trace is one of
the shortest. Times are wall-clock seconds as Rumur reports them and vary by
some seconds with the load of the machine. Most of the three-lane run is spent
on the liveness proof, while the search itself takes about 12 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the model
     - Expected
     - States
     - Rules fired
     - Time
   * - ``bank_pipeline``
     - none (state 80 bits)
     - pass
     - 810,239
     - 2,833,267
     - 27 s
   * - ``bank_no_history_clear``
     - history kept when the scan takes the bank
     - count invariant fails
     - 705,355
     - 2,257,034
     - 14 s
   * - ``bank_no_read_drop``
     - ``A_MEN`` not dropped
     - port conflict
     - 159
     - 162
     - 0 s
   * - ``bank_one_entry_history``
     - one history entry
     - dropped read data used
     - 4,990
     - 6,091
     - 0 s
   * - ``lane_arbitration_2``
     - none, two lanes (state 58 bits)
     - pass
     - 1,708
     - 17,248
     - 0 s
   * - ``lane_arbitration_3``
     - three lanes (state 88 bits)
     - pass
     - 137,622
     - 4,278,144
     - 81 s
   * - ``lane_fixed_priority``
     - pointer never moves
     - wait bound fails
     - 300
     - 1,441
     - 0 s
   * - ``lane_head_not_stalled``
     - head register loads while its lane is stalled
     - lane order fails
     - 3,444
     - 17,280
     - 1 s

Both models pass as specified, so no fault of the plan was found. All five
variants fail with the expected error.

Counterexamples and tests
-------------------------

Each trace below becomes a directed test. In the tests, zone 0 of quadrant 0
has ``cstart`` 0 and ``cshift`` 3, and the frame's coarse pass (with
``THRESHOLD`` at 1 and a few timestamps in coarse bin 0) gives it an active
fine segment with ``fstart`` 0, ``fshift`` 0, ``base`` 0 and ``g`` 1. Fine bin
``k`` of zone 0 is then pool bin ``k``, so fine bins 0 and 1 share bank 0
word 0, and fine bins 8 and 9 share bank 0 word 1. Results are read in raw
mode.

``bank_no_history_clear``. One update to word 0 is written and stays in the
history. The pass ends, the scan reads 1 and clears both words, and the first
update of the next pass to word 0 takes the count 1 from the history and writes
2 where 1 is expected. Test: in the coarse pass send five timestamps to coarse
bin 0 of zone 0 and nothing else to quadrant 0, so word 0 is the last write of
bank 0. In the fine pass send one timestamp to fine bin 0 and one to fine bin 1
as the first traffic of bank 0. Both bins must read 1, where a stale history
gives 6 in bin 0. A second run ends the coarse pass with a write to coarse bin
8 after those to bin 0, so the stale word sits in the older history entry.

``bank_no_read_drop``. Two updates to word 0 reach the winner register two
edges apart, so the second read and the first write meet at one edge. Test:
fine bin 0 at cycles ``t`` and ``t + 2`` on one lane, then fine bin 0 at ``t``
and fine bin 1 at ``t + 2``. The counts must be 2, and 1 and 1. The testbench
also asserts at the SRAM wrapper that port A and port B never address one word
with both enabled on one edge.

``bank_one_entry_history``. Updates to word 0, word 1 and word 0 on three
consecutive edges. The third read is dropped against the first write, and a
one-entry history holds only the write of word 1. Test: fine bins 0, 8 and 0 on
consecutive cycles of one lane (counts 2 and 1), and fine bins 0, 8 and 1
(counts 1, 1 and 1).

``lane_fixed_priority``. Both lanes ask for bank 0 and lane 0 keeps winning
while it has entries, so lane 1 waits two cycles. Test: all four lanes of
quadrant 0 send to bank 0 on every cycle for 400 cycles (zones 0, 4, 8 and 12,
coarse bin 0, all in bank 0). Each ``LOST`` counter must equal the count of the
testbench's lane model (below), the four must differ by at most
``LANE_FIFO_DEPTH + 4``, and ``BINNED`` plus the lost timestamps must equal
1,600. With the pointer fixed, the first lane would take every grant while it
has entries, far outside both bounds.

``lane_head_not_stalled``. Lane 1 loses bank 0 while a new timestamp arrives,
and the arrival overwrites the held head entry, which is lost. Test: lanes 0
and 1 send fine bin 0 at cycle ``t``. Lane 0 then sends fine bins 2 and 4, and
lane 1 fine bins 3 and 5 (banks 1 and 2), at ``t + 1`` and ``t + 2``, so the
losing lane has entries behind its held request whichever lane loses. Bin 0
must count 2 and bins 2 to 5 must count 1, with ``BINNED`` 6 and no loss. The
same rule has a second case, the invariant that the head is filled before the
FIFO: a stalled lane whose head is empty must still take an arrival into the
head. Test: lane 3 sends one timestamp to bank 1 alone, which moves the
pointer to lane 0, and then loses bank 1 to lane 2 with nothing behind it,
while its next timestamp arrives in the stall cycle. Both lanes then send to
bank 1 on every cycle for 40 cycles. Had the arrival gone into the FIFO, lane 3
would fall one cycle behind and lane 2 would lose one timestamp fewer than the
lane model gives.

In the testbench, the burst run sends back-to-back and one-apart updates to
one bin and to both halves of one word, and the frames run checks that the
first fine counts after the scans start from 0, which covers the first two
traces in another form. The ``hazards`` run carries every trace above as a
directed test with the expected counts asserted. The three traces
``bank_one_entry_history``, ``lane_fixed_priority`` and
``lane_head_not_stalled`` are written as tasks of those names, and each prints
its name with its plan and then ``passed`` or ``failed`` in the log of the run.

.. list-table::
   :header-rows: 1

   * - Trace
     - Quadrants in the ``hazards`` run
     - Checked at
   * - ``bank_one_entry_history``
     - 0 (bins 0, 8, 0) and 1 (bins 0, 8, 1), second fine pass
     - raw words of zones 0 and 64
   * - ``lane_fixed_priority``
     - 2 and 1 on bank 0, 3 and 0 on each bank in turn
     - ``LOST`` and ``BINNED`` between the passes, ``LOST`` after the frame
   * - ``lane_head_not_stalled``, held head
     - 2 (lanes 0 and 1) and 3 (lanes 2 and 3), second fine pass
     - raw words of zones 128 and 192, ``BINNED`` and ``LOST`` of quadrant 2
   * - ``lane_head_not_stalled``, empty head
     - 0 and 1 in the first coarse pass, 2 and 3 in the second
     - ``LOST[2]`` and ``LOST[3]``

The testbench cannot see the bin stage, so it checks the arbitration through
the loss counters instead. It holds a model of the lanes with the rules of
``lane_arbitration.m`` at full size: a FIFO of ``LANE_FIFO_DEPTH`` entries, the
head, lookup and bin stages, a stall that holds all three, and a round-robin
pointer per bank that moves to the lane after the winner. It steps once per
``clk_tdc`` edge on the timestamps taken in each pass, with the bank that the
binning rules give, and every run checks each ``LOST`` counter against it
exactly. Removing the ``A_MEN`` drop leaves the counts correct, since the
SRAM model returns the old data, so only the wrapper's assertion catches it.

Decisions for the specification
-------------------------------

Writing the models needed these rules, which the plan and the interface
specification must state.

* The forwarding history holds lane writes only. Scan writes (the clear phase
  and every read-and-clear) go around it, and its valid bits are cleared by
  ``rst_n`` and when ``scan_own`` rises. Without that clear the next pass adds
  to old counts.
* The history shifts on every lane write through port B, the youngest matching
  entry wins, and the forward carries the whole word, so the other half keeps
  its count.
* ``A_MEN`` is dropped when the winner register's word equals the increment
  stage's word. After a dropped read the word is always in the history (as the
  youngest or the older entry), so the read-data register is never used then.
  The RTL can assert this.
* ``scan_own`` rises only when the increment stage is empty as well, so the
  last lane write has landed before the history is cleared. Scan reads take the
  read-data register without forwarding.
* Each half saturates on its own at 65,535.
* The lane FIFO holds ``LANE_FIFO_DEPTH`` entries besides the head register. An
  arrival is lost when the FIFO was full at the start of the cycle, even if an
  entry leaves at that edge. This keeps the grant out of the FIFO's write
  enable, and it sets the exact ``LOST`` count.
* A stall holds the head, lookup and bin stages together, also when the lookup
  stage is empty.
* A request keeps its bank through its retries. A bank pointer moves only on a
  grant, so a lane waits at most ``LANES - 1`` retries, 3 in a quadrant.

What the models leave out
-------------------------

* The bank model has 2 words and counts up to 3 instead of 256 words and
  65,535. The crossbar is reduced to any one update per edge at the winner
  register. The scan engine's work between reads (peak, width, allocation,
  records) is not modelled, the clear phase is the start state, and the scan's
  read data is checked at port A rather than at the read-data register.
* The lane model has 2 or 3 lanes, 2 banks and FIFOs of 2 entries instead of 4,
  4 and 16. Four lanes with a FIFO of 1 entry did not finish in five minutes
  (2.43 million states explored, 1.08 million still queued), so the bound of 3
  retries for four lanes rests on the round-robin argument and the tests above.
  Descriptors and bin compute are reduced to a free bank choice, and
  out-of-window timestamps (which leave the bin stage without a request) and
  the loss counters are not modelled.
* Neither model covers resets, clock gating or the hand-over of the ports
  between ``scan_own`` and the lanes beyond the rule that the scan starts on an
  empty pipeline.
