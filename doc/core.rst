Node Core
=========

1. Design
---------

The node core (``node_core``) runs the timestep in the core_clk domain. It
holds the plane store, the column store, the influence table and the exponent
tables, instantiates the four xy engines and the four z engines, and routes
frames between them and the four torus ports. The same RTL builds the full
node (N = 64, T = 4) and the reduced node (N = 16, T = 2). Its ports are the
frame streams and port status of the Reciprocal-Space FFT Node Specification,
sections 6.1 and 6.4, and the host signals of section 6.3.

The units inside the core are listed below.

=====================  ===========================================================================
Unit                   Function
=====================  ===========================================================================
Plane store            four banks of N x N words, port A owned by xy engine l
Column store           four quarters of N x N words, read port owned by z engine e
Influence table        four quarters of N x N 19-bit entries and N exponents Eg, read by z engine e
Writer FIFOs           one per receive path and store, five per store, served first on port B
Store ports            per-bank arbiters of port B of the plane and column stores
Receive paths          header decode, local store writes, transit, drop (four ports and the local share)
Injectors              frame assembly from the stores, one per port and one for the local share
Stream scheduler       per-destination frame pointers, round robin per injector
Header server          frame exponent and exchange-2 shifts, one request at a time
Trackers               column groups, z engine dispatch, exchange-2 blocks, inverse ky lines
Sequencer              READY, RUN and RECOVER states, epoch, watchdog, done and abort
=====================  ===========================================================================

2. Memories
-----------

The memories and the store ports form one unit (``core_stores``), and every
output of that unit leaves from a flip-flop, with the two exceptions listed
at the end of this section. Every RAM is a ``core_ram`` with two ports and a
read latency of two cycles. The sizes below are for N = 64. The small
exponent arrays are written with one port and read without a clock, so they
map to distributed RAM.

==========================  ======  ======  ======  ==============================================
Memory                      Copies  Words   Bits    Port A / port B
==========================  ======  ======  ======  ==============================================
Plane bank l                4       4,096   36      xy engine l / store port
Column quarter e            4       4,096   36      z engine e read / store port
Influence quarter e         4       4,096   19      z engine e read / host write
Line exponents El(z, kx)    4       256     8       z engine e read / frame completion write
Frame exponents             4       512     8       xy engine l read / frame completion write
Eg of quarter e             4       64      8       distributed, read by the dispatcher of engine e
Own line exponents          4       64      8       distributed, read by the header server
Ecol of quarter e           4       2 x 32  8       distributed, even and odd columns of a block
Writer FIFOs                10      32      61      distributed, with a 4-bit copy of the bank field
z write-back queues         4       4       52      distributed
Load and unload queues      2       4       34      distributed
==========================  ======  ======  ======  ==============================================

Each plane bank and each column quarter takes 8 EBR as 512 x 36, so the two
stores take the 64 EBR of the plan. The line and frame exponent tables take
one EBR per copy. They are copied per engine because every engine reads its
table on every cycle of a pass, and a shared table would stall a z engine on a
read. The influence table grew from 18 to 19 bits with the z engine's exact
product, which moves each quarter from 4 to 5 EBR. Influence-table writes are
registered once on their way to the table.

A read on one port of a word that the other port writes in the same cycle
returns an undefined word, which lets the 36-bit banks with two read-write
ports map onto DP16KD. The core never makes such a pair. The router reads a
plane line only after its line_done, the xy engine reads it again only after
its line_ready, and a z engine reads a column only after all its points are
written and writes it back only after reading it.

Two kinds of store output do not leave from a flip-flop, and the netlist
check of ``runs/ooc-stores/run.sh`` lists them as allowed. The 36-bit bank
words pass the half select of ``core_ram`` after their output registers,
because a block RAM's clock-to-out leaves no room for that multiplexer before
the register. Eg is read from distributed RAM without a clock, because the
dispatcher presents the column and takes Eg in the cycle of its start.

3. Store Ports
--------------

Port B of every plane bank and column quarter is shared. Each bank has its
own arbiter (``store_port``), so the four banks serve four requests per
cycle. The requesters are served in the order below. The four port writers
go first, the least recently served of those that want the bank going
first. The local share's writer goes next, then the local requesters, and
the five injectors read in the cycles that remain, again least recently
served first. Serving the ports before the local share keeps the local
writer from holding a port writer off its quarter (Design Review Record, C1).

============  =====================================  ========================  ==========================
Store         Writers (first)                        Local requesters (next)   Readers (last)
============  =====================================  ========================  ==========================
Column        exchange-1 points of ports 0 to 3,     write-back of z           exchange-2 reads of the
              then the local exchange-1 share        engine e, quarter e       five injectors
Plane         exchange-2 points of ports 0 to 3,     host load, then host      exchange-1 reads of the
              then the local exchange-2 share        unload, not while busy    five injectors
============  =====================================  ========================  ==========================

A z engine reads its quarter through port A, which no other unit drives, so a
read is never refused or delayed. Its write-back can wait for port B, because
out_ready is part of the engine interface. Every writer pops in arrival order,
so the points of one frame are written in order and the last point of a frame
is always the last one written.

3.1 Port Timing
~~~~~~~~~~~~~~~

Each bank decides once per cycle from registers only, and every grant is
registered before it reaches its source. A writer FIFO presents its head
word and the banks of the next two words from flip-flops, and a write-back
or host queue its head word and the bank of the next word. The bank field
reads as zero where no word is present, so that the field is the bank
request itself. A source pops on its registered grant, one cycle after the
decision. Its count steps between registered successors and its flags are
decoded from the registered count, so the pop only selects among ready
values. A reader's request is the AND of its own registered read select and
read valid.

