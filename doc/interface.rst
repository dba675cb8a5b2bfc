External Interface Datasheet
============================

1. Design
---------

The node meets the outside world through one unit, host_if. Its particle bus
connects the node's particle processor at 100 MHz and 1.8 V. The processor
loads the four charge planes over it, and unloads the potential planes after
the timestep. The machine's timestep start pulse arrives on its own pin. The
board controller reaches the registers over a QSPI slave at up to 5 MHz, and
through the same registers it loads the influence table and rewrites the
primary image in the configuration flash.

The particle bus runs on bus_clk, and its clock pin pb_clk is sent from
bus_forward_clk, a copy of bus_clk 0.625 ns earlier. The QSPI slave,
registers and flash bridge run on ctrl_clk (50 MHz). Everything toward the
node core runs on core_clk (120 MHz). host_if makes every crossing between
these domains itself, and meets the node core with the signals of the
Reciprocal-Space FFT Node Specification, section 6.3.

Every crossing that carries words (charges, unload requests, potential words,
influence-table writes and the register snapshots) is an asynchronous FIFO
with Gray pointers. A reset on either side of a FIFO is passed to the other
side as a request and acknowledge handshake. Both sides stop, the side that
was reset keeps its pointer until the other side holds with its own pointer
cleared, and only then clears its own. No stale word is read after a reset of
one side, and neither side samples a pointer while it jumps.

2. Pins
-------

The pins of host_if are listed below. Sites and banks are given in Pins and
Clocks, section 5.2. All pins except the flash pins use LVCMOS18, and the
flash pins use LVCMOS33 on bank 8.

===============  =========  =========  ==============================================================
Pin              Direction  Standard   Function
===============  =========  =========  ==============================================================
pb_clk           out        LVCMOS18   bus_forward_clk forwarded inverted through an ODDRX1F
pb_data[35:0]    inout      LVCMOS18   load and request words in, potential words out
pb_write         in         LVCMOS18   load word on pb_data
pb_read          in         LVCMOS18   unload request on pb_data
pb_first         in         LVCMOS18   first word of a plane, with pb_write
pb_valid         out        LVCMOS18   potential word on pb_data
pb_done          out        LVCMOS18   potential of the last timestep complete
pb_abort         out        LVCMOS18   last timestep aborted or core reset, charges lost
start_in         in         LVCMOS18   timestep start pulse, asynchronous
qspi_sclk        in         LVCMOS18   QSPI clock from the board controller
qspi_cs_n        in         LVCMOS18   QSPI select, active low
qspi_io[3:0]     inout      LVCMOS18   QSPI data, four lines
flash_cs_n       out        LVCMOS33   configuration flash select
flash_mosi       out        LVCMOS33   configuration flash data in
flash_miso       in         LVCMOS33   configuration flash data out
===============  =========  =========  ==============================================================

The flash clock leaves on the dedicated MCLK pin through the USRMCLK
primitive and has no port of its own. The LPF sets MASTER_SPI_PORT=DISABLE
in its SYSCONFIG line, so that the flash pins become user I/O after
configuration, and the constraint check refuses an LPF without it.

3. Particle Bus
---------------

3.1 Clocking
~~~~~~~~~~~~

The processor runs from pb_clk. It launches pb_write, pb_read, pb_first and
pb_data on the rising edge of pb_clk, and samples pb_valid, pb_data, pb_done
and pb_abort on the same edge. pb_clk is bus_forward_clk inverted, so the
node's outputs change half a cycle less 0.625 ns before the processor samples
them. Below, a cycle
is one period of pb_clk, counted at the processor.

Every cycle carries at most one word. pb_write and pb_read must never be high
in the same cycle, and such a cycle is ignored and counted in BUS_ERRORS.

3.2 Load
~~~~~~~~

A plane is loaded as N x N consecutive words with pb_write high, in address
order y * N + x (N = 64 on the full node). The first word of a plane has
pb_first high and carries the plane number and the charge exponent as well
as the charge at address 0. The word formats are listed below.

=============  =========  =====================================================
Word           Bits       Field
=============  =========  =====================================================
first          [35:34]    plane l
first          [33:26]    charge exponent Eq(l), two's complement
first          [25:18]    reserved, 0
first          [17:0]     charge at address 0
following      [35:18]    reserved, 0
following      [17:0]     charge at the next address
=============  =========  =====================================================

The words may come in every cycle, with any number of idle cycles between
them. The node takes up to one word per core_clk cycle, faster than the bus
delivers them, so no flow control is needed. This relies on the node core
keeping load_ready high while it is idle. A word that finds the 16-word
crossing full is dropped and counted in LOAD_DROPPED [31:16].

A plane is complete when its last word (address N x N - 1) has been written.
charges_valid rises when all four planes have been completed since the last
start, abort or core reset. A new first word of plane l abandons any plane
in progress and marks plane l incomplete until its last word, and
charges_valid falls when that plane was complete. A word without pb_first
that follows no open plane, or follows a completed plane, is dropped and
counted in LOAD_DROPPED [15:0]. Every start pulse, accepted or refused, also
closes a plane in progress, and the words without pb_first that follow are
dropped and counted in LOAD_DROPPED [15:0].

The cycle-by-cycle view of the start of a load is given below.

