# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top level after routing (runs jaslo_cfr-54 and -55, the same picture): two columns of four partitions around the SRAM spine](runs/jaslo_cfr-54.png)

**Status: milestone 3 (closure of the top) in progress. The block is not signed off.**

- The partition `cfr_subcarrier` is signed off. Run `cfr_subcarrier-08` (RTL of dd5e9ff, which
  has not changed since) ends in `SIGNOFF PASS`, and so does its rebuild for run `jaslo_cfr-55`,
  which gave the same layout.
- The top's RTL of cfe3613 holds the mends of seven faults at STOP, ARM, `STATUS`, the schedule
  commit window and mailbox rule 10. Each mend has a bench test that fails on the RTL before it
  (`doc/verification.rst`).
- Run `jaslo_cfr-55` lays out that RTL with the committed flow from a clean build (run 54 gave
  the same figures, but its logs were lost). It reaches GDS, but its layout does not finish: the
  detailed route, capped at 15 iterations so that the run fits a session, leaves 982 violations.
  Its sign-off ends in `SIGNOFF FAIL`. Routing, DRC (8 rules), LVS (93 shorts), slack (setup
  -174.6 ps at SS, hold -49.8 ps in shift at FF), clocks (port skew, clock slew at TT) and
  electrical (slew and capacitance on the spine's lanes) fail. Structure, crossings, equivalence,
  RTL comparison, gate-level simulation, bench, coverage, mutants, IR drop and power pass (the
  crossing list was corrected after the run and its check run again).
- The cause of the unfinished route is known and not mended. The second global route overflows
  (717 tracks, most of them on M6 beside the SRAM column). The crossbar's write lanes and the
  east partitions' buses cross over the SRAM macros, where only M6 runs east to west (run record
  52). Clearing it needs a crossbar or a floorplan that crosses the SRAM column less, which is an
  RTL and plan change.
- The last top whose detailed route ended is run `jaslo_cfr-28`, at the RTL of dd5e9ff, which
  holds none of the seven mends. It left 13 routing violations, and its sign-off ended in
  `SIGNOFF FAIL`. The hand-off views and the figures in `doc/integration.rst` come from run 28.

Every miss is listed with its figure and cause in `signoff/pending`.

## Targets and results

