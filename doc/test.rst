crossbill-upc test description
==============================

crossbill-upc is tested through its IEEE 1149.1 test access port. Every flop
of the core and line domains is a scan flop in one of eight chains, the eleven
SRAM macros are tested by a March C- BIST, and the pads are reached through a
75-cell boundary register. The instructions, the data registers and the
boundary cells are listed in the interface document (Test access port, BIST,
Scan), and the boundary-scan description (BSDL) delivered with these documents
gives the same in its standard form. Pin timing of the TAP is given in the
integration notes (Board timing).

Loading an instruction
----------------------

The part samples TMS and TDI on the rising edge of TCK and changes TDO on the
falling edge, so the tester drives TMS and TDI and samples TDO on the falling
edge. An instruction is shifted in from Run-Test/Idle, least significant bit
first. The instruction register captures 0101, which comes out on TDO during
the shift.

.. list-table:: IR scan from Run-Test/Idle
   :header-rows: 1

   * - TCK
     - TMS
     - TDI
     - state after the rising edge
   * - 1
     - 1
     - x
     - Select-DR-Scan
   * - 2
     - 1
     - x
     - Select-IR-Scan
   * - 3
     - 0
     - x
     - Capture-IR
   * - 4
     - 0
     - x
     - Shift-IR
   * - 5 to 8
     - 0, 0, 0, 1
     - instruction bits 0 to 3
     - Shift-IR, then Exit1-IR after TCK 8
   * - 9
     - 1
     - x
     - Update-IR
   * - 10
     - 0
     - x
     - Run-Test/Idle

The new instruction takes effect on the falling edge of TCK 9. For SCAN_MODE
(1000) TDI is 0, 0, 0, 1 and for BIST (1001) it is 1, 0, 0, 1. A data register
scan is the same without TCK 2, with the register's length in place of the
four shift cycles.

Scan
----

The core and line domains hold 3,054 scan flops (sg13g2_sdfrbpq) in eight
chains, 381 flops long in chains 6 and 7 and 382 in the others. The spare
flops on core_clk and line_clk (specification, Spare cells) are among them. A
spare scan flop has D tied low and captures 0. The TAP, its test-mode register
and the boundary register stay out of the chains, as do the spare flops on
tck. Chain n enters on ``line_data_i[n]`` and leaves on ``cell_data_o[n]``. The
chains are stitched after detailed placement in placement order, line-clock
flops first, so chain 0 holds only line-clock flops, chain 1 passes from the
line clock to the core clock through the only lockup latch, and chains 2 to 7
hold core-clock flops.

.. list-table:: Chains of the final netlists of builds J3, K3 and R (run records of the host entry in a drain, of the diodes at SRAM inputs and of the core ring spacing)
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - clocks in shift order
     - lockup latch
   * - 0
     - ``line_data_i[0]``
     - ``cell_data_o[0]``
     - 382
     - line_clk
     - none
   * - 1
     - ``line_data_i[1]``
     - ``cell_data_o[1]``
     - 382
     - line_clk (272), then core_clk (110)
     - ``scan_lockup_1_0`` after flop 272
   * - 2
     - ``line_data_i[2]``
     - ``cell_data_o[2]``
     - 382
     - core_clk
     - none
   * - 3
     - ``line_data_i[3]``
     - ``cell_data_o[3]``
     - 382
     - core_clk
     - none
   * - 4
     - ``line_data_i[4]``
     - ``cell_data_o[4]``
     - 382
     - core_clk
     - none
   * - 5
     - ``line_data_i[5]``
     - ``cell_data_o[5]``
     - 382
     - core_clk
     - none
   * - 6
     - ``line_data_i[6]``
     - ``cell_data_o[6]``
     - 381
     - core_clk
     - none
   * - 7
     - ``line_data_i[7]``
     - ``cell_data_o[7]``
     - 381
     - core_clk
     - none

