Context save and restore protocol
=================================

Every leaf's 128-bit context lives in one bank of the context store (bank ``leaf[1:0]``, row
``leaf[8:2]``). Each bank is a single-port memory on ``clk_div4`` with its own queue in
``cfr_context_arbiter``, and it does one access per ``clk_div4`` cycle. Each partition holds three
context registers: the live state, ``ctx_next`` with its valid flag, and ``ctx_save``. The sequencer
in ``cfr_schedule`` reads the entry of slot s+1 while slot s runs.

We checked the rules below in two Murphi models before the arbiter RTL was written. They are the
rules that the RTL and the testbench must follow.

Rules
-----

Slot s begins, in the ``clk_div4`` domain, in the cycle in which the slot count from
``cfr_slot_timer`` changes to s. The save of slot s's guard (G+11) falls three ``clk_div4`` cycles
later.

1. Queue order. Each bank serves its queue in order. A leaf always maps to the same bank, so an
   access queued behind a write-back of the same leaf sees that write-back's data.
2. Write-back. In the cycle of the save, the arbiter queues one write-back for each partition that
   ran a leaf in slot s-1 and does not keep it in slot s. The write-back reads ``ctx_save`` when its
   bank serves it. Forwarded write-backs are queued ahead of the others.
3. Keep. A leaf that runs on the same partition in slots s-1 and s (``slot_keep``) is neither
   written back nor loaded. Its stored word stays as it was when the leaf last left a partition.
4. Skip. A partition that ran no leaf in slot s-1, because it was idle or it is the first slot after
   the timer is armed, queues no write-back.
5. Forwarding. When the leaf of a write-back runs on another partition in slot s, the bank drives the
   written word to that partition's ``ctx_load`` in the cycle of the write. It is the only load of
   that partition for slot s, and no prefetch is issued for it.
6. Prefetch. For each partition whose leaf in slot s+1 is not active anywhere in slot s, the
   sequencer queues one prefetch. It is queued no earlier than the save cycle of slot s, so it
   follows every write-back of that guard, and only when the target partition has its state for
   slot s (kept, taken from ``ctx_next``, or taken at the end of a hold) and its ``ctx_next`` valid
   flag is clear. A partition that is idle in slot s gets its prefetch only after the resume edge of
   slot s, because a STOP before that edge opens a stop guard that uses up every load in
   ``ctx_next``.
7. ``ctx_next``. A ``ctx_load`` sets the valid flag. The partition consumes ``ctx_next`` at its resume
   edge, or at the load's arrival during a hold, and the flag clears. A ``ctx_load`` while the flag
   is set is a design error, and the testbench treats it as a failure.
8. Hold. A partition without its state at the resume edge holds until its ``ctx_load`` arrives, and
   the late load counts as a bank conflict when it ends the hold. A load that arrives once the next
   guard has risen goes to ``ctx_next`` and is not counted. A legal slot is long enough for every load of the slot to
   arrive and for every write-back to be done before the next save.
9. Start. Once the timer is armed, the first slot's leaves are prefetched like those of any slot
   whose predecessor was idle. They may arrive at any time before the resume edge.
10. Mailbox. A mailbox access enters the leaf's bank queue in the cycle in which the arbiter takes it,
    behind every access already queued, and a read returns the stored word at that point. Every
    mailbox access completes with ``apb_pslverr`` while the context clear runs. After that, a mailbox
    write to a leaf that is in service completes with ``apb_pslverr`` and is not done. A leaf is in
    service while the current or the next slot's entry names it, while a partition holds it in its
    live state (until the resume edge of a slot in which the partition is idle or runs another leaf)
    or ``ctx_next``, and while a write-back or prefetch of it is queued. A write that is accepted
    becomes the leaf's latest state, and the next load of the leaf delivers it.

Rule 10 is stricter than a software rule based on the slot count, because the write-back of a leaf
that left in the last slot is queued three cycles after the slot count changes. The counterexample
is listed below.

Models
------

Both models use two partitions, two banks (leaves 0 and 2 in bank 0, leaf 1 in bank 1) and three
leaves. Every slot's entry is chosen freely from all 13 legal entries, so the runs contain a leaf
that stays, a pair that swaps inside one bank and across banks, a leaf that returns on the other
partition after one absent slot, idle partitions and the first slot after start. A mailbox read or
write of any leaf can arrive in any cycle.

Each copy of a context (store row, live state, ``ctx_next``, ``ctx_save``, a load on the crossbar)
carries its leaf and its age, the number of versions by which it trails the leaf's latest state,
saturating at 2. A leaf gets a new version when a partition starts its burst and when a mailbox write
is done.

