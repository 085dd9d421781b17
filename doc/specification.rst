Jaslo-CFR specification
=======================

Jaslo-CFR recovers symbol timing and carrier phase for eight upstream subcarriers of a coherent hub.
Leaves transmit in scheduled slots, so at every slot boundary each subcarrier saves the loop state of
the leaf that has just finished and resumes the state of the next one. The block is built in ASAP7
and signed off at SS (0.63 V, 100 C) with 5% OCV, hold also at FF.

Eight copies of the hardened partition ``cfr_subcarrier`` do the signal processing, one for each
subcarrier. The top level ``jaslo_cfr`` holds the port registers, the context store, the schedule,
the prefetch and write-back arbiter, the gearbox to the FEC, the MAC report, the APB registers, and
the clock and reset generation. Ports and registers are listed in the interface note.

All numbers below are exact unless they are marked as estimates. Integer arithmetic is two's
complement. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat_n(v)``
clamps ``v`` to the range of an n-bit signed number, and a width written as ``s24`` is a 24-bit
signed field, ``u16`` a 16-bit unsigned one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used for
   * - ``clk_core``
     - port, chip PLL
     - 941.176 ps
     - partitions, equalizer port registers, slot timer, gearbox input
   * - ``clk_div2``
     - divider of ``clk_core``
     - 1882.353 ps
     - gearbox FIFO, FEC egress
   * - ``clk_div4``
     - divider of ``clk_core``
     - 3764.706 ps
     - context store, schedule read side, arbiter, MAC report, core side of the APB registers
   * - ``pclk``
     - port
     - 10 ns
     - APB registers, schedule write side
   * - ``fec_clk``, ``mac_clk``
     - forwarded ``clk_div2`` and ``clk_div4``
     - as their source
     - reference for the FEC and MAC budgets

The divider is a two-bit phase counter on ``clk_core`` next to the root of its tree. Phase 0 raises
both divided clocks on the same ``clk_core`` edge, phase 1 lowers ``clk_div2``, phase 2 raises
``clk_div2`` and lowers ``clk_div4``, phase 3 lowers both. Both outputs are registers, each followed by
a buffer on which its generated clock is defined, and by a bypass mux that selects ``clk_core`` while
``scan_mode`` is high. The phase counter is exported to the slot timer and the arbiter, which use it
to turn a ``clk_div4`` strobe into a single ``clk_core`` cycle.

``clk_core``, ``clk_div2`` and ``clk_div4`` form one synchronous family, and every path between them
is timed. A path between two clocks of the family is a single-cycle path of the faster clock, with
one exception in ``func``. The arbiter's load registers (``bank_load`` and ``load_select``) change
only on ``clk_div4`` edges, and they reach the partitions' ``ctx_load_data`` over two ``clk_core``
cycles. ``ctx_load`` is high only in phase 1, and a partition takes ``ctx_load_data`` only at an
edge at which ``ctx_load`` is high, so every capture comes two ``clk_core`` edges after the
``clk_div4`` edge that launched the word. The other crossings can launch one ``clk_core`` cycle
before the divided edge that samples them. The slot timer's events count in phases 0 to 2, a
partition's save falls on any phase, and the gearbox packs its word in phases 0 and 2.

``pclk`` is asynchronous to the family. Its crossings use two-flop synchronizers with four-phase
handshakes, and the two-clock schedule macros.

The block has two modes. In ``func`` all clocks run as above. In ``shift``, ``scan_mode`` and
``scan_enable`` are high, ``clk_core`` and ``pclk`` run at 100 MHz from their ports, and the divided
domains run on ``clk_core`` through the bypass muxes. There is no capture mode in this release's
constraints.

Resets
------

``rst_core_n`` resets the ``clk_core`` family and ``presetn`` resets the ``pclk`` domain. Each is
asserted asynchronously and released through a two-flop synchronizer in each domain
(``cfr_reset_sync``). Functional registers use synchronous reset from those synchronizers, because
ASAP7 scan flops have no asynchronous reset. In ``scan_mode`` the synchronizers hold their outputs
inactive.

The dividers do not stop at once. ``rst_core_n`` reaches the divider through its own two-flop
synchronizer, and the phase counter then runs on to phase 3, where both divided clocks are low after
a complete high phase, and waits there. After release the counter leaves phase 3 two or three
``clk_core`` cycles after ``rst_core_n`` rises, and both divided clocks rise together.

Because the divider stops only at phase 3, ``fec_clk`` and ``mac_clk`` never carry a pulse shorter
than their nominal high or low time (941 ps for ``fec_clk`` and 1882 ps for ``mac_clk``), whatever the
moment at which ``rst_core_n`` falls or rises.

