Spare cells trial
=================

Release 1.1 adds groups of spare cells after global placement (specification,
Spare cells). The stage was judged on a trial to global route, against a
control from the same global placement with the stage switched off. The RTL is
unchanged since the freeze. The runs, at 4 threads throughout:

- S, the flow of 3f9baca from synthesis in an empty build folder, through
  the clock tree, then the route stage's commands up to the repaired global
  route's report, with no detailed route;
- S0, the same from S's global placement with ``SPARE_CELLS=0``.

S0 gives trial M's figures of the 1.0.1 closure to the picosecond (+1.217 ns
on the repaired tree, +1.086 ns on the repaired global route), so with the
stage off the flow places and repairs as release 1.0.1 does.

Spares stage
------------

On S's global placement the stage reads::

    spare groups 31 (23 for the cell area, 8 for reach), cells 707, area 9088.3 um2
    standard cells 378068 um2 without spares, spares 2.40% of it
    utilization 53.02% without spares, 53.22% with, of 4699223 um2 of core with 2113558 um2 of macros
    sg13g2_sdfrbpq_1 on core_clk             19    376.5 from flops on core_clk
    sg13g2_dfrbpq_1 on tck                   18    360.9 from flops on tck
    sg13g2_nand2_1                           93    345.2 from any design cell
    sg13g2_mux2_1                            31    378.0 from any design cell
    sg13g2_sdfrbpq_1 on line_clk             19    313.2 from flops on line_clk

The 23 groups for the area stand four in channel 1, eight in channel 2 (the
policer, the cell reader and the delineator at its west end), three in the
middle gap between the channels, six in channel 3 and two at the north edge.
Seven of the eight for reach went to the core's edges, beside the boundary
register and the pad-side registers, and one to the north side of channel 3.
The largest distance from a design cell to a gate of each kind is 345 to
378 um. An earlier version of the stage, with groups for 2% of the area and
one flop each on the clock of most of its 16 nearest flops, reported line_clk
flops up to 1,583 um and tck flops up to 2,455 um from a spare flop on their
clock, so a group now holds a flop for every clock with two flops within
250 um. That costs 25 flops more.

Every spare cell had the master, place, orientation and status on the repaired
global route that the stage gave it, and only the flops' clock and scan pins
had changed nets. Two spare flops that stand alone among flops of other clocks
(line_clk in channel 1, core_clk in the east margin) got a clock group of their
own, each with its own group buffer.

Against the control
-------------------

.. list-table:: Slow corner, setup of core_clk in ns unless stated
   :header-rows: 1

   * - step
     - M (1.0.1 trial)
     - S0, spares off
     - S, spares on
   * - placed (ideal clocks)
     - not in its record
     - +0.947
     - +0.909
   * - tree, before repair
     - not in its record
     - +0.784
     - +0.687
   * - tree, repaired
     - +1.217
     - +1.217
     - +1.122
   * - skew at the tree, core / line / tck rising
     - not in its record
     - 0.163 / 0.162 / 0.166
     - 0.159 / 0.187 / 0.162
   * - global route, before repair
     - not in its record
     - +0.465
     - +0.484
   * - global route, repaired
     - +1.086
     - +1.086
     - +1.100
   * - hold, repaired global route, worst of both corners
     - not in its record
     - +0.045 (fast)
     - +0.020 (slow)
   * - hold buffers at the repaired global route
     - not in its record
     - 141 cells, 2,302 um2, 0.55%
     - 195 cells, 3,184 um2, 0.74%
   * - global-route overflow
     - 0
     - 0 (after 13 extra iterations)
     - 0 (after 14 extra iterations)
   * - global-route wire length
     - not in its record
     - 2,862,453 um
     - 2,906,416 um
   * - standard cells at the repaired global route
     - not in its record
     - 420,438 um2, 53.92% with the macros
     - 421,703 um2 and 9,088 um2 of spares, 53.95% without them, 54.14% with

