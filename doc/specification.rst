crossbill-upc specification
===========================

crossbill-upc sits between a SONET framer and a switch fabric on a line card.
It takes the STS-48c payload as 32-bit words on the framer's 77.76 MHz clock,
finds the ATM cells by their HEC, descrambles them, looks up each cell's NNI
VPI/VCI in a four-way hash table, polices it against a dual GCRA contract and
sends it on with a fresh HEC. A host loads the tables and reads the counters
over SPI. The part is one flat level in IHP SG13G2 with its pad ring, seal ring
and fill. What is seen at the pins is specified in the interface document; this
document explains how the part meets it and where its sizes come from.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - line clock
     - 77.76 MHz, 12.860 ns
     - framer word clock, 32 bits a word
   * - core clock
     - 103.68 MHz, 9.645 ns
     - 4/3 of the line clock, from the board synthesizer
   * - payload cell rate
     - 5.651 Mcell/s
     - 2,396.16 Mb/s of STS-48c payload over 424 bits a cell
   * - cell rate with valid always high
     - 5.869 Mcell/s
     - 77.76 M words/s x 4 bytes over 53 bytes
   * - entry rate
     - 12.96 M entries/s
     - one entry every 8 core cycles, 2.29 times the payload cell rate
   * - cell mover rate
     - 7.56 Mcell/s
     - 12 payload reads in the 7 of every 8 cycles that header reads leave
       (13.7 cycles a cell), 1.29 times the valid-high rate
   * - output capacity
     - 5.869 Mcell/s
     - 53-byte cells packed back to back on 32 bits at the line clock

At valid-high a cell completes every 13.25 line clocks, which is 17.7 core
cycles. The entry pipeline therefore has two entry slots per cell, one for the
cell and one for the host, the sweep or the initialization pass.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - module
     - function
   * - delineator
     - line
     - ``upc_delineator``
     - HEC delineation at four alignments, descrambler, idle-cell drop, 13-word
       cell format
   * - cell buffer
     - both
     - ``upc_cell_buffer``
     - input and output FIFO macros, Gray cell pointers, flush handshakes,
       commit timing, cell mover and verdict queue
   * - entry pipeline
     - core
     - ``upc_pipeline``
     - entry arbiter, lookup, policer, sweep, initialization pass, time count
   * - output stage
     - line
     - ``upc_output_stage``
     - HEC regeneration, packed 53-byte stream, idle cells, start of cell
   * - host interface
     - core
     - ``upc_host``
     - SPI slave, registers, event counters
   * - BIST
     - core
     - ``upc_bist``
     - March C- engine for all macros
   * - test access port
     - tck
     - ``upc_tap``
     - IEEE 1149.1 TAP, boundary register, test mode

A cell is kept inside the part as 13 words: the header word without its HEC,
then 12 payload words. Each FIFO macro (256 x 32) holds 16 cells in 16-word
slots, so the slot address is the cell number and the word number side by
side, and the pointers that cross clocks count cells, not words.

Input FIFO and commit timing
----------------------------

The line side writes all 13 words of a cell into a free slot and commits the
cell with the last word by advancing its 5-bit Gray write pointer, which the
core takes through a two-flop synchronizer. When the core sees a new commit it
raises *commit soon* for 8 core cycles and only then counts the cell as waiting
at the head of the FIFO.

The 8 cycles are what a host or sweep entry needs to get out of the way: the
arbiter admits such an entry only when commit soon has been low for three
cycles, so one that started just before the announcement has ended when the
cell is counted. The announcement is made on the core clock alone, after the
commit, so a line that stops in the middle of a cell or between cells cannot
leave the flag hanging and block the host or the sweep.

Entry pipeline
--------------

Every access of a cell, of the host, of the sweep and of the initialization pass
to the tables, the contract, the TATs and the counters is an *entry*. Entries
start at least 8 cycles apart, and each macro port is used at a fixed offset
from the entry, so no two entries meet on a port.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - header read from the input FIFO
   * - 1
     - header registered at the macro pins
   * - 2
     - four hashes to the table address pins
   * - 3
     - table read, data registered at each way
   * - 4
     - SEC-DED correction and tag compare at each way
   * - 5
     - way select, connection index registered at the policer macros
   * - 6
     - contract, TAT and counter read
   * - 7
     - read data registered
   * - 8
     - same-connection compare and 64-bit forward select
   * - 9 to 11
     - GCRA for both buckets, verdict at the end of cycle 11
   * - 12 to 13
     - new TATs and counts, write-back registered
   * - 14
     - write-back on port A of the TAT and counter macros

