Partition reference model
=========================

``cfr_partition_model`` in ``tb/cfr_model_pkg.sv`` is the testbench's bit-exact and cycle-exact model
of one ``cfr_subcarrier`` partition, together with the top's west port registers E0 and E9 for that
partition. It was written from the specification and the interface note alone. The testbench keeps
one model for each partition and compares ``eq_error`` in every cycle. ``cfr_leaf_transmitter`` in
``tb/cfr_channel_pkg.sv`` makes the sample words of one leaf's bursts.

Cycle alignment
---------------

Cycle c is the c-th call of ``step()`` after ``reset()``, counted from 0. Its inputs are the values
present during cycle c, which the rising edge at the end of the cycle takes. Its outputs are the
register values during cycle c, before that edge. The bench therefore drives a word, calls ``step()``
with it and compares the port in the same cycle.

.. list-table::
   :header-rows: 1

   * - Argument or field
     - Meaning in cycle c
   * - ``sample_word``
     - the partition's 64 bits at the top's ``eq_sample`` port. The model applies E0 itself.
   * - ``guard``, ``slot_active``, ``slot_keep``
     - the slot flags of that same word (``guard`` high for the 32 guard words). They pass E0 with
       the word, so they are not the partition's pins, which lag by one cycle.
   * - ``load_now``, ``load_word``
     - the partition's ``ctx_load`` and ``ctx_load_data`` pins
   * - ``eq_error``
     - the top's ``eq_error`` port, after E9
   * - ``sym_data``, ``sym_valid``, ``sym_burst_start``
     - the partition's output register E8
   * - ``ctx_save``, ``rpt_status``
     - the partition's output registers
   * - ``cycle_index``
     - c
   * - ``error_sample_cycle``, ``error_latency``
     - for a burst error word, the cycle in which its on-time sample was at ``eq_sample``, and c
       minus that cycle. Both are -1 otherwise.
   * - ``view_*``, ``load_error``
     - loop registers and errors for debugging, and a sticky flag for a ``ctx_load`` that found
       ``ctx_next`` valid

With the first guard word of a slot at ``eq_sample`` in cycle s, the edge G of the specification
ends cycle s+1 and the model gives:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last change of ``timing_phase`` (G+8)
     - s+10
   * - last change of ``carrier_phase`` (G+10)
     - s+12
   * - new ``ctx_save`` and ``rpt_status`` (G+11)
     - s+13
   * - resume edge (G+33), the last cycle in which a load is on time
     - s+34
   * - a late load in cycle s+d gives its first ``sym_valid``, with burst index j = d-34
     - s+d+8
   * - first ``sym_valid`` and ``sym_burst_start`` of an on-time burst
     - s+42
   * - first burst ``eq_error``
     - s+43

``error_latency`` is 11 when the integer part i of the timing phase is 0 or 1 and 12 when it is -2 or
-1. The class holds no handles and no dynamic arrays, so a shallow copy (``new original``) is an
independent model. The bench uses this to follow a partition whose load may be late.

What the model reproduces
-------------------------

- E0 to E9, the window select from ``timing_phase[23:22]``, the Farrow sub-filters and Horner steps,
  the phase table, the derotator, decisions, the error in the equalizer's frame and the soft symbols.
- The Gardner detector, both loop filters and NCOs with their saturation, the loop delays of 8 and
  7 registers, and ``lock_quality``.
- The burst index j, which counts every symbol after the guard, so a late hold keeps the pilot
  aligned. Pilot symbols are decided by the QPSK rule in both formats.
- The pilot correlator, metric, CORDIC angle, detection, the correction at the loop filter edge of
  burst symbol 32 and tracking from j = 40.
- Guard and live flags, the save at G+11, the resume at G+33 with idle, keep, ``ctx_next`` and the
  late hold, and ``rpt_status``.

The model does not contain the following:

- The top's slot timer, schedule, arbiter, gearbox and MAC report. The bench supplies the slot flags
  and the ``ctx_load`` cycle from its own model of the top.
- The reset synchronizer. ``reset()`` is the state while the partition's synchronous reset is
  asserted, and the bench starts stepping in the first cycle after it is released.
- Scan and unknown values. Every field is two-state.
- The internal cycles of the CORDIC. Its result is needed only at burst symbol 32, and the model
  forms it as burst symbol 15 leaves E7.
- The register on the ``cfg_*`` pins. ``set_config()`` acts at the edge of the next ``step()``, one
  edge before the partition would. Software changes the configuration only while the timer is
  stopped. A new model starts with the register reset values (``TIMING_GAIN`` 0x91,
  ``CARRIER_GAIN`` 0x81, ``PILOT_THRESHOLD`` 0x0400).

Readings of the specification
-----------------------------

