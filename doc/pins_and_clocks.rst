Pins and Clocks
===============

1. Design
---------

The node runs from one 100 MHz reference clock. A core PLL makes the core,
particle-bus, control and forwarded bus clocks, and one PLL on each side of
the device makes the 300 MHz edge clock and the 150 MHz fabric clock of the
two torus ports on that side. Each receive direction makes its own 300 MHz
edge clock and 150 MHz fabric clock from its forwarded clock pin. Every clock
domain except the forwarded bus clock has its own reset, which is asserted
without a clock and released through a synchronizer in its own domain. The
forwarded bus clock needs none, because it clocks only the ODDRX1F of pb_clk,
whose inputs are constants. The core, bus, control and
transmit resets add a 16-cycle hold before they release (section 3), and
each port has its own transmit reset.

The torus links take the left and right banks at 2.5 V. The particle bus,
QSPI, reset, start and reference clock take the two top banks at 1.8 V. The
configuration flash stays on the dedicated pins of bank 8.

2. Clocks
---------

2.1 PLL settings
~~~~~~~~~~~~~~~~

The divider settings are those that ecppll gives for the frequencies below.
Both PLLs run their VCO at 600 MHz and feed back from CLKOP. Output phase is
set in eighths of a VCO cycle (208 ps).

===========  ========  =========  ==========  ======  ======  ===========  ==========
PLL          CLKI_DIV  CLKFB_DIV  Output      Div     CPHASE  FPHASE       Frequency
===========  ========  =========  ==========  ======  ======  ===========  ==========
core         5         6          CLKOP       5       2       0            120 MHz
core                              CLKOS       6       2       0            100 MHz
core                              CLKOS2      12      2       0            50 MHz
core                              CLKOS3      6       7       5            100 MHz
tx right     1         3          CLKOP       2       1       0            300 MHz
tx right                          CLKOS       4       2       2            150 MHz
tx left      1         3          CLKOP       2       1       0            300 MHz
tx left                           CLKOS       4       2       2            150 MHz
===========  ========  =========  ==========  ======  ======  ===========  ==========

The transmit CLKOS is set 1.25 VCO cycles (2.08 ns) after CLKOP, so that
each ECLK edge follows the SCLK edge by 1.25 ns, as the ODDRX2F budget of
Torus Link Port and I/O, section 4.3, asks. A register can delay it further
in dynamic steps of 208 ps, as section 4.4 of that document describes. The
CLKOS3 row is for the default FORWARD_LEAD_PS of 625, which makes
bus_forward_clk lead bus_clk by 3 steps (22.5 degrees). A PLL output can
only be delayed, so the lead is set as a delay of 48 - 3 = 45 steps, one
bus_clk cycle less the lead. The parameter is rounded to the nearest step,
so that steps = 48 - FORWARD_LEAD_PS / 208.3, CPHASE = 2 + steps / 8 and
FPHASE = steps mod 8. The value comes from the particle-bus timing budget of
the interface document.

2.2 Clock table
~~~~~~~~~~~~~~~

Every clock of the design is listed below. The constraint column names the
LPF FREQUENCY object of each clock, and the report column names the net under
which nextpnr reports its timing, or none where it reports no frequency.
The edge clocks clock no fabric register, ref_clk clocks only the phase
steppers of the two transmit PLLs, and bus_forward_clk clocks only the
ODDRX1F of pb_clk, whose inputs are constants.

===============  =======  ==========================  =======================  =====================  ===================================
Clock            MHz      Source                      Constraint               Report                 Drives
===============  =======  ==========================  =======================  =====================  ===================================
ref_clk          100.000  pin A6, oscillator          PORT ref_clk             ref_clk$TRELLIS_IO_IN  the three PLLs, phase steppers
core_clk         120.000  core PLL CLKOP              NET core_clk             core_clk               engines, stores, router, port cores
bus_clk          100.000  core PLL CLKOS              NET bus_clk              bus_clk                particle bus and its pin registers
ctrl_clk         50.000   core PLL CLKOS2             NET ctrl_clk             ctrl_clk               QSPI, registers, monitors, flash
bus_forward_clk  100.000  core PLL CLKOS3             NET bus_forward_clk      none                   pb_clk ODDRX1F
tx_eclk_r        300.000  right PLL CLKOP, ECLKSYNCB  NET tx_eclk_r            none                   ODDRX2F of ports 0 and 1
tx_clk_r         150.000  right PLL CLKOS             NET tx_clk_r             port_tx_clk[0]         transmit logic of ports 0 and 1
tx_eclk_l        300.000  left PLL CLKOP, ECLKSYNCB   NET tx_eclk_l            none                   ODDRX2F of ports 2 and 3
tx_clk_l         150.000  left PLL CLKOS              NET tx_clk_l             port_tx_clk[2]         transmit logic of ports 2 and 3
rx_eclk0         300.000  pin link_rx_clk[0]          PORT link_rx_clk[0]      none                   IDDRX2F of port 0
rx_eclk1         300.000  pin link_rx_clk[1]          PORT link_rx_clk[1]      none                   IDDRX2F of port 1
rx_eclk2         300.000  pin link_rx_clk[2]          PORT link_rx_clk[2]      none                   IDDRX2F of port 2
rx_eclk3         300.000  pin link_rx_clk[3]          PORT link_rx_clk[3]      none                   IDDRX2F of port 3
rx_clk0          150.000  CLKDIVF of rx_eclk0         NET port[0].link.rx_clk  port[0].link.rx_clk    receive logic of port 0
rx_clk1          150.000  CLKDIVF of rx_eclk1         NET port[1].link.rx_clk  port[1].link.rx_clk    receive logic of port 1
rx_clk2          150.000  CLKDIVF of rx_eclk2         NET port[2].link.rx_clk  port[2].link.rx_clk    receive logic of port 2
rx_clk3          150.000  CLKDIVF of rx_eclk3         NET port[3].link.rx_clk  port[3].link.rx_clk    receive logic of port 3
===============  =======  ==========================  =======================  =====================  ===================================