The verdict comes 11 cycles after the header read. A cell that is counted at the
head of the FIFO is seen by the arbiter in the next cycle and read in the cycle
after, so a cell that finds the slot free has its verdict 13 cycles after it
reached the head, and the other 2 of the 15 cycles allowed are kept for wire
stages. Every macro output is registered at its pins with no logic in front,
because the two-port 1024 x 32 macro takes 7.48 ns of the 9.645 ns period at the
slow corner.

TATs and counters are read at entry + 6 on port B and written back at entry + 14
on port A. An entry 8 cycles behind therefore reads the address that is being
written in the same cycle, and the macro has no conflict handling. In the cycle
after the read data is registered, a same-connection compare selects the held
write-back value (both TATs and both counters) in place of the read data. This
compare and select is one cycle and carries no timing exception.

Admission. The initialization pass takes every slot until it ends, and after it
cells come first. A cell entry starts as soon as a committed cell waits and the
verdict queue and the output FIFO can take it. A committed cell that they keep
back is *held*, and a held cell counts as waiting. A host or sweep entry starts
only when no cell waits and the synchronized commit-soon flag is low, or exactly
8 cycles after the header read of a cell that did not wait and was not held,
and a waiting host entry goes before the sweep. The second rule keeps the host
served at full line rate. Commits are at least 13 line clocks (17.3 core
cycles) apart, so a cell that did not wait is followed by the next cell no
earlier than 15 cycles after its header read, and the entry admitted at + 8
delays that cell by one cycle at most, which keeps it within 15 cycles from
head to verdict. An assertion in the arbiter checks this bound in every bench
run.

In a backlog the next cell is already in the input FIFO at each header read,
so it would take every slot until the backlog is gone. That takes up to about
220 cycles after an initialization pass, far longer than the dummy byte of a
host read. While a host entry waits, the mover therefore holds the next cell of
a backlog at each header read, just as it holds a cell that the verdict queue
keeps back, whatever the verdicts. A host entry may start in a free slot while
a cell is held and none waits, and the mover keeps the held cell back until the
host request has been taken and through entry cycle 4 of the host entry. The
cell becomes visible in entry cycle 5 at the earliest and waits at most 2
cycles. The sweep waits until no cell is held.

Time and TATs. The time count runs from ``rst_n_i`` and is never cleared by a
soft reset. An initialization pass writes both TATs of every connection to the
time count minus 2^30 after ``rst_n_i``, after every release of the datapath
reset and after every BIST run. Without it, a TAT left by BIST (all zeros) or one
left idle for over 10 s during a long datapath reset reads as up to 20 s in the
future, and every cell of the connection is discarded. The sweep keeps idle
TATs within 2^30 of the count during operation.

Cell mover
----------

The FIFO core ports are outside the entry schedule. The mover works from a
4-deep queue of verdicts in arrival order. For a passing cell it writes the
rewritten header into word 0 of an output slot, copies the 12 payload words in
cycles that no header read takes, and then commits the slot. A discarded cell is
skipped by moving the read pointer. The header reader stops when the verdict
queue, counting entries in flight, or the output FIFO is full, and the input
FIFO absorbs the difference.

Output stage
------------

The output stage takes whole cells from the output FIFO, computes the HEC and
sends them packed back to back. The first byte of cell n is in lane n mod 4, so
four cells fill exactly 53 words. When no whole cell waits at a cell boundary it
sends an idle cell, so the stream never stops. ``cell_clk_o`` is the line clock
forwarded through the boundary register's output multiplexer.

A cell that finds the part empty starts on the cell bus 41 to 55 line clocks
after the line_clk_i edge that takes its last byte. Empty means that every
earlier cell has left on cell_data_o or been discarded, the line clock runs
throughout, and no reset, hold or BIST is active. cell_soc_o rises with the
word launched by the 41st to 55th rising edge after that edge. The output stage
can take the cell from the 40th edge on, and the cell then waits up to 13 edges
for the next cell boundary, since boundaries are 13 or 14 words apart. The
input FIFO commits the cell at the 5th edge, and the output commit comes 40
core cycles after the first core edge that follows, which is exactly 30 line
clocks at the nominal rates. The output stage can take the cell 5 edges after
the first line edge that follows the output commit. That line edge is the 36th,
or the 35th when both crossings are at their shortest and the core clock runs
slightly fast.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - core_clk
     - ``core_clk_i``
     - 9.645 ns
     - cell reader, pipeline, host, BIST, FIFO A ports, BIST ports of all
       macros
   * - line_clk
     - ``line_clk_i``
     - 12.860 ns
     - delineator, output stage, FIFO B ports
   * - cell_clk
     - generated on ``cell_clk_o``
     - 12.860 ns
     - forwarded with the cell bus
   * - tck
     - ``tck_i``
     - 100 ns
     - TAP and boundary register

The three source clocks are mutually asynchronous.

