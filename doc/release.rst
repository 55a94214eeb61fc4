=========================
Glenbrook-DCA release 1.0
=========================

Release 1.0 is the commit tagged ``v1.0``. Its release run is ``make signoff`` from a clean
checkout of that commit with the release bars (``signoff run --release`` on each level), then
``make handoff``; the run's record in ``runs/`` gives its verdicts, figures and wall time.

What is delivered
=================

- The RTL of ``dca_top`` and ``dca_bank``, one module per file, with the SRAM, clock-gate and
  synchronizer wrappers and the project's own SRAM models, the reference model and the two
  Murphi models.
- The testbench of the top and the partition's own bench, with the workload run that measures
  the read-hit latency and the hit throughput.
- The constraints of both levels in ``func`` and ``shift``, and the flow: synthesis, scan,
  floorplan, power grid, placement, clock tree, routing, the route repair stage and the views.
- The sign-off configuration of both levels in ``signoff/``, with the locked limits.
- The hand-off views of both levels from ``make handoff``, one folder a level under
  ``build/handoff/``: GDS, routed netlist with scan, LEF abstract, Liberty and SPEF at SS, TT and
  FF (each corner written in a session of its own), stand-alone constraints for each mode and
  corner, the platform script that removes fakeram_256x128 with its check, and a SHA-256 manifest.
- The plan, the interface specification, the integration notes and the design review in
  ``doc/``, and the run records in ``runs/``.

What stays open
===============

The sign-off figures and the open items are in the README and in the integration notes, section
Open items. Every timing and power figure through an SRAM rests on the typical-only SRAM views
and is an estimate.
