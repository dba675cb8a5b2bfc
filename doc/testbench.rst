Top-Level Testbenches
=====================

1. Design
---------

The node is verified at its pins by two testbenches that are written from the
Reciprocal-Space FFT Node Specification, the Torus Link Protocol, the Node
External Interface and the bit-exact model, and not from the RTL. The reduced
machine joins four gorget_top instances (N = 16, T = 2) pin to pin and is the
main test of CI. The full-size node runs one gorget_top (N = 64, T = 4) as
one node among fifteen neighbors modeled at frame level, gives the latency,
framing and first-frame figures of a release, and adds a second timestep,
faults with recovery and a control-domain reset at full size. Both take their stimulus and
expected results from the vector writer of the model
(``python3 -m gorget.vectors``) and compare every potential word bit for bit.

The testbenches use Verilator 5 with ``--timing``. The top modules run at a
time precision of 1 fs, so that reference clocks tens of ppm apart keep their
offset. The ECP5 primitives are the project's models in ``sim/ecp5``.

The sources are listed below.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
tb/common/tb_pkg.sv             frame fields, CRC-32, port numbering, routing, column-pass order
tb/common/vector_file.sv        readers of the model's hex and frame files
tb/common/ref_clock.sv          100 MHz reference oscillator with a ppm offset
tb/common/torus_cable.sv        one direction of a port cable: clock and three lanes
tb/bfm/lane_wire.sv             transport delay with bit flips and clock holds
tb/bfm/link_endpoint.sv         pin-level link endpoint speaking the link protocol
tb/bfm/particle_bus_bfm.sv      particle processor: load, unload, stalls
tb/bfm/qspi_master_bfm.sv       board controller: register reads and writes
tb/bfm/tb_link_pair.sv          two link endpoints back to back
tb/net/frame_network.sv         frame-level torus of modeled nodes
tb/net/tb_network.sv            network self-test with every node modeled
tb/reduced/tb_reduced.sv        reduced machine
tb/full/tb_full.sv              full-size node among modeled neighbors
tb/run_reduced.sh               CI runner: self-tests and the reduced machine
tb/run_full.sh                  release runner: full-size node cases
tb/run_gate.sh                  gate-level smoke test of the synthesized netlist
tb/run_coverage.sh              RTL line coverage of the reduced machine
tb/gate/ecp5_block_models.v     DP16KD and MULT18X18D models for the netlist runs
tb/gate/trellis_io_model.v      TRELLIS_IO model for the full netlist run
tb/gate/tb_block_models.sv      self-test of those models
==============================  ==============================================================

2. Bus Functional Models
------------------------

2.1 Link endpoint
~~~~~~~~~~~~~~~~~

The link endpoint is one end of a port at the pins. Its transmitter drives a
forwarded 300 MHz clock (pattern 1010, edge-aligned) and three lanes at
600 Mb/s with the lane and bit order of the Torus Link Protocol, section 2.1.
Edges are placed at absolute times scaled by a ppm offset, with a sinusoidal
phase wander of settable amplitude and period on clock and lanes together.
Each transmit lane has its own delay, so lanes can leave up to 5 ns apart.

The receiver finds each lane's eye from the data edges relative to the
forwarded clock and samples in its middle, then finds the word boundary of
every lane from the nibble run F, 0 and deskews the lanes by up to half a
word. Above the word level the endpoint implements the protocol on its own:
the three-valued training handshake and its come-up rule, the word classes,
framing with the trailing idle word, CRC-32, the hunt, the failed-check window
of two in 12, the receiver and sender rules of go-back-N with the replay timer,
14-slot credits, the transmit order of section 4.4, epoch and abort frames, and
a receive reader that drops frames of another epoch. Its receive buffer is
freed after a settable delay, so that credit back-pressure can be tested.

The Torus Link Protocol leaves H0[23:16] of control and epoch frames open.
The endpoint sends its current epoch byte there and ignores the byte in the
control and epoch frames it receives.

The endpoint simplifies the physical layer in the ways listed below.

* It aligns in a few words instead of sweeping 128 DELAYF taps.
* Its clock monitor marks the link down after 100 ns without a receive clock
  edge, instead of counting in 2 us windows.
* Training words, idle words and frames cross between its receive and transmit
  halves at once, with no clock-domain crossing.

2.2 Particle processor and board controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The particle processor runs on pb_clk after a 1 ns board flight and drives
its outputs 6 ns after its own clock edge, plus 1 ns of flight back, which is
inside the limits of the External Interface Datasheet, section 3.5. It
loads planes with pb_first on the first word, inserts idle cycles at a
settable rate, and unloads with one request word.