The specification now settles the load at the resume edge, the hold that no load ends, the save
after an idle slot and the state after ``slot_keep``. Where it still leaves a choice, the model takes
the reading below, and each one is also noted in the code.

- A hold that no load ends closes at edge G. A load sampled at that same edge goes to ``ctx_next``
  and does not end the old hold.
- ``rpt_status`` bit 13 is set when the saturation clamps ``timing_phase`` + ``timing_rate``. A
  phase that lands exactly on 0x7FFFFF or 0x800000 does not set it, nor does a frozen phase that
  rests on an end.
- Guard symbols clear the correlator sums. Held symbols with j below 16 leave them unchanged. The
  metric is formed only when symbol 15 is a burst symbol, so a hold that lasts past the pilot
  reports M = 0 and no detection, whatever ``cfg_pilot_threshold`` is.
- ``sym_burst_start`` marks the first burst symbol of the slot, which after a late load has j above 0.
- Guard symbols are decided with j = 0, that is by the QPSK rule. Only ``view_carrier_error`` shows
  this, because their error is zero and both loops are frozen.

Leaf transmitter
----------------

``cfr_leaf_transmitter`` is deterministic from its seed (SplitMix64, then Box-Muller for noise). For
each slot it makes 32 guard words of noise alone and then one symbol per word: the 16-symbol pilot
on both polarizations, then random QPSK or 16-QAM symbols. A level k is 32 k in sample units. Pulses
are raised cosine with a Hann window, and each sample is rotated, given noise, rounded and saturated
to ``s8``. Symbol tails are cut at the slot's end.

.. list-table::
   :header-rows: 1

   * - Setting
     - Unit
     - Default
   * - ``format``
     - 0 QPSK, 1 16-QAM
     - 0
   * - ``timing_offset``
     - samples, symbol position at the first slot's first word
     - 0
   * - ``timing_drift_ppm``
     - leaf clock against the sample clock
     - 0
   * - ``carrier_phase``, ``carrier_offset``
     - turns, turns per symbol
     - 0, 0
   * - ``noise_rms``
     - sample units, per real component
     - 0
   * - ``amplitude``
     - scale of the nominal levels
     - 1.0
   * - ``rolloff``, ``span``
     - raised cosine factor, half-length in symbols
     - 0.5, 4

``start_slot(first_word, words)`` takes the absolute word index of the slot's first guard word, so
timing and carrier continue across a leaf's slots. ``next_word()`` returns the words in order,
``level(j, rail)`` the level of burst symbol j, and ``timing_at_word()`` and
``carrier_at_sample()`` the true offsets.

Loop convergence
----------------

We checked the model in three ways, with scratch harnesses that are not part of the repository:

- A symbol-level Python mirror written separately from the same sections matches every ``eq_error``
  word, latency and ``sym_data`` of six single-slot runs (about 11,000 symbols, both formats, drifts
  to 1500 ppm, carrier offsets and noise). Moving either loop delay by one register, or the pilot
  correction by one symbol, in the mirror gives mismatches.
- A directed slot run gives the cycles in the table above for loads in the guard, at the resume edge,
  one cycle later and six cycles later, and for kept and idle slots.
- Bursts of 1468 symbols from the transmitter were run under the first register values and under
  the proposed ones.

The measured detector gains near lock are 900 (QPSK) and 1130 (16-QAM) ``timing_error`` units per
sample, and 1019 and 1267 ``carrier_error`` units per radian. The open-loop S-curves have the
specified signs. A 4-tap cubic at two samples per symbol leaves a static timing bias of up to 0.045
sample, which is zero at mu = 0 and 0.5.

.. list-table::
   :header-rows: 1

   * - Gains
     - Proportional gain
     - Integral gain
     - Damping
     - Result
   * - ``TIMING_GAIN`` 0x86
     - 8.6e-4
     - 2.1e-4
     - 0.03
     - unstable with 8 registers of delay, peak error 0.45, 0.69 and then 1.7 samples in successive
       1000-symbol windows
   * - ``TIMING_GAIN`` 0x91
     - 2.7e-2
     - 1.1e-4
     - 1.3
     - settles in 20 to 200 symbols
   * - ``CARRIER_GAIN`` 0x74
     - 6.1e-3
     - 7.6e-4
     - 0.11
     - stable, but rings and does not pull in 1e-3 turn per symbol with 16-QAM
   * - ``CARRIER_GAIN`` 0x81
     - 4.9e-2
     - 3.8e-4
     - 1.25
     - settles 0 to 160 symbols after tracking starts

Gains are per symbol, in samples per sample for timing and radians per radian for the carrier, for
QPSK. A timing settling time is the first burst symbol from which the 32-symbol mean of the absolute
timing error stays under 0.1 sample. A carrier settling time is the same with 0.01 turn, counted
from j = 40. A symbol is counted as wrong when any of its four decisions differs from the one sent.

