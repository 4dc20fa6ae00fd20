Closure of the RTL, constraint and check repairs
=================================================

Seven faults needed changes to the RTL, the constraints and the flow's
checks. Each was mended at its cause with a test of the project's own that
fails before the mend and passes after it, and the repaired design was then
laid out once more by one ``make signoff`` on a clean checkout (build I,
below). The commits named here carry the full story of each change.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test that fails before and passes after
   * - sweep and host entries start while committed cells wait, so head to
       verdict exceeds 15 cycles after an initialization pass
     - the cell mover's ``cell_waiting`` was low while committed cells were
       held back by a full verdict queue or by output FIFO room, and the
       arbiter read that as "no cell waits" in both admission rules
     - eea43a7: the mover reports ``cell_held``; a held cell counts as
       waiting in both rules; a host entry may take a free slot while a cell
       is held and none is visible, and the arbiter defers the held cell's
       release through entry cycle 4
     - bench run ``backlog`` (ae67f2a): back-to-back cells across the end of
       a pass after DATAPATH_RESET and after ``rst_n_i`` with the tables
       loaded, four counter reads during each drain, assertion on. Before
       the mend it stops on the arbiter's assertion at 258,471,000 ps; after
       it every read and delivery check passes
   * - an access to an unbuilt way's address sets REFUSED
     - ``upc_host`` counted all of 0x1000 to 0x1FFF as table entries
     - 7fdb588: an address is a table entry only for a way below HASH_WAYS
     - bench run ``host`` (89e150e) reads and writes ways 4 to 7 with
       DATAPATH_READY high and low; before the mend it fails on ERRORS
       (``read 0003 = ...01, expected ...00``)
   * - ``rst_n_i`` clears the SRAM write enables and the table address
       select inside a cycle
     - the flops that drive MEN, WEN and the address select were cleared
       asynchronously by the core reset
     - a516ed1: those flops take ``memory_rst_n`` from
       ``upc_reset_sync_edge``, two flops that sample ``rst_n_i`` at core
       clock edges; a synchronizer crossing entry names it
     - the SRAM wrappers' pin-timing assertion on every macro whose contents
       outlive ``rst_n_i`` (054652a, bc162a7, 14705fb) with bench run
       ``reset_core`` sweeping 36 falls of ``rst_n_i`` over the core cycle;
       before the mend ``reset_core`` and ``jtag`` fail by the assertion at
       the first mid-cycle fall
   * - the hash rows for HASH_WAYS = 3 cannot hold plain sets of 1,024
       connections
     - the generator checked each way's own rank, never the first ways
       together, nor plain allocations
     - 5a66315, 287eefc: ways 1 and 2 are drawn until each has rank 9 on
       every plain set; ways 0 to 2 together have rank 27 of 27
     - ``model/hash_fit_check.py`` in ``make model-check``: best placement
       of 130 sets at 3 to 6 ways; the old rows
       (``tests/cases/hash_rows_rank26.sv``) fail with 28 faults, the new
       ones fit 130 of 130 at every way count
   * - hold on the synchronizer first stages is not checked in scan capture
     - the first stages' asynchronous-clock exceptions stood in
       ``common.sdc``, which the scan modes source
     - 9047feb: they stand in ``asynchronous.sdc`` for the func, bist and
       jtag modes only; the flow repairs hold from the functional
       constraints with the first-stage hold exception lifted
     - ``make scan-timing`` (CI after stitching, ``make signoff`` on the
       final database) fails on ``tests/cases/scan_first_stages_cut.sdc``
       (37 first stages without hold) and passes on the constraints
   * - the skew figure leaves out the SRAM clock pins
     - ``scripts/check_skew.tcl`` skipped macro clock pins
     - ee15389: the check takes every register and SRAM clock pin and fails
       unless it finds all eleven SRAMs; the tree stage delays SRAM groups
       to at most 0.25 ns ahead of the mean register arrival. a1991e1 times
       those balance rounds on global routes (trials below)
     - ``make check-physical`` on the final database, which fails on a skew
       over 0.6 ns within a domain and when it finds fewer than eleven SRAMs
   * - the scan-enable tree is timed in no mode
     - shift and capture held ``scan_en_i`` by case analysis, and the
       functional mode holds test mode at 0
     - 9047feb: capture times ``scan_en_i`` as an input 30 ns after the
       tester clock's rising edge; its port budget is in the sign-off
       configuration (afd5a6e, 08845c2); the test description says what is
       timed
     - ``make scan-timing`` fails on ``tests/cases/capture_enable_held.sdc``
       (6,110 SCE checks missing) and passes on the constraints; sign-off's
       sdc and constrained checks on the placed database pass with the budget

Clock balance on global routes (trials t1 and t2)
-------------------------------------------------

