Torus Link Port and I/O
=======================

1. Design
---------

The torus port (``torus_port``) joins one neighbor link to the node core. Its
transmit side serializes 36-bit words onto three LVDS lanes and a forwarded
clock with ODDRX2F, and its receive side captures the partner's lanes with
DELAYF and IDDRX2F on an edge clock taken from the partner's forwarded clock.
Between the pins and the router streams the port runs the link protocol of
the Torus Link Protocol document: training, framing with CRC-32, go-back-N
retry, credits, epoch and abort frames, and the link monitors.

The port spans the six clock domains listed below. Every crossing between
them is a Gray-coded count, a request and acknowledge bundle, a two-clock
EBR or a flag on two flip-flops. Every crossing between the transmit,
receive and core domains is reset from both sides (section 5). The CRC
failure count and the clock monitor's count reach ctrl_clk as Gray-coded
counts without a reset, and the clock monitor's flag reaches tx_clk on two
flip-flops without a reset.

==================  =========  =================================================================
Domain              Clock      Logic
==================  =========  =================================================================
transmit edge       300 MHz    ODDRX2F shift registers, through the port's own ECLKSYNCB
transmit fabric     150 MHz    word sequencer, training handshake, scheduler, replay reads, CRC
receive edge        300 MHz    IDDRX2F capture, ECLKSYNCB from the forwarded clock pin
receive fabric      150 MHz    eye sweep, bit slip, deskew, frame checks, receive buffer writes
core_clk            120 MHz    router streams, replay buffer writes, receive buffer reads
ctrl_clk            50 MHz     clock monitor, status toward the registers, PRBS settings and counts
==================  =========  =================================================================

The replay buffer (core_clk write, transmit read) and the receive buffer
(receive write, core_clk read) are one EBR each, so a port uses two of the
three EBR that the Reciprocal-Space FFT Node Architecture, section 3, allows.

2. Port List
------------

The parameters and ports of ``torus_port`` are listed below. Directions are
seen from the port. Resets are active high. The frame streams follow the
Reciprocal-Space FFT Node Specification, section 6.1, and the status signals
its section 6.4.

==================  =====  ====  ===========  ======================================================================
Name                Width  Dir   Domain       Meaning
==================  =====  ====  ===========  ======================================================================
PORT                int    par   none         port number 0 to 3, read back in monitor_status
CHECK_CYCLES        int    par   none         cycles of one eye check, 24 (Torus Link Protocol, section 3.2)
tx_clk_pin          1      out   pin          forwarded clock, P side of the LVDS pair
tx_data_pin         3      out   pin          transmit lanes 0 to 2, P sides
rx_clk_pin          1      in    pin          partner's forwarded clock, on a PCLK pair
rx_data_pin         3      in    pin          receive lanes 0 to 2, P sides
tx_eclk             1      in    clock        300 MHz output of the side PLL, not through an ECLKSYNCB
tx_clk              1      in    clock        150 MHz output of the same PLL, on the primary clock network
core_clk            1      in    clock        120 MHz core clock
ctrl_clk            1      in    clock        50 MHz control clock
tx_rst              1      in    tx_clk       transmit reset of this port, synchronized to tx_clk
rx_rst_req          1      in    any          receive reset request, a level, synchronized inside to the receive clock
core_rst            1      in    core_clk     synchronized core reset
ctrl_rst            1      in    ctrl_clk     synchronized control reset
rx_data             36     out   core_clk     received word
rx_valid            1      out   core_clk     word present, low while a flush is asked for or under way (section 5)
rx_first            1      out   core_clk     first word of a frame
rx_last             1      out   core_clk     last word of a frame
rx_ready            1      in    core_clk     router takes the word
tx_data             36     in    core_clk     word to send
tx_valid            1      in    core_clk     word present
tx_first            1      in    core_clk     first word of a frame
tx_last             1      in    core_clk     last word of a frame
tx_ready            1      out   core_clk     takes the word, low while a flush is asked for or under way (section 5)
link_up             1      out   core_clk     trained and exchanging frames
link_down_event     1      out   core_clk     pulse: the link went down
abort_in            1      out   core_clk     pulse: abort frame received, its byte equal to epoch_local in the cycle before the pulse
abort_out           1      in    core_clk     pulse: send one abort frame
epoch_local         40     in    core_clk     node epoch count
epoch_aborted       1      in    core_clk     current epoch aborted
node_ready          1      in    core_clk     node in READY, abort and epoch frames are repeated while it is low
epoch_remote        40     out   core_clk     largest count heard in epoch frames since link-up
epoch_remote_valid  1      out   core_clk     pulse: an epoch frame was received
monitor_status      16     out   ctrl_clk     clock monitor and training state (below)
crc_fail_count      16     out   ctrl_clk     failed checks since the last flush, saturating
link_down_cause     3      out   core_clk     cause of the last entry into training, codes of Torus Link Protocol 3.4
drained             1      out   core_clk     replay buffer empty and no data frame in transmission
protocol_errors     8      out   core_clk     ignored link fields and refused frames, saturating
prbs_control        5      in    ctrl_clk     PRBS test: [0] send, [1] check, [2] PRBS31, [4:3] count of clears (section 4.5)
prbs_status         49     out   ctrl_clk     PRBS errors of lanes 0, 1 and 2 in [15:0], [31:16] and [47:32], [48] lanes locked
==================  =====  ====  ===========  ======================================================================