=======  ========  ========  ========  ==========================================
Cycle    pb_write  pb_first  pb_read   pb_data
=======  ========  ========  ========  ==========================================
0        1         1         0         {l, Eq(l), 8'h00, q(l, 0)}
1        1         0         0         {18'h0, q(l, 1)}
2        0         0         0         don't care, idle cycle
3        1         0         0         {18'h0, q(l, 2)}
...      1         0         0         ...
=======  ========  ========  ========  ==========================================

A full load of the 16,384 charges of a node takes 16,384 cycles, 164 us at
100 MHz.

3.3 Unload
~~~~~~~~~~

An unload is one request word with pb_read high, followed by the
responses. The request names a linear start index i = l * N * N + y * N + x
and a count, and the node returns count words in index order, wrapping from
the last word of plane 3 to the first word of plane 0. The request and
response formats are listed below.

=============  =========  =====================================================
Word           Bits       Field
=============  =========  =====================================================
request        [35:30]    reserved, 0
request        [29:16]    count - 1 (0 to 16,383)
request        [15:14]    reserved, 0
request        [13:0]     start index i
response       [35:28]    0
response       [27:26]    plane l of the word
response       [25:18]    potential exponent Ep(l), two's complement
response       [17:0]     potential mantissa aligned to Ep(l)
=============  =========  =====================================================

The processor stops driving pb_data from the cycle after the request. The
node drives pb_data only in cycles where pb_valid is high, and the processor
takes a response in every cycle where it samples pb_valid high. From the
request until it has taken count responses, the processor must not raise
pb_write or pb_read. Words that arrive in that time are ignored and counted
in BUS_ERRORS, so that two requests can never overlap on the bus. The
processor may drive pb_data again from the cycle after the last response.

On an idle node the first response comes in cycle 19 or 20 after the
request. The node then sends up to one word per cycle, with gaps set by the
credit of its response crossing, so 1,024 words take about 1,480 cycles
(14.8 us, 0.69 words a cycle) and 16,384 words 22,767 to 23,422 cycles.
These figures are from the reduced machine's and the full-size node's
testbenches (runs/sim-reduced, run BY, and runs/sim-full, run BH). The
cycle-by-cycle view of an unload of three words is given below.

=======  ========  ========  =============================================
Cycle    pb_read   pb_valid  pb_data
=======  ========  ========  =============================================
0        1         0         request, driven by the processor
1        0         0         released
20       0         1         response i
21       0         0         not driven
22       0         1         response i + 1
23       0         1         response i + 2
24       0         0         free, the processor may drive again
=======  ========  ========  =============================================

3.4 Start, done and abort
~~~~~~~~~~~~~~~~~~~~~~~~~

pb_done and pb_abort are levels. pb_done rises when the node core reports
done and falls at the next accepted start, abort or core reset. pb_abort
rises at an abort and at a core reset, because both leave the plane banks
without valid charges, and falls at the next accepted start. pb_abort is
therefore high after power-up until the first timestep starts. Both pins
are low while the bus domain is in reset, and follow the node again within
three cycles after it.

A start counts as accepted only when the node core takes it, which the
interface knows one core_clk cycle after the start pulse, when the core
has not reported the start refused. A refused start changes neither pin.
This matters when a node enters RECOVER just before its start, for example
on a larger epoch heard from a neighbor: the core refuses the start that
meets its abort while charges_valid is still high, and pb_abort stays high.

The sequence of one timestep, seen from the processor, is listed below.

========================================  ========  =========  ===================
Step                                      pb_done   pb_abort   charges_valid
========================================  ========  =========  ===================
power-up or core reset                    0         1          0
all four planes loaded                    0         1          1
start pulse accepted                      0         0          0
timestep done                             1         0          0
unload of the potential, reload           1         0          0, then 1
next start pulse accepted                 0         0          0
timestep aborted                          0         1          0
========================================  ========  =========  ===================

3.5 Timing budget
~~~~~~~~~~~~~~~~~

The inbound path is a round trip. bus_forward_clk leaves on pb_clk, reaches
the processor, and the processor's outputs travel back and are captured on
bus_clk two cycles after the bus_clk edge that starts the cycle in which
pb_clk rose. The window for the capture edge is set by the spread of the
processor's clock-to-output time, so this datasheet states limits for it,
and the lead of bus_forward_clk on bus_clk is chosen for those limits. The
figures used are listed below. Figures marked assumed must be confirmed
against the board, the processor's data sheet and the ECP5 data sheet.

=========================================================  =====  =====  =============================
Figure                                                     Min    Max    Source
=========================================================  =====  =====  =============================
bus_forward_clk edge to pb_clk pin (t_fwd)                 2.20   2.75   assumed, I/O logic register
bus_clk edge to pb_data and pb_valid pins (t_out)          2.20   2.75   assumed equal to t_fwd
board flight, each way (t_fl)                              0.90   1.10   assumed
processor clock to output (t_co)                           1.50   8.00   limit required of the processor
pb_data pin to capture register, with setup (t_in)         1.25   1.56   assumed, I/O logic register
PLL jitter, taken from every margin (t_jit)                       0.25   assumed
processor setup time (t_su)                                       2.00   assumed
processor hold time (t_h)                                         1.00   assumed
=========================================================  =====  =====  =============================

All times are in ns from the bus_clk edge that starts cycle k, with a
period T = 10 ns and a lead L of bus_forward_clk on bus_clk. t_fwd is
counted from the bus_forward_clk edge. The processor's clock edge reaches it
at T/2 - L + t_fwd + t_fl, which is between 7.475 and 8.225 ns at
L = 0.625 ns. The word it launches is at the capture register no later than
8.225 + 8.00 + 1.10 + 1.56 = 18.885 ns. The word of the next cycle changes
the capture register's input no earlier than
10 + 7.475 + 1.50 + 0.90 + 1.25 = 21.125 ns. The capture edge, at 2T, must
fall between the two with 0.5 ns and t_jit to spare on each side, so L must
lie between 0.26 and 1.00 ns. L is set to 0.625 ns (22.5 degrees, three
steps of 208.3 ps of the core PLL), near the middle of that range.

The outbound path has about half a cycle on each side. Data reach the
processor between t_out + t_fl = 3.10 ns and 3.85 ns, and its clock edge
between 7.475 and 8.225 ns, so the lead moves 0.625 ns of margin from setup
to hold. The margins of both paths after t_jit are listed below.

========  =================  ================
Path      Setup margin (ns)  Hold margin (ns)
========  =================  ================
inbound   0.865              0.875
outbound  1.375              3.625
========  =================  ================

With these board and device figures the processor's clock-to-output spread
may be at most 7.24 ns wide. The earlier assumption of 2 to 10 ns is 8 ns
wide and left a window of 0.74 ns with nothing for jitter, so it cannot be
met at any lead. A capture clock sent by the processor with its words would
take t_fwd, t_fl and t_co out of the window, but it needs another clock pin
on the top banks and a crossing FIFO into bus_clk. The output limits give
the margin without either, so they are used.

Every particle-bus register sits in the I/O logic of its own pin on bus_clk.
These are the capture registers of the 39 inbound pins, the data and
low-true enable registers of pb_data, and the registers of pb_valid, pb_done
and pb_abort. The ODDRX1F of pb_clk sits in its pin's I/O logic on
bus_forward_clk. The pad paths are therefore fixed by the device and do not
depend on placement. pb_data[35:28] are always driven low, so they have no
data register, and their pins follow the enable register alone. The response
word, the enable and pb_valid pass one fabric register before their pin
registers, so the response FIFO's logic and the wire to the pins take a
bus_clk cycle each.

nextpnr-ecp5 models only part of these paths. On the four routed seeds of
release run 49, as on seeds 1, 3 and 4 of release run 43 and seeds 1 and 3
of release runs 45 and 46 (runs/pnr-full), it gives the same figures on
every seed: 0.050 ns from each of the 39 inbound pads to its capture
register, the wire alone without the input buffer or the register's setup,
0.250 ns from bus_clk to each pb_data, pb_valid, pb_done and pb_abort pad
through the data register, 0.200 ns through the enable register, and 0.250
ns from bus_forward_clk to the pb_clk pad. The absolute values of t_fwd,
t_out and t_in above are therefore assumed. t_out is taken equal to t_fwd,
because the two leave through the same kind of register and output buffer.

scripts/pad_paths.py compares the routed pad paths of every seed with these
figures, and make pnr and make release-pnr fail when a seed does not pass.
The check fails when a bus register is not in its own pin's I/O logic or is
on another clock than bus_clk, when the ODDRX1F of pb_clk is not on
bus_forward_clk, when a routed pad-to-register path exceeds the t_in
maximum, or when a path to an output pad exceeds the routed pb_clk path by
more than the t_out maximum less the t_fwd maximum (0 ns above). A pin
without its pad or path and any SDF line that it cannot read fail as well.

scripts/check_constraints.py (make check-constraints) reads both tables,
takes T from the clock table of Pins and Clocks and L from the
FORWARD_LEAD_PS of gorget_top, rounded to the PLL's steps as clock_gen
rounds it, and recomputes the margins. It fails when a figure is missing,
when a margin is below 0.5 ns, or when a margin differs from the table
above.

Every bus register runs on bus_clk, and bus_forward_clk clocks only the
ODDRX1F of pb_clk, whose inputs are constants, so no data crosses between
the two clocks. The words cross into core_clk and ctrl_clk through the FIFOs
of section 1.

4. Start Pulse
--------------

start_in is asynchronous. It passes two flip-flops in core_clk, and its
rising edge makes one start pulse toward the node core, from a register of
its own, 3 to 4 core_clk cycles after the edge at the pin. The pulse must stay high for at least
25 ns and low for at least 25 ns before the next pulse, three core_clk
periods each, or it may be missed. The start pulses must reach every node
of the machine within 0.1 us of each other, because a node that starts
later than about 0.4 us after a neighbor adopts that neighbor's new epoch
first and refuses its own start (Torus Link Protocol, section 7.5). An edge that reaches the synchronizer
output while the core domain is in reset is ignored, and a level held high
across a reset does not make a new start.

The node core accepts a start only in READY (idle, every port up and no
larger epoch heard) with charges_valid high. Any other start, one in
RECOVER included, is refused by the node core and counted in START_REFUSED.
Every start pulse, accepted or refused, clears charges_valid, so the charges
must be loaded again before the next timestep. LATENCY holds the number of
core_clk cycles from the last accepted start pulse to its done pulse.

5. QSPI Registers
-----------------

5.1 Frames
~~~~~~~~~~

The slave samples qspi_sclk, qspi_cs_n and qspi_io through two flip-flops in
ctrl_clk and acts on each rising edge of SCLK that it sees. All four data
lines carry every field, four bits per SCLK rising edge, most significant
nibble first. SPI modes 0 and 3 both work, because only rising edges are
counted. A frame starts when CS_n falls and ends when CS_n rises. The two
frames are listed below.

=======  ============  ===================================================================
Frame    Rising edges  Content
=======  ============  ===================================================================
write    1 to 2        command 0x02
write    3 to 4        register address
write    5 to 12       first data word, then 8 edges for each further word
read     1 to 2        command 0x0B
read     3 to 4        register address
read     5 to 6        turnaround, the master releases qspi_io after edge 4
read     7 to 14       first data word, driven by the slave, then 8 edges per further word
=======  ============  ===================================================================

Every complete data word of a write frame is written to the addressed
register, and an incomplete word at the end of a frame is discarded. The
address does not advance within a frame, so a frame of several words writes
one register several times, which streams TABLE_DATA and FLASH_DATA. A read
frame returns the register again for each further word, and FLASH_DATA
returns its next flash word. A read word is taken from the register at edge
6 (and every 8 edges after) and is consumed only when the master clocks its
first nibble, so a frame that ends early never consumes a flash word. A
frame with any other command is ignored and counted in BUS_ERRORS.

5.2 Timing
~~~~~~~~~~

The slave's timing at its pins is listed below.

==============================================================  =========
Parameter                                                       Value
==============================================================  =========
SCLK frequency                                                  5 MHz max
SCLK high time, SCLK low time                                   80 ns min
qspi_io valid before an SCLK rising edge                        10 ns min
qspi_io held after an SCLK rising edge                          50 ns min
CS_n falling to the first SCLK rising edge                      50 ns min
CS_n high between frames                                        100 ns min
slave output change after an SCLK rising edge                   40 to 90 ns
slave releases qspi_io after CS_n rises                         100 ns max
==============================================================  =========

The slave changes its output 40 to 90 ns after each rising edge, so the
master samples every data nibble on the next rising edge with at least
110 ns of setup. At 5 MHz a streamed flash frame also gives the flash bridge
80 ctrl_clk cycles for each word, of which it needs 66.

5.3 Register map
~~~~~~~~~~~~~~~~

Registers are 32 bits wide, one to each address from 0x00 to 0xFF. The
registers are listed below. Reads of an unlisted address return 0 and writes
to it, or to a read-only register, are ignored. Bits that a register does
not list read 0, except CONTROL [3], which has no function and reads back as
written. Counters are 16 bits,
saturate at 0xFFFF and are cleared by a reset of the domain that counts
them. The CRC failure and PRBS error counts of the ports are also cleared by
the events given at the end of this section. Registers that come from the
core and bus domains are copied to ctrl_clk continuously and are less than
0.5 us old. Their reset values hold once the copy has refreshed after a
reset, within 0.5 us.

=======  ===============  ======  ==========  ==================================================================
Address  Name             Access  Reset       Meaning
=======  ===============  ======  ==========  ==================================================================
0x00     IDENTITY         RO      0x47500100  [31:16] 0x4750, [15:8] major version 1, [7:0] minor version 0
0x01     NODE_ID          RW      0x00000000  [3:0] node number n, passed to the node core while it is idle,
                                              cleared only by the power-up reset
0x02     CONTROL          RW      0x00000000  soft reset requests, held while set: [0] core, [1] bus,
                                              [2] control registers (cleared by its own reset, see below),
                                              [7:4] transmit of ports 3 to 0, [11:8] receive of ports 3 to 0
0x03     STATUS           RO      0x00000004  [0] busy, [1] charges_valid, [2] last timestep aborted or core
                                              reset, [3] last timestep done, [7:4] link up of ports 3 to 0,
                                              [8] flash busy, [9] flash read open, [10] flash program open,
                                              [11] flash read word ready, [12] last flash command refused,
                                              [13] exponent range error in the last timestep
                                              [14] golden image (a copy of IMAGE_SLOT [0])
0x04     ABORTS           RO      0x00000000  [15:0] entries into RECOVER, an adopted larger count included,
                                              and start pulses taken in RECOVER with charges loaded
0x05     START_REFUSED    RO      0x00000000  [15:0] start pulses refused by the node core
0x06     TABLE_REFUSED    RO      0x00000000  [15:0] table writes refused between start and done,
                                              [31:16] table writes refused at the crossing (crossing full
                                              or core in reset)
0x07     LOAD_DROPPED     RO      0x00000000  [15:0] load words dropped while busy or with no open plane,
                                              [31:16] load words and requests refused at the crossing
                                              (crossing full or core in reset)
0x08     BUS_ERRORS       RO      0x00000000  [15:0] bus words ignored (write with read, or during an unload),
                                              [31:16] QSPI frames with an unknown command
0x09     CRC_FAIL_01      RO      0x00000000  [15:0] crc_fail_count of port 0, [31:16] of port 1
0x0A     CRC_FAIL_23      RO      0x00000000  [15:0] crc_fail_count of port 2, [31:16] of port 3
0x0B     MONITOR_01       RO      0x00040000  [15:0] monitor_status of port 0, [31:16] of port 1, whose
                                              PORT fields read 0 in [3:2] and 1 in [19:18] (other fields live)
0x0C     MONITOR_23       RO      0x000C0008  [15:0] monitor_status of port 2, [31:16] of port 3, whose
                                              PORT fields read 2 in [3:2] and 3 in [19:18] (other fields live)
0x0D     EPOCH_LOW        RO      0x00000000  epoch [31:0], and copies epoch [39:32] into EPOCH_HIGH
0x0E     EPOCH_HIGH       RO      0x00000000  [7:0] epoch [39:32] as copied with the last EPOCH_LOW word read
0x0F     LATENCY          RO      0x00000000  core_clk cycles from the last accepted start to its done
0x10     TABLE_ADDRESS    RW      0x00000000  [14:0] table address of the next TABLE_DATA word
0x11     TABLE_DATA       WO      0x00000000  [18:0] table entry, or exponent in [7:0], written at TABLE_ADDRESS
0x12     TABLE_WRITES     RO      0x00000000  [15:0] table words taken into the crossing to the node core
0x13     EXPONENT_ERRORS  RO      0x00000000  [15:0] timesteps with an exponent out of range
0x18     FLASH_ADDRESS    RW      0x00000000  [23:0] flash byte address of the next command, [1:0] read back
                                              as written and ignored by the bridge
0x19     FLASH_COMMAND    WO      0x00000000  [2:0] 1 read, 2 program page, 3 erase 64 KiB sector, 4 close
0x1A     FLASH_DATA       RW      0x00000000  next program word when written, next flash word when read
0x1B     FLASH_POSITION   RO      0x00000000  [23:0] flash address the bridge will read or program next
0x1C     FLASH_ERRORS     RO      0x00000000  [15:0] program and erase commands refused outside the primary
                                              slot, [31:16] flash words and commands dropped
0x1D     IMAGE_ID         RO      build       [31:0] build identifier from the design sources of the commit,
                                              0 for a tree with uncommitted changes (section 7.3)
0x1E     IMAGE_SLOT       RO      slot        [0] 1 in the golden image, 0 in the primary (section 7.3)
0x20     TX_PHASE_RIGHT   RW      0x00000C00  phase steps of the right side PLL (ports 0 and 1): write [4:0]
                                              steps, read [4:0] steps written, [9:5] steps in the PLL,
                                              [10] settled, [11] transmit resets free to release,
                                              [15:12] losses of lock since the board reset, saturating at 15
0x21     TX_PHASE_LEFT    RW      0x00000C00  the same for the left side PLL (ports 2 and 3)
0x22     PRBS_CONTROL     RW      0x00000000  byte p for port p: [0] send PRBS, [1] check PRBS, [2] PRBS31
                                              when set, PRBS7 when clear, [3] write 1 to clear the port's
                                              PRBS error counts, reads 0
0x28+2p  PRBS_ERRORS_A    RO      0x00000000  port p: [15:0] PRBS errors of lane 0, [31:16] of lane 1
0x29+2p  PRBS_ERRORS_B    RO      0x00000000  port p: [15:0] PRBS errors of lane 2, [16] all three lanes
                                              locked
=======  ===============  ======  ==========  ==================================================================

The reset values of MONITOR_01 and MONITOR_23 are read only while a port's
transmit reset is held, and for a few cycles after a reset of the control
registers. Once the transmit reset ends, a training port reads [13] set and
cause 6 in [12:10] (MONITOR_01 0x38043800, MONITOR_23 0x380C3808), and [15]
as well when its receive clock is missing. pb_abort rises at the first count
of ABORTS after an accepted start or a done, and stays high through the
counts that follow.

A write that sets CONTROL [2] resets the control registers for 20 ctrl_clk
cycles, which clears the bit itself, while the links stay up. The next QSPI
frame must not start within 1 us of the write's last SCLK edge, because a
frame whose CS_n is low at the synchronizer output in the last cycle of the
reset is ignored until CS_n rises (section 8.2). NODE_ID keeps its value
through this reset, because only the power-up reset of the control domain
(ctrl_power_rst, from reset_n and the core PLL lock) clears it. A node whose
links stay up therefore goes on routing as itself, and the controller need
not write NODE_ID again.

STATUS [13] and EXPONENT_ERRORS report the exponent range rule of the
Reciprocal-Space FFT Node Specification, section 2.6. A timestep in which an
exponent sum left the 8-bit range still ends with done, but its potential has
no meaning. At that done STATUS [13] is set and EXPONENT_ERRORS counts one.
STATUS [13] is cleared by the next accepted start, an abort or a core reset,
and an aborted timestep is never counted.

TX_PHASE_RIGHT and TX_PHASE_LEFT are kept by the stepper of each side PLL,
which only the board reset pin resets, so a soft reset of the control
registers leaves them and their reset value is read once the PLL has locked.
Each step delays the side's 150 MHz transmit clock by 208.3 ps, and the
count wraps at 32. A write reads settled within 3 us. A write during a loss
of lock is kept and stepped once the PLL has locked again, and of two writes
less than 0.2 us apart the stepper may take only the second. The PRBS test takes
the port's link down while send or check is set. The PRBS error counts are
copied from the receive clock and are less than 1 us old, count a single bit
error three times, saturate at 0xFFFF, and are cleared by a write of [3] and
by the port's receive reset. Torus Link Port and I/O, sections 4.4, 4.5 and
11, gives the phase step, the PRBS test and the procedures that use them.

Every write of PRBS_CONTROL sets the mode bits of all four ports. A clear
must therefore repeat the mode of its port with [3] set, for example 0x0E
for a port that checks PRBS31, and write back the other three bytes as
they read. A clear written as [3] alone also clears check, which releases
the lanes and ends the test. A soft reset of the control registers clears
PRBS_CONTROL, which ends a running test, and it may clear the counts as
well. The counts must be read before such a reset.

The monitor_status and crc_fail_count of each port are read directly in
ctrl_clk, and their meaning is set in the Torus Link Protocol. A port's CRC
failure count returns to 0 after its receive reset, its transmit reset, a
loss of lock of its side PLL and a core reset, because each of these flushes
the port's receive link. The flush steps the count down by one each rx_clk
cycle, so CRC_FAIL reads the old count, a smaller one or 0, and reads 0
within the count times 6.67 ns plus 0.1 us while the port's receive clock
runs. A port whose neighbor sends no clock keeps its old count until the
clock returns. Failed checks during this countdown are not counted. A reset
of the control registers does not clear it.

Flash words and data are big-endian, so bits [31:24] are the byte at the
lowest address.

6. Influence-Table Load
-----------------------

The board controller writes the table through TABLE_ADDRESS and TABLE_DATA.
It writes the first address to TABLE_ADDRESS, then streams the entries to
TABLE_DATA, one 32-bit word each, in one frame or many. TABLE_ADDRESS
advances by one after every TABLE_DATA word, whether the word is taken or
refused, so the position in the stream is always known. The address format
is that of table_addr in the Reciprocal-Space FFT Node Specification,
section 6.3. Addresses 0x0000 to 0x3FFF hold the 16,384 entries of the
node's columns, entry ((kx - 4n) * N + ky) * N + kz, and addresses
0x4000 to 0x40FF hold the 256 column exponents Eg in bits [7:0].

A word passes a four-entry crossing and reaches the node core within 0.1 us
of its last nibble. The node core refuses and counts every word that reaches it
between an accepted start and done or abort (TABLE_REFUSED [15:0]). A word
that finds the crossing full, or the core domain in reset, is refused at the
crossing (TABLE_REFUSED [31:16]). A word that enters the crossing is counted
in TABLE_WRITES, also when the node core then refuses it, so the words taken
are TABLE_WRITES less TABLE_REFUSED [15:0]. This holds only while no core
reset has occurred since the last reset of the control registers, because a
core reset clears TABLE_REFUSED [15:0] and flushes any word still in the
crossing after TABLE_WRITES has counted it. A complete table of 16,640 words
takes 27 ms at 5 MHz. The controller should load it while STATUS.busy is low
and no start is due, and check TABLE_REFUSED afterwards. The table keeps its
contents through every reset, and only a reconfiguration clears it.

7. Flash Bridge and Boot
------------------------

7.1 Flash map
~~~~~~~~~~~~~

The configuration flash is a 128 Mbit SPI part. It holds the primary image,
which the device loads at power-up, the golden image, and a jump table in
the last page that sends the device to the golden image when the primary
fails. Its map is listed below.

===============  ==========  ==========  ============================================  ======================
Region           First       Last        Contents                                      Bridge access
===============  ==========  ==========  ============================================  ======================
primary slot     0x000000    0x7FFFFF    primary image from 0x000100                   read, program, erase
golden slot      0x800000    0xFFFEFF    golden image from 0x800100                    read only
jump page        0xFFFF00    0xFFFFFF    jump table to 0x800000                        read only
===============  ==========  ==========  ============================================  ======================

The primary slot is the range of host_flash (PRIMARY_BASE and PRIMARY_END),
and the flow takes its addresses from FLASH_MBIT, PRIMARY_ADDR and
GOLDEN_ADDR in flow/settings.mk. An uncompressed LFE5U-85F image without EBR
contents is 1,927,725 bytes, and each of the 208 EBR initialized adds 2,318
bytes, so no image exceeds 2.41 MB and either slot holds three. The
compressed primary image of the full-size design with its 196 EBR runs to
1,735,419 bytes from its preamble to DONE (runs/flash).

7.2 Boot and fallback
~~~~~~~~~~~~~~~~~~~~~

Both images are packed by ecppack with compression and a 62 MHz
configuration clock. Its --bootaddr option sets the multi-boot bit (bit 20
of control register 0) and the 8-bit BOOTADDR word, which names the next
image in 64 KiB units. Both images read the flash with fast-read (0x0B) on
one data line. A quad read is not used, because many flashes answer it only
while their quad-enable bit is set, and a primary packed for it would fail
on every boot of such a part. The flash's WP and HOLD inputs (IO2 and IO3)
must be pulled high on the board, since a single-line read leaves them
undriven. scripts/flash_image.py places each image after one blank page at
the base of its slot and writes the jump table. The settings of the images
are listed below.

============  ========  =========  ===========  =========  ==============================================
Image         Address   BOOTADDR   Multi-boot   SPI mode   Loaded
============  ========  =========  ===========  =========  ==============================================
primary       0x000000  0x80       set          fast-read  at power-up, and by PROGRAMN from the golden
golden        0x800000  0x00       set          fast-read  after a failed primary, and by PROGRAMN from the
                                                           primary
jump table    0xFFFF00  none       clear        none       after a failed primary, reads 0x800000 with 0x03
============  ========  =========  ===========  =========  ==============================================

At power-up the device reads the primary image from 0x000000. If the
primary fails to configure, for example after an update was cut short and a
frame CRC does not match, the configuration logic reads the jump table, a
58-byte bitstream holding only a JUMP command (0x7E) with the read opcode
0x03 and the address 0x800000, and loads the golden image. The bridge can
never erase or program the golden slot or the jump page, so the golden
image is always there to run, and it can rewrite the primary slot through
the same bridge.

A low pulse on PROGRAMN, or a refresh command, reconfigures the device from
the image that BOOTADDR of the running image names. A pulse while the
primary runs therefore loads the golden image, and a pulse while the golden
image runs loads the primary. The jump table bytes are those that
ecpmulti --golden writes, and the BOOTADDR behaviour is the one that
ecpmulti and ecppack encode. Both follow the Project Trellis tools, which
take them from the ECP5 and ECP5-5G sysCONFIG Usage Guide and the Dual Boot
and Multiple Boot Feature note for the LatticeECP3, LatticeECP2/M, ECP5 and
ECP5-5G families. Neither document was read beyond its title and
introduction, no simulation here runs the configuration logic, and no
device was used, so neither the fallback nor the PROGRAMN reload has been
shown for this design.

The flow does not use ecpmulti. The installed ecpmulti repacks every input
without compression or SPI mode command, and its --golden option ends with
std::out_of_range unless an --address is also given, which in turn needs a
third input image. The images that ecppack packs with --bootaddr carry the
same BOOTADDR and multi-boot settings as those ecpmulti writes.

7.3 Image identification
~~~~~~~~~~~~~~~~~~~~~~~~

Every image carries a build identifier and the slot it was packed for. The
registers that show them are listed below.

=======================  ==================================  ==================================
Register                 Primary image                       Golden image
=======================  ==================================  ==================================
IMAGE_ID (0x1D)          identifier of its own build         identifier of its own build
IMAGE_SLOT (0x1E) [0]    0                                   1
STATUS (0x03) [14]       0                                   1
IDENTITY (0x00)          version of its own build            version of its own build
=======================  ==================================  ==================================

IMAGE_ID names the design sources that were synthesized: rtl/,
constraints/, flow/, the Makefile and scripts/slot_marker.py, the files
that decide the netlist, its placement and the two configurations.
scripts/image_id.py takes the lines that `git ls-tree` prints for them in
the commit, one object name each, and keeps the first eight hex digits of
their SHA-1. Commits that differ only in records, tests or documents carry
the same IMAGE_ID and build the same image, so a routed seed's figures hold
for every such commit. `python3 scripts/image_id.py --commits ID` lists the
commits of the history that carry an identifier. A tree with uncommitted
changes in any design source gives 0x00000000, as does simulation, so an
image whose identifier is not 0 was built from the design sources that it
names. The identifier is set before place and route, so the primary and a
golden image packed from the same routed design carry the same IMAGE_ID.

The golden image is packed from the routed configuration of the primary (or
from a kept configuration named by GOLDEN) with one change. A LUT4 in the
register block (host.u_regs.image_slot_marker) has constant inputs and an
INIT of 0x0000, and drives IMAGE_SLOT [0] and STATUS [14]. scripts/slot_marker.py
finds its placed BEL in nextpnr's routed JSON, sets its 16 INIT bits to ones
in a copy of the textual configuration, and checks that no other line of the
configuration differs and that the primary's marker is still clear. Because
every bit of the INIT is equal, input swaps made by nextpnr cannot change
the LUT's output. No second place and route is needed, and the two images
have the same timing. make check-image proves on the synthesized register
block that IMAGE_SLOT and STATUS [14] read 0 with the primary's INIT and 1
with the golden INIT, and that IMAGE_ID reads the identifier passed to
synthesis.

The board controller reads IMAGE_SLOT and IMAGE_ID with two ordinary read
frames (command 0x0B, addresses 0x1E and 0x1D) at any time after DONE rises.
An image whose IMAGE_SLOT reads 1 after power-up shows that the primary
failed to configure and the device fell back to the golden image.

7.4 Commands
~~~~~~~~~~~~

The bridge drives the flash in SPI mode 0 at 25 MHz (ctrl_clk / 2) and
issues only the opcodes listed below. Its timing is given at the end of this
section.

=======  ===========  ===========================================================================
Value    Command      Sequence
=======  ===========  ===========================================================================
1        read         0x03 and FLASH_ADDRESS, then a new flash word 64 ctrl_clk cycles after each
                      FLASH_DATA read, open until close
2        program      0x06, then 0x02 and FLASH_ADDRESS, then one word for each FLASH_DATA write,
                      closed at the end of the page or at close, then 0x05 until WIP is 0
3        erase        0x06, then 0xD8 and FLASH_ADDRESS (64 KiB sector), then 0x05 until WIP is 0
4        close        ends an open read or program, or stops a status poll
=======  ===========  ===========================================================================

Program and erase are refused when FLASH_ADDRESS lies outside the primary
slot. A refused command leaves flash_cs_n high, sets STATUS [12] and counts
in FLASH_ERRORS [15:0]. A page program starts at a word address and ends at
the end of its 256-byte page, so a program that starts in the primary slot
never reaches the golden slot. A command written while the bridge is busy,
a FLASH_DATA word that finds no open page or a full buffer, and a FLASH_DATA
read that finds no word ready are dropped and counted in
FLASH_ERRORS [31:16]. A dropped read returns the last word that the bridge
fetched. After a close that follows the read of at least one word, this is
the word beyond the last one read, and FLASH_POSITION counts it. A close
before the first word of a read command has been fetched leaves the previous
word, and FLASH_POSITION at the command's address.

The bridge has no time-out. After a program or erase it polls the flash's
status register and keeps STATUS [8] set until WIP reads 0, however long
that takes. The expected and maximum program and erase times, and with them
the limit on a poll, come from the data sheet of the flash fitted to the
board. Close stops a poll and frees the bridge, but the program or erase
goes on inside the flash, so the controller must then wait out the flash's
maximum time before it issues the next command.

The bridge's registers run on ctrl_clk (period T = 20 ns). flash_cs_n falls
on a ctrl_clk edge and SCLK rises one cycle later. flash_mosi changes on the
edges where SCLK falls, so each bit is held for 2T from half a bit before
its rising edge. flash_miso is sampled on the edge where SCLK falls, a whole
bit after the flash launched the bit on the previous falling edge, because
SCLK leaves through USRMCLK, whose delay is larger than that of the other
flash pins. flash_cs_n rises on the ctrl_clk edge of the last SCLK falling
edge or later, except at a close of a read or a status poll, which raises it
at once and returns SCLK low on the same edge, so SCLK is low whenever
flash_cs_n falls. The figures of the budget are listed below. Every figure
is assumed, because the flash registers are fabric flip-flops that the flow
does not time against pins, and the flash and board are outside the design.
Board flight is included in the device figures.

==============================================================  ==========  =============
Figure                                                          Value (ns)  Source
==============================================================  ==========  =============
ctrl_clk edge to SCLK at the flash, through USRMCLK (t_ck)      3 to 12     assumed
ctrl_clk edge to flash_cs_n and flash_mosi at the flash (t_o)   2 to 8      assumed
flash_miso at the flash to its register, with setup (t_i)       1 to 8      assumed
flash CS_n setup to SCLK rising (t_slch)                        5 min       assumed flash
flash CS_n hold after SCLK rising (t_chsh)                      5 min       assumed flash
flash data setup to SCLK rising (t_dvch)                        2 min       assumed flash
flash data hold after SCLK rising (t_chdx)                      5 min       assumed flash
flash SCLK falling to output valid (t_clqv)                     7 max       assumed flash
flash output hold after SCLK falling (t_clqx)                   0 min       assumed flash
==============================================================  ==========  =============

The margins follow from these figures as listed below. Each is the worst
case of the minimum and maximum figures.

==============================  ====================================  ===========
Path                            Margin                                Value (ns)
==============================  ====================================  ===========
flash_cs_n setup                T + t_ck - t_o - t_slch               10
flash_cs_n hold                 T + t_o - t_ck - t_chsh               5
flash_mosi setup                T + t_ck - t_o - t_dvch               13
flash_mosi hold                 T + t_o - t_ck - t_chdx               5
flash_miso setup                2T - t_ck - t_clqv - t_i              13
flash_miso hold                 t_ck + t_clqx + t_i                   4
==============================  ====================================  ===========

The hold margins of flash_cs_n and flash_mosi shrink one for one with the
USRMCLK delay, so with the other figures as listed t_ck may be at most
17 ns.

7.5 Update procedure
~~~~~~~~~~~~~~~~~~~~

The bridge cannot write the golden slot or the jump page, so it cannot fill
a blank flash. A new board is programmed once with the whole flash image
(build/bitstream/gorget_top-flash.bin, 16 MiB) by a programmer outside the
design. From then on, the update below replaces only the primary image.

The board controller replaces the primary image with the bytes of a new
flash image (build/bitstream/gorget_top-flash.bin) from 0x000000 to the end
of its primary image, rounded up to a page, so the new image keeps its
place and its BOOTADDR. The golden slot and the jump page are never written.
The update runs in the order below, and every step ends by reading STATUS
[12] and FLASH_ERRORS, which must be unchanged.

1. Read IMAGE_SLOT, IMAGE_ID and FLASH_ERRORS, and keep them.
2. For every 64 KiB sector that the new image covers, write the sector
   address to FLASH_ADDRESS and 3 (erase) to FLASH_COMMAND, then poll
   STATUS [8] until it is low.
3. For every 256-byte page, write the page address to FLASH_ADDRESS and 2
   (program) to FLASH_COMMAND, stream the 64 words of the page to
   FLASH_DATA in one frame, and poll STATUS [8] until it is low.
4. Write 0x000000 to FLASH_ADDRESS and 1 (read) to FLASH_COMMAND, read one
   FLASH_DATA word for every word written, compare each with the file, and
   write 4 (close) to FLASH_COMMAND. A mismatch repeats the update from
   step 2, and the node keeps running the image it runs.
5. Reconfigure the node and read IMAGE_SLOT and IMAGE_ID, as below.

A node that runs the primary image loads the golden image on the first
PROGRAMN pulse, because the primary's BOOTADDR names it. The controller
therefore pulses PROGRAMN, waits for DONE, reads IMAGE_SLOT, and pulses
PROGRAMN a second time while IMAGE_SLOT reads 1. The board controller takes
the least PROGRAMN pulse width and the longest wait for DONE from the
device data sheet, and they are not given here. A node that already runs
the golden image loads the new primary on the first pulse. A power cycle
also loads the primary. The update has succeeded when IMAGE_SLOT reads 0 and
IMAGE_ID holds the identifier of the new build. If IMAGE_SLOT still reads 1
after a pulse from the golden image, the new primary failed to configure
and the device fell back through the jump table, so the controller repeats
the update from step 2.

A reconfiguration clears every register and the influence table, and the new
image starts both phase steppers at the count 0. The controller must
therefore write TX_PHASE_RIGHT, TX_PHASE_LEFT and NODE_ID and load the table
again before the next start pulse, as Torus Link Port and I/O, section 11.2,
describes. A node that reconfigures leaves the torus, and its neighbors flag
the running timestep and retrain as for a lost link.

7.6 Image check
~~~~~~~~~~~~~~~

scripts/check_flash.py reads the finished flash image, the flash lines of
flow/settings.mk, the primary slot of host_flash and the Trellis database.
It parses every image command by command, decompresses the frames, checks
every CRC16, and reads BOOTADDR from the frames of the EFB1_PICB1 tile. It
fails the image unless every rule below holds, and it fails when an input is
missing or a command is not understood. The rules follow the Project Trellis
tools and database, as section 7.2 states.

========================  ======================================================================
Item                      Rule
========================  ======================================================================
layout                    image is the whole flash, primary at 0, GOLDEN_ADDR above the primary
                          slot and on a 64 KiB boundary
preambles                 exactly one in the first 4 KiB, one within 4 KiB of GOLDEN_ADDR, one in
                          the jump page, and no other
primary and golden        IDCODE of the LFE5U-85F, every frame and CRC good, ISC_PROGRAM_DONE
                          reached, multi-boot bit set, BOOTADDR at the other image
read mode                 no quad read in either image or in the settings, and each image in the
                          SPI mode that SPI_MODE or GOLDEN_SPI_MODE asks
clock                     clock code of control register 0 as CONFIG_MHZ asks
extent                    primary ends inside its slot, golden ends below the jump page
jump table                one JUMP with read opcode 0x03 to GOLDEN_ADDR, then only 0xFF
blank flash               only 0xFF outside the images, apart from the .bit file headers
bitstream files           each image equal to the .bit file it was placed from
========================  ======================================================================

Before packing, make bitstream runs the slot marker check of section 7.3 on
the golden configuration. When the golden image comes from this tree's own
configuration, it then unpacks both bitstreams with ecpunpack and fails
unless they differ only in BOOTADDR and in the marker's INIT. When GOLDEN
names a kept configuration, the packed images are not compared.
make check-flash builds a counter design that carries the same marker, packs
it into both slots and runs the check on the good image, which must pass,
and on each case in tests/cases/flash, which must fail with its stated
message. It also compares the jump table with the one that ecpmulti --golden
writes for the same images, and refuses six bad marker patches (a second LUT
changed in the configuration and in the packed image, the marker left clear,
the marker set in the primary, the marker word missing, and a routed design
without the marker). The check cannot show that the device follows the jump
table, nor that the images configure and run.

8. Collisions and Resets
------------------------

8.1 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~

The outcome wherever two requests can meet on one address or resource is
listed below.

==============================================  =====================================================================
Case                                            Outcome
==============================================  =====================================================================
load during busy                                every load word that reaches the node core while busy is dropped and
                                                counted in LOAD_DROPPED [15:0], and the plane in progress is closed
load word and start in the same core cycle      the word waits one cycle and is then dropped and counted in
                                                LOAD_DROPPED [15:0], unless it is a first word and the start was
                                                refused, in which case it opens its plane
unload during busy                              the request waits until done or abort and is then served, so it
                                                returns the new potential, or after an abort words without meaning
unload with no done since the last start        served, but after power-up, a core reset or an abort the words are
                                                the banks' contents aligned to whatever row exponents the engines
                                                hold, so they have no meaning
table write during busy                         refused by the node core and counted in TABLE_REFUSED [15:0]
table write near a start                        the order is free, and a word is refused exactly when it reaches the
                                                node core after the start
start during busy                               refused by the node core and counted in START_REFUSED, with
                                                charges_valid already low
start without reload                            refused by the node core, counted in START_REFUSED
start in the cycle of an abort                  refused by the node core, which is in RECOVER, and counted in
                                                START_REFUSED, with pb_abort left high and pb_done low
two QSPI writes to one register                 frames are served in order and the later word wins, and the words of
                                                one frame are applied in order
QSPI read of EPOCH_LOW and EPOCH_HIGH           consistent when EPOCH_LOW is read first, because the read copies the
                                                high byte
pb_write and pb_read in one cycle               the cycle is ignored and counted in BUS_ERRORS [15:0]
bus word during an unload                       ignored and counted in BUS_ERRORS [15:0]
new first word during a plane load              the plane in progress is abandoned and stays incomplete
NODE_ID written during busy                     applied to the node core at the end of the timestep
NODE_ID reaching the core with a start pulse    held for that cycle, so the timestep runs with the old number
flash command while the bridge is busy          dropped and counted, except close
FLASH_ADDRESS written while a command runs      taken by the next command, while the running one goes on at
                                                FLASH_POSITION
TABLE_ADDRESS written between TABLE_DATA words  the next TABLE_DATA word goes to the new address
==============================================  =====================================================================

8.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

The effect of a reset of each domain alone is listed below. A reset that
lasts at least 19 cycles of its own clock, as the reset generator gives,
finishes the crossing handshake before it ends. The domain is then free in
the first cycle after its reset, and the other side of each crossing holds
for at most 5 of its own cycles longer.

========  ==========================================================  ===============================================================
Reset     Effect                                                      First access after the reset ends
========  ==========================================================  ===============================================================
core      The load, unload and table crossings are flushed on both    A start edge at the synchronizer output in the first cycle is
          sides. A running unload is cut and its missing words are    taken, and the node core refuses it because the charges are
          never sent. charges_valid falls, pb_abort rises, and the    invalid. Load words and requests that reach the bus side while
          core counters, LATENCY and the flags are cleared. The       the core is held are dropped and counted in LOAD_DROPPED [31:16].
          node's four links go down and retrain, so every other
          node aborts its epoch, even from idle after done.
bus       The pins go quiet (pb_valid, pb_done and pb_abort low,      A load word that reaches the decode in the first cycle, launched
          pb_data released) and the inputs are ignored. A running     by the processor three cycles earlier, is taken.
          unload is cut, the bus crossings are flushed and the bus
          counters cleared.
ctrl      The control-domain registers take their reset values,       A frame is decoded when CS_n at the synchronizer output is
          except NODE_ID, TX_PHASE_RIGHT and TX_PHASE_LEFT, so every  still high in the last cycle of the reset, so a CS_n that
          soft reset request falls. Registers copied from the core,   falls there in the first cycle is decoded. A frame whose CS_n
          bus and port domains read 0 until their copy refreshes,     is already low there in the last cycle, whether it fell
          then show those domains' values again. CRC_FAIL_01 and      before the reset or while the reset was held, is ignored
          CRC_FAIL_23 are not reset. A frame in progress is ignored   until CS_n rises, and the next frame is decoded.
          up to the next CS_n high. The flash bridge raises
          flash_cs_n, and a program or erase already started runs
          on inside the flash.
========  ==========================================================  ===============================================================

After a bus or core reset the processor sees no more responses to a cut
unload. It must stop waiting when pb_abort rises (core reset) or when it has
itself reset the bus, and request the words again.

9. Verification
---------------

The testbench in tests/host drives host_if with a particle processor model,
a QSPI master, an SPI flash model and a node core stand-in, and runs under
Icarus Verilog. The processor model runs on the delayed pb_clk and drives the
bus at the delays of section 3.5, once with every minimum and once with every
maximum. It checks that every word is captured exactly two bus_clk cycles
after the edge that launched it. The runner tests/host/run.sh lints the RTL
with Verilator and runs the testbench at both corners. It then runs 17
planted faults in the testbench and its models, and 60 single-line bugs
planted in copies of the RTL, each of which must be reported by its named
checks. With --full it adds six bugs in the flash path and the timestep
scenario at the full size (N = 64). Of the 101 checks of the testbench, 93
are named by at least one of these rows. No row reaches
pb_data_floats_from_configuration, reg_soft_reset_ctrl,
exponent_timestep_done, abort_refused_start_counted,
abort_refused_start_recovers, exponent_status_cleared or the two checks of
the unload after the bus reset sweep. exponent_status_cleared is not reached
because both the next start and the next done clear STATUS [13].

Two pin checks run through every scenario. In each bus_clk cycle in which
the processor does not drive, pb_data must be released while pb_valid is low
and driven while it is high, and SCLK must be low in the ctrl_clk cycles on
either side of every fall of flash_cs_n. The scenarios and their checks are
listed below.

==============  ===================================================================================
Scenario        Checks
==============  ===================================================================================
load            no unknown control output after reset, charges_valid low after three planes and
                high after four, every charge and exponent at the node core, capture cycle at
                the budget delays
timestep        pb_done, unload of all four planes with exponents, LATENCY and EPOCH against the
                node core, no response dropped, no exponent range error
refusals        start without reload, start during busy, load during busy, table write idle and
                during busy, TABLE_ADDRESS advance, NODE_ID held during busy and applied after
                done, unload during busy served after done
abort           pb_abort, ABORTS, STATUS, refused start after the abort, recovery after reload
exponent        timestep flagged by the node core: done, STATUS [13] and EXPONENT_ERRORS; an aborted
                timestep neither flagged nor counted; the next timestep clears STATUS [13]
registers       IDENTITY, last of two writes wins, soft reset outputs, port status, multi-word frames
flash           erase, page program, read back in two streamed frames, last primary sector
                allowed, golden program and erase refused and counted, golden slot untouched
flash_close     24 erases, each stopped by a close 3.00 to 3.69 us after the erase frame in
                30 ns steps, then a read: opcode 0x03 and address at the flash, both words
                read back, at least one close on an edge where SCLK would rise
reset_bus       bus reset in mid-unload, load word in the first cycle after the reset, recovery,
                25 bus resets 30 to 294 cycles into an unload with pb_data and pb_valid released
                in each first cycle, at least one meeting a word in the fabric stage, recovery
reset_core      core reset in mid-unload after a complete load, charges_valid and pb_abort after it,
                start in the first cycle after the reset, recovery
reset_ctrl      ctrl reset in mid-frame, frame in the first cycle after the reset, frames with CS_n
                low before the reset or falling while it is held ignored (no register strobe,
                qspi_io never driven) and the next frame decoded, crossings recover, NODE_ID kept
                through a CONTROL [2] soft reset and cleared by the power-up reset
==============  ===================================================================================

The lead of bus_forward_clk was checked against the budget by a planted
fault that sets it to 2.5 ns (90 degrees), which the capture check reports
at the minimum corner. Two planted processors drive outside the output limits, with
t_co of 0.2 ns at the minimum corner and 9.5 ns at the maximum. With the
first the next word reaches the capture register 0.175 ns before the capture
edge, and with the second the word itself arrives 0.385 ns after it. The
capture check reports both. The testbench runs
with N = 16, and at N = 64 for the timestep scenario only. It does not model
PLL jitter, the pads or the routed delays. The routed pad paths of every
release seed are checked by scripts/pad_paths.py (section 3.5).

The frames across a ctrl reset hold the reset for 20 cycles. CS_n is either
low from before the reset, cut after the address or in the slave's answer,
or falls at the synchronizer output in the last or in the eleventh cycle of
the reset. The tail of each frame is a whole write of NODE_ID or read of
IDENTITY, so a slave that decodes it writes the register or drives qspi_io.
CS_n that falls in the last cycle is one cycle ahead of the frame of the
first cycle, which must be decoded, and a copy of the slave with a third
synchronizer stage decodes it and is reported.

Two further testbenches run under Verilator from tests/host/read_back.sh,
which run.sh calls. tb_unload_count joins host_if to the node's core_stores
with the node idle, loads four planes and requests count 1,281 and then
count 16,384 from start index 5, at N = 16 and at N = 64. Every word must
come back once and in index order, wrapping from the last word of plane 3 to
the first word of plane 0, and no word may follow the last. A reload of
plane 0 and an unload across the wrap must then be taken, with BUS_ERRORS
[15:0] and LOAD_DROPPED at 0. tb_epoch_read reads EPOCH_LOW and then
EPOCH_HIGH with the QSPI master of tb/bfm while the epoch moves from
0x01FFFFFFFF to 0x0200000000. The change is placed after each of the 14
SCLK rising edges of the EPOCH_LOW frame, and after CS_n falls, in steps of
20 ns, and every pair read must be one of the two counts.