The spares cost 0.095 ns on the repaired tree, and S is 0.014 ns better on the
repaired global route, which is within the spread that a changed placement
gives. Of
the 54 extra hold buffers only one leads to a spare cell (a spare scan flop's
scan input), so they follow the changed placement and chains rather than the
spares. The fanout misses left on the repaired global route (the line data
pads' p2c pins, 6 in S0 and 7 in S) are the same in both.

Faults the trial found
----------------------

Scan stitching stopped on the first spare scan flop::

    [ERROR ODB-0440] Attempt to connect iterm u_core.u_delineator.input_data\[2\]$_DFF_P_/SCD to a null net

The stitching chains each flop from the previous flop's Q net, and a spare
flop's Q was open. The stage now gives every spare scan flop's Q a net of its
own.

The floorplan check and the chain description refused the spare flops on tck
as plain flops outside the TAP. Both now accept a plain flop outside the TAP
only if it is a ``spare_`` flop on tck. The floorplan check still fails when
one of S's tck spares is moved to core_clk in a copy of the database, and the
chain description fails on ``tests/cases/spare_flop_off_chain.v``, which has
a spare flop on core_clk outside the chains; without the change it refused
the tck spare too.

The chains of S end at other flops than those of release 1.0, so the
capture-mode crossing into the boundary register in the sign-off
configuration now names S's eight chain tails. None of them is a spare flop.

Checks on S's netlist
---------------------

The netlist was written from S's repaired global-route database as the
finishing stage writes the final one.

.. list-table::
   :header-rows: 1

   * - check
     - result on S
   * - chain description, with the stitching stage's list and the sign-off
       configuration
     - passes: 3,054 flops in chains of 382 (0 to 5) and 381 (6, 7), one
       lockup latch after flop 277 of chain 1
   * - scan enable check
     - passes, 3,054 scan flops
   * - BSDL check, with the DEF of the same database
     - passes
   * - scan shift simulation
     - passes, 828 cycles
   * - BIST simulation
     - passes: 10,260 core cycles to DONE, 995 TCK to the read, every macro
   * - four-state simulation
     - passes
   * - sign-off structure, crossings and equivalence, ``--only``, on a copy
       of the configuration that names S's database
     - all pass (7 of 7, 22 of 22 and 6 of 6 items); equivalence proved 36
       of 36 outputs and 3,202 of 3,202 registers, none of them a spare

Detailed routing, the repair stage, fill, the views and sign-off were not
run to the repaired global route, and the next section carries S on to them.

From global route to GDS
------------------------

S went on from its saved repaired global route (``5_1_grt.odb``) with the
route stage's remaining commands, then the repair stage, the finishing stage,
the GDS and ``make views`` as ``flow/backend.mk`` and ``flow/views.mk`` run
them, all at 4 threads. Release 1.0.1's run D, whose figures equal trial M's,
routed at 8 threads. A fresh run of the committed spares stage on S's global
placement gave every spare the same master, place and pins as in S.

.. list-table:: Slow corner, setup of core_clk in ns unless stated
   :header-rows: 1

   * - step
     - D (1.0.1 release)
     - S, repair stage of 3f9baca
     - S, repair stage without pin swaps
   * - detailed route
     - 0 violations after 3 antenna rounds
     - 0 violations after 2 antenna rounds
     - (same route)
   * - open-net trace after routing
     - 0 of 26,298 nets
     - 0 of 26,585 nets
     - (same route)
   * - routed wire length
     - 2,390,933 um
     - 2,433,198 um
     - (same route)
   * - routed, before repair
     - +0.096
     - -0.052
     - -0.052
   * - worst routed hold, before repair
     - -0.111 (line_clk, slow)
     - -0.071 (line_clk, fast)
     - -0.071
   * - repair round 1
     - +0.099
     - -0.082
     - +0.471, and the stage stops
   * - repair round 2
     - +0.271, and the stage stops
     - -0.003
     - 
   * - repair round 3
     - 
     - -0.082
     - 
   * - open-net trace in the repair rounds
     - 0 open in each
     - 0 open in each (26,752, 26,780 and 26,781 nets)
     - 0 of 26,759 nets
   * - final, core_clk / line_clk
     - +0.271 / +4.766
     - -0.082 / +4.791
     - +0.471 / +4.793
   * - final hold, worst of both corners
     - +0.003 (line_clk, fast)
     - +0.052 (line_clk, fast)
     - +0.019 (core_clk, fast)
   * - hold buffers, final
     - 188 cells, 3,063 um2, 0.72%
     - 264 cells, 4,311 um2, 0.99%
     - 260 cells, 4,246 um2, 0.98%
   * - standard cells, final
     - 424,925 um2
     - 435,138 um2 with 9,088 um2 of spares
     - 434,634 um2 with the spares
   * - slew and capacitance misses, final
     - 36 and 36, all on the output pads' 5 pF
     - the same
     - the same
   * - fill cells
     - 515,504
     - 512,700
     - 512,837

The one miss is way 1's tag compare into ``hit_q``, the endpoint that the
timing margins were set for. On S its data path is 0.85 ns longer than D's
worst path to the same flop. It runs through two size-1 gates on 450 um
wires, and then through an XNOR that the earlier repairs left with 8 loads
where D's has 2::

    0.128    0.805    0.627    3.962 ^ _18590_/Y (sg13g2_inv_1)
    0.113    1.459    1.366    6.676 ^ _18772_/Y (sg13g2_xnor2_1)
    0.052    0.913    1.195    7.871 ^ _18774_/Y (sg13g2_xnor2_1)
    ...
                             -0.082   slack (VIOLATED)

Each round reported the path repaired, mostly with pin swaps. In round 2
two swaps alone took it from -0.082 to +0.450 ns on the resizer's figures::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.082 |       -0.1 |       -0.1 |      1 | u_core.u_pipeline.u_lookup.g_way\[1\].u_way.hit_q$_DFF_P_/D
       3* |       0 |       0 |        0 |      0 |     2 |    +0.0% |    0.450 |        0.0 |        0.0 |      1 | u_core.u_pipeline.u_lookup.g_way\[1\].u_way.hit_q$_DFF_P_/D

A swap drops the extracted wires of the nets that it changes, and the resizer
times them on the estimate, which is much lighter on these long wires. The
routed wires then gave the slack back. With ``-skip_pin_swap`` on the repair
stage's ``repair_timing``, its first round buffered the path (11 buffers, one
gate resized), the routed figure came to +0.471 ns, close to the resizer's
+0.449, and the stage stopped after that round. The flow keeps its pin swaps
for now, as release 1.0.1 was built with them, and release 1.1 takes
``-skip_pin_swap`` together with the spares. The spares stage does not
cause the miss directly. The spares moved the detailed placement a little, and
the repairs from the tree on took other paths than D's.