The processor model also watches the pins over the whole run. On each rising
edge of pb_clk at the node, 4.375 ns after the bus_clk edge that launches
pb_valid and the pb_data enables, it counts a cycle in which pb_valid is low
and a pb_data pin is driven while the model itself drives nothing, and a
cycle in which pb_valid is high and a pin is released (External Interface
Datasheet, sections 3.3 and 8.2). The testbench compares each pin with z
where the net is declared and passes the result to the model, because
Verilator resolves the drivers of a tristate net only in that scope. Both
testbenches print the two counts at the end of every run and fail when
either is not 0.

The board controller runs QSPI at 5 MHz (100 ns high and low), changes data
at the falling edge, and samples read data just before each rising edge.

2.3 Frame network
~~~~~~~~~~~~~~~~~

The frame network holds every data frame of a timestep, as written by the
model, and moves them between modeled nodes one 36-bit word per 20 ns. It
applies the routing of the specification, section 4.2 (x first, the parity
rule for a displacement of two, the address bit in a ring of two), queues each
frame at the port of its first hop, sends transit frames before injected ones
and injects round robin over destinations with a frame ready (section 4.3).
A modeled node releases the exchange-1 frames of column-pass line i at
N x N + (i + 1) x N + 160 core cycles after the start, in the kx order of
section 4.3. A column is complete when all its exchange-1 frames have
arrived, one of four modeled z engines takes it for 248 cycles, and an
exchange-2 frame leaves when its 8 columns are done.

The network simplifies the machine in the ways listed below, so its timing of
the modeled nodes is an estimate and only the DUT's own figures are measured.

* Links between modeled nodes have no credits, control frames, epoch frames,
  errors or retries. A frame occupies its link for (points + 3) word times and
  reaches the next node 150 ns after its last word.
* Modeled nodes have no receive buffers and never stall, and their xy and z
  timing is the fixed latency above.
* Modeled nodes do not compute. Their frames carry the model's points.

The self-test runs the network with every node modeled. It requires every
frame to arrive exactly once, at its destination, after as many hops as its
displacement, and every one of the 64 links to carry the same number of
words.

3. Reduced Machine
------------------

3.1 Set-up
~~~~~~~~~~

Port p of node n drives port 3 - p of the node reached through p, so on the
2 x 2 torus both cables of a dimension join the same pair of nodes. Every
cable has a clock delay of 1.2 ns and lane delays of 0.7 ns plus 0 to 5 ns,
drawn from the seed, with one cable at 0 and 5 ns exactly. The reference
clocks of nodes 0 to 3 are offset by 0, +35, -28 and +52 ppm, so every
receive clock drifts against the receiving node's own clocks.

After reset, each node's registers are polled until IDENTITY reads
0x47500100, and NODE_ID is written. The influence table is then loaded. The
first 12 entries go over QSPI, and the other 1,076 words are forced on the
node core's table port (table_valid, table_addr, table_data of the
specification, section 6.3) one per core_clk cycle with table_ready honored,
because the whole table at 5 MHz would take 1.7 ms of simulated time. The
charges go over the particle bus with random idle cycles, and STATUS [1]
(charges_valid) must read 1 after the fourth plane.

3.2 Scenarios
~~~~~~~~~~~~~

The main scenario runs the steps listed below.

====  ==========================================================================================
Step  Action and check
====  ==========================================================================================
1     Timestep ts0 with 25% bus stalls, and one lane of each of four cables inverted for two bit
      times, 6.0, 9.1, 11.3 and 13.7 us after the start. Every node must assert pb_done, every
      potential word must match the model, every port of every node must send data frames, and
      the number of data frames each port sends (own and transit) must equal the model's routes
      (design review R10). The CRC_FAIL registers must count at least four failed checks.
2     Timestep ts1. Node 1's forwarded clock on port 0 is held low for 1.5 us, 6 us after the
      start. Every node must assert pb_abort within 20 us of the fault.
3     With no register access, the machine must retrain. After all 16 links are up and 25 us
      have passed, ts1 is loaded again and started, every node must assert pb_done within
      2 ms of the fault, and every potential word must match the model.
====  ==========================================================================================

The reset scenario runs at the same time in a second simulation. Each round
loads ts0, starts it, and 6 us later sets one soft reset bit of CONTROL for
3 us. The rounds are listed below. With ``--all-resets`` the other six port
domains are reset too.