Release 1.0.1 (run D) had 3,016 flops in eight chains of 377, release 1.1's
build G chains of 382 and 381, and build I4 3,058 flops in chains of 383 and
382.

The chain lengths change whenever the chains are stitched again, so a tester
must be set up from the chain description of the release that it tests, never
from the table above alone.

The table comes from ``scripts/chain_description.py``, which traces the chains
in a netlist from each scan-in pad through the scan inputs of the flops to the
scan-out multiplexer and pad, and writes every chain's flops in shift order
(``scan_chains.tsv`` in the folder it is given). Position 0 is the flop next to
the scan input, and the lockup latch of chain 1 has a row of its own.
``cell_data_o[n]`` always shows the last flop of its chain, so that flop's bit
is seen before the first shift clock, and the first bit shifted in reaches the
last flop after as many clocks as the chain has flops. The script fails
when a scan flop is in no chain, a chain does not run from ``line_data_i[n]``
to ``cell_data_o[n]``, the chains differ in length by more than one flop, a
change of clock has no lockup latch, a flop without scan input lies outside
the TAP and is no spare flop on tck (``tests/cases/spare_flop_off_chain.v``
has a spare flop on core_clk left out of the chains), a spare flop ends a
chain or feeds a lockup latch (``tests/cases/spare_flop_chain_tail.v``), or,
given the
stitching stage's list, the netlist's chains differ from it. Given the sign-off configuration, it also
fails when the capture-mode crossing into the boundary register does not name
exactly the eight chain tails, which move whenever the chains are stitched
again (``tests/cases/crossings_stale_tail.toml`` names one stale tail and is
refused).

Every scan flop's SCE is scan_en_i AND the TAP's test-mode bit, so with
test mode off no flop takes its scan input. The functional, BIST and JTAG
constraints rest on that: they leave the scan inputs out of setup (false
paths in ``constraints/scan_idle.sdc``). ``scripts/scan_enable_check.py``
traces every SCE pin of the final netlist back through its buffers to that
AND gate and its two sources, and fails on any other source
(``tests/cases/scan_enable_bypass.v`` has one flop on the bare pad).

The lockup latch (sg13g2_dllrq_1) is open while line_clk is low. It holds the
last line-clock bit while both clocks are high, so a core-clock flop that
clocks late still takes the old bit. It adds no shift stage, since it passes
each bit on in the low half of the cycle in which the bit was shifted.

Entering test mode
~~~~~~~~~~~~~~~~~~

#. Hold ``rst_n_i`` low and ``trst_n_i`` high, keep ``scan_en_i`` low, and
   load SCAN_MODE. The core and line clocks may stand still.
#. Leave the TAP in Run-Test/Idle. Test mode is a register in the TAP that is
   set on the falling edge of TCK in Update-IR and stays set while SCAN_MODE is
   the current instruction. TCK may stop, or run with TMS low. Pulling
   ``trst_n_i`` low, five TCK with TMS high, or loading any other instruction
   ends test mode.
#. Release ``rst_n_i``. In test mode the reset synchronizers pass it straight
   through, so it is the asynchronous reset of every scan flop and must stay
   high while patterns are shifted and captured.

Shift and capture at 20 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One tester clock of 50 ns drives both ``core_clk_i`` and ``line_clk_i``, and
the scan constraints time the two domains as one at that period, with setup
and hold into the synchronizer first stages like any other register.
``make scan-timing`` fails where a constraint cuts either of these scan-mode
checks or the scan enable's path. Every cycle
follows the same order:

.. list-table:: One 50 ns tester cycle
   :header-rows: 1

   * - time in the cycle
     - shift cycle
     - capture cycle
   * - 0 ns
     - clocks low; ``scan_en_i`` high
     - ``scan_en_i`` falls
   * - 10 ns
     - strobe ``cell_data_o[7:0]``, then drive the next bits on
       ``line_data_i[7:0]``
     - strobe ``cell_data_o[7:0]``
   * - 20 ns
     - ``core_clk_i`` and ``line_clk_i`` rise together
     - both rise together: every flop captures
   * - 45 ns
     - both fall
     - both fall

