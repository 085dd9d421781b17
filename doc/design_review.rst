Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. Each finding below came with a concrete failing case. A second set of cases (R1 to R5) was
raised later against the plan and the requirements. Every fix is in the specification, and each row
names the test or run that covers it and whether that has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - Two partitions swap leaves 11 and 13. Neither is prefetched, so each copies a stale
       ``ctx_next`` into live state. A leaf that stays restarts from the state it had a slot earlier.
     - high
     - ``ctx_next`` has a valid flag, a leaf that stays keeps its live state (``slot_keep``), and a
       leaf that moves is forwarded by its bank in the cycle of its write-back.
     - Murphi cycle model (staying leaf, swapping pair); bench run ``context``
   * - DR2
     - The save and the swap at the guard start cut across the loop pipeline. The last burst symbols
       are derotated with the new leaf's phase and their updates land in the new leaf's state.
     - high
     - Freeze, save (G+11) and resume (G+33) are separate edges keyed to the sample flow.
     - bench runs ``context`` and ``tracking`` (last symbols of every burst and every saved context
       against the model)
   * - DR3
     - Leaf 4 runs in slot 10, is absent in 11 and returns elsewhere in 12. Its prefetch can overtake
       its write-back. A late load and an early prefetch meet in one untagged ``ctx_next``.
     - high
     - Prefetches of a slot are queued after every write-back of the guard before it, and a partition
       gets no prefetch until its load has been consumed.
     - Murphi models; bench run ``context``
   * - DR4
     - Three or four leaves of one bank need more accesses than the guard holds, and late loads are
       neither held nor counted.
     - high
     - A partition holds until its load arrives, the late load counts in ``BANK_CONFLICTS``, a
       partition without state skips its next write-back, and a slot too short is a schedule error.
     - bench run ``conflicts``
   * - DR5
     - With a slot of 1001 symbols the guard start falls on every divider phase, and a one-cycle
       pulse is seen by ``clk_div4`` one time in four. A ``clk_div4`` strobe loads a partition four
       times.
     - medium
     - The boundary crosses as a count, and every strobe into a partition is qualified by the
       divider phase to one ``clk_core`` cycle.
     - bench run ``context`` (slot lengths 1000 to 1003)
   * - DR6
     - Four 32-bit writes to one schedule entry meet the sequencer's read, and the entry is torn.
     - medium
     - A 128-bit staging register, a commit in one ``pclk`` cycle, and commits to the current entry
       or the next three refused with ``apb_pslverr``. The macro model returns X on a read that meets
       a write.
     - bench run ``schedule`` (commits from the current entry to four ahead at the minimum slot
       length)
   * - DR7
     - A core reset alone stops the divider, and the valids hold their old words. The divided clocks
       restart at an unknown phase, and ``clk_div4`` rose on the falling edge of ``clk_div2``.
     - high
     - Valids gated by the asynchronously asserted reset, a divider whose divided edges coincide,
       and forwarded ``fec_clk`` and ``mac_clk``.
     - bench run ``reset_core``; ``make four-state`` (Icarus, every register unknown at power-up),
       which found ``fec_symbol_valid`` and ``fec_burst_start`` unknown after the power-up reset
       and passes since they are gated like ``fec_valid`` (commit ``8b3f37e``)
   * - DR8
     - ``fec_ready`` low for ten cycles in a burst leaves words nowhere to go. The MAC report reads
       ``ctx_save`` after the next guard has replaced it.
     - high
     - ``fec_ready`` may be low four ``clk_div2`` cycles in a slot, a four-word FIFO, whole-word
       drops counted. The MAC report has its own buffer and drops whole slots.
     - bench run ``backpressure``
   * - DR9
     - Equalizer budgets on a virtual clock of fixed latency fail at FF, and hold on ``eq_error``
       then breaks setup at SS.
     - high
     - Budgets against ``at_mean_arrival clk_core``, with a 400 ps tree target at SS.
     - sign-off timing at FF of run ``jaslo_cfr-08``: the ``sdc`` items pass, and so does output hold
       on ``eq_error`` in ``func``; the routed top still misses hold at FF elsewhere (open, see
       ``signoff/pending``)
   * - DR10
     - The first floorplan does not fit its outline.
     - high
     - Outline derived from its parts: partitions, spine, strips and channels.
     - floorplan check of the top (``make check-floorplan-jaslo_cfr``), in the landing checks since
       the top's placement joined them; it passes on the placement of run ``jaslo_cfr-07`` (53.0%
       of the rows, widest channel 1.37 um). On run ``jaslo_cfr-09``, with the stack-end strips
       kept out, every item passes but utilization (59.1% against 52%), which is listed as pending
   * - DR11
     - The error leaves 13 cycles after its on-time sample.
     - high
     - Error formed in the equalizer's frame in one stage. Revised again by R1.
     - bench figure ``error_latency_cycles``
   * - DR12
     - The timing loop is 9 registers, not 8, and a pointer register would make it 10.
     - medium
     - The window selects from the NCO directly, a one-stage loop filter, 8 registers.
     - bit-exact bench runs against the model, which has the exact loop delays
   * - DR13
     - Divided-clock ports carry neither their clock nor its phase.
     - medium
     - Forwarded ``fec_clk`` and ``mac_clk``, with the FEC and MAC budgets against them.
     - sign-off ``sdc`` items of run ``jaslo_cfr-08`` (21 of 21 pass, periods and budgets of
       ``fec_clk`` and ``mac_clk`` included)
   * - DR14
     - A mailbox write just after reset completes and is then erased by the context clear.
     - low
     - Mailbox accesses complete with ``apb_pslverr`` until the clear has ended.
     - bench run ``schedule``
   * - DR15
     - The first slot has nothing prefetched, and its guard writes reset values over stored contexts.
     - low
     - The first slot is prefetched at arm, and a partition without a valid leaf skips its
       write-back.
     - bench run ``context``
   * - R1
     - Timing drift past the two-sample window loses or repeats a symbol, or breaks the 12-cycle
       error limit.
     - high
     - One pipeline stage fewer (the derotator sum and the decisions share E7), a window that reaches
       one word further back, a saturating timing phase, and bursts that start at its middle.
     - bench run ``tracking`` (drift to the end of the range), figure ``error_latency_cycles``
   * - R2
     - No port tells the slot timer where the leaves' slots are, so a timer started by software sits
       hundreds of symbols off.
     - high
     - New port ``eq_slot_start``, registered at E0. The armed timer starts on it, and a misplaced one
       counts in ``ALIGN_ERRORS``.
     - bench run ``schedule`` and every run that starts the timer
   * - R3
     - The equalizer budgets follow the block's mean clock arrival, so a tree far from 400 ps signs
       off clean while the interface fails.
     - medium
     - A project script times the ``eq_*`` paths at SS against a reference clock with 400 ps of
       latency.
     - ``make eq-reference``, run on the final data of runs ``cfr_subcarrier-08`` and ``jaslo_cfr-08``:
       it fails, ``eq_error`` setup -115.2 ps and input hold -285.1 ps at SS, since the routed tree
       clocks the top's registers at 609 ps on average (open)
   * - R4
     - Asserting ``rst_core_n`` cuts a divided clock's high phase short on ``fec_clk`` and
       ``mac_clk``.
     - medium
     - The reset reaches the divider through a synchronizer, and the divider stops only at the phase
       where both clocks are low.
     - bench run ``reset_core`` (pulse widths at ``fec_clk`` and ``mac_clk``)
   * - R5
     - The MAC report captures the saved context before the partitions have saved the slot that has
       just ended.
     - medium
     - The report is captured after the save (G+11), with the status latched at the same edge.
     - bench run ``backpressure`` and ``workload`` (MAC words against the model)

