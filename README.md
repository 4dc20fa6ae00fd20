# crossbill-upc

crossbill-upc is an OC-48 ATM cell delineator, VPI/VCI classifier and dual-GCRA
policer in IHP SG13G2. It takes the STS-48c payload from a SONET framer as
32-bit words at 77.76 MHz, delineates cells by their HEC, descrambles them,
looks each NNI VPI/VCI up in a four-way hash table of 1,024 connections,
polices it against a dual GCRA contract at 103.68 MHz, and sends it to the
switch fabric with a fresh HEC. A host loads the tables and reads the counters
over SPI. The die has 96 pads and 11 SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed and filled layout of build R (runs/ring_spacing.rst):
pad ring and seal ring, the six macro rows with the four hash ways together
facing the header logic, the 260 um gap down the middle, and the keep-out at
the north-east core corner.

The head of main is **signed off** by build R: one uninterrupted `make
signoff` on a clean checkout of c158c7c with `build/` empty, which ran the
flow to a filled GDS, built the hand-off views, gave SIGNOFF PASS with
`--record` (runs/signoff.csv) and passed every own check, exit status 0.
Sign-off runs the kit's main design-rule decks and leaves the six extra decks
out, as a design of over 10,000 cells does. `signoff run --release` on R's
database gives SIGNOFF PASS (30 passed). `make antenna-strict` finds no
marker on R's GDS, and `make wide-spacing`, the spacing beside wide lines
that neither sign-off nor the kit's deck reports between two wide lines,
finds none either (runs/ring_spacing.rst). `make drc-extra` runs the main
and extra decks, 863 rules, to the end and passes on build Q2's GDS, whose
digest, dates aside, is R's. The layout needs no metal ECO, so the tree
holds no ECO script or patch. The head differs from c158c7c only in
documents and run records.

R carries the core rings 5 um apart on TopMetal2 (kit layout rules,
TopMetal2, TM2.bR), recorded in [runs/ring_spacing.rst](runs/ring_spacing.rst),
and before them the diodes at SRAM inputs of
[runs/antenna_diodes.rst](runs/antenna_diodes.rst) and the
repairs of [runs/drain_repair.rst](runs/drain_repair.rst) and
[runs/closure_repairs.rst](runs/closure_repairs.rst). RTL freeze was declared
at commit 470a2d6, and the outline below was derived from that RTL's
synthesis. A later RTL change needs a reason from a report, a review or a
failing test. Since the freeze the RTL has changed twice, each time for faults
that a bench run shows before the change and not after it. The first change
mended three: the entry arbiter let host and sweep entries start while
committed cells waited behind a full verdict queue, which stopped the run on
the arbiter's head-to-verdict assertion (run `backlog`),
an access to an unbuilt way's address set REFUSED (run `host`), and `rst_n_i`
changed the SRAM controls mid-cycle (run `reset_core`, with the SRAM wrappers'
pin-timing assertion). The second (bd90776) gives a waiting host entry a slot
in every drain, where a backlog of discarded cells took every slot and a
counter read returned zeros (run `backlog`). The 3-way hash rows could not
hold plain sets of 1,024 connections (`model/hash_fit_check.py` in `make
model-check`). The scan modes time hold into the synchronizer first stages
and time `scan_en_i` in capture (`make scan-timing`), and the skew check
counts the SRAM clock pins.

Release 1.0.1 (run D, 353f934) is the last release with a release record
([runs/release_1.0.1.rst](runs/release_1.0.1.rst)), and release 1.0 (run C,
be96c70) is recorded in [runs/release_1.0.rst](runs/release_1.0.rst). Release
1.1's build G (a0a5ee6) gave SIGNOFF PASS but carried on from a routed
database ([runs/closure_1.1.rst](runs/closure_1.1.rst)).

Known weaknesses, none of them measured by sign-off:

- The arbiter's head-to-verdict assertion counts the wait of a cell only
  when the cell buffer's commit-soon flag was high in the three cycles before
  the cell became visible. `make admission-check` times every cell's header
  read, but outside sign-off, in the same 12 runs, and it takes the verdict's
  11 cycles after the header read as given. No run has a host entry delay a
  cell that finds the slot free.