``scan_en_i`` rises again at 0 ns of the cycle after the capture, which is
the first shift cycle of the next pattern. It changes only while both clocks
are low, 20 ns ahead of the next rising edge. The shift mode holds it high by
case analysis. The capture mode leaves it free and times it as an input that
changes 30 ns after a rising edge, so its path to every SCE pin and to the BIST
clock gate is checked for setup and hold against the tester clock. In the
functional modes test mode is 0, so the path ends at the scan-enable AND gate.
A chain's scan-out reaches its pad long before the strobe 40 ns after the
rising edge, since the scan constraints bound every output without a budget
to 9.645 ns.

A full pattern takes as many shift cycles as the longest chain in the
release's chain description, during which the response of the previous pattern
is unloaded, and one capture cycle.

.. list-table:: Pattern length at 20 MHz
   :header-rows: 1

   * - release
     - chain description of
     - shift cycles
     - pattern with its capture
   * - 1.0.1
     - the final netlist of run C
     - 377
     - 18.9 us
   * - 1.1
     - trial S's repaired global route
     - 382
     - 19.15 us
   * - head of main
     - the final netlist of build K3
     - 382
     - 19.15 us

Flops without a reset hold unknown values until the first load. The SRAM
macros are not in the chains, but the registers at their pins are, so a
pattern generator must treat the macros' outputs as unknown in a capture cycle.

Leave test mode by loading another instruction, and apply ``rst_n_i`` before
functional use, since scan leaves the functional state arbitrary.

``scripts/scan_shift_sim.sh`` shifts a PRBS stream through every chain of a
netlist in Icarus with the waveform above and checks each chain's length and
contents; it passes on the final netlists of runs C and D (818 cycles), on
the netlist of spare-cell trial S's repaired global route (828 cycles) and on
the final netlists of builds I, I2 and I4 (830 cycles) and of builds J2, J3
and K3 (828 cycles). Capture is timed by sign-off in its capture mode but not
simulated.

BIST programming notes
----------------------

One BIST run tests all eleven macros in parallel with March C- (up w0; up r0
w1; up r1 w0; down r0 w1; down r1 w0; down r0) on solid backgrounds at the
core clock, one operation per cycle over addresses 0 to 1,023. A macro with
fewer words skips the addresses past its depth. Two-port macros write through
one port and read through the other: the FIFOs write through port B and read
through port A, the TAT and counter macros write through port A and read
through port B.

Sequence
~~~~~~~~

#. Keep ``core_clk_i`` and ``line_clk_i`` running and ``rst_n_i`` high. The
   run waits for the line side to acknowledge the FIFO flush, so with a
   stopped line clock it never starts (BIST_BUSY stays set in STATUS).
#. Load the BIST instruction (1001). The datapath is held in reset, both FIFOs
   are flushed, BIST_EN rises at every macro, March C- runs, and BIST_EN falls.
#. Wait in Run-Test/Idle, or poll, then read the 12-bit BIST data register
   with a data register scan: bit 0 is DONE, bits 11:1 are FAIL, one per
   macro, in the order of the interface document (BIST). The host can read the
   same status in the BIST register (0x0030).
#. Load any other instruction. The datapath leaves reset and the
   initialization pass sets every TAT (8,192 core cycles). BIST destroys the
   contents of every macro, so the host must reload the tables and contracts.

DONE crosses from the core clock to TCK through a two-flop synchronizer, and
the TAP captures FAIL only once it sees DONE, so a read before the end of the
run gives all zeros. FAIL is valid only in a capture that also shows DONE.

Run length
~~~~~~~~~~