The first layout with the SRAM pins in the skew check, trial t1, was the
tree stage of ee15389 routed by the route stage. It read core_clk skew at the
slow corner of 0.564 ns over the registers and 0.767 ns with the SRAM pins
(ee15389 estimated 0.159 and 0.32 at the tree). The latest group, way 0's
output registers, sat behind two balance buffers that the placement estimate
had put in front of trunk buffers: the trunk nets run 400 to 500 um around
the macro rows, and routed they carried 0.29 pF and 0.12 to 0.16 ns of wire
delay where the Metal4 estimate gave 0.10 to 0.15 pF and 0.01 to 0.02 ns, so
those buffers took 0.25 to 0.28 ns each instead of 0.15. a1991e1 routes
globally once the trunks are built and times the register and SRAM balance
rounds on global-route parasitics. Trial t2, the same placement with the
tree stage of a1991e1, routed to core_clk skew of 0.492 ns with the SRAM
pins (0.378 over the registers) at the slow corner and 0.288 ns at the fast
one. The trials ran on a machine that has since been replaced; their figures
are from their logs as read then, and the logs are not kept.

The repair stage and the spare cells (build H2)
-----------------------------------------------

H2 was ``make signoff`` on a clean checkout of a1991e1. Its repair stage
stopped twice, and each stop changed the stage:

* DPL-0033: ``repair_design`` on the routed wires upsized the spare flop
  ``spare_7_flop_line``, whose scan output runs 1.6 mm to the next flop of
  its chain. Spares are FIRM, so legalization did not move it off
  ``spare_7_flop_tck``.
* 54d0d65 set every spare dont-touch ahead of the repair, and
  ``repair_design`` then stopped with RSZ-3006 on a net with a dont-touch
  load (``spare_17_flop_line/SCD``).
* 336b4f8 records the spares' cells, swaps any spare that the repair changed
  back to its cell, puts a ``buf_8`` beside it for its loads and repairs
  again. H2's repair stage then passed.

H2 carried on from its own routed database after those changes, so it was
no clean build, and its sign-off run ended on a failed check that was not
read before the machine was replaced. The lock check on CI failed on the
same commits (a project file set ``timing.port.against``); 08845c2 mends it.
Build I supersedes H2.

Build I
-------

I was ``make signoff`` on a clean checkout of 08845c2 with ``build/`` empty,
at 4 threads up to the tree and 8 for routing and repair. It reached the GDS
in about 50 minutes, and sign-off took 31 more. Every check but one passed,
LVS 25 of 25 and the main DRC decks among them, and so did every one of the
project's own checks::

    FAIL  electrical   45 of 46 items passed, 477 s
        fail capacitance/capture/slow_1p08V_125C: 2 pins over; worst fanout11485/X 325 fF (at most 300), fanout11733/X 308.6 fF (at most 300)
    SIGNOFF FAIL crossbill_upc (not signed off): 28 passed; failed: electrical

Both pins are ``buf_1`` fanout buffers of the scan-enable tree, two levels
below the inverter that drives ``u_core.scan_enable``. Capture mode now times
``scan_en_i``, so sign-off judges that tree there for the first time. The
functional constraints hold test mode at 0, and ``repair_design`` and the
flow's slew and capacitance reports pass over nets that case analysis holds.
Placement and scan stitching already lifted the hold for their repairs, on
placement estimates, but the global-route and routed repairs never saw those
nets. de4816d lifts the holds of the test-mode, BIST-enable and EXTEST
registers around every electrical repair and report of the flow. The flow's
own report on I's repaired database then counts the two buffers (capacitance
38 at the slow corner, 36 of them the pad pins that face the board, where it
read 36), and the repair stage of de4816d run on I's routed database (trial
E1) ends its third round with none::

    ECO round 1: 3 slew and capacitance misses on core pins
    ECO round 2: 1 slew and capacitance misses on core pins
    ECO round 3: 0 slew and capacitance misses on core pins
    Repaired routed core_clk slow  setup WNS 0.509 TNS 0.000 (0) functional 0.509  hold WNS 0.113 TNS 0.000 (0)
    Repaired routed core_clk fast  setup WNS 6.219 TNS 0.000 (0) functional 6.219  hold WNS 0.049 TNS 0.000 (0)

Round 2's miss was a BIST address pin of way 3 at the fast corner (0.39 ns
against 0.38), one of the nets that the BIST-enable hold had hidden. The
third round is the stage's last, so the stage has no round to spare on this
database.

Skew on I's final database (``make check-physical``, extracted wires):

.. list-table:: Skew on build I, with and without the SRAM clock pins (ns)
   :header-rows: 1

   * - clock and edge
     - slow, with SRAMs
     - slow, registers
     - fast, with SRAMs
     - fast, registers
   * - core_clk rising
     - 0.366
     - 0.220
     - 0.175
     - 0.117
   * - line_clk rising
     - 0.247
     - 0.204
     - 0.128
     - 0.102
   * - tck rising
     - 0.535
     - 0.535
     - 0.223
     - 0.223
   * - tck falling
     - 0.165
     - 0.165
     - 0.074
     - 0.074

