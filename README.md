# Glenbrook-DCA

Glenbrook-DCA is the snoop-filtered write-through device cache agent of a SmartNIC. It caches host
memory for the NIC over CXL.cache, keeps every line clean and writes NIC data through to the host.
The NIC side is a 512-bit AXI4 slave and the host side is the CXL.cache channel set with 64-byte
data. The block is built in ASAP7 at 800 MHz as a top level (`dca_top`) and four identical bank
partitions (`dca_bank`, 16 KB of 4-way data each), with 45 SRAM macros: eight fakeram_256x64 and
one fakeram7_64x256 in each bank and nine fakeregfile_64x64 at the top. No fakeram_256x128 is used.

![dca_top after global placement](runs/dca_top_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/runs.rst).

## Status

The design is not signed off. The figures below come from the runs named beside them, on the
commits named in [runs/runs.rst](runs/runs.rst); the bench figures come from the bench on the RTL
of the commit that adds this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | slack >= 0 | bank +119.5 ps routed; top -207 ps at global placement | r07, r06 |
| Hold at SS and FF | slack >= 0 | bank +17.6 ps (SS), +8.3 ps (FF) routed; top not routed | r02, r07 |
| SLVT share | at most 35% of cells | bank 0.1% at placement; top not counted yet | r01 |
| Core clock insertion | at most 600 ps | bank's own 270 ps at SS; top tree not built | r02 |
| Core clock skew | at most 100 ps | bank 19 ps; top tree not built | r02 |
| Static IR drop | 2% per rail (0.5% a partition, 1.5% the top) | bank 0.209% on VDD and VSS; top not run | r02 |
| Read hit latency | at most 10 cycles | 9 cycles | bench, workload run |
| Hit throughput | at least 51 GB/s | 51.2 GB/s | bench, workload run |
| No fakeram_256x128 | none in any netlist or layout | none in the bank's netlists and DEF | CI, bank-no-256x128 |
| Placed cells | about 112,000 | 140,728: bank 18,206 routed (x4), top 67,904 at global placement | r02, r06 |

Closed:

- The bank partition reaches GDS. Its whole sign-off (run r07) passes 26 checks, among them every
  layout, timing, power, DRC, LVS, coverage and gate-simulation check; only its mutant draw (22 of
  30) is open. Its figures are recorded in runs/signoff.csv.
- The RTL of both levels, the reference model, both Murphi models, the testbench and the flows
  through placement exist at full size.

Open (each stands in [signoff/pending](signoff/pending) with its figure):

- The top misses setup at global placement by 207 ps (run r06). The placer spreads the band's
  control logic away from the macros and the CXL port, and the scan ports are timed in functional
  mode across the die; a placement region for the table, arbiter and crossbar comes next.
- The top's synthesized size is 51,767 cells against the 16,000 planned (24 table entries).
- The top has no clock tree, routing or GDS yet, and no whole sign-off.
- Bench runs that fail, and the bank's coverage and mutants, are listed in signoff/pending.

## Building and testing

The test command is

    make ci

It runs the bench on the RTL through the sign-off command, the bank's synthesis and flow through
placement with its early sign-off, equivalence and floorplan check, and the top's synthesis with
its early sign-off, and it prints one line a step and the count. Other targets:

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the top |
| `make bank-ci`, `make top-ci` | each level's flow through placement and its checks |
| `make bank-route bank-gds bank-views` | the bank to routing, GDS and hand-off views |
| `make bank-signoff` | the bank's whole sign-off |
| `make bank-scan-sim` | flushes a pattern through both scan chains of the routed bank |
| `make model` | the reference model's self-test and the two Murphi models (outside CI) |

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout with its Python module, Python 3, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
which also gives their versions and the step each one runs. `make model` needs the Debian
package rumur. Builds go to `build/`, which starts empty in a fresh checkout.