A synchronous reset acts only at an edge of its clock. The divided clocks do not run during a
power-up reset, because the phase counter is loaded with phase 3, and a reset asserted while they run
gives ``clk_div4`` at most one edge before the divider stops. The divided domains are therefore reset
by the edges that follow the release. Their synchronizers are released after two edges of their own
clock, and the ``clk_core`` synchronizer is held by the ``clk_div4`` reset and released two
``clk_core`` edges after it. Every domain of the family has thus been clocked in reset before the core
domain runs, whatever the state at power-up. With E the ``clk_core`` edge at which the divided clocks
first rise (2 or 3 edges after ``rst_core_n`` rises), the domains leave reset as follows:

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Edges in reset after the release
     - Last ``clk_core`` edge in reset
   * - ``clk_div2``
     - ``rst_div2_n``
     - 2 ``clk_div2`` edges
     - E+2
   * - ``clk_div4``
     - ``rst_div4_n``
     - 2 ``clk_div4`` edges
     - E+4
   * - ``clk_core``
     - ``rst_core_sync_n``
     - every ``clk_core`` edge up to E+6
     - E+6
   * - partitions
     - registered copy of ``rst_core_sync_n``
     - every ``clk_core`` edge up to E+7
     - E+7

The core domain's first edge out of reset is E+7, and the first ``clk_div4`` edge out of reset is
E+8.

A core reset alone does the following:

- ``fec_valid``, ``fec_symbol_valid``, ``fec_burst_start`` and ``mac_valid`` fall at once, because they
  are gated by the asynchronously asserted reset of their domain. ``eq_error`` is zero from the second
  ``clk_core`` edge of the reset on.
- Partitions, slot timer, arbiter, gearbox and MAC report return to their reset state. The timer
  stops and is no longer armed. The core-side registers (configuration, counters, status) return to
  their reset values, so software programs them again.
- The context store keeps no state. After release the arbiter clears every leaf's context to zero,
  one row of every bank in each ``clk_div4`` cycle (128 cycles), and ``STATUS.CLEAR_BUSY`` is high
  until it ends.
- The schedule macros keep their contents, since they are written from ``pclk``.
- APB accesses that need the core family (the registers marked *core* in the interface note)
  complete with ``apb_pslverr`` and no effect while the core reset, as seen through a
  synchronizer in the ``pclk`` domain, is active. Mailbox commands also complete with
  ``apb_pslverr`` until the context clear has ended.

A ``pclk`` reset alone clears the APB registers of the ``pclk`` domain (schedule and mailbox staging)
and abandons a core access in flight. It leaves the commit window's copy of the timer state, which
the core reset clears, so a commit in the first cycle after it is judged as before the reset. The core side finishes that access and drops its acknowledge
when it sees the request fall. The ``pclk`` side starts no new core access until the acknowledge is
low. A mailbox write that was in flight may or may not have been done.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (60.24 ns)
     - divider synchronizer and stop (6 cycles), and the ``pclk`` side seeing the reset through its
       synchronizer and closing an access in flight (3 ``pclk`` cycles, 30 ns) before the core side
       leaves reset. Both run at the same time, so 32 cycles are needed and the minimum is twice
       that. The divided domains are reset after the release and need no low time.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - the ``pclk`` reset synchronizer and the fall of a request in flight, which the core side sees
       within 3 ``clk_div4`` cycles

Both may be asserted at any time, alone or together, and released in any order.

Partition data path
-------------------

A partition carries one dual-polarization symbol in every ``clk_core`` cycle. It receives two samples
per symbol per polarization as one 64-bit word and returns a 40-bit error.

Sample word
~~~~~~~~~~~

Word k carries samples 2k and 2k+1 of each polarization. Samples are ``s8``.

.. list-table::
   :header-rows: 1

   * - Bits of ``eq_sample``
     - Content
   * - 7:0, 15:8
     - X polarization, sample 2k, I and Q
   * - 23:16, 31:24
     - X polarization, sample 2k+1, I and Q
   * - 39:32, 47:40
     - Y polarization, sample 2k, I and Q
   * - 55:48, 63:56
     - Y polarization, sample 2k+1, I and Q

Symbol n of a burst lies at sample time 2n + p, where p is the timing phase held by the timing NCO.
The interpolant of symbol n is formed when word n+1 is the newest word in the partition.

Pipeline
~~~~~~~~

Register stages are counted from the word at the block's west port. Each line is one register
stage. The error leaves the top's output register ten cycles after the newest word that it uses was
at ``eq_sample``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - west input register in the top (``cfr_eq_port``), with ``eq_slot_start``
   * - E1
     - partition input register, with ``slot_guard``, and the sample history of three older words
   * - E2
     - window select, Farrow sub-filters, ``mu`` registered beside them
   * - E3, E4, E5
     - Horner steps, one multiply-add each, E5 holds the interpolants y and ymid
   * - E6
     - derotator products
   * - E7
     - derotator sums z and decisions d
   * - E8
     - error in the equalizer's frame and the symbol to the gearbox, the partition's output register
   * - E9
     - west output register in the top, drives ``eq_error``