link_down_cause and protocol_errors come from the Torus Link Protocol,
section 10, and are not in the specification's section 6.4. They can be left
open. drained feeds the node core's drain watch and must be connected.

The bits of ``monitor_status`` are listed below.

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
[15]     clock monitor out of tolerance in the last window
[14]     link up
[13]     training
[12:10]  cause of the last entry into training
[9:8]    training state sent (0, 1 or 2)
[7]      receiver aligned
[6:5]    partner state P
[4]      partner has sent state 2 for eight training words
[3:2]    PORT
[1:0]    0
=======  ==========================================================

3. Lanes and Gearing
--------------------

The lane mapping and the training word are those of the Torus Link Protocol,
section 2. Chunk k of a word, bits [35-12k:24-12k], leaves in fabric cycle k,
lane 0 carrying its top nibble. Each nibble leaves most significant bit
first, which ODDRX2F sends from D0, and the receiver sees the first bit of a
nibble in Q0 of IDDRX2F after bit slip.

The forwarded clock is ODDRX2F driven with 1, 0, 1, 0 on D0 to D3. It is
therefore edge aligned, with a rising edge at the start of every second bit.
The receiver does not rely on the alignment, because the eye sweep places
each lane's sample point with its own DELAYF.

The receiver follows the Torus Link Protocol, section 3.2, with the figures
below. The DELAYF tap of 25 ps is an assumed figure.

=============================  ==========================================
Step                           Implementation
=============================  ==========================================
Eye sweep                      taps 0 to 127, 8 cycles settle, up to two checks of 24 cycles
Pass criterion                 every raw nibble equals the one three cycles earlier
Centering                      middle of the longest passing run, at least 16 taps
Bit slip                       fabric shifter over the last 8 bits, offsets 0 to 3, 11 cycles each,
                               of which the last 8 are searched
Deskew                         a lane leading by one cycle is delayed by one register stage
Check                          16 consecutive training words, each checked over two cycles after assembly
=============================  ==========================================

The tap and the eye width that a sweep finds cannot be read from the
registers. The port shows only whether the receiver is aligned
(``monitor_status`` [7]) and whether all three lanes are locked
(``prbs_status`` [48]).

The frame CRC is stepped half a word a cycle, high half first, in both
directions. Two 18-bit steps give the whole-word rule of the specification
because the step is linear and runs most significant bit first. The CRC
returns to all ones between frames, so the first step of a frame needs no
start value. The steps fit the three-cycle word slot as listed below, where
cycle 0 is the cycle in which the word is first held in the link layer's
word register.

=========  ==========  =========  ====================================================
Direction  High half   Low half   CRC read
=========  ==========  =========  ====================================================
transmit   cycle 1     cycle 2    cycle 3, as the CRC word is composed
receive    cycle 1     cycle 2    cycle 3, as the CRC word is compared at the earliest
=========  ==========  =========  ====================================================

The receive compare has no cycle to spare at one word every three cycles,
which is the only spacing while the receiver is aligned. ``link_rx_link``
asserts that no half step is pending when the CRC word is compared, that no
two words are in the steps at once and that a frame starts on all ones, and
``link_tx_link`` asserts the same where it composes the CRC word and the
first header word.

4. Clocking
-----------

4.1 Device resources
~~~~~~~~~~~~~~~~~~~~

The edge clock resources of the LFE5U-85F, read from the nextpnr chip
database (bel listing and uphill pips), are listed below.

=================  =====  ================================================================
Resource           Count  Location and reach
=================  =====  ================================================================
EHXPLLL            4      UL, UR, LL, LR corners
ECLKSYNCB          10     two per bank in banks 2, 3, 6, 7, and one bridge synchronizer a side
CLKDIVF            4      two a side: CLKDIV0 takes ECLK0 of either bank, CLKDIV1 takes ECLK1
ECLKBRIDGECS       2      one a side
ECLKSYNCB input    any    PCLKT pins of either bank of the side, CLKOP or CLKOS of the side's PLLs
=================  =====  ================================================================

4.2 Receive
~~~~~~~~~~~

The forwarded clock enters on a PCLKT pin, drives an ECLKSYNCB and the edge
clock of its bank, and CLKDIVF (DIV 2.0) divides it to the 150 MHz receive
fabric clock on the primary network. CLKDIVF RST and ALIGNWD are tied low,
because the word boundary is found in the fabric.