nextpnr carries a clock on more than one net where it buffers an edge clock
or names a net after the block it enters. The nets of each such clock are
listed below, and a name ending in * stands for every net that begins with
it.

=========  =====================================================================
Clock      Nets
=========  =====================================================================
tx_eclk_r  port[0].link.transmitter.eclk*, port[1].link.transmitter.eclk*
tx_eclk_l  port[2].link.transmitter.eclk*, port[3].link.transmitter.eclk*
rx_eclk0   link_rx_clk[0], port[0].link.receiver.rx_eclk*
rx_eclk1   link_rx_clk[1], port[1].link.receiver.rx_eclk*
rx_eclk2   link_rx_clk[2], port[2].link.receiver.rx_eclk*
rx_eclk3   link_rx_clk[3], port[3].link.receiver.rx_eclk*
=========  =====================================================================

2.3 Clock networks
~~~~~~~~~~~~~~~~~~

The network that carries each clock is listed below, as nextpnr placed them
in seed 2 of release run 6 (c60dc7a, runs/pnr-full). In that run CLKOS3 of
the core PLL was the capture clock bus_capture_clk, and bus_forward_clk now
takes the same output and network. Every fabric clock
leaves its source through a DCCA onto one of the 16 primary clock networks,
and every edge clock runs on the ECLK of the bank that its IOLOGIC sits in.
The design uses 11 primary networks, the tenth and eleventh for
bus_forward_clk and core_rst, 8 of the 10 ECLKSYNCB, and all 4 CLKDIVF.

===============  ============================================  ==========================================
Clock            Path from the source                          Network
===============  ============================================  ==========================================
ref_clk          pin A6 to the core PLL input                  dedicated PLL input (ULC_GPLL1T_IN)
ref_clk          pin A6 to the two transmit PLLs               fabric routing, 4.8 ns left, 9.0 ns right
core_clk         core PLL CLKOP, DCCA                          primary
bus_clk          core PLL CLKOS, DCCA                          primary
ctrl_clk         core PLL CLKOS2, DCCA                         primary
bus_forward_clk  core PLL CLKOS3, DCCA                         primary
tx_eclk_r        right PLL CLKOP, ECLKSYNCB of each port       bank 3 ECLK0 (port 0), ECLK1 (port 1)
tx_eclk_l        left PLL CLKOP, ECLKSYNCB of each port        bank 6 ECLK0 (port 2), ECLK1 (port 3)
tx_clk_r         right PLL CLKOS, DCCA                         primary
tx_clk_l         left PLL CLKOS, DCCA                          primary
rx_eclk0         pin J20, ECLKSYNCB                            bank 2 ECLK0
rx_eclk1         pin J19, ECLKSYNCB                            bank 2 ECLK1
rx_eclk2         pin G3, ECLKSYNCB                             bank 7 ECLK0
rx_eclk3         pin F2, ECLKSYNCB                             bank 7 ECLK1
rx_clk0          CLKDIVF of rx_eclk0 (divide by 2), DCCA       primary
rx_clk1          CLKDIVF of rx_eclk1 (divide by 2), DCCA       primary
rx_clk2          CLKDIVF of rx_eclk2 (divide by 2), DCCA       primary
rx_clk3          CLKDIVF of rx_eclk3 (divide by 2), DCCA       primary
===============  ============================================  ==========================================

ref_clk reaches the transmit PLLs through general routing, because only the
core PLL sits beside its dedicated input pin. The delays are those of the
routed SDF. The routing adds jitter to the reference of both transmit PLLs,
which no budget of the design accounts for.

3. Resets
---------

The core, bus, control and transmit resets come from reset_gen. Each is
asserted asynchronously and released through a three-stage synchronizer in
its own domain, then held for 16 more cycles. A soft request from the
registers is a ctrl_clk level. It is synchronized by two flip-flops and
asserts the reset on the next edges. The reset is released on the 19th edge
after the request falls, which is two synchronizer edges, 16 edges of the
hold count and the edge that releases it. The reset of each domain is
listed below.