==================  ======  =========================================================================
Domain              Node    Access in the first cycle after the reset and check
==================  ======  =========================================================================
core_clk            0       the node core's start input is forced high for the first core_clk cycle;
                            START_REFUSED must read 1, and every node must flag the timestep
bus_clk             1       reset during a second unload after the last timestep, whose first bus_clk
                            edge must meet a response word in host_bus's fabric stage (valid_staged);
                            from two cycles into the reset, load words with pb_first stream across its
                            end, each with its own value, and the first one the node core takes must
                            have been launched 2 to 4 cycles before the reset ended
tx of port 0        2       every node must flag the timestep
rx of port 1        3       every node must flag the timestep
==================  ======  =========================================================================

Between rounds the machine retrains and settles for 25 us with no register
access. After the port rounds one whole timestep must match the model, and
the bus round then cuts a second unload of that timestep. Throughout, no port
of any node may take or offer a frame word on its router streams while its
transmit, receive or core domain is in reset, with three core_clk cycles
allowed for the reset request to cross.

The exponent scenario (``+scenario=exponent``) follows the reset scenario in
the same simulation slot. Its vectors hold the four directed cases of
tests/cases/exponent, and the model's flag of each node is read from
``exponent_error.hex``. The runner first checks each case's flag line
against the model's node flags in the vectors. Every
timestep is loaded with 10% bus stalls and must end with pb_done on every
node. STATUS is read 3 us after the start, where [0] must be 1 and [13] must
be 0 because the accepted start clears the flag. After done, STATUS [13]
must equal the node's model flag and EXPONENT_ERRORS the node's count of
flags so far. ABORTS is read at both points and must not change from one
done to the next, because a timestep that is flagged still ends with done.
The timesteps are listed below.

========  ==========  ================================  ==========  ======================================
Timestep  Case        Extreme in the model              Node flags  Potential
========  ==========  ================================  ==========  ======================================
ts0       high_limit  output row exponent 127           0 0 0 0     compared on every node
ts1       low_over    product exponent -129, column     0 0 1 0     not compared
                      (8, 8)
ts2       high_over   output row exponent 128           1 1 1 1     not compared
ts3       low_limit   product exponent -128             0 0 0 0     compared on every node
========  ==========  ================================  ==========  ======================================

A potential is compared only in a timestep that the model flags on no node,
because the potential of a flagged timestep has no meaning (Reciprocal-Space
FFT Node Specification, section 2.6). The scenario also fails if the vectors
flag no timestep, or if no unflagged timestep follows a flagged one.

Before the clears every node must be flagged by the model and read STATUS
[13] 1. After ts2 node 0 is given a core reset through CONTROL [0], which
takes its links down, so nodes 1 to 3 abort. STATUS must then read [13] 0
and [3:2] 01 on every node, with pb_done low and pb_abort high,
EXPONENT_ERRORS must read 0 on node 0 and keep its count on the others, and
ABORTS must read 0 on node 0 and one more than at done on the others. ts3 is
loaded during the 25 us settle time that follows. The read of ABORTS after
the retraining is printed but not compared with the rule of the External
Interface Datasheet, section 5.3, under which an adopted larger count is
counted.

The drain scenario (``+scenario=drain``) follows the exponent scenario. It
holds the acknowledges to node 0 on all four ports from the cycle in which
its injectors take their last frame, so its last frames stay in its replay
buffers. Node 0 must then stay busy with pb_done low, and a start pulse,
with its charges loaded again, must be refused and counted in START_REFUSED.
The scenario fails as not reached when every port of node 0 is already
drained once its engines finish. After the acknowledges are released, the
machine settles and one more timestep must run exact on every node.

A planted run follows the windows scenario in the other slot. It runs
low_limit with node 0 stated flagged, then high_over with node 0 stated
unflagged, node 3's exponent_error net in gorget_top forced low and node 2's
abort counter raised at done, then the core reset with host_core's flag,
count, done and abort counter registers forced on nodes 0 to 3. The runner
requires the flag-line check to fail on low_limit, every miss to be reported
and the run to fail.

The plusarg ``+no_flips`` leaves the lanes of step 1 alone, so that the
effect of the flips can be told from other faults.

In both scenarios every frame a port delivers on its router stream is
recorded by its header fields (type, source, destination, epoch, address),
and a frame delivered twice in one timestep fails the run (specification,
section 6.1).

4. Full-Size Node
-----------------

4.1 Set-up
~~~~~~~~~~