Each side has four edge clocks and needs four: two receive and two transmit.
The receive pairs of both ports of a side are placed in one bank (bank 2 on
the right, bank 7 on the left) and the transmit pairs in the other (banks 3
and 6). The two receive edge clocks then take ECLK0 and ECLK1 of the same
bank and reach CLKDIV0 and CLKDIV1. This differs from the Reciprocal-Space
FFT Node Architecture, section 6, which places the two receive clocks in
different banks on ECLK0 and ECLK1. nextpnr assigns the edge clock index of
a bank in the order in which it meets the IOLOGIC users, and no attribute
fixes it, so the plan with one receive clock per bank placed both left
receive clocks on ECLK1 and failed to route bank 6 ECLK1 to CLKDIV1. The
grouping by direction works whatever the order. The four-port run of
section 8 places all four CLKDIVF and eight ECLKSYNCB legally.

4.3 Transmit
~~~~~~~~~~~~

All four CLKDIVF serve the receive domains, so the transmit SCLK cannot come
from a CLKDIVF. The transmit clocking is therefore the architecture's: the
side PLL's 300 MHz CLKOP enters the port as ``tx_eclk`` and drives an
ECLKSYNCB in the transmit bank, and the 150 MHz CLKOS, from the same VCO,
drives ODDRX2F SCLK and the transmit fabric on the primary network. The
alternative of 2:1 gearing into ODDRX1F was rejected because it needs a
300 MHz fabric clock a side and moves the serialization into fabric timing.

ODDRX2F takes a new word from its SCLK register once every two ECLK cycles,
so the SCLK edge at the IOLOGIC must stay clear of the ECLK edge that loads
it. The simulation model loads on the falling ECLK edge that follows a rising
SCLK edge and flags any SCLK edge within 200 ps of it, which gives a window
of plus or minus one quarter SCLK period less the flagged zone. The budget
below uses that window. The insertion delays are assumed figures: nextpnr
reports 0 ps of routed delay on both the primary and the edge clock nets
(section 8), so it does not time this transfer, and the data sheet figures
were not available when this budget was written.

============================================  ================  ==============
Item                                          Value             Source
============================================  ================  ==============
ECLK period                                   3.333 ns          300 MHz
Load window, one quarter SCLK period          +-1.667 ns        model
Flagged zone around the loading edge          0.200 ns          model, assumed
Usable skew, SCLK arrival minus ECLK arrival  +-1.467 ns
Primary clock insertion, all corners          2.0 to 3.5 ns     assumed
Edge clock insertion, all corners             1.0 to 2.0 ns     assumed
Skew with equal PLL phases                    0.0 to 2.5 ns
Skew with CLKOP 1.25 ns after CLKOS           -1.25 to 1.25 ns
Margin                                        0.22 ns
============================================  ================  ==============

With the assumed figures, equal PLL phases can exceed the window by 1.0 ns
at the slow corner. The skew range of 0.0 to 2.5 ns is centered by a CLKOP
edge 1.25 ns after each CLKOS edge, which is 6 fine steps of one eighth VCO
cycle (208 ps at 600 MHz). ECLK repeats every 2 VCO cycles, so the same
relation follows from CLKOS set 1.25 VCO cycles after CLKOP. The side PLLs
(``tx_pll``) use that form and keep the feedback output CLKOP at its zero
setting. The settings are listed below in the encoding of the Project
Trellis ecppll tool, where an output starts CPHASE + FPHASE / 8 VCO cycles
after the zero of its divider and equal values give aligned outputs.

======  =====  ======  ======  ==============================
Output  DIV    CPHASE  FPHASE  Rising edge against CLKOS
======  =====  ======  ======  ==============================
CLKOP   2      1       0       1.25 ns later (ECLK, 300 MHz)
CLKOS   4      2       2       0 (SCLK, 150 MHz)
======  =====  ======  ======  ==============================

``make check-clocks`` measures a tx_eclk rising edge 1.250 ns after a tx_clk
rising edge on both sides, through the PLL model. The model stops on a
CPHASE above 127 or an FPHASE above 7, the widths of the bitstream fields.
The static phase rests on the assumed insertion delays of the table. The
port testbench runs with SCLK and ECLK edges aligned. The reduced machine
takes its clocks from the PLL model, so its ODDRX2F run at the set phase
with no insertion delay, where ECLK falls 0.42 ns before SCLK and the model
flags nothing closer than 0.2 ns.

The budget above is kept as the starting point. A board finds the real
window by stepping the phase (section 4.4) with the PRBS test (section 4.5)
and the procedure of section 11.1, and the transfer stays listed as
unchecked until a board has measured its window at both temperature limits.

4.4 Transmit phase step
~~~~~~~~~~~~~~~~~~~~~~~

Each side PLL (``tx_pll``) holds a phase stepper that drives the dynamic
phase inputs of its EHXPLLL. One step delays CLKOS, and with it tx_clk of
both ports of the side, by one eighth of a VCO cycle (208.3 ps). CLKOP and
the feedback loop do not move. With c steps, each ECLK rising edge follows a
tx_clk rising edge by (6 - c) mod 16 steps. Sixteen steps are one ECLK
period, after which the transfer is the same one ECLK cycle later, so the
counts c and c + 16 see the same window. Thirty-two steps make one CLKOS
period, and the count runs from 0 to 31 and wraps.

The stepper only delays CLKOS, because an advance would shorten one tx_clk
cycle by a step while the transmit logic runs on it. A lower count is
reached by stepping on through 31. Each step holds PHASESTEP high for four
ref_clk cycles and low for four, so a step takes 80 ns and the longest move
of 31 steps takes 2.5 us. The dynamic phase inputs are used as below.