===============  =========  =============================================  ==========================================
Reset            Clock      Asserted by                                    Notes
===============  =========  =============================================  ==========================================
core_rst         core_clk   reset_n low, core PLL unlocked, soft_rst_core  carried on a primary network (DCCA)
bus_rst          bus_clk    reset_n low, core PLL unlocked, soft_rst_bus
ctrl_rst         ctrl_clk   reset_n low, core PLL unlocked, soft_rst_ctrl  the reset clears its own request, so a
                                                                           soft reset lasts 20 cycles
ctrl_power_rst   ctrl_clk   reset_n low, core PLL unlocked                 resets rx_rst_req and NODE_ID only, so the
                                                                           links stay up and the node keeps its
                                                                           number through a soft reset of ctrl_clk
ctrl_pin_rst     ctrl_clk   reset_n low                                    phase register port of each transmit PLL
                                                                           and its status copy, so phase writes
                                                                           survive a soft reset of ctrl_clk
                                                                           (tx_pll, three-stage synchronizer only)
tx_rst[p]        tx_clk_r   reset_n low, right PLL unlocked or its phase   ports 0 and 1, one reset each
                            steps not yet applied, soft_rst_port_tx[p]
tx_rst[p]        tx_clk_l   reset_n low, left PLL unlocked or its phase    ports 2 and 3, one reset each
                            steps not yet applied, soft_rst_port_tx[p]
ref_rst          ref_clk    reset_n low                                    phase stepper of each transmit PLL,
                                                                           which also holds the PLL in reset
                                                                           (tx_pll, three-stage synchronizer only)
rx_rst_req[p]    ctrl_clk   ctrl_power_rst, soft_rst_port_rx[p]            registered level, the request of rx_rst[p]
rx_rst[p]        rx_clk<p>  rx_rst_req[p]                                  asserted at once and released on the
                                                                           third rx_clk<p> edge after the request
                                                                           falls, so it holds while the clock is
                                                                           absent (link_reset_sync)
===============  =========  =============================================  ==========================================

core_rst leaves its reset generator through a DCCA and is carried on a
global network, because it reaches the registers of the whole node core and
of the core side of every port and of the register block. It uses one of the
16 primary clock networks. The core PLL has no reset in use (RST tied low),
and a transmit PLL is reset only by its own phase stepper, so a loss of lock
reaches the domains only through the reset generators above. The effect of a reset of one domain alone is given in the Torus Link
Protocol, section 9. bus_forward_clk has no reset, because it clocks only
the ODDRX1F of pb_clk, whose inputs are constants. A testbench must drive reset_n low after time zero, not
from an initial value, so that the asynchronous reset sees an edge.

4. Clock Crossings
------------------

4.1 Crossing list
~~~~~~~~~~~~~~~~~

Every crossing between two clock domains is listed below. The bound is the
largest routed delay allowed from the launching flip-flop to the first
synchronizer flip-flop, including clock-to-out and setup. It is the shorter
of the two clock periods, so a Gray-coded count never moves by more than one
step between its bits and a request never overtakes the data it qualifies.
Reset inputs are bounded
like data, although the rx_rst_req row reaches only the asynchronous reset
of each port's receive reset synchronizer, which needs no bound.

==================================  ==================================  ======================================  ==========================================  ==========
From                                To                                  Signals                                 Synchronizer                                Bound (ns)
==================================  ==================================  ======================================  ==========================================  ==========
ctrl_clk                            core_clk                            soft_rst_core, node number, table       two flip-flops (reset_gen), Gray-pointer    8.333
                                                                        writes, reset handshake                 FIFO, snapshot FIFO, handshake (host_if)
core_clk                            ctrl_clk                            status, epoch, counters                 snapshot FIFO (host_if)                     8.333
ctrl_clk                            bus_clk                             soft_rst_bus, snapshot read pointer,    two flip-flops (reset_gen), snapshot        10.000
                                                                        reset handshake                         FIFO (host_if)
bus_clk                             ctrl_clk                            bus status                              snapshot FIFO (host_if)                     10.000
bus_clk                             core_clk                            charge words, unload requests           Gray-pointer FIFO (host_if)                 8.333
core_clk                            bus_clk                             potential words, done and abort flags   Gray-pointer FIFO, two flip-flops           8.333
                                                                                                                (host_if)
ctrl_clk                            tx_clk_r, tx_clk_l                  soft_rst_port_tx, receive clock bad     two flip-flops (reset_gen), two             6.667
                                                                                                                flip-flops and a third register
                                                                                                                (torus_port)
core_clk                            tx_clk_r, tx_clk_l                  transmit frames, freed slots, epoch     Gray-pointer FIFO, Gray count, request      6.667
                                                                        and abort, reset handshake              and acknowledge (torus_port)
tx_clk_r, tx_clk_l                  core_clk                            released count, link status, reset      Gray count, request and acknowledge         6.667
                                                                        handshake                               (torus_port)
