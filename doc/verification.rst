Verification plan
=================

The top-level testbench ``jaslo_cfr_tb`` drives every port of ``jaslo_cfr`` and checks every output
in every cycle in which the specification defines it. It was written from the specification, the
interface note and the note "Context save and restore protocol", without reference to the RTL beyond
the top's port list. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and a count of errors, and a
watchdog ends a run that hangs.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/jaslo_cfr_tb.sv``
     - clocks, resets, the per-cycle engine, the slot timer and arbiter bookkeeping, the runs
   * - ``tb/cfr_tb_common_pkg.sv``
     - register map, error log, random source, schedule entries, context store, value histories
   * - ``tb/cfr_tb_partition_pkg.sv``
     - the bench's copy of one partition, with late-load candidates and the steps kept across a STOP
   * - ``tb/cfr_tb_monitor_pkg.sv``
     - FEC and MAC monitors
   * - ``tb/cfr_tb_apb.sv``
     - APB master
   * - ``tb/cfr_model_pkg.sv``, ``tb/cfr_channel_pkg.sv``
     - partition reference model and leaf transmitter (see "Partition reference model")

``clk_core`` runs at ``+period_ns`` and ``pclk`` at 10 ns with a phase drawn from the seed. Between
two ``clk_core`` edges the engine samples the outputs, chooses the next word and ``eq_slot_start``
from its own slot timer, and steps one partition model per partition with the word, the slot flags
and the load that the top would deliver. The bench keeps its own copy of the schedule, of every
leaf's context word and of which partition holds which leaf, and from these derives keeps,
write-backs, forwarded loads and prefetches.

The checks are:

- ``eq_error`` of every partition against its model in every cycle, and zero from the second edge of
  a core reset on.
- FEC words against the models' symbols, paired by ``clk_div2`` cycle, in order, with the packing of
  "FEC egress". Drops are allowed only in runs that stall for more than four cycles, and their count
  must equal ``FEC_DROPS``. A word that waits for ``fec_ready`` must hold still.
- MAC report words against the saved contexts and ``rpt_status`` of the models, with the fields of
  "MAC report", in partition order. Whole slots may be dropped only where ``mac_ready`` is held low,
  and the count must equal ``MAC_DROPS``.
- APB read data, ``apb_pslverr`` and wait states of every access, counters and ``STATUS`` against
  every value that they held during the access.
- Mailbox reads against the context store, allowing any write-back that may be in flight.
- ``fec_clk`` and ``mac_clk`` follow the divider's phase sequence, stop only at phase 3 and restart
  two or three edges after ``rst_core_n`` rises. Both valids fall with ``rst_core_n``.

Where a load may arrive after the resume edge (three or more forwarded write-backs in one bank, or a
short slot before), the bench follows the partition with one candidate model for each cycle in which
the load can still arrive. ``eq_error`` removes every candidate that it contradicts, and the one that
remains gives the late loads that ``BANK_CONFLICTS`` must count.

A STOP or ARM takes effect somewhere inside its APB access, and the bench cannot tell the word from
the ports in advance. For a STOP while leaves run, and for an ARM while a partition still holds a
leaf from a stop guard, it therefore keeps a copy of every partition model and the word that it took
in each step of the access, and steps the models on as if nothing had happened. Some 17 words after
the access has completed, it replays the copies from each step in turn with the new guard (one low
word if the guard was high already, then high) and takes the first step from which the replayed
``eq_error`` of all eight partitions equals what was seen. No such step is an error. In a stop guard
``slot_active`` is high only for a partition whose prefetched load the STOP left unused in
``ctx_next``, which is the case when the new edge G falls on or before the resume edge of the guard
that it cut. In an ARM guard the flags follow entry 0, whose loads go to ``ctx_next`` with the first
replayed step. The save of a guard that a STOP may cut waits until the STOP is placed. The replayed
models then give the held-back FEC symbols, the saved contexts that are written back and the MAC
report words. When the bench's timer began a slot during the access and the STOP is placed in the
burst of the slot before, that slot never began in the block, and the bench takes back its count,
its schedule error and its save.

