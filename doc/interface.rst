crossbill-upc interface
=======================

This document gives everything that can be seen at the pins of crossbill-upc:
the ports, the line and cell streams, the SPI host interface with its address
map and registers, the table formats, the policing rules, what each reset does,
and the outcome wherever two requests meet on one resource. A testbench can be
written from it without the RTL.

Ports
-----

All signal pads are 3.3 V I/O cells. Outputs drive 16 mA. Bit 31 of a bus is
its most significant bit, and on the line and cell buses it carries the first
bit in time.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``line_clk_i``
     - in
     - (clock)
     - framer word clock, 77.76 MHz
   * - ``line_valid_i``
     - in
     - line_clk
     - ``line_data_i`` holds four payload bytes
   * - ``line_data_i[31:0]``
     - in
     - line_clk
     - STS-48c payload, first byte in bits 31:24
   * - ``cell_clk_o``
     - out
     - (clock)
     - forwarded line clock
   * - ``cell_soc_o``
     - out
     - cell_clk
     - high in the word that holds the first byte of a cell
   * - ``cell_data_o[31:0]``
     - out
     - cell_clk
     - cells packed back to back, first byte in bits 31:24
   * - ``core_clk_i``
     - in
     - (clock)
     - core clock, 103.68 MHz
   * - ``rst_n_i``
     - in
     - none
     - chip reset, active low, asynchronous
   * - ``spi_sclk_i``, ``spi_cs_n_i``, ``spi_mosi_i``
     - in
     - none
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso_o``
     - out
     - none
     - SPI read data
   * - ``tck_i``, ``tms_i``, ``tdi_i``, ``trst_n_i``
     - in
     - tck
     - IEEE 1149.1 test access port
   * - ``tdo_o``
     - out, tri-state
     - tck
     - test data out, driven only in Shift-IR and Shift-DR
   * - ``scan_en_i``
     - in
     - none
     - scan shift enable, used only while the SCAN_MODE instruction is active

The line input is sampled on the rising edge of ``line_clk_i``. Data and valid
arrive between 1.0 ns and 5.8 ns after that edge. ``cell_data_o`` and
``cell_soc_o`` change on the rising edge of ``cell_clk_o``, which is
``line_clk_i`` forwarded, and are valid 6.4 ns before the next rising edge.

Line input
----------

When ``line_valid_i`` is high, the four bytes of ``line_data_i`` are the next
four bytes of the ATM cell stream carried in the STS-48c payload. The framer
delivers the payload octet-aligned, so a cell may start in any byte lane.
Words with ``line_valid_i`` low are ignored.

Cell delineation follows ITU-T I.432.1, section 4.5.1.

* The HEC is the CRC-8 with generator x^8 + x^2 + x + 1 over the four header
  bytes, first byte first and most significant bit first, starting from zero,
  with 0x55 added (XOR) to the remainder.
* In HUNT, every valid word is checked at all four byte alignments of the
  eight-byte window made of the previous and the current valid word. The first
  alignment (lowest byte offset) with a correct HEC sets the cell boundary and
  moves to PRESYNC. After an incorrect HEC in PRESYNC, or the seventh errored
  header in SYNC, HUNT starts with the next valid word. The first valid word
  after a line-domain reset (``rst_n_i`` or LINE_RESET) is not checked and
  only becomes the previous word.
* In PRESYNC, each following header (53 bytes on) is checked. Six consecutive
  correct HECs (DELTA = 6) move to SYNC. An incorrect HEC returns to HUNT.
* In SYNC, seven consecutive headers with an incorrect HEC (ALPHA = 7) return to
  HUNT and count one delineation loss. A correct header resets that count.
* In SYNC the unit starts in correction mode. A single-bit error in the four
  header bytes or in the HEC is corrected, the cell is passed and the unit
  moves to detection mode. A header with more errors is discarded and the unit
  moves to detection mode.
  In detection mode every errored header is discarded, and a correct header
  moves back to correction mode. Every errored header, corrected or not, counts
  towards ALPHA.
* Only cells whose header is checked while in SYNC are passed. The header
  that completes PRESYNC moves the state to SYNC, but its own cell is not
  passed.

The payload is descrambled with the self-synchronizing x^43 + 1 descrambler of
ITU-T I.432.1, section 4.3.4.1: each payload bit is XORed with the received
(scrambled) payload bit 43 bit positions earlier. Only the 48 payload bytes of
each delineated cell pass through the descrambler. Its state is held across
headers and cleared by a line-domain reset. The header is not scrambled.