Each word carries two flags through the pipeline. ``guard`` is ``slot_guard`` registered with the
word at E1. ``live`` is high when the partition has a leaf in this slot and holds its state (not
waiting for a late load). The flags of symbol n are those of word n, which sits in the first history
register when the interpolant of symbol n enters E2. A symbol is a burst symbol when its ``guard`` is
low and its ``live`` is high.

Sample window
~~~~~~~~~~~~~

The window holds eight samples of each polarization, W[0] to W[7], which are samples 2k-6 to 2k+1
when word k is the newest (E1 holds word k and the history holds words k-1, k-2 and k-3). The timing
phase p is the ``s24`` register ``timing_phase`` with 22 fraction bits, so p covers -2 to just under
2. Its integer part i (bits 23:22, signed) selects the window, and ``mu8`` (bits 21:14) is the
fraction used by the Horner steps.

For symbol n = k-1 the on-time interpolant lies at m + mu with m = 2n + i, and uses samples m-1 to
m+2 (W[i+3] to W[i+6]). The mid interpolant lies one sample earlier, at m - 1 + mu, and uses samples
m-2 to m+1 (W[i+2] to W[i+5]).

The window never wraps. p saturates at both ends of its range, so every symbol is output exactly once
and no symbol is repeated. ``rpt_status`` reports a slot in which the saturation held p at either
end. A leaf's first
burst starts at p = 0, the middle of the range, where the window can follow a drift of two samples
either way.

Error latency: the on-time sample m is in word n when i is 0 or 1, and in word n-1 when i is -2 or -1.
The error therefore leaves ``eq_error`` 11 or 12 ``clk_core`` cycles after its on-time sample was at
``eq_sample``, never more than 12.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator is a cubic convolution (Catmull-Rom) in Farrow form with ``TAPS`` = 4. Each of the
eight real filters (on-time and mid, I and Q, two polarizations) takes its four samples a = x(b-1),
b = x(b), c = x(b+1), e = x(b+2) around its base sample and forms at E2 the doubled coefficients:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Value
     - Width
   * - d0
     - 2b
     - s10
   * - d1
     - c - a
     - s10
   * - d2
     - 2a - 5b + 4c - e
     - s13
   * - d3
     - -a + 3b - 3c + e
     - s13

The Horner steps use ``mu8`` as an unsigned number and keep every bit, so no step overflows:

- E3: h2 = d2 + ((d3 * mu8) >>> 8), ``s14``
- E4: h1 = d1 + ((h2 * mu8) >>> 8), ``s14``
- E5: h0 = d0 + ((h1 * mu8) >>> 8), then y = sat_10(h0)

The interpolant y is ``s10`` and equals twice the sample scale. With ``s8`` samples the Horner sums
stay within h2 of +-1531, h1 of +-597 and h0 of +-322 (rounding included), so the final saturation
never clamps and the sums may be built to those widths. For the same reason ``timing_error`` stays
within +-12,800 and its ``sat_16`` never clamps either. ``d1``, ``d2`` and ``d0`` are carried
beside the Horner chain to the stage that uses them. ``mu8`` is registered at E2 and follows the
chain.

Only ``TAPS`` = 4 is implemented in this release. Other values from 3 to 6 would change the window
and the sub-filters, and are not built ("Size" below gives the reason).

Derotator and decisions
~~~~~~~~~~~~~~~~~~~~~~~

The carrier NCO holds the ``u24`` phase ``carrier_phase`` (2^24 is a full turn). The phase table
stage registers a cosine c and sine s from the top eight bits t = ``carrier_phase[23:16]``. With
q = t[7:6] and j = t[5:0], C = round(255 cos(2 pi j / 256)) and S = round(255 sin(2 pi j / 256)):

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

c and s are ``s9``. The derotator multiplies each polarization by the conjugate phasor c - js:

- E6: the four products yI*c, yQ*s, yQ*c, yI*s of each polarization, ``s19`` each
- E7: zI = sat_10((yI*c + yQ*s) >>> 8) and zQ = sat_10((yQ*c - yI*s) >>> 8)

The decision of each of the four real values of z is a level k, formed at E7 from z of the same
stage. The pilot symbols (j below 16) are decided by the QPSK rule whatever the leaf's format,
because the QPSK level lies on a 16-QAM threshold. For QPSK k = 2 when z >= 0 and -2 otherwise. For 16-QAM k = 3 when z >= 128, 1 when
0 <= z < 128, -1 when -128 <= z < 0 and -3 when z < -128. A level k stands for 64 k in the units of
z. The format comes from the leaf's context.