rx_clk0, rx_clk1, rx_clk2, rx_clk3  core_clk                            receive frames, link status             Gray-pointer FIFO, handshake (torus_port)   6.667
core_clk                            rx_clk0, rx_clk1, rx_clk2, rx_clk3  read pointer, reset handshake           Gray pointer, handshake (torus_port)        6.667
rx_clk0, rx_clk1                    tx_clk_r                            receive state bundle                    request and acknowledge (torus_port)        6.667
rx_clk2, rx_clk3                    tx_clk_l                            receive state bundle                    request and acknowledge (torus_port)        6.667
tx_clk_r                            rx_clk0, rx_clk1                    training level, realign count, bundle   request and acknowledge (torus_port)        6.667
                                                                        acknowledge, reset handshake
tx_clk_l                            rx_clk2, rx_clk3                    training level, realign count, bundle   request and acknowledge (torus_port)        6.667
                                                                        acknowledge, reset handshake
rx_clk0, rx_clk1, rx_clk2, rx_clk3  ctrl_clk                            clock monitor count, failed checks      Gray counter, two flip-flops (torus_port)   6.667
tx_clk_r, tx_clk_l                  ctrl_clk                            link state                              request and acknowledge (torus_port)        6.667
ctrl_clk                            rx_clk0, rx_clk1, rx_clk2, rx_clk3  rx_rst_req                              reset synchronizer (torus_port)             6.667
ctrl_clk                            ref_clk                             transmit phase writes                   request and acknowledge (tx_pll)            10.000
ref_clk                             ctrl_clk                            stepper status, bundle acknowledge      request and acknowledge (tx_pll)            10.000
ref_clk                             tx_clk_r, tx_clk_l                  transmit lock with the steps applied    reset synchronizer (reset_gen)              6.667
ctrl_clk                            tx_clk_r, tx_clk_l                  PRBS send settings                      request and acknowledge (torus_port)        6.667
tx_clk_r, tx_clk_l                  ctrl_clk                            PRBS bundle acknowledge                 two flip-flops (torus_port)                 6.667
ctrl_clk                            rx_clk0, rx_clk1, rx_clk2, rx_clk3  PRBS check settings, count of clears    request and acknowledge (torus_port)        6.667
rx_clk0, rx_clk1, rx_clk2, rx_clk3  ctrl_clk                            PRBS error counts, lanes locked         request and acknowledge (torus_port)        6.667
==================================  ==================================  ======================================  ==========================================  ==========

4.2 Routed delays
~~~~~~~~~~~~~~~~~

scripts/crossing_delays.py reads the SDF of a routed seed and finds every
path that starts at a flip-flop, EBR or multiplier output of one clock and
ends at a register input of another. The delay of a path is its
clock-to-out, routing and logic delay in the SDF max column plus the setup
time of the input, without clock insertion delay. The script fails when a
pair of clocks in the table has no path, when a path joins two clocks that
no row lists, when a delay exceeds its bound, and on any SDF line that it
does not understand. make crossings runs it on the committed seed, and
make check-crossings shows it passing a clean case and refusing six bad
ones. Words that a FIFO holds in distributed RAM cross inside the memory
cell, which has no arc in the SDF. They are covered by the Gray pointer that
releases them, which reaches the reader two of its clock cycles after the
write.

The worst routed delay of every pair of clocks on the committed seed 3 of
release run 49 (`make release` on a194c65) is listed below, as make
crossings found it and scripts/crossing_table.py wrote it (runs/pnr-full,
run 49). That seed meets every clock and hold. Every pair is within its
bound, and the smallest slack is 1.519 ns, from ref_clk to tx_clk_r, the
right PLL's ready register into the asynchronous reset of port 1's
transmit reset synchronizer. Seed 1 of release run 50, which also meets
every clock, gave 1.020 ns on the same pair.

