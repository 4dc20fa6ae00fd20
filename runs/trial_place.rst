Trial placement
===============

The first run of the whole RTL (HASH_WAYS = 4) through synthesis, floorplan,
macro rows, scan flop replacement, power grid and placement, made with
``make place check-floorplan`` at commit 2537015 with NUM_CORES = 4, in 5 min
36 s.

Synthesis and size
------------------

Yosys with the slang front end and ABC_AREA gave 19,082 standard cells, 1,857
of them buffers, and 3,202 flops. That is well below the plan's first estimate of 30,000, which the specification's size section has since corrected to about 20,000.
Every HASH_WAYS setting is far off: the entry pipeline alone has 6,508, 7,376
and 8,267 cells at 3, 4 and 5 ways, so each way adds about 880 cells, and 6
ways would give about 20,800. The design keeps 4 ways, because it is the only setting
that gives the eleven macros of the statement of work, and the difference is
small against the gap.

::

   cells from synthesis   19,189 (96 pads, 11 macros, 19,082 standard cells)
   without buffers        17,225, 284,839 um2
   after the floorplan    21,084 cells, 312,846 um2 (3,869 tie cells)

Floorplan
---------

The floorplan script derives the die from the synthesized area at 52%
utilization. The standard cells come to 0.31 mm2 against the 0.7 mm2 assumed in
the plan, so the die is 2,880 um and the core 2,169.6 um, smaller than the
plan's 3.03 mm. The pad ring alone would need 2,585 um.

::

   PASS die 2880.0 um square, core 2169.6 um
   PASS placed utilization 53.0%, sized at 52%
   PASS keep-out 300 um at the north-east core corner is clear
   PASS 96 pads, 24 a side, on their sides
   PASS 11 macros in 6 rows, R0 or MX, pins on channels of at least 60 um
   PASS signal routing Metal2 to Metal5
   PASS 3016 scan flops

Timing after placement
----------------------

::

   Placed WNS core_clk 1.165 ns
   Placed WNS line_clk 4.139 ns
   Placed WNS cell_clk 0.716 ns
   Placed WNS tck 2.677 ns
   tns max 0.00

The worst core path runs from the DATAPATH_RESET register through its buffer
tree to the input FIFO's Gray pointer (7.80 ns); the two-port 1024 x 32 macro
reads into their pin registers follow at 7.79 ns, mostly the macro's own access
time. The window of the plan (core_clk WNS at least -0.48 ns, line_clk at least
-0.64 ns) is met with margin. Hold before the tree is about -0.28 ns at the
macro data inputs at the fast corner.

What failed or was not checked
------------------------------

A trial global route on the side, outside the flow, ended with congestion in
about 9,300 grid cells, most of them with no capacity over the macros in either
direction. Global placement's own estimate showed 24% of tiles overflowed at
placement densities of 0.45 and 0.60 alike. The Metal5 stripes over the SRAMs
are the first suspect. Routing is the next run's work, so no overflow, DRC or
routed timing figure exists yet.
