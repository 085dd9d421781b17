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
     - ``fec_ready`` may be low four ``clk_div2`` cycles in a slot, a five-word ring, whole-word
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

Write-backs from the cycle after the save
-----------------------------------------

Commit 15f6054 lets the banks serve a save's write-backs only from the ``clk_div4`` cycle after the
save. The paths through the partitions' ``ctx_save_data`` pins into ``clk_div4`` are then timed
over four ``clk_core`` cycles for setup, with hold at the capture edge, and ``MAC_DROPS`` steps one
cycle after a drop. This review rests on the specification, the floorplan note and the diff alone.
The change adds no test or model. Its commit message reports the sign-off bench (16 of 16 items)
and 12 late loads in run ``conflicts`` against 8 before.

Edges are counted from G, the ``clk_core`` edge at which the first guard word enters E1. The phase
k of a save is the divider phase that ends at G+11, so with k = 3 the save falls on a ``clk_div4``
edge. The slot timer counts the save one ``clk_div4`` cycle ahead (G+7) and counts an event on a
``clk_div4`` edge at the next edge, so a save with k = 3 belongs to the cycle that it starts. A
word captured into ``bank_load`` at edge D is taken by its partition at D+2, which is on time when
D+2 is at or before the resume edge G+33. The table gives the captures of one bank without a
mailbox access ahead.