============  =======  ===========================================================
Input         Value    Use
============  =======  ===========================================================
PHASESEL1:0   0        selects CLKOS
PHASEDIR      0        each step delays the selected output
PHASESTEP     pulse    the falling edge applies one step, held at least 5 ns each side
PHASELOADREG  0        not used
RST           level    held by the stepper, with PLLRST_ENA enabled
============  =======  ===========================================================

These meanings are taken from the port descriptions that the Project
Trellis ecppll tool writes for a dynamic PLL. The ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and Usage Guide, which defines them in its section on
dynamic phase adjustment, was not available to read, so the meanings, the
step size and the return to the static phase after a PLL reset are marked
as assumed. The EHXPLLL model in ``sim/ecp5`` follows them.

The stepper runs on ref_clk, and it and its count are reset by the board
reset pin alone, which also holds the PLL in reset. After any loss of lock
of its PLL, however short, the stepper holds the PLL in reset for 16
ref_clk cycles, because the static phase is the only known state after a
loss of lock. It then waits for lock and steps to the registered count. Only
then does the side's lock output rise, and the transmit resets of both
ports follow it, so no port transmits on a clock whose steps are missing.
The events below show where the count lives.

=================================  =============  ===========================  ========================
Event                              Count          CLKOS phase                  Transmit resets
=================================  =============  ===========================  ========================
board reset pin                    set to 0       static, PLL held in reset    held until stepped
control soft reset (CONTROL [2])   kept           kept                         not touched
relock of the core PLL             kept           kept                         not touched
loss of lock of the transmit PLL   kept           PLL reset, stepped again     held until stepped
write of TX_PHASE                  new target     stepped while running        not touched
=================================  =============  ===========================  ========================

A write moves tx_clk under running links, so the ports of the side can lose
words and retrain. The count is therefore written only between timesteps,
with the side's links in the PRBS test or down. A write is carried to
ref_clk as a count beside its value, so the stepper takes a new target only
after a write, the last one of a quick series, and never a reset value.

``make check-clocks`` writes TX_PHASE_RIGHT through the register file and
measures tx_clk_r in the PLL model. Counts of 5 and 20 move it by 1.042 ns
and 4.167 ns, with ECLK 0.208 ns and 0.417 ns after it, while the left side
stays at 1.25 ns. A soft reset of the control registers and a relock of
every PLL each leave 20 steps in the model, and the transmit reset releases
only with the steps in place. It also writes PRBS_CONTROL and reads each
port's PRBS error registers. Each check fails on its bad input, which
reverses the step direction, puts the stepper under the control reset,
hides the loss of lock from the stepper, or swaps the PRBS counts of the
ports.

4.5 PRBS test
~~~~~~~~~~~~~

A port can send and check a pseudo-random pattern on its three lanes. With
send set, each lane carries PRBS7 (x^7 + x^6 + 1) or PRBS31 (x^31 + x^28 +
1) from its own seed, four bits a tx_clk cycle, first bit from D0 like the
nibbles of a word, in place of the link layer's words. The forwarded clock
runs as usual. With check set, each lane's nibbles after bit slip go to a
self-synchronizing checker that predicts every bit from the bits received
before it, so it needs no seed and no lock. A single bit error is counted
three times, once as itself and once at each feedback tap. Counting starts
sixteen rx_clk cycles after check is set, and the three 16-bit counts
saturate and are cleared by a write or by the port's receive reset.

While check is set, the lanes hold the DELAYF tap and bit offset of their
last training. The counts are therefore meaningful only when all three
lanes were locked as check was set, which ``prbs_status`` [48] shows. A
lane that was not locked keeps sweeping on the pattern and counts errors.

The test takes the link down. A receiver that gets the pattern passes it to
the link layer as words, loses frame lock and trains (cause 3), and the
sender then sees training words and trains too (cause 4). The node core sees
link_down_event, which flags a timestep in progress, so the test is run
only between timesteps. Once both bits are clear at both ends, the ports
train again as after any loss of the link. With both bits clear the port
sends and receives exactly as without the test, because the pattern only
replaces the nibbles ahead of ODDRX2F and the check only holds the lanes.

5. Resets and Crossings
-----------------------

Each pair of port domains (transmit and receive, transmit and core, receive
and core) has a reset bridge. A domain in reset raises a request and holds it
until the other side acknowledges. The other side acknowledges at once,
flushes its end of every crossing and stays flushed until the request
falls, and the requester stays flushed until the acknowledge falls. Each
domain's flush is the registered OR of its bridges, asserted at once by its
own reset. The request and acknowledge registers start at their reset
values, which the device loads at configuration, because a side whose clock
has not yet run never sees the edge of a reset that is high from power-up.

No side waits for a frame in progress. Both router streams pause from the
cycle after the core side sees a flush request until the flush ends, so that
no word moves later than three core_clk cycles after any port domain enters
reset (two synchronizer stages and the registered hold). ``tx_ready`` and
``rx_valid`` are low for that time, also within a frame. A frame that the
router has begun is still never cut:

