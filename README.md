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

Release 1.2 is signed off. It is an ECO on release 1.1's routed top that narrows `WRITE_COUNT` to
the W beats that carry a strobe (the plan's section Release 1.2 ECO, runs r28 to r30). The RTL,
model and bench changes are patches in [eco/](eco/) that make applies to a copy under `build/eco`;
`rtl/` and `tb/` stay those of 1.1. Release 1.2 is commit `b4c0292`: its release run r30,
`make signoff` with the release bars from a clean clone and then `make handoff`, ended SIGNOFF PASS
on the partition, release 1.1's top and the ECO'd top (`signoff/dca_top_eco.toml`, with its
`[frozen]` table and goals), with the project's own checks passing on both tops and the hand-off
views written and checked. The clone was of `31b8335`; the flat timing check failed there on the
ECO'd top at an output port, its reference for port budgets was fixed in `7c3a061`, and the clone,
advanced to `b4c0292` (which changes only that check and this file), ran the four steps that read
it again (run r30 gives both). The figures below come from run r30 and are the ECO'd top's unless
stated.

`make signoff` builds both levels of 1.1, applies the ECO and signs off all three configurations.
Release 1.1 alone is `make signoff SIGNOFF_STEPS="bank-gds bank-views bank-scan-sim bank-signoff
top-gds top-views top-scan-sim top-signoff vt-all cells-all no-256x128 channels-all flat-timing
clock-skew four-state"` (the Makefile's `SIGNOFF_STEPS_1_1`), and `make handoff RELEASE=1.1` its
hand-off.

Release 1.1 is commit `8e12b50` (run r27) and release 1.0 is commit `fe848e2` (run r24). The
repository holds no release tag: the tags `v1.0`, `v1.1` and `v1.2` are to be made where releases
are published (`git tag -a v1.0 fe848e2`, `git tag -a v1.1 8e12b50`, `git tag -a v1.2 b4c0292`).
Each stays buildable: a fresh clone, `git checkout` of its commit and the `make signoff` command
below rebuild a release with an empty build folder.

The RTL is frozen at commit `6d32be0` and unchanged since, and `tb/` equals the locked testbench.
The outline is 400.248 x 285.660 um (114,335 um2, 1.40 to 1, wide side north), within the
114,347 um2 set at RTL freeze, with the four partitions mirrored so that every pin group faces the
crossbar and a strip of top area along the east edge. [runs/runs.rst](runs/runs.rst) lists every
run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns), 38 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in `func`; `shift` at 100 MHz | slack, r30 |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +5.7 ps (`scan_in[0]`; +61.7 ps from no scan port), top +61.0 ps (`func`, from a partition pin) | slack, r30 |
| Hold at SS and FF | slack >= 0 | bank +7.4 ps at SS, +5.7 ps at FF; top +14.5 ps at SS, +5.0 ps at FF (1.1: +5.7 ps, +0.2 ps) | slack, r30 |
| Flat timing over both levels | slack >= 0 | setup +44.2 ps at SS, hold +5.0 ps at FF (`func` and `shift`, the sign-off's parasitics of the top) | flat-timing, r30 |
| SLVT share | at most 35% of cells | top 4.3%, bank 0.1%, all levels 2.4% | vt-all, r30 |
| Core clock insertion | at most 600 ps | 574.5 ps at SS, 361.5 ps at FF, over 26,655 clock pins of all five instances | clock-skew, r30 |
| Core clock skew | at most 100 ps, planned SRAM offsets included | 74.5 ps at SS, 45.9 ps at FF | clock-skew, r30 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.185% (VDD), 0.183% (VSS); top 1.432% (VDD), 1.331% (VSS) | ir, r30 |
| Read hit latency | at most 10 cycles | 9 cycles | patched bench's workload run, r30 |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | patched bench's workload run, r30 |
| No fakeram_256x128 | none in any netlist or layout | none | no-256x128, r30 |
| Outline | about 1.4 to 1, at most 114,348 um2 | 400.248 x 285.660 um, 1.401 to 1, 114,335 um2 | channels-all, r30 |
| Plain channels | at most 12 um | 10.818 um, no rows | channels-all, r30 |
| Placed cells | about 112,000; release 1.1 at most 120,000 | 119,590: top 65,054 (56 added by the ECO), bank 13,634 (x4); planned 122,224 | cells-all, r30 |
| Hold cells | release 1.1: a quarter of 1.0's 21,820 at most | 2,655: 1.1's 2,605 (top 1,321, bank 321 x4) and the ECO's 50 | cell-classes, r27; the ECO's cells by name, r30 |
| ECO size | at most 60 cells added; none moved, resized or removed | 56 added, 0 moved, resized or removed; 151 nets rerouted | frozen and goals, r30 |
| Frozen | ports, pins, pin order, outline, clock tree, placement, M8 and M9 of 1.1 | 0 changes in each | frozen, r30 |
| Synthesized top cells | at most 104,000 | 51,514 without buffers and ties (patched RTL) | size, r30 |
| Coverage | 90% of lines and branches | top 99.3% / 98.4% (patched RTL and bench), bank 100% / 100% (its own bench) | coverage, r30 |
| Mutants | 85% (70% in control logic) | top 29 of 30, 18 of 20; bank 27 of 30, 19 of 20 (its own bench) | mutants, r30 |
| Power (estimate) | release 1.1: not above 1.0's 258 mW | top 257.25 mW with the four partitions, bank 46.9 mW, TT, workload run | power, r30 |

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
  the project's to 1 ps on every port, and the no-256x128 check on every handed-off view.
- Release 1.2's ECO (`eco/`, `flow/dca_top/eco*.tcl`): six gates for the counter and 50 hold
  buffers placed in fill sites of 1.1's routed top, with every start cell in place; the LEF
  abstract and pins are 1.1's line for line (`make eco-lef-check`); the equivalence of the two RTLs
  differs only in the 32 bits of `WRITE_COUNT`'s next state; the patched bench checks the new count
  and fails on 1.1's RTL (`make eco-bench-unpatched`).
- The top's hold at FF, +0.2 ps in 1.1 on a scan step that the flow read at +5.7 ps, is +5.0 ps:
  the router's extraction puts long clock wires some 40% faster than the sign-off's, so the ECO's
  hold stage judges on the open tool's extraction, which reads that step within 0.1 ps of the
  sign-off (+15.8 ps after the ECO; the plan's section Release 1.2 ECO).

Open, or passed with a note (nothing stands in [signoff/pending](signoff/pending)):

- The placed total is 119,590 cells, 6.8% above the requirements' estimate of about 112,000, whose
  logic estimate (40,000 cells) the synthesized logic (94,000) exceeds. The plan derives 122,224
  from the synthesized cells, the repeaters, the clock buffers and the hold cells left by the clock
  schedule; the total is 2.2% under that derivation.
- The SRAM timing views are typical only and derated by 10%: every timing and power figure that
  passes through an SRAM is an estimate.
- The DRC of the sign-off command samples windows: 42 of the partition's 209 and 238 of the top's
  1,189 ran in r30. The kit has no LVS deck: the layout's metal and vias were traced to the cells'
  pins, and the partition is traced to its pins at the top.
- Equivalence and the RTL comparison run with `scan_en` at 0; the chains are covered by the scan
  shift simulation on the routed netlists.
- Thin margins: the top's hold at FF is +5.0 ps (scan steps between AXI request registers, which
  `func` times too), and its drop on VDD is 1.432% of its 1.5% share.
- The two flat timing checks read different parasitics of the top: release 1.1's those of its views
  (the flow's extraction), the ECO'd top's the sign-off's, which give the top's clock some 7 ps more
  at FF. Read with the sign-off's parasitics in the same build, 1.1's top gives flat setup +44.2 ps
  and hold +0.3 ps at FF (run r30).
- Of the 151 nets that the sign-off counts as rerouted by the ECO, a comparison of the two DEFs
  explains 150 (56 new, 55 with other pins, 39 moved by the router, one of them a clock leaf net);
  one was not traced. The cell-class count (`cell-classes`) has no class for the ECO's cells, so
  its 50 hold buffers are counted by name.
- The review of the ECO (the design review's section on release 1.2) was made after the first
  trial layouts, not before them. The patched bench's clearing-write case assumes that reads and
  writes of the register ring take the same access step of its handshake.
- Surviving mutants that no test reaches are listed with their reasons in the plan, section
  Verification.
- CI runs the patched bench beside release 1.1's (`make benches`). At the landing of `31b8335` it
  passed in 894 s (14.9 minutes); `.ci/run` of `d40148c` took 45.6 minutes with the two benches in
  sequence on a machine shared with a release run, against an aim of 20.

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
| `make signoff` | both levels of 1.1 from a clean checkout to GDS, the ECO, the sign-off of the partition, 1.1's top and the ECO'd top, and the own checks on both tops |
| `make eco-src eco-synth eco-route eco-gds eco-views` | the patched copy under `build/eco`, its synthesis, the ECO on 1.1's routed top, its GDS and views |
| `make eco-signoff` | the ECO'd top's whole sign-off (`signoff/dca_top_eco.toml`) |
| `make eco-bench`, `make eco-bench-unpatched` | the ECO configuration's lock, design and bench checks on the patched copy; the patched bench on 1.1's RTL, which must fail |
| `make eco-lef-check eco-rtl-equiv eco-scan-sim eco-picture` | the ECO'd abstract against 1.1's, the ECO's scope by equivalence, the scan flush, the picture of the ECO region |
| `make eco-vt-all eco-cells-all eco-no-256x128 eco-channels-all eco-flat-timing eco-clock-skew eco-four-state` | the own checks on the ECO'd top |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, stand-alone constraints and a manifest for each level (the ECO'd top; `RELEASE=1.1` for 1.1's), with their checks |
| `make bank-scan-sim`, `make top-scan-sim` | flush every scan chain of the routed netlists |
| `make vt-all cells-all no-256x128 channels-all` | own target checks over all levels |
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make bank-picture bank-routed-picture top-picture top-routed-picture` | pictures of the layouts in build/ |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The release runs used `make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10
TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release` (88 minutes of steps in r27 for 1.1, 3 hours in r30
for 1.2, of which the ECO'd top's sign-off took 88 minutes) and then
`make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4`; the layouts repeat exactly only at a
fixed thread count.

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