Error and symbol output
~~~~~~~~~~~~~~~~~~~~~~~

E8 forms the error in the equalizer's frame, the interpolant minus the decision turned back by the
phasor, from the y, c and s of the same symbol (delayed to E7) and its levels kI and kQ:

- rI = (kI*c - kQ*s) >>> 2 and rQ = (kI*s + kQ*c) >>> 2
- eI = sat_10(yI - rI) and eQ = sat_10(yQ - rQ)

For a burst symbol ``eq_error`` carries X eI in bits 9:0, X eQ in 19:10, Y eI in 29:20 and Y eQ in
39:30. For any other symbol it is zero, which the equalizer reads as no update.

The symbol to the gearbox is four ``s4`` soft values, sat_4(z >>> 5) of X zI in ``sym_data`` bits
3:0, X zQ in 7:4, Y zI in 11:8 and Y zQ in 15:12. ``sym_valid`` is high for a burst symbol and
``sym_burst_start`` for the first burst symbol of the slot. ``sym_data`` is zero when ``sym_valid``
is low.

Timing loop
~~~~~~~~~~~

The Gardner detector uses the on-time interpolant of symbol n, that of symbol n-1 and the mid
interpolant of symbol n, which lies between them:

- D1: the four products ymid(n) * (y(n-1) - y(n)) over I and Q of both polarizations, ``s21`` each
- D2: ``timing_error`` = sat_16((sum of the four) >>> 6)

The loop filter (one stage, LF) and the NCO are shared in form with the carrier loop. With the error
e, the gain shifts ``kp`` and ``ki`` from the configuration and es = e sign-extended to 24 bits and
shifted left by 8:

- LF: ``timing_rate`` = sat_24((es >>> kp) + ``timing_integrator``) and, at the same edge,
  ``timing_integrator`` = sat_24(``timing_integrator`` + (es >>> ki))
- NCO: ``timing_phase`` = sat_24(``timing_phase`` + ``timing_rate``)

A late sample (p too large) gives a negative error. The loop filter updates only when the symbol at
D2 is a burst symbol. Otherwise ``timing_rate`` is zero and the integrator holds, so the loop is
frozen.

The loop delay is 8 registers: a change of ``timing_phase`` at one edge selects the window for E2 at
the next edge and then passes E3, E4, E5, D1, D2 and LF, and reaches ``timing_phase`` again 8 edges
after it was made. The limit is 9.

Carrier loop
~~~~~~~~~~~~

The decision-directed detector takes z and the levels of the same symbol from E7:

- C1: the four products zQ*kI and zI*kQ of both polarizations
- C2: ``carrier_error`` = sat_16(sum of zQ*kI - zI*kQ over both polarizations)

The loop filter and NCO are as for the timing loop, with ``carrier_rate``, ``carrier_integrator`` and
the carrier gains, and ``carrier_phase`` = ``carrier_phase`` + ``carrier_rate`` modulo 2^24. The loop
filter updates only for a burst symbol whose index j in the burst is 40 or more (the acquisition
below), and is frozen otherwise.

The loop delay is 7 registers: ``carrier_phase``, the phase table, E6, E7, C1, C2 and LF. The limit is
9.

Burst acquisition
~~~~~~~~~~~~~~~~~

Every burst starts with a 16-symbol QPSK pilot, the same on both polarizations. Pilot symbol j
(0 to 15) is (aj + j bj) with aj = 1 - 2 ``PILOT_I[j]`` and bj = 1 - 2 ``PILOT_Q[j]``, where
``PILOT_I`` = 16'hB38F and ``PILOT_Q`` = 16'h6A1D.

The pilot correlator accumulates, over burst symbols j = 0 to 15 and both polarizations, from z at
E7: CI += zI aj + zQ bj and CQ += zQ aj - zI bj (``s18`` each, cleared at the guard). It then finds the
metric M = (|CI| + |CQ|) >> 2 (``u16``, saturated) and the angle of (CI, CQ) by a vectoring CORDIC,
one step per ``clk_core`` cycle:

- start: if CI < 0 then (x, y) = (-CI, -CQ) and a = 2^23, else (x, y) = (CI, CQ) and a = 0
- step i from 0 to 9: if y >= 0 then x, y, a = x + (y >>> i), y - (x >>> i), a + A[i], else
  x, y, a = x - (y >>> i), y + (x >>> i), a - A[i], with x and y ``s20`` and a ``u24`` modulo 2^24
- A[i] = round(atan(2^-i) / (2 pi) * 2^24): 2097152, 1238021, 654136, 332050, 166669, 83416, 41718,
  20860, 10430, 5215