Crossbar in row slices
----------------------

The top did not route at the frozen outline: up to 2,300 nets crossed the spine at mid-height on
the placement of run ``jaslo_cfr-09``, against about 1,700 vertical tracks beside an SRAM group
(``flow/lib/spine_cuts.tcl``). The flat crossbar left its AND-OR trees free to spread, so buses
from every partition reached each bank. The change keeps every register and cycle and structures
the combinational logic: a slice beside each row of partitions (``cfr_crossbar_row``) adds the
row's saved words to each bank's write-back lane and selects each partition's load from the four
load lanes. The change was reviewed in the same way as the plan, by a reviewer who had only the
specification, the floorplan notes and the change, and who worked the cases below. The arbiter
and the MAC report before and after the change were proven equivalent in Yosys
(``equiv_make``/``equiv_induct``), and the proof was seen to fail with one select swapped.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CX1
     - Synthesized flat, the four slices merge again: a stand-alone synthesis mapped the crossbar
       before and after the change to the same 4,148 cells, with every internal write-back net
       mixing north and south partitions.
     - high
     - The top's synthesis keeps its hierarchy (``SYNTH_HIERARCHICAL``), and the floorplan check
       fails when a slice holds no cells.
     - floorplan check item ``row_slices``, in the landing checks; it failed on the placement of
       run ``jaslo_cfr-10``, which has the crossbar slices but not the report and mailbox ones
   * - CX2
     - Beside the SRAM groups the spine stays at or over its tracks: 1,850 wires at the north
       group, with 256 of mailbox data and 342 of the MAC report's capture among them.
     - high
     - Mailbox writes enter the lanes at row 3, beside the APB registers. Mailbox reads are
       gathered in one 128-bit lane from the north SRAM group to the south one. The MAC report
       selects its word in a 57-bit chain of row slices (``cfr_lane_merge``), so its buffer stays
       beside the rows.
     - global route of the placed top, run ``jaslo_cfr-11``: 7,738 tracks of overflow against
       13,321 before the fix (run ``jaslo_cfr-10``); after the tree 9,912, and 6,198 in run
       ``jaslo_cfr-14`` with the new grid (open, see ``signoff/pending``)
   * - CX3
     - With a north and a south chain for every bank, 1,152 to 1,280 lane wires pass between the
       two macros of an SRAM group, since one bank's merged word turns back past the chain.
     - medium
     - Each bank's chain runs through the rows toward its own bank (rows 3, 2, 1 for banks 0 and 1,
       rows 0, 1, 2 for banks 2 and 3), and the far row joins at the bank, so 512 write-back wires
       pass at every height.
     - Yosys equivalence of the arbiter (proven); at the cuts at 193, 265 and 289 um the lanes come to
       the designed 512 a direction on the global placement of run ``jaslo_cfr-12``
       (``flow/lib/spine_cuts.tcl``)

Cases that were worked and showed no fault: three banks written in one cycle with one word
forwarded (checked by hand and with 20,000 random cases against the flat crossbar), a mailbox
write beside a write-back, the context clear after reset, two partitions holding loads from
different banks, the longest new paths (about 310 um each way, an estimate of 275 ps of setup
margin into a load register and 235 ps into an SRAM's write data at SS), and the context switch,
whose registers and cycles are unchanged. The Murphi models describe registers and cycles only, so
they do not change. The bench passes on the changed RTL (12 of 12 runs, commit ba5f40a).
