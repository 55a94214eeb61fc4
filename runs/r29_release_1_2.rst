Run r29: release run of 1.2 (not finished)
==========================================

A clean clone of commit ``d40148c`` with an empty build folder, advanced to ``37c5a94`` (the ECO
stage makes its log folder) before any ECO step ran, then::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10 TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release
    make eco-gds eco-views && make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

The hand-off ran beside the 1.1 top's sign-off. The session ended while the ECO'd top's sign-off
was running, so release 1.2 is not signed off: the steps ``eco-signoff`` and the own checks after
it did not finish in this run.

Results that finished
---------------------

- ``bank-signoff``: ``SIGNOFF PASS dca_bank: 28 passed`` with ``--release``, record 14 of 14.
- ``top-signoff`` (release 1.1's top): ``SIGNOFF PASS dca_top: 30 passed`` with ``--release``,
  record 17 of 17. Its final DEF is byte for byte run r27's.
- Own checks on 1.1: vt-all, cells-all, no-256x128, channels-all, flat-timing (setup +44.2 ps at
  SS, hold +3.9 ps at FF), clock-skew (571.6 ps, 79.9 ps), four-state: all passed.
- ``eco-gds``, ``eco-views``, ``eco-lef-check`` (the ECO'd abstract equals 1.1's),
  ``eco-rtl-equiv`` (32 points differ, the bits of ``WRITE_COUNT``, none undecided),
  ``eco-scan-sim``: all passed. The ECO'd final DEF is byte for byte the one of the working tree
  (run r28's kept layout).
- ``eco-signoff`` with ``--release``, as far as it ran: lock, placement, size, structure, grid,
  design, frozen (8 of 8) and equiv passed; the rest had not reported.
- ``make handoff``: both manifests 17 of 17; the top is the ECO'd one (its GDS equals the ECO's
  final GDS); stand-alone constraints matched on 2,545 ports to 0.000 ps in both modes at SS, TT and
  FF (hold at FF +4.4 ps in ``func``), and the copy with one port delay moved by 2 ps failed, as it
  must.

On the same layout in the working tree: placed cells 119,590 over all levels (56 added by the
ECO), SLVT 2.4%.