The burst is detected when M >= ``cfg_pilot_threshold``. When it is, the carrier NCO adds a to
``carrier_phase`` at the edge at which the carrier loop filter would take burst symbol 32, in place of
``carrier_rate`` (which is zero there). Symbols from j = 38 on are derotated with the corrected phase,
and the carrier loop tracks from j = 40.

The index j counts the symbols at E7 from the first one after the guard, whether or not they are
burst symbols, and stops at 63. A partition that holds for a late load therefore keeps the pilot
aligned, and the held symbols add nothing to the correlation. The correlation sums are cleared by
every symbol that is not a burst symbol before j = 0. The metric, the angle and the detection flag are
cleared after the save.

Loop filters and NCOs of the partition
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
   * - ``timing_phase``
     - s24, 22 fraction bits
     - 0
   * - ``timing_integrator``, ``timing_rate``
     - s24
     - 0
   * - ``carrier_phase``
     - u24
     - 0
   * - ``carrier_integrator``, ``carrier_rate``
     - s24
     - 0
   * - ``lock_quality``
     - u16
     - 0

``lock_quality`` follows the carrier error of each symbol that updates the carrier loop:
``lock_quality`` = ``lock_quality`` - (``lock_quality`` >> 4) + (|``carrier_error``| >> 4), in the LF
stage.

Context and slot behaviour of the partition
-------------------------------------------

Context word
~~~~~~~~~~~~

A leaf's state is one 128-bit context word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``timing_phase``
   * - 47:24
     - ``timing_integrator``
   * - 71:48
     - ``carrier_phase``
   * - 95:72
     - ``carrier_integrator``
   * - 111:96
     - ``lock_quality``
   * - 112
     - format, 0 for QPSK and 1 for 16-QAM
   * - 121:113
     - leaf number, written by software and carried unchanged
   * - 127:122
     - reserved, carried unchanged

The rates are not part of the context. They are zero at every resume.

Slot inputs
~~~~~~~~~~~

A slot is a 32-word guard followed by the burst. The top drives ``slot_guard`` high for the 32 guard
words, in step with ``eq_sample``, and drives ``slot_active`` and ``slot_keep`` for the slot that the
guard opens while ``slot_guard`` is high. The partition takes them with the first guard word.

Let edge G be the one at which the first guard word enters E1. The partition then:

1. Freezes each loop when the first guard symbol reaches its loop filter (G+8 for timing, G+10 for
   carrier), so the last burst update reaches ``timing_phase`` at G+8 and ``carrier_phase`` at G+10.
2. Saves at G+11: ``ctx_save_data`` takes the live context word (with ``lock_quality``) and holds it
   until the next save. ``rpt_status`` takes the status of the slot that has just ended at the same
   edge.
3. Resumes at G+33, the last edge before the first burst symbol's window is selected:

   - with ``slot_active`` low, the partition is idle for the slot: no burst symbols, zero error,
     loops frozen;
   - with ``slot_keep`` high, the live state stays;
   - otherwise, when ``ctx_next`` is valid, the live state takes ``ctx_next`` and the valid flag
     clears;
   - otherwise the load is late. The partition holds (``live`` low) until ``ctx_load`` arrives, and
     then takes ``ctx_load_data`` straight into the live state at that edge.

The save (G+11) and the resume (G+33) come from a counter started at G that runs whatever
``slot_guard`` does afterwards, so the resume also falls inside the long guard while the timer is
stopped or armed. A new G restarts the counter and cancels every save and resume of the guard
before it that falls on G or later.
``ctx_save_data`` and ``rpt_status`` reset to zero, and the late and end-of-range flags clear at the
save. ``sym_burst_start`` marks the first burst symbol of the slot, which follows j = 0 when the load
was late.

A load whose strobe is sampled at the resume edge itself is on time. A hold that no load ends closes
at the next guard.

``ctx_load`` is a one-cycle strobe. Outside a late hold it writes ``ctx_load_data`` into ``ctx_next``
and sets its valid flag. The arbiter never sends a second load before the first is consumed.

With ``slot_keep`` high the partition is live whatever happened in the slot before. The save and the
status capture happen at every guard, after an idle slot too.

In every slot the rates start at zero, the pilot correlator and the burst index are cleared, and
symbols from j = 0 are burst symbols once ``live`` is high.

Partition status
~~~~~~~~~~~~~~~~

``rpt_status`` describes the slot that ended at the last save.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - M >> 4 of the burst's pilot, saturated
   * - 12
     - format of the leaf
   * - 13
     - ``timing_phase`` was held at an end of its range by a nonzero ``timing_rate``
   * - 14
     - the load was late
   * - 15
     - the burst was detected

Slot timing in the top
----------------------

