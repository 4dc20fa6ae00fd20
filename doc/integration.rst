crossbill-upc integration notes
===============================

crossbill-upc is delivered as a complete die, 2,880 um square, with its pad
ring, seal ring and fill. It has 96 pads, 24 on each side: 80 signal pads and
16 supply pads. This document gives what a package, a board and a host need.
The ports and registers are specified in the interface document, and the test
protocols in the test description. Figures name the run that produced them.
They are from run D, the release build of 1.0.1 (closure record for release
1.0.1), which is signed off, unless a paragraph names another run.

Pads
----

Pads are numbered from the west end of the south side and run east along the
south side, north up the east side, west along the north side and south down
the west side. These are the pin numbers of the BSDL's pin map. The order
below is read from the placed pad ring of the final database.

.. list-table:: Pads by side
   :header-rows: 1

   * - side
     - pads
     - in order
   * - south, west to east
     - 1 to 24
     - ``line_data_i[13]`` to ``line_data_i[0]`` (1 to 14), VDD 15, VSS 16,
       IOVDD 17, IOVSS 18, ``core_clk_i`` 19, ``rst_n_i`` 20, ``spi_sclk_i``
       21, ``spi_cs_n_i`` 22, ``spi_mosi_i`` 23, ``spi_miso_o`` 24
   * - east, south to north
     - 25 to 48
     - ``cell_data_o[31]`` to ``cell_data_o[22]`` (25 to 34), VDD 35, VSS 36,
       IOVDD 37, IOVSS 38, ``cell_data_o[21]`` to ``cell_data_o[16]`` (39 to
       44), ``cell_soc_o`` 45, ``cell_clk_o`` 46, ``cell_data_o[15]`` 47,
       ``cell_data_o[14]`` 48
   * - north, east to west
     - 49 to 72
     - ``cell_data_o[13]`` to ``cell_data_o[0]`` (49 to 62), IOVSS 63, IOVDD
       64, VSS 65, VDD 66, ``tdo_o`` 67, ``scan_en_i`` 68, ``trst_n_i`` 69,
       ``tdi_i`` 70, ``tms_i`` 71, ``tck_i`` 72
   * - west, north to south
     - 73 to 96
     - ``line_data_i[31]`` to ``line_data_i[22]`` (73 to 82), IOVSS 83, IOVDD
       84, VSS 85, VDD 86, ``line_data_i[21]`` to ``line_data_i[16]`` (87 to
       92), ``line_valid_i`` 93, ``line_clk_i`` 94, ``line_data_i[15]`` 95,
       ``line_data_i[14]`` 96

The line input turns the south-west corner with ``line_clk_i`` in the middle
of its bus, and the cell output turns the north-east corner with
``cell_clk_o`` in the middle of its bus, so each bus and its clock see similar
bond and board lengths. The pads are sg13g2 3.3 V I/O cells on a pitch of
about 93 um, each with a 70 um bond pad.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - voltage
     - feeds
   * - VDD, VSS
     - 15, 35, 66, 86 and 16, 36, 65, 85
     - 1.2 V nominal, analysed from 1.08 to 1.32 V
     - core logic and SRAM macros
   * - IOVDD, IOVSS
     - 17, 37, 64, 84 and 18, 38, 63, 83
     - 3.3 V nominal, analysed from 3.0 to 3.6 V
     - pad drivers and receivers

Each side has one pad of each supply near its middle. The core grid is fed
from the four VDD and four VSS pads only, and the drop figures below assume
that all eight are bonded.

Clocks and resets
-----------------

``core_clk_i`` (103.68 MHz) comes from the board synthesizer, ``line_clk_i``
(77.76 MHz) from the framer, and ``tck_i`` (up to 10 MHz) from the test
controller. The three are asynchronous to each other and need no phase
relation. The constraints assume a 50% duty cycle on each. ``cell_clk_o`` is
``line_clk_i`` forwarded, and the cell bus is timed against it. For scan test
one tester clock of 20 MHz drives both ``core_clk_i`` and ``line_clk_i``.

