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
[doc/design_review.rst](doc/design_review.rst), the release note in [doc/release.rst](doc/release.rst)
and the run records in [runs/](runs/runs.rst).

## Status

Release 1.3 puts spare-cell clusters into the base layers of both levels, so that a fix found after
the base layers are made can be a metal-only change (the plan's section Spare cells). It is a
scripted stage (`flow/spare.tcl`) on the released routed databases: the partition of release 1.1
and the ECO'd top of release 1.2. The partition holds 8 clusters and the top 29, each of 20 RVT
spare cells and 3 tie cells, on a grid of tiles no larger than 40 um, with every logic cell within
32.5 um of a cluster. Every spare cell's inputs are tied low within its cluster, its outputs are
open, and all are named `spare_`. No start cell moved or changed, the abstracts and pins of both
levels equal release 1.1's, and the function is release 1.2's. The spare-cell maps of the hand-off
list every spare cell and each cluster's nearest clock leaves.

Release 1.3 is signed off. Its release run, r32, built every layout from a clean clone with an
empty build folder (the clone was of `59a6aee`; its first sign-offs were refused, since the new
configurations had no record rows and a release run writes none), and after the rows were
committed ran `make signoff` with the release bars at commit `57745de`, then `make handoff`. It
ended SIGNOFF PASS on both levels of 1.3 (`signoff/dca_bank_spare.toml` and
`signoff/dca_top_spare.toml`, each with its `[frozen]` table against its release's final layout
and its goals), with the project's own checks passing on the 1.3 layouts and the hand-off views
and spare-cell maps written and checked. Release 1.3 is commit `57745de`, and the figures below
come from run r32 unless stated.

`make signoff` builds both levels of 1.1, applies the ECO of 1.2 and the spare stage of 1.3 to
both levels, and signs off both levels of 1.3 with the project's own checks on the 1.3 layouts.
Release 1.2 is signed off by its own step list, `SIGNOFF_STEPS_1_2` in the Makefile:

    make signoff SIGNOFF_STEPS="bank-gds bank-views bank-scan-sim bank-signoff top-gds top-views
      top-scan-sim top-signoff vt-all cells-all no-256x128 channels-all flat-timing clock-skew
      four-state eco-gds eco-views eco-lef-check eco-rtl-equiv eco-scan-sim eco-signoff eco-vt-all
      eco-cells-all eco-no-256x128 eco-channels-all eco-flat-timing eco-clock-skew eco-four-state"

and release 1.1 by the first fifteen of those steps (`SIGNOFF_STEPS_1_1`, up to `four-state`).
`make handoff RELEASE=1.2` and `RELEASE=1.1` hand off the earlier releases from the same tree.

Release 1.2 is commit `b4c0292` (run r30), release 1.1 is commit `8e12b50` (run r27) and release
1.0 is commit `fe848e2` (run r24). The repository holds no release tag: the tags `v1.0` to `v1.3`
are to be made where releases are published (`git tag -a v1.2 b4c0292` and so on). Each stays
buildable: a fresh clone, `git checkout` of its commit and its `make signoff` rebuild a release
with an empty build folder.

The RTL is frozen at commit `6d32be0` and unchanged since, and `tb/` equals the locked testbench.
The outline is 400.248 x 285.660 um (114,335 um2, 1.40 to 1, wide side north), within the
114,347 um2 set at RTL freeze, with the four partitions mirrored so that every pin group faces the
crossbar and a strip of top area along the east edge. [runs/runs.rst](runs/runs.rst) lists every
run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns), 38 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in `func`; `shift` at 100 MHz | slack, r32 |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +5.0 ps (`scan_in[0]`; 1.1: +5.7 ps), top +60.5 ps (`func`, from a partition pin; 1.2: +61.0 ps) | slack, r32 |
| Hold at SS and FF | slack >= 0 | bank +6.8 ps at SS, +5.7 ps at FF; top +14.3 ps at SS, +5.0 ps at FF (1.2: +14.5 ps, +5.0 ps) | slack, r32 |
| Flat timing over both levels | slack >= 0 | setup +52.5 ps at SS, hold +5.0 ps at FF (`func` and `shift`, the sign-off's parasitics of both levels) | spare-flat-timing, r32 |
| SLVT share | at most 35% of cells | top 4.3%, bank 0.1%, all levels 2.3% | spare-vt-all, r32 |
| Core clock insertion | at most 600 ps | 573.4 ps at SS, 361.7 ps at FF, over 26,655 clock pins of all five instances | spare-clock-skew, r32 |
| Core clock skew | at most 100 ps, planned SRAM offsets included | 66.9 ps at SS, 39.8 ps at FF (the views' parasitics: 79.4 ps at SS, 1.2: 80.5 ps) | spare-clock-skew, r32 and r31 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.185% (VDD), 0.183% (VSS); top 1.432% (VDD), 1.331% (VSS) | ir, r32 |
| Read hit latency | at most 10 cycles | 9 cycles | patched bench's workload run, r32 |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | patched bench's workload run, r32 |
| No fakeram_256x128 | none in any netlist or layout | none | spare-no-256x128, r32 |
| Outline | about 1.4 to 1, at most 114,348 um2 | 400.248 x 285.660 um, 1.401 to 1, 114,335 um2 | spare-channels-all, r32 |
| Plain channels | at most 12 um | 10.818 um, no rows | spare-channels-all, r32 |
| Placed cells | about 112,000; release 1.1 at most 120,000 functional | 120,996: 119,593 functional (top 65,057 with 3 hold cells of 1.3, bank 13,634 x4) and 1,403 spare and tie (top 667, bank 184 x4); planned 122,224 functional | spare-cells-all, r32 |
| Spare cells | clusters at most 50 um apart over the logic | 8 clusters a partition, 29 at the top, at most 36.2 um apart; every logic cell within 32.5 um of one | the stage's report, r32 |
| Spare stage size | cells added at most spare, tie and 20 hold cells; none moved, resized or removed | bank 184 (bound 204), top 670 (bound 687); 0 moved, resized or removed; 55 and 481 nets rerouted, all traced | frozen and goals, r32 |
| Frozen | ports, pins, pin order, outline, placement, clock tree, logic (spare cells excepted); the top's M8 and M9 | 0 changes in each | frozen, r32 |
| Abstracts and supply | LEF and pins of both levels as release 1.1's | equal line for line; supply wiring unchanged | spare LEF and grid checks, r32 |
| Synthesized top cells | at most 104,000 | 51,514 without buffers and ties (patched RTL) | size, r32 |
| Coverage | 90% of lines and branches | top 99.3% / 98.4% (patched RTL and bench), bank 100% / 100% (its own bench) | coverage, r32 |
| Mutants | 85% (70% in control logic) | top 29 of 30, 18 of 20; bank 27 of 30, 19 of 20 (its own bench) | mutants, r32 |
| Power (estimate) | release 1.1: not above 1.0's 258 mW | top 257.25 mW with the four partitions, bank 46.92 mW, TT, workload run | power, r32 |

Closed:

- Both levels reach GDS with a clean route. The top's chains 0 to 7 enter each partition straight
  from their scan-in ports, so equivalence and the RTL comparison cover every partition input, and
  the scan shift simulation flushes every chain on the routed netlist.
- The outline is 1.40 to 1 within the area set at RTL freeze. The partitions' pins all lie on M3,
  so the east column is mirrored and every pin group stands next to the crossbar.
- Slew, load and the last timing are repaired on the extracted detailed route by a scripted stage
  (`flow/route_eco.tcl`), in place of a 20% slew margin at placement, which had added 21,526
  buffers: the top now places 70,316 cells against 96,874.
- The partition's own bench is its design bench, so both levels reach the mutant bars at a
  release.
- The hand-off views of both levels (`make handoff`), with stand-alone constraints checked against
  the project's to 1 ps on every port, the no-256x128 check on every handed-off view, and the
  spare-cell maps.
- Release 1.2's ECO (`eco/`, `flow/dca_top/eco*.tcl`): six gates for the counter and 50 hold
  buffers placed in fill sites of 1.1's routed top; the patched bench checks the new count and
  fails on 1.1's RTL (`make eco-bench-unpatched`).
- Release 1.3's spare stage: clusters legalised into free sites within 8 um of their anchors with
  every start cell locked, tie nets routed incrementally, and start and result timed on the same
  extraction. The router's moves put three hold ends of the top under the 5 ps margin, which the
  stage padded with a BUFx2 each. The floorplan and scan check names the spare flops and fails on
  any other flop off its chain (shown on a copy with one flop taken off), and the abstracts, pins
  and supply wiring of both levels are unchanged (`make bank-spare-lef-check top-spare-lef-check
  bank-spare-grid-check top-spare-grid-check`).

Open, or passed with a note (nothing stands in [signoff/pending](signoff/pending)):

- The placed total is 120,996 cells: 119,593 functional, 6.8% above the requirements' estimate of
  about 112,000, whose logic estimate (40,000 cells) the synthesized logic (94,000) exceeds, and
  1,403 spare and tie cells. The plan derives 122,224 functional cells; the functional total is
  2.2% under that derivation.
- The SRAM timing views are typical only and derated by 10%: every timing and power figure that
  passes through an SRAM is an estimate.
- The hand-off's SPEF files of SS, TT and FF carry the same nominal RC, because both levels' views
  are extracted with the same process corner and the kit's one set of extraction rules. The
  requirement of parasitics at both corners is met only in that sense.
- The DRC of the sign-off command samples windows: 42 of the partition's 209 and 238 of the top's
  1,189 ran in r32. The kit has no LVS deck: the layout's metal and vias were
  traced to the cells' pins, and the partition is traced to its pins at the top.
- Equivalence and the RTL comparison run with `scan_en` at 0; the chains are covered by the scan
  shift simulation on the routed netlists.
- Thin margins: the top's hold at FF is +5.0 ps (scan steps between AXI request registers, which
  `func` times too), and its drop on VDD is 1.432% of its 1.5% share.
- The partition's frozen table keeps no layer: its rails and straps share M1, M2 and M5 with
  signal wires, which the router moved to make way for the tie nets (run r31). The supply nets'
  special wiring is compared by `make bank-spare-grid-check` in its place. The stage's own check
  for start cells that moved has not been seen to fail; the sign-off's frozen placement check and
  the goals judge the same.
- The spare flops' clocks are tied. A fix that uses one joins it to a leaf, which in the
  partition's lower row lies 32.5 um and 41.0 um from two clusters (several picoseconds on that
  leaf), and stitches it into a chain.