Build I2
--------

I2 was ``make signoff`` on a clean checkout of de4816d, the first clean build
with the test-mode holds lifted in the global-route and routed repairs. Its
route stage repaired the scan-enable tree at global route, and the repair
stage ended its third round with no slew or capacitance miss on a core pin
(round 1 left six, among them BIST address pins of ways 0 and 2 at 0.61 ns
against 0.60 at the slow corner). Sign-off::

    PASS  electrical   46 of 46 items passed, 469 s
    PASS  slack        90 of 90 items passed, 529 s
    PASS  lvs          25 of 25 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1784 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.353 ns at the slow corner on way 0's tag compare into
``hit_q``, and hold +0.051 ns at the fast corner. Its sign-off configuration
still added 1.13 mW to each SRAM, and the load comparison of that commit did
not yet hold sign-off's figure to 1.25 times the BIST load (Build I4).

Build I4
--------

I4 is ``make signoff`` on a clean checkout of 7c081fc with ``build/`` empty,
at 4 threads up to the tree and 8 for routing and repair, and it exits with
status 0. Its stages up to routing give the same databases as I2's, byte for
byte. 7c081fc adds two things to I2's commit. The sign-off configuration adds
1.25 mW to each SRAM, so that the drop is judged at 1.25 times the BIST load
(power notes, Sign-off load), and ``make load-comparison`` holds sign-off's
figure to that. The repair stage names the buffer beside an upsized spare
``load_buffer_spare_N``, where build I's spares report counted
``spare_buffer_N`` as a spare in use. The ``backlog`` run also gained the
discarded cells that catch mutant 15.

The repair stage's rounds::

    ECO round 1: 6 slew and capacitance misses on core pins
    ECO round 2: 0 slew and capacitance misses on core pins
    ECO round 3: 0 slew and capacitance misses on core pins
    Repaired routed core_clk slow  setup WNS 0.353 TNS 0.000 (0) functional 0.353  hold WNS 0.106 TNS 0.000 (0)
    Repaired routed core_clk fast  setup WNS 6.155 TNS 0.000 (0) functional 6.155  hold WNS 0.051 TNS 0.000 (0)

Round 2 left a hold endpoint under the 0.05 ns margin at the fast corner,
which round 3 repaired. Sign-off and the project's own checks::

    PASS  electrical   46 of 46 items passed, 363 s
    PASS  slack        90 of 90 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          25 of 25 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1605 s
    SIGNOFF PASS crossbill_upc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  fourstate, scan_shift, chains, scan_enable, scan_timing, bsdl, bist,
          physical, clock_nets, spares, loads, load_cases, exceptions

.. list-table:: Build I4 against build I and release 1.0.1 (run D), slow corner unless stated
   :header-rows: 1

   * - figure
     - 1.0.1 (D)
     - I
     - I4
   * - setup, core_clk (sign-off)
     - +0.271 ns
     - +0.508 ns
     - +0.353 ns, way 0's ``hit_q``
   * - hold, fast corner (sign-off)
     - +0.003 ns
     - +0.047 ns
     - +0.051 ns, ``host_word[31]`` into way 2's ``A_DIN[31]``
   * - slew, capacitance, fanout (sign-off electrical)
     - 46 of 46
     - 45 of 46
     - 46 of 46
   * - core_clk skew with the SRAM pins, slow and fast
     - not measured
     - 0.366, 0.175 ns
     - 0.363, 0.172 ns
   * - core_clk skew over the registers, slow and fast
     - 0.308, 0.168 ns
     - 0.220, 0.117 ns
     - 0.214, 0.119 ns
   * - hold buffers
     - 188, 0.72%
     - 370, 1.37%
     - 367, 1.36%
   * - standard cells after the repair stage
     - 424,925 um2
     - 443,352 um2
     - 443,646 um2
   * - BIST core power, and the core power sign-off judges the drop at
     - 48.4, 60.6 mW
     - 49.84, 62.00 mW
     - 49.85, 63.32 mW
   * - static drop, VDD
     - 0.44%
     - 0.48%
     - 0.49%

Hold buffers nearly doubled against 1.0.1, since the flow now also repairs
hold into the synchronizer first stages for the capture mode. Setup on I4 is
0.155 ns under I's, at a repair stage that now also sizes the scan-enable and
BIST nets.

What was not run
----------------

``signoff run signoff/crossbill_upc.toml --release`` on I4's database, in
its own output folder, gives::

    SIGNOFF PASS crossbill_upc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make drc-extra`` (the kit's extra rule decks, over three hours) has not run
on I4's GDS. The fast-corner hold of I4 is
+0.051 ns, close to the flow's 0.05 ns margin.
