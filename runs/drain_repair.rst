Closure of the host entry in a drain of discarded cells
========================================================

A host read issued while a backlog of discarded cells drained got its entry
too late and returned zeros. The cause is mended in the entry arbiter and the
cell mover, a bench check fails before the mend and passes after it, and the
design was laid out again from a clean checkout. That first layout
(build J0) found four faults of the flow and its checks, which were mended
before the layout that signs off (build J3). The commits named here carry
the full story of each change.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test that fails before and passes after
   * - a host read issued while a backlog of discarded cells drains returns
       zeros
     - a cell that does not pass leaves the verdict queue with its verdict,
       so such a backlog was never held and took every slot for up to about
       220 core cycles
     - bd90776: the arbiter sets ``defer_release`` while a host request
       waits, and the mover holds the next cell of a backlog at each header
       read while it is set
     - bench run ``backlog`` (3e5b1f6): back-to-back cells of a disabled
       connection across the end of a pass after DATAPATH_RESET and after
       ``rst_n_i``, counters preset to 0x12345 and 0x678, one read 80 core
       cycles after the pass. With the arbiter and mover of 6a6e4ff it fails
       in both phases at 4 and 3 ways
       (``read 419c = 0000000000000000, expected bits 31:0 74565 to 74565 and
       bits 63:32 1664 to 1680``); after the mend the reads give
       0x0000068500012345 and 0x0000068300012345
   * - make views stops on J0: the written capture SDC "times differently"
     - the check compared timing fingerprints as text, and write_sdc's
       rounding to 0.1 ps moved a sum of 9,229 slacks by 1 ps
     - a5d7ff5: same clocks and endpoint counts, worst slack within 1 ps,
       sums within 0.1 ps an endpoint (``flow/fingerprint.tcl``)
     - ``scripts/fingerprint_cases.tcl`` in CI: J0's pair agrees, the same
       figures with 11.457 ns less hold slack in core_clk do not
   * - sign-off crossings fails capture on J0: 8 unlisted crossings
     - the capture-mode crossing list names the chain tails, which moved
       with the new placement
     - ff49df5: the list names J0's tails
     - ``scripts/chain_description.py`` on J0's netlist and chain list
       (``tests/cases/crossings_stale_tail.toml`` is its bad input)
   * - sign-off slack fails hold on J0 in shift and capture at the fast
       corner, -0.073 ns
     - ``bist_en/Q`` feeds the scan input of ``u_contract.dout_q[19]``; the
       functional case analysis leaves that path untimed in the repair
       stage's hold repair, and its loop stopped on the functional hold
       alone
     - ef705ab: each round repairs hold again with the test-mode registers
       free, and the loop goes on while that summary shows a miss
     - the repair stage rerun on J0's routed database (J0b): sign-off slack
       90 of 90, hold +0.027 ns
   * - make check-physical fails core_clk skew on J0: 0.689 ns with the SRAM
       pins, 0.573 over the registers, limit 0.6
     - after a balance buffer, the global-route estimate of the BIST
       engine's first group read 0.713 ns later, and the balance rounds
       delayed every other group to it, while on the routed wires that
       group stayed early
     - 8a74f8f: up to 14 balance rounds and 12 SRAM rounds (J2 still failed,
       0.614 ns); 11e6142: a group whose estimate jumps by over 0.3 ns is
       taken at its last estimate plus one buffer and balanced no further
     - make check-physical on J3's final database; on J3's routed database
       before the repair stage it already gave 0.503 ns (0.421 over the
       registers)

Host entries in a drain
-----------------------

The mend bounds the host's wait wherever the next cell is already queued at
a header read. In the tail of a drain a cell that commits just after a header
read is not yet queued, so it takes a slot first. A randomized simulation of
the cell buffer and the arbiter (1.3 billion core cycles over seeds and
situations, not kept in the tree) gave these longest waits from the host
request to its entry, in core cycles:

.. list-table::
   :header-rows: 1

   * - situation
     - before the mend
     - after it
   * - steady arrivals, no backlog
     - 25
     - 25
   * - drain of passing cells
     - 46
     - 26
   * - drain of discarded cells
     - 223
     - 40
   * - drain of mixed cells
     - 223
     - 40
   * - end of a drain with arrivals going on
     - 32
     - 32

A sweep of the ``backlog`` run's read and write times from 20 to 240 cycles
after the pass gave at most a 39-cycle wait, so a write's entry starts by the
44th edge after its last data bit. The interface now gives that figure for a
drain, where it gave the 227th. The head-to-verdict assertion never fired in
the simulation, before or after the mend. The mutant draw of the new RTL has
mutant 3, which inverts the new hold term, and only the new read catches it.