* On the transmit stream, the words of the frame after the flush are taken
  and dropped up to its last word, because the flush emptied the replay
  slot that held its start.
* On the receive stream, a frame whose first word the router has taken is
  kept through the flush, together with the frame behind it in the read
  sequence, and both are offered from where they paused once the flush
  ends. The one slot still being read stays counted as in use: the freed
  count restarts at 15 against a committed count of 0, so the receive side
  sees one slot fewer and the link cannot come up, nor the slot be written
  again, until it has been read. A frame not yet offered is dropped with
  the flush.

A reset of the core domain itself cuts a frame in progress, together with
the router, which is reset with it. The bundles and Gray counts recover from
a reset of either end on their own. In simulation the port asserts that no
stream word moves once a port domain has been in reset for three core_clk
cycles.

A reset of one domain has the effects below, in line with the Torus Link
Protocol, section 9.1.

==============  ===============================================================================
Domain          Effect seen at the port
==============  ===============================================================================
transmit        forwarded clock stops for the reset, port trains (cause 6), partner trains
receive         port trains (cause 6), the partner sees training words and trains too
core_clk        port trains, replay and receive buffers are emptied
ctrl_clk        clock monitor restarts and skips one window, the link stays up
==============  ===============================================================================

6. Pin Plan
-----------

The link pins of the CABGA381 are listed below. Every transmit pair is an A/B
pair, which supports true LVDS output, and every receive clock is on a PCLKT
pair. All pairs use IO_TYPE=LVDS in banks at VCCIO 2.5 V, and the receive
pairs have the on-chip 100 ohm termination (DIFFRESISTOR=100, accepted by
nextpnr for PIOA and PIOC). Only the P side is named, and the N side is the
B or D pin of the same PIO pair. The receive pairs of a side share a bank for
the reason of section 4.2.

======  ======  =========  ====  ====  ==========================
Port    Lane    Direction  Site  Bank  Pin function
======  ======  =========  ====  ====  ==========================
0 (+x)  0       receive    E18   2     PIO C, row 14
0 (+x)  1       receive    G16   2     PIO C, row 17
0 (+x)  2       receive    J17   2     PIO C, row 20
0 (+x)  clock   receive    J20   2     PCLKT2_0
0 (+x)  0       transmit   L16   3     PIO A, GR_PCLK3_0
0 (+x)  1       transmit   N16   3     PIO A, row 53
0 (+x)  2       transmit   N17   3     PIO A, row 56
0 (+x)  clock   transmit   L20   3     PIO A, PCLKT3_1
1 (+y)  0       receive    C20   2     PIO A, row 35
1 (+y)  1       receive    F20   2     PIO C, row 38
1 (+y)  2       receive    J18   2     PIO C, GR_PCLK2_0
1 (+y)  clock   receive    J19   2     PCLKT2_1
1 (+y)  0       transmit   N19   3     PIO A, row 83
1 (+y)  1       transmit   P20   3     PIO A, row 86
1 (+y)  2       transmit   T19   3     PIO A, row 89
1 (+y)  clock   transmit   U18   3     PIO A, row 92
2 (-y)  0       receive    A2    7     PIO A, row 35
2 (-y)  1       receive    D2    7     PIO C, row 38
2 (-y)  2       receive    H5    7     PIO C, GR_PCLK7_0
2 (-y)  clock   receive    G3    7     PCLKT7_1
2 (-y)  0       transmit   J4    6     PIO A, GR_PCLK6_0
2 (-y)  1       transmit   K2    6     PIO A, row 53
2 (-y)  2       transmit   K4    6     PIO A, row 56
2 (-y)  clock   transmit   G2    6     PIO A, PCLKT6_1
3 (-x)  0       receive    A3    7     PIO C, row 14
3 (-x)  1       receive    C3    7     PIO C, row 17
3 (-x)  2       receive    E5    7     PIO C, row 20
3 (-x)  clock   receive    F2    7     PCLKT7_0
3 (-x)  0       transmit   M4    6     PIO A, row 83
3 (-x)  1       transmit   N3    6     PIO A, row 86
3 (-x)  2       transmit   N2    6     PIO A, row 89
3 (-x)  clock   transmit   P1    6     PIO A, row 92
======  ======  =========  ====  ====  ==========================

The pairs avoid the GPLL input pins and the VREF pins of the four banks,
except that the N sides of K4 and N17 are VREF1_6 and VREF1_3, which are
ordinary I/O when no referenced standard is used in the bank.

7. Simulation Models
--------------------

The models in ``sim/ecp5`` are behavioural, for Verilator with timing and
for Icarus, and follow the ECP5 and ECP5-5G High-Speed I/O Interface
technical note on the gearing, edge clock and delay primitives. The text of
the note was only available in part when they were written, so the behaviour
that the port relies on is listed below as the models' own.

===========  ==================================================================================
Model        Behaviour
===========  ==================================================================================
ODDRX2F      D0 to D3 captured on rising SCLK, loaded into the output shift register on the falling
             ECLK edge while SCLK is high, D0 sent first on the next rising ECLK edge. An SCLK edge
             within 200 ps of a falling ECLK edge is reported.
