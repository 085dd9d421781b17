# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top level after routing: two columns of four partitions around the SRAM spine](runs/jaslo_cfr-20.png)

**Status: milestone 3 (closure of the top) in progress. The block is not signed off.** The
partition is signed off at the RTL of dd5e9ff: run `cfr_subcarrier-08` ends in `SIGNOFF PASS`.
The top routes nearly clean: run `jaslo_cfr-20` went to GDS with 9 routing violations, all
spacing to supply via stacks, and on its database sign-off passes equivalence, the netlist and
crossing checks, LVS, power, static IR drop (1.09%), the parasitics and gate-level simulation of the
final netlist from every start. The deck finds 2 DRC markers. Open on the top are setup (-591.1 ps at
SS on the `clk_core` to `clk_div4` write lanes into the SRAMs, left unrepaired on the global
routes), hold (-41.1 ps at FF), slew and capacitance, clock skew and slew, port skew, the 9 routing
violations and the partition abstract's M5 obstructions. Every miss is listed with its figure in
`signoff/pending`.

Since run 20 the flow balances each SRAM clock pin with its domain's registers (the SRAMs clocked
about 85 ps early, which cost the write lanes that much setup), gives equalizer port registers on
shared leaf nets a group of their own (the cause of both `make eq-reference` misses), repairs hold
on the global routes after the balance (-43.6 to -4.3 ps at FF on run 20's global routes), runs the
first global route and the balance in separate sessions, and puts the M5 obstructions back on the
partition master before the final report (sign-off's LEF item passed on run 20's database). The
context loads' multicycle is written so that flat timing takes it too. Repair of the lanes on the
global routes took setup to -299.4 ps there, but that database did not detail-route (120,357
violations after two iterations, run `jaslo_cfr-22`): the buffers need room in the strips beside the
SRAMs first. The clock goals cannot pass sign-off's port skew, the clock check and the equalizer
reference together until the latest `clk_div4` branches come in (floorplan note, "Latency plan").
On the global routes of runs `jaslo_cfr-23` and `-24` hold passes at SS and FF, and clock leaves
sized for slew (`-24`) take the register clock pins over 60 ps at TT from 257 to 2 and end the
first route without overflow. Hold repair now leaves the SRAM data nets alone, since its delay
cells there had eaten the SRAMs' later clock on the write lanes (run record 23). None of these
changes has been routed to the end yet.

The write lanes are the largest miss. The router takes the spine's long nets out over the
partitions and back, so they read about twice their estimated wire on the routes and the repair on
the estimate leaves them unbuffered. Scaling the estimate to match buffered the whole spine and did
not route (run `jaslo_cfr-25`). The flow now routes globally twice: slew, capacitance and setup are
repaired on the first route's parasitics and the top is routed again from the start. On run 24's
first route that took setup at SS on the global routes from -371.6 to -264.1 ps without overflow,
and detailed routing fell from 54,774 to 5,378 violations in four iterations, about twice run 20's
counts at each step (run `jaslo_cfr-26`). Repair buffers that land over the partitions, where those nets run, are taken
out again, since moved to the nearest rows they left 219 tracks of overflow (run `jaslo_cfr-27`), so
the lanes that they would have split remain the worst paths. Neither run has been routed to the
end.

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
| Top setup and hold, both modes | no violation | routed setup -591.1 ps at SS (605 endpoints, `clk_core` to `clk_div4` write lanes), -158.4 ps at FF; hold -35.0 ps at SS, -41.1 ps at FF, -46.3 ps in shift at FF | `jaslo_cfr-20` sign-off |
| Insertion delay at any flop | 595 ps `clk_core`, 714 ps divided | at SS 557.2 ps `clk_core`, 556.6 `clk_div2`, 596.3 `clk_div4` (passes) | `make clock-check`, runs `cfr_subcarrier-08` and `jaslo_cfr-20` |
| Skew per domain, at crossing pairs | 100 ps, 60 ps | at SS 152.7 / 46.5 / 140.6 ps, crossing -98.5 ps | `make clock-check`, same runs |
| Partition utilization | 58% | 60.0% | `make utilization`, `cfr_subcarrier-08` |
| Top utilization of its free area (die less partitions and SRAMs) | 52% | 48.3% final (64.6% of its rows), 43.2% placed (57.8% of its rows) | `make utilization`, `jaslo_cfr-20`; floorplan check, `jaslo_cfr-14` |
| Channels between partitions | at most 12 um | 1.35 um | floorplan |
| SLVT share | at most 25% of cells | partition 11.6%, top 21.2%, block 12.5% | `make slvt-share`, `cfr_subcarrier-08`, `jaslo_cfr-20` |
| Flat timing, all eight partitions | no violation | func setup -161.7 ps at SS on `clk_core` (equalizer inputs), -580.0 ps on `clk_div4`; hold -41.1 ps at FF | `make flat-timing`, `cfr_subcarrier-08`, `jaslo_cfr-20` |
| Equalizer paths against a 400 ps reference | no violation | eq_error setup -13.5 ps, eq_sample hold -7.8 ps at SS | `make eq-reference`, `cfr_subcarrier-08`, `jaslo_cfr-20` |
| Scan chains | every chain shifts | 36 of 36 on the final netlists | `make scan-check`, `cfr_subcarrier-08`, `jaslo_cfr-20` |
| Four-state run | no control output unknown after reset | passes | `make four-state`, RTL of dd5e9ff |
| Static IR drop | 1% partition, 2% top | partition 0.35%; top 1.09% VSS, 1.06% VDD (supplies at the M9 pins, SRAMs at 2 mW, an estimate) | `cfr_subcarrier-08`, `jaslo_cfr-20` sign-off |
| DRC, LVS | no class beyond a stock block's; clean | partition 0 and clean; top 2 markers of M6.S.1 on 203 of 1,014 windows, LVS clean | `cfr_subcarrier-08`, `jaslo_cfr-20` sign-off |
| Gate-level simulation | every bench run on both netlists | both levels pass every run from every start | `cfr_subcarrier-08`, `jaslo_cfr-20` sign-off |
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
| `make check` | the test command (CI): `signoff` lock, design, bench, coverage and mutant checks on both levels, the partition's flow through global placement with `signoff run --early` and its estimated views, the top's synthesis with its early check, and the top's placement with the floorplan check; 21 min 0 s on a clean clone of 744b48d with the machine's 15 cores |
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