Build J0 and the repairs it found
---------------------------------

J0 was ``make signoff`` on a clean checkout of 2a43e32, the arbiter mend
before its bench check. It ran to a filled GDS, and sign-off failed crossings
and slack::

    FAIL  crossings    21 of 23 items passed
            fail unlisted/capture: 8 crossings with no [[crossing]] entry
    FAIL  slack        88 of 90 items passed
            fail hold/shift/fast_1p32V_m40C: -0.073184 ns (at least 0),
            u_core.u_bist.bist_en$_DFFE_PN0P_/Q to u_core.u_pipeline.u_policer.u_contract.dout_q[19]$_DFF_P_/SCD
    SIGNOFF FAIL crossbill_upc (not signed off): 26 passed; failed: crossings, slack

make views stopped on the written capture SDC, and the own skew check
failed::

    core_clk  rise       2400     15      2.580      3.269    0.689      0.573  FAIL

The repair stage's round on J0 had printed the lifted miss and stopped::

    ECO round 1 hold fast 11 endpoints under the 0.050 ns margin, worst -0.073

Rerun on J0's routed database with ef705ab's repair stage (J0b), the round
ends with the worst at +0.027 ns, and sign-off slack and electrical pass (90
of 90 and 46 of 46).

J0's tree stage, rerun with a line for each balance buffer, shows the jump
at round 4::

    Balance round 3 core_clk rise  41 groups, sinks 2.620 to 2.875 ns at slow, 6 groups early
    Balance round 4 core_clk rise  41 groups, sinks 2.725 to 3.367 ns at slow, 40 groups early

The buffer of round 3 stood in front of the driver of
``u_core_u_bist_engine_clk_group0``, 19 registers 350 um from the BIST
engine's clock gate. Taken back in a trial, it left the group as late, so the
jump came with the rerouted clock net and not with the buffer. 8a74f8f first
took the jump as real and let the other groups catch up: on J0's placement
(J0c) its balance ends with none early::

    Balance round 9 core_clk rise  41 groups, sinks 3.196 to 3.355 ns at slow, 0 groups early
    Macro round 9: 0 of 8 SRAM groups more than 0.25 ns early

Build J, ``make signoff`` on a clean checkout of ef705ab with the first three
repairs, gave SIGNOFF PASS (29 passed) and every own check but the skew
(0.688 ns with the SRAM pins), its tree stage being J0's.

Build J2
--------

J2 was ``make signoff`` on a clean checkout of 8a74f8f. It gave SIGNOFF PASS
(29 passed, setup +0.380 ns, fast hold +0.015 ns) and every own check but the
skew, which read on the routed wires::

    core_clk  rise       2400     15      2.668      3.282    0.614      0.614  FAIL
    core_clk rise earliest u_core.u_bist.fail_result[2]$_DFFE_PN0P_/CLK

The earliest register was in the BIST engine, the group that the estimate
had shown 0.5 ns behind the rest. The jump was in the estimate, and the
extra rounds had delayed 40 groups to a false latest. 11e6142 takes a group
whose estimate jumps by more than 0.3 ns at its last estimate plus one
buffer (0.13 ns) and balances it no further. On J3 the balance reads::

    Balance round 4: u_core_u_bist_engine_clk_group0 reads 0.713 ns later than in the last round, taken at 2.777 ns
    Balance round 6 core_clk rise  41 groups, sinks 2.856 to 3.367 ns at slow, 0 groups early
    Macro round 6: 0 of 8 SRAM groups more than 0.25 ns early

The other two groups of the BIST engine moved by less than the limit and
were balanced as before. A group that jumps by less than 0.3 ns is still
taken at its estimate.

The cause of the jump
---------------------

J3's tree stage was rerun from its scan-stitched database with one change,
a print in each balance round of the clock arrival at
``u_core.u_bist.fail_result[0]`` and of the wire capacitance of the engine's
clock nets (a probe, not kept in the tree). It reproduces the flow's rounds,
the 0.713 ns report of round 4 included, and shows where the jump comes from:

.. list-table::
   :header-rows: 1

   * - round
     - arrival at the register, slow
     - wire of ``u_core_u_bist_engine_clk_trunk``
   * - 0 to 3
     - 2.409, 2.555, 2.684, 2.813 ns
     - 0.094 pF
   * - 4 to 6
     - 3.562 ns
     - 0.342 pF