On run D sign-off meets setup on core_clk with +0.271 ns at the slow corner
(a hash way's tag compare), so 103.68 MHz holds over the whole range of
process, voltage and temperature. Every clock meets setup and hold in every
mode and corner. The smallest hold slack is +0.003 ns at the fast corner, on
the input FIFO's write address into its SRAM, after the 0.05 ns hold
uncertainty of the constraints.

``rst_n_i`` is asynchronous and must be held low for at least two cycles of
each of the core and line clocks while both run. After its release the
initialization pass takes 8,192 core cycles (79 us). ``trst_n_i`` resets only
the TAP.

The input pads have no pull resistors, so every input must be driven or tied
on the board: ``scan_en_i`` low, ``trst_n_i`` low through a resistor where no
test controller is fitted, and ``tms_i`` and ``tdi_i`` high. ``tdo_o`` is
high impedance outside the shift states.

Board timing
------------

The budgets are at the pins. Sign-off applies them with a 5 pF load on every
output and an sg13g2_buf_4 cell driving every input. The slacks below are
each clock's worst over the slow and fast corners in the repair stage's last
timing report of run D, which agrees with sign-off's worst setup and hold
slack of every mode.

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pins
     - worst slack on run D
   * - line input: ``line_data_i``, ``line_valid_i``
     - change between 1.0 ns and 5.8 ns after the rising edge of
       ``line_clk_i``, and are sampled on the next rising edge
     - line_clk: setup +4.766 ns, hold +0.003 ns (all line_clk paths in the
       functional mode)
   * - cell bus: ``cell_data_o``, ``cell_soc_o``
     - change after the rising edge of ``cell_clk_o`` and are valid 6.4 ns
       before the next rising edge; flight-time difference and receiver
       setup share the 6.4 ns, and a receiver's hold time needs data traces
       longer than the clock trace by at least that time
     - cell_clk: setup +1.217 ns, hold +0.617 ns
   * - TAP: ``tdi_i``, ``tms_i``, ``tdo_o``
     - the tester drives TDI and TMS on the falling edge of TCK, and they must
       be valid 40 ns after it; TDO changes on the falling edge and is valid
       55 ns after it, leaving 45 ns to the tester's next falling edge
     - tck: setup +6.350 ns, hold +0.074 ns (all tck paths)
   * - SPI, ``rst_n_i``, ``trst_n_i``, ``scan_en_i``
     - asynchronous to every clock; the SPI pins and the release of
       ``rst_n_i`` pass through synchronizers, and the SPI frame timing is in
       the interface document (Host interface)
     - bounded to one core period from the pin inside the part

The output pads' Liberty gives a maximum capacitance of 2.1 pF at the slow
corner, but their delay tables reach 15 pF (10 pF for the tri-state TDO pad),
and the cell-bus budget above was met with 5 pF. A heavier load slows every
output edge, and the 6.4 ns budget of the cell bus no longer holds.

Timing exceptions
-----------------

The constraints of every mode loosen paths in only two ways. Paths between
the three asynchronous clocks, and paths from or to a pin that has no budget
in the mode, are bounded to one core period by ``set_max_delay
-ignore_clock_latency 9.645`` and lose their hold check by ``set_false_path
-hold``. Scan data loses its setup check by ``set_false_path -setup`` in the
modes that hold the scan enable low, and keeps its hold check, because that is
the shift mode's hold check too. No mode has a multicycle path, a clock group
or a false path that removes setup and hold alike.

Sign-off counts 16,482 endpoints under an exception, against the 34,818 timed
endpoints of its constrained check, on run D. For each mode and each
exception it counts the endpoints of the paths that the exception names, so
an endpoint under a ``set_max_delay`` and a ``set_false_path -hold`` counts
twice, and it adds up the five modes. Each such endpoint falls in
exactly one of the classes below. The last two are the exceptions that fit
none of the first four.

.. list-table:: Classes of endpoints under an exception
   :header-rows: 1

   * - class
     - endpoints in it
     - why the exception holds
   * - scan data, enable held
     - SCD pins of flops whose SCE pin is a constant 0 under the mode's case
       analysis, which holds the TAP's test-mode bit at 0 in func, bist and
       jtag
     - ``scripts/scan_enable_check.py`` traces the SCE pin of every scan flop
       of the final netlist to ``scan_en_i`` AND the test-mode bit (3,016 of
       3,016 on run D), so no flop takes its SCD input while test mode is
       clear
   * - synchronizer first stage
     - D pins of the first stage of a synchronizer wrapper (``sync_stage1``)
       that no path from their own clock reaches
     - every crossing is listed with its scheme, ``synchroniser``, in the
       crossing entries of ``signoff/crossbill_upc.toml``, and sign-off's
       crossing check passes on run D (1,213 crossings)
   * - boundary-register capture
     - D pins of boundary-register cells, on paths from core_clk or line_clk
     - the boundary register captures only in Capture-DR, while the tester
       holds the pins and the core still, and no functional logic reads it
       (crossing entry of the boundary register); the testbench's jtag test
       checks what SAMPLE/PRELOAD and EXTEST capture against the pins
   * - unbudgeted pin
     - endpoints of exceptions that name only ports, none of which has a
       budget in the mode: in func the line input, the cell bus and the TAP
       pins have one, in jtag the TAP pins, and in shift, capture and bist
       none
     - the specification gives these pins no budget in the mode. The
       crossing entries of ``rst_n_i``, ``trst_n_i``, ``tms_i``, ``tdi_i``, the
       line input and ``scan_en_i`` say why each is still in the test modes,
       and the crossing check passes. The TAP pins keep their budgets in func
       and jtag, where the same TAP paths are timed. The scan pins follow the
       tester cycle of the test description (Shift and capture at 20 MHz),
       which drives ``line_data_i[7:0]`` 10 ns before the rising edge and
       strobes ``cell_data_o[7:0]`` 40 ns after it, both more than the
       9.645 ns bound
   * - asynchronous pin
     - endpoints, in func, of the exceptions on the SPI pins, ``rst_n_i``,
       ``trst_n_i`` and ``scan_en_i``
     - the SPI inputs and the release of ``rst_n_i`` enter two-flop
       synchronizers (``synchroniser`` and ``reset`` crossing entries),
       ``trst_n_i`` resets only the TAP and changes only while TCK is still
       (crossing entry), and ``scan_en_i`` is static outside test mode (the
       ``[[inserted]]`` entry and the scan enable check). The host samples
       ``spi_miso_o`` on a rising edge of SCLK, at least 50 ns after the
       falling edge after which the part changes it (interface document, Host
       interface), and every test of the testbench reads registers through it
   * - BIST result to the TAP
     - D pins of the TAP's BIST data register, on paths from core_clk
     - FAIL is stable once DONE is set, and the TAP captures it only while its
       synchronized DONE is high (qualified crossing entry); the testbench's
       bist test reads the register on each side of the DONE edge

The table below was generated by ``scripts/exception_classes.tcl`` (``make
exception-classes``) on the final database of run D. Its totals are the counts
of sign-off's exceptions check on run D for each mode, which add up to 16,482.

.. Generated by scripts/exception_classes.tcl from 6_final.odb; do not edit.

.. list-table:: Endpoints under an exception, by class, constraint and mode
   :header-rows: 1

   * - class
     - constraint
     - func
     - shift
     - capture
     - bist
     - jtag
   * - scan data, enable held
     - ``scan_idle.sdc`` line 13: ``set_false_path -setup -from [get_clocks line_clk] -to $line_scan_data``
     - 640
     - 0
     - 0
     - 638
     - 638
   * - scan data, enable held
     - ``scan_idle.sdc`` line 15: ``set_false_path -setup -from [get_clocks core_clk] -to $core_scan_data``
     - 2368
     - 0
     - 0
     - 2368
     - 2368
   * - scan data, enable held
     - ``scan_idle.sdc`` line 22: ``set_max_delay -ignore_clock_latency 9.645 -from [get_clocks line_clk] -to $core_scan_data``
     - 7
     - 0
     - 0
     - 1
     - 1
   * - scan data, enable held
     - ``scan_idle.sdc`` line 24: ``set_false_path -hold -from [get_clocks line_clk] -to $core_scan_data``
     - 7
     - 0
     - 0
     - 1
     - 1
   * - synchronizer first stage
     - ``common.sdc`` line 40: ``set_max_delay -ignore_clock_latency 9.645 -to $first_stages``
     - 42
     - 42
     - 42
     - 42
     - 42
   * - synchronizer first stage
     - ``common.sdc`` line 42: ``set_false_path -hold -to $first_stages``
     - 42
     - 42
     - 42
     - 42
     - 42
   * - synchronizer first stage
     - ``common.sdc`` line 56: ``set_max_delay -ignore_clock_latency 9.645 -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 1
     - 1
     - 1
     - 1
     - 1
   * - synchronizer first stage
     - ``common.sdc`` line 58: ``set_false_path -hold -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 1
     - 1
     - 1
     - 1
     - 1
   * - boundary-register capture
     - ``common.sdc`` line 56: ``set_max_delay -ignore_clock_latency 9.645 -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 70
     - 37
     - 37
     - 37
     - 2
   * - boundary-register capture
     - ``common.sdc`` line 58: ``set_false_path -hold -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 70
     - 37
     - 37
     - 37
     - 2
   * - unbudgeted pin
     - ``unbudgeted.sdc`` line 17: ``set_max_delay -ignore_clock_latency 9.645 -from $free_inputs``
     - 0
     - 1222
     - 1222
     - 308
     - 285
   * - unbudgeted pin
     - ``unbudgeted.sdc`` line 19: ``set_false_path -hold -from $free_inputs``
     - 0
     - 1222
     - 1222
     - 308
     - 285
   * - unbudgeted pin
     - ``unbudgeted.sdc`` line 21: ``set_max_delay -ignore_clock_latency 9.645 -to $free_outputs``
     - 0
     - 36
     - 36
     - 35
     - 35
   * - unbudgeted pin
     - ``unbudgeted.sdc`` line 23: ``set_false_path -hold -to $free_outputs``
     - 0
     - 36
     - 36
     - 35
     - 35
   * - asynchronous pin
     - ``func.sdc`` line 45: ``set_max_delay -ignore_clock_latency 9.645 -from $asynchronous_inputs``
     - 89
     - 0
     - 0
     - 0
     - 0
   * - asynchronous pin
     - ``func.sdc`` line 47: ``set_false_path -hold -from $asynchronous_inputs``
     - 89
     - 0
     - 0
     - 0
     - 0
   * - asynchronous pin
     - ``func.sdc`` line 51: ``set_max_delay -ignore_clock_latency 9.645 -to [get_ports spi_miso_o]``
     - 1
     - 0
     - 0
     - 0
     - 0
   * - asynchronous pin
     - ``func.sdc`` line 53: ``set_false_path -hold -to [get_ports spi_miso_o]``
     - 1
     - 0
     - 0
     - 0
     - 0
   * - BIST result to the TAP
     - ``common.sdc`` line 56: ``set_max_delay -ignore_clock_latency 9.645 -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 11
     - 11
     - 11
     - 11
     - 11
   * - BIST result to the TAP
     - ``common.sdc`` line 58: ``set_false_path -hold -from [get_clocks {core_clk line_clk}] -to $tap_data``
     - 11
     - 11
     - 11
     - 11
     - 11
   * - total
     -
     - 3450
     - 2698
     - 2698
     - 3876
     - 3760

In shift and capture, 981 of the 1,222 endpoints that line 17 of
``unbudgeted.sdc`` bounds are the asynchronous resets of the flops, because
test mode passes ``rst_n_i`` straight through to them, and the test
description requires it to stay high while patterns are shifted and captured.
Some endpoints have no timing check of their own and are counted only because
a bounded path ends there: the inputs of antenna diodes and bond pads
on the pins' nets, and a gate input behind which a case-analysis constant
stops the path (the ``scan_en_i`` input of the scan-enable gate in func). In
func, lines 22 and 24 of ``scan_idle.sdc`` reach the six chains that start on
the core clock from ``line_data_i`` and the flop after the lockup latch; in
bist and jtag the line input has no clock, so only the lockup latch remains
there, and the chain heads are unbudgeted pins. Line 56 of ``common.sdc`` is
written for the boundary register, but it names every TCK register, so it also
bounds the BIST data register and the first stage of the TAP's DONE
synchronizer, each counted in its own class above.

The 50 ns that the host allows for ``spi_miso_o`` is met by the paths
themselves, not by their bounds. From a falling edge of SCLK at the pin, the
next MISO bit takes the path to the synchronizer, at most three core periods,
the core clock tree and the path from the MISO register to the pin. On run C
at the slow corner (OpenSTA with the functional constraints and extracted
parasitics) these are 1.3, 28.9, 2.3 and 6.1 ns, under 40 ns in all. The two
bounds of 9.645 ns would allow 50.5 ns, so only the slack of the two paths
holds this figure.

After ``make signoff``, ``make exception-classes`` generates the table again
from ``build/flow/6_final.odb`` and compares it with the report in
``build/signoff/crossbill_upc`` (``EXCEPTION_ODB`` and ``SIGNOFF_OUT`` point it
elsewhere, and ``EXCEPTED_ENDPOINTS`` takes a total or ``mode=count`` pairs).
It reads each mode's constraints as the flow does, holds back the false paths
so that the paths they name can still be found, and writes the table to
``reports/exception_classes.rst`` under the flow folder. It fails when an
endpoint falls in no class or when its total differs from sign-off's. It takes
about 2.5 minutes on run C. On ``tests/cases/exception_unexplained.sdc``, the
functional constraints with one more false path (setup to the D pins of the
policer's passed counters), it fails on both counts: 32 endpoints fall in no
class, and func gives 3,480 endpoints against 3,448.

Process monitor keep-out
------------------------

The 300 um square at the north-east corner of the core, from x 2,224.8 to
2,524.8 um and y 2,221.26 to 2,521.26 um in die coordinates, is kept for the
qualification group's process monitor. It holds no standard cells, no rows and
no Metal1 to Metal5 shapes of this design. VDD and VSS straps of the core grid
on TopMetal1 and TopMetal2 cross it.

Power
-----

The loads were measured by ``make load-comparison`` on the final database of
run D at the slow corner (1.08 V, 125 C), from simulations of the final
netlist with extracted parasitics (power notes, Loads). The pads' power is
drawn mostly from IOVDD.

.. list-table::
   :header-rows: 1

   * - load
     - core (mW)
     - of which SRAMs (mW)
     - pads (mW)
   * - BIST on all eleven macros
     - 48.4
     - 26.1
     - 11.1
   * - back-to-back cells at the line rate
     - 30.5
     - 7.2
     - 41.3
   * - scan shift at 20 MHz
     - 17.9
     - 8.7
     - 10.3

BIST is the heaviest load on the core supply, 48.4 mW or about 45 mA at
1.08 V. Traffic is the heaviest for the pads, because the cell bus drives its
5 pF loads at the line rate. The fast corner was not analysed; its power is
higher.

Sign-off's drop analysis of the same database, at 60.6 mW of core power (more
than 1.25 times the BIST core power) and fed only at the eight core supply
pads, found 4.80 mV on VDD and 4.29 mV on VSS, 0.44% and 0.40% of 1.08 V
against the limit of 2% (21.6 mV) a rail. No grid segment carries more than a
fifth of its current limit in the technology LEF (power notes, Supply current
density). The 2% limit is the die's alone; drop in the package and the board
comes on top of it.

What must not change
--------------------

* The pad order and pin numbers. The BSDL's pin map, the scan pins
  (``line_data_i[7:0]`` in, ``cell_data_o[7:0]`` out) and the placement of the
  line and cell units beside their buses all follow it.
* The supply bonding: all four VDD and four VSS pads, which are the only feed
  points of the core grid in the drop analysis.
* The output load: at most 5 pF on every output, the load at which every
  output was timed.
* The keep-out: nothing but the process monitor is placed there.

The IDCODE manufacturer field (bits 11:1) is zero until the integrator assigns
one. It is the ``DEVICE_ID`` parameter of the TAP in the RTL, and the BSDL
must change with it; ``scripts/bsdl_check.py`` compares the two.

Bring-up
--------

#. Release ``rst_n_i`` and wait for STATUS.DATAPATH_READY and
   STATUS.LINE_READY. STATUS.INIT_BUSY is high during the initialization
   pass.
#. Load the contracts (0x2000 + c) of the connections in use, with bit 60 set.
#. Load each connection's entry into a hash way (0x1000 + 0x200 w + h_w(key))
   with WRITE, which generates the check bits. The hash rows are at the end of
   the interface document. Place a key in the first way whose entry is free.
   If all its entries are taken, search breadth-first for the shortest chain of
   moves, each taking an entry to another of its ways, that ends at a free
   entry, and write the chain from that end, so that every moved entry is in
   its new way before its old entry is overwritten. The search finds a place
   whenever the set fits at all (interface, Lookup). Random sets of 1,024
   keys needed chains of up to three moves at 3 ways (6,000 sets tried), one
   move at most at 4 and 5 ways and none at 6 ways (1,000 sets or more each).
   At 3 ways one move alone left keys unplaced in 981 of 1,000 sets. The sets
   that are sure to fit needed one move at most, in key order or random order.
#. Start the line. STATUS shows SYNC once the header found in HUNT and the six
   after it are correct.

Counters can be read at any time; reads are ordered with cells, so two reads of
the passed counter bracket exactly the cells policed between them.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into
``build/views``, with a manifest of file, corner or mode, SHA-256 and the
database's commit:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``crossbill_upc.gds``
     - layout with seal ring and fill
   * - ``crossbill_upc.v``, ``crossbill_upc_power.v``
     - final netlist, without and with supply pins
   * - ``crossbill_upc.lef``
     - abstract of the die with its pins and obstructions
   * - ``crossbill_upc_{slow,typ,fast}.lib``
     - timing model of each corner, written with only that corner loaded and no
       driving cell on the clock pads; the arcs include the 5% derates
   * - ``crossbill_upc_{slow,typ,fast}.spef``
     - parasitics of each corner
   * - ``crossbill_upc_{func,shift,capture,bist,jtag}.sdc``
     - constraints of each mode, readable with no other file

The Liberty models carry the supply pads as plain input pins, and the forwarded
cell_clk is left out of their constraints; its arcs are those of
``cell_clk_o`` against ``line_clk_i``.