Idle cells (header 0x00000001 after correction) are dropped without being
counted, though a corrected idle header still counts in HEC_CORRECTED. Every
other passed cell is written into the input FIFO. A cell that finds the FIFO
full, or that completes while the FIFO reset handshake is open, is dropped and
counted in FIFO_DROPS.

Cell output
-----------

The output carries a continuous stream of 53-byte cells with no gaps. Each cell
is the four header bytes, a fresh HEC computed as above, and the 48 payload
bytes, not scrambled. When no whole cell is waiting at a cell boundary an idle
cell is sent: header 0x00000001, HEC 0x52, and 48 bytes of 0x6A.

Cells are packed back to back, so a cell starts in lane (n mod 4), where n is
the number of cells sent since the line domain left reset. Lane 0 is bits
31:24. ``cell_soc_o`` is high in the word that holds a cell's first byte.
While the line domain is in reset, ``cell_data_o`` and ``cell_soc_o`` are low;
``cell_clk_o`` keeps running.

Cells leave in the order in which they arrived. A policed cell keeps its
header, except that CLP (bit 0 of the header word) is set when the cell is
tagged.

Header fields
-------------

The cell is handled as a 32-bit header word (the four header bytes, first byte
in bits 31:24) and 48 payload bytes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - VPI (12 bits, NNI)
   * - 19:4
     - VCI
   * - 3:1
     - PTI
   * - 0
     - CLP

The lookup key is bits 31:4 of the header word, 28 bits.

Lookup
------

The connection table is held in HASH_WAYS ways (4 in this build) of 512
entries. Way w of key k is read at index h_w(k), a linear hash over GF(2): the
XOR of row r of way w over every key bit r that is one. The rows are listed in
the table at the end of this document.

A hashed table cannot hold every set of 1,024 connections. With these rows, a
build of 3 to 6 ways holds any set whose keys take every value of ten
consecutive key bits, or of VPI bits 0 to p-1 together with 10-p consecutive
VCI bits, and agree in all other bits. VPI 0 with VCI 8i + c (i < 1,024) and
VPI 0 to 63 with VCI 0 to 15 are such sets. Other sets may not fit whatever the
placement. At 3 ways the keys k and k XOR 0x6389904 have the same three
entries, while from 4 ways on no two keys share all their entries.

Each entry is a 64-bit word of a (64,57) extended Hamming code. The 57 data
bits d[56:0] are:

.. list-table::
   :header-rows: 1

   * - data bits
     - field
   * - 0
     - valid
   * - 28:1
     - tag, the full 28-bit key
   * - 38:29
     - connection index, 0 to 1,023
   * - 56:39
     - spare, stored and returned, otherwise unused

Word bit p holds code position p. Positions 1, 2, 4, 8, 16 and 32 hold check
bits; each is the XOR of every other position whose number has that bit set.
The other positions from 3 to 63 hold d[0] to d[56] in ascending order.
Position 0 holds the XOR of all positions 1 to 63. On a read, the syndrome s is
the XOR of the numbers of all positions that hold a one, and the parity q is
the XOR of all 64 bits.

* s = 0 and q = 0: clean.
* q = 1: single error at position s (position 0 when s = 0), corrected.
* s != 0 and q = 0: uncorrectable. The way counts as a miss.

A way hits when its corrected word is valid and its tag equals the key. The
lowest hitting way gives the connection. With no hit the cell is discarded and
counted in LOOKUP_MISSES. More than one hit is normal while the host moves an
entry; it counts in MULTI_HITS only when the hitting entries name different
connections. Corrected and uncorrectable words are counted once per cell in
ECC_CORRECTED and ECC_UNCORRECTABLE. The stored word is never rewritten by a
lookup.

Moving an entry. Write the entry into its new way first, then write the old
way's entry with valid clear. Cells of the connection see one of the two copies
in every cycle and are never lost, and no error is counted.

Policing
--------

Each connection has a 64-bit traffic contract, two 32-bit theoretical arrival
times (TATs) and two 32-bit counters.

.. list-table:: Contract word
   :header-rows: 1

   * - bits
     - field
   * - 14:0
     - peak increment T_p
   * - 29:15
     - peak limit L_p
   * - 44:30
     - sustained increment T_s
   * - 59:45
     - sustained limit L_s
   * - 60
     - connection enable
   * - 61
     - sustained bucket on CLP=0 cells only
   * - 62
     - tag instead of discard on sustained non-conformance
   * - 63
     - peak bucket enable

