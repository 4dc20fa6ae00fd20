Back end, second pass
=====================

The second pass took the design from synthesis to a detailed route with no
violations. It followed the findings of the first pass: keep each hash way's
decoder beside its macro, get the global route to zero overflow, and repair
timing on the routed wires. Stages ran with the committed scripts at 4 threads
up to the clock tree and 8 threads from routing on.

Way decoders
------------

Each way's result registers (hit, connection, corrected, uncorrectable) are fed
by the SEC-DED decoder and tag compare from the registered macro word. The first
trial put each way's registers and their combinational fan-in into a fence in the
half of the channel that the macro's pins face. The global placer diverged on
every attempt::

   [INFO GPL-0019] Utilization:                   -15.570 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The regions' overflow stayed at 1.28 to 1.53 for 1,200 iterations, with a
negative utilization, even with the fences grown until they were 34% full. So
``flow/way_anchors.tcl`` now holds each way's 64 output registers beside the
macro pins that drive them, and its 13 result registers two rows further out,
while the global placer runs, and releases them for legalization afterwards.
The decoders then sit in the channel between the two rows of registers.

Middle gap
----------

With the anchors and the 100 um gap between the macro columns, the global
route did not converge. After 30 congestion iterations the router dropped a
non-default rule and started another 30, at about a minute each, and the run
was stopped. A three-iteration trial showed where the overflow was::

   Total          3559945        420215           11.80%             9 / 13 / 18603

Of 11,635 overflowing routing cells, 11,005 had no capacity: vertical wires
driven straight over the macro rows. The 630 others ran down the middle gap
(x 1,390 to 1,490 um) from channel 1 to channel 3. Only 134 nets cross the
rows of ways 1 to 3 and 86 the rows of the TAT and counter macros, so the
demand was modest, but the gap was full of cells and of the channel-to-channel
wiring. The rows leave 600 um of the core's width free, and
``MACRO_MIDDLE_GAP`` now gives 260 um of it to the gap, leaving 170 um margins.
The global route then converged in 9 iterations and one minute::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          760137        109024           14.34%             0 /  0 /  0
   Metal3          897463        144821           16.14%             0 /  0 /  0
   Metal4          842168         69020            8.20%             0 /  0 /  0
   Metal5         1058406         66583            6.29%             0 /  0 /  0
   Total          3558174        389448           10.95%             0 /  0 /  0

Timing through the stages
-------------------------

Worst setup slack of core_clk at the slow corner, functional paths:

.. list-table::
   :header-rows: 1

   * - stage
     - first pass, 100 um gap, no anchors
     - anchors, 100 um gap
     - anchors, 260 um gap
   * - placed
     - +1.212 ns
     - -0.247 ns
     - +0.279 ns
   * - after the tree, repaired
     - +0.499 ns
     - +0.108 ns
     - +0.233 ns
   * - global route
     - -8.513 ns
     - -1.439 ns (trial, 3 iterations)
     - -3.271 ns
   * - global route, repaired
     - repair stopped (DPL-0036)
     - stopped
     - -0.903 ns (4 endpoints)

The paths left after repair at global route were the host read mux from the
policer's connection register and the way 3 compare. The stage's own report on
the routed wires read +1.442 ns, so routing went ahead; that figure turned out
to be a placement estimate (see below).

Clock tree settings
-------------------

The register clocks spread by 0.72 ns (core_clk) and 1.01 ns (line_clk) at the
slow corner after the tree. The tree builder's options were tried on the first
pass's scan database, each row the spread of the register clock arrivals at the
slow corner in ns:

.. list-table::
   :header-rows: 1

   * - options besides clustering of 8
     - core_clk
     - line_clk
     - tck
   * - diameter 100 (committed)
     - 0.723
     - 1.009
     - 0.791
   * - diameter 100, balance levels, buffers every 100 um
     - 0.943
     - 1.225
     - 0.930
   * - diameter 50, balance levels, buffers every 100 um, obstruction aware
     - 1.018
     - 1.247
     - 0.931
   * - diameter 100, obstruction aware
     - 0.723
     - 1.009
     - 0.791
   * - diameter 100, buffers every 100 um
     - 0.943
     - 1.225
     - 0.930
   * - diameter 60, buffers every 200 um
     - 0.688
     - 1.138
     - 0.892

