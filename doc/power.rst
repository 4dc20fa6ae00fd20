crossbill-upc power notes
=========================

The core takes its supply from four VDD and four VSS pads, one pair near the
middle of each side. Rings and straps on TopMetal1 and TopMetal2 carry it to
Metal1 rails in the rows and to Metal5 stripes over the SRAMs. The
specification limits the static drop to 2% of 1.08 V, 21.6 mV a rail, at 1.25
times the heaviest of three loads: BIST on all eleven macros, scan shift, and
back-to-back cells.

Loads
-----

``make load-comparison`` measures the loads on the final database at the slow
corner (1.08 V, 125 C), because the drop limit is 2% of its supply.
The testbench's BIST and workload runs are simulated on the final netlist in
Verilator, with every standard cell built from its Liberty function and the
kit's models for the SRAMs and pads. Each run's switching activity is written
as SAIF over the window in which it carries its load:

* BIST, from the rise of BIST_EN at the macros to its fall, 98.8 us or 10,247
  core cycles of March C- on all eleven macros at once;
* the workload, over the testbench's own throughput window, from the first to
  the last cell that its sustained-rate figure counts, 81.8 us of cells back to
  back at the line rate.

OpenSTA then gives the power of each window with the parasitics extracted from
the routed wires. There is no simulation of scan shift yet, so its load is
estimated. Every register output and every scan input changes on half of the
20 MHz shift cycles, the other inputs stand still, and OpenSTA carries the
activity on through the logic that they feed, the SRAM pins included.

The pads draw mostly from the I/O supply, and sign-off's drop analysis leaves
their current out, so the loads are ranked by the power of the core alone.

.. list-table:: Loads at the slow corner
   :header-rows: 1

   * - load
     - mode
     - activity
     - core (mW)
     - of which SRAMs (mW)
     - pads (mW)
   * - BIST
     - bist
     - BIST run, 98.8 us
     - 49.6
     - 26.1
     - 11.2
   * - back-to-back cells
     - func
     - workload run, 81.8 us
     - 31.9
     - 7.2
     - 41.3
   * - scan shift
     - shift
     - estimate
     - 24.7
     - 9.3
     - 16.4

BIST is the heaviest load on the core grid, 1.55 times the traffic. Every
macro is accessed in every core cycle, against about one cycle in eight in
traffic, and the SRAMs' share rises from 7.2 to 26.1 mW. The clock trees and
the registers draw about 22 mW in both runs, because the clocks run whatever
the data does. With the pads counted the workload is the larger, 73.2 mW
against 60.8 mW, because the cell bus drives the 5 pF board load at the line
rate. That current is the I/O supply's.

The script fails when a run fails on the netlist, when less than 95% of the pins
get their activity from the run, when the sign-off window is not inside BIST,
or when BIST is not the heaviest load.

Sign-off load
-------------

Sign-off's power and ir checks take the BIST run, mode bist, at the slow
corner, and count activity from 435.0 us to 533.7 us of the run, inside the
interval in which BIST_EN is high (434.93 to 533.76 us). Without the extra
quarter, sign-off's power check gives 61.1 mW for that window, 11.2 mW of it
in the pads, which leaves 49.9 mW for the core, within 0.4% of the
comparison's figure. The factor of 1.25 is applied to that core power, P.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - P, BIST core power
     - 49.9 mW
   * - 1.25 P, the load the drop is judged at
     - 62.4 mW
   * - 0.25 P, the extra quarter
     - 12.5 mW
   * - 0.25 P / 11, added on each SRAM
     - 1.13 mW

Sign-off can add power only to macros, as a figure for every instance of a
macro (power.macro_mw), so the extra quarter is shared equally among the
eleven SRAMs. That puts it in the block of macros in the middle of the core,
where the drop is largest, rather than spread over the cells.

The feed points are the grid stage's, one point on each core ring level with
the middle of each VDD or VSS pad, so that the grid is fed from those eight
pads alone. The stage writes them to ``reports/grid_sources.toml``, and the
sign-off configuration repeats them, since it cannot read a file that only the
flow makes. ``make check-physical`` fails when the two differ.

Supply current density
----------------------

The technology LEF gives each layer an average current limit, in mA per um of
width on a metal layer and in mA per cut on a via layer.

.. list-table::
   :header-rows: 1

   * - layers
     - limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA a cut

Sign-off's ir check solves the grid at the sign-off load and writes the
current of every grid segment, but does not judge it. ``make check-physical``
reads those currents for VDD and VSS. It finds the width of each wire segment
in the database, from the widest shape that holds both ends (a grid wire, a
via's metal or a cell's or macro's supply pin), and the cut count of each via
segment from the via under it, and fails on any segment over its limit, and on
any that it cannot place on a shape of the net.

At the sign-off load the densest segments are Metal1 rails near the middle gap
between the macro columns, where the drop is largest too.

.. list-table:: Drop and current density at 1.25 times the BIST load
   :header-rows: 1

   * - net
     - largest drop
     - densest segment
     - share of its limit
     - densest via
   * - VDD
     - 5.94 mV (0.55%)
     - Metal1 rail, 0.25 mA/um
     - 25%
     - TopVia1, 0.16 mA a cut (12%)
   * - VSS
     - 5.25 mV (0.49%)
     - Metal1 at a cell pin, 0.21 mA/um
     - 21%
     - TopVia1, 0.14 mA a cut (10%)

No segment carries more than a quarter of its limit, and the largest drop is
under a third of the 21.6 mV allowed.

What was run
------------

``make load-comparison`` and ``make check-physical`` ran on the final database
of the second back-end pass (runs/back_end_second_pass.rst), and sign-off's
power and ir checks in its full run on that database. The sign-off figures of
the previous section (61.1 mW, 49.9 mW for the core) come from the database
before it, whose repair stage differs; on that database the supply pins of the
101 dont-touch cells were connected in a copy, which the finish stage now does
itself. The SRAMs' power comes from the kit's Liberty access energies, and the
scan shift load is an estimate in any case. Glitches are not counted, since
the simulation has no cell delays.