Each 15-bit field is a mantissa in bits 10:0 and an exponent in bits 14:11, and
stands for mantissa x 2^exponent core clock cycles.

Time is a free-running 32-bit count of core clock cycles, cleared only by
``rst_n_i``. After ``rst_n_i`` rises the count is zero through the second rising
edge of ``core_clk_i`` and advances at every edge from the third, so it is n - 2
after the nth edge. A cell's arrival time t is the count in the cycle of its
header read. TATs are compared with t modulo 2^32: d = TAT - t is taken as a
signed 32-bit number.

Each cell of a known connection is judged in this order.

#. A connection with enable clear: discard. Count as non-conforming. No TAT
   changes.
#. Peak test, when the peak bucket is enabled: d_p > L_p is non-conforming.
   The cell is discarded and counted as non-conforming, and no TAT changes.
#. Sustained test, for every cell, or for CLP=0 cells only when bit 61 is set:
   d_s > L_s is non-conforming. With bit 62 set and CLP = 0 the cell is tagged
   (CLP set) and passed. Otherwise it is discarded. Either way it counts as
   non-conforming, and the sustained TAT does not change.
#. Updates for a passed cell: a bucket that was tested and conforming moves its
   TAT to max(TAT, t) + T, where max takes d <= 0 as TAT <= t. A tagged cell
   updates the peak TAT only.

The passed counter counts every forwarded cell, tagged ones included; the
non-conforming counter counts every discarded or tagged cell of a known
connection. Both wrap at 2^32.

A background sweep clamps every TAT that lies more than 2^30 cycles behind the
time count to t - 2^30, so a TAT is never 2^31 behind. The clamp does not
change any verdict.

After ``rst_n_i``, after the datapath soft reset is released, and after every
BIST run, an initialization pass sets both TATs of all 1,024 connections to the
time count minus 2^30. It takes 8,192 core cycles (79 us). No cell is policed
and no table access is made until it ends. Cells that arrive meanwhile queue in
the input FIFO and are dropped once it is full.

Throughput and latency
----------------------

The part polices one cell every 8 core cycles (12.96 Mcell/s) and copies cells
at 7.56 Mcell/s, above the 5.869 Mcell/s of a line with valid always high, so
no cell is dropped in normal operation. A cell is committed to the input FIFO
with its last word, and reaches the head of the FIFO 8 core cycles after the
core sees the commit, or at the header read of the cell before it if that comes
later. Each cell, host access, sweep step and initialization step is an entry of
the policing pipeline. Entries start at least one slot (8 core cycles) apart,
and a cell's verdict comes 11 core cycles after its header read, the first
cycle of its entry (specification, Entry pipeline).

A cell that reaches the head while no other cell's entry holds the slot, and
that the verdict queue (four cells from header read to copy; specification,
Cell mover) and the output FIFO can take, has its verdict at most 15 core
cycles after it reached the head, whatever host and sweep entries are made
(specification, Entry pipeline, Admission). With the part running and no cells
queued in the input FIFO, every cell is such a cell, at any arrival rate up to
a line with valid always high.

A cell that queues behind other cells, as the cells that arrive during an
initialization pass do, or that the verdict queue or the output FIFO keeps
back, waits for the entries ahead of it instead, under the rules of
specification, Entry pipeline, Admission. Its header read comes at the later of
one slot after the header read of the cell before it and 2 core cycles after
the verdict queue and the output FIFO can take it, and at most one slot later
still where a host entry waits at that header read. The first cell queued
during an initialization pass is read in the first slot after the pass. In a
drain of discarded cells each cell thus has its verdict at most 19 core cycles
after it reached the head, or 27 where it is held behind a host entry. Passed
cells drain at the rate at which the mover copies them and the output FIFO
empties, so their header reads come further apart than one slot and each waits
for that release.

Host interface
--------------

The SPI slave works in mode 0: ``spi_mosi_i`` is sampled on the rising edge of
``spi_sclk_i``, and ``spi_miso_o`` changes after the falling edge. Bits are sent
most significant first. ``spi_sclk_i`` must be high and low for at least 50 ns
each, ``spi_cs_n_i`` must fall at least 100 ns before the first rising edge, and
must stay high for at least 200 ns between frames. ``spi_miso_o`` is low outside
the read data.