None helped. The late registers sit behind a few leaf buffers: four core_clk
leaves under one branch buffer in the middle gap that drives 1.2 mm of wire to
the east margin (0.78 ns slew at the leaves), and three east line_clk leaves of
the output stage. The next leaves arrive 0.29 ns (core_clk) and 0.23 ns
(line_clk) earlier than those.
A buffer in front of those leaves, beside them, sharpened their slew but moved
their registers only 0.07 ns. The tck figure mixes edges: the boundary
register's update stage runs on the falling edge, which leaves the TCK pad
0.6 ns later than the rising one.

Detailed route
--------------

The route of the 260 um database needed 8 iterations to reach no violations
(14,573 after the first, most of them Metal2 shorts at pins), then three
rounds of antenna repair (129, 13 and 2 nets) with a reroute each. Synthesis to
a routed database took 78 min.

Repair on the routed wires
--------------------------

``flow/eco.tcl`` repairs the routed database and routes it again. Its first
version ran ``extract_parasitics`` and timed the result, but OpenSTA takes
extracted parasitics only from SPEF, so every "routed" figure of the route,
repair and finish stages was in fact a placement estimate (26,643 drivers
without annotation). On those estimates it found 451 hold endpoints, added 265
hold buffers, and reported core_clk at +1.442 ns. Sign-off of that database
read otherwise::

   fail setup/func/slow_1p08V_125C: -2.5444 ns (at least 0), u_core.u_pipeline.u_lookup.g_way[3].u_way.u_table.dout_q[20]$_DFF_P_/Q to u_core.u_pipeline.u_lookup.g_way[3].u_way.connection_q[7]$_DFF_P_/D; 65 of 4645 endpoints miss, by 48.55 ns in all
   fail hold/func/fast_1p32V_m40C: -0.072805 ns (at least 0), u_core.u_pipeline.entry_index[2]$_DFFE_PP_/Q to u_core.u_pipeline.u_lookup.g_way[3].u_way.u_table.g_512x64.u_macro/A_ADDR[2]; 4 of 7586 endpoints miss
   fail slew/func/slow_1p08V_125C: 245 pins over; worst _21541_/A 4.635 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 78 pins over; worst _25825_/Y 435.4 fF (at most 300)

The worst path is way 3's decoder in channel 2: the output register drives
470 fF, and three gates of the syndrome and compare drive 221 to 314 fF each,
so the decode takes 10.8 ns against 9.6. ``flow/extraction.tcl`` now writes
the extraction to SPEF and reads it back for each corner, and the repair runs
with 20% slew and capacitance margins and a 0.3 ns setup margin for the 12%
more capacitance that sign-off extracts at the slow corner.

Rerouting only the nets that the repair touched failed twice. First the router
refused to read back its own short off-grid patches at macro and pad pins on
nets that it had not touched::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(610.06, 548.57) end=(607.68, 549.36), layer Metal2 on net net434

and with every net on a macro or pad freed as well, the first iteration began
from 345,739 violations, most of them shorts with the wires that had been kept.
So the stage removes every signal wire and routes again from a fresh global
route, about 30 minutes (8 iterations to no violations, then antenna rounds).

With the wires read back from SPEF, in one session with both corners loaded:

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - setup WNS
     - hold WNS slow / fast
     - slew and capacitance violations
   * - routed, before repair
     - -1.244 ns (25 endpoints)
     - -0.204 / -0.173 ns
     - 176 slew, 89 capacitance (found by the repair)
   * - repaired and routed again
     - -1.499 ns (7 endpoints)
     - +0.057 / +0.004 ns
     - way 3 decoder and some way input pins still over

