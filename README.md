# Jaslo-CFR

Jaslo-CFR is the burst clock and carrier recovery block of a point-to-multipoint coherent hub DSP.
Leaves transmit in scheduled slots, so at every slot boundary each of the eight subcarriers saves the
timing and carrier loop state of the leaf that has just finished and resumes the state of the next
one. The top level `jaslo_cfr` holds eight copies of the hardened partition `cfr_subcarrier` (Farrow
interpolator, derotator, Gardner and decision-directed loops, pilot acquisition), a 512-leaf context
store in eight SRAMs, a 128-slot schedule in two two-clock SRAMs, the prefetch and write-back arbiter,
the gearbox to the FEC, the MAC report and the APB registers. It is built in ASAP7 at 1.0625 GHz with
on-block 2:1 and 4:1 clocks.

![Top-level placement: two columns of four partitions around the SRAM spine](runs/jaslo_cfr-03.png)

**Status: milestone 1 (trial netlist placed on the designed floorplans). Not signed off.** No level
has been routed, and `signoff` has run only its function, early and coverage checks so far.

## Targets and results

Figures name the run that made them; run records are in `runs/`. Figures from placement rest on the
SRAMs' typical-only timing views and on placed, unrouted parasitics, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbols at the FEC per `clk_core` cycle of burst | at least 8.0 | 8.0 | bench `workload`, sign-off bench check |
| Error latency, `eq_sample` to `eq_error` | at most 12 cycles | 12 | bench `workload` |
| Timing loop delay | at most 9 cycles | 8 (bit-exact against the model) | bench, all runs |
| Carrier loop delay | at most 9 cycles | 7 (bit-exact against the model) | bench, all runs |
| Partition setup at SS, placed | WNS no worse than -47 ps (milestone 1) | -7.6 ps | `cfr_subcarrier-04` |
| Partition utilization | 58% | 57.6% | `cfr_subcarrier-04` |
| SLVT share | at most 25% | partition 2.2% placed, 12.0% after the tree; top 20.2% placed | `cfr_subcarrier-04`, `-03`, `jaslo_cfr-03` |
| Partition cells | about 24,000 | 43,700 synthesized, 48,119 placed | `cfr_subcarrier-04` |
| Top's own cells | about 15,000 (ceiling 30,000) | 32,264 synthesized after the crossing fixes, 39,070 placed | top synthesis at `be31cdc`, `jaslo_cfr-02` |
| Top setup at SS, placed | WNS no worse than -47 ps (milestone 1) | -203.6 ps `clk_core`, +65.4 ps `clk_div2`, +116.6 ps `clk_div4`, -832 ps `fec_clk` (output `fec_data` through the gearbox's read mux) | `jaslo_cfr-03` |
| Top utilization | 52% of the free area | 52.3% | `jaslo_cfr-03` |
| Insertion delay, skew, crossing skew | 595 / 714 ps, 100 ps, 60 ps | partition tree only: 238 ps at SS | `cfr_subcarrier-03`; flat figures not measured |
| Setup and hold at SS and FF, both modes | no violation | not measured after routing | open (milestone 2) |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | open (milestone 2) |
| Coverage, lines and branches | 90% | 98.9%, 96.3% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 control | passes both bars | sign-off mutant check, both levels |

The partition is about 1.8 times the planned size. The Farrow interpolator alone is about 22,500
cells, and only `TAPS` = 4 is implemented, so the size was not tuned with `TAPS`. The misses and
unmeasured targets are listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` needs Debian's `rumur`, which it installs when it is missing.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: `signoff` lock, design, bench and mutant checks on both levels, the partition's flow through placement with `signoff run --early` and the floorplan check |
| `make model` | the Murphi models of the context protocol (outside CI) |
| `make place-cfr_subcarrier`, `make cts-cfr_subcarrier` | partition flow stages, databases under `build/flow/cfr_subcarrier` |
| `make place-jaslo_cfr` | top-level flow through placement |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers of both levels |

`build/` is where every result goes. Sign-off configurations are `signoff/jaslo_cfr.toml` and
`signoff/cfr_subcarrier.toml`, with the specification's locked limits beside them.

## Documents

- `doc/specification.rst`: the design, its pipeline, loops and context switch, to the bit
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/context_protocol.rst`: the context save and restore rules and their Murphi models
- `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and clocking, derived sizes and budgets
- `doc/verification.rst`, `doc/reference_model.rst`: the testbench and its reference model
- `doc/design_review.rst`: review findings, fixes and the runs that cover them
