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

Release 1.4 repairs five rules of the interface specification that release 1.3 broke, and times
the scan enable in sign-off:

- An open write entry closes once its byte mask is full, however many beats filled it, at the
  time the interface specification states (section Requests sent for NIC requests); in run r34's
  bench its RdOwnNoData left 19 to 20 cycles after the filling beat, 15 after a single full beat.
  Its B responses and the later ones no longer wait for the close timer or for ever.
- H2D data is judged by its arrival against the GO-Err of its request: data before the GO-Err is
  discarded without a log, data after it is logged and changes nothing, and an entry freed by a
  GO-Err never takes the old request's data.
- The AR port takes a read only when it can issue within the read-hit bound, so an accepted hit
  never waits behind a read that can neither issue nor park.
- After a GO-Err only the bursts with a beat in the refused entry get SLVERR.
- ERRLOG counts unexpected messages in the order of their handshakes (snoop, response, data within
  one cycle).
- The shift mode leaves `scan_en` free at both levels, so that its tree to every scan-mux select
  and clock-gate test enable is timed against the 5 ns shift budget with an early 0.

Each repair has a test in the bench that fails on the RTL before it (`make bench-unmended`, five of
five). The repairs change the top's RTL only. The top is laid out again from the RTL, with a hold
pass on the open tool's extraction after the route (in both modes), and the spare stage of release
1.3 runs on both levels' routed databases. The partition is built by the same flow from the same
RTL as in release 1.3, and its sign-off figures (cells, area, wire length, power, setup and
functional hold) equal 1.3's. Release 1.2's change to `WRITE_COUNT` now stands in `rtl/`,
`model/` and `tb/`; its ECO patches and scripts (`eco/`,
`flow/dca_top/eco.tcl`, `eco_image.tcl`, `signoff/dca_top_eco.toml`) stay in the tree outside the
build and CI, and run at commit `ec393f3`.