The DUT is one node of the full machine, node 5 unless the run names
another (``+node``). Each of its ports meets a link endpoint that stands for
the adjacent neighbor, through a cable model on the DUT's transmit side and
the endpoint's own lane delays on the other side. The neighbors' clocks are
offset by +40, -35, +25 and -50 ppm, and two of them wander by 300 and
500 ps. At nominal skew every lane has the same delay. At worst-case skew the
three lanes of every cable are 0, 2.5 and 5 ns late, in a different order on
each port and direction.

The endpoints take their frames from the frame network, which gives transit
frames precedence and injects in round robin. Frames that the DUT sends
are checked against the model and then handed to the network at the
neighbor. The influence table and charges are loaded as in the reduced machine,
with 12 table words over QSPI. Every timestep starts with a fresh frame pool
from the model's files of that timestep, and the endpoints take the DUT's
epoch count, which every start pulse advances.

4.2 Cases
~~~~~~~~~

One build serves every case, and ``tb/run_full.sh`` runs the cases below,
three simulations at once. The vectors are the model's: the random set with
seed 5 (one timestep, or two for the fault cases) and the clustered set with
seed 1, whose cluster width is one cell, over two timesteps.

=============  =========  ====  =====  ===================================================================
Case           Set        Node  Skew   Sequence
=============  =========  ====  =====  ===================================================================
random-0       random     5     0      one timestep
random-5       random     5     5 ns   one timestep
clustered-0    clustered  10    0      timestep ts0 with a table write during busy, a start without
                                       reload after done, then a reload and timestep ts1
clustered-5    clustered  10    5 ns   as clustered-0
fault-clock    random     5     0      the forwarded clock of port 1 into the DUT stops for 1.5 us, 50 us
                                       after the start of ts0, then recovery and ts1
fault-crc      random     10    5 ns   the neighbor on port 2 corrupts the CRC of its next three frames,
                                       50 us after the start of ts0, then recovery and ts1
ctrl-reset     random     5     0      two resets of ctrl_clk alone during ts0 (section 4.4)
link-down      random     5     0      the forwarded clock of port 1 stops 50 us after the start of ts0
                                       and returns 1,750 us later, three start pulses while it is down,
                                       each flagged and refused, then recovery and ts1, with neighbors
                                       that train like the port
fault-train    random     10    5 ns   as fault-clock on port 2, with neighbors that train like the port
=============  =========  ====  =====  ===================================================================

Node 10 sits at (2, 2) on the torus, so its displacements of two are
routed in the opposite direction to those of node 5 at (1, 1), and its
transit and own-frame lists differ from node 5's in every port. The
specification clears charges_valid at every start pulse, so two timesteps
need two loads. The second start of clustered-0 and clustered-5 comes after
the potential of ts0 is unloaded, and the charges of ts1 are loaded before it.

4.3 Checks
~~~~~~~~~~

The checks of every timestep that runs to its end are listed below.

=================================  ====================================================================
Check                              Rule
=================================  ====================================================================
Potential                          every one of the 16,384 unloaded words equals the model, plane and
                                   exponent fields included
Own frames                         each of the DUT's data frames is one of the model's frames of the
                                   node, leaves on the model's port, carries the model's exponent and
                                   points, and is seen once
Transit frames                     each frame the DUT forwards is in the model's transit list of the
                                   node, entered on the model's in port, leaves on its out port, and is
                                   seen once
Delivery                           every frame of the network reaches its modeled destination
Epoch count                        EPOCH_LOW equals the number of start pulses so far
Latency (Requirement 1)            pb_done rises within 600 us of the start pulse, timed as in section
                                   4.5, and LATENCY then reads 1 to 72,000 core_clk cycles (600 us at
                                   120 MHz). The wait for pb_done ends after 1,200 us as a hang
                                   time-out. A timestep that ends with pb_abort, as ts0 of every fault
                                   case does, has no latency and is held to the flag time of the fault
                                   checks instead
z engines (R5)                     no launch slot of a z engine (one in every 2N = 128 core_clk cycles)
                                   passes with the engine empty while the core has held a complete
                                   column for it over the two cycles before. The longest start interval
                                   with a column waiting is printed for the record. It reaches 2N + 1
                                   without a lost slot when a column is taken in the launch cycle itself
Writer FIFOs (R5)                  no push into a full column-store or plane-store writer FIFO
Bus pins                           both pin counts of section 2.2 are 0 over the whole run
Epoch                              no neighbor drops a frame of another epoch, except in the timestep
                                   after a fault, where frames of the given-up epoch may still be in
                                   the DUT's buffers (Torus Link Protocol, section 7.3)
