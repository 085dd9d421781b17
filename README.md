# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top level after routing (run jaslo_cfr-28): two columns of four partitions around the SRAM spine](runs/jaslo_cfr-28.png)

**Status: milestone 3 (closure of the top) in progress. The block is not signed off.** The
partition is signed off at the RTL of dd5e9ff: run `cfr_subcarrier-08` ends in `SIGNOFF PASS`.
The latest routed top, run `jaslo_cfr-28`, went to GDS with 13 routing violations, all spacing or
shorts to supply via stacks and rails, setup at SS -208.9 ps (run `jaslo_cfr-20`: -591.1 ps), hold
-16.7 ps at FF and static IR drop of 1.22%. Its sign-off ends in `SIGNOFF FAIL`. Besides the timing,
clock, routing and DRC items, one clock gate clone of the tree that it reused (run 24's) has no
clock net, which fails the structure, crossing, constraint, equivalence and RTL checks and two
gate-level runs, and the three routing shorts fail LVS. Every miss is listed with its figure and
cause in `signoff/pending`.

The top's RTL changed at a503678, with mends at STOP, ARM, `STATUS` and the schedule commit
window that the bench runs `registers`, `reset_core`, `reset_pclk` and `stop_guard` test, and at
118888a, where the arbiter records for each partition the leaf of the load that it plans, so that
a leaf held after a stop guard is in service for the mailbox (bench run `context`, test
`stop_leaf`). The bench, coverage and mutant checks pass on the RTL of 8ff54fb, and the
partition's RTL did not change. Run `jaslo_cfr-51` lays that RTL out with the committed flow:
setup at SS -115.2 ps and hold -17.9 ps on its global routes, 734 tracks of overflow after a
second route cut to 10 iterations, and a detailed route that began at 67,370 violations and stood
at 1,078 after its fourteenth iteration (run `jaslo_cfr-47`, with an enable tree that the flow no
longer builds: 111,014 and 73,090 after two, stopped). Run 51 is capped at 20 iterations, whose last ones
take over 20 minutes each, so it has reached neither GDS nor sign-off. Run 28 (the RTL of dd5e9ff) stays the
latest top with GDS and a sign-off run, and the hand-off views come from it. Run 24's placement,
carried through today's route stages (run `jaslo_cfr-50`), also overflows (94 tracks after 40
iterations, run 47: 235), so its placement alone does not explain run 28's clean second route.
Run 28's first route also had 40 iterations, after which fewer repair buffers stayed in the spine.

The open clock pin has a known cause now: the tree builder drops one of two sinks that stand on the
same point, and two gate clones had been placed on one centroid. Since 39ccab1 every clone gets a
point of its own, and on run `jaslo_cfr-34`'s repaired netlist the structure, crossing,
equivalence, RTL and all 24 gate-level runs pass, and all 36 scan chains shift. Run 34 (spine logic
pulled into the spine, partition outputs buffered, clock generator off the scan chains, SRAM straps
off the pin edge) did not route cleanly: its detailed route began at 93,808 violations and was
stopped at 16,697, most of them at the spine's north end. Run 28's placement held as many gearbox
and arbiter cells there, but run 28's second global route had no overflow, and every second route
since run 30 has had some (111 to 396 tracks, 235 in run `jaslo_cfr-47`). The overflow is on M6 at the west column's spine
edge and the SRAM pin edge beside the north SRAM group, where lanes leave the spine for M7 over the
partitions. The CUGR router, 100 iterations (too slow to end in a session) and a route without
the M5 stripes beside the SRAMs (69 overflowing gcells at best) did not clear it (runs
`jaslo_cfr-38` to `-42`), so the spine's vertical demand there must come down. The first global route runs without extra iterations (1a9e4d4), and the gearbox's FIFO
control stands at mid-height (45c3a0c): on run 37's first route the repair then ends at -1.9 ps at
SS, against -78.9 ps on run 35's. On the second route, though, one enable net that the repair
left driving 22 gate clones along the spine read -1,670.5 ps (run `jaslo_cfr-43`, 30 iterations).
A buffer tree for those enables, built in the tree stage, made them worse: its upper nets run the
same distance along the crowded spine, and on run 46's second route one took 1,342.5 ps of wire
(-1,105.7 ps, against -59.5 ps without the tree in run 45), so it was taken out again (c9c4861).

