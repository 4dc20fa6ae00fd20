Closure of release 1.1
======================

Release 1.1 puts the spare groups into the base layers (specification, Spare
cells) and leaves the RTL as it was. Its flow at b40de0a turns the spares
stage on, runs the repair stage without pin swaps (Spare cells trial), names
the chain tails of the placement with spares in the capture-mode crossing,
keeps spare flops off the chain tails and the lockup latch inputs, leaves the
unused spare gates and ties dont-touch on the final database, and reports the
spares' use and reach there (``make spares-report``). A fresh build to the
stitching stage gave trial S's chain tails and swapped ``spare_29_flop_line``
with ``u_core.u_output_stage.cell_data[9]`` ahead of ``scan_lockup_1_0``.

Build E
-------

E was ``make signoff`` on a clean checkout of b40de0a with ``build/`` empty. It
reached the GDS in 1 h 36 min. Sign-off failed on one check::

    FAIL  electrical   36 of 46 items passed, 1324 s
        fail slew/func/typ_1p20V_25C: 2 pins over; worst u_core.u_pipeline.u_lookup.g_way[1].u_way.u_table.g_512x64.u_macro/A_DIN[37] 0.4804 ns (at most 0.476), ...
        fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_core.u_pipeline.u_lookup.g_way[1].u_way.u_table.g_512x64.u_macro/A_DIN[37] 0.3972 ns (at most 0.38), ...
    SIGNOFF FAIL crossbill_upc (not signed off): 28 passed; failed: electrical

The other 28 checks passed, LVS 25 of 25 and DRC among them, and so did every
one of the project's own checks: four-state, scan shift, chains, scan enable,
BSDL, BIST, physical, clock nets, spares, loads, load cases and exception
classes. Setup was +0.410 ns and hold +0.016 ns, against 1.0.1's +0.271 and
+0.003.

The pin is bit 37 of the host's write data into ways 1 and 3, one ``buf_8``
at (2238, 1211) driving 850 um of wire to two macro pins at the bottom of the
east column. The macros' Liberty limits this pin to 0.595 ns at the slow
corner, 0.476 at the typical and 0.38 at the fast, so the wire's own slew
breaks the faster corners first. The flow's one-corner check at the fast
corner read the pin at 0.360 ns. A fresh extraction of the same database for
the fast corner alone read 0.397 ns, as sign-off did, and the difference was
in the SPEF files. ``extract_corners`` wrote the slow corner with 1.12 times
the extracted capacitance and then called ``adjust_rc`` with 0.88 / 1.12 for
the fast one, on the belief that ``adjust_rc`` compounds. It scales the
extracted values each time, so every fast SPEF of the flow since release
1.0.1 held 0.79 of the extracted capacitance:

.. list-table:: Total capacitance of the net in pF (``*D_NET``, build E's final database)
   :header-rows: 1

   * - SPEF
     - capacitance
   * - the flow's slow corner (1.12)
     - 0.2552
   * - the flow's fast corner, meant as 0.88
     - 0.1790
   * - a fast extraction alone (0.88)
     - 0.2005

1978dca scales each corner by its own factor. The slow figures are unchanged,
and the flow's fast timing, slew and hold now rest on the capacitance that
sign-off uses. Fast-corner hold repair in 1.0.1 worked on the smaller
capacitance too, and sign-off's hold figures of that release stand as
measured, since sign-off extracts for itself.

Build F and the repair stage
----------------------------

F was ``make signoff`` on a clean checkout of 1978dca. Its routed database is
E's, since no stage before the repair stage reads the SPEF files. The repair
stage's first round then reported one fast slew miss on a core pin, the
policer's passed counter ``A_ADDR[8]``, 0.39 ns against 0.38. F was stopped
there and the repair stage run alone on E's routed database, at 4 threads, to
see whether the next rounds clear it.

.. list-table:: Repair stage on E's routed database, fast corner misses on core pins
   :header-rows: 1

   * - run
     - flow
     - round 1
     - round 2
     - round 3
     - core_clk setup, worst hold (ns)
   * - T
     - 1978dca
     - 1 (``A_ADDR[8]``, driver sized from buf_8 to buf_16)
     - 1 (no larger size)
     - 1 (nothing changed)
     - +0.506, +0.052
   * - T2
     - a0a5ee6
     - 1 (as T)
     - 0 (a buf_8 beside the pin)
     - not needed
     - +0.506, +0.050

``repair_design`` counts such a net as repaired and leaves it, and the stage's
own sizing of the driver was already at its largest, since the slew is the
wire's. a0a5ee6 gives a macro pin whose driver has no larger size a buffer of
its own beside the pin (``slew_buffer_1``), and the stage ends with no slew or
capacitance miss on a core pin at either corner.

The flow still times only the slow and fast corners. On E the typical corner
broke its limit on the same pin by 0.004 ns where the fast one broke its by
0.017, so a pin that passes the fast limit has passed the typical one on these
runs. That rests on the ratio of the limits (1.25) against the ratio of the
slews (1.21 on this pin), and was not checked on other pins.

Build G
-------

G is the flow of a0a5ee6 carried on from F's routed database: F's build
folder up to ``5_2_route`` was copied into an empty one and ``make signoff``
ran in a clean checkout of a0a5ee6 from the repair stage on. The stages before
the repair stage are the same in 1978dca and a0a5ee6, so G holds what a clean
build of a0a5ee6 makes at 8 routing threads, but it did not start from an
empty ``build/``, and the release still needs that build.

The repair stage buffered ``A_ADDR[8]`` in round 2 as T2 did and ended with no
slew or capacitance miss on a core pin at either corner. A one-corner check of
the final database at the typical and fast corners, on the flow's extraction,
found no miss on a core pin. Sign-off::

    PASS  electrical   46 of 46 items passed, 1072 s
    PASS  slack        90 of 90 items passed, 1347 s
    PASS  lvs          25 of 25 items passed, 3283 s
    PASS  drc          3 of 3 items passed, 4342 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Build G against release 1.0.1 (run D), slow corner unless stated
   :header-rows: 1

   * - figure
     - 1.0.1 (D)
     - G
   * - setup, core_clk (sign-off)
     - +0.271 ns
     - +0.506 ns, way 0's ``hit_q``
   * - hold, fast corner (sign-off)
     - +0.003 ns
     - +0.050 ns, the input FIFO's ``B_DIN[27]``
   * - slew, capacitance, fanout (sign-off electrical)
     - 46 of 46
     - 46 of 46
   * - clock slew and clocks (sign-off clocks)
     - 19 of 19
     - 19 of 19
   * - skew, slow corner: core_clk, line_clk, tck rising
     - 0.308, 0.223, 0.523 ns
     - 0.475, 0.203, 0.320 ns
   * - hold buffers
     - 188, 0.72%
     - 246, 0.93%
   * - standard cells after the repair stage
     - 424,925 um2
     - 435,850 um2 with 9,088 of spares
   * - power at the BIST load, core
     - 48.4 mW
     - 48.7 mW

Hold is better because the repair stage now sees the fast corner's real
capacitance. Setup is better by 0.235 ns on a placement that the spares moved,
after a repair without pin swaps. Skew on core_clk is 0.167 ns worse, for the
reason in Skew below. The project's own checks on G's database, run beside
sign-off from the same files (four-state, scan shift, chains, scan enable,
BSDL, BIST, clock nets, spares, loads, load cases, physical), all pass, and
once sign-off had written its report the exception classes passed too (16,420
of 16,420 endpoints classed). ``make signoff``'s own run of those checks was
still going when the session ended and was not waited for.

Spares on the final database
----------------------------

``make spares-report`` on build G's final database (the report of f0ff92f,
which gives each far cell its distance)::

    spare cells 707, area 9088.3 um2, 2.13% of the 426761 um2 of design cells
    utilization 54.06% without spares, 54.25% with, of 4699223 um2 of core with 2113558 um2 of macros
    spares in use: 0
    spare gates and ties not FIRM: 0
    unused spare gates and ties without dont-touch: 0
    sg13g2_nand2_1                           93      93         681.1  22 of the design cells
    sg13g2_mux2_1                            31      31         650.0  40 of the design cells
    sg13g2_sdfrbpq_1 on core_clk             19      19         379.2  2 of the flops on core_clk
    sg13g2_sdfrbpq_1 on line_clk             19      19         312.8  0 of the flops on line_clk
    cells beyond 350.0 um of a spare of some kind: 57

.. list-table:: Cells of G beyond 350 um of a spare of at least one kind
   :header-rows: 1

   * - cells
     - count
     - farthest (um)
   * - synthesized logic moved by legalization and repair (boundary register
       cells and their gates at the east edge, two policer contract registers)
     - 17
     - 379.2
   * - antenna diodes
     - 15
     - 451.7
   * - hold buffers
     - 12
     - 535.1
   * - cell bus delay cells
     - 8
     - 395.3
   * - repair buffers
     - 3
     - 391.4
   * - clock trunk drivers (the TCK feed driver beside its pad, a line_clk
       trunk driver)
     - 2
     - 705.1

Every synthesized cell is within 379.2 um of a spare of every kind, and a
synthesized cell beyond 350 um misses one to three kinds. The cells farther
out were added after the spares stage, and a fix would rather replace than
reuse them. E's report gave the same 57 cells.

Skew
----

E's tree gave 0.473 ns of core_clk skew at the slow corner, against 0.308 on
1.0.1, and within the 0.6 ns limit. G has the same tree and 0.475 ns, between
the same two registers. The earliest register is the policer's
``u_nonconforming_counter.b_dout_q[6]`` at 2.673 ns, behind trunk 0111 and two
balance buffers of 0.141 and 0.145 ns. The latest is way 0's table register
``dout_q[36]`` at 3.170 ns, behind trunk 0001 and the balance buffers
``clock_balance0_312058`` (0.333 ns) and ``clock_balance1_112088`` (0.457 ns).
The balance buffers are sized on the tree stage's estimate, and the routed
wire behind the second one gave it three times the delay of its peers. tck's
rising-edge skew went down from 0.523 to 0.320 ns and line_clk's from 0.223
to 0.195 ns.