The slot timer counts words at E0. Software programs the schedule, sets ``SCHED_LAST``, and writes
``CONTROL.ARM``. The timer starts with the first word at E0 that has ``eq_slot_start`` high, which is
the first guard word of schedule entry 0, and counts slots from the schedule's lengths from then on.
The entries run from 0 to ``SCHED_LAST`` and wrap. While the timer runs, a word with
``eq_slot_start`` high that is not the first word of a slot counts in ``ALIGN_ERRORS`` and changes
nothing. ``CONTROL.STOP`` stops the timer at once.

While the timer is stopped or armed, ``slot_guard`` is high for every partition, so the guard of
entry 0 is already high when its first word arrives and runs to its word 31. ARM lowers the guard
for one word and raises it again, which opens an ARM guard with entry 0's ``slot_active`` and
``slot_keep``, so the partitions take the prefetched leaves at its resume edge. The ARM guard's save
writes back and reports nothing. The guard then stays high until the word with ``eq_slot_start``.
An ARM write completes on APB once the timer waits for that word with entry 0's guard high, so the
word may come before the ARM guard's resume edge. The guard then runs on to the 32nd word from it,
and the partitions take their leaves at the resume edge as before.

STOP opens such a guard at once (after one word with the guard low, if it was high), so the leaves
that were running are saved, written back and reported at its save. A STOP while the timer is armed
writes back the leaves that the ARM guard resumed and reports none of them. A partition whose
``ctx_next`` still holds an unused load is given ``slot_active`` in that guard and uses it up, so
that no later load meets a full ``ctx_next``. A load whose bank access has started when the
sequencer takes the STOP counts as held there, and a prefetch not yet started is dropped. When the
stop guard's G falls on or before the resume edge (G+33) of the guard that it cuts, that resume does
not happen. This includes a STOP that reaches the timer with word 32 at E0, finds the guard already
low and raises it at once. The one word with the guard low is then a burst symbol for the leaves
still live, so they are written back again at the stop guard's save, and not reported again on the
MAC port. When the stop guard's G falls on or before the save (G+11) of the guard that it cuts, that
save does not happen, so the stop guard's save writes back and reports the leaves instead, under the
number of the slot in which they ran. A partition that is idle in a slot is given the next slot's
prefetch only after that slot's resume edge, so a STOP that cuts a guard before its resume never
finds a load of a later slot in ``ctx_next``.

ARM clears the slot count, the first slot after ARM is slot 1, and a MAC report word carries the
number of the slot that it describes. ARM is ignored while the timer is armed or running. A STOP
while the timer is stopped does nothing.

Schedule entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - slot length in words, guard included
   * - 16+10p+8 : 16+10p
     - leaf of partition p (p = 0 to 7)
   * - 16+10p+9
     - partition p active
   * - 127:96
     - reserved, written as zero

An entry is a schedule error when its length is under 128 words or when two active partitions name
the same leaf. Such a slot runs with every partition idle, for its length or 128 words, whichever is
longer, and counts in ``SCHED_ERRORS``.

The minimum of 128 words covers the burst acquisition (40 symbols) after the guard, and the worst
bank load of one slot: eight write-backs and eight prefetches in one bank take 16 ``clk_div4``
cycles, 64 words, and must fit in one slot.

Context switch
--------------

The rules of prefetch, write-back and forwarding, and their order in each bank, are in the note
"Context save and restore protocol". In outline:

- During slot s the arbiter prefetches each leaf of slot s+1 that is not active anywhere in slot s
  into its partition's ``ctx_next``.
- At the guard of slot s+1 each partition that ran a leaf in slot s saves it, and the arbiter writes
  it back. A leaf that moves to another partition is forwarded by its bank to the new partition's
  ``ctx_load`` in the cycle of its write-back.
- A leaf that stays on its partition is neither written back nor loaded (``slot_keep``).
- A partition whose state has not arrived by its resume edge holds, and the late load counts in
  ``BANK_CONFLICTS`` when it ends the hold. A load that arrives once the next guard has risen goes to
  ``ctx_next`` and is not counted. A partition that never received its leaf's state in a slot skips the
  write-back at the next guard.
- The first slot's leaves are prefetched when the timer is armed.

The window between the save (G+11) and the resume (G+33) is 22 ``clk_core`` cycles, five
``clk_div4`` cycles, and only forwarded write-backs must fit in it.

The crossbar between the eight partitions and the four banks is built as one slice beside each
row of two partitions. Each bank has a 128-bit load lane, its load register's word, which passes
every row, and each partition selects its load from the four lanes in its row's slice. Each bank's
write-back word is gathered in an OR chain through the rows toward the bank (rows 3, 2 and 1 for
banks 0 and 1, rows 0, 1 and 2 for banks 2 and 3), the far row joining at the bank, since a bank
takes at most one word in a cycle. Mailbox writes enter the chains at row 3 and mailbox reads are
gathered in one lane from the north SRAM group to the south one. The structure sets no cycle: the
lanes and chains are combinational paths between the same registers as a flat crossbar.