The trunk net has its driver at x = 1,773 um and loads at 1,422 and
2,154 um. Round 3's buffer replaced one of its loads, and the incremental
global route that reconnected the net gave it more than three times its
wire. A fresh global route of J3's tree-stage database (``4_cts.odb``), in
a session of its own, gives the same net 0.089 pF and the register an
arrival of 3.000 ns, and one more buffer in front of the group with an
incremental route then adds 0.133 ns. The jump is a detour of that net in
the incremental global route, which the route stage's own global route does
not repeat. A variant of the probe that routes afresh after every round gave
the trunk net 0.086 to 0.127 pF, but moved nine groups by over 0.3 ns in
round 5, so a fresh route each round is no steadier, and the tree stage
keeps the incremental route and the guard.

Build J3
--------

J3 is ``make signoff`` on a clean checkout of 11e6142 with ``build/``
empty, and it exits with status 0::

    Repaired routed core_clk slow  setup WNS 0.491 TNS 0.000 (0) functional 0.491  hold WNS 0.114 TNS 0.000 (0)
    PASS  slack        90 of 90 items passed
    PASS  lvs          25 of 25 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1756 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  fourstate, scan_shift, chains, scan_enable, scan_timing, bsdl, bist,
          physical, clock_nets, spares, loads, load_cases, exceptions

Sign-off gives setup +0.491 ns (way 2's ``hit_q``) and fast hold +0.029 ns.
The skew check reads core_clk 0.508 ns with the SRAM pins and 0.427 over the
registers at the slow corner (I4: 0.363 and 0.214), inside the 0.6 ns limit
but higher than on I4. Hold buffers are 431 (1.60%), standard cells 441,621
um2, the static drop 0.45% of VDD, and sign-off judges it at 62.88 mW of
core power against 1.25 times 49.38 mW of BIST.

The release bars on J3
----------------------

``signoff run signoff/crossbill_upc.toml --release -j 4`` on J3's database,
in its own output folder, gives::

    PASS  drc          3 of 3 items passed, 2074 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crossbill_upc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.491 ns and hold +0.029 ns as in the ``--record`` run, whose
runs/signoff.csv its record check reads.

``make drc-extra`` runs the main and extra decks on J3's GDS (sha256
``769ebc26...``, the same file) in a design-rule run of their own, to the
end::

    PASS  drc          3 of 3 items passed, 6896 s
            note: not counted: 1076 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

with 863 KLayout rules and the density deck run, the same 1,076 bond-pad
markers inside the kit's pads not counted as on release 1.0.1.

A stricter antenna deck on J3
-----------------------------

``make antenna-strict`` runs the kit's antenna deck with its protection terms
made stricter at run time, so that only a diode of over 0.16 um2 protects a
net, on the whole GDS with the SRAMs' insides. On J3's GDS (sha256
``769ebc26...``) it took 31 minutes and gave::

    20 markers on 4 gate shapes; largest cumulative ratio 221.6

.. list-table::
   :header-rows: 1

   * - gate shapes at (um)
     - inside
     - pin and net, traced in the macro's GDS
     - cumulative ratio (Ant.b, limit 200)
     - the flow's check at Metal3
   * - 1121.35, 2051.6 and 2053.7
     - ``u_core.u_pipeline.u_policer.u_passed_counter`` SRAM
     - ``A_DIN[21]``, ``net10338``
     - 214.1
     - 193.4
   * - 992.66, 1327.4 and 1329.0
     - ``u_core.u_pipeline.u_policer.u_peak_state`` SRAM
     - ``A_ADDR[6]``, ``net10403``
     - 221.6
     - 148.8

Each gate is marked once for each metal from Metal3 up, because the ratio is
cumulative. The pins were found by tracing each gate shape through the kit's
GDS of the macro to its pin label, and the flow's figures come from
``check_antennas -net ... -verbose`` on J3's final database (both a probe,
not kept in the tree). On both nets the required ratio at Metal4 rises to
the diffusion rule's (14,136 on ``net10403``, 28,272 on ``net10338``): the
driver joins the net only there, so while Metal3 is made no diffusion
protects the macro's gate. The flow's check counts the routed wires alone
and leaves out the macro's own Metal2 behind the pin, which the LEF gives as
``ANTENNAPARTIALMETALAREA`` (3.91 and 14.38 um2, ratios 19.5 and 71.6 at the
gate area of 0.20085 um2); with it the two nets come to 212.8 and 220.4,
next to the stricter deck's figures. Sign-off's antenna check and the kit's
own deck pass both. No diode has been added; one beside each of the two pins
would clear them, and a flow that counted the macros' own metal would have
placed them.

What was not run
----------------

The randomized simulation of the cell buffer and the arbiter, and the sweep
of the backlog run's read and write times, ran once each and are not kept in
the tree, and neither are the probes of the tree stage and of the antenna
markers' pins and nets. No diode has been added for the two antenna markers.
Builds J0, J and J2 are superseded by J3.