================  ================  =========  ==========  ==========
From              To                Endpoints  Worst (ns)  Bound (ns)
================  ================  =========  ==========  ==========
bus_clk           core_clk                 18       1.122       8.333
bus_clk           ctrl_clk                  4       1.178      10.000
core_clk          bus_clk                  20       1.559       8.333
core_clk          ctrl_clk                 13       1.197       8.333
core_clk          rx_clk0                   7       1.459       6.667
core_clk          rx_clk1                   7       1.127       6.667
core_clk          rx_clk2                   7       1.136       6.667
core_clk          rx_clk3                   7       1.178       6.667
core_clk          tx_clk_l                112       1.587       6.667
core_clk          tx_clk_r                112       1.427       6.667
ctrl_clk          bus_clk                   5       1.444      10.000
ctrl_clk          core_clk                 14       2.372       8.333
ctrl_clk          ref_clk                  18       1.848      10.000
ctrl_clk          rx_clk0                   9       1.622       6.667
ctrl_clk          rx_clk1                   9       1.363       6.667
ctrl_clk          rx_clk2                   9       3.785       6.667
ctrl_clk          rx_clk3                   9       1.624       6.667
ctrl_clk          tx_clk_l                 12       1.926       6.667
ctrl_clk          tx_clk_r                 12       1.906       6.667
ref_clk           ctrl_clk                 36       1.379      10.000
ref_clk           tx_clk_l                 19       3.985       6.667
ref_clk           tx_clk_r                 19       5.148       6.667
rx_clk0           core_clk                 59       1.406       6.667
rx_clk0           ctrl_clk                 77       1.629       6.667
rx_clk0           tx_clk_r                 40       1.645       6.667
rx_clk1           core_clk                 59       1.431       6.667
rx_clk1           ctrl_clk                 77       2.088       6.667
rx_clk1           tx_clk_r                 40       1.214       6.667
rx_clk2           core_clk                 59       1.862       6.667
rx_clk2           ctrl_clk                 77       2.463       6.667
rx_clk2           tx_clk_l                 40       1.449       6.667
rx_clk3           core_clk                 59       1.419       6.667
rx_clk3           ctrl_clk                 77       1.631       6.667
rx_clk3           tx_clk_l                 40       1.555       6.667
tx_clk_l          core_clk                 20       1.486       6.667
tx_clk_l          ctrl_clk                 26       1.518       6.667
tx_clk_l          rx_clk2                   7       1.580       6.667
tx_clk_l          rx_clk3                   7       1.379       6.667
tx_clk_r          core_clk                 20       1.128       6.667
tx_clk_r          ctrl_clk                 26       1.614       6.667
tx_clk_r          rx_clk0                   7       1.669       6.667
tx_clk_r          rx_clk1                   7       1.224       6.667
================  ================  =========  ==========  ==========

5. Pins and Banks
-----------------

5.1 Banks
~~~~~~~~~

The bank voltages are listed below. Bank 8 follows the configuration flash,
which is assumed to be a 3.3 V part.

====  ======  =====  ===========================================
Bank  Edge    VCCIO  Use
====  ======  =====  ===========================================
0     top     1.8 V  reference clock, reset, start, particle bus
1     top     1.8 V  particle bus, QSPI
2     right   2.5 V  receive pairs of ports 0 (+x) and 1 (+y)
3     right   2.5 V  transmit pairs of ports 0 and 1
6     left    2.5 V  transmit pairs of ports 2 (-y) and 3 (-x)
7     left    2.5 V  receive pairs of ports 2 and 3
8     bottom  3.3 V  configuration flash
====  ======  =====  ===========================================

5.2 Pin table
~~~~~~~~~~~~~

Every top-level port is listed below with its ball, bank and I/O standard.
LVDS ports name the true pin of the pair, and the complement pin is taken
with it. The pins of bank 8 are the dedicated master SPI pins, which stay
usable after configuration, and the flash clock leaves through USRMCLK. The
16 receive pairs use the 100 ohm on-chip termination (DIFFRESISTOR=100).
reset_n and qspi_cs_n are pulled up and start_in is pulled down
(PULLMODE), and no other port sets a pull mode.

