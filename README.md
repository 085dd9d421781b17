# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top level after routing: two columns of four partitions around the SRAM spine](runs/jaslo_cfr-08.png)

**Status: milestone 2 (first pass to GDS and sign-off at both levels). RTL frozen at dd5e9ff. The
block is not signed off.** The partition is, at this RTL: run `cfr_subcarrier-08` ends in
`SIGNOFF PASS` with 26 checks passed. The
top reaches GDS in a first pass that does not route clean: its context buses overflow M6 where they
cross the SRAM column, and sign-off fails on routing, LVS shorts, timing and slew (run
`jaslo_cfr-08`). The floorplan must change before the top can be signed off.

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
| Top setup and hold, both modes | no violation | setup -353.7 ps at SS (526 endpoints); hold -117.1 SS, -133.0 FF, -364.1 in shift at SS | `jaslo_cfr-08` sign-off |
| Insertion delay at any flop | 595 ps `clk_core`, 714 ps divided | at SS 704.3 ps `clk_core`, 667.1 `clk_div2`, 759.0 `clk_div4` | `make clock-check`, runs `cfr_subcarrier-08` and `jaslo_cfr-08` |
| Skew per domain, at crossing pairs | 100 ps, 60 ps | at SS 174.1 / 92.3 / 219.1 ps, crossing -205.9 ps | `make clock-check`, same runs |
| Partition utilization | 58% | 60.0% | `make utilization`, `cfr_subcarrier-08` |
| Top utilization of its free area | 52% | 58.4% (53.0% placed) | `make utilization`, `jaslo_cfr-08` |
| Channels between partitions | at most 12 um | 1.35 um | floorplan |
| SLVT share | at most 25% of cells | partition 11.6%, top 16.6%, block 12.0% | `make slvt-share`, runs `-08` |
| Flat timing, all eight partitions | no violation | func setup -353.7 ps at SS, hold -148.7 SS, -133.0 FF | `make flat-timing`, runs `-08` |
| Equalizer paths against a 400 ps reference | no violation | eq_error setup -115.2 ps, eq_sample hold -285.1 ps at SS | `make eq-reference`, runs `-08` |
| Scan chains | every chain shifts | 36 of 36 on the final netlists | `make scan-check`, runs `-08` |
| Four-state run | no control output unknown after reset | passes | `make four-state`, RTL of dd5e9ff |
| Static IR drop | 1% partition, 2% top | partition 0.35%; top 1.22% (sources on every top strap, an estimate) | `cfr_subcarrier-08`, `jaslo_cfr-08` sign-off |
| DRC, LVS | no class beyond a stock block's; clean | partition 0 and clean; top DRC not finished in its run, 379 LVS shorts | `cfr_subcarrier-08`, `jaslo_cfr-08` sign-off |
| Outline | 1.5 times as tall as wide, from the utilizations | computed 258.47 x 387.71 um (100,213 um2); built 258 x 387 um | specification, "RTL freeze and outline" |
| Coverage, lines and branches | 90% | top 99.48%, 96.96%; partition 100%, 93.69% | sign-off coverage check on the RTL of dd5e9ff, in CI |
| Mutants caught | sign-off bars | top 28 of 30 (19 of 20 control); partition 29 of 30 | sign-off mutant check, RTL of dd5e9ff |
| Partition cells | about 24,000 | 44,037 synthesized, 50,420 routed | `cfr_subcarrier-08` |
| Top's own cells | about 15,000 (ceiling 30,000) | 31,747 synthesized, 39,984 routed | `jaslo_cfr-07`, `-08` |

Every miss stands in `signoff/pending` with its figure and cause. The partition is about 1.8 times
the planned size (the Farrow interpolator is about 22,500 cells with `TAPS` = 4, the only size built).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` needs Debian's `rumur`, which it installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command (CI): `signoff` lock, design, bench, coverage and mutant checks on both levels, the partition's flow through placement with `signoff run --early`, the floorplan check, and the top's synthesis with its early check |
| `make signoff` | both levels from RTL to GDS, `signoff` on the partition and then the top, and the project's own checks below; hours, outside CI |
| `make final-cfr_subcarrier`, `make views-cfr_subcarrier` | the partition to GDS, and its LEF and Liberty views, one corner a session |
| `make place-jaslo_cfr`, `cts-`, `grt-`, `route-`, `final-jaslo_cfr` | the top's flow stage by stage, each from the stage whose inputs changed |
| `make four-state` | the four-state Icarus run of the top: no control output unknown after reset |
| `make scan-check` | a shift simulation through every scan chain of the final netlists |
| `make flat-timing`, `clock-check`, `eq-reference` | flat timing of the top with all eight partitions, insertion and skew at every flop, and the equalizer paths against a 400 ps reference clock |
| `make slvt-share`, `make utilization` | SLVT share per level and overall, utilization and channel widths |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers of both levels |
| `make model` | the Murphi models of the context protocol (outside CI) |

`build/` is where every result goes. Sign-off configurations are `signoff/jaslo_cfr.toml` and
`signoff/cfr_subcarrier.toml`, with the specification's locked limits beside them. The hand-off views
are the routed partition's LEF and Liberty (`build/flow/cfr_subcarrier/views`), each level's
`6_final.gds`, `.v`, `.spef` and `.sdc` under `build/flow/*/results`, and the constraints in
`constraints/`.

## Documents

- `doc/specification.rst`: the design, its pipeline, loops and context switch, to the bit, with the
  RTL freeze and the computed outline
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/context_protocol.rst`: the context save and restore rules and their Murphi models
- `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and clocking, derived sizes and budgets
- `doc/verification.rst`, `doc/reference_model.rst`: the testbench and its reference model
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