.. list-table:: Frames
   :header-rows: 1

   * - opcode
     - name
     - after the opcode
   * - 0x02
     - WRITE
     - 16-bit address, 64 data bits
   * - 0x03
     - READ
     - 16-bit address, 8 dummy bits, then 64 data bits on ``spi_miso_o``
   * - 0x06
     - RAW WRITE
     - 16-bit address, 64 data bits

Write timing is counted in rising ``core_clk_i`` edges after the rising SCLK
edge of the 64th data bit. A register write takes effect at the 4th edge. A
table, contract, TAT or counter write is an entry, which starts at the 5th edge
at the earliest, by the 12th while no cell arrives and by the 29th with cells
arriving. While a backlog of cells drains from the input FIFO, for example after
an initialization pass with the line running, and until the cells arriving after
it are taken promptly again, the entry starts by the 44th edge. The word is
stored 3 edges after the entry starts in a table, 7 in the contract and 15 in
the TATs and counters, so by the 44th edge, or the 59th during a drain. A fall
of ``rst_n_i`` loses the write, and nothing records the loss, unless the word is
stored by the second rising ``core_clk_i`` edge after the fall. A frame cut
short by ``spi_cs_n_i`` rising does nothing. A frame that ``rst_n_i`` interrupts
must be ended by raising ``spi_cs_n_i`` before any further SCLK edge, because
after the release the slave does not wait for ``spi_cs_n_i`` high and would take
the rest of the frame as a new one. A read starts when the last address bit has
been received, and its data is sampled by the host on the 64 rising edges after
the dummy byte. Unknown opcodes are ignored. RAW WRITE differs from WRITE only
on the tables.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - width used
   * - 0x0000 to 0x00FF
     - registers (below)
     - as listed
   * - 0x1000 + 0x200 w + i
     - way w, entry i (w < HASH_WAYS, i < 512)
     - 64
   * - 0x2000 + c
     - contract of connection c (c < 1,024)
     - 64
   * - 0x3000 + c
     - TATs of connection c: peak in bits 31:0, sustained in bits 63:32
     - 64
   * - 0x4000 + c
     - counters of connection c: passed in bits 31:0, non-conforming in 63:32
     - 64

A WRITE to a table stores data bits 56:0 with check bits generated by the part;
a RAW WRITE stores all 64 bits as given, for error injection. A read of a table
returns the stored word, check bits included, uncorrected. Contract, TAT and
counter words are written and read whole. Addresses that are not listed read as
zero, and writes to them do nothing. The entries of ways from HASH_WAYS up are
not listed, so an access to them is never refused.

Table, contract, TAT and counter accesses are entries in the cell pipeline, so
they are ordered with cells. A write affects every cell whose header is read
after the write's entry, and a read returns the state left by every cell whose
header was read before. They are refused while DATAPATH_READY is low: a refused
write does nothing, a refused read returns zero, and both set REFUSED.

Registers
---------

Registers are 64 bits wide on the SPI; unused bits read as zero. Counters are 32
bits, wrap, and are cleared by ``rst_n_i`` and by any WRITE to them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - read
     - 0x55504301
   * - 0x0001
     - CONTROL
     - read, write
     - bit 0 LINE_RESET, bit 1 DATAPATH_RESET; both hold their domain in reset
       while set; reset value 0
   * - 0x0002
     - STATUS
     - read
     - bits 1:0 delineation state (0 HUNT, 1 PRESYNC, 3 SYNC); bit 2
       LINE_READY; bit 3 DATAPATH_READY; bit 4 INIT_BUSY; bit 5 BIST_BUSY
   * - 0x0003
     - ERRORS
     - read, write one to clear
     - bit 0 REFUSED, bit 1 MULTI_HIT, bit 2 ECC_UNCORRECTABLE, bit 3
       ECC_CORRECTED, bit 4 FIFO_DROP, bit 5 DELINEATION_LOSS, bit 6
       HEC_DISCARD, bit 7 LOOKUP_MISS; each is set by the event of its name
   * - 0x0010
     - FIFO_DROPS
     - counter
     - cells dropped at the input FIFO
   * - 0x0011
     - HEC_CORRECTED
     - counter
     - headers corrected in SYNC
   * - 0x0012
     - HEC_DISCARDS
     - counter
     - cells discarded for header errors in SYNC
   * - 0x0013
     - DELINEATION_LOSSES
     - counter
     - moves from SYNC to HUNT
   * - 0x0014
     - CELLS_IN
     - counter
     - cells written into the input FIFO
   * - 0x0015
     - LOOKUP_MISSES
     - counter
     - cells with no hit
   * - 0x0016
     - MULTI_HITS
     - counter
     - cells whose hits name different connections
   * - 0x0017
     - ECC_CORRECTED
     - counter
     - lookups with at least one corrected word
   * - 0x0018
     - ECC_UNCORRECTABLE
     - counter
     - lookups with at least one uncorrectable word
   * - 0x0019
     - CELLS_OUT
     - counter
     - cells written into the output FIFO
   * - 0x0020
     - TIME
     - read
     - the time count
   * - 0x0030
     - BIST
     - read
     - bit 0 DONE, bits 11:1 FAIL (one per macro, below), bit 12 BUSY