FEC egress
----------

The gearbox packs the symbols of the eight partitions from two ``clk_core`` cycles, the two that make
up one ``clk_div2`` cycle, into one word. Symbol c of partition p (c = 0 for the earlier cycle) is in
``fec_data`` bits 16(8c+p)+15 to 16(8c+p), and its valid in ``fec_symbol_valid`` bit 8c+p.
``fec_burst_start`` bit p is high when either symbol of partition p starts a burst. A word with no
valid symbol is not sent.

Words pass through a five-word ring to the valid/ready interface on ``fec_clk``. A word is taken on a
``fec_clk`` edge with ``fec_valid`` and ``fec_ready`` high. ``fec_ready`` may be low for at most four
``clk_div2`` cycles in a slot, counted from one slot's first word on ``fec_data`` to the next slot's.
With every partition in a burst, four low cycles drop nothing and each
further low cycle drops one word. The port is driven from a register that holds a copy of the ring's
head, so the FEC sees flops and not the ring's read mux. The register takes the next entry when a word
is taken, and the arriving word when the ring is empty. Its input select is decoded one ``clk_div2``
cycle ahead and registered in one copy for each 32-bit lane of ``fec_data`` and one for the flags, so
that no select register drives more than 32 mux inputs. A word that finds the ring full is dropped
whole and counted in ``FEC_DROPS``. Without back-pressure, the symbols that the partitions' output
registers hold after a ``clk_div2`` rising edge R and after the next ``clk_core`` edge R+1 share a
word, which is on ``fec_data`` from ``clk_core`` edge R+4, two ``clk_core`` cycles after the later
symbol left the register.

MAC report
----------

At each save the MAC report captures one 64-bit word for every partition that ran a leaf in the slot
that has just ended, from the saved context and ``rpt_status``, into its own buffer of eight words. It
does so once every partition has updated ``ctx_save_data`` (G+11), so the word describes that leaf
throughout.

.. list-table::
   :header-rows: 1

   * - Bits of ``mac_report``
     - Field
   * - 15:0
     - ``rpt_status``
   * - 31:16
     - ``lock_quality``
   * - 47:32
     - ``carrier_integrator`` bits 23:8
   * - 56:48
     - leaf, bits 121:113 of the saved context word
   * - 59:57
     - partition
   * - 63:60
     - slot count, low four bits

Words leave in partition order on the valid/ready interface on ``mac_clk``. When the buffer still
holds words of the slot before at a capture, the new slot's words are dropped whole and counted in
``MAC_DROPS``. A word on ``mac_report`` counts as held unless it is taken at the capture's edge.

Clock tree and port timing
--------------------------

The equalizer's flops sit 400 ps down its clock tree at SS. The port budgets of ``eq_sample`` and
``eq_error`` are written against the mean clock arrival of the block's own ``clk_core`` registers,
so they equal the equalizer's only when that mean is 400 ps. The tree is therefore built to a mean
arrival of 400 ps at SS at the top's ``clk_core`` registers, and a script of the project times every
``eq_*`` path at SS once more against a reference clock with exactly 400 ps of latency and fails on
negative slack. Insertion delay is at most 595 ps on ``clk_core`` and 714 ps on the divided clocks,
skew at most 100 ps in each domain and 60 ps at every register pair that crosses between
``clk_core`` and a divided clock. The top delivers ``clk_core`` to each partition's clock pin early by
the partition's own insertion delay.

Throughput and latency
----------------------

With every partition in a burst, the block delivers eight dual-polarization symbols per ``clk_core``
cycle to the FEC, 8.5 GBd. The error returns 11 or 12 cycles after its on-time sample, as derived in
"Sample window". The testbench measures both at the ports (``FIGURE symbols_per_cycle`` and
``FIGURE error_latency_cycles``).

Size
----

