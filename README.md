# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top level after routing: two columns of four partitions around the SRAM spine](runs/jaslo_cfr-09.png)

**Status: milestone 3 (closure of the top) in progress. The block is not signed off.** The
partition is signed off at the RTL of dd5e9ff: run `cfr_subcarrier-08` ends in `SIGNOFF PASS` with
26 checks passed. The top reached GDS once (run `jaslo_cfr-09`, full sign-off `SIGNOFF OPEN`) but
has not yet routed clean, so its sign-off figures below are still run 09's. Every global route of
the top overflowed on M6 beside the spine until run `jaslo_cfr-16` showed that the global router
halves M6 over the partitions, because their abstract blocks M5. The top's flow now blocks the
partitions' M5 itself, and the same tree that overflowed by 7,678 tracks in run 15 routes globally
without overflow. The global-route stage now also balances the clock trees a second time on the
global routes, with repeaters on the trunks that the router sends out over the partitions: on run
`jaslo_cfr-18` hold went from -104.6 to -24.5 ps at FF and the divided clocks' spreads from 149 and
188 ps to 49 and 100 ps, while setup at SS is -201.1 ps, worst on the `clk_core` to `clk_div4`
crossings from the slot timer into the arbiter (estimates on global-route parasitics). Detailed
routing still does not finish: runs 16 and 18 came down to 683 and 900 violations after 16 and 19
iterations, not steadily, nearly all on the arbiter's nets beside the SRAM column at mid-height (run
records 16 and 18). Two RTL faults were found and fixed after the freeze: a resume that a STOP on
G+33 should cancel (bench `stop_guard`), and the divided domains' reset at power-up, the cause of
the gate-level miss. Every miss is listed with its figure in `signoff/pending`.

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
| Top setup and hold, both modes | no violation | placed setup -3.6 ps at SS; routed setup -284.9 ps at SS (589 endpoints); hold -170.9 SS, -176.0 FF, -245.8 in shift at SS | `jaslo_cfr-09` placement and sign-off |
| Insertion delay at any flop | 595 ps `clk_core`, 714 ps divided | at SS 669.4 ps `clk_core`, 678.0 `clk_div2`, 779.5 `clk_div4` | `make clock-check`, runs `cfr_subcarrier-08` and `jaslo_cfr-09` |
| Skew per domain, at crossing pairs | 100 ps, 60 ps | at SS 174.8 / 131.9 / 208.9 ps, crossing -234.7 ps | `make clock-check`, same runs |
| Partition utilization | 58% | 60.0% | `make utilization`, `cfr_subcarrier-08` |
| Top utilization of its free area (die less partitions and SRAMs) | 52% | 49.3% final (65.9% of its rows), 43.2% placed (57.8% of its rows) | `make utilization`, `jaslo_cfr-09`; floorplan check, `jaslo_cfr-14` |
| Channels between partitions | at most 12 um | 1.35 um | floorplan |
| SLVT share | at most 25% of cells | partition 11.6%, top 15.2%, block 11.9% | `make slvt-share`, `cfr_subcarrier-08`, `jaslo_cfr-09` |
| Flat timing, all eight partitions | no violation | func setup -371.4 ps at SS, hold -170.9 SS, -176.0 FF | `make flat-timing`, `cfr_subcarrier-08`, `jaslo_cfr-09` |
| Equalizer paths against a 400 ps reference | no violation | eq_error setup -1.0 ps, eq_sample hold -91.4 ps at SS | `make eq-reference`, `cfr_subcarrier-08`, `jaslo_cfr-09` |
| Scan chains | every chain shifts | 36 of 36 on the final netlists | `make scan-check`, `cfr_subcarrier-08`, `jaslo_cfr-09` |
| Four-state run | no control output unknown after reset | passes | `make four-state`, RTL of dd5e9ff |
| Static IR drop | 1% partition, 2% top | partition 0.35%; top 2.25% VSS, 2.22% VDD (supplies at the M9 pins, SRAMs at 2 mW, an estimate); 1.17% and 1.25% with the new grid rebuilt on run 09's routed database (an estimate, not a sign-off run) | `cfr_subcarrier-08`, `jaslo_cfr-09` sign-off |
| DRC, LVS | no class beyond a stock block's; clean | partition 0 and clean; top 12,980 markers in 22 rules, 611 LVS shorts | `cfr_subcarrier-08`, `jaslo_cfr-09` sign-off |
| Gate-level simulation | every bench run on both netlists | partition passes; top's final netlist fails 12 of 24 (two of four starts): divided domains unreset at power-up, fixed in the RTL at 2cbdab9, not yet rebuilt | `jaslo_cfr-09` sign-off |
| Outline | 1.5 times as tall as wide, from the utilizations | computed 258.47 x 387.71 um (100,213 um2); built 258 x 387 um | specification, "RTL freeze and outline" |
| Coverage, lines and branches | 90% | top 99.5%, 97.0%; partition 100%, 93.7% | sign-off coverage check on the RTL of 4987172, in CI |
| Mutants caught | sign-off bars | top 28 of 30 (19 of 20 control); partition 29 of 30 (20 of 20) | sign-off mutant check, RTL of 4987172 |
| Partition cells | about 24,000 | 44,037 synthesized, 50,420 routed | `cfr_subcarrier-08` |
| Top's own cells | about 15,000 (ceiling 30,000) | 31,747 synthesized, 42,121 routed | `jaslo_cfr-07`, `-09` |

Every miss stands in `signoff/pending` with its figure and cause. The partition is about 1.8 times
the planned size (the Farrow interpolator is about 22,500 cells with `TAPS` = 4, the only size built).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` needs Debian's `rumur`, which it installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command (CI): `signoff` lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with `signoff run --early` and its estimated views, the top's synthesis with its early check, and the top's placement with the floorplan check; 17 min 53 s on a clean clone of 7564941 with the machine's 15 cores |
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
