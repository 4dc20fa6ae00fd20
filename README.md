# crossbill-upc

crossbill-upc is an OC-48 ATM cell delineator, VPI/VCI classifier and dual-GCRA
policer in IHP SG13G2. It takes the STS-48c payload from a SONET framer as
32-bit words at 77.76 MHz, delineates cells by their HEC, descrambles them,
looks each NNI VPI/VCI up in a four-way hash table of 1,024 connections,
polices it against a dual GCRA contract at 103.68 MHz, and sends it to the
switch fabric with a fresh HEC. A host loads the tables and reads the counters
over SPI. The die has 96 pads and 11 SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed and filled layout of release 1.0.1 (run D in
runs/closure_1.0.1.rst): pad ring and seal ring, the six macro rows with the
four hash ways together facing the header logic, the 260 um gap down the
middle, and the keep-out at the north-east core corner.

The design is **signed off** at release 1.0.1. Run D is one uninterrupted
`make signoff` on a clean checkout of 353f934 with `build/` empty: the flow to
a filled GDS, the hand-off views, SIGNOFF PASS with `--record`
(runs/signoff.csv) and every own check, exit status 0. `signoff run
signoff/crossbill_upc.toml --release` on the same database gives SIGNOFF PASS
too. Sign-off runs the kit's main design-rule decks and leaves the six extra
decks out, as a release of over 10,000 cells does, so `make drc-extra` ran
every deck on the same GDS. The views, their checksums and the decks run on
each GDS are in [runs/release_1.0.1.rst](runs/release_1.0.1.rst). Release 1.0
(run C, be96c70) is recorded in [runs/release_1.0.rst](runs/release_1.0.rst).
[signoff/pending](signoff/pending) is empty.

Release 1.1 adds spare cells for fixes in metal alone (Spare cells, below),
and the flow at the head of main builds it. It is not released yet. Its first
clean build, E at b40de0a, failed sign-off's electrical check on one macro pin
at the fast and typical corners. Tracing that found the flow's fast-corner
parasitics short of 12% of their capacitance since 1.0.1. The fix to that and
to the repair stage led to build G, which gives SIGNOFF PASS (29 checks, with
`--record`; setup +0.506 ns, hold +0.050 ns) and passes the project's own checks. G carried on from the routed
database of a clean build, so it does not meet the release bar of one
uninterrupted `make signoff` from an empty `build/`. That build, `--release`
and `make drc-extra` on its GDS are still to run
([runs/closure_1.1.rst](runs/closure_1.1.rst)).

