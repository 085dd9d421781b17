Jaslo-CFR interface
===================

This note gives what is seen at the ports and in the registers of ``jaslo_cfr`` and of its partition
``cfr_subcarrier``. The behaviour behind the ports (pipeline, loops, context switch) is in the
specification. Every rule that the testbench checks is stated here or there once.

Top-level ports
---------------

All ports are single-bit or packed vectors. Bit 0 is the least significant bit. Signed fields are
two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - 1.0625 GHz symbol clock from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_core`` family, active low
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - 100 MHz APB clock, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - reset of the ``pclk`` domain, active low
   * - ``eq_sample``
     - in
     - 512
     - ``clk_core``
     - west
     - samples from the equalizer, partition p at bits 64p upward
   * - ``eq_slot_start``
     - in
     - 1
     - ``clk_core``
     - west
     - marks the word that carries the first guard symbol of a slot
   * - ``eq_error``
     - out
     - 320
     - ``clk_core``
     - west
     - phase-corrected error, partition p at bits 40p upward, zero for no update
   * - ``fec_clk``
     - out
     - 1
     - 
     - east
     - forwarded ``clk_div2``
   * - ``fec_data``
     - out
     - 256
     - ``fec_clk``
     - east
     - two cycles of eight 16-bit symbols
   * - ``fec_symbol_valid``
     - out
     - 16
     - ``fec_clk``
     - east
     - one bit for each 16-bit symbol of ``fec_data``
   * - ``fec_burst_start``
     - out
     - 8
     - ``fec_clk``
     - east
     - first symbol of a burst, one bit for each partition
   * - ``fec_valid``
     - out
     - 1
     - ``fec_clk``
     - east
     - word valid
   * - ``fec_ready``
     - in
     - 1
     - ``fec_clk``
     - east
     - FEC accepts the word
   * - ``mac_clk``
     - out
     - 1
     - 
     - north
     - forwarded ``clk_div4``
   * - ``mac_report``
     - out
     - 64
     - ``mac_clk``
     - north
     - report word
   * - ``mac_valid``
     - out
     - 1
     - ``mac_clk``
     - north
     - report word valid
   * - ``mac_ready``
     - in
     - 1
     - ``mac_clk``
     - north
     - MAC accepts the word
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - APB response
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the dividers
   * - ``scan_enable``
     - in
     - 1
     - ``clk_core``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 36
     - ``clk_core``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - ``clk_core``
     - south
     - scan chain outputs

Scan chains 4p to 4p+3 run through partition p. Chains 32 and 33 run through the top's ``clk_core``
registers, chain 34 through the divided domains and chain 35 through the ``pclk`` domain.

Partition ports
---------------

Every partition port is registered inside the partition, and every top-level signal that drives a
partition input comes from a register in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - symbol clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``eq_sample``
     - in
     - 64
     - samples of one word, from the top's west port register
   * - ``eq_error``
     - out
     - 40
     - error word
   * - ``slot_guard``
     - in
     - 1
     - high for the 32 words of a guard, in step with ``eq_sample``
   * - ``slot_active``
     - in
     - 1
     - a leaf runs on this partition in the slot that the guard opens
   * - ``slot_keep``
     - in
     - 1
     - that leaf ran on this partition in the slot before, so its live state stays
   * - ``ctx_load``
     - in
     - 1
     - one-cycle strobe, ``ctx_load_data`` holds the next leaf's state
   * - ``ctx_load_data``
     - in
     - 128
     - context word
   * - ``ctx_save_data``
     - out
     - 128
     - state of the leaf that finished, held for the whole slot
   * - ``sym_data``
     - out
     - 16
     - symbol to the gearbox
   * - ``sym_valid``
     - out
     - 1
     - ``sym_data`` holds a burst symbol
   * - ``sym_burst_start``
     - out
     - 1
     - first symbol of the burst
   * - ``rpt_status``
     - out
     - 16
     - status of the slot, for the MAC report
   * - ``cfg_timing_kp``, ``cfg_timing_ki``
     - in
     - 4 each
     - timing loop gain shifts
   * - ``cfg_carrier_kp``, ``cfg_carrier_ki``
     - in
     - 4 each
     - carrier loop gain shifts
   * - ``cfg_pilot_threshold``
     - in
     - 16
     - burst detection threshold
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

APB registers
-------------

The APB interface follows AMBA APB with wait states. An access completes on the ``pclk`` edge at
which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high. Registers in the ``pclk`` domain
complete in the access phase without wait states, except an access whose setup phase is the first
``pclk`` cycle after ``presetn`` rises, which takes one wait state while the reset synchronizer
releases. Registers marked *core* live in the ``clk_div4`` domain, and an access to them is carried
by a four-phase request and acknowledge through synchronizers, with wait states until it is done
(about 10 ``pclk`` cycles). Reserved bits read as zero and ignore writes. An address that is not
listed reads zero and completes with ``apb_pslverr``. Reading a write-only register returns zero and
starts nothing, and a write to a read-only register is ignored, both without error. An access starts
on any idle ``pclk`` cycle with ``apb_psel`` high. A core read takes five wait states and a core
write seven, and a write completes only once its effect (ARM, STOP, a new ``SCHED_LAST``) is visible
to the commit check. A write of ``CONTROL.ARM`` that the timer takes completes only once the timer
waits for ``eq_slot_start``, after about ten wait states when nothing is outstanding and later while
the context clear runs or the write-backs and loads of a STOP are outstanding. A mailbox command completes once the arbiter has done or refused it, after five
or six wait states on an idle bank and more behind accesses queued in its bank. When ARM and STOP
are written together, only STOP takes effect.