The writer FIFOs and the local queues are placed apart from the port, so
each bank keeps two request registers per writer and per local requester
and decides from them. They are loaded from the source's bank fields, in
which a pop of the current cycle is not yet seen: the first holds the word
after last cycle's pop, the second the word after that one. In the next
cycle the pick registers of all four banks say whether the source was
popped again, and select the second over the first. The OR of a bank's
selected writer requests holds back its local requesters. A flush of the
writer FIFOs clears the writer registers. A word pushed into an empty
writer FIFO or local queue reaches the decision one cycle later.

The readers of a bank wait on a register of the bank, loaded with a flag
that is set wherever a writer or local requester may ask for the bank in
the next cycle: a source that the bank picks now asks with its second
candidate, one whose first candidate is for this bank asks with it, since
no other bank can take that word, and one whose first candidate is for
another bank may ask with its second. The flag is therefore exact but for
that last case, where it holds the readers back for a cycle in which the
other bank does not take the word. A simulation assertion checks in every
cycle that no writer or local request is present with the flag clear. The
flag keeps the readers' decision, whose requests come from the injectors
across the device, free of the other banks' pick registers: in release
runs 22 and 23 the path from another bank's pick copy through the writer
requests into the reader picks missed core_clk (runs/pnr-full).

Every pop and read grant is the pick register of the bank that decided it,
placed beside that bank's arbiter, and a source ORs the four banks' bits:
a writer FIFO or queue for its pop, and node_core for each injector's read
grant, over both stores. No bank decision reads another bank's decision of
the same cycle, so no path runs from one bank's arbiter to another bank or
to a source and back within a cycle. A bank learns the pops of the other
banks from their pick registers, a cycle after the decision. A reader asks
one bank until it sees its grant, so each bank masks a reader in the cycle
of the reader's grant by its own pick register alone. In release run 20 the
path from an injector's read request through the plane store's read
arbiter and the OR of the four banks' picks to the read grant register
beside the injector missed core_clk by up to 545 ps on three seeds, and in
run 21 a bank's writer pick through the next pop into another bank's
request register missed by the same kind of path (runs/pnr-full).

The picks are registered beside the arbiters, and in the next cycle one
AND-OR multiplexer per bank, shared by all writers, local requesters and
readers, selects the address and word into the bank port registers. The
reader order of a bank follows the registered pick, so no writer or local
request reaches the order registers. The cycle counts are listed below,
from the decision.

===========================================  ======  ======================================
Event                                        Cycles  Note
===========================================  ======  ======================================
Decision from registered requests            0
Pop, local pop, read grant at the source     1       the deciding bank's pick register
Access in the bank port registers            2       every source
Frame recorded by its tracker                3       column_commit, plane_commit
Read word on the bank output                 4       3 after the read grant
Unload word on unload_data                   10      9 after the pop
===========================================  ======  ======================================

A tracker records a frame one cycle after its last word is written into the
bank, because the commit and its entry are registered twice on their way from
the writer heads to the trackers, which are placed far apart. line_ready and
the dispatch of a z engine follow the record by two cycles and more, so no
unit reads that word before it is written. A tracker sees column_commit,
plane_commit and both entries straight from flip-flops of the store unit. A reader
must hold read_addr until it sees its grant, and a simulation assertion in
the store port checks that it does.

3.2 Requester Rates
~~~~~~~~~~~~~~~~~~~

A source that pops on a registered grant still shows the popped word in the
cycle of the pop. In that cycle the bank decides from the source's next word
instead. A writer or local requester, whose requests the bank registers a
cycle before it decides, is granted on consecutive cycles while it holds
three words.
A reader has no next word and is masked in the cycle of its grant, so it
reads at most every other cycle. The sustained rate of each requester on a
free bank is given below, with the rate it needs.

=========================  ===================  =========================================================
Requester                  Sustained rate       Needed
=========================  ===================  =========================================================
Port writer                1 word per cycle     a released frame at one word per cycle
Local share writer         1 word per cycle     0.5 words per cycle, the local injector's read rate
z write-back               1 word per cycle     64 words per 128-cycle column slot, in bursts
Host load                  1 word per cycle     0.833 words per cycle, the particle bus at 100 Mwords/s
Host unload                1 word per cycle     one request per cycle from the host interface
Injector read              1 word per 2 cycles  one frame of 34 words per 84 cycles per link
=========================  ===================  =========================================================

The load and unload queues take no word in START and RUN. Their ready
outputs fall in the cycle after a start pulse, because busy rises only in
the next cycle. Where a load and an unload wait for the same bank, the load
goes first. The test store_rates in ``tests/core`` runs every requester
at its rate at N = 64. A charge load of 16,384 words arrives at five words in
six cycles through a 16-word crossing that cannot refuse a word, and the
crossing never holds more than one word. The unload and each z write-back
take one word per cycle, and each of the five injectors reads one word every
two cycles, every word checked. The full-size node testbench loads its
charges over the particle bus model at one word per 100 MHz bus cycle
without gaps, so its charge load also runs at 100 Mwords/s.

4. Writer FIFO Sizing
---------------------

A port moves one 36-bit word per three cycles of its 150 MHz clock, which is
0.417 words per core_clk cycle at 120 MHz. A frame of two header words and 32
points takes 35 words on the link with its CRC, so a port delivers at most one
frame per 84 core cycles. Because the port checks the CRC before it releases a
frame, the 34 words of a frame can reach the core back to back at one word per
cycle. The 32 points of an exchange-1 frame go to the four quarters in turn,
and those of an exchange-2 frame to the four banks in turn. The local share
comes from the local injector, which reads the stores at one word every two
cycles.

The arithmetic below gives the load on one quarter of the column store. The
plane store is loaded the same way by exchange 2.