An ARM write completes only once the timer waits with the guard high, so its low word is placed only
in a step before the one in which the write completed. When no partition is live at that word,
``eq_error`` does not show it, and the bench places it in the last step before the write completed.
A state that a stop guard may or may not have left, for example a prefetch of the next slot that
reached ``ctx_next`` before the STOP, is kept as an alternative model until the next ARM's low word
rules it in or out.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it does and checks
     - Rules and review cases
   * - ``workload``
     - Eight partitions busy in every slot of an eight-entry schedule, 560 to 1003 words, QPSK and
       16-QAM leaves that stay, move or come from a pool of 32. Prints both figures and gives the
       activity for power.
     - "Throughput and latency", "FEC egress", "MAC report"; DR11, R5
   * - ``tracking``
     - Long slots with drifts of up to 900 ppm and carrier offsets. Fails unless mu wraps within a
       burst and the timing phase reaches an end of its range.
     - "Timing loop", "Carrier loop", "Sample window"; DR2, DR12, R1
   * - ``context``
     - Slots of 1000 to 1003 words and one of 128, a leaf that stays, pairs that swap across banks and
       inside one bank, a leaf that returns after one absent slot on another partition, idle
       partitions that become active at start and later. Mailbox reads of written-back leaves, and
       mailbox writes to a leaf that left in the last slot in each of the first clk_div4 cycles of a
       slot. Then, from seed 18, ``stop_leaf`` in two parts, each from its own power-up. Entries 0
       and 1 of 300 words name other leaves on all eight partitions, and a STOP takes effect between
       the save and the resume edge of slot 2's guard, so the stop guard uses up every partition's
       prefetched load of entry 1. Then eight leaves of bank 3 move one partition down from entry 0
       to entry 1, and a STOP at slot 2 word 35 meets the last forwarded loads on their way. 600
       cycles after each STOP, a mailbox write to every leaf that a partition holds must complete
       with ``apb_pslverr`` and leave the stored word, and a write to a leaf of entry 0 that no
       partition holds (in the first part also to a leaf that no entry names) must be done. The next
       ARM's low word must show the held leaves, and entry 0 must run in slot 1.
     - "Context switch", "Context mailbox", "Slot timing in the top" (STOP), protocol rules 1 to 10
       and its counterexamples; DR1, DR2, DR3, DR5, DR15
   * - ``conflicts``
     - Leaves of bank 0 rotating over the partitions, three, four, six and eight at one guard, and a
       swap in a minimum-length slot. Checks the hold, its release and ``BANK_CONFLICTS``, and fails
       unless a late load occurred. Then eight other leaves of bank 0 in one entry, so that two guards
       each write back eight leaves of the bank whose loads the partitions wait for. Those loads were
       prefetched in the slot before and must be on time.
     - protocol rules 6 and 8; DR4
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-burst with both valids waiting, a mailbox write and a register
       read in the first ``pclk`` cycle after it, the clear, the kept schedule. Then 16
       minimum-length resets at each divider phase and released one to four cycles later. Then,
       from seed 16, a core reset of 64 to 100 cycles in mid-traffic, then ``SCHED_LAST`` and ARM as soon as
       ``STATUS`` answers, with ``CLEAR_BUSY`` high, and ``eq_slot_start`` 2 to 58 cycles after the
       ARM write completes or after a ``STATUS`` read that follows it. Seven rounds over reset
       lengths and these timings, and one that arms after the clear. Entry 0 must run from that
       ``eq_slot_start`` (``eq_error``, and ``STATUS`` in slot 1), and the read after the ARM must
       show ARMED.
     - "Resets", "Slot timing in the top" (ARM), "APB registers" (``STATUS``); DR7, DR14, R4
   * - ``reset_pclk``
     - ``presetn`` alone during core reads, mailbox reads and mailbox writes, with traffic running,
       and an access in the first ``pclk`` cycle after it. Then, from seed 17, six entries of 400 to
       600 words with the timer running. In mid-slot ``presetn`` is low for four ``pclk`` cycles,
       and a ``SCHED_COMMIT`` of the entry one or two ahead has its setup phase in the first
       ``pclk`` cycle after the release, in eight rounds. It must complete with ``apb_pslverr``, as
       must the same commit 200 cycles later, and the entry must run unchanged. A commit four ahead
       after such a reset must be written, and its zero entry then runs as a schedule error.
     - "Resets" (and minimum lengths), "Schedule commit"
   * - ``reset_min``
     - Each reset at its minimum length, alone and both together, in each of 12 ``pclk`` cycles of a
       core access, from random timer and ready states.
     - "Resets" (minimum lengths)
   * - ``backpressure``
     - ``fec_ready`` low for four cycles (no drop) and five cycles (exactly one drop) in a burst,
       ``mac_ready`` low across one save and across two, random ``mac_ready``.
     - "FEC egress", "MAC report"; DR8
   * - ``schedule``
     - Mailbox write in the first cycle after the core reset and during the clear, misplaced and
       missing ``eq_slot_start``, a duplicate leaf and a short slot, 40 commits from the current entry
       to four ahead at random ``pclk`` phases in minimum-length slots. Idle partitions name leaves
       that run on an active one, which is not a duplicate.
     - "Slot timing in the top", "Schedule entry", "Schedule commit"; DR6, DR14, R2
   * - ``registers``
     - Reset values, read and write with reserved bits, byte offsets, write-only and read-only
       registers, counters cleared by a write, every unlisted range, ARM and STOP, mailbox in every
       bank. Then traffic with a pilot threshold of 0 and gain shifts of 9 and 10, STOP in the pilot
       of a burst, mailbox reads of the leaves that it wrote back, and ARM from the stop guard into
       a schedule that loads those leaves again. Then, from seed 15, entries of 128, 168 and 208
       words with one active partition each, and 320 reads of ``STATUS`` back to back while the
       timer runs. Every value is checked field by field, and one that shows the timer running must
       give the slot count and the entry of the same slot. Then, from seed 19, ``stop_entry``.
       Entries 0 to 2 of 200, 240 and 280 words run four to seven leaves each, and every slot starts
       on a ``clk_div4`` edge. In 51 rounds the timer is armed, and a STOP is set up in slot 3 from
       75 to 25 words before slot 4's first word, so the STOPs land from about word 250 of slot 3 to
       word 21 of slot 4, among them some that the sequencer takes in the ``clk_div4`` cycle in which slot 4's
       guard rises. 300 to 500 cycles after each STOP, ``STATUS`` must read exactly the slot count,
       the entry of that slot, and zero in every other field, and ``SCHED_ERRORS`` must equal the
       number of slots up to that count that began with an entry in error. 26 more rounds, with
       STOPs set up 55 to 30 words before slot 4, make entry 0 a schedule error, by turns with a
       leaf named twice and a length under 128 words. The run fails unless a STOP took effect with
       slot 4 word 1 in both parts.
     - "APB registers" (and ``STATUS``), "Slot timing in the top" (STOP and ARM), "Schedule
       entry", the protocol note's start of slot s
   * - ``stop_guard``
     - Entry 0 runs slot 1, and a STOP cuts the guard of slot 2 (entry 1) at word 1, 9, 10, 11, 29,
       30, 31 or 32. In entry 1 four partitions take leaves prefetched into ``ctx_next``, two keep
       theirs, one becomes idle and one stays idle, and no leaf moves. The run checks the low word
       as a burst symbol of the leaves still live, their second write-back without a MAC report, the
       ARM that follows at once or after mailbox checks while those four partitions are live, an
       entry 0 that names their leaves on the same, another or no partition, mailbox reads of every
       leaf and a refused write to a held leaf. A round after which the bench no longer follows the
       block ends with a core reset. Then, from seed 13, entries 0 and 1 of 300 words run eight
       leaves and differ only in the leaf of partition 0, which is prefetched into ``ctx_next``
       during slot 1. The first round measures the STOP's delay at word 20 of slot 2, and each
       further round stops slot 2 with one word from 30 to 41, around its resume edge. Each round
       arms again 400 cycles after the STOP. The run checks the stop guard's write-backs and MAC
       report, mailbox reads of every leaf, and that every active partition runs its leaf in slot 1
       after each ARM. A STOP after the resume edge may find entry 0's prefetch for partition 0 in
       ``ctx_next``, and the ARM's low word shows whether the stop guard used it. The run fails
       unless STOPs took effect with words 34 to 37. Then, from seed 14, eight leaves of bank 0,
       each written with its own leaf number, run on their own partitions in entry 0 and one
       partition down in entry 1, so the guard of slot 2 forwards eight write-backs in one bank and
       the last loads are late. Each round stops slot 2 with one word from 20 to 70, before the
       resume edge and among the late loads, and reads every leaf back. A stored context must keep
       its own state and leaf number. A partition that still waits for its load at the stop guard's
       edge G is neither written back nor reported, and the stop guard must use its load up, which
       the next ARM's low word shows. The run fails unless such a partition occurred. A STOP that
       the sequencer takes before the save of slot 2's guard forwards nothing, and the next ARM shows
       that no partition holds a leaf.
     - "Slot timing in the top" (STOP and ARM), "Slot inputs", "Context switch", "MAC report",
       protocol rules 4 to 10

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench takes the reading below.

- The guard that ARM opens is placed in the word after the ARM write completes, and the first slot's
  loads are given to the models at its edge G+33. The RTL drops the guard when the prefetches of
  entry 0 are queued, which the ports do not show. No output depends on that word while no
  partition is live, and the guard then runs on into entry 0 as "Slot timing in the top" states.
- A commit at three entries ahead of the timer may be refused or written, because the entry seen
  from ``pclk`` may trail by one slot. Three ahead is checked for consistency only, nearer entries
  must be refused and further ones written.
- A word reaches ``fec_data`` two ``clk_core`` cycles after the later of its two symbols left the
  partitions' output register, which is how the bench reads "one ``clk_div2`` cycle after the two
  ``clk_core`` cycles that it packs".
- The MAC report's leaf field comes from the saved context word, which software writes.
- ``SCHED_ERRORS`` counts slots that ran with an error, so an entry that the sequencer read at ARM
  but that never ran is not counted. A slot counts once the slot count has reached it, even when a
  STOP cuts its guard a word later.
- Wait states are not checked for a core access that starts within 400 ns of the end of an APB
  reset, since the acknowledge of an abandoned access may still be pending.
- A STOP whose edge G falls on or before the save (G+11) of the guard that it cuts reports the
  leaves of the slot before at the stop guard's save, with that slot's number. One whose edge G
  falls after that save writes them back again and does not report them.
- While the timer is stopped, ``STATUS``'s entry field is the entry of the latest slot that began,
  and slot s runs entry (s-1) modulo (``SCHED_LAST`` + 1). ``stop_entry`` checks it after each of
  its STOPs. The other runs still take the entry after a STOP from the bench's timer and do not
  compare it.