Figures name the run that made them; run records are in `runs/`, sign-off figures in
`runs/signoff.csv`. Figures before routing rest on estimated parasitics, and every figure at the top
rests on the SRAMs' typical-only timing views (derated in the constraints), so those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbols at the FEC per `clk_core` cycle of burst | at least 8.0 | 8.0 | bench `workload` in sign-off |
| Error latency, `eq_sample` to `eq_error` | at most 12 cycles | 12 | bench `workload` in sign-off |
| Timing and carrier loop delays | at most 9 cycles each | 8 and 7, bit-exact against the model | every bench run |
| Partition setup and hold, both modes, SS/TT/FF | no violation | setup +16.8 ps at SS; hold +18.3 SS, +8.5 FF | `cfr_subcarrier-08` sign-off |
| Top setup and hold, both modes | no violation | setup -174.6 ps at SS (443 endpoints), -7.1 ps at TT (14), FF passes; hold -34.3 ps at SS, -21.5 ps at TT, -32.6 ps at FF (equalizer inputs); in shift, hold -49.8 ps at FF (saved words into the SRAMs) | `jaslo_cfr-55` sign-off |
| Insertion delay at any flop | 595 ps `clk_core`, 714 ps divided | at SS 555.2 ps `clk_core`, 544.9 `clk_div2`, 619.2 `clk_div4` (passes) | `make clock-check`, runs `cfr_subcarrier-08` and `jaslo_cfr-55` |
| Skew per domain, at crossing pairs | 100 ps, 60 ps | at SS 150.3 / 58.9 / 127.8 ps, crossing 120.9 ps; at FF 93.4 / 62.6 / 111.3 ps, crossing 86.7 ps | `make clock-check`, same runs |
| Partition utilization | 58% | 60.0% | `make utilization`, `cfr_subcarrier-08` |
| Top utilization of its free area (die less partitions and SRAMs) | 52% | 51.6% final (69.0% of its rows), 44.0% placed (58.8% of its rows) | `make utilization`, `jaslo_cfr-55`; floorplan check in CI on 6cbaa15 |
| Channels between partitions | at most 12 um | 1.35 um | floorplan |
| SLVT share | at most 25% of cells | partition 11.6%, top 21.8%, block 12.6% | `make slvt-share`, `cfr_subcarrier-08`, `jaslo_cfr-55` |
| Flat timing, all eight partitions | no violation | func setup at SS -147.4 ps on `clk_core`, -174.6 ps on `clk_div2` and `clk_div4`; hold -7.4 ps at SS, -30.2 ps at FF; shift hold -44.2 ps at FF | `make flat-timing`, `cfr_subcarrier-08`, `jaslo_cfr-55` |
| Equalizer paths against a 400 ps reference | no violation | eq_error setup -6.1 ps, eq_sample hold -41.3 ps at SS; FF passes | `make eq-reference`, `cfr_subcarrier-08`, `jaslo_cfr-55` |
| Scan chains | every chain shifts | 36 of 36 on the final netlists, and the partition's 4 | `make scan-check`, `cfr_subcarrier-08` with `jaslo_cfr-55` |
| Four-state run | no control output unknown after reset | passes | `make four-state`, RTL of cfe3613 |
| Static IR drop | 1% partition, 2% top | partition 0.35%; top 1.09% VSS, 1.04% VDD (supplies at the M9 pins, SRAMs at their stated power, an estimate) | `cfr_subcarrier-08`, `jaslo_cfr-55` sign-off |
| DRC, LVS | no class beyond a stock block's; clean | partition 0 and clean; top 124 markers of 8 rules on M4 to M6 and V4 to V6, and 93 shorts, where the detailed route is unfinished | `cfr_subcarrier-08`, `jaslo_cfr-55` sign-off |
| Gate-level simulation | every bench run on both netlists | both levels pass every run from every start | `cfr_subcarrier-08`, `jaslo_cfr-55` sign-off |
| Outline | 1.5 times as tall as wide, from the utilizations | computed 258.47 x 387.71 um (100,213 um2); built 258 x 387 um | specification, "RTL freeze and outline" |
| Coverage, lines and branches | 90% | top 99.5%, 97.0%; partition 100%, 93.7% | sign-off coverage check, top on the RTL of cfe3613 (`jaslo_cfr-55`), partition on that of 4987172, in CI |
| Mutants caught | sign-off bars | top 28 of 30 (19 of 20 control); partition 29 of 30 (20 of 20) | sign-off mutant check, top on the RTL of cfe3613 (`jaslo_cfr-55`), partition on that of 4987172 |
| Partition cells | about 24,000 | 44,037 synthesized, 50,420 routed | `cfr_subcarrier-08` |
| Top's own cells | about 15,000 (ceiling 30,000) | 32,678 synthesized on the RTL of cfe3613, 44,946 routed | `jaslo_cfr-55` |

Every miss stands in `signoff/pending` with its figure and cause. The partition is about 1.8 times
the planned size (the Farrow interpolator is about 22,500 cells with `TAPS` = 4, the only size built).

## Open items

Release 1.0 has not been made. It is one `make signoff` from a clean checkout, which runs the
second global route to 40 iterations and the detailed route to the router's own end, against 10
and 15 in runs 54 and 55. No such run has been made.

These are the rows of `signoff/pending`, each with its latest figure:

- The partition is 44,037 cells synthesized against the planned 24,000 (`partition_cells`), and
  the top's own logic 32,678 against the 30,000 ceiling on the RTL of cfe3613 (`top_cells`). The
  Farrow interpolator and the context arbiter are most of the excess.
- Routing, DRC and LVS (`top_routing`, `jaslo_cfr:routing`, `:drc`, `:lvs`, run 55): 982 violations
  after 15 iterations, in the spine beside and over the SRAM column, on a second global route with
  717 tracks of overflow (cause above), and the DRC markers and 93 LVS shorts that they give.