- The router moved two clock leaf nets' wires in the top (their pins and sinks did not change),
  as the 1.2 ECO moved one. Of release 1.2's 151 rerouted nets, one is still not traced.
- The flow's own hold step judges on the router's extraction, about 5.5 ps optimistic on the worst
  path of 1.1's top; the stages since 1.2 judge on the open tool's, and the next layout made from
  RTL should too (the plan's section Spare cells).
- The review of the spare cells came after the partition's first trial insertions; the reviews of
  the 1.2 ECO came after its first trial layouts. The patched bench's clearing-write case assumes
  that reads and writes of the register ring take the same access step.
- Surviving mutants that no test reaches are listed with their reasons in the plan, section
  Verification.
- CI runs the patched bench beside release 1.1's (`make benches`). `.ci/run` with an empty HOME
  passed in 17.5 minutes at `6434a1e` (15.9 minutes at `a08c150`).

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants on the RTL through the sign-off command, and the lock,
design and bench checks of the ECO's configuration on the patched copy (`make benches`), the floorplan and
cell checks on their bad inputs, the bank's synthesis and flow through placement with its early
sign-off, equivalence and floorplan check, and the top's synthesis with its early sign-off, and
prints one line a step and the count. Stages restart when their inputs' content changes. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design, bench, coverage and mutant checks of the top |
| `make check-cases` | the floorplan and placed-cell checks on inputs that each rule must refuse |
| `make bank-ci`, `make top-ci` | each level's flow through placement and its checks |
| `make bank-gds bank-views`, `make top-gds top-views` | each level to GDS and its views |
| `make bank-signoff`, `make top-signoff` | each level's whole sign-off (`SIGNOFF_ARGS=--release` for the release bars) |
| `make signoff` | both levels of 1.1 from a clean checkout to GDS, the ECO of 1.2, the spare stage of 1.3 at both levels, the sign-off of both levels of 1.3 and the own checks on the 1.3 layouts (`SIGNOFF_STEPS_1_1` and `SIGNOFF_STEPS_1_2` for the earlier releases) |
| `make eco-src eco-synth eco-route eco-gds eco-views` | the patched copy under `build/eco`, its synthesis, the ECO on 1.1's routed top, its GDS and views |
| `make eco-signoff` | the ECO'd top's whole sign-off (`signoff/dca_top_eco.toml`) |
| `make eco-bench`, `make eco-bench-unpatched` | the ECO configuration's lock, design and bench checks on the patched copy; the patched bench on 1.1's RTL, which must fail |
| `make eco-lef-check eco-rtl-equiv eco-scan-sim eco-picture` | the ECO'd abstract against 1.1's, the ECO's scope by equivalence, the scan flush, the picture of the ECO region |
| `make eco-vt-all eco-cells-all eco-no-256x128 eco-channels-all eco-flat-timing eco-clock-skew eco-four-state` | the own checks on the ECO'd top |
| `make bank-spare bank-spare-gds bank-spare-views`, `make top-spare top-spare-gds top-spare-views` | the spare stage of 1.3 on each level's released routed database, its GDS and views (`-survey` targets report the tiles and anchors alone) |
| `make bank-spare-signoff`, `make top-spare-signoff` | the whole sign-off of each level of 1.3 (`signoff/dca_bank_spare.toml`, `signoff/dca_top_spare.toml`), the partition first |
| `make bank-spare-lef-check top-spare-lef-check bank-spare-grid-check top-spare-grid-check` | the 1.3 abstracts against 1.1's, the supply wiring against each start |
| `make bank-spare-floorplan-check top-spare-scan-check bank-spare-scan-sim top-spare-scan-sim` | the scan checks with the spare flops named, each also on a copy with one flop off its chain; the scan flush of the 1.3 netlists |
| `make spare-vt-all spare-cells-all spare-no-256x128 spare-channels-all spare-flat-timing spare-clock-skew spare-four-state` | the own checks on the 1.3 layouts |
| `make spare-pictures` | each level's 1.3 layout with its spare cells highlighted |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF named for the three corners but with one nominal RC, stand-alone constraints, the spare-cell map and a manifest for each level (release 1.3; `RELEASE=1.2` or `RELEASE=1.1` for the earlier ones), with their checks |
| `make bank-scan-sim`, `make top-scan-sim` | flush every scan chain of the routed netlists |
| `make vt-all cells-all no-256x128 channels-all` | own target checks over all levels |
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make bank-picture bank-routed-picture top-picture top-routed-picture` | pictures of the layouts in build/ |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The release runs used `make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10
TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release` (88 minutes of steps in r27 for 1.1, 3 hours in r30
for 1.2; in r32 for 1.3, with 12 sign-off cores, the build steps took about 30 minutes and the
sign-offs 4 and 50 minutes) and then
`make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4`; the layouts repeat exactly only at a
fixed thread count.

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
