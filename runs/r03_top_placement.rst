r03 and r04: top placement
==========================

The top was placed with the bank's abstract at full size: four dca_bank partitions (R0 in the
south, MX in the north, a 10.8 um plain channel between the columns), the nine fakeregfile_64x64
merge macros in one row at the band centre, and the top's logic in the band.

r03 used the first synthesis of the top (32 table entries, 58,834 cells against the planned
16,000). Its worst paths came from the pins:

::

    Startpoint: rst_n (input port clocked by clk)  Endpoint: u_bank1  -288.45 slack (VIOLATED)
    Startpoint: u_bank3  Endpoint: scan_out[6] (output port clocked by clk)  -298.95 slack (VIOLATED)

rst_n went from the south-west pin straight into every partition, whose own view asks 408 ps of
setup on it. rst_n is now registered at its pin and again beside each partition. The table was
set to 24 entries, the smallest size the specification allows, which brought the top to 52,295
cells. The band was opened to 35% utilization at the floorplan, because 45% did not pass the trial
global route with the real bank abstract.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Die (um2)
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - r03
     - 75,863
     - 107,087
     - -307
     - -44,100
     - rst_n to u_bank1
   * - r04
     - 67,991
     - 104,667
     - -178
     - -6,956
     - hr_entry to u_prt.e_state

r04 still misses the 62 ps target. Its worst paths are inside the table (the host-result entry
decode into the entry states, about 28 levels) and scan_in[6] into u_bank3, which the functional
mode times against the 625 ps budget of every port. The band cut count on M4 and M6 alone shows 52
of 75 cuts over their tracks; the trial route, which also uses M2, M3, M5 and M7, reported that the
design will route. Both are open.