Training                           no idle word reaches a neighbor while it trains, before the DUT's
                                   state 2 is seen (Torus Link Protocol, section 3.1)
=================================  ====================================================================

The checks of the special cases are listed below. Registers are read over
QSPI.

=================================  ====================================================================
Case and event                     Rule
=================================  ====================================================================
Table write during busy            100 us after the start, four TABLE_DATA words at address 0x41, each
                                   the complement of the loaded entry. STATUS [0] reads 1 before them,
                                   TABLE_ADDRESS reads 0x45 after them, TABLE_REFUSED [15:0] rises by
                                   exactly 4 and [31:16] not at all, TABLE_WRITES does not rise, and
                                   the timestep's potential and frames are exact (External Interface
                                   Datasheet, sections 6 and 8.1)
Start without reload               pb_done stays high and pb_abort low for 25 us, START_REFUSED rises by
                                   one, ABORTS does not, EPOCH_LOW advances by one, and every neighbor
                                   receives an abort frame of the new epoch
Fault in exchange 1                pb_abort rises within 20 us of the fault, an abort frame of the epoch
                                   reaches each of the other three neighbors within 20 us, and after
                                   the reload, with no register access, the next start is accepted
                                   within 2 ms of the fault and that timestep passes every check above
=================================  ====================================================================

The z engine and writer FIFO checks read node_core signals by hierarchical
name (z_col_start, z_col_index, z_col_done, z_col_done_index, z_out_valid,
z_out_ready, the pending flag of each dispatch block, column_push,
column_full, plane_push, plane_full and the count of each column_writer and
plane_writer FIFO). The spread of the col_start to col_done latency and the
cycles in which a write-back word waits for the column store are printed for
the record, because the write-back shares the quarter's port by design.

After a fault the modeled machine gives up the epoch as soon as pb_abort
rises: the network stops, the endpoints drop their queued frames, and they
report the epoch as aborted and send epoch frames until the next start. The
charges of ts1 are loaded over the particle bus, and the start follows once
every link is up and 25 us have passed.

4.4 Control-domain reset
~~~~~~~~~~~~~~~~~~~~~~~~

The External Interface Datasheet, section 8.2, and the Torus Link Protocol,
section 9.1, state what a reset of ctrl_clk alone does. CONTROL [2] asserts
ctrl_rst alone for 20 cycles. To place the end of the reset on a known edge
and hold it longer, rounds 1 and 2 force the net ctrl_rst of gorget_top high
for 50 ctrl_clk cycles (1 us), which is longer than the 19 cycles the
datasheet requires, and round 3 uses the register. The three rounds are
listed below.

=====  =========  ========================================================================================
Round  Time       Access and check
=====  =========  ========================================================================================
1      60 us      CS_n falls 10 ns after the third-last ctrl_clk edge of the reset, so that it is
                  low at the synchronizer output in the first cycle after it. That frame writes NODE_ID,
                  which must then read back. TABLE_ADDRESS must read 0. 10 us later no
                  neighbor may have retrained and pb_abort must be low, because links stay up.
2      150 us     CONTROL is written with the bus domain's soft reset request (0x2), then a TABLE_ADDRESS
                  write of 0x1234 has its CS_n fall 0.7 us before the reset and rise after it.
                  TABLE_ADDRESS and CONTROL must read 0, and NODE_ID must keep the node number.
3      about 170  CONTROL is written with 0x4. 2 us later CONTROL must read 0 and NODE_ID the node number,
       us         which is not written again. 10 us later no neighbor may have retrained and pb_abort must be low.
=====  =========  ========================================================================================

The timestep must then end with done and an exact potential.

4.5 Measurements
~~~~~~~~~~~~~~~~

The figures printed for every timestep that runs to its end are defined below.

=====================  ============================================================================
Figure                 Definition
=====================  ============================================================================
Latency                time from the rising edge of start_in at the pin to the first pb_clk cycle
                       with pb_done high, printed beside the LATENCY register
First frame time       time from the start to the first data frame the neighbor delivers on each
                       of the DUT's ports
Framing overhead       words of data frames and link frames received from the DUT, each with its
                       trailing idle word, divided by the point words received, from the start to
                       the time every frame of the timestep has reached its modeled destination,
                       summed over the four ports
Link occupancy         word times from the first to the last data frame on each port, divided by
                       the point words, summed over the four ports
