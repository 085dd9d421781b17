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
     - the bench's copy of one partition, with late-load candidates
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
       slot.
     - "Context switch", protocol rules 1 to 10 and its counterexamples; DR1, DR2, DR3, DR5, DR15
   * - ``conflicts``
     - Leaves of bank 0 rotating over the partitions, three, four, six and eight at one guard, and a
       swap in a minimum-length slot. Checks the hold, its release and ``BANK_CONFLICTS``, and fails
       unless a late load occurred.
     - protocol rule 8; DR4
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-burst with both valids waiting, a mailbox write and a register read
       in the first ``pclk`` cycle after it, the clear, the kept schedule. Then 16 minimum-length
       resets at each divider phase and released one to four cycles later.
     - "Resets"; DR7, DR14, R4
   * - ``reset_pclk``
     - ``presetn`` alone during core reads, mailbox reads and mailbox writes, with traffic running,
       and an access in the first ``pclk`` cycle after it.
     - "Resets"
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
       to four ahead at random ``pclk`` phases in minimum-length slots.
     - "Slot timing in the top", "Schedule entry", "Schedule commit"; DR6, DR14, R2
   * - ``registers``
     - Reset values, read and write with reserved bits, byte offsets, write-only and read-only
       registers, counters cleared by a write, every unlisted range, ARM and STOP, mailbox in every
       bank.
     - "APB registers", "Context mailbox"

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench takes the reading below.

- While the timer is armed, the partitions are driven as if ``slot_guard`` were low, so that the first
  word of entry 0 opens a guard whose resume edge takes the prefetched leaves. Read literally, the
  guard would stay high from ARM into entry 0 and the first slot would have no edge G.
- A commit at three entries ahead of the timer may be refused or written, because the entry seen
  from ``pclk`` may trail by one slot. Three ahead is checked for consistency only, nearer entries
  must be refused and further ones written.
- A word reaches ``fec_data`` two ``clk_core`` cycles after the later of its two symbols left the
  partitions' output register, which is how the bench reads "one ``clk_div2`` cycle after the two
  ``clk_core`` cycles that it packs".
- The MAC report's leaf field comes from the saved context word, which software writes.
- ``SCHED_ERRORS`` counts slots that ran with an error, so an entry that the sequencer read at ARM
  but that never ran is not counted.
- Wait states are not checked for a core access that starts within 400 ns of the end of an APB
  reset, since the acknowledge of an abandoned access may still be pending.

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

Results
-------

Built with Verilator 5.046 against the committed RTL (cab8b1b). Every run fails on the first item
below, and five fail on the second.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Failures besides the FEC latency
   * - ``workload`` (seeds 1 and 11)
     - 0.5 s each
     - mailbox reads
   * - ``tracking``
     - 0.8 s
     - mailbox reads
   * - ``context``
     - 1.2 s
     - mailbox reads
   * - ``conflicts``, ``reset_core``, ``reset_pclk``, ``backpressure``, ``schedule``
     - 0.3 to 0.4 s
     - none
   * - ``reset_min``
     - 2.1 s
     - none
   * - ``registers``
     - 0.3 s
     - mailbox reads after the timer was armed

- Every FEC word is taken 4 ``clk_core`` cycles after the later of its symbols left the partitions,
  against 2 in the bench's reading of "FEC egress" (first at cycle 10101 of ``workload``).
- Once the timer has been armed, a mailbox read completes without ``apb_pslverr`` but
  ``CTX_DATA0`` to ``CTX_DATA3`` keep the last staged write (``registers`` cycle 11669, leaf 200,
  expected 0x604d145983a41d8cbe00e30719b7c8a1, seen 0xe2fb3eda16fec038a9052275a6cc6eea). Reads
  before the first ARM return the stored word.

The figures from ``workload`` are ``symbols_per_cycle`` 8.000 and ``error_latency_cycles`` 12. All
eleven runs take about 7 s together.