The repair fixed the violations on the wires it was given, but the new route
lays some long nets differently, so a few of them come back. Hold buffers make
up 444 cells and 7,308 um2, 1.69% of the standard-cell area.

The cell_clk rows of the flow's reports (hold near -3 ns at the fast corner on
the 33 cell-bus outputs) mix the two corners' latencies of the forwarded clock.
Sign-off, which loads one corner at a time, finds no cell_clk miss.

Findings for the next pass
--------------------------

* Way 3's decoder still sits on the wrong side of its macro. Its output and
  result registers are held in channel 2 above the macro (y about 1,185 um),
  but the gates of the worst path lie at y 952 to 956 um, in the 160 um gap
  between way 1 and way 3 below it, where the tag compare is drawn toward the
  search key registers in channel 1. Every such net goes round the macro
  through the middle gap. A placement blockage over that gap, or a copy of the
  key register for way 3 in channel 2, is the next step.
* The repair stage repairs one route and then routes again from scratch, and
  the new route undoes part of the repair. It should route only the changed
  nets once the router's pin patches can be read back, or repair again after
  the second route.
* The flow's sessions load both corners at once, which mixes the forwarded
  clock's latencies (cell_clk hold near -3 ns) and makes the repair work on
  outputs that sign-off finds clean.
* ``flow/route.tcl`` still prints its "Routed" summary without reading the
  extraction back, so those lines repeat the global-route estimate.

Own checks on the final database
--------------------------------

``make check-physical`` (sign-off's IR run of the final database as input)::

   FAIL skew core_clk slow 2376 registers  latency 1.554 to 2.160 ns  skew 0.606 ns (limit 0.6)
   PASS skew line_clk slow  640 registers  latency 1.956 to 2.494 ns  skew 0.538 ns (limit 0.6)
   FAIL skew tck      slow  186 registers  latency 1.439 to 2.242 ns  skew 0.803 ns (limit 0.6)
   PASS skew core_clk fast 2376 registers  latency 0.705 to 1.062 ns  skew 0.357 ns (limit 0.6)
   PASS skew line_clk fast  640 registers  latency 0.943 to 1.336 ns  skew 0.392 ns (limit 0.6)
   PASS skew tck      fast  186 registers  latency 0.668 to 1.041 ns  skew 0.373 ns (limit 0.6)
   PASS hold buffers 444 cells, 7308 um2, 1.69% of 432215 um2 of standard cells (limit 8%)
   PASS utilization 54.2% of 4699223 um2 of core (432215 um2 of cells, 2113558 um2 of macros; 51 to 70%)
   PASS sign-off feeds the grid at the 8 points of build/flow/reports/grid_sources.toml
   PASS VDD current density at most 21% of the technology limits over 286662 segments
   PASS VSS current density at most 21% of the technology limits over 286153 segments

``scripts/scan_shift_sim.sh`` and ``scripts/fourstate_sim.sh`` pass on the
final netlist::

   chain 7: 377 flops, measured 377, PASS
   SCAN SHIFT PASS 8 chains, 818 cycles
   FOURSTATE PASS

Sign-off slack by clock and mode
--------------------------------

Worst slack in ns from sign-off's reports on the final database, one corner per
session, setup at the slow corner and hold at the fast corner (the slow
corner's hold is positive everywhere, at least +0.089 ns on core_clk):

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk setup / hold
     - line_clk setup / hold
     - cell_clk setup / hold
     - tck setup / hold
   * - func
     - -2.397 / -0.008
     - +2.081 / +0.122
     - +2.247 / +0.480
     - +4.613 / +0.088
   * - shift
     - +20.361 / -0.008
     - +23.631 / +0.122
     - not timed
     - +36.261 / +0.088
   * - capture
     - +20.361 / -0.008
     - +23.631 / +0.122
     - not timed
     - +36.261 / +0.088
   * - bist
     - -2.397 / -0.008
     - +4.352 / +0.122
     - not timed
     - +36.261 / +0.088
   * - jtag
     - -2.397 / -0.008
     - +4.352 / +0.122
     - not timed
     - +4.613 / +0.088