IDDRX2F      D sampled on both ECLK edges, four samples grouped at the falling ECLK edge while SCLK is
             low, Q0 the earliest, presented on rising SCLK. A sample whose D changed within 150 ps
             before or after the edge resolves at random. ALIGNWD is not modeled and is reported.
DELAYF       25 ps a tap, taps 0 to 127. LOADN low loads DEL_VALUE, each falling MOVE edge steps one
             tap, DIRECTION 0 adds delay, CFLAG is set by a step at the limit. Transport delay.
CLKDIVF      DIV "2.0" only. RST clears the output, a rising ALIGNWD holds it for one CLKI cycle.
ECLKSYNCB    ECLKO follows ECLKI, STOP is taken on the falling edge so that no runt pulse leaves.
===========  ==================================================================================

8. Implementation Results
-------------------------

Out-of-context place and route uses nextpnr-ecp5 with the static placer on
the LFE5U-85F, speed 8, CABGA381, with the pins of section 6 and a wrapper
that feeds each port from a pattern source (``runs/ooc-link``). Synthesis
uses the team's flags (``synth_ecp5 -nowidelut``). The results are listed
below, and the run record in ``runs/ooc-link/README.md`` gives the history.

=====================  =============  =============  =====================
Figure                 One port       Four ports     Budget
=====================  =============  =============  =====================
LUT4 (yosys)           2,359          9,343          2,300 a port
CCU2C (yosys)          250            928            none
LUT4 (nextpnr total)   2,913          11,415         none
EBR                    2              8              3 a port
CLKDIVF / ECLKSYNCB    1 / 2          4 / 8          4 / 10 on the device
tx_clk, worst          170.7 MHz      165.3 MHz      150 MHz
rx_clk, worst          157.6 MHz      175.5 MHz      150 MHz
core_clk, worst        173.2 MHz      148.5 MHz      120 MHz
=====================  =============  =============  =====================

The figures include the wrapper. The four-port column is from eb32506 on
seeds 1 to 4, and the one-port column from an earlier state of the port on
seed 1, not run again. Synthesized alone at eb32506, one port takes 2,241
LUT4, 229 CCU2C and 1,988 flip-flops. Its LUT4 count meets the estimate of
the Reciprocal-Space FFT Node Architecture, section 3, but the carry chains,
which nextpnr counts as two LUT4 each, bring it to about 2,700, a sixth above
the estimate. The flat CRC parities of both directions and the 36-bit compose
and assembly multiplexers were the largest parts. The half-word CRC steps of
section 3 later took each of the eight CRC engines of the node from about
317 LUT4 to about 110 (``runs/ooc-link``).

Every clock passes on every seed with four ports, but the worst link clocks
keep 10 to 23% over 150 MHz out of context, short of the third that a unit
needs to keep in the full chip (``runs/ooc-link``). The region script of
``runs/floorplan`` holds each port's receive and transmit logic beside its
own pins in the full chip. The 300 MHz edge clocks carry no fabric logic,
and nextpnr reports neither a path on them nor any SCLK-to-ECLK check, so the
transmit transfer rests on the budget of section 4.3. Hold is checked after
routing by nextpnr, which prints only violations, and by the project's SDF
check of Pins and Clocks, section 7, which gives the slack.

9. Verification
---------------

``tests/link/run.sh`` runs the checks below and returns nonzero on any
failure. The short mode took 2 min 16 s on three cores, build included.

=========================================  =================================================================
Check                                      Content
=========================================  =================================================================
primitives, Verilator and Icarus           loopback through ODDRX2F, DELAYF, IDDRX2F at constant latency, bit
                                           order D0 first, DELAYF limits and LOADN, ECLKSYNCB STOP
CRC-32                                     the whole-word step and two half-word steps against a
                                           bit-serial reference of the specification's rule, and a
                                           SAT proof (yosys) that the two half steps equal the
                                           whole step for every CRC and word
receive CRC timing                         ``link_rx_link`` alone, 600 control, epoch and exchange-1
                                           frames at one word every three cycles and once with gaps,
                                           one in eight corrupted: failed checks, committed frames,
                                           last epoch and acknowledge
tb_link                                    two ports through their pins, 5 ns lane skew, B side 100 ppm fast,
                                           300 ps wander; training, traffic both ways with stalls, abort,
                                           CRC errors 1 in 12 (no flag) and 1 in 11 (flag within 20 us),
                                           clock stopped 1.5 us one way (both ends retrain), noise clock
                                           (flag within 20 us), reset of each domain of one port alone in
                                           mid-traffic, the transmit and receive resets inside a frame on
                                           both router streams, with an access in the first cycle after the
                                           core reset
duplicate delivery                         every data frame delivered at most once in its epoch, compared by
                                           H0 and H1[35:18], which carry a serial number in the testbench