Spares through the stages
-------------------------

On the routed, repaired and final databases every spare had the master,
place, orientation and FIRM status of the repaired global route. The only pin
that changed was the scan input of two spare flops, where the repair stage put
a hold buffer. The finishing stage took the dont-touch mark off all 707, as
the specification says, after their supplies had been connected at the spares
stage. The fill cells overlap no spare and abut spare cells at 69 places. The
hand-off views pass their read-back checks. The parasitics check counts 934
unannotated drivers against D's 441, and 483 of them are the spares' open
outputs (465 gates and 18 tck flops).

Sign-off on S
-------------

The whole sign-off run on S's final database (repair stage of 3f9baca, 4 jobs,
4,134 s) ended in ``SIGNOFF FAIL`` on slack alone::

    FAIL  slack        87 of 90 items passed, 1737 s
            fail setup/func/slow_1p08V_125C: -0.082379 ns (at least 0), u_core.u_pipeline.u_lookup.g_way[1].u_way.u_table.dout_q[60]$_DFF_P_/Q to u_core.u_pipeline.u_lookup.g_way[1].u_way.hit_q$_DFF_P_/D; 1 of 4639 endpoints miss, by 0.08238 ns in all

The bist and jtag modes miss on the same path. Every other check passed,
equivalence, the RTL proof, gatesim (22 of 22), the structure and crossing
checks, routing, DRC and LVS (25 of 25) among them, with the configuration as
it stands. The spares needed no entry there, and the chain tails in the
capture-mode crossing are still S's. Hold came to +0.050 ns, power to
71.97 mW and the wire length to 2,437,800 um. The run recorded its figures,
but they are not kept in ``runs/signoff.csv``, because the repair stage that
made them has since changed and the run failed.

Checks on S's final netlist
---------------------------

These ran on the same final database.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chain description with the sign-off configuration's chain tails
     - passes: 3,054 flops, chains as on the global route
   * - scan enable check
     - passes, 3,054 scan flops
   * - BSDL check
     - passes
   * - scan shift simulation
     - passes, 828 cycles
   * - BIST simulation
     - passes: 10,260 core cycles to DONE, 995 TCK to the read
   * - four-state simulation, on sign-off's netlist
     - passes
   * - clock nets
     - passes: trunks 365.9 ps worst slew and 13.6% of the current limit
       (run C 323 ps and 13.4%)
   * - physical checks
     - pass: hold buffers 0.99%, utilization 54.2%, VDD current density at
       most 23% of the limits; core_clk skew 0.454 ns slow and 0.283 ns fast
       against D's 0.308 and 0.168, latest at way 0's SRAM output register
   * - load comparison and its bad inputs
     - pass: BIST 48.69 mW of core power (D 48.40), back-to-back cells 30.77
       (30.46), scan shift 18.07 (17.94), so BIST stays the heaviest load
   * - exception classes
     - pass: 16,478 endpoints, all classed, as sign-off counts them

Not run: the repair stage without pin swaps was carried only through the
finishing stage, so its GDS, views, sign-off and own checks are still to be
run, and D was not repaired again without pin swaps.