================  ====  ====  ========  ===============================================
Port              Site  Bank  Standard  Use
================  ====  ====  ========  ===============================================
ref_clk           A6    0     LVCMOS18  reference clock, core PLL input (ULC_GPLL1T_IN)
reset_n           B6    0     LVCMOS18  board reset (ULC_GPLL1C_IN)
start_in          E6    0     LVCMOS18  timestep start
pb_write          D6    0     LVCMOS18  particle bus write
pb_read           E7    0     LVCMOS18  particle bus read
pb_first          D7    0     LVCMOS18  particle bus first word
pb_valid          C6    0     LVCMOS18  particle bus read data valid
pb_done           C7    0     LVCMOS18  timestep done
pb_abort          E8    0     LVCMOS18  timestep aborted
pb_clk            A10   0     LVCMOS18  forwarded bus_forward_clk (PCLKT0_1)
pb_data[0]        D8    0     LVCMOS18  particle bus data
pb_data[1]        C8    0     LVCMOS18  particle bus data
pb_data[2]        B8    0     LVCMOS18  particle bus data
pb_data[3]        A7    0     LVCMOS18  particle bus data
pb_data[4]        A8    0     LVCMOS18  particle bus data
pb_data[5]        D9    0     LVCMOS18  particle bus data
pb_data[6]        E9    0     LVCMOS18  particle bus data
pb_data[7]        C9    0     LVCMOS18  particle bus data
pb_data[8]        D10   0     LVCMOS18  particle bus data
pb_data[9]        E10   0     LVCMOS18  particle bus data
pb_data[10]       B9    0     LVCMOS18  particle bus data
pb_data[11]       C10   0     LVCMOS18  particle bus data
pb_data[12]       A9    0     LVCMOS18  particle bus data (GR_PCLK0_1)
pb_data[13]       B10   0     LVCMOS18  particle bus data (GR_PCLK0_0)
pb_data[14]       A11   0     LVCMOS18  particle bus data (PCLKC0_1)
pb_data[15]       B11   0     LVCMOS18  particle bus data (PCLKT0_0)
pb_data[16]       C11   0     LVCMOS18  particle bus data (PCLKC0_0)
pb_data[17]       A12   1     LVCMOS18  particle bus data
pb_data[18]       A13   1     LVCMOS18  particle bus data
pb_data[19]       B13   1     LVCMOS18  particle bus data
pb_data[20]       C13   1     LVCMOS18  particle bus data
pb_data[21]       D13   1     LVCMOS18  particle bus data
pb_data[22]       E13   1     LVCMOS18  particle bus data
pb_data[23]       A14   1     LVCMOS18  particle bus data
pb_data[24]       C14   1     LVCMOS18  particle bus data
pb_data[25]       D14   1     LVCMOS18  particle bus data
pb_data[26]       E14   1     LVCMOS18  particle bus data
pb_data[27]       A15   1     LVCMOS18  particle bus data
pb_data[28]       B15   1     LVCMOS18  particle bus data
pb_data[29]       C15   1     LVCMOS18  particle bus data
pb_data[30]       D15   1     LVCMOS18  particle bus data
pb_data[31]       E15   1     LVCMOS18  particle bus data
pb_data[32]       A16   1     LVCMOS18  particle bus data
pb_data[33]       B16   1     LVCMOS18  particle bus data
pb_data[34]       C16   1     LVCMOS18  particle bus data
pb_data[35]       D16   1     LVCMOS18  particle bus data
qspi_sclk         D11   1     LVCMOS18  QSPI clock (PCLKT1_1)
qspi_cs_n         E11   1     LVCMOS18  QSPI select (PCLKC1_1)
qspi_io[0]        B12   1     LVCMOS18  QSPI data (PCLKT1_0)
qspi_io[1]        C12   1     LVCMOS18  QSPI data (PCLKC1_0)
qspi_io[2]        D12   1     LVCMOS18  QSPI data (GR_PCLK1_0)
qspi_io[3]        E12   1     LVCMOS18  QSPI data (GR_PCLK1_1)
flash_cs_n        R2    8     LVCMOS33  flash select (CSSPIN)
flash_mosi        W2    8     LVCMOS33  flash data out (MOSI)
flash_miso        V2    8     LVCMOS33  flash data in (MISO)
link_tx_clk[0]    L20   3     LVDS      port 0 transmit clock, N on M20 (PCLKT3_1)
link_tx_data[0]   L16   3     LVDS      port 0 transmit lane 0, N on L17 (GR_PCLK3_0)
link_tx_data[1]   N16   3     LVDS      port 0 transmit lane 1, N on M17
link_tx_data[2]   N17   3     LVDS      port 0 transmit lane 2, N on P16
link_rx_clk[0]    J20   2     LVDS      port 0 receive clock, N on K20 (PCLKT2_0)
link_rx_data[0]   E18   2     LVDS      port 0 receive lane 0, N on F18
link_rx_data[1]   G16   2     LVDS      port 0 receive lane 1, N on H16
link_rx_data[2]   J17   2     LVDS      port 0 receive lane 2, N on J16
link_tx_clk[1]    U18   3     LVDS      port 1 transmit clock, N on U17
link_tx_data[3]   N19   3     LVDS      port 1 transmit lane 0, N on N20
link_tx_data[4]   P20   3     LVDS      port 1 transmit lane 1, N on R20
link_tx_data[5]   T19   3     LVDS      port 1 transmit lane 2, N on R18
link_rx_clk[1]    J19   2     LVDS      port 1 receive clock, N on K19 (PCLKT2_1)
link_rx_data[3]   C20   2     LVDS      port 1 receive lane 0, N on D19
link_rx_data[4]   F20   2     LVDS      port 1 receive lane 1, N on G20
link_rx_data[5]   J18   2     LVDS      port 1 receive lane 2, N on K18 (GR_PCLK2_0)
link_tx_clk[2]    G2    6     LVDS      port 2 transmit clock, N on F1 (PCLKT6_1)
link_tx_data[6]   J4    6     LVDS      port 2 transmit lane 0, N on J5 (GR_PCLK6_0)
link_tx_data[7]   K2    6     LVDS      port 2 transmit lane 1, N on J1
link_tx_data[8]   K4    6     LVDS      port 2 transmit lane 2, N on K5
link_rx_clk[2]    G3    7     LVDS      port 2 receive clock, N on F3 (PCLKT7_1)
link_rx_data[6]   A2    7     LVDS      port 2 receive lane 0, N on B1
link_rx_data[7]   D2    7     LVDS      port 2 receive lane 1, N on E1
link_rx_data[8]   H5    7     LVDS      port 2 receive lane 2, N on H3 (GR_PCLK7_0)
link_tx_clk[3]    P1    6     LVDS      port 3 transmit clock, N on P2
link_tx_data[9]   M4    6     LVDS      port 3 transmit lane 0, N on N5
link_tx_data[10]  N3    6     LVDS      port 3 transmit lane 1, N on M3
link_tx_data[11]  N2    6     LVDS      port 3 transmit lane 2, N on M1
link_rx_clk[3]    F2    7     LVDS      port 3 receive clock, N on E2 (PCLKT7_0)
link_rx_data[9]   A3    7     LVDS      port 3 receive lane 0, N on B3
link_rx_data[10]  C3    7     LVDS      port 3 receive lane 1, N on D3
link_rx_data[11]  E5    7     LVDS      port 3 receive lane 2, N on F5
================  ====  ====  ========  ===============================================