- A partition that took its load in a stop guard holds that leaf in its live state until the next
  ARM guard resumes, so the leaf is in service for the mailbox (protocol rule 10). The ARM guard's
  save writes back and reports nothing (protocol rule 4).
- A forwarded load reaches ``ctx_next`` only if the save of the guard that the STOP cuts queued its
  write-back before the sequencer took the STOP ("Slot timing in the top", a load whose bank access
  has started). The ports show when the timer opens the stop guard but not when the sequencer took
  the STOP, which can be up to 12 words earlier. For a stop guard whose G falls from G+12 to G+23 of
  the guard that it cuts, the bench therefore accepts either outcome, and the next ARM's low word
  decides. One save queues all of its write-backs in one cycle, so every partition of that save
  must agree, and the run fails if some hold the forwarded leaf and others do not.

Checkers against planted faults
-------------------------------

Each checker was seen to fail once on a fault planted in a scratch copy, with the top renamed and
wrapped in a port-level fault injector. No fault is committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - one bit of ``eq_error`` flipped in one cycle
     - ``workload``
     - ``eq_error[2]`` mismatch in that cycle
   * - one bit of ``fec_data`` flipped for 100 cycles
     - ``workload``
     - FEC word mismatch
   * - ``fec_valid`` hidden for one word
     - ``workload``
     - FEC word mismatch
   * - ``fec_data`` changed while ``fec_ready`` is low
     - ``backpressure``
     - FEC word changed while ``fec_ready`` was low
   * - one bit of ``mac_report`` flipped
     - ``workload``
     - MAC report word mismatch
   * - one bit of ``apb_prdata`` flipped on ``TIMING_GAIN``
     - ``registers``
     - read data mismatch
   * - ``apb_pslverr`` forced on ``ID``
     - ``registers``
     - read completed with ``apb_pslverr``
   * - one extra wait state on ``ID``
     - ``registers``
     - wait states
   * - ``fec_clk`` inverted for one cycle
     - ``workload``
     - divider phase sequence
   * - ``fec_valid`` held 3 ns after ``rst_core_n`` falls
     - ``reset_core``
     - valids did not fall with ``rst_core_n``
   * - ``eq_error`` nonzero in reset
     - ``reset_core``
     - ``eq_error`` in core reset
   * - first ``eq_slot_start`` hidden from the block
     - ``workload``
     - ``eq_error`` mismatch at the first burst
   * - ``SCHED_ERRORS`` read one high
     - ``schedule``
     - counter mismatch
   * - ``BANK_CONFLICTS`` read one high
     - ``conflicts``
     - counter mismatch
   * - one bit of ``CTX_DATA1`` flipped on reads
     - ``registers``
     - mailbox read mismatch
   * - ``STATUS`` slot count bit flipped
     - ``workload``
     - ``STATUS`` slot count

The checks that a run reached its purpose (mu wrap and phase end in ``tracking``, a late load in
``conflicts``, both valids waiting in ``reset_core``) were not tried with a planted fault.

Mutants
-------

The sign-off mutant check passes its bars on both configurations, ``signoff/jaslo_cfr.toml`` and
``signoff/cfr_subcarrier.toml`` (which draws inside the partitions), on the RTL of 4987172. The
survivors of the current
draws were answered with the cases above. The RTL was read only to see what each mutant changes,
and every check that was added is a rule of the specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught now by
   * - ``cfr_schedule.sv:96``, partition 6 taken as active in the duplicate check
     - ``schedule``, idle partitions that name a running leaf
   * - ``cfr_schedule.sv:293``, no prefetch for partition 7
     - ``conflicts``, the load that the arbiter then reads after eight write-backs is late
   * - ``cfr_slot_timer.sv:111``, ARM that finds the guard high does not drop it
     - ``registers``, no edge G for entry 0 after the STOP
   * - ``cfr_slot_timer.sv:76``, STOP taken again while its request is held
     - ``registers``, the guard falls again after the stop and no step explains ``eq_error``
   * - ``cfr_pilot_correlator.sv:125``, detection flag updated outside the first CORDIC step
     - ``registers``, detection reported for the stopped pilot
   * - ``cfr_loop_filter.sv:24``, bit 3 of the carrier ``kp`` stuck at 0
     - ``registers``, carrier ``kp`` of 9

These survive, and no test is expected to reach them. We read each argument again against the RTL
that the mutant changes, and each holds.

- ``cfr_farrow.sv:90`` and ``cfr_timing_detector.sv:40`` change the saturation of ``y`` and of
  ``timing_error``. With ``s8`` samples the Catmull-Rom weights sum to at most 1.25 in magnitude, so
  ``h0`` stays within -320 to 317 (checked over every ``mu8`` and every extreme sample pattern), and
  ``timing_error`` stays within 12,800 of zero. Neither clamp is ever reached. The proof settles the
  Farrow ones within its minute in some runs and not in others. The timing detector's mutant moves
  the lower clamp from -32,768 to -30,720, while four products of at most 320 by 637 give at most
  12,740 after the shift by 6.
- ``cfr_burst_control.sv:114`` changes ``take_port`` only for a ``ctx_load`` at the resume edge while
  ``ctx_next`` is valid. Protocol rules 6 and 7 exclude that load. This holds only as long as the top
  keeps those rules.
- ``cfr_core_regs.sv:189`` loads ``command_select`` in every cycle but the capture, so ``EXECUTE``
  sees the select of one ``clk_div4`` cycle before the capture. The select is read only in
  ``EXECUTE``. ``request_select`` is loaded when an access starts on the ``pclk`` side, at least one
  ``pclk`` cycle before the request rises and the synchronizer shows it, and is loaded again only by
  the next access. That can start before the core side has finished (after a ``pclk`` reset, or
  while the acknowledge falls), but never before ``EXECUTE`` of the access before it, so the value
  is the same.
- ``cfr_pilot_correlator.sv:95`` keeps ``cordic_busy`` through a save, so the CORDIC sequence runs
  on after it. That needs a save within the ten steps after pilot symbol 15, which only the stop
  guard of a STOP at words 48 to 54 of a slot gives. The sequence then sets the detection flag again
  from the cleared metric, which differs from the cleared flag only with a threshold of 0. The
  partition's next save clears the flag again, and that save comes at the guard of the next ARM or
  STOP, which reports nothing (protocol rule 4), before any burst. The mutant therefore shows at the
  partition's ``rpt_status`` and never at the top's ports. ``stop_guard`` now stops a slot at word
  48 with a threshold of 0, and with the mutant in all eight partitions (in a scratch copy of the
  RTL) that run's output equals the output without it.

The cancel of a save or resume by a new edge G in the partition is reached by ``stop_guard``, which
places the edge G of a STOP on G+10, G+11, G+32 and G+33 of the guard that it cuts (words 9, 10, 31
and 32), and on G+33 once more with a STOP at word 33, which reaches the slot timer with the guard
already low. In the partition's draw, ``cfr_sample_window.sv:38`` (``~guard_e1`` stuck at 0 in
``guard_arrives``) and ``cfr_burst_control.sv:81`` (``!guard_start`` inverted in the save) are caught
by ``schedule``. A mutant that only removes the cancel, with one of those terms stuck at 1, is in no
current draw and has not been tried.