.. list-table:: One run on the final netlist of run D (run C gave the same)
   :header-rows: 1

   * - interval
     - length
   * - March C- operations
     - 10,240 core cycles (10 per address)
   * - BIST_EN high at every macro
     - 10,246 core cycles
   * - Update-IR to DONE in the core domain
     - 10,260 core cycles, 98.96 us at 103.68 MHz
   * - Update-IR to the first capture that shows DONE
     - about 993 TCK at 10 MHz

The synchronizers at the start of the run can add a core cycle or two at other
clock phases. The wait in TCK is the run's core periods plus three TCK for the
synchronizer into the TAP and the capture. A test program that waits 1,100 TCK
in Run-Test/Idle after Update-IR and then reads the register once has 10% to
spare at 103.68 MHz; at a slower core clock the wait grows in proportion.

The figures come from ``scripts/bist_sim.sh``, which runs one BIST through the
TAP on a netlist in Icarus with the kit's cell and SRAM models. It checks
IDCODE, the instruction capture and the bypass and boundary register lengths
against the values in the BSDL, polls DONE every 42 TCK (the simulation first
saw it 995 TCK after Update-IR), and checks every FAIL bit, that BIST_EN is
high at all eleven macros for exactly 10,246 cycles, and that every macro takes
ten BIST accesses per word. It passes on the final netlists of runs C and D in
about a minute. ``+stuck_macro=n`` holds data bit 5 of macro n at zero, and the run
then fails on FAIL bit n.

Reading a failure
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reading
     - points to
   * - DONE still 0 well after 1,100 TCK
     - the run did not start or stalled: no core clock, ``rst_n_i`` low, or a
       stopped line clock that never acknowledges the FIFO flush
   * - one FAIL bit set
     - that macro's array, or its BIST path: the wrapper's BIST registers, the
       macro's BIST multiplexers, the read register at its output pins and the
       compare beside it. For a two-port macro either port can be at fault,
       since the write and the read use different ports.
   * - every FAIL bit set
     - something all macros share: the BIST address and data broadcast from
       the engine, BIST_EN, or the core clock tree

The backgrounds are solid, so faults between bits of one word are not
targeted.

Mutants
-------

Sign-off's mutant check changes one statement of the RTL at a time and runs
the main testbench on each change. On builds J3, K3 and R it caught 27 of 30
mutants of its draw (90%, 85% needed) and 19 of 20 of its control draw (95%,
70% needed). None of the four survivors can be told apart at the pins within
what the interface specification states:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 5, 8
     - a FIFO enable register without reset
     - reloaded before it is used
   * - 29
     - reset synchronizer bypassed on the input FIFO's acknowledge
     - its input is held low by the same reset
   * - 94 (control)
     - the policer takes the count 7 cycles after the header read
     - every entry moves by the same 7 cycles, so no verdict changes

Mutant 94 shows only as a TAT read 7 cycles later against a TIME read. The
specification gives no latency from the line pins to a header read and lets
TIME be sampled anywhere within the dummy byte of its read, so no test can
hold the part to 7 cycles there. The closure record (Mutants) gives the cycle
arithmetic, where the same change is mutant 93 of an earlier draw. Mutant 3
of the current draw, which releases the next cell of a backlog at a header read
while a host entry waits, is caught only by the ``backlog`` run, by its counter
read in a drain of discarded cells.

The ``backlog`` run also plays back-to-back cells of a disabled connection
(contract word 0) across the end of an initialization pass, once after
DATAPATH_RESET and once after ``rst_n_i`` with the tables loaded. Every one of
these cells is discarded, so none is held behind the verdict queue, and the 16
queued cells and those that follow take every entry until the mover holds one
back for a waiting host request. The connection's counters are written to
0x12345 passed and 0x678 non-conforming before each burst, and one read of them
has its last address bit 80 core cycles after the pass end that the bench
expects, which it knows to within 16 cycles. The passed half must read 0x12345
exactly, and the non-conforming half 0x678 plus 8 to 24, the cells that can
take an entry between the pass end and the first data bit, 900 ns after the
last address bit. A read whose entry waits until the backlog is gone, about 210
core cycles after the pass end, returns zeros and fails in both phases.