Peak occupancy         largest count of every column-store and plane-store writer FIFO over the run
Flag time              time from the fault to pb_abort high
Ready time             time from the fault to the node core's last entry into READY before the
                       next start, read from sequence_state
Restart time           time from the fault to the accepted start of the next timestep, which the
                       reload and the 25 us wait set
=====================  ============================================================================

A data frame of 32 points costs 36 words with its idle word, so the framing
overhead has a floor of 1.125. Control, epoch and abort frames and replays
add to it.

5. Gate-Level and Four-State Runs
---------------------------------

tb/run_gate.sh takes the netlist written by Yosys (``write_verilog`` after
synth_ecp5) and runs the full-size testbench with ``+smoke``: reset,
register access, training of all four links against the endpoints, and the
charge load with charges_valid read back. The hierarchical checks of node_core
are left out of that build. The four-state check that no control output of
gorget_top is unknown after reset is the Icarus run of ``make xcheck``. It
also fails on any RTL assertion error in its log.

The testbenches need Verilator. They pass queues and strings by reference and
use associative arrays, which Icarus Verilog 13 does not support, so only the
four-state run uses Icarus.

The netlist run replaces two cells that the Yosys ECP5 library declares as
black boxes with the models in tb/gate/ecp5_block_models.v. The DP16KD model
covers the settings that synth_ecp5 writes (widths 1 to 18 on both ports
alike, and the 36-bit pseudo dual-port mode with byte enables), and the
MULT18X18D model covers the unregistered multiply. Any other setting stops
the run. tb/gate/tb_block_models.sv checks both against reference arithmetic
and is seen to fail with ``+planted``. The full netlist run also replaces
the library's TRELLIS_IO with tb/gate/trellis_io_model.v, because the
library's model tests T against 1'bz, which Verilator refuses once a
register drives T, as the pb_data enables in the pins' I/O logic do.

6. Commands
-----------

The runners are listed below with their outputs.

=======================================  ===========================================================================
Command                                  Runs
=======================================  ===========================================================================
``tb/run_reduced.sh``                    endpoint pair, network self-test, reduced machine main, windows, reset,
                                         exponent and drain scenarios, and the exponent planted run; logs in
                                         build/tb
``tb/run_reduced.sh --planted``          main scenario with one expected potential word flipped and one model frame
                                         moved to another port; passes only if the port count is reported, and
                                         notes whether the word is
``tb/run_reduced.sh --all-resets``       reset scenario with all ten domains
``tb/run_reduced.sh --only exponent``    exponent scenario and its planted run alone
``tb/run_reduced.sh --only drain``       drain scenario alone
``tb/run_full.sh``                       the nine full-size cases of section 4.2, three simulations at once;
                                         logs in build/tb/full
``tb/run_full.sh --only CASES``          the cases of section 4.2 named, separated by commas
``tb/run_full.sh --planted``             nine planted runs at nominal skew, which pass only if each fault is
                                         reported and each run fails: an expected potential word, a point of one
                                         of node 5's exchange-1 frames and the out port of one transit frame
                                         changed (planted-frames); the table words of section 4.3 written before
                                         the start instead of during busy, which must change the exchange-2
                                         frames of column (4n, 1) (planted-table); a fault case with no fault
                                         injected (planted-fault); the charges reloaded before the start that
                                         must be refused (planted-refused); the ctrl_clk reset timing without
                                         the reset, and NODE_ID held at 0 in the reset (planted-ctrl); z engine
                                         0's own col_ready held low for 400 cycles from a cycle with a column
                                         waiting (planted-zhold); port 0's transmit multiplexer kept bound to
                                         its injector from the fault into the next epoch, with the stream end's
                                         epoch compare held off (planted-late); a start in RECOVER taken as
                                         accepted and not aborted (planted-quiet); no data frame sent to node 5
                                         from 100 to 350 us after the start, which must break both latency
                                         bars (planted-slow)
``tb/run_gate.sh NETLIST``               gate-level smoke run
``tb/run_coverage.sh``                   line coverage of rtl/ over both reduced-machine scenarios, against a bar of
                                         90%; RTL assertion failures are counted but do not stop these runs, so
                                         that the coverage is written; logs and the lcov file in build/tb/coverage
=======================================  ===========================================================================

Every runner returns nonzero on any mismatch, missing file, unparsed vector
line, build failure or time-out. The endpoint pair and network self-tests are
also run once with a planted fault (``+bad_expect``, ``+break_route``), which
must fail.