===================================================  =======================================
Quantity                                             Value
===================================================  =======================================
Port points per quarter, four ports                  4 x 8 / 84 = 0.381 words per cycle
Local share per quarter                              0.5 / 4 = 0.125 words per cycle
Writer load per quarter                              0.506 words per cycle
z write-back per quarter, engine busy                64 / 128 = 0.5 words per cycle
Peak load with the write-back                        1.006 words per cycle
Port writer wait at the start of a burst             at most 3 cycles (three other ports)
Port writer backlog in a burst                       4 words
Longest run of a quarter busy with port points       32 cycles (four frames released at once)
Local writer backlog over that run                   0.5 x 32 = 16 words
Depth chosen                                         32 words
===================================================  =======================================

The writers use about half of every quarter's cycles, so their FIFOs drain
between bursts whatever the z engines and the injectors do. A port writer
that is granted is granted again in the next cycle if its next word's quarter
is free, so once four bursts have fallen out of step each port writer is
served every cycle and holds at most a few words. The local writer waits
whenever port points hold its head's quarter. The longest such run is 32
cycles, when all four ports release a frame at once, and the local writer
then gains 16 words. It fills only if all four ports release two frames back
to back at the same moment, which needs four held receive streams at once.
The depth stays at 32 words for that case and for the plane store, which sees
the same pattern in exchange 2.

When exchange 1 and the write-back peak together, a quarter is asked for
1.006 accesses per cycle. The z write-back then falls behind by a few words,
which its engine's write-back buffer and the 4-word queue absorb, and the
exchange-2 reads of the injectors wait. The z engines lose no launch slot in
the full-size runs.

The peaks measured by the full-size node testbench over its seven cases are
listed below, against run Y of the previous store port (runs/sim-full,
section 10) and run B of this one (runs/ooc-stores, section 4).

==================================  =====================  ====================
Quantity                            Previous store port    This store port
==================================  =====================  ====================
Column writer peak, five writers    11 of 32               4 of 32
Plane writer peak, five writers     9 of 32                4 of 32
Writer FIFO overflows               0                      0
Lost z launch slots                 0                      0
==================================  =====================  ====================

Every word pushed into a writer FIFO passes a register first, to keep the
decision of the receive path and the count of the FIFO in separate cycles.
The register is the receive path's own: it registers its column and plane
push and word beside itself, so only the FIFO's registered full flag crosses
the device to the path's decision. The FIFO (``store_fifo`` with
SOURCE_STAGE) joins the registered push with its own registered room and a
register of its flush, so a push staged in a cycle of reset or flush is not
taken. Its full output rises when 31 words are stored, so that a word still
in the push register always fits, and a stored word becomes the head one
cycle later than without the register.

5. Exchanges
------------

5.1 Streams
~~~~~~~~~~~

The frames of a timestep are fixed in advance, so the stream scheduler
(``stream_scheduler``) keeps one pointer per destination and stream instead
of a queue. In a ring of two there are two streams per destination, one for
each value of the address bit that picks the port (bit 0 of kx in exchange 1,
bit 0 of the block in exchange 2). Otherwise there is one. The frames per node
are listed below.

================================  ===============================  =====================
Item                              N = 64, T = 4                    N = 16, T = 2
================================  ===============================  =====================
Exchange-1 frames per stream      4 kx x 4 planes x 2 halves = 32  2 x 4 x 1 = 8
Exchange-2 frames per stream      4 kx x 8 blocks = 32             4 x 1 = 4
Frames per node and exchange      16 x 32 = 512                    4 x 2 x 8 = 64, 32
================================  ===============================  =====================

An exchange-1 frame (l, kx, h) is ready once line (l, kx) has been reported by
line_done. An exchange-2 frame (kx, b) is ready once all eight columns of block
b of kx have been written back. Each stream is routed from the node itself by
the rules of the specification, section 4.2, and the port is fixed at the
start pulse. Injector p chooses among the destinations whose current frame is
ready and routed to port p, in round robin. One arbiter serves the five
injectors in turn, one per cycle, and keeps the last grant of each. It takes
the registered requests of the injector in turn and registers its grant, so a
pick can wait up to six cycles. It is made while the injector still sends its
current frame of at least 34 cycles. Within a destination, exchange 1 goes
before exchange 2. Injector 4 takes the streams of the node itself and feeds
the local receive path.

The next frame of an injector is chosen while it sends the current one, in
two registered steps. The arbiter picks a destination from registered
requests, and in the next cycle its stream and frame fields are latched as
the offer that the injector takes. A stream advances one cycle after its frame
is taken, and the injector takes no grant for three cycles, so an advanced
stream is not offered again before its readiness is evaluated anew. Nor does
it take the grant of the cycle after a clear, which still comes from the
requests before it. Readiness only
rises while a stream waits, so a destination picked from earlier requests
still has a ready stream. The offer's valid is registered from its next value
and the registered RUN flag, so it stays high for one cycle after RUN ends. An
injector that takes a frame in that cycle sees RECOVER a cycle later and
drops the frame before it reaches a port (section 6).

One multiplexer forms the offer for all five injectors. An injector latches
its offer in the cycle after its load, and at most one injector loads in a
cycle, so the multiplexer reads the grant of the previous cycle and the
streams of the injector it went to, both from registers. In simulation the
scheduler asserts, in every cycle in which an offer is latched, that no other
injector latches and that this grant and these streams equal the pick and
streams of the injector that latches. The offer is then the one that a
multiplexer for each injector would give, because the multiplexer reads
nothing else but the stream state of the same cycle.

5.2 Frame assembly
~~~~~~~~~~~~~~~~~~