The plan sized the block at about 24,000 cells for each partition and 15,000 for the top's own
logic, 207,000 in all. Both levels synthesize to about twice that with ``TAPS`` = 4, the planned
setting (3 to 6 are accepted). This release is therefore planned at the measured size, about
44,000 cells for each partition and 32,000 for the top's own logic after synthesis, 384,000 in
all. The outline in "RTL freeze and outline" is computed from the measured cell areas.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
   * - partition
     - Farrow interpolator
     - 22,544
   * -
     - derotator
     - 5,429
   * -
     - timing detector
     - 4,447
   * -
     - pilot correlator and CORDIC
     - 3,233
   * -
     - error and symbol output
     - 2,276
   * -
     - burst and slot control, context registers
     - 1,603
   * -
     - timing and carrier loop filters
     - 2,094
   * -
     - carrier detector
     - 831
   * -
     - carrier NCO and phase table
     - 755
   * -
     - sample window
     - 521
   * -
     - timing NCO and partition glue
     - 304
   * -
     - total
     - 44,037
   * - top
     - context arbiter
     - 14,856
   * -
     - gearbox
     - 4,868
   * -
     - APB registers, core side included
     - 3,904
   * -
     - schedule sequencer
     - 2,868
   * -
     - equalizer port registers
     - 2,022
   * -
     - MAC report
     - 1,632
   * -
     - slot timer
     - 893
   * -
     - partition drives, eight
     - 640
   * -
     - clock generation, reset synchronizers, glue
     - 64
   * -
     - total, SRAMs and partitions excluded
     - 31,747

Counts are cells of the synthesized netlists, each unit with its clock gates and counters. The
partition's come from the synthesis report of run ``cfr_subcarrier-08`` and the top's from Yosys's
statistics of the synthesized netlist of run ``jaslo_cfr-09``. Placement, the clock tree and repair
take the partition to 50,420 cells (run ``cfr_subcarrier-08``) and the top's own logic to 42,121
(run ``jaslo_cfr-09``). The block then holds 384,043 cells after synthesis and 445,481 after
routing, eight partitions and the top's own. The top's count exceeds the ceiling of 30,000 in the
locked limits, and this miss is listed as pending.

Every flop maps to a cell with only an inverted output, so a flop that feeds logic in another kept
module keeps an inverter. On the RTL of af89089 the top synthesized to 31,911 cells of its own, 4,698
of them inverters (4,332 on flop outputs). Flattening the APB registers and the gearbox into the top
before ABC (commit 28af0e3) takes that to 31,513 cells and 4,503 inverters, with an unchanged 6,502
flops. The inverters that remain drive partition pins and output ports (about 1,470), flop inputs
(about 750), SRAM pins (140) and logic in the crossbar's and MAC report's slices and the other
modules that the flow and the floorplan check find by their path (about 1,560). ABC keeps another
572 that drive several gates in their own module.

The Farrow interpolator is half of the partition. Its eight real filters each form four
coefficients and run three full-width Horner steps, and every stage is registered for 1.0625 GHz.
The rest of the partition alone is 21,493 cells, so ``TAPS`` = 3, the accepted setting nearest the
plan, could bring the partition back to about 24,000 cells only with an interpolator of about
2,500 cells, a ninth of today's. It is not built in this release. It would change the sample window,
the sub-filters and the Horner stages, and with them the reference model and every bit-exact
result of the testbench. The RTL is frozen, and the outline fixed at freeze rests on the partition
with ``TAPS`` = 4.

RTL freeze and outline
----------------------

The RTL is frozen at commit dd5e9ff, the first on which every bench run, coverage and mutant check
passes at both levels. From there on, an RTL change needs a reason from a report, a review finding
or a failing test, and its commit names that reason.

The outline follows from the measured parts at the target utilizations: partitions at 58%, the
top's free area (the die less the partitions and SRAMs) at 52%, and a height of 1.5 times the width.

Utilization is the area of a level's own standard cells, taps included and fillers and decaps left
out, over its free area. The partition's free area is its rows. It has no keep-outs, so its rows
cover its core. The top's free area is the die less the eight partitions and ten SRAMs, so the
strips, channels, keep-outs and core margin all count as free area. The outline is frozen on this
measure and the top is judged by it. The share of the top's rows outside keep-outs is printed
beside it, but not judged.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Area at target
   * - partition
     - 6,004.4 um2 of cells (run ``cfr_subcarrier-07``), core margins 218.7 um2
     - 10,571.2 um2 each, 84,569.3 um2 for eight
   * - SRAMs
     - eight ``fakeram7_128x64`` (16.72 x 21.6 um) and two ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 3,451.0 um2
   * - top cells
     - 6,340.2 um2 of cells after the clock tree and its repair (run ``jaslo_cfr-07``), which
       routing keeps
     - 12,192.7 um2 of free area
   * - die
     -
     - 100,213.0 um2

The outline is therefore 258.47 by 387.71 um. The die built in this release is 258 by 387 um
(99,846 um2, 0.4% less), with the partition outline of 109.512 by 93.96 um that the floorplan has
used since the partition's run 04. The floorplan is kept at that size, because the difference is
smaller than the spread of the top's cell area between runs of the same RTL. The built partitions
are 10,289.7 um2 each against 10,571.2 um2 at target, so the built die leaves the top 14,077.0 um2
of free area rather than 12,192.7 um2, and the cell area of the sizing run fills 45.0% of it.