- Setup and hold (`jaslo_cfr:slack`, run 55): setup -174.6 ps at SS on 443 endpoints, hold
  -34.3 ps at SS, -32.6 ps at FF (equalizer inputs) and -49.8 ps in shift at FF (saved words into
  the SRAMs). Flat timing with all eight partitions reads the same misses (`flat_timing`), and the
  equalizer paths against the 400 ps reference miss by 6.1 ps (setup) and 41.3 ps (input hold)
  (`equalizer_reference`).
- Slew and capacitance (`jaslo_cfr:electrical`, run 55): 3,017 pins over the slew limit and 46 over
  capacitance at SS, on the spine's long lanes.
- Clocks (`clock_skew`, `jaslo_cfr:clocks`, run 55): skew at SS 150.3 ps on `clk_core`, 127.8 ps on
  `clk_div4` and 120.9 ps at crossing pairs against 100 and 60 ps, port skew on `clk_core` 55.2 ps
  against 47.1 ps, and clock slew at TT at 14 pins. The equalizer port registers are aimed at
  400 ps and the divided trees arrive late.
- The placed top fills 44.0% of its free area against 52% within 3 points
  (`floorplan_jaslo_cfr_utilization`), because the tree and repair come later. The routed top of
  run 55 reads 51.6%.

One weakness of the RTL is known and not mended:

- A partition that holds for a late load whose `ctx_load` comes at the `clk_div4` edge at which a
  STOP request rises, while the timer's guard is already high, still gets `slot_active` in the stop
  guard, and its hold would last into the next ARM. Only a hold during a high guard leads there,
  which legal input does not give (a slot too short for its loads, or a first slot's load after
  its resume edge). No run reaches it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` needs Debian's `rumur`, which it installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command (CI): `signoff` lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with `signoff run --early` and its estimated views, the top's synthesis with its early check, and the top's placement with the floorplan check; 26 min 24 s on a clean clone of 2c09201 at low priority beside a detailed route on 13 threads (29 min 52 s on b293b54 alone), where the top's function checks are the longest group |
| `make signoff` | both levels from RTL to GDS, the top laid out on the routed partition's views (`TOP_VIEWS=routed`), `signoff` on the partition and then the top, and the project's own checks below; hours, outside CI |
| `make final-cfr_subcarrier`, `make views-cfr_subcarrier` | the partition to GDS, and its LEF and Liberty views, one corner a session |
| `make place-jaslo_cfr`, `cts-`, `grt-`, `route-`, `final-jaslo_cfr` | the top's flow stage by stage, each from the stage whose inputs changed |
| `make four-state` | the four-state Icarus run of the top: no control output unknown after reset |
| `make load-phase-check` | the bench's runs with assertions of the phase rule behind the context loads' multicycle paths (in CI and `make signoff`) |
| `make scan-check` | a shift simulation through every scan chain of the final netlists |
| `make flat-timing`, `clock-check`, `eq-reference` | flat timing of the top with all eight partitions, insertion and skew at every flop, and the equalizer paths against a 400 ps reference clock |
| `make slvt-share`, `make utilization` | SLVT share per level and overall, utilization and channel widths |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers of both levels |
| `make model` | the Murphi models of the context protocol (outside CI) |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDC), each read back |

`build/` is where every result goes. Sign-off configurations are `signoff/jaslo_cfr.toml` and
`signoff/cfr_subcarrier.toml`, with the specification's locked limits beside them. `make handoff` writes the
hand-off views (see `doc/integration.rst`).

## Documents

- `doc/specification.rst`: the design, its pipeline, loops and context switch, to the bit, with the
  RTL freeze and the computed outline
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/context_protocol.rst`: the context save and restore rules and their Murphi models
- `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and clocking, derived sizes and budgets
- `doc/verification.rst`, `doc/reference_model.rst`: the testbench and its reference model
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
- `doc/integration.rst`: integration notes for the chip team: pins, clocks, budgets, resets, scan and views