An injector (``injector``) takes one frame descriptor at a time. It asks the
header server (``header_server``) for the frame exponent. The server answers
one injector at a time, seven cycles after a registered request cycle: table
read, three levels of the largest exponent, differences, shifts clamped to 0
to 19, and the grant. The injector then writes the two header words to its
16-word output FIFO and reads the points through the store ports, counting
reads in flight against the FIFO space. A read is asked only while two more
words fit, because the space is decided a cycle ahead. Exchange-1 points are
sent as stored, with the line exponent El(l, kx). For exchange 2 the header
server reads the eight Ecol of the block from the quarter tables (two per
quarter in one cycle), takes the largest as the frame exponent and gives a
shift per column. Every point is then aligned by ``align18`` (nearest, ties to
even, shift clamped to 19) in three pipeline stages after the bank read: a
shift by a multiple of four, a shift by 0 to 3 with the guard and sticky bits,
and the rounding. The host unload path aligns its words in the same three
stages. The frame exponent is the same for all 16 destinations of a block.

The injector's next-frame ready, header request, read request and read
address are registered from its next state, so they keep the cycle they had
as decodes of the state. Its idle flag is registered from the state and is a
cycle late, which only delays done and the exit from RECOVER by a cycle.

5.3 Receive paths
~~~~~~~~~~~~~~~~~

A receive path (``rx_path``) takes its frames through a two-entry register
slice (``stream_skid``), whose in_ready leaves a flip-flop, because the stream
end and the local injector that feed it sit across the core. It holds the two
header words and decides in the next cycle, with the slice held, from those
registers alone. A data frame of the
current epoch byte addressed to the node goes to its writer FIFO, with the
store address of every point computed from the payload address. A frame for
another node goes to the transmit multiplexer of its next port, which forwards
it before the port's own injector. Everything else is consumed and counted as
dropped. A receive path registers its copy of the epoch byte (section 6.2) at
its input and compares a frame's byte with that register. It passes the
sequencer's RUN flag and epoch live flag through two registers of its own, so
that its windows open in the cycle in which the header check first sees the
new epoch. It takes local frames from the third cycle of RUN on, and a word
that it takes in the two cycles after RUN has ended lands in a writer FIFO
that RECOVER flushes. The checks are listed below.

=================================  ======================================================
Case                               Action
=================================  ======================================================
Type other than 1 or 2             drop
Epoch byte differs                 drop
Local, node not in RUN             drop (also a frame cut short by an abort)
Local exchange 1, kx not owned     drop
Local, wrong point count           drop
Transit, epoch aborted             drop
First word without first flag      drop up to the last flag
=================================  ======================================================

Transit words leave each port's receive path through a two-word register, so
no combinational path runs from one port's receive queue to another port's
transmit side. Each word carries its port one-hot, and the request is zero
while the register is empty, so that a multiplexer sees a path only while its
head word is for that multiplexer's own port.

5.4 Transmit multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a multiplexer (``transmit_mux``) that picks the transit path
whose head word is for it, by least-recently-granted arbitration, or else its
own injector at the first word of a frame, and keeps that source to the last
word. The chosen word passes a two-word output register and then a
two-entry slice (``stream_skid``), which drives tx_data, tx_valid, tx_first
and tx_last. The port's tx_ready reaches only the slice, and the multiplexer
sees the slice's registered ready. The ready of each source is a register,
loaded from the source that the multiplexer will hold next and from whether
the spare stage will be empty. A frame leaves the core two cycles later than
it did without the output register and the slice, and the multiplexer is free
for the next frame as soon as the last word enters the register.

5.5 Completion tracking
~~~~~~~~~~~~~~~~~~~~~~~

The last point of every frame lies in quarter or bank 3, so at most one frame
per store completes in a cycle. When it is written, the tracker records the
frame exponent. In the column store, El(z, kx) is written to all four line
exponent copies, Ec(kx) takes the larger of itself and El, and the count of
the group (kx, h) grows by one. A group holds F = min(32, N) columns and is
complete after N frames, one from every plane. Complete groups enter a list
that every z engine walks, taking its own F / 4 columns of each group with
col_emax = Ec(kx) and col_eg = Eg(kx, ky). In the plane store, the frame
exponent goes to all four frame exponent copies, and line kx is ready after
N / 8 frames, when line_ready goes to all four xy engines. Each line and
each group counts in a counter of its own, and the line or group that
completes is announced one cycle after the record. The line tracker takes
the enable of line_ready_kx from a register of its own, so line_ready comes
two cycles after the count. The block tracker registers the z engines'
column completions on entry and counts them a cycle later. The column tracker compares the frame exponent
with Ec(kx) in one cycle and writes the larger in the next, and a group
enters the list two cycles after its last count, when Ec(kx) holds that
frame's exponent. Ec(kx) is final by then, because both halves of a line
carry the same exponent, so the list stores it with the group. Each tracker
registers the completion on entry, and each exponent RAM copy has a write
register of its own, so the counts and the exponent writes come one cycle
after the store records the frame.

The column tracker (``column_tracker``) offers each z engine a column from
registers. The offer (z_col_start), the column index and col_emax are loaded
from the next list pointer and the next list, including a group that enters
the list in the same cycle, so they appear in the same cycle as a decode of
the list would. The engine takes the offer when its col_ready is high, and
the tracker advances on the same condition. The offer follows the registered
RUN flag and stays up for one cycle after RUN ends, when the engine abort
keeps the engine from taking it. The exchange-2 blocks are counted by the
block tracker (``block_tracker``), the plane lines by the line tracker
(``line_tracker``) and the finished own lines by ``own_line_tracker``.

5.6 Unit boundaries
~~~~~~~~~~~~~~~~~~~