Named faults
------------

``make named-mutants`` puts each one-line fault of
``tests/cases/named_mutants.tsv`` into a scratch copy of the sources and runs
sign-off's bench stage there, which judges only the pins of ``crossbill_upc``.
The copy without a fault must pass and each fault must fail a run.
``make named-mutants-cases`` runs the same check on a fault that no output can
show (``tests/cases/named_mutants_inert.tsv``), where it must fail.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - the run that fails, and on what
   * - ``hunt_alignment_0``
     - the hunt takes alignment 1's syndrome for alignment 0's
       (``rtl/upc_delineator.sv``, line 143)
     - ``delineation``: the state probes after the hunts at alignments 0 and 1
       read PRESYNC where SYNC is expected, and the two cells after the first
       of them are not delivered
   * - ``tap_trst_state``
     - ``trst_n_i`` leaves the controller's state alone
       (``rtl/upc_tap.sv``, line 74)
     - ``jtag``: after ``trst_n_i`` in Shift-DR and one TCK with TMS low, TDO is
       driven where Run-Test/Idle releases it, and IDCODE reads ffffffff

Both faults passed every run before two changes to the bench. Every hunt of the
``delineation`` run found its header at byte alignment 2 of the line word, and
the first fault only moves the hunt at alignments 0 and 1. That run now loses
delineation three more times, each time after the cells it expects, and hunts
on headers at alignments 3, 0 and 1; the case generator asserts the alignments
of all six hunts and the seven state probes. The ``jtag`` run pulsed
``trst_n_i`` only with the controller in Run-Test/Idle, where the second fault
changes nothing; it now also pulses it in Shift-DR, after checking that TDO is
driven there.

Admission waits
---------------

Sign-off's bench cannot look inside the design, so ``make admission-check``
builds the main testbench again with a monitor bound into the core
(``tb/admission_monitor.sv``) and runs its 12 runs. The monitor follows every
cell from the cycle in which the core counts it at the head of the input FIFO
to its header read, and fails a run on any header read later than the rules of
the interface (Throughput and latency) allow. It takes "the verdict queue and
the output FIFO can take the cell" from the mover's room and enable, not from
the mover's own held flag. The verdict is not timed, since it comes a fixed 11
cycles after the header read (specification, Entry pipeline).

On the RTL of builds J3, K3 and R, with the bench whose ``delineation`` run
hunts at every alignment (Named faults), the check reads 4,489 header reads,
and none is late:

.. list-table::
   :header-rows: 1

   * - cell
     - cells
     - largest wait (cycles)
     - bound met with
   * - found the slot free
     - 4,302
     - 2
     - 2 cycles to spare
   * - queued behind another cell
     - 91
     - 8
     - 0 cycles
   * - held by the verdict queue or output FIFO
     - 84
     - 13
     - 0 cycles
   * - held behind a host entry
     - 4
     - 16
     - 0 cycles
   * - first after an initialization pass
     - 8
     - 8,022
     - 0 cycles

Queued cells are read exactly at their bound, which ``make
admission-check-cases`` relies on: with every bound one cycle shorter
(``tests/cases/admission_tight.plusargs``) the check must fail, and it does on
186 cells, 60 of them drain cells of the ``backlog`` run. Only the ``backlog``
run holds a cell behind a host entry, and ``jtag`` reads no cell. No run has a
cell that finds the slot free delayed by a host entry started 8 cycles after
the previous header read. At the line's fastest commits (17.3 core cycles
apart) such an entry has ended by the time the next cell is seen, so the
one cycle by which the specification (Entry pipeline, Admission) lets it delay
that cell never occurs.
