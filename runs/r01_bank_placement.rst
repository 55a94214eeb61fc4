r01: bank placement
===================

The first full-size placement of dca_bank from its synthesized netlist (10,717 cells, 3,760
registers, eight fakeram_256x64 and one fakeram7_64x256).

The outline came out at 181.3 x 106.1 um, set by the macro stack (42 um of data macros, a 10.8 um
register band and the 46.8 um tag macro) rather than by utilization, which is 49.3% from the
netlist and 50.2% after placement. The first try had the tag macro centred on the pin edge, as the
plan drew it. Its global route showed 17,323 overflows, because the macro blocked the horizontal
buses between the pin group and the output register. With the tag macro at the west end of the pin
edge, still nearest the pin edge and turned MY so that its pins face east, the overflow fell to 6.

.. list-table::
   :header-rows: 1

   * - Tag macro
     - GRT overflow
   * - centred on the pin edge
     - 17,323
   * - west end of the pin edge, MY
     - 6

::

    placement cells 13024, cell area 2184.1 um2, macro area 7174.0 um2, utilization 50.2%
    slow func setup worst slack 103.2 ps, TNS 0.0 ps, hold worst slack 20.8 ps
    fast func setup worst slack 361.0 ps, TNS 0.0 ps, hold worst slack 5.3 ps
    Startpoint: u_tag_buffer.select[0]  Endpoint: u_tag_buffer.g_entry[1].word[21]  103.18 slack (MET)

The tightest path is the tag write buffer's bypass select into a buffered word. Nothing misses the
target of 62 ps, so no RTL change followed.