- Sign-off reads the SRAMs as black boxes and does not see antennas on
  their gates. The flow puts a diode in front of each SRAM input that comes
  within 10% of the limit with the macro's own metal, and `make
  antenna-strict` finds no marker on R's GDS, but the 10% margin rests on
  two nets of build J3 alone.
- The kit's deck checks the spacing rules beside wide lines (M1.e, M1.f,
  M2.e to M5.f, TM2.bR) only for a narrow line beside a wide one, and
  sign-off passed the two 10 um core rings standing 3 um apart on
  TopMetal2 in build K3. `make wide-spacing` checks both kinds of pair, as
  the rules are written, but outside sign-off and only for those eleven
  rules; whether other rules of the kit's deck have the same gap was not
  examined.
- A set of 1,024 connections whose keys differ in ten key bits other than
  the plain patterns of interface, Lookup, may not fit the table at any way
  count, whatever the placement.

## Targets and results

Figures are from build R ([runs/ring_spacing.rst](runs/ring_spacing.rst)):
`make signoff` at c158c7c from a clean checkout, with sign-off one corner at a
time on extracted parasitics, 5% derates and the specification's
uncertainties. Sign-off ran with `--record`; its figures are in
runs/signoff.csv.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) | setup WNS +0.390 ns at the slow corner in func, bist and jtag, on way 2's tag compare into hit_q | sign-off slack |
| line clock | 77.76 MHz (12.860 ns) | setup and hold met in every mode and corner | sign-off slack |
| cell bus | 6.4 ns before cell_clk_o | setup and hold met in every mode and corner (+1.270 ns output setup at slow, +0.629 ns output hold at fast) | sign-off slack |
| hold | met at every corner and mode, scan capture included | +0.055 ns worst (fast corner, shift and capture, `write_nonconforming[9]` into the non-conforming counter SRAM's `A_DIN[9]`); hold into the synchronizer first stages is timed in shift and capture (`make scan-timing`) | sign-off slack; make scan-timing |
| hold buffers | under 8% of cell area | 1.59% (429 cells, 7,034 um2) | make check-physical |
| skew | 0.6 ns within a domain, per active edge | over every register and SRAM clock pin: core_clk 0.520 (0.446 over the registers alone), line_clk 0.516, tck 0.391 rising / 0.131 falling ns at the slow corner; 0.320 (0.292), 0.275, 0.175 / 0.064 at the fast corner | make check-physical |
| supply current | LEF current-density limits | IR drop 0.45% on VDD (4.90 mV); current density at most 22% of the limits on VDD and 23% on VSS | sign-off ir, make check-physical |
| power | BIST heaviest, 1.25 factor | BIST 49.37 mW of core power, the heaviest load at the slow corner; sign-off judges the drop at 62.87 mW of core power (1.25 times is 61.72), 74.00 mW with the pads | make load-comparison; sign-off power |
| slew, capacitance | Liberty limits in every mode | no pin over in any mode or corner (46 of 46 items; the 36 pad pins facing the 5 pF board load are judged against their delay tables); the scan-enable tree is judged in capture | sign-off electrical |
| clock slew | 150 ps at the typical corner | 60.6 ps at most | sign-off clocks |
| throughput | at least 5.651 Mcell/s | 5.869 Mcell/s (bench workload) | sign-off bench |
| head to verdict | at most 15 core cycles for a cell that reaches the head while no other cell's entry holds the slot and the verdict queue and output FIFO can take it; a queued cell waits one slot for each cell ahead, the verdict queue's release, and one host entry where one waits (interface, Throughput and latency) | the arbiter's assertion holds in all 12 bench runs, the `backlog` run across the end of two initialization passes among them (for the cells it counts, see the known weaknesses); `make admission-check` holds all 4,489 header reads of the 12 runs to the rules, none late, largest waits 2 cycles for a cell that finds the slot free, 8 behind another cell, 13 behind the verdict queue and 16 behind a host entry (test description, Admission waits) | sign-off bench, own check |
| gate-level bench | every run on both netlists | all 24 items pass on the synthesized and final netlists | sign-off gatesim |
| equivalence | netlists and RTL | proved with scan held off (3,207 of 3,207 registers) | sign-off equiv |
| size | at most 40,000 cells (about 20,000 planned) | 17,243 cells in the final netlist, buffers and ties aside, 19,182 from synthesis; 54.4% utilization | sign-off size |
| die | square, 52% start or pad ring | 2,880 um square, 8,294,400 um2; core 2,169.6 by 2,165.94 um | floorplan, goals |
| keep-out | 300 um at the north-east core corner | clear | floorplan check in CI |
| pads | 80 signal, 16 supply, 24 a side | 96, on their sides | floorplan check in CI |
| scan | eight chains, balanced, lockup latches | 3,054 flops in chains of 382 (chains 0 to 5) and 381, 1 lockup latch; all shift on the final netlist (828 cycles); every scan enable is scan_en_i AND test mode | scripts/scan_shift_sim.sh; make scan-timing |
| BIST | whole run on the final netlist | 10,260 core cycles to DONE (995 TCK to the read), all 11 macros pass | scripts/bist_sim.sh |
| four-state | controls known after reset | passes on the final netlist | scripts/fourstate_sim.sh |
| coverage | 90% lines and branches | 98.98% lines, 95.87% branches | sign-off coverage |
| mutants | 85% caught | 27 of 30 (90%), control draw 19 of 20; survivors 5, 8, 29 and the control's 94 cannot be told apart at the pins (doc/test.rst, Mutants); `make named-mutants`: both named one-line faults fail the bench (doc/test.rst, Named faults) | sign-off mutants; own check |
| global routing | no overflow | 0 overflow | flow, route stage |
| detailed routing | no violations, no opens | 0 router violations; sign-off routing passes (0 of 27,317 nets open) | flow; sign-off routing |
| antennas, grid, placement, routing layers | clean; no signal wire on TopMetal1 or TopMetal2 | pass; the stricter antenna deck, with the SRAMs' insides, gives 0 markers on R's GDS (J3: 20) | sign-off; make antenna-strict |
| DRC | clean, no waiver | main decks pass (1,829 s), Pad.fR markers at the kit's bond pads not counted; `make drc-extra`: main and extra decks, 863 rules, pass on Q2's GDS, R's but for its dates (8,471 s); spacing beside wide lines, two wide lines side by side included: 0 markers (K3's layout: 2 of TM2.bR, the core rings) | sign-off drc; make drc-extra; make wide-spacing |
| LVS | clean | passes, 25 of 25 items | sign-off lvs |

The pending list is empty, so signoff/pending is absent. Run records are in
[runs/](runs/runs.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `crossbill_upc` is the chip with its pads, `upc_core` the core |
| tb/ | the self-checking top-level bench, the four-state, scan shift and BIST benches on the final netlist, and the pins they share |
| model/ | reference model, hash rows and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected results, and the hand-written bad inputs and fault lists of the project's own checks |
| constraints/ | one SDC per mode: func, shift, capture, bist, jtag |
| flow/ | synthesis settings and the Tcl stages of the physical flow |
| signoff/ | sign-off configuration, the specification's limits, and the pending list when an item is open |
| doc/ | specification, interface, integration notes, design review, test, power notes, hash rows, BSDL |
| runs/ | table of runs, run records and layout pictures |

## Building and checking

The test command is `.ci/run`, which runs `make ci`: the model check, the
sign-off command's lock, design, bench, coverage and mutant checks, the
admission check and its bad input, the named faults and their bad input, the
wide-line spacing check on its cases, the flow through placement, `signoff run
--early` on the placed database, the floorplan check and the scan-mode timing
check on the stitched database.

| command | what it does |
|---|---|
| `make model` | regenerates the hash rows and the bench's cases |
| `make model-check` | `make model`, then fails on any change to the committed files, or when the hash rows leave a plain set of 1,024 connections (interface, Lookup) short at 3 to 6 ways; the rows in tests/cases/hash_rows_rank26.sv must fail it |
| `make bench` | lock, design and bench checks |
| `make admission-check` | the bench's 12 runs with a monitor in the core that fails any cell's header read later than the admission rules allow; report in build/admission/report.txt (about 90 s) |
| `make admission-check-cases` | the same runs with every bound one cycle shorter, where the check must fail |
| `make named-mutants` | puts each one-line fault of tests/cases/named_mutants.tsv into a scratch copy of the sources and runs sign-off's bench stage there; every fault must fail it and the copy without one must pass (about 90 s) |
| `make named-mutants-cases` | the same on a fault that no output shows (tests/cases/named_mutants_inert.tsv), where the check must fail |
| `make place` | synthesis, floorplan, macros, scan flops, grid, placement into build/flow |
| `make scan cts route eco finish gds` | back-end stages after placement |
| `make signoff` | the whole flow to GDS, the views, the sign-off command with `--record`, and the project's own checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-timing` | fails where the shift or capture constraints leave a synchronizer first stage without hold or an SCE pin untimed from `scan_en_i` |
| `make early` | `signoff run --early` on the placed database |
| `scripts/fourstate_sim.sh [netlist]` | four-state simulation in Icarus |
| `scripts/scan_shift_sim.sh [netlist chains]` | shifts through every scan chain of a netlist in Icarus |
| `scripts/bist_sim.sh [netlist]` | a whole BIST run through the TAP on a netlist in Icarus (10,260 core cycles to DONE) |
| `scripts/chain_description.py netlist folder` | the chain description (pins, length, flops in shift order, lockup latch); with `--crossings`, holds the capture-mode crossing list to the chain tails |
| `scripts/bsdl_check.py` | holds the BSDL to the RTL, final netlist and pad ring, and writes tb/tap_values.svh |
| `make views` | hand-off views of the final database in build/views, with a manifest |
| `make check-physical` | clock skew per corner over registers and SRAM clock pins, hold-buffer share, utilization, feed points and current density on the final database |
| `make load-comparison` | power of BIST, back-to-back cells and scan shift on the final database; fails unless BIST is heaviest, sign-off's power window lies within it, and sign-off judges the drop at 1.25 times its core power or more |
| `make load-comparison-cases` | the comparison's failure conditions, each on a bad input from tests/cases |
| `make clock-nets` | slew, current density and coupling of every clock net of the final database |
| `make spares-report` | spare cells on the final database: count, area, use, FIRM and dont-touch state, reach, and a picture with the groups marked |
| `make exception-classes` | endpoints under each timing exception by class and mode, against sign-off's count |
| `make drc-extra` | the kit's extra rule decks, which sign-off leaves out as a release does, run to the end on the same files (over three hours) |
| `make wide-spacing` | the kit's spacing rules beside wide lines (M1.e, M1.f, M2.e to M5.e, M2.f to M5.f, TM2.bR) on the final GDS, counting two wide lines side by side, which the kit's deck passes; fails on any marker (scripts/wide_spacing.drc, markers in build/wide_spacing/markers.tsv) |
| `make wide-spacing-cases` | the same check on pairs of lines written by tests/cases/wide_spacing_pairs.py, where every rule and kind of pair must give a marker |
| `make antenna-strict` | the kit's antenna deck made stricter at run time (only a diode protects a net), on the final GDS with the SRAMs' insides; lists markers in build/antenna_strict/markers.tsv and judges nothing (about 30 minutes) |
| `scripts/release_record.py manifest release out --drc label=report.json` | the release record: views, checksums, the steps that built them and the rule decks run on each GDS |