The node core's top file only connects its units. Every output of a unit
must come from a flip-flop, because a unit timed alone has no delay on its
ports and the paths between units are long in the chip. ``make
check-unit-outputs`` synthesizes each unit alone and checks every output bit
of its netlist (``scripts/check_unit_outputs.py``). A bit passes when it is
driven by a TRELLIS_FF, by a DP16KD port with its output register, or by a
constant. The units and the outputs that do not pass are listed below.

======================  ==============================================  ==================================
Module                  Function                                        Outputs not from a flip-flop
======================  ==============================================  ==================================
``core_sequencer``      node states, epoch, watchdog, broadcast copies  none
``column_tracker``      column groups, z dispatch, line exponents El    none
``block_tracker``       exchange-2 block readiness                      none
``line_tracker``        inverse-ky line completion, frame exponents     none
``own_line_tracker``    finished own column-pass lines                  none
``stream_scheduler``    stream pointers and next-frame offers           none
``header_server``       frame exponents, exchange-2 shifts, Ecol, El    none
``injector``            frame assembly, read pipeline, output FIFO      none
``rx_path``             input slice, header decode, store writes        none
``transmit_mux``        per-port transit and injector multiplexers      none
``store_port``          bank arbiters of one store                      none
``store_fifo``          writer FIFO and store queues, registered heads  none
``core_stores``         stores, influence table, writer FIFOs, ports    bank words of port A and B, Eg
``core_fifo``           writer FIFO                                     none
``stream_skid``         two-entry register slice                        none
======================  ==============================================  ==================================

The receive path's push and entry leave from its own registers, the push
stage of the writer FIFOs, which count the registered word against their
space.

6. Sequencing, Epoch and Abort
------------------------------

6.1 Node states
~~~~~~~~~~~~~~~

The sequencer (``core_sequencer``) follows the node states of the Torus Link
Protocol, section 7, with a START state of one cycle between READY and RUN.
The trackers, stream pointers and completion counts clear at the end of START
from a register, which keeps the wide clear out of the start decision. The
sequence state, busy and the RUN flag are registered from the next state, so
they change in the cycle of the transition. The transitions are listed below.

=========  ================================================================  ===========
State      Event                                                             Next state
=========  ================================================================  ===========
READY      start, charges_valid high, every port up                          START
READY      start, charges_valid low (start_refused, abort sent, no flag)     READY
READY      start with a port down, larger epoch heard, link_down_event, or
           (epoch live) a current abort                                      RECOVER
START      link_down_event, start, larger epoch                              RECOVER
START      otherwise, after one cycle                                        RUN
RUN        done: every inv_done seen, every own frame handed to a port, and
           the node drained                                                  READY
RUN        link_down_event, current abort, start, larger epoch, watchdog     RECOVER
RECOVER    drained, 20 us settled, every port up or down for 1 ms, and no
           port coming up in that cycle                                      READY
=========  ================================================================  ===========

The node is drained when every injector is idle and every up port is
drained. A port counts as drained when its link is down, or after 64
core_clk cycles in which its replay buffer held no unacknowledged frame, no
transmit credit came back, no word was offered to it and its injector was
idle. The port's own drained output crosses from tx_clk with link_up and
lags a frame that enters its replay buffer by about 20 cycles, which the 64
cycles cover. The settle time restarts on entry to RECOVER, on every start
pulse, on a port coming up and on an adopted count.

The checks that every frame has been taken and that the node is drained are
registered, so done and the exit from RECOVER come one or two cycles after
them. This is safe because no frame can be taken once every stream pointer
is at its end, nor while the node is in RECOVER.

Every start pulse increments the epoch, in every state. The largest
epoch_remote heard is found over four register stages, with its successor
added in the last, and adopted once it is larger than the node's own count,
four cycles after its epoch_remote_valid. A port compares a heard count with
its kept one in two 20-bit halves and decides a cycle later, so
epoch_remote_valid follows the crossing's output by two cycles. Entering RECOVER marks the epoch
aborted, pulses aborted, pulses abort_out on all four ports and pulses abort
on all engines. A start or an adopted epoch during RECOVER sends abort_out
again, so the port announces the new epoch byte as aborted too. The writer
FIFOs are flushed while in RECOVER. An injector whose frame has not reached
its port drops it, and one that has started a frame completes it, because the
port holds tx_ready until the last word. The injector empties its output FIFO
in the cycle in which the drop is due and resets its read pipeline and state
from a register a cycle later. Transit continues in READY and stops only for
an aborted epoch.

The timing constants are listed below.

=====================  ===============  ==========================
Constant               Cycles           Time at 120 MHz
=====================  ===============  ==========================
Watchdog from start    120,000          1,000 us
Settle in RECOVER      2,400            20 us
Port given up          120,000          1 ms
=====================  ===============  ==========================

Each count keeps a flag register that is set in the cycle in which the count
reaches its limit, and the state decision reads the flags, not a 17-bit
compare. Simulation-only assertions in ``core_sequencer`` hold each flag equal
to the compare that it replaces.

busy is high in START and RUN. Loads, unloads and table writes are served in
READY and RECOVER. A table write while busy is dropped and pulses
table_refused. A start in RECOVER is refused, because the node cannot take part
in the epoch.

6.2 Broadcast copies
~~~~~~~~~~~~~~~~~~~~

The state that many units read reaches each of them through a register of
its own, loaded from the sequencer's registers, so that the sequencer drives
only these registers and each copy can be placed beside its user. Every
compare against the epoch is made on the user's copy. Yosys keeps the copies
apart (``keep``). The copies are listed below.