quiet replay timer                         no go-back in 40 us of traffic both ways without failed checks
retry                                      failed checks 1 in 12 both ways while the receivers hold 6 us in 8,
                                           forced replay timeouts (half in the cycle of an acknowledge),
                                           replays torn by an acknowledge, an acknowledge let in at each of
                                           nine cycles of a replayed frame's tail, a new epoch on a link that
                                           stays up, and a link lost with full buffers followed by a new epoch
protocol scenarios                         last_state_two_lost and training_restarts_while_up of the Torus
                                           Link Protocol, section 12, translated into testbench phases
straddled training                         A's receive side held in training from the start word of a data
                                           frame with sequence number 0 to its payload, four times; every
                                           frame A commits must have both header words written since its start
stream in reset                            the port's assertion, no router-stream word moves once a port
                                           domain has been in reset for three core_clk cycles
PRBS test                                  A sends PRBS31 and then PRBS7 to B, which checks, with one bit
                                           inverted on the wire of lane 2 and then lane 0: three errors on
                                           that lane and none on the others, the link down during the test
                                           and up again after it
epoch frames while the count changes       tb_frame_timing, A not ready: its count moved from 0x16FFFFFFFF
                                           to 0x1700000000 and from 0x1F00000000 to 0x21FFFFFFFF, and
                                           back, one core_clk cycle later in each repeat period, until the
                                           change has reached every tx_clk cycle from 6 before to 18 after
                                           an epoch frame's start; every epoch frame decoded at B's lanes
                                           must carry a count that A held
go-back race                               tb_frame_timing, 16- and 32-point frames: from power-up, nine
                                           frames sent, B fails a link frame of A before it takes frame 8,
                                           and B's link fields reach A's transmit link through a gate that
                                           lets the reject from O = 8 in at the start of A's next frame and
                                           the acknowledge to 9 from 11 cycles before to 13 after the
                                           boundary that ends it; no failed check at B besides the planted
                                           one, no frame start missing, only sequence 8 sent, every data
                                           frame equal to the frame of its sequence number, links up
failed-check count cleared                 tb_frame_timing: five failed checks at A, then a transmit reset
                                           of A; the Gray word of the count moves one bit at a time, and
                                           no mix of its old and new bits reads as a count A never held
bad inputs                                 each check above but the tb_frame_timing cases run once on an input on
                                           which it must fail; those cases failed on the port of cea2b17
=========================================  =================================================================

Each planted fault is caught: the reversed bit order in a copy of ODDRX2F, a
wrong polynomial in a copy of the package, the halves swapped in the SAT
proof, a copy of ``link_rx_link`` whose low half step comes a cycle late
(stopped by its assertion), and the twenty-four bad inputs of the port
testbench. The scenario last_state_two_lost also failed, as it
should, on a copy of the port that needs P = 2 before it comes up on an idle
word. On the port before the fixes of section 10, the quiet-timer check
failed with 10 go-backs, and the duplicate-delivery check failed with 32
frames delivered twice in the acknowledge phase.

The scenario files are not read by the testbench. The two above and the retry
scenarios replay_failed_checks, replay_torn_by_acknowledge and
link_lost_new_epoch were translated by hand into testbench phases, holding
acknowledges by ignoring link fields at A instead of holding words on the
wire. The other eight were not run, because they need the node model (start
pulses, READY, flags and epoch agreement) or holding and releasing words on
the wire, which the bit-level cable model does not do. The long mode of
tb_link (``+full``, as ``run.sh full`` runs it) passed once with 2,478 and
3,079 frames delivered, and with no go-back in its 200 us of traffic without
failed checks. The port testbench runs in Verilator only. The RTL compiles in
Icarus, but the testbench uses queue operations that Icarus does not support.
The latency of an exchange under CRC errors is not measured here, because it
needs the node.

10. Departures from the Torus Link Protocol
-------------------------------------------

The port departs from the Torus Link Protocol in the points below.

* The receive rules are applied two cycles after the idle word that closes a
  frame, not in the cycle of the CRC word, because the closing idle word is
  part of the check.
* The first 4,096 rx_clk cycles of a training attempt are not blanked by a
  counter. Every entry into training restarts the eye sweep, which passes
  no word for at least 4,352 cycles (128 taps of at least 34 cycles), and
  the transmit side uses receive facts only once the receive side echoes
  the attempt. A reset of the transmit or core domain alone restarts
  training without a new sweep, so no blanking applies then.
* The receive buffer is not emptied on entry into training. Frames that
  passed their check are still delivered if their epoch byte matches, and
  the link comes up only once the buffer is empty, so that the partner's
  first 14 credits are real.
* The keepalive sent after 64 quiet words is an epoch frame instead of a
  control frame, which repeats the epoch to a partner that came up later.
* The repeats of the fifth transmit rule are timed by a count of every word
  slot since link-up, not since the last repeat. Two repeats that fall due
  before the first is sent are sent once.
* Link frames carry 0 as source and neighbor node, because the port does not
  know the node number.
* ``epoch_remote`` holds the largest count since link-up and
  ``epoch_remote_valid`` pulses on every epoch frame.
* The deskew delays a lane by at most one cycle. A lane that leads by two
  cycles fails the check and restarts the sweep.