LINE_READY is high when the line domain is out of reset and the handshakes of
both FIFOs are closed. DATAPATH_READY is high when the datapath is out of reset,
both handshakes are closed, the initialization pass has ended and no BIST run
holds the datapath. INIT_BUSY is high from ``rst_n_i`` or the start of a
datapath hold until the initialization pass ends. When delineation is lost, the
state reads PRESYNC for one line clock on its way from SYNC to HUNT, so that it
changes one bit at a time. A reset or LINE_RESET does not count as a delineation
loss. The seventh errored header that loses delineation is also counted in
HEC_DISCARDS. DONE stays set from the end of a BIST run until the next run
starts, and FAIL holds the last run's result. BIST_BUSY, which is also BUSY in
the BIST register, is high from the start of a run's FIFO flush until DONE rises
or the run is cancelled. After DONE the datapath stays held until another
instruction is loaded, so DATAPATH_READY and BIST_BUSY both read 0 in between.

A table access that is waiting for its entry when DATAPATH_READY falls is
refused as if it had arrived then. A second table access sent while the first
is still waiting for its entry is refused; at 10 MHz the frames leave several
hundred core cycles between them, so this only happens when the datapath is
held.

Line-side events (drops, HEC corrections and discards, delineation losses,
cells in) are counted in the core domain, so a read never sees a counter in the
middle of a carry.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what survives
   * - ``rst_n_i`` low
     - everything but the TAP: registers, counters, pointers, delineation, time
       count; then the initialization pass
     - memory contents
   * - LINE_RESET
     - delineator (to HUNT, descrambler cleared), output stage, line sides of
       both FIFOs
     - core domain, registers, counters, memories
   * - DATAPATH_RESET
     - cell reader, entry pipeline, lookup, policer, cell mover, core sides of
       both FIFOs; then the initialization pass
     - SPI, registers and counters, time count, memories
   * - ``trst_n_i`` low
     - TAP to Test-Logic-Reset, instruction IDCODE, boundary register update
       stage cleared
     - everything else

A side of a FIFO that enters reset freezes its pointer and raises a flush
request. The other side stops using the FIFO, clears its own pointer and
acknowledges. The requesting side then clears its pointer and, once its reset
is released, drops the request. The other side drops its acknowledge only when
it sees the request low and the requester's pointer at zero, and neither side
uses the FIFO again until the acknowledge is low. A side whose partner has no
clock therefore stays off the FIFO.

The outcome of each reset on traffic:

* LINE_RESET: the cell on ``cell_data_o`` is cut off and the outputs go low.
  Cells in either FIFO, and the cell the mover is copying, are lost. TAT and
  counter updates already made by their entries stand.
* DATAPATH_RESET: the delineator keeps running. The cell being written and
  every cell completed while the handshake is open are dropped and counted in
  FIFO_DROPS. The output stage finishes the cell it is sending and sends idle
  cells until new cells arrive. An entry cut off by the reset loses its own
  update only.
* ``rst_n_i``: cells in both FIFOs and in the pipeline are lost. The controls
  of the table, contract, TAT and counter macros are cleared at a core clock
  edge one or two cycles after ``rst_n_i`` falls, so a write already under way
  is made whole or not at all, and every other stored word is kept.