Release 1.4 is signed off. Its release run, r34, built every layout and the hand-off from a clean
clone of `2187d28` with an empty build folder, advanced the clone to `6411be0` (the record rows of
run r33, the flat timing's measure of the scan-enable tree and documents) and ran `make signoff`
with the release bars. It ended SIGNOFF PASS on both levels (`signoff/dca_bank_spare.toml` and
`signoff/dca_top_spare.toml`, each with its `[frozen]` table against its level's routed start and
its goals), with the project's own checks passing and the hand-off views and spare-cell maps
written and checked. Release 1.4 is commit `6411be0`, and the figures below come from run
r34 unless stated.

Since release 1.4 the interface specification states when a write entry whose mask several beats
fill closes, and which later beats of its line merge into it, as the RTL does. The bench's
`mask_close_merge_window` case holds that rule (run r35, commit `14bc548`, with coverage and
mutants equal to r34's). New bench cases then caught four of the five top mutants that release 1.4
left without a better test (runs r36 at `60dbac9` and r37 at `b2fd2e6`), and the fifth was shown
unreachable. The top's mutants rose to 29 of 30 and 18 of 20, with coverage and the bench figures
unchanged. The RTL and the layouts are release 1.4's.

`make signoff` builds both levels from the RTL to GDS, puts the spare cells into both routed
databases, and signs off both levels with the project's own checks on those layouts. Release 1.3
is commit `57745de` (run r32), release 1.2 is commit `b4c0292` (run r30), release 1.1 is commit
`8e12b50` (run r27) and release 1.0 is commit `fe848e2` (run r24). The repository holds no release
tag: the tags `v1.0` to `v1.4` are to be made where releases are published (`git tag -a v1.3 57745de`
and so on). Each stays buildable: a fresh clone, `git checkout` of its commit and its `make signoff`
rebuild a release with an empty build folder.

The RTL was frozen at commit `6d32be0`. Since then it has changed by release 1.2's patch and by
release 1.4's five repairs, each for a failing test. The outline is 400.248 x 285.660 um (114,335
um2, 1.40 to 1, wide side north), within the 114,347 um2 set at RTL freeze, with the four partitions
mirrored so that every pin group faces the crossbar and a strip of top area along the east edge.
[runs/runs.rst](runs/runs.rst) lists every run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Clock | 800 MHz (1.25 ns), 38 ps setup and 8 ps hold uncertainty | met at SS, TT and FF in `func`; `shift` at 100 MHz | slack, r34 |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +5.0 ps (`scan_in[0]`, as 1.3), top +56.6 ps (`func`, from `cxl_h2d_req_valid`; 1.3: +60.5 ps) | slack, r34 |
| Hold at SS and FF | slack >= 0 | bank +6.8 ps at SS, +5.3 ps at FF (`shift`, from `scan_en`; `func` +5.7 ps); top +23.6 ps at SS, +5.1 ps at FF (1.3: +14.3 ps, +5.0 ps) | slack, r34 |
| Scan enable | 5 ns input budget in `shift`, early 0 | setup +3.77 ns at SS (top), +4.48 ns (bank); port to pin 147.7 to 1,231.4 ps over both levels at SS | slack, spare-flat-timing, r34 |
| Flat timing over both levels | slack >= 0 | setup +52.5 ps at SS, hold +5.2 ps at FF (`func` and `shift`, the sign-off's parasitics of both levels) | spare-flat-timing, r34 |
| SLVT share | at most 35% of cells | top 4.9%, bank 0.1%, all levels 2.7% | spare-vt-all, r34 |
| Core clock insertion | at most 600 ps | 579.9 ps at SS, 368.1 ps at FF, over 26,851 clock pins of all five instances | spare-clock-skew, r34 |
| Core clock skew | at most 100 ps, planned SRAM offsets included | 73.6 ps at SS, 50.5 ps at FF | spare-clock-skew, r34 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.185% (VDD); top 1.432% (VDD), 1.330% (VSS) | ir, r34 |
| Read hit latency | at most 10 cycles, 9 uncontended | 9 cycles; at most 10 in the read-acceptance cases | bench's workload and second_review runs, r34 |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | bench's workload run, r34 |
| Repairs | each repair's test fails on the RTL before it | 5 of 5 | bench-unmended, r33 |
| No fakeram_256x128 | none in any netlist or layout | none | spare-no-256x128, r34 |
| Outline | about 1.4 to 1, at most 114,348 um2 | 400.248 x 285.660 um, 1.401 to 1, 114,335 um2 | spare-channels-all, r34 |
| Plain channels | at most 12 um | 10.818 um, no rows | spare-channels-all, r34 |
| Placed cells | about 112,000; release 1.1 at most 120,000 functional | 122,001: 120,598 functional (top 66,062, bank 13,634 x4) and 1,403 spare and tie (top 667, bank 184 x4); planned 122,224 functional | spare-cells-all, r34 |
| Spare cells | clusters at most 50 um apart over the logic | 8 clusters a partition, 29 at the top, at most 36.1 um apart; every logic cell within 32.5 um of one | the stage's report, r34 |
| Spare stage size | cells added at most spare, tie and 20 hold cells; none moved, resized or removed | bank 184 (bound 204), top 667 (bound 687); 0 moved, resized or removed; 55 and 443 nets rerouted, all but one of the top's traced | frozen and goals, r34 |
| Frozen | ports, pins, pin order, outline, placement, clock tree, logic (spare cells excepted); the top's M8 and M9 | 0 changes in each | frozen, r34 |
| Abstracts and supply | LEF and pins of both levels as release 1.1's | equal line for line; supply wiring unchanged by the spare stage | spare LEF and grid checks, r34 |
| Synthesized top cells | at most 104,000 | 52,304 without buffers and ties | size, r34 |
| Coverage | 90% of lines and branches | top 98.7% / 97.5%, bank 100% / 100% (its own bench) | coverage, r34 |
| Mutants | 85% (70% in control logic) | top 29 of 30, 18 of 20 (r37; 26 and 17 in r34); bank 27 of 30, 19 of 20 (its own bench, r34) | mutants, r37 |
| Power (estimate) | release 1.1: not above 1.0's 258 mW | top 257.71 mW with the four partitions, bank 46.92 mW, TT, workload run | power, r34 |

Closed:

- The five repairs above, each with its test inside the bench's twelve runs and on its own
  (`+test=mask_close`, `h2d_order`, `read_accept`, `burst_error`, `errlog_order`), and
  `make bench-unmended`, which runs the five alone on the RTL before the repairs and passes only if
  each fails there.
- The interface specification states when a write entry whose mask several beats fill closes, and
  `mask_close_merge_window` checks that a beat of the line up to four cycles after the filling
  beat merges and one five or more cycles after it takes a new entry. The case failed on a copy of
  the RTL that closes the entry one cycle later (r35).
- `scan_en` is timed in sign-off at both levels in `shift`, and the flat timing reports its tree
  from the port to the latest and earliest scan-mux select or test enable of both levels (it fails
  when `scan_en` reaches no pin, shown with `scan_en` held in a copy of the constraints). The top's
  hold pass pads the scan-enable pins under 5 ps in the shift mode's constraints: six ends of a
  layout of release 1.3's function missed by up to 4.7 ps at FF, and none in the released layout
  was under the margin.
- The top's route ends with a hold pass on the open tool's extraction (`flow/top.mk`, section Hold
  pass), release 1.2's hold script made a stage of the flow, since the route repair judges hold on
  the router's extraction, which read up to 5.5 ps better.
- Both levels reach GDS with a clean route. The top's chains 0 to 7 enter each partition straight
  from their scan-in ports, so equivalence and the RTL comparison cover every partition input, and
  the scan shift simulation flushes every chain on the routed netlist.
- The outline is 1.40 to 1 within the area set at RTL freeze. The partitions' pins all lie on M3,
  so the east column is mirrored and every pin group stands next to the crossbar.
- Slew, load and the last timing are repaired on the extracted detailed route by a scripted stage
  (`flow/route_eco.tcl`), in place of a 20% slew margin at placement.
- The hand-off views of both levels (`make handoff`), with stand-alone constraints checked against
  the project's to 1 ps on every port, the no-256x128 check on every handed-off view, and the
  spare-cell maps.
- The spare stage: clusters legalised into free sites within 8 um of their anchors with every start
  cell locked, tie nets routed incrementally, and start and result timed on the same extraction.
  The floorplan and scan check names the spare flops and fails on any other flop off its chain
  (shown on a copy with one flop taken off), and the abstracts, pins and supply wiring of both
  levels are unchanged by it.

Open, or passed with a note (nothing stands in [signoff/pending](signoff/pending)):

- The placed total is 122,001 cells: 120,598 functional, 7.7% above the requirements' estimate of
  about 112,000, whose logic estimate (40,000 cells) the synthesized logic exceeds, and 1,403 spare
  and tie cells. The functional total is 1.3% under the plan's derivation (122,224) but 598 cells
  over release 1.1's goal of 120,000, by the repairs' logic and the top's hold pass.
- The repairs added 1.3% of the top's synthesized area, which no longer fitted the outline set at
  RTL freeze at the band utilization of 24%. The outline is unchanged and the band is judged at 25%
  (`flow/dca_top/config.mk`); the global route's overflow is as before and the route is clean.
- The untimed reference model in `model/`, which its own self-test runs and the bench does not use,
  closes a write entry as soon as several beats fill its mask and opens a new entry for beats of
  the line that the design merges into it. The design's rule is the interface specification's
  (section Requests sent for NIC requests), which `mask_close_merge_window` checks.
- The RdOwn data issued before its GO-Err reaches the merge macros one cycle before a new beat can
  write the freed entry. This margin has no assertion of its own; the bench's cases of data around
  a GO-Err cover it.
- A change of `close_timer` applies to entries taken after it, except an entry taken in the first
  cycle after the CONTROL write, which gets the old value's deadline (the interface specification
  states it).
- The SRAM timing views are typical only and derated by 10%: every timing and power figure that
  passes through an SRAM is an estimate.
- The hand-off's SPEF files of SS, TT and FF carry the same nominal RC, because both levels' views
  are extracted with the same process corner and the kit's one set of extraction rules. The
  requirement of parasitics at both corners is met only in that sense.
- The DRC of the sign-off command samples windows. The kit has no LVS deck: the layout's metal and
  vias were traced to the cells' pins, and the partition is traced to its pins at the top.
- Equivalence and the RTL comparison run with `scan_en` at 0; the chains are covered by the scan
  shift simulation on the routed netlists.
- Thin margins: the top's hold at FF is +5.1 ps, the partition's +5.3 ps (from `scan_en` in
  `shift`), and the top's drop on VDD is 1.432% of its 1.5% share.
- The partition's frozen table keeps no layer: its rails and straps share M1, M2 and M5 with
  signal wires, which the router moved to make way for the tie nets. The supply nets' special
  wiring is compared by `make bank-spare-grid-check` in its place. The stage's own check for start
  cells that moved has not been seen to fail; the sign-off's frozen placement check and the goals
  judge the same.
- The spare flops' clocks are tied. A fix that uses one joins it to a leaf, which in the
  partition's lower row lies 32.5 um and 41.0 um from two clusters, and stitches it into a chain.
- The record rows of both sign-off configurations were written by runs of their own (r33) before
  the release run, which refuses `--record`.
- Of the top's 443 nets that the spare stage rerouted, `scripts/def_net_changes.py` traces 442; one
  is not traced.
- Surviving mutants that no test reaches are listed with their reasons in the plan, section
  Verification. The held-entry rounds that catch the mask check's grant of table entry 14 do not
  assert which entries wait together, so a timing change in the table could move them off that
  entry without a failing case (run r37).
- CI runs the bench, coverage and mutants, the check cases, the partition to placement and the
  top's synthesis. `.ci/run` with an empty HOME passed 4 of 4 in 38.0 minutes at `b2fd2e6` on a
  clean clone (run r37).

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
| `make bench-unmended` | each repair's test alone on the RTL before the repairs (from the history, outside CI); passes only if each fails |
| `make check-cases` | the floorplan and placed-cell checks on inputs that each rule must refuse |
| `make bank-ci`, `make top-ci` | each level's flow through placement and its checks |
| `make bank-gds bank-views`, `make top-gds top-views` | each level to GDS and its views (the top's route with its hold pass) |
| `make bank-signoff`, `make top-signoff` | each level's whole sign-off before the spare stage (`SIGNOFF_ARGS=--release` for the release bars) |
| `make signoff` | both levels from a clean checkout to GDS, the spare stage at both levels, the sign-off of both levels with spare cells and the own checks on those layouts |
| `make bank-spare bank-spare-gds bank-spare-views`, `make top-spare top-spare-gds top-spare-views` | the spare stage on each level's routed database, its GDS and views (`-survey` targets report the tiles and anchors alone) |
| `make bank-spare-signoff`, `make top-spare-signoff` | the whole sign-off of each level with spare cells (`signoff/dca_bank_spare.toml`, `signoff/dca_top_spare.toml`), the partition first |
| `make bank-spare-lef-check top-spare-lef-check bank-spare-grid-check top-spare-grid-check` | the abstracts with spare cells against those without, the supply wiring against each start |
| `make bank-spare-floorplan-check top-spare-scan-check bank-spare-scan-sim top-spare-scan-sim` | the scan checks with the spare flops named, each also on a copy with one flop off its chain; the scan flush of the netlists with spare cells |
| `make spare-vt-all spare-cells-all spare-no-256x128 spare-channels-all spare-flat-timing spare-clock-skew spare-four-state` | the own checks on the layouts with spare cells |
| `make spare-pictures` | each level's layout with its spare cells highlighted |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF named for the three corners but with one nominal RC, stand-alone constraints, the spare-cell map and a manifest for each level, with their checks |
| `make bank-scan-sim`, `make top-scan-sim` | flush every scan chain of the routed netlists |
| `make vt-all cells-all no-256x128 channels-all` | own target checks over all levels |
| `make flat-timing clock-skew` | timing, insertion and skew across both levels |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make bank-picture bank-routed-picture top-picture top-routed-picture` | pictures of the layouts in build/ |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The release run used `make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10
TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release` and then
`make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4` (in run r34 the 25 steps of `make signoff` took 76.7 minutes with the layouts already built, the sign-offs 335 s and 4,153 s; the build targets ahead of it took about 19 minutes in the same clone); the layouts repeat
exactly only at a fixed thread count.

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
