crossbill-upc test description
==============================

The part is tested through its IEEE 1149.1 port, eight full-scan chains and a
March C- memory BIST. The TAP's instructions and the boundary register are
listed in the interface document; this document gives the test protocols and
the BIST programming notes. The BSDL is ``doc/bsdl/crossbill_upc.bsd``.

Scan
----

Every flop of the core and line domains is a scan flop (sg13g2_sdfrbpq), 3,016
of them in the trial placement, except the TAP with its test-mode register and
the boundary register. They form eight chains balanced within one flop
(377 or 378 flops in the trial run), each stitched in placement order after
global placement. Where a chain passes from one clock domain to the other, a
lockup latch (sg13g2_dllrq_1, open while its clock is low) holds the last bit of
the first domain for half a cycle, so the two tester-driven clocks may arrive
skewed. The chain list, with each flop's position and clock, is written by the
stitching stage to ``build/flow/scan_chains.tsv``.

The flops' scan enable is ``scan_en_i`` gated by the test mode, so outside
SCAN_MODE no flop takes its scan input, whatever the pin does. The functional,
BIST and EXTEST constraints rely on this and take the scan inputs out of their
setup checks.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
   * - n (0 to 7)
     - ``line_data_i[n]``
     - ``cell_data_o[n]``

Protocol.

#. Hold ``rst_n_i`` low, clock ``tck_i`` with ``trst_n_i`` high, and load the
   SCAN_MODE instruction (1000) through the TAP. Leave the TAP in
   Run-Test/Idle; the test mode holds while SCAN_MODE is the current
   instruction.
#. Release ``rst_n_i``. In test mode the reset synchronizers pass it straight
   through, so it acts as a direct asynchronous reset of every flop.
#. Drive ``core_clk_i`` and ``line_clk_i`` from one tester clock of 50 ns (20
   MHz). With ``scan_en_i`` high, each clock shifts one bit into every chain
   from ``line_data_i[7:0]`` and out of it on ``cell_data_o[7:0]``; 378 clocks
   load or unload a full pattern.
#. Set ``scan_en_i`` low for the capture clock, then high again to unload.
#. Leave test mode by loading another instruction, and apply ``rst_n_i``
   before functional use: scan leaves the functional state arbitrary.

The SRAM macros are not in the chains; their pin registers are, so the logic
around each macro is observable. The macros are tested by BIST.

BIST programming notes
----------------------

One BIST run tests all eleven macros in parallel with March C- (up w0; up r0
w1; up r1 w0; down r0 w1; down r1 w0; down r0) on solid backgrounds, at the core
clock. Two-port macros write through one port and read through the other.

#. Keep ``core_clk_i`` and ``line_clk_i`` running; the run starts only after
   the line side has acknowledged the FIFO flush, so a stopped line clock stalls
   it with BIST_BUSY set.
#. Load the BIST instruction (1001) through the TAP. The datapath is held in
   reset, both FIFOs are flushed, BIST_EN rises, and March C- runs over 1,024
   addresses: 10,240 operations, about 10,300 core cycles (99 us) with the
   sequencing.
#. Poll either the host register BIST (0x0030) until BUSY is low and DONE is
   high, or the TAP data register of the BIST instruction (12 bits, DONE in
   bit 0) with Capture-DR and Shift-DR.
#. Read FAIL (bits 11:1): a one marks a failing macro, in the order of the
   interface document.
#. Load any other instruction. The datapath leaves reset and the
   initialization pass sets every TAT. BIST destroys every memory's contents,
   so the host must reload the hash tables and contracts.

BIST, scan and EXTEST with traffic running lose the cells in flight; the host
should stop traffic first where that matters.