.. list-table:: Captures of a saved word by phase
   :header-rows: 1

   * - k
     - ``clk_div4`` edges
     - First capture, before and after (edges after the save)
     - Last forward on time (fifth before, fourth after)
     - Fifth forward after the change, symbols held
     - Eighth write-back, before and after
   * - 0
     - G+10, G+14, G+18
     - G+14 (3), G+18 (7)
     - G+30
     - G+34, 3
     - G+42, G+46
   * - 1
     - G+9, G+13, G+17
     - G+13 (2), G+17 (6)
     - G+29
     - G+33, 2
     - G+41, G+45
   * - 2
     - G+8, G+12, G+16
     - G+12 (1), G+16 (5)
     - G+28
     - G+32, 1
     - G+40, G+44
   * - 3
     - G+11, G+15, G+19
     - G+15 (4), G+19 (8)
     - G+31
     - G+35, 4
     - G+43, G+47

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SW1
     - STOP cuts guard G after its save while a bank still holds write-backs of that save. A
       write-back reads ``ctx_save`` when it is served, and the stop guard's save at G'+11 changes
       the word under it. Let the eight leaves of bank 0 (0, 4, ..., 28) run in slot s-1 and none
       of them in slot s. The eighth write-back is captured at G+44 to G+47 by phase, where it ended
       by G+43 before the change. With G' = G+32 or G+33 (resume cut) it lands one to three edges
       after the stop save in three of the four phases, on a path timed over four cycles. With
       G' = G+34 (k = 0 or 3) or G+35 (k = 3) the resume has happened and partition 7 has saved its
       slot-s leaf, so the row of leaf 28 takes another leaf's word. For G' from G+12 to G+31,
       captures one to three edges after the stop save occur in both versions, but they were timed
       over one cycle before. Forwards are among them (k = 3, G' = G+13: the third forward at G+27,
       three edges after the save at G+24), and the target partition uses that load up in the stop
       guard. The arbiter keeps one request per partition (``writeback_request``), so the stop
       save's request also meets the queued one. The SDC comment and the note "Constraints" say the
       word stands until the next guard, which a STOP does not ensure.
     - high
     - The word must stand until its last capture by design. When the stop guard's G falls on or
       before the resume edge of the guard that it cuts, the arbiter withdraws that guard's
       write-backs and forwards not yet served, because the stop save writes the same leaves back
       again. A STOP that arrives after the resume edge opens its guard no earlier than G+36, when
       eight write-backs in one bank have been served in every phase. The SDC comment and the note
       state that rule in place of "until the next guard".
     - New bench run with the save-phase assertions bound: the eight-leaf guard above, once with
       none of the leaves in slot s and once with four of them moved, STOP placed so that G' is
       G+10, G+11, G+12, G+13, G+32, G+33, G+34, G+35 and G+36 at each phase (slot lengths 1000 to
       1003), then ARM at the shortest APB spacing. Every row and MAC word is compared with the
       model after the stop.
   * - SW2
     - A stop guard at G' = G+10 or G+11 cancels the save, and one at G+12 does not. With k = 0 or
       1, G+11 and G+12 fall in the same ``clk_div4`` cycle and reach the arbiter as one guard
       count. With k = 3 a guard at G+10 is seen one cycle before ``save_now``. The change moves the
       cancel from write-backs served in the save cycle to the registered requests. The diff shows
       neither that cancel nor the MAC report's, which must report the cut save's leaves for G+12
       and not for G+11.
     - low
     - No change if the timer already tells the arbiter which saves it cancels. With the withdrawal
       of SW1 the rows no longer depend on it, and only the MAC capture does.
     - The run of SW1 at G' = G+10, G+11 and G+12 in every phase, with rows, MAC words and their
       slot numbers against the model.
   * - SW3
     - The SDC comment and the note put the latest save on "the last ``clk_core`` edge" of the cycle
       that holds it, and the specification has the banks serve "from the ``clk_div4`` cycle after
       the save". A save on a ``clk_div4`` edge (k = 3) fits both readings. Taken as the last edge
       of the cycle that it ends, its first capture would come four edges later, not five. Only the
       timer's late count puts it in the cycle that it starts and gives eight. The multicycle is
       safe in every phase, but no text says why for k = 3.
     - low
     - The specification states once that the first capture of a saved word is at the second
       ``clk_div4`` edge after the save edge, five to eight ``clk_core`` edges after it by phase.
       The SDC comment and the note refer to that rule.
     - Save-phase assertion on that distance, with a cover point for each phase (5, 6, 7 and 8
       edges), in bench run ``context`` at slot lengths 1000 to 1003.
   * - SW4
     - Forwards now fit four to a bank in every phase, against five. A guard with f forwarded
       write-backs into one bank gives max(0, f-4) late loads, one more than before whenever f is
       5 or more, and the fifth forward holds its partition for one to four symbols by phase, which
       the pilot correlation of that burst loses. With eight partitions only one bank can take five
       forwards in a guard, so each such guard costs exactly one late load more. Examples are five
       leaves of one bank moving one partition along (leaves 0, 4, 8, 12 and 16 on partitions 0 to
       4) and all eight leaves of one bank moving. Schedules that move at most four leaves of each
       bank are unchanged. The 12 late loads of run ``conflicts`` (8 before) fit four such guards,
       but the bench passes with either count. The requirement that every partition saves one leaf
       and resumes another within the 32-symbol guard, barring bank conflicts, is not written in the
       specification. It still holds if a bank conflict means more than four forwarded write-backs
       into one bank in a guard, a term that the specification does not define.
     - medium
     - The specification gives the rule (at most four forwarded write-backs of a guard into one
       bank are on time) and the symbols held in "Context switch", and defines a bank conflict by
       it. The bench derives its expected ``BANK_CONFLICTS`` from the rule.
     - Bench run ``conflicts`` checking ``BANK_CONFLICTS`` exactly, and directed guards with four
       and with five forwards into one bank at each phase (no late load, then one that holds one to
       four symbols).
   * - SW5
     - The specification's "Clocks and modes" still names one exception in ``func`` and lists the
       partition's save among the crossings that can launch one ``clk_core`` cycle before the
       divided edge that samples them. The note "Constraints" now times the saved words over four.
       The specification's "MAC report" gives no capture edge, while the note puts it at the end of
       the cycle after the save, and the multicycle depends on it.
     - low
     - "Clocks and modes" names both exceptions and drops the save from the one-cycle crossings.
       "MAC report" gives the capture edge, the second ``clk_div4`` edge after the save (SW3).
     - ``report_exceptions`` of the next top run against the exceptions that "Clocks and modes"
       names, and the MAC capture edge asserted as in SW3.
   * - SW6
     - The ``-through`` on all 1,024 ``ctx_save_data`` pins relaxes every ``clk_div4`` endpoint
       behind them, and the reasoning covers three kinds (SRAM write data, ``bank_load`` and the MAC
       report's buffer). The MAC report's capture is not in the diff's RTL. The note says the save
       assertions are bound into the arbiter, where they cannot see the MAC report's take, and the
       change contains neither them nor their make target. The exception lifts setup only. The
       floorplan note leaves the worst write lanes unbuffered after the first route, with up to
       750 ps of slew on a hop, and a lane with setup slack gets no repair. That note also gives
       -264.1 ps for these lanes on run 26's global routes, where the commit cites -77.9 ps on
       ``wd_in`` for the same run.
     - medium
     - Keep the exception. Bind the assertions at the top so that they see the arbiter and the MAC
       report, and add them and their target to the change. The timing report names the database
       that it was taken on.
     - ``report_timing`` through ``u_subcarrier_*/ctx_save_data*`` to ``clk_div4`` on the next top
       run, listing only the three endpoint kinds, with setup at SS, hold at FF, and transition and
       capacitance clean on the lanes. ``make load-phase-check`` with the save assertions, which
       must also fail on a copy of the arbiter that serves ``writeback_new`` in the save cycle.
   * - SW7
     - The Murphi cycle models behind DR1 and DR3 describe the cycle in which a bank serves
       write-backs and the length of the forwarding window, and the change moves both without
       them. In the save cycle a bank can now serve a prefetch or a mailbox access while the save's
       write-backs are only queued (``writeback_new``). A prefetch of a leaf written back in this
       guard, given to a partition that keeps its leaf and so has no load to consume, would read
       the old row (DR3) unless the in-service check, which still sees ``writeback_new``, holds it.
     - medium
     - No RTL change if the in-service check holds it. The models serve write-backs from the cycle
       after the save.
     - Murphi models rerun with that service, including the DR3 leaf (runs in slot 10, is absent in
       11 and returns in 12 on a partition that keeps its leaf in 11). Bench run ``context``.
   * - SW8
     - A drop now steps ``MAC_DROPS`` one ``clk_div4`` cycle after it happens. Drops are one-cycle
       pulses, at most one for each save, so none is lost or counted twice, and a core reset that
       takes a pending step also clears the counter. A drop in the cycle before a software clear
       was removed by it before the change. Now its step meets the clear, and
       ``cfr_event_counter``, which the diff does not show, decides. With the clear taking priority
       the drop is removed as before. With a counter that keeps an event at a clear, the drop is
       counted after the clear that should have removed it. A drop in the clear's own cycle is now
       kept in both cases.
     - low
     - No change if the clear takes priority. Otherwise the counter steps on ``drop_counted`` only
       when ``clear_mac_drops`` is low.
     - Bounded formal check of ``cfr_mac_report`` with drop and clear free (``MAC_DROPS`` equals
       the drops since the last clear, a drop in the cycle before a clear removed). Timing report of
       the next top run for the guard count through the save cancel into ``drop_counted``.

Cases that were worked and showed no fault:

- Setup in all four phases. The first capture comes five to eight edges after the save, against
  four checked.
- Hold, which is checked at the capture edge with the launch at the same edge, as it was without the
  exception. Hold at FF does not move.
- A write-back of the previous guard at the next regular save. Eight write-backs and eight
  prefetches in one bank end by G+79, and the next save is at G+139 or later because a slot holds
  at least 128 words. The minimum entry length therefore still holds.
- The first slot after ARM. The ARM guard's save queues no write-back and no MAC word, and the
  prefetches read rows only. A stop guard's last write-back comes about 47 edges after its G,
  while an ARM write can act only after the STOP access has completed on APB, several ``pclk``
  cycles later. This is an estimate, which the run of SW1 must confirm.
- A mailbox access queued before the save. It can take the save cycle, which no write-back uses now.
- The arbiter's grants, forward flags and targets, which come from the registered requests only, as
  the specification, the note "Context save and restore protocol" and the note "Constraints" now
  describe.

Outcome
~~~~~~~

SW1 stands, and the write-back change was withdrawn before any layout used it. A second attempt
needs two rules that the change lacked: no bank serves a write-back in any save cycle, regular or
stop, and a STOP that arrives after the resume edge waits until the banks hold no write-back. The
second changes the specification's "stops the timer at once", and it needs the run of SW1 and the
bench's STOP delays measured again. SW2 to SW7 concern the withdrawn change only.

Two parts of the change stay. ``MAC_DROPS`` steps one cycle after a drop, and
``cfr_event_counter`` gives the clear priority over a step, so a drop in the cycle before a clear is
removed by it as before (SW8). A drop in the clear's own cycle, which the clear used to swallow, is
now counted after it. The arbiter also registers ``capture`` and ``capture_mask`` once more, so the
MAC report takes the saved words one ``clk_div4`` cycle later than before, at the third
``clk_div4`` edge after the save. Every input of the buffer's clock gates then comes from
``clk_div4`` registers. The stop guard's cancel still reaches the capture, because it arrives in the
save cycle or the next one. A STOP with G' at G+12 or later saves at G'+11 or later, at or after that
capture, and the stop guard between them sees no burst symbol, so the word taken is the one saved at
G+11. The sign-off bench passes on this RTL (16 of 16 items, with 8 late loads in ``conflicts``).