RTL freeze was declared at commit 470a2d6, and the outline below was derived
from that RTL's synthesis. A later RTL change needs a reason from a report, a
review or a failing test. Since the freeze the RTL has changed once, for four
faults that a bench run or check shows before the change and not after it:
the entry arbiter let host and sweep entries delay a cell drained behind a full
verdict queue past the 15-cycle bound (run `backlog`), an access to an unbuilt
way's address set REFUSED (run `host`), `rst_n_i` changed the SRAM controls
mid-cycle (run `reset_core`, with the SRAM wrappers' pin-timing assertion), and
the 3-way hash rows could not hold plain sets of 1,024 connections
(`model/hash_fit_check.py` in `make model-check`).

## Targets and results

Figures are from run D (runs/closure_1.0.1.rst): `make signoff` at 353f934
from a clean checkout, with sign-off one corner at a time on extracted
parasitics, 5% derates and the specification's uncertainties. Sign-off ran
with `--record`; its figures are in runs/signoff.csv.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) | setup WNS +0.271 ns at the slow corner in func, bist and jtag, on way 0's tag compare into hit_q (+0.261 on C) | sign-off slack |
| line clock | 77.76 MHz (12.860 ns) | setup and hold met in every mode and corner | sign-off slack |
| cell bus | 6.4 ns before cell_clk_o | setup and hold met in every mode and corner | sign-off slack |
| hold | met at every corner | +0.003 ns worst (fast corner, line_clk, the input FIFO's write address into its SRAM), every mode and corner; +0.049 on C | sign-off slack |
| hold buffers | under 8% of cell area | 0.72% (188 cells, 3,063 um2) | flow, repair stage |
| skew | 0.6 ns within a domain, per active edge | core_clk 0.308, line_clk 0.223, tck 0.523 rising / 0.062 falling ns at the slow corner; 0.168, 0.101, 0.311 / 0.025 at the fast corner | make check-physical |
| supply current | LEF current-density limits | IR drop 0.44% (4.8 mV, sign-off ir); current density at most 19% of the limits on VDD and on VSS | sign-off ir, make check-physical |
| power | BIST heaviest, 1.25 factor | BIST 48.4 mW of core power against 30.5 mW for back-to-back cells and 17.9 mW for simulated scan shift, at the slow corner; sign-off takes the BIST window and judges the drop at 60.6 mW of core power (1.25 times is 60.5), 71.7 mW with the pads | make load-comparison; sign-off power |
| slew, capacitance | Liberty limits | no pin over in any mode or corner (46 of 46 items; the 36 pad pins facing the 5 pF board load are judged against their delay tables) | sign-off electrical |
| clock slew | 150 ps at the typical corner | 73.3 ps at most | sign-off clocks |
| throughput | at least 5.651 Mcell/s | 5.869 Mcell/s (bench workload) | sign-off bench |
| head to verdict | at most 15 core cycles | assertion holds in all 12 bench runs | sign-off bench |
| gate-level bench | every run on both netlists | all 22 runs pass on the synthesized and final netlists | sign-off gatesim |
| equivalence | netlists and RTL | proved with scan held off | sign-off equiv |
| size | at most 40,000 cells (about 20,000 planned) | 17,216 cells in the final netlist, 19,162 from synthesis; 54.0% utilization | sign-off size |
| die | square, 52% start or pad ring | 2,880 um square, 8,294,400 um2; core 2,169.6 by 2,165.94 um | floorplan, frozen |
| keep-out | 300 um at the north-east core corner | clear | floorplan check in CI |
| pads | 80 signal, 16 supply, 24 a side | 96, on their sides | floorplan check in CI |
| scan | eight chains, balanced, lockup latches | 8 chains of 377 flops, 1 lockup latch; all shift on the final netlist; every scan enable is scan_en_i AND test mode (scripts/scan_enable_check.py) | scripts/scan_shift_sim.sh |
| BIST | whole run on the final netlist | 10,260 core cycles to DONE (995 TCK to the read), all 11 macros pass | scripts/bist_sim.sh |
| four-state | controls known after reset | passes on the final netlist | scripts/fourstate_sim.sh |
| coverage | 90% lines and branches | 98.95% lines, 95.86% branches | sign-off coverage |
| mutants | 85% caught | 27 of 30 (90%), control draw 19 of 20; survivors 4, 7, 28 and the control's 93 cannot be told apart at the pins (runs/closure.rst, runs/closure_1.0.1.rst) | sign-off mutants |
| global routing | no overflow | 0 overflow; core_clk +1.086 ns at the slow corner on global-route parasitics after repair, +0.096 ns routed before the repair stage | flow, route stage |
| detailed routing | no violations, no opens | 0 router violations; every route step's pin-to-pin trace finds no open net; sign-off routing passes (0 of 26,706 nets open, no signal wire on TopMetal1 or TopMetal2) | flow; sign-off routing |
| antennas, grid, placement, routing layers | clean; no signal wire on TopMetal1 or TopMetal2 | pass | sign-off |
| DRC | clean, no waiver | main decks pass on D (4,404 s), 1,076 Pad.fR markers at the kit's bond pads noted and not counted; main and extra decks (863 rules) pass on the same GDS in `make drc-extra` (15,055 s) | sign-off drc; make drc-extra |
| LVS | clean | passes, 25 of 25 items | sign-off lvs |

Open items stand in [signoff/pending](signoff/pending). Run records are in
[runs/](runs/runs.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `crossbill_upc` is the chip with its pads, `upc_core` the core |
| tb/ | the self-checking top-level bench, the four-state, scan shift and BIST benches on the final netlist, and the pins they share |
| model/ | reference model, hash rows and the generator of the bench's cases |
| tests/cases/ | generated stimulus and expected results |
| constraints/ | one SDC per mode: func, shift, capture, bist, jtag |
| flow/ | synthesis settings and the Tcl stages of the physical flow |
| signoff/ | sign-off configuration, the specification's limits, the pending list |
| doc/ | specification, interface, integration notes, design review, test, power notes, hash rows, BSDL |
| runs/ | table of runs, run records and layout pictures |

## Building and checking

The test command is `.ci/run`, which runs `make ci`: the model check, the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
through placement, `signoff run --early` on the placed database, the
floorplan check and the scan-mode timing check on the stitched database.

| command | what it does |
|---|---|
| `make model` | regenerates the hash rows and the bench's cases |
| `make model-check` | `make model`, then fails on any change to the committed files, or when the hash rows leave a plain set of 1,024 connections (interface, Lookup) short at 3 to 6 ways; the rows in tests/cases/hash_rows_rank26.sv must fail it |
| `make bench` | lock, design and bench checks |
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
| `make load-comparison` | power of BIST, back-to-back cells and scan shift on the final database |
| `make load-comparison-cases` | the comparison's failure conditions, each on a bad input from tests/cases |
| `make clock-nets` | slew, current density and coupling of every clock net of the final database |
| `make spares-report` | spare cells on the final database: count, area, use, FIRM and dont-touch state, reach, and a picture with the groups marked |
| `make exception-classes` | endpoints under each timing exception by class and mode, against sign-off's count |
| `make drc-extra` | the kit's extra rule decks, which sign-off leaves out as a release does, run to the end on the same files (over three hours) |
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

The picture is build G's final layout with the 31 spare groups in red, fill
and wires hidden (runs/closure_1.1.rst). On G the spares are 707 cells and
9,088 um2, 2.13% of the design's 426,761 um2 of standard cells; utilization is
54.06% without them and 54.25% with them. Every synthesized cell lies within
379.2 um of a spare of every kind, and 17 of them, moved by legalization and
repair, are beyond the planned 350 um for one to three kinds. The 40 other
cells beyond 350 um were added after the spares stage (hold buffers, antenna
diodes, cell bus delay cells, repair buffers and two clock trunk drivers, the
farthest 705 um away beside the TCK pad).