Skew is held to 0.6 ns for core_clk, line_clk and tck at every corner, and
it is measured by clock and by active edge over every register and SRAM clock
pin (the FIFOs' B ports on line_clk): registers that act on the falling edge
(the boundary register's update stage and the scan lockup latch) are compared
only with each other, since they sit half a period from the rest by design. Clock slew is at most 150 ps at the typical corner. Each tree is built
from where its sinks are. Nearby register clock pins are grouped, each group
gets a buffer among its sinks and a tree of its own, a trunk of placed buffers
joins the group buffers to the pad, and early groups are delayed to the latest
group of their clock and edge. SRAM clock pins have groups of their own with no
tree below the group buffer, so they would reach the pins 0.45 to 0.67 ns ahead
of the mean register arrival at the slow corner. Their groups are delayed to at
most 0.25 ns ahead of it, which keeps part of the lead for the SRAM read paths
and the hold time of the macro inputs. The boundary register's groups follow the die's
sides. Every clock buffer drives at most 8 loads, the Liberty fanout limit.
The tree builder gives the root of a large group up to 16 cluster buffers, so
every clock net with more than 8 loads is cut by place into runs of at most 8,
each behind a buffer of its own, before the balancing.

Trunks and group trees are routed at the default width and spacing on Metal3
to Metal5, because no figure at the default width calls for more. ``make
clock-nets`` reports every clock net of the final database at the slow corner
(table below, release build D). The busiest trunk carries 16% of the average
current that its narrowest segment or single cut may carry, and the slew at
the trunks' buffer inputs stays under 0.45 ns, while the registers' clock pins
see the slew given above. Signal wires beside a trunk add at most 66 fF to one
trunk (24% of its 271 fF), of which 46 fF come from the closest neighbour.
Sign-off counts that capacitance to ground. A neighbour switching against the
clock edge at the same instant would delay that trunk by about 0.55 ps for
each fF through its buf_8 and as much again in the wire, so at most about
70 ps. The neighbours are long data wires of the core, which switch a
clock-to-output delay after their registers' edge, and a trunk shared by
launch and capture moves both alike. A rule of double width and spacing would
halve the coupling, but with it an incremental route in the repair stage left
55 trunks open while the router counted no violation, so none is used. Every
route step traces each signal net from pin to pin (``flow/open_nets.py``) and
stops on an open net.

.. list-table::
   :header-rows: 1

   * - clock nets (run D)
     - nets
     - worst slew, slow corner
     - current, of the limit
     - largest share from signal wires
     - largest signal neighbour
   * - trunks
     - 90
     - 434 ps
     - 16.0%
     - 31.9%
     - 46.3 fF
   * - group trees
     - 906
     - 137 ps
     - 3.4%
     - 65.7%
     - 11.1 fF
   * - repeaters and gates
     - 63
     - 282 ps
     - 7.2%
     - 75.3%
     - 4.0 fF

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO cell pointers
     - 5-bit Gray, two-flop synchronizer; FIFO words qualified by them
   * - flush request and acknowledge, commit soon
     - two-flop synchronizer
   * - line-side events
     - toggle, two-flop synchronizer, edge detect in the core domain
   * - delineation state, LINE_READY
     - Gray coded, two-flop synchronizer
   * - LINE_RESET
     - two-flop synchronizer into the line domain
   * - SPI inputs, ``rst_n_i``
     - two-flop synchronizers
   * - test mode from the TAP
     - static while the core is in test
   * - BIST request, BIST results to the TAP
     - two-flop synchronizer; FAIL qualified by the synchronized DONE

Each crossing is bounded to one core period in the constraints. The BIST ports
of every macro, including the line-side B ports of the FIFOs, take the core
clock on their BIST clock pins, so the macros' own BIST_EN select is the BIST
clock multiplexer and no clock is switched in logic.

Resets and modes
----------------

``rst_n_i`` asserts asynchronously and is released through a synchronizer in
each of the core and line domains. The flops that drive the enables and the
address select of the hash way, contract, TAT and counter macros (the entry
stage and kind flags and the policer's macro enables) are the exception. They
take their reset from a two-flop synchronizer without asynchronous clear, which
asserts and releases it at a core clock edge, so a write that the macro is
taking when ``rst_n_i`` falls is never cut inside its cycle. The LINE_RESET and DATAPATH_RESET register
bits act as synchronous holds in their domains. In test mode the reset
synchronizers pass ``rst_n_i`` straight through.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - func
     - core_clk 9.645 ns, line_clk 12.860 ns, tck 100 ns, cell_clk
     - test mode 0, BIST_EN 0, EXTEST off
   * - shift
     - core_clk and line_clk 50 ns from the tester, tck 100 ns
     - test mode 1, EXTEST off, ``scan_en_i`` 1
   * - capture
     - core_clk and line_clk 50 ns, tck 100 ns
     - test mode 1, EXTEST off, ``scan_en_i`` 0
   * - bist
     - core_clk 9.645 ns, line_clk 12.860 ns, tck 100 ns, cell_clk
     - test mode 0, BIST_EN 1, EXTEST off
   * - jtag
     - core_clk 9.645 ns, line_clk 12.860 ns, tck 100 ns
     - test mode 0, BIST_EN 0, EXTEST on

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - count
     - ports
   * - input FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - A core read, B line write
   * - output FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1
     - A core write, B line read
   * - hash ways
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - HASH_WAYS
     - core
   * - contract
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - core
   * - TATs, counters
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 4
     - A write, B read, both core

Each macro sits in ``upc_sram_1p`` or ``upc_sram_2p`` with its output register,
A_DLY and B_DLY tied high, and its BIST check. Macro area is 2.114 mm2 with four
ways (2 x 96,267 + 4 x 150,102 + 263,946 + 4 x 264,167 um2).

Size
----

The first synthesis at four hash ways gave 19,082 cells (21,084 at the
floorplan, with ABC buffers removed and ties split), so the planned size is
about 20,000 cells, and the limit is twice that because synthesis settings
alone move the count by half. Each way adds about 880 cells and one macro. We
keep four ways because that gives the eleven macros that the statement of work
asks for; six ways would give about 20,800 cells and thirteen macros, and would
need a seventh macro row and a larger die.

Timing margins
--------------

Sign-off times every path with 5% derates, early and late, on cells and nets,
and with a setup uncertainty of 3% of the period (0.290 ns on core_clk, 0.386
ns on line_clk and cell_clk) and a hold uncertainty of 0.05 ns. The flow
repairs hold to a further 0.05 ns. Ahead of detailed routing, the repairs work
on estimated wires, which read the worst core_clk paths better than the routed
wires do. On run C the 20 worst routed core_clk endpoints, the ways' tag
compares and the host's table writes into the way macros, timed 1.15 ns worse
extracted than on the clock-tree stage's estimate and 1.02 ns worse than on the
repaired global routes, on average (closure record for release 1.0.1, Setup
targets ahead of routing). The clock-tree stage's repair therefore targets
1.2 ns of setup and the global-route repair 1.0 ns, so that the routed
database needs little repair. Only a few endpoints are below those targets,
so the repair stays local.

The repair stage on the routed database swaps no pins. A pin swap throws away
the extracted wires of both nets, and the estimate that replaces them read way
1's ``hit_q`` 0.5 ns better on spares trial S than its routed wires did in each
of three rounds (-0.082 ns at the end). Without swaps the stage buffered the
path instead, and the first round routed to +0.471 ns (Spare cells trial
record).

Floorplan
---------

The die is square. Cells plus macros over the core give 52% utilization at the
floorplan, unless the pad ring needs more. The outline was fixed at RTL freeze
from the frozen RTL's synthesis by the floorplan script:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at the floorplan (ABC buffers removed, ties split)
     - 21,084 cells, 312,846 um2
   * - macros, four ways
     - 2,113,558 um2
   * - core side at 52%
     - sqrt((312,846 + 2,113,558) / 0.52) = 2,160.1 um
   * - pad ring depth
     - 70 um seal ring offset + 70 um bond pad + 180 um pad = 320 um
   * - core to pad ring
     - 35 um (core ring 27.5 um and its ties)
   * - die from the core
     - 2,160.1 + 2 x (320 + 35) = 2,870.1 um, rounded up to 2,880 um
   * - die from the pad ring
     - 24 pads of 80 um, 25 gaps of 1 um and two 320 um corners = 2,585 um
   * - die
     - 2,880 um square, 8,294,400 um2
   * - core
     - x 355.2 to 2,524.8 um, y 355.32 to 2,521.26 um (2,169.6 by 2,165.94 um, on the 0.48 um site and 3.78 um row grid)

The core sets the die, since the pad ring alone would need only 2,585 um.

The macros stand in six rows of two, centred in the core. The rows leave 600 um
of the core's width free, and 260 um of it runs down the middle between the
west and east columns, which leaves logic margins of about 170 um on the west
and east. The wider gap carries the wiring between the channels, which can pass
the macro rows only there and in the margins (a 100 um gap overflowed in global
routing). Macros keep R0 or MX so that every pin edge, which is the bottom edge
of each macro, faces a horizontal channel. A macro that is shorter than its row
stands against the row's back, so that the spare height widens the channel in
front of its pins rather than leaving a pocket behind the macro.

The rows follow the data flow of a cell. The lookup is the widest and tightest
part of it: in entry cycle 2 the header word from the input FIFO is hashed onto
the address pins of every way, and in cycle 4 each way's 64-bit word is
corrected and its 28-bit tag compared with the kept header, and the way select
combines the four results. All four way macros therefore face channel 1, with
the header register, the hashes, the decoders, the compares and the way select
between them. In the second pass way 3 faced channel 2, its decoder was drawn
toward the header in channel 1, and its nets ran round the macro (-2.4 ns at the
slow corner, runs/back_end_second_pass.rst). The buses that still
cross between channel 1 and the rest of the core are the header word from the
input FIFO's output register, the connection number and header going to the
contract and the policer in channel 2, the host write word and read mux, and the
BIST bus. Each of them has a whole cycle from a register to a register or a
macro pin, so none lies on the decode and compare path.

.. list-table::
   :header-rows: 1

   * - row (south to north)
     - west
     - east
     - pins face
   * - 1, on the south edge
     - way 0
     - way 1
     - channel 1
   * - 2
     - way 2
     - way 3
     - channel 1
   * - 3
     - input FIFO
     - contract
     - channel 2
   * - 4
     - peak TATs
     - sustained TATs
     - channel 2
   * - 5
     - passed counters
     - output FIFO
     - channel 3
   * - 6, on the north edge
     - non-conforming counters
     - free
     - channel 3

Channel 1 holds the lookup. Channel 2 holds the cell reader and the mover's
input end in front of the input FIFO, whose short macro leaves a 200 um deep bay
there, and the policer with its forward loop in front of the contract and the
TATs. Channel 3 holds the counters and the mover's output end, with a 250 um bay
in front of the output FIFO. The free height is shared between the channels as
1.2 : 1.0 : 0.85, since channel 1 carries the most logic and channels 2 and 3
have their bays. The west margin holds the delineator next to the line pads at
the south-west, from where it writes the input FIFO at line_clk, and the TAP at
the north-west. The east margin holds the output stage
just south of the keep-out and the SPI slave at the south-east. The 300 x 300 um
keep-out at the north-east core corner holds no cells and no Metal1 to Metal5
shapes. HASH_WAYS of 3 to 5 fits this arrangement in the same
2,880 um outline, which is frozen (DIE_SIZE), so the rows and channels stay as
they are for 4 ways. A fifth way takes the free slot of row 6 and moves west to
clear the keep-out; it faces channel 3, far from the lookup, so it would need
its own copy of the header register. Six ways need a seventh row and a larger
die.

Pads
----

.. list-table::
   :header-rows: 1

   * - group
     - pads
     - side
   * - line input
     - 34 in
     - west 20, south (west half) 14
   * - cell output
     - 34 out
     - east 20, north (east half) 14
   * - core clock, reset, host
     - 5 in, 1 out
     - south (east part)
   * - test
     - 5 in, 1 tri-state out
     - north (west part)
   * - supply
     - 16
     - VDD, VSS, IOVDD, IOVSS on each side, near the middle

``line_clk_i`` sits in the middle of its bus at the south-west corner and
``cell_clk_o`` in the middle of its bus at the north-east.

Power
-----

The core ring and straps are on TopMetal1 and TopMetal2, Metal1 rails run in
the rows, and Metal5 stripes cross every SRAM to reach its Metal4 VDD!,
VDDARRAY! and VSS! pins. The VDD and VSS rings are 10 um wide and stand 5 um
apart, 2.5 um outside the core, since TopMetal2 lines wider than 5 um need
5 um of space over a parallel run of more than 50 um (kit layout rules,
TopMetal2, TM2.bR). Signal routing uses Metal1 to Metal5. The grid is fed
only at the four core VDD and four VSS pads.

The static IR drop limit is 2% of 1.08 V a rail, 21.6 mV, at 1.25 times the
heaviest load. BIST on all eleven macros is expected to be the heaviest, since
every macro is accessed every cycle, against about one access in eight in
traffic. The sign-off power run is therefore the bench's BIST run, with the
extra quarter added as macro power on each SRAM. Scan shift and back-to-back
cells are measured too, to show that BIST is the worst. The part is one level,
so the whole 2% belongs to it.

Test
----

Full scan uses eight chains of core and line flops, balanced within one flop
and stitched in placement order after detailed placement, with a lockup latch
(sg13g2_dllrq_1) wherever a chain changes clock. Chains enter on
``line_data_i[7:0]`` and leave on ``cell_data_o[7:0]`` in test mode. The TAP and
the boundary register stay out of the chains. Clock gates are sg13g2_slgcp_1
with their test enable on the scan enable.

The BIST request from the TAP is synchronized into the core domain and
sequenced, because the macros allow no access in the cycle before or after
BIST_EN changes. The datapath is held in reset and both FIFOs are flushed,
BIST_EN rises from one register, March C- starts two cycles later, and at the end
BIST_EN falls two cycles after the last access. The ten March operations a word
over 1,024 addresses take 10,240 cycles.

A run lasts exactly 10,249 core cycles from the end of the FIFO flush: DONE
falls at the core_clk_i edge that ends the flush and rises 10,249 edges later,
and BIST_EN is high for 10,246 of them. When BIST is loaded at least 1 us after
DATAPATH_RESET was set, the FIFOs are already flushed, and DONE falls at the 4th
and rises at the 10,253rd rising core_clk_i edge after the falling TCK edge of
Update-IR (98.9 us at 103.68 MHz). Without the hold the flush comes first, which
adds 5 to 7 cycles with both FIFOs idle, and the time to finish a cell that is
being moved or sent. DONE reaches the BIST data register through two TCK flops,
so a scan captures it as it was at the rising TCK edge that leaves
Run-Test/Idle. At 10 MHz TCK this needs at least 989 TCK cycles in
Run-Test/Idle after Update-IR with the datapath held, and 990 with the FIFOs
idle and not held.

Spare cells
-----------

From release 1.1 the part carries groups of spare cells, so that a fix found
late can be made in metal and vias alone. The groups are placed after global
placement (``flow/spares.tcl``), and every instance is named ``spare_`` and
its group number. ``SPARE_CELLS=0`` on the make line leaves them out and
builds the placement of release 1.0.1.

A group holds the gates that the fixes of this design are likely to need, in
the proportions of the synthesized netlist. The 13 gates of a group follow the
shares of its 14,012 logic gates, rounded. A two-input mux is added, since with
an inverter it makes any function of two inputs, and so is a buffer to drive a
long wire to the fix. The inverters have drive 2 for the same reason. A
combination that the group lacks is built from two of its gates: AND-OR from
an a21oi and an inverter, for example.

.. list-table:: Cells by function in the synthesized netlist (four ways, 19,082 cells), and a group
   :header-rows: 1

   * - function
     - cells
     - share of the logic gates
     - in a group
   * - AND-OR-invert, OR-AND-invert (a21oi, a22oi, a221oi, o21ai)
     - 3,990
     - 28.5%
     - 2 sg13g2_a21oi_1, 2 sg13g2_o21ai_1
   * - NAND, 2 to 4 inputs
     - 3,155
     - 22.5%
     - 3 sg13g2_nand2_1
   * - NOR, 2 to 4 inputs
     - 2,580
     - 18.4%
     - 2 sg13g2_nor2_1
   * - inverter
     - 2,104
     - 15.0%
     - 2 sg13g2_inv_2
   * - XOR, XNOR
     - 1,924
     - 13.7%
     - 1 sg13g2_xor2_1, 1 sg13g2_xnor2_1
   * - AND, OR, AND-OR, OR-AND
     - 215
     - 1.5%
     - none
   * - mux
     - 44
     - 0.3%
     - 1 sg13g2_mux2_1
   * - buffer (removed at the floorplan)
     - 1,857
     - 
     - 1 sg13g2_buf_2
   * - flop with reset
     - 3,202
     - 
     - 1 for each clock of its region, below
   * - tie
     - 10
     - 
     - 1 sg13g2_tiehi, 5 sg13g2_tielo

A fix in this design is expected to be a few gates to a few dozen near one
place, such as a wrong compare term or a missing qualifier, and that sets the
number of groups. Groups are placed where the logic is: the cell area is
counted in 30 um bins, and k-means weighted by that area places the groups, so
that each serves about the same cell area and they stand closer together where
the logic is dense. Groups for 1.5% of the standard-cell area are placed at
global placement in this way, 23 groups on trial S. Half of the placed cells
then have a group within 123 um and 90% within 200 um, and a cell has a median
of four groups (60 gates) within 500 um, which holds the largest fix expected.
Sparse logic along the die's edges, the boundary register and the pad-side
registers, is then still far from a group, so further groups go to the
farthest cell until every placed cell has a group within 350 um, measured from
the cell to the middle of the group along x and y. Each group takes two rows
on the nearest free stretch of two whole rows clear of every placement
blockage and of the other groups. The rows are cut round the macros and their
halos, so no group lies over a macro or in the keep-out. The cells are FIRM,
so that no later legalization moves them.

The 1.5% is the share of the groups for the cell area alone, at 250.4 um2 for
a group with one flop. The groups for reach, the flops for further clocks and
the tie cells come on top of it, so the spares take 2.40% of the standard-cell
area at global placement on trial S, and 2.16% of the larger cell area at the
repaired global route. The tie cells are 15% of the spare area because each
serves at most 8 pins. The table below gives the split.

The reach figures are measured by the spares stage on the global placement.
Cells that later stages add are not in them and can lie farther from a group.
On trial S's repaired global route 15 cells are more than 350 um from the
middle of a group, and every one of them was added after the spares stage:

* the 11 cell bus delay cells of ``cell_data_o[21]`` at (2523, 1673), 377 to
  385 um from a group,
* three antenna diodes, at about 372 um,
* the buffer beside the TCK pad that feeds its clock trunk
  (``tck_feed_driver``, at (361, 2519)), 650 to 705 um from the nearest gate
  of every kind.

The reach is therefore reported again on the final database by ``make
spares-report`` (``scripts/spares_report.tcl``, part of ``make signoff``),
which writes ``reports/spares_final.rpt``. It counts the spares and their
area against the design cells, lists every spare that a fix has taken (one
whose inputs no longer sit on tie cells, or whose output drives anything but
its scan chain) and the unused gates and ties that are no longer FIRM or
dont-touch, and gives the farthest design cell from an unused spare of each
kind with every cell beyond 350 um. Release 1.1's figures are in its release
record.

A group holds a spare flop for every clock that has at least two flops within
250 um of it, or else for the clock of most of the 16 flops nearest to it.
With one flop a group for that majority alone, line_clk flops were up to
1.6 mm and tck flops up to 2.5 mm from a spare flop on their clock, because
the delineator's input registers, the cell bus registers and the boundary
register sit among core logic along the die's edges (Spare cells trial record).
Each spare flop is of the kind that its clock's flops are: sg13g2_sdfrbpq_1 on
core_clk and line_clk, sg13g2_dfrbpq_1 on tck. Its clock pin is connected to
the clock's pad net before the clock tree is built, so the tree builder takes
it as a sink of the group of registers around it, and a fix finds it on the
tree already. The spare flops are not dont-touch, because a dont-touch sink
stops the tree builder (ODB-0370).

Every gate input and every flop's D is tied low, each tie cell serving at most
8 pins (the Liberty fanout limit), and the flops' RESET_B is tied high by a
tie cell of its own. A fix cuts a pin's branch of the tie net and connects the
pin to its new signal, and the tie stays. Gate outputs are left open. A spare
flop loads 0 at its first clock edge and holds it. Gates and ties are
dont-touch, so the repairs of every stage leave them alone; the repair stage's
sizing of drivers over their limits, which changes masters directly, passes
over every ``spare_`` instance. ``remove_buffers`` runs only at the floorplan,
before the spares exist. The finishing stage takes the dont-touch marks off
the cell bus delay cells and the forwarded clock's gates after the last
repair, and leaves them on the spares, so that the final database keeps
every unused spare gate and tie dont-touch.

.. list-table:: Spare cells of trial S (spares stage, on the global placement)
   :header-rows: 1

   * - item
     - value
   * - groups
     - 31: 23 for the cell area, 8 to bring every cell within reach
   * - cells, area
     - 707 cells, 9,088 um2: 2.40% of the 378,068 um2 of standard cells at
       global placement, 2.16% of the 421,703 um2 at the repaired global route
   * - area by purpose, share of the cells at global placement
     - 23 groups for the cell area 5,759 um2 (1.52%), 8 groups for reach
       2,003 um2 (0.53%), 25 flops for further clocks 1,326 um2 (0.35%)
   * - area by kind, share of the cells at global placement
     - gates 4,444 um2 (1.18%), flops 3,295 um2 (0.87%), ties 1,350 um2
       (0.36%)
   * - gates
     - 465, every kind in every group
   * - spare flops
     - 19 on core_clk, 19 on line_clk, 18 on tck
   * - ties
     - 31 sg13g2_tiehi, 155 sg13g2_tielo
   * - farthest design cell from a gate of each kind
     - 345 to 378 um
   * - farthest flop from a spare flop on its clock
     - core_clk 377 um, line_clk 313 um, tck 361 um

The stage writes these figures to ``reports/spares.rpt`` in the flow folder.

Spare flops on core_clk and line_clk are scan flops and are stitched into the
chains with every other scan flop, in placement order, so the chains stay
balanced within one flop and a fix that uses a spare flop leaves its chain
whole. Trial S has 3,054 scan flops in chains of 382 and 381 flops. A pattern
therefore takes 382 shift cycles in release 1.1, and the chain description and
the capture-mode list of chain tails change with the stitching, as they do for
any new placement. In capture a spare scan flop takes its tied 0, so a pattern
generator treats it as an ordinary scan cell with D held at 0. The spare flops
on tck stay out of the chains, as the TAP's own flops do, and the chain
description and the floorplan check accept plain flops on tck only for
``spare_`` instances.

The stitching never lets the first stage of a synchronizer feed a lockup latch
or end a chain, and swaps such a flop with the one before it. A fix in metal
cannot stitch again and may make a spare flop the first stage of a
synchronizer, so the stitching keeps spare flops out of both places in the
same way. On the placement of release 1.1 it swaps ``spare_29_flop_line``
with the flop before it, ahead of ``scan_lockup_1_0`` in chain 1. The chain
description fails on a spare flop that ends a chain or feeds a lockup latch
(``tests/cases/spare_flop_chain_tail.v`` has one of each).

Equivalence compares the outputs and the next state of every register of the
synthesized netlist with the final netlist, with scan held off. A spare gate
or tck flop drives nothing, and a spare scan flop's Q reaches only the next
flop's scan input, which a scan enable held low ignores. So no spare lies in a
compared cone, and the proof shows that the spares leave the function as it
is. On trial S's repaired global route it proved 36 of 36 outputs and 3,202 of
3,202 registers, the synthesized netlist's, with no entry for the spares in the
sign-off configuration. It shows nothing about the spares themselves: not that
a spare gate or flop works, nor that its ties hold, nor that a fix can reach a
spare in time. Once a fix uses spares, they lie in the cones that equivalence
with the fixed RTL compares.

Using the spares
~~~~~~~~~~~~~~~~

A fix with spares is an ECO on the final database, with its own sign-off
configuration, and the frozen RTL and scripts stay as they are. The ECO script
takes the dont-touch mark off only the spares that it uses, cuts their inputs
from the ties and connects them. It runs no resizer, placer or buffering on
any other cell, and it routes only the nets that the fix changed. Its sign-off
configuration keeps the base layers in the ``[frozen]`` table
(``keep = ["base_layers"]``, with the final database as the start), so the
check fails when a cell is added, moved or resized. The unused spare gates
and ties stay dont-touch on the final database, so a repair command that an
ECO runs by mistake passes over them.

A fix in metal adds its gate levels and the wires to the group and back, and
it cannot size or buffer anything to win the time back. On trial S each level
cost 0.30 to 0.35 ns on core_clk paths with the group 92 to 217 um away
(table below). These costs are timed on the placement estimate, because a
rewired net has no global route. Routed wires read 1.0 ns worse than the
repaired global route on the worst core_clk endpoints (Timing margins). Until
the release's final database exists, a core_clk endpoint therefore takes a
metal fix of n gate levels only when its slack on the repaired global route is
at least 1.0 + 0.35n ns. That is 1.7 ns for the nand2 and inverter of a wrong
compare term. On the final database the extracted slack already holds the
routing of the path as it is, and the fix needs 0.35 ns a level plus what its
own new wires lose when they are routed, which the ECO's sign-off measures.

.. list-table:: Patches wired from spares in memory on trial S's repaired global route (slow corner, placement estimate)
   :header-rows: 1

   * - endpoint
     - group, distance
     - gate levels
     - setup slack before, after (ns)
     - cost per level (ns)
   * - ``u_lookup.g_way[2].u_way.hit_q``
     - 0, 217 um
     - 2
     - 1.131, 0.520
     - 0.31
   * - ``u_policer.u_sustained.exceeds_q``
     - 12, 92 um
     - 5
     - 5.081, 3.582
     - 0.30
   * - ``u_policer.u_sustained.next_tat_q[31]``
     - 16, 134 um
     - 5
     - 2.441, 0.669
     - 0.35
   * - ``cell_soc_o`` (line clock, to the pad)
     - 30, 167 um
     - 2
     - 1.347, 1.174
     - 0.09

The cell bus output is not a core_clk path, and its routed penalty is not
measured, so the rule above does not cover it.

On trial S 186 core_clk endpoints are below 1.7 ns on the repaired global
route. A fix of two levels or more on any of them needs an ECO that changes
the base layers, with new or resized cells placed and the design routed
again. Even a fix of one level (1.35 ns) does not fit on the tag compares.

.. list-table:: Core_clk endpoints of trial S below 1.7 ns on the repaired global route (slow corner)
   :header-rows: 1

   * - endpoints
     - count
     - setup slack (ns)
   * - the ways' tag compares into ``hit_q``
     - 4
     - 1.100 to 1.352
   * - BIST data inputs of two way macros (``A_BIST_DIN[7:0]``)
     - 16
     - 1.364 to 1.568
   * - sustained-state read registers at the macro pins
       (``u_sustained_state.b_dout_q``)
     - 32
     - 1.476 to 1.544
   * - the input FIFO's core-side pointer (``u_core_pointer``, gray and count)
     - 6
     - 1.541 to 1.693
   * - contract read registers at the macro pins (``u_contract.dout_q``)
     - 64
     - 1.609 to 1.683
   * - passed and non-conforming counter read registers at the macro pins
     - 64
     - 1.616 to 1.682

The policer loop's adder end (``u_sustained.next_tat_q``) has 1.778 ns, room
for two levels by the rule. Its repaired global route already reads 0.66 ns
worse than the placement estimate, and the five-level patch in the table left
0.669 ns on that estimate, so a fix of the loop's arithmetic also needs a
base-layer ECO.