=====================  ======  ==================================  ===========================
Copy                   Count   User                                Behind the sequencer
=====================  ======  ==================================  ===========================
epoch_local (40 bits)  4       port p, stale frames and abort      1 cycle
                               frames, epoch frames
epoch_aborted          4       port p, repeated abort frames       1 cycle
node_ready             4       port p, repeated link frames        1 cycle
Injector epoch byte    5       injector i, header word H0          1 cycle
Injector RECOVER       5       injector i, frame drop              1 cycle
Receive epoch byte     5       receive path w, frame check         1 cycle, 2 with its input copy
Receive epoch live     5       receive path w, transit             1 cycle, 3 with its own two
Receive RUN            5       receive path w, local frames        2 cycles (its own)
=====================  ======  ==================================  ===========================

The trackers, the stream scheduler and the store side read the registered
RUN flag, busy and the sequence state directly, and the engines read
fwd_start and engine_abort.

The node number comes from host_core in the same way, through 15 registered
copies (the stream scheduler, each injector, each receive path and each xy
engine), one cycle behind host_core's register. host_core changes the number
only while the node is idle and not in the cycle of a start pulse, so every
copy equals it from the cycle after the pulse, when the scheduler first reads
it. The sequencer and the store side take the start pulse from a register of
their own, loaded in the same cycle as host_core's.

6.3 Aborts around the start pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer registers abort_in, link_down_event and link_up on entry, so a
port's link level and its down pulse reach the state decision in the same
cycle, three cycles after the port's outputs (two status registers in
gorget_top and the sequencer's own). A port compares an abort frame with its
epoch_local, which passes the sequencer's fan-out register and one more
register near the port, and registers the result, which returns through the
two status registers. An abort seen by the sequencer therefore refers to the
epoch of six cycles before (ABORT_DELAY). It is taken as an abort of the
current epoch only if the epoch has not moved in those six cycles and no
start pulse arrives in the same cycle. An abort of the finished epoch that meets the start pulse, START or the
first RUN cycles is therefore ignored, and the new timestep runs. Neighbors
repeat their abort frame until they report READY, so such a frame can reach a
node in the cycle of its start pulse. An abort of the new epoch takes at least
one hop (0.96 us, Torus Link Protocol, section 7.4) after a neighbor's start
pulse and arrives in RUN. The cycles are listed in the Torus Link Protocol,
section 7.5.

An abort of the new epoch that reaches a node before its own start pulse is
dropped by the port, which compares it with the old epoch. The neighbor's
ports repeat the frame every 64 words while that node is not ready, from the
epoch_aborted and node_ready copies of the fan-out, so the node flags the new
timestep at the first repeat after its start, at most 1.3 us later.

7. Observation Points
---------------------

The signals below are kept for testbenches, which read them hierarchically.

==========================================  =============================================================
Signal                                      Meaning
==========================================  =============================================================
column_writer[w].count, .peak               occupancy and peak of column writer w (0 to 3 ports, 4 local)
plane_writer[w].count, .peak                the same for the plane store
writer_stall[w]                             a local word waited on a full writer FIFO in the cycle before
z_writeback_stall_cycles[e]                 cycles with out_valid high and out_ready low
first_tx_cycle[p], first_rx_cycle[p]        cycles from the start to the first frame on port p
frames_injected[i]                          frames sent by injector i (4 is the local share)
frames_received[w], frames_forwarded[w]     local and transit frames of receive path w
frames_dropped[w]                           frames dropped by receive path w
sequence_state                              node state (READY 0, RUN 1, RECOVER 2, START 3)
sequencer.epoch_dead                        aborted epoch
z_col_start[e], z_col_ready[e]              column offer to z engine e and its ready; both high is a start
column_tracker.pending[e]                   the offer register of z engine e
==========================================  =============================================================

Simulation assertions (compiled unless SYNTHESIS is defined) check that no
writer FIFO is pushed while full, that no word waits on a full writer FIFO in
RUN, that no writer touches a column after its dispatch to a z engine, and that
every frame ends in quarter or bank 3.

8. Verification
---------------

The testbenches in ``tests/core`` run with ``tests/core/run.sh`` (Verilator)
and are listed below. The machine testbench uses behavioral stand-ins for the
xy and z engines, which transpose instead of transforming and give every line
and column an exponent that the testbench predicts. Every alignment and
exponent of the core is therefore checked bit for bit against an independent
reference in the testbench. The FFT arithmetic is checked by the node test,
which runs the real engines.

==========================  ===============================================================================
Test                        Content
==========================  ===============================================================================
align                       ``align18`` against 98,472 vectors of the model's align, ties at every shift
store                       five writers with random stalls at link rate, in bursts and saturated, a reader
                            and a writer in the free cycles, order per writer and every word read back
machine16                   four nodes (N = 16, T = 2), links with random gaps, potentials and exponents
                            checked, a refused start, a refused table write, a link fault mid-exchange,
                            an abort of the old epoch in the start cycle (stale_abort)
machine16_stale_window      a finished timestep, then an abort frame of the finished epoch at node 0 port 0
                            from the cycle before the next start pulse to four cycles after it, registered
                            against epoch_local as the port does; the new timestep must finish on every node
machine16_early_abort       node 0 starts 40 cycles after the others, and an abort frame of the new epoch
                            reaches it in between and again every 154 cycles (64 words), as a port repeats
                            it while its node is not ready; node 0 must flag the timestep
machine64 (FULL=1)          sixteen nodes (N = 64, T = 4), the same checks at full size
reset_four_state            Icarus, real engines, no unknown control output in the 200 cycles after reset,
                            with a load and a table write in the first cycle
node16                      one node (N = 16, T = 2) with real engines on the model's vectors, each of the
                            four nodes in turn, every frame sent and the potential compared bit for bit