* The scheduler plans each data frame three cycles ahead of its boundary. A
  plan that an acknowledge has passed in that time is marked stale, the
  boundary sends an idle word, and the next boundary plans again from O.

Two faults of the transmit scheduler made the port deliver a frame twice,
and both are fixed in ``link_tx_link``. The replay timer kept counting when
O moved, so it expired every 6.8 us of traffic and forced go-backs without
any failed check. In those replays, an acknowledge that passed N just before
a boundary made the boundary start the newer plan under the older choice,
which could be frame T before the router had written it. The receiver then
delivered the previous frame of that slot again. The timer now restarts
whenever O moves, and the boundary takes the plan its choice was made from.

The receiver skipped buffer writes while training but decided acceptance at
the close, so a data frame whose header words arrived in training and whose
close came after it would commit the header words that an older frame left
in its slot. No such frame arrives in operation. The partner sends a new
data frame only on a credit that this port sends after its own training
ends, and the idle and epoch words alone take 18 rx_clk cycles, against at
most about 10 for the training level to reach the receive side. The port
testbench builds the frame by holding the receive side in training, and the
port without the fix then delivered the stale header and failed the order
and duplicate checks. A data frame with any word left unwritten is now
refused like one without a slot, and the partner replays it.

A reset of another port domain let the core side finish a frame on either
router stream before it acknowledged the flush, so words moved for up to a
frame after the reset began. The port testbench showed transfers up to 16
core_clk cycles into a transmit or receive reset, which matches the one word
that the reduced machine's coverage build reported at node 3 port 1 in a
receive reset. The streams now pause instead (section 5), and the coverage
build at eb32506 passed both scenarios without that report (92.5% of the
lines of rtl/).

11. Board Procedures
--------------------

11.1 Transmit window search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One PLL serves both ports of a side, so the window of a side is searched
with both of its ports and their two neighbors together. The controller of
the machine runs the steps below for one side of one node at a time,
between timesteps, with the registers of the External Interface Datasheet,
section 5.3.

1. Bring every link up by the procedure of section 11.2 with the count of
   the side at 0. If a link of the side does not come up, write 8 to the
   side's TX_PHASE register, which moves the transfer half an ECLK period,
   and bring the links up again.
2. On each of the two neighbors, set check and PRBS31 for the port that
   faces the node, and confirm PRBS_ERRORS_B [16], all three lanes locked.
   Then set send and PRBS31 for both ports of the side on the node. The
   check must be set first, because a receiver that sees the pattern
   before its check is set starts a new eye sweep and loses its trained
   taps.
3. For each count c from 0 to 15, write c to the side's TX_PHASE register,
   wait until it reads settled ([10] set and [9:5] equal to c), clear the
   counts of both neighbors, wait 1 ms (600,000 bits a lane) and read the
   six lane counts. The count c passes when all six are 0. A neighbor's
   counts are cleared by writing 0x0E (check, PRBS31 and clear) into the
   byte of PRBS_CONTROL for the port that faces the node, with the other
   three bytes written back as they read. Every write sets the mode of all
   four ports, and a clear without check would end the test.
4. The passing counts form a run modulo 16. Take the middle of the longest
   run as the setting. The side fails if the run is shorter than four
   counts (833 ps).
5. Write the setting and check it for 10 s (6 x 10^9 bits a lane). No
   error in that time bounds the bit error rate below 5 x 10^-10 with 95%
   confidence.
6. Clear send and check at all four ends, and bring the links up again by
   section 11.2.

A window search takes about 20 ms a side and the check 10 s. The board is
searched at both temperature limits, and the setting kept must pass at both.
Until a board has been measured this way, the transfer is listed as
unchecked. The setting belongs to one board and one image, and the
controller keeps it for the bring-up below.

11.2 Link bring-up
~~~~~~~~~~~~~~~~~~

The controller brings the links of a node up by the steps below after
power-up, after the board reset pin and after a new image is loaded.

1. Release reset_n. Each side PLL locks, its stepper applies the count 0,
   and the transmit resets release, so every port starts training on its
   own.
2. Write the board's settings to TX_PHASE_RIGHT and TX_PHASE_LEFT, and wait
   until each reads settled. A write moves tx_clk under the side's links,
   which may retrain.
3. Wait until STATUS [7:4] shows every link up, then read CRC_FAIL_01 and
   CRC_FAIL_23 twice, 1 s apart. The links are ready when no count has
   moved.
4. Write NODE_ID, load the influence table and start the timesteps.

A link that stays down, or whose CRC failure count keeps moving, can be
restarted alone between timesteps. Its receive and transmit sides are reset
through CONTROL [11:8] and [7:4] (External Interface Datasheet, section
5.3), with the effects of section 5. Each bit is held while set, so it is
set and then cleared, and the other links of the node stay up. A receive or
transmit reset of a port also steps its CRC failure count down to 0.

The settings survive a soft reset of the control registers and any loss of
lock of a PLL, so the controller writes them again only after the board
reset pin or a new image, as in step 2. TX_PHASE [15:12] counts the losses
of lock of a side PLL since the board reset, and a count that grows shows a
PLL that does not hold its lock.