The write lanes from the partitions' saved words into the SRAMs and the load registers remain the
largest miss. The flow routes globally twice, repairs on the first route's parasitics and sizes
the gates on the final routes, and the partition outputs are buffered at their pins, but the
crossbar chain's long hops run over the partitions, where the repair cannot keep its buffers.
Holding each crossbar slice beside its row was tried in run `jaslo_cfr-12` and drew the wider
chain through every band (28,462 tracks of overflow), and global placement diverges with regions
for the slices. A delay of the write-backs by one `clk_div4` cycle with a multicycle on the saved
words (15f6054) was withdrawn after its review found a STOP case that breaks it (design review,
"Write-backs from the cycle after the save").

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
| Top setup and hold, both modes | no violation | routed setup -208.9 ps at SS (327 endpoints, `clk_core` to `clk_div4` write lanes and the MAC drop counter), -14.5 ps at TT, FF passes; hold -2.2 ps at SS, -16.7 ps at FF (equalizer inputs), -17.9 ps in shift at FF | `jaslo_cfr-28` sign-off |
| Insertion delay at any flop | 595 ps `clk_core`, 714 ps divided | at SS 550.5 ps `clk_core`, 545.3 `clk_div2`, 602.9 `clk_div4` (passes) | `make clock-check`, runs `cfr_subcarrier-08` and `jaslo_cfr-28` |
| Skew per domain, at crossing pairs | 100 ps, 60 ps | at SS 158.6 / 46.0 / 109.5 ps, crossing 88.6 ps | `make clock-check`, same runs |
| Partition utilization | 58% | 60.0% | `make utilization`, `cfr_subcarrier-08` |
| Top utilization of its free area (die less partitions and SRAMs) | 52% | 51.6% final (69.0% of its rows), 44.0% placed (58.8% of its rows) | `make utilization`, `jaslo_cfr-28`; floorplan check in CI on 6cbaa15 |
| Channels between partitions | at most 12 um | 1.35 um | floorplan |
| SLVT share | at most 25% of cells | partition 11.6%, top 20.9%, block 12.5% | `make slvt-share`, `cfr_subcarrier-08`, `jaslo_cfr-28` |
| Flat timing, all eight partitions | no violation | func setup at SS -40.8 ps on `clk_core`, -106.0 ps on `clk_div2`, -200.9 ps on `clk_div4`; hold -6.9 ps at FF; shift hold -10.2 ps at FF | `make flat-timing`, `cfr_subcarrier-08`, `jaslo_cfr-28` |
| Equalizer paths against a 400 ps reference | no violation | eq_error setup -11.9 ps, eq_sample hold -39.5 ps at SS; FF passes | `make eq-reference`, `cfr_subcarrier-08`, `jaslo_cfr-28` |
| Scan chains | every chain shifts | 35 of 36 on the final netlists of `jaslo_cfr-28` (chain 33 passes the three registers without a clock), 36 of 36 on `jaslo_cfr-20` | `make scan-check`, `cfr_subcarrier-08` with `jaslo_cfr-28` and `-20` |
| Four-state run | no control output unknown after reset | passes | `make four-state`, RTL of dd5e9ff |
| Static IR drop | 1% partition, 2% top | partition 0.35%; top 1.09% VSS, 1.22% VDD (supplies at the M9 pins, SRAMs at 2 mW, an estimate) | `cfr_subcarrier-08`, `jaslo_cfr-28` sign-off |
| DRC, LVS | no class beyond a stock block's; clean | partition 0 and clean; top 2 markers of M6.S.1 and LVS clean in `jaslo_cfr-20`, 4 markers (M6.AUX.3, M6.S.1) and 3 shorts in `jaslo_cfr-28`, all at supply via stacks, on 203 of 1,014 windows | `cfr_subcarrier-08`, `jaslo_cfr-20` and `-28` sign-off |
| Gate-level simulation | every bench run on both netlists | partition passes every run from every start; top passes every run in `jaslo_cfr-20` and 22 of 24 in `jaslo_cfr-28`, whose tree left three gearbox registers without a clock | `cfr_subcarrier-08`, `jaslo_cfr-20` and `-28` sign-off |
| Outline | 1.5 times as tall as wide, from the utilizations | computed 258.47 x 387.71 um (100,213 um2); built 258 x 387 um | specification, "RTL freeze and outline" |
| Coverage, lines and branches | 90% | top 99.5%, 97.0%; partition 100%, 93.7% | sign-off coverage check, top on the RTL of 8ff54fb, partition on that of 4987172, in CI |
| Mutants caught | sign-off bars | top 28 of 30 (19 of 20 control); partition 29 of 30 (20 of 20) | sign-off mutant check, top on the RTL of 8ff54fb, partition on that of 4987172 |
| Partition cells | about 24,000 | 44,037 synthesized, 50,420 routed | `cfr_subcarrier-08` |
| Top's own cells | about 15,000 (ceiling 30,000) | 31,747 synthesized, 44,331 routed | `jaslo_cfr-07`, `-28` |