Two rounds of ``stop_guard`` stop one repeating entry at words 47 and 48 of slot 2 with a threshold
of 0. A STOP at word 47 makes pilot symbol 15 a guard symbol, so the slot reports M = 0 and no
detection. One at word 48 puts its G on the edge after the last pilot word enters E1, and the stop
guard's save falls at the third CORDIC step. The bench reads a pilot whose symbol 15 was a burst
symbol as the slot's result, so that save reports its metric and detection. Each round was seen to
fail once on a fault planted in a scratch copy of the RTL. A pilot result kept across the save fails
the round at word 47 (and ``registers``), and a detection flag set at the last CORDIC step instead of
the first fails only the round at word 48.

Results
-------

Built with Verilator 5.046 against the RTL of dd5e9ff, every run ends with ``BENCH PASS``. Each
run was timed alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``workload`` (seeds 1 and 11)
     - 0.6 and 0.7 s
   * - ``tracking``, ``context``, ``backpressure``
     - 0.7 to 0.9 s
   * - ``conflicts``, ``registers``, ``reset_core``, ``reset_pclk``, ``schedule``
     - 0.4 to 0.6 s
   * - ``reset_min``
     - 3.6 s
   * - ``stop_guard``
     - 1.5 s

The STOP of ``registers`` takes effect 43 cycles after its setup phase, with pilot symbol 9 (slot
word 41), and ``conflicts`` holds 8 late loads. The figures from ``workload`` are ``symbols_per_cycle``
8.000 and ``error_latency_cycles`` 12. All twelve runs take 11.6 s together.

``stop_guard`` was added at 72e6f6b. In the sign-off bench at that commit the eleven other runs pass
with the same figures, ``stop_guard`` fails, and the twelve runs take 11.5 s together. A STOP there
takes effect 64 ``clk_core`` cycles after the ``pclk`` edge before its setup phase, and the ARM that
follows a STOP at once takes effect about 97 cycles after the stop guard's resume edge.

``stop_guard`` passes since dd5e9ff. Before it, the partition still took a save or resume that fell
one edge after a new G, the top moved a STOP aimed at guard word 31 to word 32 to avoid that edge,
and the run failed with one error ("no STOP took effect with guard word 31"). Its STOPs now take
effect with words 23, 10, 29, 1, 9, 11, 30, 31 and 32, and the ARMs after them pass. The sign-off
checks on the RTL of dd5e9ff give:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff/jaslo_cfr.toml``
     - ``signoff/cfr_subcarrier.toml``
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - coverage, lines
     - 99.48% (1,347 of 1,354)
     - 100% (361 of 361)
   * - coverage, branches
     - 96.96% (606 of 625)
     - 93.69% (193 of 206)
   * - mutants, all
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 19 of 20, one set aside
     - 20 of 20
   * - survivors
     - ``cfr_timing_detector.sv:40``, ``cfr_burst_control.sv:114``, ``cfr_core_regs.sv:186``
     - ``cfr_pilot_correlator.sv:95``

Every survivor is listed above.

On the RTL of a503678, with the bench of 44fc44e (the five tests added for STOP, ARM, STATUS and the
commit window inside the twelve runs), the top's configuration gives 12 of 12 runs (21.1 s
together), 99.50% of lines (1,385 of 1,392) and 97.01% of branches (617 of 636), and 28 of 30
mutants and 19 of 20 of control logic (one set aside). The survivors are the same three, with
``cfr_core_regs.sv:186`` now at line 189. The partition's RTL did not change.

On the RTL of 8ff54fb (the arbiter's record of each planned load) with ``stop_leaf`` in the
``context`` run, the top's configuration gives 12 of 12 runs, 99.50% of lines (1,392 of 1,399) and
97.01% of branches (617 of 636), and 28 of 30 mutants and 19 of 20 of control logic (one set
aside), with the same three survivors.

Misses
~~~~~~

No bench run failed from 4987172 until 152e09b. Before 4987172, ``stop_guard`` (seed 12) failed with
8 errors, all in its round with the STOP at word 33 of slot 2. That STOP reaches the slot timer with
word 32 at E0, finds the guard already low and raises it with word 33, so its G falls on G+33 of the
guard that it cuts, which cancels that guard's resume. The slot timer had counted the resume two
edges early, with word 31 at E0, and since that cycle ended on a ``clk_div4`` edge the count arrived
one cycle late, in the same ``clk_div4`` cycle as the new guard. The arbiter then ran the resume
with the old slot's partitions: partitions 1, 2, 4 and 6 took entry 1's leaves from ``ctx_next``,
the stop guard's save was written back under leaves that never ran (344, 381, 202 and 487), leaves
9, 410, 290 and 283 kept their save at G+11, and a MAC report of slot 2 was sent. The slot timer now
drops a late-counted resume when a guard rises in the cycle in which it is counted, as it already
did for the save. While the run failed, sign-off's mutant and coverage checks ended in errors,
because every run must pass without a mutant. With the fix, on both configurations: 12 of 12 runs
pass, coverage reaches 99.5% of lines and 97.0% of branches on the top and 100% and 93.7% on the
partition, and the mutant check catches 28 of 30 and 19 of 20 (top) and 29 of 30 and 20 of 20
(partition), with the survivors listed above.

Every other round passes, and the STOPs take effect with words 23 (the first, which only measures
the delay), 10, 29, 1, 9, 11, 30, 31, 32, 33, 47 and 48. The words 32 and 33 are told apart by the
STOP's delay, which earlier STOPs on the same ``pclk`` edge position measured. On the RTL of
5b1ab9a, with the stop guard's rule inverted in a scratch copy of the bench (``slot_active`` low for
every partition), the run failed at the first ARM, whose low word is a burst symbol on partitions 1,
2, 4 and 6.

On gate level, sign-off's simulation of the top's final netlist from run ``jaslo_cfr-09`` fails 12
of its 24 runs, from two of the four starts that sign-off draws (the first and third random ones),
with the FEC words paired one ``clk_core`` cycle off and error words out of step with the model.
The cause is in the design, not the flow. At power-up ``clk_div2`` and ``clk_div4`` are parked by
the divider while ``rst_core_n`` is low, so their domains saw no clock edge in reset, and their
synchronous resets had not acted when the core family left reset. At the first ``clk_core`` edge
after release the core side read power-up values of the schedule's registers (``stop_request``,
``start_ready``, ``next_active``, ``next_keep``), the slot timer opened a spurious guard, and the
partition drives loaded ``slot_active`` and ``slot_keep``. Netlists written after synthesis, after
the tree and after routing fail alike from the same start, and so does the RTL from some starts
(seeds 4, 7 and 8 of a probe build). Sign-off's own starts differ between netlists, because
Verilator draws each register's start from its name, which its flattening numbers anew, so the
synthesized netlist and run 08's final netlist had passed by chance. Cloned clock gates, the tree's
buffers, lockup latches, hold buffers and the divider were ruled out. Since 2cbdab9 the core reset
synchronizer is held by ``rst_div4_n``, so the core leaves reset two ``clk_core`` edges after the
divided domains, which have then had at least two edges in reset from every start. With it, a probe
of the RTL passes from all ones and seeds 1 to 12, and a Yosys netlist of the new RTL passes from the
two starts (1 and 6) that failed. The top has not been built again on this RTL, so sign-off's
gate-level runs on a routed netlist have not been repeated, and the row stays pending until then.