``model/murphi/context_message.m`` has one rule for each event (slot boundary, save, queue
prefetch, bank access, ``ctx_load`` taken, resume, mailbox access), and the events interleave
freely. A slot ends only once every partition has its state and the queues hold no write-back or
prefetch, which stands for a legal slot length. ``ctx_load`` is accepted only by a partition that
expects exactly one load and whose ``ctx_next`` is empty. Any other arrival is an error.

``model/murphi/context_cycle.m`` steps one ``clk_div4`` cycle per rule, with the bank queues, the
three registers of each partition, the slot entries and the sequencer's pending prefetches. Its only
stalls are the hold (rule 8) and the prefetch wait (rule 6), and its only bypass is forwarding
(rule 5). The save is in cycle 3 and the shortest slot is 9 cycles.

Both models check:

- ownership: no two partitions run one leaf at once, and a running leaf is the one that the entry
  names;
- data: every load delivers the named leaf at age 0, a running state is always at age 0, no
  write-back writes an older version over a newer one, and a leaf that is not in service is stored at
  age 0;
- order: no ``ctx_load`` reaches a full ``ctx_next``, no write-back finds ``ctx_save`` reused, and no
  bank queue overflows;
- deadlock: every scheduled partition gets its state within its slot (an assertion in the cycle
  model and a liveness property in both), and every slot ends (liveness in the message model).

The models leave out the following:

- The resume deadline in the cycle model is one cycle after the save, not five. With two
  partitions a five-cycle window never runs out, and the hold would never be reached. The real
  window and the 128-word minimum slot are sized in the specification.
- Loop behaviour, the context word's fields, and the ``clk_core`` phase of each strobe. The models
  work in ``clk_div4`` cycles.
- Schedule errors and ``CONTROL.STOP``. Both models run only legal entries.
- Resets in mid-traffic. Only the clear after reset is modelled, as one queued write per row.
- The MAC report, which reads ``ctx_save`` but never writes context state.

Results
-------

``make model`` builds each model with rumur, compiles it with ``-O2 -mcx16`` and runs it on two
threads with a limit of five minutes. It runs outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``context_message``
     - 395,050
     - 1,466,960
     - 8 s
     - no error, liveness proved
   * - ``context_cycle``
     - 316,082
     - 617,039
     - 4 s
     - no error, liveness proved

Counterexamples
---------------

Each counterexample below came from a run of one model. The right column names the testbench case
that it becomes.

.. list-table::
   :header-rows: 1

   * - Case
     - Model, failed check
     - Rule
     - Testbench case
   * - A partition idle in slot s-1 and active in slot s, including the first slot, never took its
       prefetched state and the slot never ended.
     - message, liveness "every slot ends"
     - 4, 9
     - Start of schedule with one partition idle in entry 0 and active in entry 1, and an idle to
       active change in mid-schedule. Every load taken once, no write-back from the idle slot.
   * - Slots of four cycles, ending at the resume deadline. A load held behind a write-back in the
       same bank had not arrived when the slot ended.
     - cycle, "state never arrived in its slot"
     - 8
     - A swap of two leaves of one bank in a minimum-length slot, checking the hold, its release and
       ``BANK_CONFLICTS``.
   * - A mailbox write to leaf 1 in the first cycle of slot s, where leaf 1 ran in slot s-1 and is
       absent from slots s and s+1. The write-back of slot s-1, queued in cycle 3, overwrote it.
     - cycle, "write-back overwrites a newer version"
     - 10
     - A mailbox write to a leaf that left in the last slot, issued in each of the first four
       ``clk_div4`` cycles of the slot. It completes with ``apb_pslverr`` until the write-back is
       done, and a later read returns the written word once accepted.

Planted bugs
------------

Each bug below was put into a scratch copy of a model and run once. The committed models do not
contain them.

.. list-table::
   :header-rows: 1

   * - Bug
     - Model
     - Caught by
   * - Prefetches queued at the slot count change, ahead of the guard's write-backs. Leaf 1 runs on
       partition 0 in slot 0, is absent in slot 1 and returns on partition 1 in slot 2, and its
       prefetch reads the cleared word.
     - cycle, message
     - "load is not the latest version"
   * - Prefetch queued while the target partition is still held for its current load. The next
       slot's prefetch from the other bank arrives first.
     - cycle
     - "ctx_load into a ctx_next that holds an unconsumed load"
   * - The same, in the message model
     - message
     - "ctx_next holds another leaf"
   * - No forwarding on a write-back whose leaf moves to the other partition
     - cycle, message
     - "state never arrived in its slot", liveness "every slot ends"
   * - Mailbox writes accepted for leaves in service
     - cycle, message
     - "load is not the latest version", "running state is the latest"

The build of ``make model`` was also run once with the first bug planted in the committed cycle
model, and it stopped with an error.