.. list-table::
   :header-rows: 1

   * - Burst (seed 7)
     - 0x86, 0x74, 0x0800: wrong symbols after j = 40
     - 0x91, 0x81, 0x0400: timing settles
     - carrier settles
     - wrong symbols after both settle
   * - QPSK, offset 0.5 sample, phase 0.3 turn
     - 2
     - 39
     - 40
     - 0
   * - QPSK, +400 ppm from 0.6 sample (i goes from 0 to 1)
     - 2
     - 65
     - 40
     - 0
   * - 16-QAM, -400 ppm from 0.3 sample (i goes from 0 to -1), noise 3
     - 515
     - 202
     - 40
     - 0
   * - QPSK, carrier offset 3e-3 turn per symbol
     - 1104
     - 0
     - 194
     - 0
   * - 16-QAM, carrier offset 1e-3, noise 2
     - 1318
     - 0
     - 68
     - 0
   * - 16-QAM, -0.4 sample, 200 ppm, offset -5e-4, noise 5
     - 1273
     - 19
     - 60
     - 0
   * - QPSK, +1500 ppm from 0.5 sample
     - 625
     - never
     - 1414
     - 615 wrong after j = 40

In the last burst p reaches 0x7FFFFF at burst symbol 475, and ``rpt_status`` reads 0xA08D with bit
13 set. It is clear in every other burst. A 16-QAM leaf that rests for one idle slot between bursts
resumes within 0.1 sample and keeps its carrier integrator, with no wrong symbol after j = 40.

The carrier NCO stands still from the first pilot symbol to j = 39, so a frequency offset turns into a
phase error of about 31 symbols' worth when tracking starts. 16-QAM then stays inside its decision
regions up to about 1e-3 turn per symbol, and -1.5e-3 failed with every gain pair that we tried.

A clean pilot gives M = 2032 on an axis and up to 2896 at 45 degrees. Half that amplitude gives at
least 1008, and noise alone of 16 LSB rms gives at most 192. With 0x0800 a pilot at 0, 90, 180 or 270
degrees is never detected, and at 90 degrees every QPSK decision of the burst is then wrong. The
specification has since taken 0x91, 0x81 and 0x0400 as reset values. The runs above were repeated
with a model built on those defaults and give the same settling points and status words.

Pilot decisions and late loads
------------------------------

Before the pilot rule, a 16-QAM leaf's pilot symbols were decided by the 16-QAM thresholds. Their
level of 128 sits on the threshold at 128, so each decision fell on level 1 or 3 and every pilot
error component was close to 64 in magnitude. The loops do not use these decisions, so ``ctx_save``
is the same under both rules. The bursts below are clean, at zero carrier phase and seed 7.

.. list-table::
   :header-rows: 1

   * - Burst
     - Largest pilot error, before
     - Largest pilot error, after
     - Components of 48 or more, before and after
   * - QPSK
     - 3
     - 3
     - 0 and 0
   * - 16-QAM
     - 65
     - 3
     - 64 of 64 and 0

Before the burst index change, j started at the first burst symbol, so a load d cycles after the
resume cycle moved j = 0 onto pilot symbol d and the pilot was never detected. Now held symbols keep
their index and only drop out of the correlation. The table gives a 16-QAM burst at 0.3 turn, 0.2
sample and noise 2 under the new reset values, with 2112 decisions from j = 40 to its end.

.. list-table::
   :header-rows: 1

   * - Load, cycles after the resume cycle
     - ``rpt_status`` before
     - Wrong decisions after j = 40, before
     - ``rpt_status`` after
     - Wrong decisions after j = 40, after
   * - 0
     - 0x909B
     - 0
     - 0x909B
     - 0
   * - 1
     - 0x5030
     - 1609
     - 0xD091
     - 0
   * - 4
     - 0x5035
     - 1609
     - 0xD073
     - 0
   * - 8
     - 0x501A
     - 1611
     - 0xD04D
     - 0
   * - 9
     - 0x5014
     - 1611
     - 0xD043
     - 0
   * - 10
     - 0x5007
     - 1611
     - 0x5039
     - 1607

M falls by about one sixteenth of its full value for each held pilot symbol. With the threshold at
0x0400, a clean QPSK pilot on an axis is detected up to seven cycles late (``rpt_status`` 0xC047) and
missed at eight (0x403F), where M is about 1016.

The Python mirror now follows both rules. Four runs with loads 0, 3, 8 and 22 cycles after the
resume cycle were added to its six, and all ten match the model. Against the model before the change
the mirror reports 4033 mismatches in the 16-QAM and late-load runs. The directed slot run also
checks one ``sym_burst_start`` for each burst, a hold that no load ends, a kept slot after it, and a
load at edge G after such a hold, which is on time.