``stop_guard`` (seed 12) failed again from 152e09b on, where ``stop_late_load`` runs at its end,
with 8 errors in that part's round 0. Alone, ``stop_late_load`` failed from 13 of the seeds 1 to 20,
each time in round 0, whose STOP takes effect with word 19, 20 or 21 of slot 2. With seed 1 the STOP
took effect with word 20 (cycle 4099), so the stop guard's G fell on G+21 of slot 2's guard, after
its save and before its resume. The sequencer had taken the STOP by the save, so the arbiter queued
the save's eight write-backs without forwarding them, no ``ctx_load`` reached a partition, and the
stop guard gave no partition ``slot_active``. Every partition was idle after the stop guard's
resume. The bench had taken the forwards as given once the stop guard's G fell after the save, so it
gave each partition its load and ``slot_active`` in the stop guard and expected a burst symbol from
the next ARM's low word. That word came in cycle 6367, 70 cycles before the ARM write completed, and
``eq_error`` stayed zero. Only the last steps of the window fitted, since their burst symbol would
have shown after it, and the bench took cycle 6444 and then saw zero in cycle 6455 where it expected
eight error words, followed by 135 FEC word mismatches. The ARM itself came in time, and the RTL keeps
"Slot timing in the top".

The bench now keeps the state without the forwarded load as an alternative for a stop guard whose G
falls from G+12 to G+23, as the readings above state, and places an ARM's low word only before the
step in which its write completed. With the second change alone, seed 1 fails at that ARM ("fits no
word", write completed in cycle 6437) instead of one cycle after the window. STOPs that took effect
with words 19 to 21 left the forwards out in every seed, and STOPs with words 22 and 23 (G+23 and
G+24) forwarded them. In a scratch copy of the RTL whose arbiter forwarded a save's write-backs
after the STOP to partitions 4 to 7 only, seed 1 failed at the next ARM with "4 of the 8 partitions
... held no leaf", and that ARM was placed in cycle 6367, the cycle in which the block's guard fell.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 152e09b
     - Bench with both changes
   * - the twelve sign-off runs
     - 11 pass, ``stop_guard`` fails with 8 errors
     - 12 pass (sign-off bench, 668 s)
   * - ``stop_late_load``, seeds 1 to 20
     - 7 pass, 13 fail with 143 errors each
     - 20 pass, 13 of them with a stop guard that took no forwarded load

Weaknesses of the run:

- A load forwarded into the guard that a STOP cuts is followed, and either saved word is allowed as
  its content, since the ports do not tell which save the bank forwarded.
- The 12 words by which the sequencer may take a STOP ahead of its stop guard's G are the bench's
  figure, not the specification's. In ``stop_late_load`` only round 0 falls in that window, with
  STOPs at slot 2 words 19 to 23, and the RTL switched between words 21 and 22 (G+22 and G+23).
- Which of the two stop guard states holds is not seen until the next ARM, and a mailbox write to a
  leaf that a partition may or may not hold is allowed either outcome.
- An ARM that meets no live partition changes no output, so the word of its guard is not checked.
  ``stop_guard`` has nine such ARMs. Before the ARM's placement was bounded by its write, each was
  placed in the last steps of its window, for example in cycle 103619 where the block's guard fell in
  cycle 103549.
- The bench places a STOP from word 1 of a slot on, and word 0, where the stop guard would coincide
  with the slot's own, is not tried. ``eq_error`` cannot tell a STOP at word 32 from one at word 33,
  so the word of either rests on the delay measured before, and neither teaches a delay.
- A STOP in a burst is run where no ``ctx_next`` is full (one entry that repeats), at words 47
  and 48 here and in the pilot in ``registers``, and in the last words of slot 3 in ``stop_entry``.
  There the next slot's prefetches have reached ``ctx_next``, the bench keeps them as alternatives,
  and the next ARM's low word shows that the stop guard took them.
- ``stop_entry`` starts every slot on a ``clk_div4`` edge, so its STOPs take effect only with every
  fourth word, and never with the first word of a slot, which the documents leave open.
- An ARM whose guard would fall before the stop guard's resume, and so leave the load unused while
  entry 0's prefetch arrives, cannot be reached over APB. The documents do not say what happens then.
- A stop guard whose G falls exactly on the save of the guard that it cuts (word 10) leaves that
  save's write-backs in place, which write the previous save's word until the stop guard's save writes
  over it. The bench reads the store only after both, so it does not see that word.
- ``BANK_CONFLICTS`` is not checked across a STOP, because the documents do not say whether a load
  that a stop guard takes counts. ``stop_late_load`` clears it after each STOP and checks it only in
  its last slots.
- The checks that ``stop_resume`` and ``stop_late_load`` reached their purpose (STOPs with words 34 to
  37, a partition still waiting at a stop guard, STOPs from about word 20 to word 70) were not tried
  with a planted fault.
- ``stop_leaf`` aims each STOP at one word from the delay that the bench takes for a first STOP, and
  writes the held leaves once, 600 cycles after it. Which partitions still wait at the stop guard
  in its second part depends on the word. Its checks that every partition holds a leaf in the
  first part and that one still waits in the second failed, as they must, in a scratch copy of the
  bench whose STOPs took effect with words 40 and 63.
- ``status_slot`` finds a count and an entry of two slots only in the reads that fall in the
  ``clk_div4`` cycle in which a slot begins (8 of 320 on the RTL of 9dd663b), and the check is made
  only in that test, not in every read of ``STATUS``. ARMED is checked at three reads after an ARM,
  not in every cycle.
- ``commit_reset`` places the commit only in the first ``pclk`` cycle after ``presetn`` rises. On the
  RTL of 9dd663b a commit in the second cycle was written too, which no run tries.
- In ``arm_clear`` the leaves run from cleared contexts after each reset, because the mailbox is
  refused during the clear.

Every run passes on the RTL of 8ff54fb, ``context`` with ``stop_leaf`` included, and
``stop_leaf`` alone passes from seeds 1, 2, 5 and 7 (a Verilator build of the bench at -O0). In
sign-off's bench on the RTL of e23afd1, where ``stop_leaf`` failed, the ``context`` run took 1.7 s,
against 4.2 s for ``stop_guard``.

``stop_entry`` fails on the RTL of 6a5c6f9 from seeds 1 to 5 and 19 with 9 to 19 errors, and
``registers`` with 12. Each error is a STOP that took effect with slot 4 word 1, where ``STATUS``
reads 0x00040200 (slot 4 beside entry 2) and, with entry 0 in error, ``SCHED_ERRORS`` reads 1
instead of 2. Every other STOP and every other check passes there. The run passes every
seed on the RTL of cfe3613, and 2 to 8 of 51 STOPs with legal entries and 3 to 7 of 26 with entry 0 in error took effect
with slot 4 word 1. In a Verilator build at -O0, ``registers`` now takes 49 s (178 us simulated)
against 13 s before, and ``stop_guard`` 42 s (163 us), so it is the longest run. ``stop_guard`` and
``context`` give the same output as before the bench took back a slot.

Four-state run
--------------

``make four-state`` runs ``tb/four_state_tb.sv`` on the top's RTL in Icarus Verilog 13, with the
project's SRAM models and the kit's Verilog models of the four cells that the RTL instantiates
(``BUFx4``, ``INVx2``, ``AO22x2`` and ``ICGx1``, RVT). No register has an initial value, and no define
is given, so every register starts unknown. Icarus compiles the RTL as it stands. It only warns
that some ``always_comb`` blocks become sensitive to a whole vector. The target fails unless the
run ends with ``FOUR-STATE PASS``.

The clocks run from time 0 (``clk_core`` at 941.176 ps, ``pclk`` at 10 ns). Both resets are unknown
until 5.2 ns and are then asserted at their minimum lengths, ``rst_core_n`` for 64 ``clk_core`` cycles
and ``presetn`` for 4 ``pclk`` cycles. The target runs two power-ups:

- ``together``: both resets asserted at 5.2 ns, ``pclk`` 3.3 ns after ``clk_core``, so ``presetn`` ends
  first
- ``late_apb``: ``presetn`` asserted 30 ns later, ``pclk`` 7.9 ns after ``clk_core``, so ``presetn``
  ends last

After both resets have ended, each run does the following:

- reads ``ID``, ``TIMING_GAIN``, ``CARRIER_GAIN`` and ``PILOT_THRESHOLD`` against their reset values
- writes one schedule entry of 128 words with every partition active on its own leaf, commits it
  and sets ``SCHED_LAST``, waits for ``STATUS.CLEAR_BUSY`` to fall, and issues one mailbox read
- writes ARM and sends ``eq_slot_start`` 64 cycles later, then runs three slots of known samples. It
  fails unless ``STATUS.RUNNING`` is set and FEC words, MAC words and a nonzero ``eq_error`` were seen.
- asserts ``rst_core_n`` alone for 64 cycles in a burst, reads a register, arms and starts again,
  and asserts ``presetn`` alone for 4 cycles in that slot, followed by ``ID`` and ``STATUS`` reads

We take as control outputs the ports that a receiver acts on without a qualifier. The core
family is sampled at every falling edge of ``clk_core`` and the APB outputs at every falling
edge of ``pclk``, where every output has settled.

.. list-table::
   :header-rows: 1

   * - Output
     - While the reset is asserted
     - After the reset has ended
   * - ``fec_valid``, ``fec_symbol_valid``, ``fec_burst_start``, ``mac_valid``
     - low from 10 ps after ``rst_core_n`` falls, since the asynchronously asserted reset gates them
     - never X or Z
   * - ``eq_error``
     - zero from the second ``clk_core`` edge of the reset on
     - never X or Z
   * - ``fec_clk``, ``mac_clk``
     - low from the sixth ``clk_core`` edge of the reset on (divider synchronizer and stop)
     - never X or Z, since the FEC and the MAC clock on them
   * - ``apb_pready``, ``apb_pslverr``
     - not checked, since no master drives APB during its reset
     - never X or Z
   * - ``scan_out``
     - not checked
     - never X or Z in ``func`` once both resets have ended

Data is checked only where a control output qualifies it: ``apb_prdata`` of a read completed
without ``apb_pslverr``, ``fec_data`` of every valid symbol of a valid word, and ``mac_report`` of a
valid word must be known. The runs do not compare values with the specification, which the
testbench above does. They cover two power-up timings and two ``pclk`` phases, and the RTL only,
not the netlists. Note that Icarus 13 gives wrong results for ``$isunknown`` on concatenations and
indexed part-selects, so the bench tests for X and Z with a reduction XOR.

Scan shift
----------

``make scan-check`` shifts every chain of the final netlists, the partition's four first and then
the top's 36, with the partition's netlist linked in for all eight instances and the project's SRAM
models. The netlists are make variables (``SCAN_PARTITION_NETLIST``, ``SCAN_TOP_NETLIST``) whose
defaults are the two ``6_final.v`` files. A missing netlist fails the target.
``make scan-netlists-placed`` writes netlists of the placed databases into
``build/sim_checks/placed`` for a run before routing.

``scripts/scan_chains.py`` traces each chain from ``scan_in[i]`` through buffers and inverters to the
SI pin of the next scan flop, continues from its QN pin, passes lockup latches (``DLL``, ``DHL``) and,
at the top, runs through the partition's chain behind ``scan_in[k]`` of an instance. A chain fails
when a net reaches no chain element, forks to two, loops, or ends at a port other than
``scan_out[i]``. The trace gives each chain's length in flops and its inversion, counted from the
QN of every ``SDFH`` flop and every inverter. It also lists each flop's clock root and every clock
change with no lockup latch between the two flops, which the check reports and does not judge.
The script writes ``chains.txt`` and the testbench ``scan_shift_tb.sv`` into
``build/sim_checks/scan_<level>``.

The testbench runs in Icarus in ``shift`` mode: ``scan_mode`` and ``scan_enable`` high, resets
inactive, every other input low, ``clk_core`` and ``pclk`` at 10 ns with ``pclk`` 3.3 ns later. A
chain whose flops are all on ``pclk`` shifts on ``pclk`` and the others on ``clk_core``. Each chain gets
its own random 64-bit pattern, driven and sampled at the falling edge of its clock. After L + j
rising edges, ``scan_out[i]`` must equal bit j of the pattern, inverted when the chain inverts, for j
= 0 to 63. An X or a wrong bit fails the chain. Every flop starts unknown, so the first compared bit
also shows that the chain holds no more than L flops.

The kit has Verilog models for RVT cells only. Make copies them into ``build/sim_checks/cells`` once
for each Vt with the cell names changed, and gives every flop and latch output 20 ps of delay. The
clock tree has no delay in the models, so without it a flop whose clock passes more gates than its
neighbour's could take the bit that the neighbour has just shifted. The partition's netlist after
the clock tree (``4_cts``) shifts correctly with and without that delay.

The check does not cover capture, stuck-at faults, shift timing (the clock trees have no delay in
this simulation, and sign-off times ``shift``) or the placement of lockup latches.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``four-state``, RTL at 6e3f43b
     - FOUR-STATE FAIL in both runs, 3 errors each (below)
     - 29 s
   * - ``four-state``, RTL at 8b3f37e
     - FOUR-STATE PASS in both runs
     - 30 s
   * - ``scan-check-cfr_subcarrier``, netlist of the placed database of ``cfr_subcarrier-04``
     - SCAN PASS, chains of 583, 584, 584 and 584 flops, chain 0 inverted
     - 17 s
   * - ``scan-check-cfr_subcarrier``, routed netlist of ``cfr_subcarrier-05``
     - SCAN PASS, chains of 583, 584, 584 and 584 flops, chain 0 inverted
     - 18 s
   * - ``scan-check-cfr_subcarrier``, routed netlist with the ``scan_out`` port buffers of 99b4303
     - SCAN PASS, chains of 583, 584, 584 and 584 flops, chain 0 inverted
     - 13 s
   * - ``scan-check-cfr_subcarrier``, routed netlist of ``cfr_subcarrier-07`` (RTL of dd5e9ff)
     - SCAN PASS, chains of 583, 584, 584 and 584 flops, chain 0 inverted
     - 15 s
   * - ``scan-check-cfr_subcarrier``, routed netlist of ``cfr_subcarrier-08``
     - SCAN PASS, chains of 583, 584, 584 and 584 flops, chain 0 inverted
     - 15 s
   * - ``scan-check-jaslo_cfr``, final netlists of ``jaslo_cfr-08`` and ``cfr_subcarrier-08``
     - SCAN PASS, 36 chains. Chains 32 to 35 hold 1,990, 1,990, 1,991 and 503 flops, 34 and 35
       invert, 32 and 33 pass one lockup latch each, chain 35 shifts on ``pclk``.
     - about 5 min
   * - ``scan-check-jaslo_cfr``, netlists of the placed databases of ``jaslo_cfr-03`` and
       ``cfr_subcarrier-04``
     - chains 0 to 31 pass with the partition's lengths. Chains 32 to 35 fail, since the top's own
       chains are not stitched (``scan_in[32]`` reaches no scan flop).
     - 2 min 50 s
   * - ``scan-check-jaslo_cfr``, netlist of the top's placed database with chains 32 to 35 stitched
       (3f2efb6), with the partition's routed netlist
     - SCAN PASS, 36 chains. Chains 32 to 35 hold 1,968, 1,969, 1,969 and 503 flops, 33 to 35 invert,
       32 and 33 pass one lockup latch each, chain 35 shifts on ``pclk``, and no clock change lacks a
       lockup latch.
     - 4 min 35 s

On the RTL at 6e3f43b both four-state runs failed on ``fec_symbol_valid`` and ``fec_burst_start``,
which were unknown at the first three falling edges of ``clk_core`` after ``rst_core_n`` rose at
power-up (65.4 ns) and known from the first ``fec_clk`` edge 2.8 ns after the release. ``fec_valid``
was low throughout. The divider leaves its unknown power-up state straight at phase 3, so
``fec_clk`` goes from X to 0 without a rising edge, and the ``clk_div2`` registers behind both
outputs saw no clock edge during the reset. A core reset alone from a running divider did not show
it, because the divider runs on for six cycles into the reset. The gearbox now gates both outputs
with the reset, as it gates ``fec_valid`` (8b3f37e), and the specification says so. With that, the
rule above also holds both low during the reset. It fails on the gearbox of 6e3f43b from 10 ps after
the power-up reset is asserted.

The netlist of the top's clock tree database (``4_cts`` on the placement of 3f2efb6) does not
compile. Its 82 delay buffers that balance the clock trees carry the same names as the nets that
they drive (``u_context/clock_delay26060`` is both), because ``insert_buffer`` is given
``clock_delay`` as the base of both names, and Verilog allows no instance and net of one name in a
module. The check fails on it, as it must. A copy in ``build/`` with those 82 instances renamed
passes all 36 chains, with the lengths above (4 min 50 s).

Each check was seen to fail once on a planted fault in ``build/``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - RTL copy with ``apb_pslverr`` left out of the APB register reset
     - ``apb_pready 0 apb_pslverr x`` from the first falling ``pclk`` edge after ``presetn`` rises
   * - partition netlist copy with the SE pin of one scan flop tied low
     - chain 1 fails with 64 of 64 bits wrong
   * - partition netlist copy with the SI pin of one scan flop left open
     - the trace fails chain 1 (the net before it reaches no chain element)
   * - no netlist at the default path
     - ``missing netlist``, the target fails

Flat timing and layout checks
-----------------------------

Sign-off times each level alone, with the partition as its Liberty view at the top, and its clock
latency and skew figures count only the registers of the level that it runs on. Five make targets
of our own judge what that leaves out, on the final layout of both levels. Each exits non-zero on a
miss, and also when an input is missing, a netlist does not link, a loaded net has no parasitics or
a report yields nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Target
     - What it runs and reads
     - Limit
     - Left out
   * - ``flat-timing``
     - OpenSTA on the flat top at SS and FF, in ``func`` and ``shift``, with the mode's SDC as
       written (5% OCV, SRAMs 10%). Prints WNS, TNS and the endpoint count by capture clock.
     - no negative setup or hold slack
     - recovery and removal are reported with their clock, pulse width is not checked
   * - ``clock-check``
     - OpenSTA on the flat top at SS and FF in ``func``: latency at every register clock pin of
       ``clk_core``, ``clk_div2`` and ``clk_div4``, and at every register pair that crosses between
       ``clk_core`` and a divided clock
     - insertion 595 ps (``clk_core``) and 714 ps (divided), skew 100 ps per domain, 60 ps at every
       crossing pair
     - ``shift``, where every register is on ``clk_core`` at 10 ns, and ``pclk``
   * - ``eq-reference``
     - OpenSTA on the flat top at SS and FF in ``func``: every ``eq_*`` path against a reference
       clock with exactly 400 ps of latency
     - no negative setup or hold slack at SS
     - hold at FF is printed but not judged
   * - ``slvt-share``
     - OpenROAD on both final databases: cells whose master ends in ``_SL``
     - 25% in the partition, in the top's own cells and in the whole block
     - fillers, decaps, taps and end caps
   * - ``utilization``
     - OpenROAD on both final databases: cell area over free row area, and the gaps between
       stacked partitions
     - 58% and 52%, each within 3 points, channels at most 12 um
     - the spine between the columns, which holds the SRAMs and is no channel

``make sta-checks`` runs all five. The flat runs take one OpenSTA session for each corner and mode,
so that no clock latency mixes two corners, with ``STA_THREADS`` threads (default 2).

Inputs
~~~~~~

Every input is a make variable. ``STA_DATA`` picks the set, and each variable can still be given on
its own:

- ``final`` (the default): ORFS's ``6_final.v``, ``6_final.spef`` and ``6_final.odb`` of both levels.
  The one SPEF serves both corners.
- ``signoff``: the netlist ``layout/final.v``, database ``layout/final.odb`` and parasitics
  ``parasitics/SS.spef`` and ``FF.spef`` of signoff's full runs in ``build/signoff/cfr_subcarrier`` and
  ``build/signoff/jaslo_cfr``.
- ``placed``: what ``make sta-placed-data`` writes into ``build/sta_checks/placed`` for each level,
  its final netlist and SPEF where they exist, and otherwise a netlist and placement-estimated
  parasitics from its clock tree or placed database. Every figure from this set is an estimate.

The session reads the partition's netlist, which defines the module that the top instantiates,
then the top's, and links ``jaslo_cfr``. No Liberty view of the partition is read, so every path
runs through the partition's cells. The libraries are the kit's LVT, RVT and SLVT cells at the
corner and the SRAMs' typical views, which the SDC derates. The top's SPEF is read first, then the
partition's once for each of ``u_subcarrier_0`` to ``u_subcarrier_7`` with ``-path``. A driver
without parasitics is accepted only when its net has no load (the tree's dummy loads and unused
SRAM outputs). A net that crosses a partition's edge takes its part outside from the top's SPEF and
its part inside from the partition's. On ``eq_sample[0]`` of ``u_subcarrier_0`` the top's driver saw
both parts together (1.34 fF, of which 0.20 fF outside and 0.62 fF inside).

The SDC is read with ``clock_tree_built`` set, so clocks are propagated and the port budgets
count from the mean arrival of every register of the flat design, the partitions' and the SRAMs'
included. Sign-off at the top counts only the top's own registers, so the two means can differ.

Clock figures
~~~~~~~~~~~~~

A register's latency is taken midway between its early and late clock arrival at its active edge,
which takes the 5% OCV derates out. It counts from the ``clk_core`` port, so the divided clocks
include the path through their dividers. The check prints the late arrival beside the insertion.

- Insertion is the largest latency in the domain, over flops and SRAM clock pins alike. The
  divider registers, found in the fan-in of each generated clock's source, are clocked near the
  root on purpose and are printed without a verdict.
- Skew is the largest minus the smallest latency in the domain. It bounds the skew of every pair
  in the domain, so no path search is needed.
- Crossing pairs are found from the timing paths between ``clk_core`` and ``clk_div2`` or
  ``clk_div4``, in both directions. For each capturing pin, every register of the other family in
  its fan-in is a pair, and its skew is the capture latency less the launch latency. A clock gate
  whose enable is captured across the boundary counts with its clock pin.

The SDCs set no ``max_transition`` on clock paths, so no clock-path slew check is needed.

Equalizer reference
~~~~~~~~~~~~~~~~~~~

The check creates a virtual clock ``eq_reference`` with the period of ``clk_core``, 400 ps of source
latency and the uncertainty of ``clk_core``, and sets 612 ps of input delay on ``eq_sample*`` and
``eq_slot_start`` and 612 ps of output delay on ``eq_error*`` against it, minimum delays 0. The SDC's
own delays on these ports have a reference pin, which OpenSTA cannot replace, so the new delays are
added beside them (``-add_delay``) and only paths of ``eq_reference`` are read. Every one of the 513
inputs and 320 outputs must have a path.

Setup and hold are judged at SS, where the equalizer's flops sit at 400 ps. At FF its tree is faster
too, so a fixed 400 ps gives no real hold figure there. The FF hold of ``eq_error`` is printed for
review case DR9, and sign-off judges hold at FF against the mean arrival.

SLVT share and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share counts standard cells in each database, leaving out fillers, decaps, taps and end
caps. The whole block counts the partition eight times and the top's own cells once.

Utilization follows the floorplan check: standard cells, taps included, over the row area outside
placement blockages. On the final database fillers and decaps are left out. We take a target as met
within 3 points either way, which is the floorplan check's band. The outline is fixed at RTL freeze,
and the tree and hold buffers add cells after placement, so the final figure can't be set exactly.
One point is about 100 um2 in the partition and 113 um2 in the top's rows. A final figure more than
3 points above the target means that the outline no longer has the margin that it was sized for,
and one more than 3 points below means area to give back. The channels are the six gaps between a
partition and the next one below it in its column.

Checks against bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - default inputs before routing (no ``6_final.odb``)
     - ``slvt-share`` fails with ``cannot read``
   * - partition netlist missing (``STA_WORK`` moved away from ``build/sta_checks``)
     - ``clock-check`` fails with ``cannot read`` in both sessions
   * - ``SLVT_LIMIT=5`` on the placed databases
     - ``slvt-share`` fails at the top (20.2%) and for the block (5.6%)
   * - ``UTILIZATION_BAND=1`` on the placed databases
     - ``utilization`` fails on the partition (59.4%)
   * - the placed top, whose ``clk_core`` net is not yet buffered
     - ``flat-timing``, ``clock-check`` and ``eq-reference`` fail, see below
   * - an OpenSTA session that crashed (a freed path end was read)
     - the target fails with ``has no verdict``
   * - a trial clock tree of the top with one ``clk_core`` flop (``u_eq_port/slot_start_e0``) behind
       eight ``HB4xp67`` delay cells, netlist and SPEF edited in ``build/``
     - ``clock-check`` names that flop as the latest, 1,139.7 ps against 810.8 ps without the cells
   * - the same netlist with the SPEF left as it was
     - every flat session fails, since the rerouted clock net has no parasitics
   * - the estimate of the top's clock tree before nets named like an instance were renamed
     - every flat session fails on 177 loaded pins without parasitics

Results
~~~~~~~

The checks have not run on routed data of both levels yet. On the placement estimates (the
partition's clock tree of run ``cfr_subcarrier-05``, top ``jaslo_cfr-03``) they run as below. The top
has no clock tree there, so ``clk_core`` reaches 20,221 register pins through one unbuffered net, and
the timing and clock figures show only that the checks run and fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Result on the placement estimates
     - Time
   * - ``flat-timing``
     - fails in every corner and mode. ``func`` at SS: setup WNS -7,889.9 ps (``clk_core``), hold
       -8,520.8 ps (``clk_div4``). ``shift`` at SS: setup +225.7 ps, hold -7,596.1 ps.
     - 4 to 9 min a session, 21 min in all
   * - ``clock-check``
     - fails on every limit. ``clk_core`` insertion 5,064.4 ps at SS and 3,341.0 ps at FF, crossing
       skew 6,879.5 ps over 29,458 pairs at 5,797 capture pins.
     - 4 min a session
   * - ``eq-reference``
     - fails at SS. Setup from the inputs +461.7 ps, to ``eq_error`` -1,188.6 ps, hold at the inputs
       -1,278.8 ps. Hold of ``eq_error`` at FF -91.7 ps (printed only).
     - 4 min a session
   * - ``slvt-share``
     - passes: partition 4.3%, top 20.2%, block 5.6%
     - 10 s
   * - ``utilization``
     - passes: partition 59.4%, top 52.3%, widest channel 1.37 um
     - 10 s

With the routed partition of run ``cfr_subcarrier-06`` (``6_final.odb``) and the top's clock tree of
run ``jaslo_cfr-05``, ``slvt-share`` passes with
7.4% in the partition, 19.0% at the top and 8.3% for the block, and ``utilization`` with 59.7% in the
partition and 53.6% at the top.

The top's first clock tree (run ``jaslo_cfr-05``, on the placement of run 04) with the routed
partition of run ``cfr_subcarrier-06`` (placement-estimated parasitics at the top) gives figures that
mean something:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - insertion ``clk_core``
     - 762.0 ps at ``u_subcarrier_6/u_burst_control/ctx_save_data[5]``, fails
     - 558.3 ps, passes
   * - insertion ``clk_div2``, ``clk_div4``
     - 848.3 ps (fails), 681.1 ps
     - 574.6 ps, 460.2 ps
   * - skew ``clk_core``, ``clk_div2``, ``clk_div4``
     - 666.0, 333.7 and 135.5 ps, all fail
     - 483.1, 252.3 and 124.9 ps, all fail
   * - crossing skew
     - -319.8 ps from ``u_gearbox/word[269]`` to the clock gate ``u_gearbox/g_entry[1].u_entry_gate``
     - -265.2 ps, same pair
   * - ``eq_error`` setup against 400 ps
     - -143.6 ps (193 of 320 outputs), fails
     - +102.1 ps
   * - input hold against 400 ps
     - -168.0 ps (all 513 inputs), fails
     - -69.6 ps (printed only)

``flat-timing`` on the same data (20 min for the four sessions) fails in every corner and mode:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Worst setup (ps)
     - Worst hold (ps)
   * - SS ``func``
     - -710.6 ``clk_div2``, -315.5 ``clk_core``, -212.9 ``clk_div4``
     - -576.4 ``clk_core``, -177.5 ``clk_div2``, -153.9 ``pclk``
   * - FF ``func``
     - -365.8 ``clk_div2``, -90.7 ``clk_div4``
     - -424.0 ``clk_core``, -181.9 ``pclk``
   * - SS ``shift``
     - +3,206.1
     - -224.1 ``clk_core``
   * - FF ``shift``
     - +3,753.1
     - -173.9 ``clk_core``

The worst setup path runs from ``u_gearbox/word[271]`` to the ``fec_data`` port registers. The worst
hold paths at SS end at the SI pins of ``u_gearbox/word[210]`` and ``word[193]``, launched by
``u_clock_gen/div2_q`` and ``run_history[0]``. ASAP7's scan flops carry no condition on their SI
checks, so these are timed in ``func`` too, with ``scan_enable`` held at 0.

The earliest ``clk_core`` register is the divider's phase counter ``u_clock_gen/div_phase[0]`` at
96.0 ps, beside the dividers themselves, so the ``clk_core`` skew is set by the clock generator's
registers at the root against the partitions' registers at the far end. The equalizer's input hold
fails at SS because the port registers clock later than 400 ps.

A flat session loads in about 2.5 min and takes 6 GB. Most of the load is the SDC, whose two
``at_mean_arrival`` calls each walk every register.