A *core* access completes at once with ``apb_pslverr``, and with no effect, while the core reset is
active as seen in the ``pclk`` domain. A mailbox command also does so while ``STATUS.CLEAR_BUSY`` is
high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x4A430001
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - core
     - WO
     - 
     - bit 0 ``ARM``: write 1 to arm the slot timer and prefetch the leaves of entry 0. Bit 1
       ``STOP``: write 1 to stop the timer at once. Both read as zero.
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - 0
     - bit 0 ``RUNNING``, bit 1 ``ARMED`` (waiting for ``eq_slot_start``), bit 2 ``CLEAR_BUSY``,
       bits 14:8 the current schedule entry (0 after a reset and while armed; while stopped, the
       entry of the latest slot that began), bits 31:16 the slot count
   * - 0x00C
     - ``SCHED_LAST``
     - core
     - RW
     - 0
     - bits 6:0, the last schedule entry before the timer wraps to entry 0
   * - 0x010
     - ``TIMING_GAIN``
     - core
     - RW
     - 0x91
     - bits 3:0 ``kp`` and bits 7:4 ``ki`` of the timing loop
   * - 0x014
     - ``CARRIER_GAIN``
     - core
     - RW
     - 0x81
     - bits 3:0 ``kp`` and bits 7:4 ``ki`` of the carrier loop
   * - 0x018
     - ``PILOT_THRESHOLD``
     - core
     - RW
     - 0x0400
     - bits 15:0, the burst detection threshold on M
   * - 0x020
     - ``BANK_CONFLICTS``
     - core
     - RW
     - 0
     - late loads; any write clears
   * - 0x024
     - ``FEC_DROPS``
     - core
     - RW
     - 0
     - FEC words dropped; any write clears
   * - 0x028
     - ``MAC_DROPS``
     - core
     - RW
     - 0
     - MAC report slots dropped; any write clears
   * - 0x02C
     - ``SCHED_ERRORS``
     - core
     - RW
     - 0
     - schedule entries with an error; any write clears
   * - 0x030
     - ``ALIGN_ERRORS``
     - core
     - RW
     - 0
     - misplaced ``eq_slot_start`` words; any write clears
   * - 0x100 to 0x10C
     - ``SCHED_DATA0`` to ``SCHED_DATA3``
     - pclk
     - RW
     - 0
     - staging of one schedule entry, bits 31:0 in ``SCHED_DATA0``
   * - 0x110
     - ``SCHED_COMMIT``
     - pclk
     - WO
     - 
     - bits 6:0, the entry to write with the staging register
   * - 0x200 to 0x20C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - pclk
     - RW
     - 0
     - mailbox context word, bits 31:0 in ``CTX_DATA0``
   * - 0x210
     - ``CTX_COMMAND``
     - core
     - WO
     - 
     - bits 8:0 leaf, bit 31 write (1) or read (0)

Counters are 32 bits and saturate. The gains, the threshold and ``SCHED_LAST`` reach the partitions
and the sequencer at once. Software changes them only while the timer is stopped, because a change
in mid-slot takes effect on any symbol.

Schedule commit
~~~~~~~~~~~~~~~

``SCHED_COMMIT`` writes the 128-bit staging register into both schedule macros in one ``pclk``
cycle. While the timer is armed or runs, a commit to the current entry or to one of the next three (modulo
``SCHED_LAST`` + 1) completes with ``apb_pslverr`` and writes nothing, because the sequencer may be
reading that row. The current entry is seen in the ``pclk`` domain through a Gray-coded count and a
synchronizer, so it can lag by one slot, and the window of four entries covers that lag and the two
entries that the sequencer reads ahead. The window is judged on the ``pclk`` view of the current
entry, so a commit to the entry before the current one, or to the third entry after it, may be
refused or written. Any other commit, and every commit while the timer is stopped,
is written. Because the sequencer reads entries 0 to 2 as soon as it is armed, the window also
applies while armed.

Context mailbox
~~~~~~~~~~~~~~~

A write of ``CTX_COMMAND`` with bit 31 high writes ``CTX_DATA0`` to ``CTX_DATA3`` to the leaf's
context. With bit 31 low it reads the leaf's context into ``CTX_DATA0`` to ``CTX_DATA3``. The access
completes once the bank has done it. A mailbox access enters the leaf's bank queue when the arbiter
takes it, behind every access already queued, and a read returns the stored word at that point.

A mailbox write to a leaf that is in service completes with ``apb_pslverr`` and is not done. A leaf
is in service while the current or the next slot's entry names it, while a partition holds it in its
live state (until the resume edge of a slot in which the partition is idle or runs another leaf) or
``ctx_next``, and while a write-back or prefetch of it is queued. An accepted write
becomes the leaf's latest state, and the next load of the leaf delivers it. The rules are those of
the note "Context save and restore protocol".

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two accesses to one bank in one ``clk_div4`` cycle
     - served one per cycle in queue order (write-backs of the guard, forwarded ones first, then
       prefetches of the next slot, with mailbox accesses in arrival order among them)
   * - schedule commit and sequencer read of one entry
     - commit refused with ``apb_pslverr`` for the current entry and the next three
   * - mailbox read and prefetch or write-back of the same leaf
     - served in queue order of its bank
   * - mailbox write to a leaf in service
     - refused with ``apb_pslverr``, nothing written
   * - one leaf in consecutive slots on two partitions
     - the write-back from the old partition is forwarded to the new one in the same cycle
   * - one leaf in consecutive slots on the same partition
     - no write-back and no load, the live state stays
   * - one leaf named by two partitions in one slot
     - schedule error, the slot runs idle
   * - ``fec_ready`` low
     - words wait in the five-word ring, a word that finds it full is dropped and counted
   * - ``mac_ready`` low across a save
     - the new slot's report words are dropped whole and counted
