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
of the top come from commit `ec45bb5` (run r11), those of the partition from run r07, whose layout
the current sources rebuild unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +119.5 ps, top +13.2 ps, both routed (func; shift +4.24 ns) | r07, r11 |
| Hold at SS and FF | slack >= 0 | bank +8.3 ps, top +5.0 ps at FF, both routed | r07, r11 |
| SLVT share | at most 35% of cells | top 5.2%, bank 0.1%, all levels 2.6% (placed top) | vt-all, r09 |
| Core clock insertion | at most 600 ps | 572.1 ps at SS, 342.0 ps at FF, over all five instances | clock-skew, r11 |
| Core clock skew | at most 100 ps | 265.8 ps at SS, 114.7 ps at FF: six merge SRAM read clocks 114 to 214 ps early; 83 ps without them | clock-skew, r11 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.208% and 0.209% fed at the top's via sites; top not judged yet | r12, r11 |
| Read hit latency | at most 10 cycles | 9 cycles | bench, workload run |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | bench, workload run |
| No fakeram_256x128 | none in any netlist or layout | none | no-256x128 |
| Placed cells | about 112,000 | 141,204: top 68,380 placed, bank 18,206 routed (x4) | cells-all, r09 |
| Coverage | 90% of lines and branches | top 99.3% / 98.5%, bank 100% / 100% | CI bench step |
| Mutants | 85% (70% in control logic) | top 29 of 30, bank 26 of 30 (with its own bench) | CI, r12 |

Closed:

- The bank partition reaches GDS, and every one of its sign-off checks passes: all but four in the
  whole run of this layout, and bench, gate simulation, IR drop (fed at the top's new via sites)
  and mutants (26 of 30 with its own bench) in run r12, after the bench gained its new cases.
  Sign-off notes that at a release the bank's mutants count by the top's bench alone (76.7%).
- The top reaches a routed database and a merged GDS with the four partitions inside (run r11),
  with its scan chains stitched through the partitions and flushed in simulation, its clock trunk
  balanced against the partitions' insertion delay, and timing met at placement.
- The RTL of both levels, the reference model, both Murphi models, the bench (with a directed case
  for each model finding) and the project's own checks across the levels.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- The top's first whole sign-off (run r11) passes timing in both modes at every corner, placement,
  grid, parasitics and design, and fails size, LVS (three shorts), equivalence (the partitions'
  rewired scan inputs), and electrical (one slew, 20 unbuffered AXI inputs). Its DRC, bench,
  mutants, gate simulation, power, IR and clock checks had not finished when these figures were
  taken: the DRC of the merged layout had reported 23,663 markers in its first 15 of 236 windows,
  most of them via enclosure and spacing (V5.M6.AUX.2, M4.S.5, V4.M5.AUX.2, M5.S.5).
- The top's detailed route ends with 43 violations, three of them shorts, at the south partitions'
  pin edge beside their M5 supply pins. The flow's extraction refuses the shorts, so the top's
  hand-off views are not produced. Flat timing across the levels ran on the sign-off's extraction
  of the same layout (setup +13.2 ps at SS, hold +5.0 ps at FF, both modes pass); the clock skew
  over all levels misses, as the table shows.
- The top synthesizes to 51,642 logic cells against at most 48,000, and the placed total is 26%
  over the planned 112,000.
- The outline misses the planned 1.4 to 1.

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
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