* While its domain is in reset, or the handshake of its FIFO is open, the line
  input accepts no cell, and table accesses are refused. Register accesses are
  answered in every state except ``rst_n_i`` low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write and cell on one table entry, contract, TAT or counter
     - ordered by entry start: cells read before the host entry see the old
       value, later ones the new
   * - host read and cell on one counter or TAT
     - the read returns the value after every cell entry that started before it
   * - sweep and cell on one TAT
     - ordered by entry; the clamp never changes a verdict
   * - back-to-back cells of one connection
     - the second sees the first's updates (forwarded), whatever the spacing
   * - entry moved between ways
     - no loss and no error count, as described under Lookup
   * - input FIFO full
     - the arriving cell is dropped whole and counted; cells already stored
       are not affected
   * - BIST entered with traffic running
     - the datapath is held in reset, which flushes both FIFOs; cells are lost
       and counted as FIFO drops until the initialization pass after BIST ends
   * - scan entered with traffic running
     - functional state is lost; the part needs ``rst_n_i`` after test mode
   * - host entries at full line rate
     - one host or sweep entry is admitted 8 cycles after the header read of
       each cell that did not wait; while a backlog drains, whatever the
       verdicts, a waiting host entry takes the slot after the next header
       read, and the cell behind is released in entry cycle 5 of the host
       entry, so a read returns within its dummy byte

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It captures
0b0101 in Capture-IR. ``tdo_o`` changes on the falling edge of ``tck_i`` and is
high impedance outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - EXTEST
     - 0000
     - boundary
   * - IDCODE
     - 0001
     - device identification, 0x10C51001
   * - SAMPLE/PRELOAD
     - 0010
     - boundary
   * - SCAN_MODE
     - 1000
     - bypass; sets test mode while it is the current instruction
   * - BIST
     - 1001
     - BIST status, 12 bits: bit 0 DONE, bits 11:1 FAIL
   * - BYPASS
     - 1111 and every other code
     - bypass

The IDCODE manufacturer field (bits 11:1) is zero until the integrator assigns
one. The boundary register has 75 cells, cell 0 nearest ``tdo_o``.

.. list-table::
   :header-rows: 1

   * - cells
     - pad
     - kind
   * - 0
     - ``line_clk_i``
     - observe only
   * - 1
     - ``line_valid_i``
     - observe only
   * - 2 to 33
     - ``line_data_i[0]`` to ``[31]``
     - observe only
   * - 34
     - ``core_clk_i``
     - observe only
   * - 35
     - ``rst_n_i``
     - observe only
   * - 36 to 38
     - ``spi_sclk_i``, ``spi_cs_n_i``, ``spi_mosi_i``
     - observe only
   * - 39
     - ``scan_en_i``
     - observe only
   * - 40
     - ``spi_miso_o``
     - output
   * - 41
     - ``cell_clk_o``
     - output
   * - 42
     - ``cell_soc_o``
     - output
   * - 43 to 74
     - ``cell_data_o[0]`` to ``[31]``
     - output

Input cells capture the pad. Output cells capture the core's value in
SAMPLE/PRELOAD and the update stage's value in EXTEST; in EXTEST the update
stage drives the pad.

BIST
----

Loading the BIST instruction starts one run. The datapath is held in reset,
every macro runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) on solid backgrounds at the core clock, and DONE and FAIL are set at
the end, about 10,300 cycles later. Two-port macros write through one port and
read through the other. The datapath stays in reset until another instruction
is loaded; the initialization pass then runs. BIST destroys every memory's
contents, so the host reloads the tables afterwards.

Another instruction, or ``trst_n_i``, that comes before DONE falls at the end
of the FIFO flush cancels the run, and DONE and FAIL keep their values. Once
DONE has fallen the run completes even if another instruction is loaded or
``trst_n_i`` falls, and the datapath is then released at DONE. While BIST stays
the instruction, ``rst_n_i`` stops a run and clears DONE and FAIL, and after the
release a new run starts without a new load and holds the datapath until
another instruction is loaded.

.. list-table:: FAIL bits (bit 1 + n of the BIST register)
   :header-rows: 1

   * - n
     - macro
   * - 0
     - input FIFO
   * - 1
     - output FIFO
   * - 2
     - contract
   * - 3
     - peak TATs
   * - 4
     - sustained TATs
   * - 5
     - passed counters
   * - 6
     - non-conforming counters
   * - 7 + w
     - hash way w

Scan
----

While SCAN_MODE is the current instruction the part is in test mode: the eight
scan chains take their inputs from ``line_data_i[7:0]`` and drive
``cell_data_o[7:0]``, ``scan_en_i`` selects shift, reset synchronizers pass
``rst_n_i`` straight through, and clock gates are open during shift. Both core
and line clocks are driven by the tester.

Hash rows
---------

.. include:: hash_matrices.rst
