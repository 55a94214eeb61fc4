# Glenbrook-DCA

Glenbrook-DCA is the snoop-filtered write-through device cache agent of a SmartNIC. It caches host
memory for the NIC over CXL.cache, keeps every line clean and writes NIC data through to the host.
The NIC side is a 512-bit AXI4 slave and the host side is the CXL.cache channel set with 64-byte
data. The block is built in ASAP7 at 800 MHz as a top level (`dca_top`) and four identical bank
partitions (`dca_bank`, 16 KB of 4-way data each), with 45 SRAM macros: eight fakeram_256x64 and
one fakeram7_64x256 in each bank and nine fakeregfile_64x64 at the top. No fakeram_256x128 is used.

![dca_top routed](runs/dca_top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/runs.rst).

## Status

The design is not signed off. The RTL is frozen at commit `6d32be0`, and the outline at
373.464 x 306.180 um (114,347 um2, 1.22 to 1, wide side north). The figures below come from the
runs named beside them; [runs/runs.rst](runs/runs.rst) gives each run's commit. The layout figures
of the top come from commit `e548925` (run r15), those of the partition from runs r07 (layout) and r16 (whole
sign-off), whose layout the current sources rebuild unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +119.5 ps, top +33.2 ps, both routed (func; shift +4.29 ns) | r07, r15 |
| Hold at SS and FF | slack >= 0 | bank +8.3 ps, top +9.4 ps at FF, both routed | r07, r15 |
| Flat timing over both levels | slack >= 0 | on sign-off's extraction setup +24.9 ps at SS, hold +9.4 ps at FF; on the flow's, setup -0.3 ps at SS | flat-timing, r15 |
| SLVT share | at most 35% of cells | top 7.1%, bank 0.1%, all levels 4.1% (routed) | vt-all, r15 |
| Core clock insertion | at most 600 ps | 593.6 ps at SS, 357.2 ps at FF, over all five instances (sign-off's extraction) | clock-skew, r15 |
| Core clock skew | at most 100 ps | 73.6 ps at SS, 41.8 ps at FF (sign-off's extraction) | clock-skew, r15 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.18% and 0.18% fed at the top's via sites; top 1.35% (VDD) and 1.33% (VSS) at the bumps | r16, r15 |
| Read hit latency | at most 10 cycles | 9 cycles | bench, workload run |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | bench, workload run |
| No fakeram_256x128 | none in any netlist or layout | none | no-256x128 |
| Placed cells | about 112,000 | 169,698: top 96,874 routed, bank 18,206 routed (x4) | cells-all, r15 |
| Coverage | 90% of lines and branches | top 99.3% / 98.5%, bank 100% / 100% | CI bench step |
| Mutants | 85% (70% in control logic) | top 29 of 30, bank 26 of 30 (with its own bench) | CI, r16 |

Closed:

- Both levels reach GDS with a clean route and a whole sign-off. The bank partition is signed
  off: its whole run r16 ends SIGNOFF PASS, with its drop fed at the top's via sites. The top's whole run (r15, repeated with its figures recorded as r17) passes timing in both modes at
  every corner, LVS, DRC, routing, IR drop, electrical, gate simulation, bench, coverage,
  mutants, clocks, crossings, constraints and levels; it ends OPEN on size and on the
  comparison of the partitions' rewired scan inputs, listed below.
- The top's scan chains are stitched through the partitions and flushed in simulation on the
  routed netlist, its clock trunk is balanced against the partitions' insertion delay, and
  insertion and skew over all five instances meet their limits at both corners.
- The top's hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at SS, TT and FF, each
  corner written in a session of its own, netlist and constraints.
- The RTL of both levels, the reference model, both Murphi models, the bench (with a directed case
  for each model finding) and the project's own checks across the levels.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- The top synthesizes to 51,642 logic cells against at most 48,000, and the placed total over all
  levels is 52% over the planned 112,000. The 20% slew margin of the top's repair added 21,526
  buffers, and one path through eight of them misses flat timing by 0.3 ps at SS on the flow's
  extraction (it passes by 24.9 ps on sign-off's).
- Equivalence of the top with its RTL and its synthesized netlist stops at the partitions' eight
  scan inputs, which the scan stitch rewires and [[inserted]] cannot name (a 'tool:' item): the
  eight inputs differ, and 2,092 registers are left undecided against the RTL.
- The outline misses the planned 1.4 to 1, and the east partitions' pin groups face the die edge.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants on the RTL through the sign-off command, the bank's
synthesis and flow through placement with its early sign-off, equivalence and floorplan check,
and the top's synthesis with its early sign-off, and prints one line a step and the count. Stages
restart when their inputs' content changes. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design, bench, coverage and mutant checks of the top |
| `make bank-ci`, `make top-ci` | each level's flow through placement and its checks |
| `make bank-gds bank-views`, `make top-gds top-views` | each level to GDS and its views |
| `make bank-signoff`, `make top-signoff` | each level's whole sign-off |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off and the own checks |
| `make handoff` | the top's GDS, LEF, Liberty and SPEF at SS and FF, netlist and constraints |
| `make bank-scan-sim`, `make top-scan-sim` | flush every scan chain of the routed netlists |
| `make vt-all cells-all no-256x128 channels-all` | own target checks over all levels |
| `make top-routed-picture` | the picture of the routed top in build/ |
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