The device's own configuration pins (PROGRAMN, INITN, DONE, CFG_0 to CFG_2
and MCLK) are not ports of the design, and their balls are fixed by the
package. The board controller drives PROGRAMN and watches DONE to reload an
image (External Interface Datasheet, section 7.5). Bank 8 also holds D2/IO2
on Y2 and D3/IO3 on W1, which only a quad read would use. Both images read
with fast-read, so the design leaves these two balls unused, and the board
must pull the flash's WP and HOLD inputs high. The design sets no pull mode
on the two balls, so the pull-ups must hold against whatever default the
tools give unused pins.

6. Floorplan
------------

6.1 Clock sources
~~~~~~~~~~~~~~~~~

The three PLLs are fixed by BEL attributes in clock_gen and tx_pll, as listed
below. Each transmit PLL sits beside its side's transmit bank. ref_clk enters
the core PLL on its dedicated input pin and reaches the transmit PLLs through
general routing (section 2.3).

===========  ==================  ===========  ==========================================
PLL          BEL                 Corner       Drives
===========  ==================  ===========  ==========================================
core         X1/Y4/EHXPLL_UL     upper left   core_clk, bus_clk, ctrl_clk, bus_forward_clk
tx right     X124/Y94/EHXPLL_LR  lower right  tx_eclk_r and tx_clk_r, ports 0 and 1
tx left      X2/Y94/EHXPLL_LL    lower left   tx_eclk_l and tx_clk_l, ports 2 and 3
===========  ==================  ===========  ==========================================

The receive pairs of both ports of a side share one bank and the transmit
pairs share the other, as listed below. The two receive edge clocks of a side
then take ECLK0 and ECLK1 of one bank and reach the side's CLKDIV0 and
CLKDIV1, whatever order nextpnr promotes them in. With one port per bank,
nextpnr 0.11.1 gave every transmit clock ECLK0 and every receive clock ECLK1,
so the second receive divider of a side could not be reached and packing
failed. This departs from the Reciprocal-Space FFT Node Architecture,
section 6, which puts the two receive clocks of a side in different banks.

======  ======  ==============  ================================  ===================
Side    Bank    Pairs           Forwarded clock inputs            Edge clocks
======  ======  ==============  ================================  ===================
right   2       receive 0, 1    J20 (PCLKT2_0), J19 (PCLKT2_1)    receive 0 and 1
right   3       transmit 0, 1   none                              transmit 0 and 1
left    6       transmit 2, 3   none                              transmit 2 and 3
left    7       receive 2, 3    G3 (PCLKT7_1), F2 (PCLKT7_0)      receive 2 and 3
======  ======  ==============  ================================  ===================

6.2 Port regions
~~~~~~~~~~~~~~~~

The pre-place script flow/floorplan.py, passed to nextpnr through PLACER in
flow/settings.mk together with the static placer (--placer static), holds
the logic of each port's receive and transmit clock domains in a rectangle
beside its own pins. A rectangle starts at the pins, reaches 20 columns into
the fabric and extends 6 rows beyond the first and last lane pin of its
group. The receive clock pins are left out of the row span, because they
drive only the edge clock. The rectangles are listed below in nextpnr's grid
coordinates, as the script printed them on the netlist of e75f720
(runs/floorplan). They depend only on the pin sites, which have not changed
since.

==========  ========  ========  ========================================================
Region      Columns   Rows      Holds
==========  ========  ========  ========================================================
port0_rx    106..125  8..26     port 0 receiver and receive_link, flops on rx_clk0
port0_tx    106..125  41..62    port 0 transmitter, transmit_link, clock_bad synchronizer
                                and transmit reset, flops on tx_clk_r
port1_rx    106..125  29..47    port 1 receiver and receive_link, flops on rx_clk1
port1_tx    106..125  77..94    port 1 transmitter, transmit_link, clock_bad synchronizer
                                and transmit reset, flops on tx_clk_r
port2_rx    1..20     29..47    port 2 receiver and receive_link, flops on rx_clk2
port2_tx    1..20     41..62    port 2 transmitter, transmit_link, clock_bad synchronizer
                                and transmit reset, flops on tx_clk_l
port3_rx    1..20     8..26     port 3 receiver and receive_link, flops on rx_clk3
port3_tx    1..20     77..94    port 3 transmitter, transmit_link, clock_bad synchronizer
                                and transmit reset, flops on tx_clk_l
==========  ========  ========  ========================================================

