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

Release 1.2 is being made: an ECO on release 1.1's routed top narrows `WRITE_COUNT` to the W beats
that carry a strobe (the plan's section Release 1.2 ECO, runs r28 and r29). The RTL, model and bench
changes are patches in [eco/](eco/) that make applies to a copy under `build/eco`; `rtl/` and `tb/`
stay those of 1.1. `make signoff` now also builds and signs off the ECO'd top
(`signoff/dca_top_eco.toml`, with `[frozen]` and its goals); `make signoff SIGNOFF_STEPS="bank-gds bank-views
bank-scan-sim bank-signoff top-gds top-views top-scan-sim top-signoff vt-all cells-all no-256x128
channels-all flat-timing clock-skew four-state"` (the Makefile's `SIGNOFF_STEPS_1_1`) gives
release 1.1 alone, and `make handoff RELEASE=1.1` its hand-off.
Release 1.2 is not signed off: its release run r29 (commit `37c5a94`) passed the partition and 1.1
top with `--release`, the ECO's layout, abstract, equivalence and scan checks and its hand-off, but
ended before the ECO'd top's sign-off finished. The figures below are release 1.1's.

Both levels are signed off. Release 1.1 is commit `8e12b50`: its release run r27, `make signoff`
with the release bars from a clean clone of that commit and then `make handoff`, ended SIGNOFF PASS
on both levels, with the project's own checks passing and the hand-off views of both levels written
and checked. The figures below come from run r27. Release 1.1 cuts the hold and fanout buffers that
1.0 placed: the SRAMs are clocked ahead of the registers, the scan chains are ordered along the
clock tree, the partition's request inputs have an early budget, and the hold repair pads only what
still fails (runs r25 to r27, and the plan's sections on the SRAM clock schedule and timing
margins).

Release 1.0 is commit `fe848e2` (run r24). The repository holds no release tag: the tags `v1.0` on
`fe848e2` and `v1.1` on `8e12b50` are to be made where releases are published
(`git tag -a v1.0 fe848e2`, `git tag -a v1.1 8e12b50`). Both stay buildable: a fresh clone,
`git checkout fe848e2` (or `8e12b50`) and the `make signoff` command below rebuild a release with
an empty build folder.

The RTL is frozen at commit `6d32be0` and unchanged by 1.1, and `tb/` equals the locked testbench.
The outline is 400.248 x 285.660 um (114,335 um2, 1.40 to 1, wide side north), within the
114,347 um2 set at RTL freeze, with the four partitions mirrored so that every pin group faces the
crossbar and a strip of top area along the east edge. [runs/runs.rst](runs/runs.rst) lists every
run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns), 38 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in `func`; `shift` at 100 MHz | slack, r27 |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +5.7 ps (`scan_in[0]`; +61.7 ps from no scan port), top +61.0 ps (`func`, from a partition pin) | slack, r27 |
| Hold at SS and FF | slack >= 0 | bank +7.4 ps at SS, +5.7 ps at FF; top +5.7 ps at SS, +0.2 ps at FF | slack, r27 |
| Flat timing over both levels | slack >= 0 | setup +44.2 ps at SS, hold +3.9 ps at FF (`func` and `shift`) | flat-timing, r27 |
| SLVT share | at most 35% of cells | top 4.3%, bank 0.1%, all levels 2.4% | vt-all, r27 |
| Core clock insertion | at most 600 ps | 571.6 ps at SS, 350.5 ps at FF, over 26,655 clock pins of all five instances | clock-skew, r27 |
| Core clock skew | at most 100 ps, planned SRAM offsets included | 79.9 ps at SS, 44.3 ps at FF | clock-skew, r27 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.185% (VDD), 0.183% (VSS); top 1.432% (VDD), 1.331% (VSS) | ir, r27 |
| Read hit latency | at most 10 cycles | 9 cycles | bench workload run, r27 |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | bench workload run, r27 |
| No fakeram_256x128 | none in any netlist or layout | none | no-256x128, r27 |
| Outline | about 1.4 to 1, at most 114,348 um2 | 400.248 x 285.660 um, 1.401 to 1, 114,335 um2 | channels-all, r27 |
| Plain channels | at most 12 um | 10.818 um, no rows | channels-all, r27 |
| Placed cells | about 112,000; release 1.1 at most 120,000 | 119,534: top 64,998, bank 13,634 (x4); planned 122,224 | cells-all, r27 |
| Hold cells | release 1.1: a quarter of 1.0's 21,820 at most | 2,605 (top 1,321, bank 321 x4) | cell-classes, r27 |
| Synthesized top cells | at most 104,000 | 51,520 without buffers and ties | size, r27 |
| Coverage | 90% of lines and branches | top 99.3% / 98.4%, bank 100% / 100% (its own bench) | coverage, r27 |
| Mutants | 85% (70% in control logic) | top 29 of 30, 18 of 20; bank 27 of 30, 19 of 20 (its own bench) | mutants, r27 |
| Power (estimate) | release 1.1: not above 1.0's 258 mW | top 257 mW with the four partitions, bank 46.9 mW, TT, workload run | power, r27 |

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

Open, or passed with a note (nothing stands in [signoff/pending](signoff/pending)):

- The placed total is 119,534 cells, 6.7% above the requirements' estimate of about 112,000, whose
  logic estimate (40,000 cells) the synthesized logic (94,000) exceeds. The plan derives 122,224
  from the synthesized cells, the repeaters, the clock buffers and the hold cells left by the clock
  schedule; the total is 2.2% under that derivation.
- The SRAM timing views are typical only and derated by 10%: every timing and power figure that
  passes through an SRAM is an estimate.
- The DRC of the sign-off command samples windows: 42 of the partition's 209 and 238 of the top's
  1,189 ran in r27. The kit has no LVS deck: the layout's metal and vias were traced to the cells'
  pins, and the partition is traced to its pins at the top.
- Equivalence and the RTL comparison run with `scan_en` at 0; the chains are covered by the scan
  shift simulation on the routed netlists.
- Thin margins: the top's hold at FF is +0.2 ps (a scan step between two AXI request registers,
  which `func` times too), and its drop on VDD is 1.432% of its 1.5% share. The partition's hold at FF, +1.4 ps in 1.0, is +5.7 ps.
- Surviving mutants that no test reaches are listed with their reasons in the plan, section
  Verification.
- CI now runs the patched bench beside release 1.1's (`make benches`); `.ci/run` of `d40148c`
  passed 5 of 5 steps in 45.6 minutes with the two benches in sequence on a machine shared with run
  r29. Before, CI took 15 minutes on an idle machine of 15 cores at its stock settings (15.1 minutes, 4 of 4
  steps passed, `.ci/run` from a clean clone of commit `35613bc` with an empty home folder), and 30 to 32 minutes when layout and
  sign-off runs share the cores (`SIGNOFF_CORES=4`), against an aim of 20.

## Building and testing

The test command is

    make ci

It runs the bench, coverage and mutants on the RTL through the sign-off command, the floorplan and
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
| `make signoff` | both levels from a clean checkout to GDS, their sign-off and the own checks |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, stand-alone constraints and a manifest for each level, with their checks |
| `make bank-scan-sim`, `make top-scan-sim` | flush every scan chain of the routed netlists |
| `make vt-all cells-all no-256x128 channels-all` | own target checks over all levels |
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make bank-picture bank-routed-picture top-picture top-routed-picture` | pictures of the layouts in build/ |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The release runs used `make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10
TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release` (88 minutes of steps in r27) and then
`make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4`; the layouts repeat exactly only at a
fixed thread count.

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