Tools: the machine's `signoff` command, which is the project's sign-off (only
SIGNOFF PASS counts); OpenROAD and OpenROAD-flow-scripts; Yosys with its slang
front end; Verilator; Icarus Verilog; KLayout; Python 3; the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` is scratch space and may be a link to a cache folder.

## Sizing parameter

HASH_WAYS sets the number of hash ways (3 to 5 fit the floorplan). Each way adds
about 880 cells and one macro; 4 ways is kept because it gives the eleven macros
of the statement of work (doc/specification.rst, Size). The derivation is in
[runs/trial_place.rst](runs/trial_place.rst).

## Spare cells

From release 1.1 the part carries groups of spare cells, placed after global
placement, for fixes in metal and vias alone (doc/specification.rst, Spare
cells). `make SPARE_CELLS=0 ...` leaves them out, as in release 1.0.1. Make
does not rebuild for a changed variable, so switch it on an empty
`FLOW_DIR`. The capture-mode crossing entry of signoff/crossbill_upc.toml
names the chain tails of the placement with spares, which `make signoff`
checks against the chain description. `make spares-report` writes the spares'
use, state and reach on the final database to
`build/flow/reports/spares_final.rpt`, and draws them on the layout
(`build/flow/6_final_spares.png`). Trial S
([runs/spares_trial.rst](runs/spares_trial.rst)) was the first build with
the spares.

![spare groups](runs/spares.png)

The picture is build R's final layout with the spare groups in red, fill
and wires hidden (runs/ring_spacing.rst). On R the spares are 656 cells
and 8,201 um2, 1.89% of the design's 433,444 um2 of standard cells. None is
in use. The plan puts every cell within 350 um of a spare of every kind, and
on R 25 cells lie farther from a spare of some kind
(`build/flow/reports/spares_final.rpt` lists them).
