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
corner (1.08 V, 125 C), because the drop limit is 2% of its supply. Each load
is simulated on the final netlist in Icarus, with the kit's models for the
cells, SRAMs and pads, and the part's nets and cell pins are written as VCD
over the window in which it carries its load:

* BIST, from the rise of BIST_EN at the macros to its fall, 98.8 us or 10,247
  core cycles of March C- on all eleven macros at once;
* the workload, over the testbench's own throughput window, from the first to
  the last cell that its sustained-rate figure counts, 81.8 us of cells back to
  back at the line rate;
* scan shift, one whole load of random bits through all eight chains, as
  many shift cycles as the longest chain has flops (377 or 18.85 us at 20 MHz
  on run D, 383 or 19.15 us on build I).

The BIST and workload windows come from the testbench's ``bist`` and
``workload`` runs. The testbench runs in Verilator only (Icarus 13 takes the
first branch of its case on the test name, whatever the test), so each run is
made whole there first, on the same netlist with every standard cell built
from its Liberty function, and must pass. It records every pin of the part up
to the end of its window, and Icarus plays the recorded pins back onto the
netlist. The replay compares the part's outputs with the recorded ones 1 ns
after every change from the end of the first reset on, and its own BIST_EN
edges with the recorded window, so that a replay that has drifted from the
testbench run fails rather than giving the wrong activity.

Scan shift is the waveform of the scan shift simulation (Test description,
Shift and capture at 20 MHz): one 50 ns tester clock on both clock pins, with a
PRBS-15 stream on every scan input. The window opens after the first 377
cycles, once every flop holds a random bit rather than its reset value, and
ends 377 cycles later, 5 ns before a rising edge in both cases. The SRAMs'
clocks run during shift, and their enables come from logic that scan flops
feed, so the macros are accessed at random, as they would be under a tester's
random fill.

OpenSTA reads each VCD under the load's own mode (bist, func or shift) and
gives the power of the window with the parasitics extracted from the routed
wires. Every cell pin of the design is in the VCD, so nothing is propagated
from default activities.

The pads draw mostly from the I/O supply, and sign-off's drop analysis leaves
their current out, so the loads are ranked by the power of the core alone.

.. list-table:: Loads at the slow corner, run D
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
     - 48.4
     - 26.1
     - 11.1
   * - back-to-back cells
     - func
     - workload run, 81.8 us
     - 30.5
     - 7.2
     - 41.3
   * - scan shift
     - shift
     - scan shift simulation, 18.85 us
     - 17.9
     - 8.7
     - 10.3

BIST is the heaviest load on the core grid, 1.59 times the traffic. Every
macro is accessed in every core cycle, against about one cycle in eight in
traffic, and the SRAMs' share rises from 7.2 to 26.1 mW. The clock trees and
the registers draw 22 to 23 mW in both runs, because the clocks run whatever
the data does. With the pads counted the workload is the larger, 71.7 mW
against 59.5 mW, because the cell bus drives the 5 pF board load at the line
rate. That current is the I/O supply's. Scan shift is the lightest load,
because the tester clock of 20 MHz is a fifth of the core clock, even though
every flop toggles with the random fill.

The script fails when a run fails on the netlist, when a replay differs from
its testbench run, when less than 95% of the pins get their activity from the
VCD, when the sign-off window is not inside BIST, or when BIST is not the
heaviest load.

Bad inputs
~~~~~~~~~~

``make load-comparison-cases`` (``scripts/load_comparison.sh --cases``) runs
the replay's output comparison and the last three checks once each on a bad
input from ``tests/cases``, after a full comparison, whose replay model and
BIST window it takes. It fails if a check passes. On the final database of
run D:

.. list-table::
   :header-rows: 1

   * - input
     - fault
     - output
   * - ``loads_replay_flipped``
     - the first 3 us of the BIST run's pins, with one bit of ``cell_data_o``
       flipped in the recorded outputs at 2,501.27 ns, which the replay finds at
       its compare 1 ns later
     - ``REPLAY outputs compared 389, differing 1``
   * - ``loads_few_pins.vcd``
     - a shift window with the part's ports but none of its cells' pins
     - ``shift: only 0.1% of 84454 pins have activity from
       tests/cases/loads_few_pins.vcd``
   * - ``loads_window_shifted.toml``
     - sign-off's power window 2 us later, past the fall of BIST_EN
     - ``FAIL sign-off power window 437000 to 535700 ns is not within BIST,
       434925.371 to 533758.287 ns``
   * - ``loads_shift_heaviest.tsv``
     - power lines in which scan shift has 51.2 mW in the core
     - ``FAIL the heaviest load is shift, not the BIST run that sign-off
       takes``
   * - ``loads_factor_short.json``
     - sign-off figures without the extra quarter (49.57 mW of core power)
     - ``FAIL sign-off judges the drop at 49.57 mW of core power, under 1.25
       times ...``

Sign-off load
-------------

Sign-off's power and ir checks take the BIST run, mode bist, at the slow
corner, and count activity from 435.0 us to 533.7 us of the run, inside the
interval in which BIST_EN is high (434.93 to 533.76 us). The factor of 1.25
is applied to the larger of sign-off's own BIST core power and the
comparison's, P, and the sign-off configuration adds the extra quarter as
macro power, the same on each of the eleven SRAMs.

.. list-table:: The load the drop is judged at, build I
   :header-rows: 1

   * - quantity
     - value
   * - P, BIST core power (load comparison)
     - 49.84 mW
   * - sign-off's BIST core power before the extra quarter
     - 49.57 mW
   * - 1.25 P, the load the drop must be judged at
     - 62.30 mW
   * - needed on each SRAM, (62.30 - 49.57) / 11
     - 1.16 mW
   * - added on each SRAM by the sign-off configuration
     - 1.25 mW, 13.75 mW in all
   * - core power at which the drop is judged, 49.57 + 13.75
     - 63.32 mW

Up to build I the configuration added 1.13 mW a macro, set as 0.25 P / 11
from an earlier database with 49.9 mW of BIST core power. Since sign-off's
own BIST figure is a little under the comparison's, that judged build I's
drop at 62.00 mW, under 1.25 P. The extra 0.09 mW a macro over the need
leaves room for a later database. ``make load-comparison`` now reads
sign-off's power figures and fails when the core power it judges, its total
less the pads, is under 1.25 P. On build I's sign-off figures it fails::

    FAIL sign-off judges the drop at 62.00 mW of core power, under 1.25 times 49.84 mW (62.30)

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

At the sign-off load the densest segments are Metal1 rails in the rows near
the east feed point of VDD and the west feed point of VSS. The largest drop is
in the middle of the core, where the current has furthest to go.

.. list-table:: Drop and current density at 1.25 times the BIST load, run D
   :header-rows: 1

   * - net
     - largest drop
     - densest segment
     - share of its limit
     - densest via
   * - VDD
     - 4.80 mV (0.44%)
     - Metal1, 0.195 mA/um
     - 19%
     - TopVia1, 0.163 mA a cut (12%)
   * - VSS
     - 4.29 mV (0.40%)
     - Metal1, 0.185 mA/um
     - 19%
     - TopVia1, 0.133 mA a cut (9%)

No segment carries more than a fifth of its limit, and the largest drop is
under a quarter of the 21.6 mV allowed.

What was run
------------

The figures above are from run D, the release build of 1.0.1 (closure record
for release 1.0.1), except those that name build I (closure record of the RTL,
constraint and check repairs): ``make load-comparison``, ``make load-comparison-cases``
and ``make check-physical`` as ``make signoff`` runs them after the sign-off
command, and sign-off's power and ir checks in that command's run, all on the
same final database. The comparison took about 15 minutes on four threads,
most of it in the replay of the workload run's first 845 us. The SRAMs' power
comes from the kit's Liberty access energies. Glitches are not counted, since
the simulations have no cell delays beyond the 100 ps at the flop outputs. The
fast corner was not analysed.