Every miss stands in `signoff/pending` with its figure and cause. The partition is about 1.8 times
the planned size (the Farrow interpolator is about 22,500 cells with `TAPS` = 4, the only size built).

## Open items

Release 1.0 has not been made. It is one `make signoff` from a clean checkout, and the top alone
takes about seven and a half hours of it, an estimate from the stage times of runs 28, 34 and 35:
the second global route runs 40 extra iterations against overflow (2 h 36 min in run
`jaslo_cfr-34`), detailed routing takes about two and a half hours (run `jaslo_cfr-28`), and the
first route and its repair 23 minutes since 1a9e4d4 (run `jaslo_cfr-35`). No such run has been
made from one checkout. The hand-off views and the integration notes are built from the best
routed top, run `jaslo_cfr-28`, which is not signed off.
These are the rows of `signoff/pending`, each with its best figure:

- The partition is 44,037 cells synthesized against the planned 24,000 (`partition_cells`), and
  the top's own logic 31,747 against the 30,000 ceiling (`top_cells`). The Farrow interpolator and
  the context arbiter are most of the excess.
- Clock skew at SS (`clock_skew`, run 28): 158.6 ps on `clk_core`, 109.5 ps on `clk_div4` and 88.6
  ps at crossing pairs against 100 and 60 ps. The equalizer port registers are aimed at 400 ps and
  the divided trees arrive late. Port skew on `clk_core` reads 72.6 ps against 47.1 ps for the same
  reason (`jaslo_cfr:clocks`).
- Setup at SS (`jaslo_cfr:slack`, run 28): -208.9 ps on the write lanes from the partitions' saved
  words into the SRAMs and load registers, which run over the partitions where no repeater can
  stand. Flat timing with all eight partitions reads the same misses (`flat_timing`), and the
  equalizer paths against the 400 ps reference miss by 11.9 ps (setup) and 39.5 ps (input hold)
  (`equalizer_reference`).
- Slew and capacitance (`jaslo_cfr:electrical`, run 28): 3,181 pins over the slew limit and 24 over
  capacitance, on the same long nets.
- Routing, DRC and LVS (`top_routing`, `jaslo_cfr:routing`, `:drc`, `:lvs`, run 28): 13 routing
  violations at supply via stacks by the SRAM pin edge and the west column's spine edge, 4 DRC
  markers there and 3 LVS shorts. The SRAM grid's first strap pair has moved off the pin edge
  (run 34), which no detailed route has judged yet. No second global route since run 30 has ended
  without overflow (111 to 396 tracks, runs 30 to 47), so none has been routed to the end.
- One clock gate clone of run 28 has no clock, which fails `structure`, `crossings`,
  `constrained`, `equiv`, `rtl`, two gate-level runs (`gatesim`) and one scan chain
  (`scan_chains`). The cause is known and fixed. On run 34's repaired netlist all of these pass.
- The placed top fills 44.0% of its free area against 52% within 3 points
  (`floorplan_jaslo_cfr_utilization`), because the tree and repair come later. The routed top of
  run 28 reads 51.6%.

The mends of a503678 and 118888a need the top laid out and signed off again, which waits for a placement
whose spine the detailed router can finish, with a second global route without overflow. One weakness of the RTL was found while mending it and is not mended:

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