node64 (FULL=1)             node 5 of the full machine (N = 64, T = 4), the same checks
offer_proof_64, _16         yosys SAT induction on the stream scheduler from a reset, for any inputs: the
                            injector that latches an offer is the only one, and the shared multiplexer's
                            pick and streams equal that injector's own grant and streams
offer_planted               the same proof on a copy whose multiplexer takes the arbiter's current turn,
                            which must give a counterexample
settle_aborted, _done       core_sequencer alone: a port down for 50 us and up again with a start 12 us
                            later, in READY with the epoch aborted and after a done timestep; RECOVER at
                            the link down, no READY within 20 us of the port coming up, the start refused
==========================  ===============================================================================

Each check is also run on a bad input (a corrupted vector, expected word or
charge) and must fail there. The bad input of the node test clears bit 18 of
every influence entry, which makes every exchange-2 frame to another node
differ while the node's own potential can still match. machine16_stale_window
fails on the sequencer that ignored abort_in only in START, where every node
aborted the new timestep. In machine16_early_abort the testbench makes the
repeats in place of the neighbor's port, so the test covers the sequencer's
side. The port's repeats are covered by the link scenario abort_frame_lost.
The machine testbench does not model the link protocol, the port's own epoch
flood or a port that stays down. The node test drives its ports at frame
level with the model's frames, and holds back the exchange-2 frames until the
node has sent all of its exchange-1 frames.

The unit output check is seen to fail on ``tests/cases/unit_outputs``, a
unit whose busy output leaves from a LUT, and ``make check-unit-outputs``
requires that failure.

9. Port Streams
---------------

9.1 Structure
~~~~~~~~~~~~~

Every torus port meets the core through two frame streams of 36-bit words,
the transmit stream from the core to the port and the receive stream from the
port to the core. The ports sit at the left and right edges of the device and
the core in the middle, so each stream crosses half the device. Transit words
travel inside the core, from one port's receive stream through its receive
path and the transmit multiplexer into another port's transmit stream. Freed
receive slots and released replay slots are counted inside the port. These two
streams are therefore the only ones that cross between a port and the core,
and both are credit-based.

Each stream has a sending end (``credit_sender``) and a receiving end
(``credit_receiver``). The core ends of a port's two streams are in
``port_streams``, which ``gorget_top`` instantiates once per port beside
``node_core``. The port ends are inside ``torus_port``, between
``link_core_side`` and the stream wires. The port regions of the floorplan
leave them free, as they leave every core_clk cell of the port, so the placer
sets them between the port's buffers and the stream wires. The ends are
listed below.

==========  ============================  =============================  ==================================
Stream      Sending end                   Receiving end                  Taken by
==========  ============================  =============================  ==================================
Transmit    ``stream[p].ends.tx_send``    ``port[p].link.tx_receive``    replay buffer writes of the port
Receive     ``port[p].link.rx_send``      ``stream[p].ends.rx_receive``  receive path p of the core
==========  ============================  =============================  ==================================

Data, valid, first and last are registered at the sender's output, in one
middle stage (``credit_pipe``, one stage for each half-width crossed) and at
the receiver's input. A credit returns from the receiver's output register
through one middle stage into an input register of the sender. No ready, room
or full signal crosses. The tx_ready that ``node_core`` sees comes from the
registers of the core end, and rx_ready goes only into the core end's buffer.
The wires of one stream between its ends are listed below.

=================  =====  ======================  =============================================
Signal             Width  Direction               Meaning
=================  =====  ======================  =============================================
<dir>_data         36     sender to receiver      word
<dir>_valid        1      sender to receiver      word present, one credit spent
<dir>_first        1      sender to receiver      first word of a frame
<dir>_last         1      sender to receiver      last word of a frame
<dir>_reset        1      sender to receiver      sending end in reset
<dir>_credit       1      receiver to sender      one word has left the buffer
<dir>_credit_reset 1      receiver to sender      receiving end in a reset sequence
=================  =====  ======================  =============================================

9.2 Credits and Buffer Size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sender holds a count of credits equal to the free room of the receiver's
buffer. It spends one credit on every word and gets one back for every word
that leaves the buffer. It starts a frame only while it holds credits for the
longest frame, 34 words (two header words and 32 points), so its ready stays
high from the first word of a frame to the last. This keeps the rule of the
Reciprocal-Space FFT Node Specification, section 6.1, that tx_ready is held
until the last word. The port's sender on the receive stream takes its
source's words through a two-word input skid with a registered ready, which
keeps the port queue's valid off the credit logic. Its source, the receive
queue of ``link_core_side``, keeps a frame that it has begun through a flush
and needs no ready held through a frame.

The receiver writes every word into distributed RAM and hands a frame on only
once its last word is stored. A reset at either end can therefore never leave
the consumer with part of a frame. Two output registers outside the buffer
hold the next words for the consumer, so a word leaves the buffer on
registered room alone and the consumer's ready only shifts them. Whether
one and two whole-frame words are waiting is also kept in flops, updated
from compares of the present counts, so that no compare of the count lies
between a move and the output registers.

The round trip of a credit is counted below, from the cycle in which the
sender takes a word to the first cycle in which it can spend that credit
again, with the receiver taking every word as it lands.

======================================================  ======
Step                                                    Cycles
======================================================  ======
Sender output register                                  1
Middle stage                                            1
Receiver input register                                 1
Buffer write                                            1
Move to the output registers, credit register           1
Middle stage                                            1
Sender input register                                   1
Credit count into the ready register                    1
Round trip                                              8
Round trip with two cycles of margin (ROUND_TRIP)       10
======================================================  ======

Each buffer holds its burst and the round trip, in 16-word RAM columns of
TRELLIS_DPR16X4 with 38 bits a word (data, first and last). The sizes are
derived below.

