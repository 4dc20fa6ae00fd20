Diodes at SRAM inputs
=====================

Build J3 gave SIGNOFF PASS, but ``make antenna-strict`` on its GDS marked two
gates inside SRAMs at cumulative ratios of 214.1 and 221.6 against the rule's
200 (runs/drain_repair.rst, A stricter antenna deck on J3). Both nets reach
their driver only on Metal4, so nothing protects the gate while Metal3 is
made. The flow's antenna check read them at 193.4 and 148.8, because
OpenROAD counts a macro pin's routed wires alone and leaves out the macro's
own metal behind the pin, which the macro LEF gives as
``ANTENNAPARTIALMETALAREA``.

The fix
-------

After the antenna rounds of the route stage and of every ECO round,
``route_with_antenna_rounds`` (flow/detail_route.tcl) reads the check's
verbose report, adds each SRAM pin's own ratio from the LEFs, and puts an
``sg13g2_antennanp`` in front of every SRAM input that comes within 10% of
the limit on a layer that no diffusion of its net joins yet. The diodes
alone are legalized, their nets are routed again, and the stage stops if a
pin is still within the margin. On J3's routed database this placed 6
diodes with 0 router violations in 85 s (a trial, not kept).

The first build, K, stopped twice in the ECO stage, and each time the ECO
stage alone was run again from K's routed database (probes, not kept):

.. list-table::
   :header-rows: 1

   * - run
     - what stopped it
     - repair
   * - K
     - the ECO's first diode took the name ``macro_pin_diode_1``, which the
       route stage had used, and ``dbInst_create`` returned NULL
     - 51c181f: names continue past the ones in use
   * - K, ECO again
     - a lookup way's SRAM was looked up with the escapes of ``g_way\[2\]``
       taken out of its name
     - ba69d28: the name is used as flattened
   * - K, ECO again
     - signed off but for electrical: round 2's diodes on the BIST address
       net ``net12952`` rerouted it, two ways' ``A_BIST_ADDR[8]`` rose to
       0.405 ns against the fast corner's 0.38, and round 3, the last, could
       only size the driver to buf_16
     - 6da478d: up to five ECO rounds; the fourth gives each pin a buffer
   * - P, ECO and the rest again at 6da478d
     - nothing: SIGNOFF PASS, every own check passes
     - none

K's and K3's routed databases are the same file (md5 ``9a0d8fdc...``), and
P's final database is the same file as K3's. Their GDS files differ only in
the library and cell dates (``scripts/gds_digest.py`` gives ``90b193a2...``
for both).

Build K3
--------

K3 is ``make signoff`` on a clean checkout of 6da478d with ``build/`` empty.
It ran for 104 minutes and exited with status 0::

    Macro pins within 10% of the antenna limit with their own metal: 6 of 8172 layer entries read
    Macro pins within 10% of the antenna limit with their own metal: 0 of 8174 layer entries read
    ECO round 4: 0 slew and capacitance misses on core pins
    Repaired routed core_clk slow  setup WNS 0.491 TNS 0.000 (0) functional 0.491  hold WNS 0.217 TNS 0.000 (0)
    Repaired routed core_clk fast  setup WNS 6.149 TNS 0.000 (0) functional 6.149  hold WNS 0.053 TNS 0.000 (0)
    PASS  electrical   46 of 46 items passed, 367 s
    PASS  lvs          25 of 25 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1563 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  fourstate, scan_shift, chains, scan_enable, scan_timing, bsdl, bist,
          physical, clock_nets, spares, loads, load_cases, exceptions

The route stage placed 6 diodes and the ECO rounds 5 more, 11 in all, on 10
nets into 6 SRAMs. The route stage's six include J3's marked peak-state
``A_ADDR[6]`` (``net10403``). J3's other marked net, the passed counter's
``A_DIN[21]`` (``net10338``), is not within the margin on the routed wires
of either build, and reached its ratio in J3's ECO rounds; in K3's it stays
under the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - J3
     - K3
   * - setup, slow corner
     - +0.491 ns
     - +0.491 ns (way 3's ``hit_q``)
   * - hold, fast corner
     - +0.029 ns
     - +0.053 ns (``write_nonconforming[1]`` into the non-conforming counter
       SRAM's ``A_DIN[1]``, shift and capture)
   * - ECO rounds
     - 3
     - 4
   * - antenna diodes at SRAM inputs
     - 0
     - 11
   * - hold buffers
     - 431 (1.60%)
     - 432 (1.60%, 7,083 um2)
   * - standard-cell area
     - 441,621 um2
     - 441,785 um2
   * - core_clk skew, slow, with SRAM pins / registers alone
     - 0.508 / 0.427 ns
     - 0.501 / 0.433 ns
   * - static drop on VDD
     - 0.45%
     - 0.45% (4.83 mV)
   * - open nets in sign-off routing
     - 0 of 27,323
     - 0 of 27,327
   * - ``make antenna-strict``
     - 20 markers on 4 gate shapes, largest ratio 221.6
     - 0 markers

``make antenna-strict`` on K3's GDS took 31 minutes and gave::

    0 markers on 0 gate shapes; largest cumulative ratio 0.0

The check inside the stage is seen to find pins: on the routed wires before
its diodes it lists 6 pins in the route stage and 2 and 3 in ECO rounds 1
and 2, and 0 after each set of diodes.

The release bars on K3
----------------------

``signoff run signoff/crossbill_upc.toml --release -j 4`` on K3's database,
in its own output folder, gives::

    PASS  drc          3 of 3 items passed, 1729 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crossbill_upc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.491 ns and hold +0.053 ns as in the ``--record`` run, whose
runs/signoff.csv its record check reads.

``make drc-extra`` ran the main and extra decks, 863 rules and the density
deck, to the end on build P's GDS, whose ``scripts/gds_digest.py`` digest
(``90b193a2...``) is K3's::

    PASS  drc          3 of 3 items passed, 6294 s
            note: not counted: 1076 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 1,076 bond-pad markers inside the kit's pads are the same as on J3.

What was not run
----------------

The trial on J3's routed database and the three reruns of K's ECO stage
were probes, not kept. ``make drc-extra`` ran on P's GDS, not on K3's
file itself, whose bytes differ only in the dates. The 10% margin was set from J3's two nets, whose
figures from the flow with the macro's own metal (212.8 and 220.4) lay
within 1.2 of the stricter deck's. No other margin was tried.
