crossbill-upc design review
===========================

The review of the plan raised the cases R1 to R9 before design work, and a
second set, S1 to S4, came later from the same requirements and plan. The
cases T1 to T6 come from a review of the changed macro rows (specification,
Floorplan), made from the requirements and the changed floorplan by working
the lookup, host, BIST, line and mover paths through a trial placement and
global route at the slow corner. Each row is a failing case worked through the plan, the fix
now in the specification, and the bench run or flow step that shows the fix,
with its result at the commit that carries this table. Bench runs are named by
their plusargs (``+test=NAME``); all eleven pass in the sign-off command's bench
check on the RTL, and the head-to-verdict assertion holds in each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The payload copy used the input FIFO read port at fixed entry offsets. A
       cell uses the port 13 times, so cells 8 cycles apart collide, and the
       first conflict-free spacing of 24 cycles gives 4.32 Mcell/s, below the
       5.651 Mcell/s payload rate.
     - high
     - The FIFO ports leave the entry schedule. A cell mover copies from a
       verdict queue in the cycles header reads leave, at 7.56 Mcell/s.
     - workload (5.869 Mcell/s, passes), burst (passes)
   * - R2
     - The time count restarted on a reset while TATs survived, so TATs read as
       up to 20 s in the future and every cell was discarded.
     - high
     - The count is cleared only by ``rst_n_i``; an initialization pass sets all
       TATs to now - 2^30 after it.
     - reset_core, reset_datapath (pass)
   * - R3
     - A one-way FIFO reset flag let the core re-read nine old cells after a
       soft reset with the line clock stopped, and a multi-bit Gray jump could be
       seen before the flag.
     - high
     - Two-way request and acknowledge per FIFO.
     - reset_line, reset_datapath, line_stop (pass)
   * - R4
     - Line-side counters and state were read by the core-side host with no
       crossing, so a read across a carry could return 0x1FF or 0x000.
     - medium
     - Line events cross as toggles and are counted in the core domain; the
       state is Gray coded.
     - host (counter reads while stepping, passes); sign-off crossings (pass on the final netlist)
   * - R5
     - A sweep entry just before a cell arrival pushed the verdict to 19 cycles
       after the head of the FIFO.
     - medium
     - Cells first, and host or sweep entries only while the synchronized
       commit-soon flag is low.
     - latency assertion in every run (holds; seen to fail when the arbiter ignores commit soon)
   * - R6
     - With four ways of 512 and 1,024 keys most fills need entry moves, and a
       move counted an error for every cell that hit both copies.
     - medium
     - A multiple hit is an error only when the hits name different
       connections; the move sequence is specified.
     - host (entry move), delineation (double hits) (pass)
   * - R7
     - The BIST enable came straight from the TAP and could reach the 17
       BIST_EN pins in two different core cycles, losing the first March write.
     - medium
     - The request is synchronized and sequenced; BIST_EN comes from one
       register with two idle cycles on each side.
     - bist (passes on the RTL, and on the synthesized and final netlists in sign-off's gate-level check)
   * - R8
     - ``tdo_o`` was a plain output, but IEEE 1149.1 requires it inactive outside
       Shift-IR and Shift-DR.
     - medium
     - Tri-state pad enabled by the TAP in the shift states on the falling edge
       of TCK.
     - jtag (passes); four-state simulation on the RTL and the final netlist (passes)
   * - R9
     - Six ways make 13 macros for 12 slots.
     - low
     - 3 to 5 ways fit the floorplan; 6 need a seventh row.
     - floorplan check script (passes, 11 macros in 6 rows)
   * - S1
     - With valid always high and no idle cells, commits come every 17.7 core
       cycles and the commit-soon flag is high when each free slot comes, so no
       host or sweep entry ever starts and SPI reads miss their dummy byte.
     - high
     - One non-cell entry is also admitted exactly 8 cycles after the header
       read of a cell that did not wait; the next commit is at least 15 cycles
       after that read.
     - host (reads at valid-high, passes), latency assertion (holds)
   * - S2
     - A line that stops in mid-cell left the commit-soon flag high for the
       whole outage, which stopped host access and the sweep, so TATs aged out
       and good cells were discarded when the line came back.
     - high
     - The cell is committed with its last word, and the core announces each
       commit for 8 core cycles on its own clock before it counts the cell, so
       no flag depends on the line clock.
     - line_stop (passes)
   * - S3
     - TATs were initialized only after ``rst_n_i``, so BIST (which leaves TATs
       at zero) or a datapath reset of over 10 s left TATs in the future and
       good cells were discarded for up to 20 s.
     - high
     - The initialization pass also runs after every BIST run and every release
       of the datapath reset.
     - bist, reset_datapath (pass)
   * - S4
     - On leaving a flush, the request and three pointer bits changed together
       through separate synchronizers, so the far side could see the request low
       with a non-zero pointer and resend old cells.
     - high
     - The requester clears its pointer before dropping the request, and the
       far side drops its acknowledge only after it sees the request low and
       the pointer at zero; nobody uses the FIFO until the acknowledge is low.
     - reset_datapath, reset_line (pass; equal synchronizer delays in RTL simulation cannot show the race itself, so the fix rests on its construction and on a unit test of the cell buffer with skewed synchronizers, run during development on the handshake logic that stands unchanged; that test is not in the repository)
   * - T1
     - Way 3 faced channel 2 while the header register and ways 0 to 2 were in
       channel 1, so its decoder and tag compare were drawn toward the header
       and their nets went round the macro: -3.27 ns at global route and
       -2.40 ns at sign-off, at the slow corner.
     - high
     - All four ways face channel 1 with the header register, hashes, compares
       and way select. A macro shorter than its row stands against the row's
       back.
     - run C: no overflow at global route, and sign-off setup +0.261 ns at the
       slow corner, where way 0's decode and compare is now the worst path
       (closure record, Lookup placement)
   * - T2
     - With channel shares 1.2 : 1.05 : 0.75, snapping both pin edges to the
       global-routing grid left 54.6 um between the counters' pin edges in
       channel 3, below the 60 um minimum, while the macro stage checked only
       the nominal 64.3 um.
     - high
     - Shares 1.2 : 1.0 : 0.85, and the macro stage checks the snapped distance
       between pin edges.
     - macro stage (97.8, 83.4 and 61.8 um between pin edges; fails at a 65 um
       minimum), floorplan check in CI (passes)
   * - T3
     - At 3 and 5 ways the floorplan stage sized the die from synthesis at
       2,800 and 2,950 um, and the macro stage then stopped (a 45 um channel
       at 3 ways, way 4 inside the keep-out at 5). Both failed before the
       change too.
     - medium
     - The outline is frozen at 2,880 um for every way count, and a macro that
       would enter the keep-out moves west to a halo short of it.
     - macro stage at 3 and 5 ways (passes, same channels as at 4)
   * - T4
     - A fifth way faces channel 3, about 1.5 mm from the lookup, the same
       arrangement that failed for way 3.
     - medium
     - The specification says that 5 ways need a copy of the header register
       beside the fifth way. Not built, since the design has 4 ways.
     - none (5 ways not taken beyond the macro stage)
   * - T5
     - The decode and compare path is 17 cells deep. At global route with ideal
       clocks the ways had +1.09 to +2.05 ns, and the second pass lost 0.6 to
       1.0 ns on its channel-1 ways between global route and sign-off.
     - low
     - None in the floorplan. The flow extracts with the technology LEF's cut
       resistances and sign-off's corner capacitance, so the repair stage
       works on the slack that sign-off sees.
     - sign-off slack on run C: +0.261 ns at the slow corner on way 0's path,
       the same as the flow's final report (closure record, Lookup placement)
   * - T6
     - The specification said that only the header and the connection cross
       out of channel 1. The host write word and read mux and the BIST bus
       cross too (440 nets across row 2 in the trial).
     - low
     - Text corrected: each crossing bus has a whole cycle from a register.
     - specification, Floorplan

The cases U1 to U9 come from a review of the spare cells of release 1.1
(specification, Spare cells), made from the requirements and the spare-cell
plan on trial S's databases. Its fixes were wired from spares in memory and
timed at the slow corner, with hold at the fast corner, and nothing was
saved. U1 to U6 are faults, and U7 to U9 are fixes that fit. Where a fix needs
a flow change that is not made yet, its row says planned.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The plan's own example, a wrong compare term, has no setup room on the
       worst paths, and the plan gave no budget for a metal fix. A nand2 and
       an inverter from group 0, 217 um away, take way 2's ``hit_q`` from
       1.131 to 0.520 ns on the placement estimate, below the 1.15 ns by
       which routed wires read worse there (specification, Timing margins).
       Five gates from group 16 take the policer loop's
       ``next_tat_q[31]`` from 2.441 to 0.669 ns.
     - medium
     - The specification (Using the spares) gives the budget, 1.0 ns and
       0.35 ns a gate level on the repaired global route. The 186 core_clk
       endpoints of trial S below 1.7 ns (tag compares, macro-pin registers,
       way macros' BIST data) and the loop adder need a base-layer ECO.
     - trial S, repaired global route: patches in memory and the endpoint
       list. No fix has been routed and extracted yet.
   * - U2
     - The test description gave 377 shift cycles a pattern, while trial S's
       chains are 382 and 381 long, so a tester set up from it for release
       1.1 shifts five bits short on every chain.
     - medium
     - The test description takes the count from the chain description of
       the release, with 377 (18.9 us) for 1.0.1 and 382 (19.15 us) for 1.1
       on trial S. The load comparison takes its scan window from the final
       netlist's chain description (383 cycles on build I), and the README
       and the test description give build I4's chains.
     - trial S: chain description (382 and 381) and scan shift simulation
       (828 cycles, passes). Release 1.1 build G's final netlist: chains
       of 382 and 381, scan shift 828 cycles, passes (runs/closure_1.1.rst);
       the release build itself has not run yet.
   * - U3
     - The plan said groups for 1.5%, but trial S places 9,088 um2 of spares,
       2.40% of the standard cells, and no reason was given for the share.
     - low
     - 1.5% is the share of the 23 groups for the cell area (1.52%). The
       specification gives the total as placed, 2.40% at global placement and
       2.16% at the repaired global route, with its split (flops 0.87%, ties
       0.36%, 8 of 31 groups for reach) and the reason from the expected fix
       of a few dozen gates.
     - trial S: spares stage report, and the areas by kind read from its
       repaired global route
   * - U4
     - The reach of 350 um is measured on the global placement. On trial S's
       repaired global route 15 cells added later are farther: 11 cell bus
       delay cells at 377 to 385 um, three antenna diodes at about 372 um and
       ``tck_feed_driver`` at 650 to 705 um.
     - low
     - The specification says what the reach covers, names the later cells,
       and requires the release build to report the reach on the final
       database. That report is planned.
     - none yet
   * - U5
     - No procedure for using the spares was written. The finishing stage
       takes every dont-touch mark off, so on the final database nothing
       keeps an ECO script that runs repairs away from the 651 unused spare
       gates and ties.
     - low
     - The specification (Using the spares) has the ECO clear the mark only
       on the spares that it uses, run no resizer or placer on other cells,
       route only the changed nets and keep the base layers in sign-off's
       ``[frozen]`` table. The finishing stage still clears every mark.
     - none yet (no spare ECO has been run)
   * - U6
     - ``spare_29_flop_line`` is at position 276 of chain 1, just before
       ``scan_lockup_1_0``, where the stitching never puts the first stage of
       a synchronizer, and a metal fix cannot stitch again.
     - low
     - The specification bars a spare flop in that place, or at a chain tail,
       from use as a first stage, and names ``spare_29_flop_line`` for trial
       S. Keeping spares out of both places in the stitching is planned.
     - trial S: chain description (no chain tail is a spare). The stitching
       change: none yet.
   * - U7
     - A line-clock flop by the delineator. ``spare_7_flop_line``, 265 um from
       ``shift_pass`` and already on a line_clk leaf, is wired as a stage in
       front of ``shift_pass`` by cutting its D and RESET_B from their ties.
     - passes
     - None needed.
     - trial S in memory: 7.587 ns into the spare, 11.359 ns from it to
       ``shift_pass``, hold 0.234 ns. The chain, its length and its tails stay
       as they were.
   * - U8
     - The GCRA compare in the policer loop. Group 12 is 92 um from
       ``u_sustained.exceeds_q``, and a 15-gate patch needs two groups within
       250 um.
     - passes
     - None needed.
     - trial S in memory: a five-level patch from group 12 takes the
       endpoint from 5.081 to 3.582 ns on the placement estimate (4.826 ns on
       the global route before it). Hold not checked.
   * - U9
     - The cell bus at the north-east corner. Group 30 stands just south of
       the keep-out, 167 um from the ``cell_soc`` flop, and its line_clk
       spare shares that flop's clock leaf.
     - passes
     - None needed.
     - trial S in memory: a nand2 and an inverter from group 30 on
       ``cell_soc_o`` take setup from 1.347 to 1.174 ns on the placement
       estimate (1.096 ns on the global route before it) and hold from 0.780
       to 0.820 ns.