==========  ============================================  ===========  ======  ===============
Stream      Burst                                         Burst + 10   Depth   DPR16X4 each
==========  ============================================  ===========  ======  ===============
Transmit    one frame, 34 words                           44           48      30
Receive     two frames, 2 x 34 words                      78           80      50
==========  ============================================  ===========  ======  ===============

The transmit burst is one frame, because the sender reserves room for a whole
frame before it begins one. The port takes a frame into its replay buffer as
soon as a slot is free, at one word per cycle. The receive burst is two
frames. The router takes a transit frame only as fast as its outgoing port's
stream accepts it, and while it does the port must be able to read its next
frame out of its own receive buffer, or the slots of that buffer, and with
them the link's credits, stay taken. With one frame of receive buffer the
full-size node took 489.6 us for the random set, against 465.6 us with two
(runs/ooc-link, Credit Streams).

A sender that holds a whole frame's room for every frame it begins sustains,
with a one-frame buffer and 34-word frames, one frame per 61 cycles (it waits
after each frame for 20 credits, which return from the 41st cycle), or 0.56
words per cycle. A port moves at most 0.417 words per core_clk cycle (one
word per three cycles of its 150 MHz clock). With two frames of buffer the
sender runs at one word per cycle. The eight buffers of the four ports take
320 TRELLIS_DPR16X4 and no EBR.

The receive stream's core end also drops a frame whose first word, while it
waits in the output register, carries an epoch byte other than that of
epoch_local, as ``link_core_side`` does in the port, because a frame can
wait in the buffer while the epoch moves on. The end takes the byte from the
sequencer's copy for its port into a kept register of its own and registers
the compare, so the check follows that copy two cycles late (S + 4 in the
Torus Link Protocol, section 7.5). A frame of the old epoch offered before
then is dropped by the receive path, whose check changes in the same cycle.

On the transmit stream, ``link_core_side`` makes the same check on a first
word as it enters the replay buffer. It compares the word with the port's
epoch byte into a register and takes a first word only in its second cycle
on the stream, which costs one cycle per frame against the 2.4 cycles that
the link needs for each word.

9.3 Reset
~~~~~~~~~

Each end has a soft reset and the core reset. The soft reset of both port
ends is the pause of ``link_core_side`` (its flush or hold), which a reset
of any of the port's three domains raises through the request and
acknowledge handshake of the port's crossings. The core ends have only the
core reset, which resets the port ends, ``link_core_side`` and
``node_core`` with them. The sequence is listed below.

======================  ===========================================  =================================================
Phase                   Sender                                       Receiver
======================  ===========================================  =================================================
A reset is seen         stops, clears its credits, drops ready       stops writing, drops every arriving word, pauses
                                                                     its output, raises credit_reset
The reset ends          takes a frame that its source had begun      finishes the frame that it had begun handing on,
                        to its last word and drops it                which is whole in the buffer, then empties it
Quiet                   ignores a fall of credit_reset for QUIET     waits QUIET cycles after the last reset seen,
                        cycles after its own reset                   so that every word sent before the sender
                                                                     stopped has arrived and been dropped
Restore                 takes the whole depth at the fall            drops credit_reset
======================  ===========================================  =================================================

QUIET is 14 cycles, the round trip with four cycles of margin. The sender
ignores a fall for that long because a fall already on its way when its own
reset began belongs to an earlier sequence and grants nothing. Neither end
moves a word to or from its own side while a reset is seen there.

Each end registers its pause before the credit and buffer logic, because the
pause fans out from the port's crossing handshake and was the worst core_clk
path of the ends (runs/ooc-link, Credit Streams). A port end therefore
begins and ends its reset sequence a cycle after ``link_core_side`` pauses
and resumes. Its handshake with ``link_core_side`` is closed on the pause
itself as well, so no word moves in the added cycle. The pause also sets
the end's reset level (reset or credit_reset) directly, so a reset of a
port still reaches the core ends three cycles after the port's pause, and
``node_core``'s streams stop within the three cycles of the port's crossing
handshake plus these three. A word that a port end sends in the added
cycle travels with the reset level and is dropped by the core end.

A simulation assertion (``credit_ledger``, one per stream in ``gorget_top``)
checks that the sender's credits, the words in flight (sender output, middle
stages, receiver input), the words in the buffer and the credits in flight
(receiver credit register, middle stages, sender input) sum to the depth. It is
checked on every cycle in which both ends run with no reset seen at either
end or carried in a stage. Inside a reset sequence the sender holds no credit
and the receiver drops what it holds, so the sum is not defined there.

9.4 Verification
~~~~~~~~~~~~~~~~

``tests/link/tb_credit.sv`` (run by ``tests/link/run.sh`` on three seeds for
the ends of each stream, the receive stream's with its input skid and 80
words) drives one stream with frames of 3 to 34 words, random stalls at both
ends and sink holds of 400 cycles, then 20 resets at the sending end and 20
at the receiving end of 1 to 30 cycles, each landing while the sender is
inside a frame and the receiver is handing one on. It checks that every frame arrives whole, in
order and once, that every frame sent after the last reset arrives, that no
word moves at an end in reset, and it runs the conservation check. The four
case files in ``tests/cases/credit`` each plant one fault, which the runs of
both streams must catch.

==================  ====================================================  ============================
Case                Fault                                                 Caught by
==================  ====================================================  ============================
dropped_credit      one credit lost on the return wire                    conservation check
extra_credit        one credit added on the return wire                   conservation check
skipped_word        a word index changed on the data wire                 split check
older_serial        a first word carries the previous frame's serial      duplicate check
==================  ====================================================  ============================
