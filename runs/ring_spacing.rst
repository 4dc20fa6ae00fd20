Core ring spacing on TopMetal2
==============================

On build K3's layout the VDD and VSS core rings, each 10 um wide, stood 3 um
apart along every side of the core. On TopMetal2, where the rings run along
the south and north sides, lines wider than 5 um over a parallel run of more
than 50 um need 5 um of space (kit layout rules, TopMetal2, TM2.bR).
Sign-off's design-rule check passed K3. The kit's deck, with its recommended
rules on, checks TM2.bR only as the separation between all TopMetal2 shapes
and their wide parts, which finds a narrow line beside a wide one but not two
wide lines side by side; its checks of M1.e, M1.f and M2.e to M5.f are written
the same way.

The check
---------

``make wide-spacing`` (``scripts/wide_spacing.drc``) checks the eleven rules
for both kinds of pair, with the rule values read from the kit's rule table at
run time, and fails on any marker. ``make wide-spacing-cases`` runs it on
pairs of lines written by ``tests/cases/wide_spacing_pairs.py``, one narrow
beside a wide line and two wide lines side by side for each rule, where every
rule and kind of pair must give a marker; it does, 22 markers.

Layout K3 rebuilt
~~~~~~~~~~~~~~~~~

``make gds`` on a clean checkout of de3c109, the head at the time, with
``build/`` empty, gave a GDS whose ``scripts/gds_digest.py`` digest is K3's
(``90b193a2...``). On it ``make wide-spacing`` took 147 s and gave::

         2  TM2.bR wide
      TM2.bR wide in crossbill_upc at (1440.00, 2537.26)
      TM2.bR wide in crossbill_upc at (1440.00, 339.32)
    FAIL 2 markers of spacing beside wide lines

and no marker of the other ten rules. Each marker is the 3 um gap between
the rings along a whole side of the core. The kit's deck on the same GDS,
``run_drc.py --table topmetal2`` with the recommended rules on (``RECOMMENDED
enabled: true``, ``Executing rule TM2.bR``), passed in 81 s.

The fix
-------

The grid stage (``flow/grid.tcl``) now sets the rings 5 um apart with a
core offset of 2.5 um, so that the ring still takes 27.5 um outside the core:
the outer VDD ring keeps its place beside the pads, and the inner VSS ring
moves 2 um towards the core. The sign-off feed points on the VSS ring follow
it, and ``make check-physical`` holds them to the grid stage's.

Build Q
-------

Q is ``make signoff`` on a clean checkout of 0f7ac4d, the ring change. It
stopped in the route stage::

    Macro pins within 10% of the antenna limit with their own metal: 12 of 8108 layer entries read
    Macro pins within 10% of the antenna limit with their own metal: 2 of 8108 layer entries read
    Error: route.tcl, 126 macro pins still over the antenna limit after their diodes

The twelve diodes at SRAM inputs were placed and routed, and the routes moved
the net of the sustained-state SRAM's ``A_WEN`` and ``A_MEN``
(``net10282``), which then broke the antenna rule at Metal3, 232.7 against
200 without the macro's own metal. No antenna round followed the SRAM-input
diodes, so the stage stopped. From c158c7c the two repairs take turns, at most
three, until a turn adds no SRAM-input diode (``route_with_antenna_rounds``,
``flow/detail_route.tcl``). Where the first turn leaves no antenna and no
SRAM input within the margin, as K3's did, the second turn only checks and
changes nothing; that is read from the procedure, and K3 was not built again
with it.

Q2, a probe not kept, ran Q's route stage again from Q's global route with
that change, and on to the GDS: the route stage took two turns, the standard
repair's second turn put 5 diodes on the 2 nets, and the ECO stage ended at
+0.390 ns setup and +0.055 ns hold at the fast corner. ``make wide-spacing``
on Q2's GDS passed in 135 s.

Build R
-------

R is ``make signoff`` on a clean checkout of c158c7c with ``build/`` empty.

It ran for 116 minutes and exited with status 0::

    Macro pins within 10% of the antenna limit with their own metal: 12 of 8108 layer entries read
    Macro pins within 10% of the antenna limit with their own metal: 0 of 8108 layer entries read
    Detailed route: 0 violations after 3 antenna rounds and 2 turns of SRAM-input diodes
    ECO round 1: 3 slew and capacitance misses on core pins
    ECO round 2: 0 slew and capacitance misses on core pins
    Repaired routed core_clk slow  setup WNS 0.39 TNS 0.000 (0) functional 0.390  hold WNS 0.138 TNS 0.000 (0)
    Repaired routed core_clk fast  setup WNS 6.148 TNS 0.000 (0) functional 6.148  hold WNS 0.055 TNS 0.000 (0)
    PASS  electrical   46 of 46 items passed, 508 s
    PASS  lvs          25 of 25 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 1829 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  fourstate, scan_shift, chains, scan_enable, scan_timing, bsdl, bist,
          physical, wide_spacing, clock_nets, spares, loads, load_cases, exceptions

R's GDS has Q2's ``scripts/gds_digest.py`` digest (``a7b75509...``). The
route stage placed 12 diodes at SRAM inputs and the ECO stage 3 more, 15 in
all. Placement and routing differ from K3's from the grid stage on, so the
figures move a little:

.. list-table::
   :header-rows: 1

   * - figure
     - K3
     - R
   * - setup, slow corner
     - +0.491 ns (way 3's ``hit_q``)
     - +0.390 ns (way 2's ``hit_q``, from its table's ``dout_q[61]``)
   * - hold, fast corner
     - +0.053 ns
     - +0.055 ns (``write_nonconforming[9]`` into the non-conforming counter
       SRAM's ``A_DIN[9]``, shift and capture)
   * - ECO rounds
     - 4
     - 2
   * - antenna diodes at SRAM inputs
     - 11
     - 15
   * - hold buffers
     - 432 (1.60%)
     - 429 (1.59%, 7,034 um2)
   * - standard-cell area
     - 441,785 um2
     - 441,645 um2
   * - core_clk skew, slow, with SRAM pins / registers alone
     - 0.501 / 0.433 ns
     - 0.520 / 0.446 ns
   * - static drop on VDD
     - 0.45% (4.83 mV)
     - 0.45% (4.90 mV)
   * - open nets in sign-off routing
     - 0 of 27,327
     - 0 of 27,317
   * - ``make wide-spacing``
     - 2 markers (TM2.bR, the rings)
     - 0 markers
   * - ``make antenna-strict``
     - 0 markers
     - 0 markers (on Q2's GDS, which has R's digest; 31 minutes)

The release bars on R
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/crossbill_upc.toml --release -j 4`` on R's database,
in its own output folder, gives::

    PASS  drc          3 of 3 items passed, 2352 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crossbill_upc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.390 ns and hold +0.055 ns as in the ``--record`` run, whose
runs/signoff.csv its record check reads.

The extra decks on R's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra`` ran the main and extra decks, 863 rules and the density
deck, to the end on Q2's GDS, whose ``scripts/gds_digest.py`` digest
(``a7b75509...``) is R's::

    PASS  drc          3 of 3 items passed, 8471 s
            note: not counted: 1076 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It shared the machine with R's sign-off and release runs, which is why it
took longer than on P's GDS (6,294 s).

What was not run
----------------

Q2 was a probe and ran only to the GDS. ``make antenna-strict`` ran on
Q2's GDS, not on R's file, whose digest is the same, and so did ``make
drc-extra``. The kit's deck with its recommended
rules ran only its TopMetal2 table, on K3's rebuilt layout; its other tables
that hold recommended rules (pad, MIM, npn substrate tie) were not run.