A region takes the flops of its block on its own clock and the block's
combinational cells. A transmit region also takes the clock_bad synchronizer
with its third register, which feeds the training decision of transmit_link,
and the port's transmit reset generator (port_reset[p].tx_reset), which
resets the gearing cells at the pins. The receive and replay buffers, every
other crossing of the port, and the port's core_clk and ctrl_clk logic stay
free, so that an EBR and its read register can sit between the port and the
core. The script stops nextpnr when it finds fewer than eight pin groups,
pins of one group on both edges, or a region without flops. The engines,
stores, router and register block have no placement constraints.

6.3 Placement
~~~~~~~~~~~~~

The picture below shows the fill of every tile after placement of the
committed seed 3 of release run 49 (a194c65, runs/pnr-full), drawn from
nextpnr's placed SVG by flow/svg_density_png.py. A grey tile has no used
site, and a tile runs from red to yellow as it fills. The logic is spread
evenly from edge to edge at 75% of the TRELLIS_COMB sites, so the port
regions do not stand out from the engines and stores around them.

.. image:: ../runs/pnr-full/placement-run49.png
   :alt: Tile fill after placement, seed 3 of release run 49

7. Hold Timing
--------------

7.1 Check
~~~~~~~~~

Every place and route of the release writes the SDF of the routed design
(``build/pnr/seed<N>.sdf``), and ``scripts/hold_check.py`` checks hold on it
into ``seed<N>-hold.txt``. nextpnr-ecp5 0.11.1 also analyses hold after
routing, but it prints only violations, as errors that fail the run, and no
slack. The SDF check is the project's own analysis and gives the slack of
every clock, with the delay model of section 7.2.

Every register input that has a hold check in the SDF is checked: flip-flop
data, enable and reset inputs, EBR and multiplier inputs, distributed-RAM
writes and the SCLK inputs of the IOLOGIC. Each one is checked against every
register that reaches it through routing and logic from the same clock or a
related clock. The clock of a register is traced from its clock pin through
DCCA, ECLKSYNCB, edge clock buffers and CLKDIVF back to a PLL output or an
input pin. Two clocks are related when they lead back to the same PLL or the
same pin. The four core PLL clocks are therefore related to each other, as
are the two clocks of each transmit side and the two clocks of each receive
port. Paths between unrelated clocks are the crossings of section 4. They are
listed with their least arrival and are not counted as hold violations.
The full chip passes with a worst slack of 314 ps, on a distributed-RAM
write address in the min corner (runs/hold), and every routed seed of
release runs 37, 38 and 43 passes with the same slack. The routed seeds 1
to 3 of release run 49 pass with 314 ps, and seed 4, which misses core_clk,
with 394 ps.

7.2 Delay model
~~~~~~~~~~~~~~~

The check analyses the three corners below. A corner takes the launch clock,
the data path, the capture clock and the hold requirement from the SDF
columns given in the table, and the part of the clock tree common to both
registers counts once.

==========  =========================================  ===========  =======
Corner      Cell arcs (clock-to-out, logic, DCCA)      Net arcs     Hold
==========  =========================================  ===========  =======
min         minimum                                    minimum      minimum
max         maximum                                    maximum      maximum
nets max    minimum                                    maximum      maximum
==========  =========================================  ===========  =======

The nets max corner follows the model of nextpnr's own hold report. On a
probe of 2,048 registers whose clock is routed in fabric
(``make check-hold-nextpnr``), both find 51 violations with the same ten
worst slacks (runs/hold). nextpnr derives the delay between two related
clocks in its own way, so the two can still differ on paths between clocks.

The SDF gives 0 ps on every net from a DCCA or an edge clock buffer to a
clock pin, and it has no arc through ECLKSYNCB, edge clock buffers, CLKDIVF
or a PLL. These count as zero delay. Registers on one primary clock therefore
see no skew, and the check compares the shortest data path with the hold
requirement. The min-corner slack is then the skew that the primary network
may add between two registers before hold fails, and the project has no data
sheet figure to compare it with. The nets from a PLL to its DCCA and
ECLKSYNCB, and from a clock pin to its ECLKSYNCB, carry their SDF delays.
Edges of related clocks are taken as coincident, which is the tightest hold
relation that any phase or frequency ratio can give. bus_forward_clk
clocks only the ODDRX1F of pb_clk, whose inputs are constants, so it ends no
checked path. No clock uncertainty is added unless
``--uncertainty`` is given.

7.3 Pass criterion and limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seed passes when no checked path has negative slack in any corner. The
check also fails on any SDF construct outside the subset that nextpnr
writes, on an empty or truncated file, on a register input whose clock pin
is undriven, on a combinational loop and on a design in which no path was
checked. ``make check-hold`` shows it passing a clean case and refusing a
violation, an unparsed construct, a truncated file and an empty file.

The SDF has no check between ECLK and SCLK inside IDDRX2F and ODDRX2F. The
report lists the clock arrival at both pins of every IOLOGIC, but the
transfer is not checked and rests on the budget of Torus Link Port and I/O,
section 4.3. Paths from input pads carry no input delay in the SDF and are
counted but not checked. The routed particle-bus pad paths are compared
with the interface budget by scripts/pad_paths.py.
