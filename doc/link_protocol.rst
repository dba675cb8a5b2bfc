Torus Link Protocol
===================

1. Design
---------

Each of the four torus ports is a full-duplex link made of two independent
directions. A direction carries three 600 Mb/s LVDS data lanes and a forwarded
300 MHz clock. The receiver gears each lane 4:1 into its own 150 MHz domain,
trains the lanes to a common word boundary, and then receives a continuous
stream of 36-bit words. Words are grouped into frames, each closed by a CRC-32
word and followed by an idle word. Data frames are numbered and kept in a
replay buffer until acknowledged, and the sender goes back to the first frame
that the receiver rejects (go-back-N). Credits keep the sender from
overrunning the receive buffer. An epoch count, carried in every header,
separates the frames of one timestep from those of the next, so a timestep
that fails on any link can be aborted everywhere and the machine started
again without help from the host.

Frame formats, the end-to-end header fields and the router interface are
fixed in the Reciprocal-Space FFT Node Specification, sections 4.1 and 6.1.
This document fixes everything else on the link. The receive clock of port p
is rx_clk<p>, and the transmit clock of the port's side is tx_clk_l or
tx_clk_r, written tx_clk below.

2. Physical Layer
-----------------

2.1 Lanes and words
~~~~~~~~~~~~~~~~~~~

A word takes three cycles of the 150 MHz fabric clock (20 ns). In each cycle
the port moves one 12-bit chunk, four bits on each lane. Chunk k (k = 0, 1, 2)
holds word bits [35 - 12k : 24 - 12k] and is sent in cycle k of the word.
The bits of each lane are listed below. Within a lane nibble, the most
significant bit is sent first and is captured in Q0 of IDDRX2F.

======  ===========  ===========  ===========
Lane    Cycle 0      Cycle 1      Cycle 2
======  ===========  ===========  ===========
0       [35:32]      [23:20]      [11:8]
1       [31:28]      [19:16]      [7:4]
2       [27:24]      [15:12]      [3:0]
======  ===========  ===========  ===========

The forwarded clock is a 300 MHz square wave from an ODDRX2F driven with the
constant pattern 1010, edge-aligned with the data. It drives the receiver's
edge clock, and the DELAYF of each data lane centers that lane's eye on it. The
lanes of one port may arrive up to 5 ns (3 UI) apart, which is less than one
nibble, so after bit alignment the lanes differ by at most one fabric cycle.

2.2 Word classes
~~~~~~~~~~~~~~~~

The receiver sorts the words it sees at a frame boundary by the values below.
A normalized mantissa never takes the value -131072 (section 2.1 of the node
specification), so the idle word cannot occur inside a frame's points.

============  ====================  =================================================
Word          Value                 Use
============  ====================  =================================================
Idle          36'h8_0001_5A5A       fills the gaps and follows every frame (re = -131072)
Training      36'hFFF_000_SSS       training pattern, S is the state code (section 3.1)
Frame start   H0[35:32] in 1 to 5   first word of a frame (section 4)
Other         any other value       framing error at a frame boundary
============  ====================  =================================================

3. Training
-----------

3.1 Training word
~~~~~~~~~~~~~~~~~

While a port trains, its transmitter sends nothing but training words. Each
lane carries the nibbles F, 0 and S in cycles 0, 1 and 2. The run of four ones
followed by four zeros occurs once in every 12 bits of a lane for each of the
three codes, so it marks the nibble boundary and the word phase on every lane.
The state codes are listed below. Any two codes differ in two bits.

=====  ==========================  ====  ===================
Value  State                       S     Training word
=====  ==========================  ====  ===================
0      not aligned                 3     36'hFFF_000_333
1      aligned                     5     36'hFFF_000_555
2      partner seen aligned        6     36'hFFF_000_666
=====  ==========================  ====  ===================

A training word is valid only when all three lanes carry the same code. The
received partner state P changes only after four consecutive valid training
words with the same code.

3.2 Receiver alignment
~~~~~~~~~~~~~~~~~~~~~~

The receiver aligns each lane in the steps below. The steps run on rx_clk and
restart from the sweep whenever a step fails.

1. Eye sweep. The lane's DELAYF is stepped from tap 0 to tap 127. At each tap
   the receiver waits 8 cycles and then makes up to two checks of 24 cycles. A
   tap passes if in either check every nibble equals the nibble three cycles
   earlier. The second check hides a change of the partner's state code in
   mid-sweep.
2. Centering. The longest run of passing taps is found, and the DELAYF is set
   to its middle tap. A run shorter than 16 taps (0.4 ns) fails the step.
3. Bit slip. A fabric shifter picks 4 of the last 8 received bits, at an offset
   of 0 to 3. The offset is stepped until the lane shows nibble F followed by
   nibble 0, with 8 cycles allowed at each offset. Bit slip is done in the
   fabric because the ALIGNWD input of IDDRX2F is not used.
4. Word phase and deskew. The cycle holding nibble F is chunk 0 of the lane.
   A FIFO of four nibbles per lane delays each lane by 0 to 2 cycles so that
   all three lanes present chunk 0 in the same cycle. The lane offsets are
   taken in the range -1 to +1 cycle, which is unambiguous because the skew is
   below one nibble.
5. Check. The receiver is aligned after 16 consecutive valid training words.

The timing of one alignment is listed below. The DELAYF tap of 25 ps is an
assumed figure, to be confirmed against the device data sheet.

=======================  ==================================  =========
Step                     Cycles of rx_clk                    Time
=======================  ==================================  =========
Eye sweep, worst case    128 x (8 + 2 x 24) = 7,168          47.8 us
Bit slip, worst case     4 x 8 = 32                          0.2 us
Deskew and check         about 60                            0.4 us
Alignment                                                    48.4 us
=======================  ==================================  =========

3.3 Handshake
~~~~~~~~~~~~~

The state value sent in the training words is set as listed below.

=========================================  ==============
Condition                                  State sent
=========================================  ==============
Receiver not aligned                       0
Receiver aligned, P = 0 or not yet seen    1
Receiver aligned, P = 1 or 2               2
=========================================  ==============

A port takes no partner state during the first 4,096 rx_clk cycles (27 us)
of a training attempt. A word that the partner sent about the previous
attempt could otherwise bring the link up on one end only. Every sweep covers
all 128 taps, so the alignment never finishes sooner, and the longest round
trip of a training word is below 1 us.

A port that sends state 2 comes up in either of two ways. Normally P has been
2 for 8 consecutive training words and the port has since sent 16 training
words of state 2. Otherwise it receives an idle word, which shows that the
partner came up first, having seen this port's state 2. The second way also
covers a partner whose last words of state 2 were all lost. On coming up, the
transmitter sends at least one idle word and then an epoch frame
(section 7.1).

A link that is up ignores training words of state 2, because a partner that
came up one word later still finishes its own 16 words. The link comes up
only on the third state value, so a partner that has not seen our receiver
aligned can never be left behind. A two-valued report would let one end come
up while the other still waited.

3.4 Entering training
~~~~~~~~~~~~~~~~~~~~~

A port enters training on any of the events below. On entry, the port sets
link_up low, empties its replay and receive buffers, discards any partial
frame, clears the counters of sections 5 and 6, sends state 0, and restarts
the alignment of section 3.2.

==========================================================  ==============
Event                                                       Cause code
==========================================================  ==============
Clock monitor outside its tolerance (section 8.1)           1
Two failed checks within 12 checked frames (section 8.2)    2
Frame lock lost, no idle word within 128 words of a hunt    3
Four consecutive training words of state 0 or 1             4
Training not finished within 32,768 tx_clk cycles           5
Reset of the port's receive, transmit or the core domain    6
==========================================================  ==============

Training words are recognized at frame boundaries and during a hunt
(section 4.3). A receiver that sees its partner train therefore trains too, so
a fault in one direction retrains both. The restart timeout of 32,768 tx_clk
cycles (218 us) is more than four alignments. The cause of the last entry is
reported in link_down_cause.

4. Framing
----------

4.1 Frame types
~~~~~~~~~~~~~~~

Every frame has the header words H0 and H1, a payload of 0 to 32 words and a
CRC word, and is followed by at least one idle word. H0 has the layout of the
node specification, section 4.1, for every type. The CRC covers H0, H1 and the
payload as sent, link fields included. The types are listed below.

====  =============  ==========  ===============  ==========================================
Type  Frame          Sequenced   Payload words    Use
====  =============  ==========  ===============  ==========================================
1     exchange 1     yes         H1[23:18] + 1    points, delivered to the router
2     exchange 2     yes         H1[23:18] + 1    points, delivered to the router
3     abort          no          0                abort of the epoch in H0[23:16]
4     epoch          no          2                full epoch count
5     control        no          0                link fields only
====  =============  ==========  ===============  ==========================================

Types 3, 4 and 5 are link frames. They travel one hop, carry the sending node
in H0[31:28] and the neighbor in H0[27:24], have 0 in H0[15:0] and in
H1[35:18] except the point count of type 4, and are neither stored nor
acknowledged. They are idempotent, so the transmitter repeats them instead of
retrying them. An epoch frame carries epoch[39:32] in bits [7:0] of its first
payload word and epoch[31:0] in bits [31:0] of its second, all other bits 0.

4.2 Link fields
~~~~~~~~~~~~~~~

Bits [17:0] of H1 are set by the transmitter of each hop as the frame leaves,
on every transmission. The layout is listed below.

=======  ==========  ==================================================================
Bits     Field       Meaning
=======  ==========  ==================================================================
[17:14]  seq         sequence number of a data frame, 0 in link frames
[13:10]  ack         the sender's expected sequence number exp (all earlier frames taken)
[9]      reject      1 while the sender waits for a replay from ack
[8:7]    reject_num  number of failed checks since link-up, modulo 4
[6:3]    credit      number of receive buffer slots freed since link-up, modulo 16
[2:0]    reserved    0
=======  ==========  ==================================================================

The fields describe the receive side of the port that sends them. They are
taken from every frame that passes its check, whatever its type. The router
sees H1[17:0] as 0 in both directions.

4.3 Receiving frames
~~~~~~~~~~~~~~~~~~~~

After an idle word, the next word that is neither idle nor training starts a
frame. The receiver takes the payload length from the type and H1[23:18],
checks the CRC word, and requires the word after it to be idle. A check fails
on a CRC mismatch, on a frame start word of another type, on a data frame with
more than 32 points, or on a missing idle word. After a failed check the
receiver hunts: it discards words up to the next idle word. A hunt that finds
no idle word within 128 words means that frame lock is lost.

A link frame acts at once when its check passes. A data frame is handled by
the rules of section 5.

4.4 Transmit order
~~~~~~~~~~~~~~~~~~

At every frame boundary the transmitter sends the first entry of the list
below that applies. A frame is never cut short.

1. Training words, while the port trains.
2. An epoch frame, as the first frame after the link comes up.
3. An abort frame, once after epoch_aborted rises.
4. A control frame, when reject_num has changed since the last frame sent.
5. While node_ready is low, an abort frame (if epoch_aborted is high) and an
   epoch frame, every 64 words.
6. A data frame (section 5.3).
7. A control frame, when ack, reject or credit has changed since the last
   frame sent, or when no frame has been sent for 64 words.
8. An idle word.

The fourth entry sends a reject ahead of waiting data, which shortens the
cost of an error (section 8.2). The seventh keeps the acknowledge and credit
flowing on an idle link and gives the link monitor a checked frame at least
every 1.3 us.

5. Retry
--------

5.1 Sequence numbers and replay buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data frames are numbered modulo 16 from 0 at link-up. The replay buffer is one
EBR of 512 x 36 holding 14 slots of 36 words, each with the H0, H1[35:18] and
points of one frame (at most 34 words). At most 14 frames are unacknowledged,
which is below the modulus, so a sequence number is never ambiguous. The CRC
and H1[17:0] are made on every transmission. The replay EBR reads before it
writes, so a read and a write of one address in one cycle return the old
word.

The transmit side keeps the pointers below, each a sequence number with its
slot. The slot of sequence number s is (slot(O) + (s - O) mod 16) mod 14.
All distances are taken modulo 16.

=======  ==============================================  =================
Pointer  Meaning                                         Written by
=======  ==============================================  =================
O        oldest unacknowledged frame                     acknowledge path
N        next frame to send                              transmit scheduler
H        one past the highest frame ever sent            transmit scheduler
T        one past the newest frame stored                router write side
=======  ==============================================  =================

The pointers always satisfy O <= H <= T and T - O <= 14. N lies from O to H,
except after an acknowledge that passes it (section 5.3). The router may write
a frame when T - O < 14, and tx_ready is raised only then.

5.2 Receiver rules
~~~~~~~~~~~~~~~~~~

The receive side keeps exp, the reject flag R and reject_num, all 0 at
link-up. It applies the rules below in the cycle of the CRC word.

=====================================  =====================================================
Frame                                  Action
=====================================  =====================================================
Failed check                           R = 1, reject_num + 1
Data, check passed, seq = exp          store in the receive buffer, exp + 1, R = 0
Data, check passed, seq /= exp         discard, no change
=====================================  =====================================================

A frame with seq /= exp is a duplicate sent by a replay or a frame that
follows a failed one. Neither changes R, so a replay never causes another
reject. A frame with seq = exp always finds a free slot because of the credit
rule (section 6). If it does not, the frame is treated as a failed check and
counted as a protocol error.

5.3 Sender rules
~~~~~~~~~~~~~~~~

For every frame that passes its check, the acknowledge path applies the rules
below in order. The transmit scheduler reads the result at the next frame
boundary.

1. Acknowledge. If ack - O <= H - O, O becomes ack and the freed slots return
   to the router. Otherwise the frame's link fields are ignored and a protocol
   error is counted.
2. Reject. If reject is 1 and the pair (ack, reject_num) differs from the last
   pair acted on since link-up, the pair is recorded and a go-back is
   requested.
3. Credit. The credit limit becomes credit.

At a frame boundary the scheduler first sets N to O if a go-back is requested,
or if O has passed N (N - O > H - O). N falls behind O when an acknowledge
arrives after a replay has started, and this is not an error. The slot of the
frame that starts is computed from the sequence number and slot of O as
registered at the start of the cycle, never from a value that the acknowledge
path writes in the same cycle. A go-back request set in the same cycle as the
scheduler takes the previous one is kept. The scheduler then sends the frame N
if N /= T, and if N = H also only when H - credit < 14. It then increments N,
and H becomes N if N passes H.

The replay timer counts tx_clk cycles while O /= H. It restarts when O moves
or a go-back is taken. At 1,024 cycles (6.8 us) the scheduler sets N to O.
The longest time from sending a frame to receiving its acknowledge is two
frame times and the pipeline, about 1.8 us, so the timer fires only after a
lost reject or a lost run of frames.

The scheduler plans each data frame three cycles before the boundary that
sends it. If an acknowledge moves O past the planned frame in that time, the
boundary sends an idle word in its place, and the next boundary plans again
from O. A frame therefore always starts at or above O and is read from its
own slot. Note that a replayed frame can still be torn by an acknowledge that
takes effect in the cycle of its boundary or later: its slot may then be
freed and refilled by the router while it is read. Such a frame carries a sequence number below exp, so
the receiver discards it.

6. Credits
----------

Each port has a receive buffer of one EBR, 14 slots of 36 words. A data frame
that is accepted takes one slot. The port's reader in core_clk delivers the
frame on rx, or drops it if its epoch byte differs from the current epoch or
the epoch is aborted, and then frees the slot. Freed slots are counted
modulo 16 and sent as credit. The sender may send a new frame H only while
H - credit < 14, so the accepted frames exp - credit never exceed 14. Replays
need no credit, because a replayed frame either was counted when first sent or
is discarded as a duplicate.

The exchange cannot deadlock on credits. A frame leaves a receive buffer
either into a column or plane store, which never refuses it, or towards the
next link of its route. Routing is dimension order, and a displacement of two
in a dimension is taken from sources of one parity in each direction, so no
route uses three links of one ring in one direction. A frame in the buffer of
the first link of a two-hop run can therefore wait only on the second link,
and a frame on the second link waits only on a y link or a store. The links
are ordered in this way without a cycle, so by induction from the stores every
buffer drains. Transit frames go before injected ones, so injection never
holds a link that a transit frame waits on. A credit that is lost with a
failed frame is repeated by the next frame, because the field is a count and
not an increment.

7. Epoch and Abort
------------------

7.1 Epoch count
~~~~~~~~~~~~~~~

Every node keeps a 40-bit epoch count in core_clk. Every start pulse
increments it, and data frames carry its low 8 bits in H0[23:16]. Abort frames
carry the byte of the epoch they abort. Epoch frames carry the full count.

7.2 Node states
~~~~~~~~~~~~~~~

The exchange sequencer runs the node in three states. A node in RUN whose
epoch is not aborted takes part in the timestep. A node in RECOVER drains and
waits. A node in READY accepts the next start pulse. Reset puts the node in
RECOVER with the epoch count at 0 and aborted. The transitions are listed
below.

=========  ============================================================  ===========
State      Event                                                         Next state
=========  ============================================================  ===========
READY      start pulse, every port up                                    RUN
READY      start pulse, a port down                                      RECOVER
RUN        done and the node's own frames all acknowledged               READY
RUN        link down, abort frame of the current epoch, watchdog         RECOVER
READY      link down, abort frame of the current epoch                   RECOVER
RUN        start pulse                                                   RECOVER
any        epoch frame with a count larger than the node's own           RECOVER
RECOVER    drained, settled, and every port up or given up               READY
=========  ============================================================  ===========

Every start pulse increments the count, in any state. Every transition into
RECOVER sets aborted and flags the timestep. A node that adopts a larger count
takes the count and treats the adopted epoch as aborted, because it did not
take part in it. The node is drained when its router queues are empty, its
engines are idle and every replay buffer of an up port is empty. It is settled
when none of these has happened for 20 us: entry to RECOVER, a start pulse in
RECOVER, a port coming up, or the adoption of a larger count. A port is given
up once it has been down for 1 ms. The exchange watchdog expires 1,000 us
after the start pulse if done has not been asserted.

While node_ready is low, every up port sends abort frames (when aborted) and
epoch frames every 64 words (section 4.4). Link frames are not retried, so the
settle time must cover many repeats. In 20 us a port repeats its frames 15
times at 1.28 us, each reaching the neighbor within 1 us, so a neighbor holds
the node's count and has aborted its epoch before the node reports READY. A
node that receives an abort frame whose byte matches its current epoch aborts
it. An abort frame of any other byte is ignored. An epoch frame with a larger
count is adopted, and a smaller or equal count is ignored.

7.3 Recovery from a node reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node reset alone sets the node's count to 0 and takes its four links down.
Its neighbors see their links go down, enter RECOVER and flood the abort, so
the whole machine aborts the epoch E in progress. When the links come up
again, the reset node receives epoch frames carrying E, adopts E as an aborted
epoch, and becomes READY with the others. The next start pulse moves every
node to E + 1 together. Any frame of E still in a buffer then carries a byte
that differs from the current one and is dropped. If the start pulse comes
before the reset node has adopted E, that node aborts the new epoch at once
and, once it adopts E + 1, floods an abort with the matching byte, so the
timestep is flagged on every node and the following one runs normally.

A node that missed a start pulse without a reset is behind by one. Its frames
carry the wrong byte and are dropped, the timestep stalls, and the neighbors
abort it. Their epoch frames then bring the node up to date.

7.4 Flag and recovery bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time for an abort to cross one hop is listed below.

=====================================================  =========
Step                                                   Time
=====================================================  =========
Abort request from core_clk to tx_clk                  0.02 us
Wait for the frame in progress (36 words)              0.72 us
Abort frame (3 words)                                  0.06 us
Gearing, cable, deskew                                 0.10 us
Check, crossing to core_clk, sequencer                 0.06 us
One hop                                                0.96 us
=====================================================  =========

The sequencer registers abort_in and link_down_event on entry, and its
abort_out leaves from a register, so the core's share of a hop is three
core_clk cycles (25 ns). The torus has a diameter of four hops, so the flood
takes at most 3.84 us.
The flag bounds are listed below. Each is measured from the fault to the flag
on the farthest node.

=================================  ===============  =========  ==========
Fault                              Detection        Flood      Flag bound
=================================  ===============  =========  ==========
Forwarded clock stops              4.1 us           3.84 us    7.9 us
Failed checks, 1 frame in 11       8.0 us           3.84 us    11.8 us
=================================  ===============  =========  ==========

Both are within the 20 us of Requirement 3. The recovery bound, from the fault
to READY on every node, is listed below for a fault that clears and for a
cable that stays bad.

=========================================  =============  =============
Step                                       Fault clears   Link stays down
=========================================  =============  =============
Flag on every node                         11.8 us        11.8 us
Training, one failed attempt and one good  218 + 49 us    none
Give-up of the down port                   none           1,000 us
Drain (14 frames and one replay timeout)   overlapped     overlapped
Epoch flood and settle                     20 us          20 us
READY on every node                        about 300 us   about 1,032 us
=========================================  =============  =============

Both are within the 2 ms of Requirement 3. A link that stays down makes every
later start pulse enter RECOVER at once, so each later timestep is flagged and
nothing waits on the link.

7.5 Windows around the start pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core hands its epoch to every injector and receive path through a
register of each user's own, one cycle behind the sequencer's epoch. A
receive path registers that copy once more at its input and compares a
frame's byte with it a cycle later, and it delays its RUN and live windows
by the same two cycles. A port sits at its bank across half the device, so
its copy passes one more register near the port. The core end of the port's
receive stream registers its own copy in the same way. The port compares an
abort frame's byte with its copy and registers the result, which returns
through two status registers, and the sequencer registers abort_in again on
entry. An abort that the sequencer sees therefore refers to the epoch of six
cycles before. The cycles around a start pulse that the sequencer takes in
cycle S, moving the epoch from E to E + 1, are listed below.

============================================  ==============  ======================
Event                                         Cycles          Epoch it refers to
============================================  ==============  ======================
Sequencer epoch register                      S + 1 on        E + 1
Copies of the injectors and receive paths     S + 2 on        E + 1
Input copies of the receive paths             S + 3 on        E + 1
epoch_local at every port                     S + 3 on        E + 1
Epoch copy of each receive stream's core end  S + 3 on        E + 1
Stale-frame check of each core end            S + 4 on        E + 1
Receive stale-frame checks inside every port  S + 4 on        E + 1
Transmit stale-frame check inside every port  S + 5 on        E + 1
Abort seen by the sequencer                   S to S + 6      E, ignored
Abort seen by the sequencer                   S + 7 on        E + 1
Header check of the receive paths             S + 4 on        E + 1
Local frames taken by the receive paths       S + 4 on        E + 1
Transit taken by the receive paths            S + 4 on        E + 1
abort_out raised in cycle S + 1               sent at S + 3   E + 1
============================================  ==============  ======================

An abort of E that meets the start pulse, START or the first RUN cycles
therefore leaves E + 1 alone. This covers an abort frame of E that a
neighbor sends again, which can reach the node in the cycle of its start
pulse.

The spread of the start pulses over the machine is limited by the epoch
frames. A neighbor in RUN sends an epoch frame of E + 1 as soon as its
64-word repeat is due (section 4.4, entry 5), which can be the first frame
boundary after its port holds E + 1. A node that is still in READY at E
adopts the larger count as an aborted epoch and then refuses its own start
pulse (section 7.2), so the timestep is flagged on every node. The shortest
time from a neighbor's start pulse at its pin to that adoption is listed
below.

=====================================================  =========
Step                                                   Time
=====================================================  =========
Start synchronizer to the sequencer (3 cycles)         0.025 us
Sequencer to epoch_local at the port (3 cycles)        0.025 us
Epoch count from core_clk to tx_clk                    0.02 us
Frame choice and compose (2 words)                     0.04 us
Epoch frame, H0 to the CRC word (5 words)              0.10 us
Gearing, cable, deskew                                 0.10 us
Idle word, check, crossing to core_clk, sequencer      0.13 us
Neighbor's start pulse to adoption                     0.44 us
=====================================================  =========

The node's own start pulse reaches its sequencer 3 to 4 cycles after its
pin, so it is refused when it reaches the pin more than about 0.4 us after a
neighbor's. The start pulses must therefore reach every node of the machine
within 0.1 us of each other, which leaves 0.3 us for the assumed gearing,
cable and deskew figure. An abort of E + 1 from a neighbor takes longer
still, at least one hop (0.96 us), and arrives after S + 7 within the same
limit.

A frame of E + 1 passes the receive paths' checks from S + 4 on and the
transmit check of a port from S + 5 on. No neighbor or injector sends one
that early, because the first frame of a timestep follows the row pass of
the engines.

An abort of E + 1 that reaches a node before its own start pulse is compared
with E and dropped by the port. The neighbor that sent it is in RECOVER and
repeats the frame every 64 words until it reports READY, at least 20 us later
(section 7.2). The first repeat after the node's start pulse therefore flags
E + 1, at most 1.28 us and one hop (0.96 us) after that start.

A neighbor that refused its start for want of charges stays in READY and
sends its abort of E + 1 once. A node that has not started yet adopts E + 1
from that neighbor's keepalive epoch frame, sent 64 quiet words after the
abort, and flags it. A node whose own start falls after the abort frame and
before that epoch frame holds E + 1 itself, so it neither takes the abort
nor adopts the count, and it learns of the abort only from another node's
repeats, or from its watchdog if no other node flagged E + 1. This window is
a known issue.

8. Link Monitors
----------------

8.1 Clock monitor
~~~~~~~~~~~~~~~~~

Each receive domain has a free-running 10-bit Gray counter on rx_clk<p>,
without reset. The monitor in ctrl_clk samples it through two flip-flops every
100 cycles (2.0 us) and takes the difference. A nominal clock gives 300 counts.
A count outside 294 to 306 (2%) marks the link down. The same window catches
an open LVDS input that toggles on noise, because such a clock is far from
150 MHz. A window that straddles the stop still loses counts, so a stop of
0.1 us or more is caught, and detection takes at most two windows and the
crossing, 4.1 us. After a reset of ctrl_clk the monitor discards its first
window.

8.2 Failed-check monitor
~~~~~~~~~~~~~~~~~~~~~~~~

The receive side keeps the outcome of the last 12 checked frames of every
type. Two failures among them mark the link down. The window and count follow
from the frame error rate at which go-back-N would break the 600 us budget.

Frames are back to back at 36 words (0.72 us). When a frame fails at the
receiver, the reject waits for the reverse frame in progress, goes out as a
control frame, and is acted on at the sender's next frame boundary. This takes
at most 1.0 us, so at most two more frames are sent before the replay starts,
and an error costs c = 3 frame times at worst and about 2.4 on average.

With one frame in m failing on the wire, the share of frame times that deliver
new frames is 1 - c / m. The latency budget of the Reciprocal-Space FFT Node
Architecture, section 5, has 368.6 us of link time for both exchanges and
105 us before the first and after the last frame, so the budget holds while
368.6 / (1 - c / m) <= 495 us, that is m >= 11.75. The rates used by the port
test are listed below.

====================  ======  ====================  ==============  ==========
Failing frames        Rate    Two failures in 12    Latency         Flag
====================  ======  ====================  ==============  ==========
1 in 12               8.3%    never                 596.5 us        none
1 in 11               9.1%    every 11 frames       611.8 us        8.0 us
====================  ======  ====================  ==============  ==========

The port test counts every frame on the wire and corrupts the CRC word of each
m-th one. At m = 11 the second failure ends 11 frames (7.9 us) after the
first, and the link goes down 0.1 us later.

Random errors are gentler than this pattern at the same rate, because a
failure among the discarded frames costs nothing. With independent errors at
rate p the latency is 105 + 368.6 (1 + c p / (1 - p)) us, which gives 700 us
at 17% and c = 3, against the 678 us of the linear estimate in design review
finding R2. Random errors also trip the monitor below the threshold. The expected
trips are about 512 x 11 p^2 per link and timestep, listed below for the 64
links of the machine.

===================  ===================  =======================
Frame error rate     Trips per timestep   Timesteps between trips
===================  ===================  =======================
1e-3                 0.36                 3
1e-4                 3.6e-3               280
1e-6                 3.6e-7               2.8 million
===================  ===================  =======================

A trip retrains the link, which also recenters its eye, and costs one flagged
timestep. A link in working order has a frame error rate far below 1e-6.

9. Resets
---------

9.1 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

Every clock domain has its own synchronized reset, and every port has its own
transmit reset. The effect of a reset of each domain alone is listed below.

==============  =================================================================================
Domain          Effect
==============  =================================================================================
rx_clk<p>       port p trains, its partner sees training words and trains too, the epoch aborts
tx_clk of p     port p trains, its partner loses frame lock or sees training and trains too
core_clk        all four ports train, the epoch count returns to 0, the node enters RECOVER
ctrl_clk        registers return to their reset values, links stay up, monitors skip one window
bus_clk         the particle bus returns to idle, links are not affected
==============  =================================================================================

A reset that takes a link down aborts the epoch in progress on every node
(section 7). The partner's own port domains are not reset, and the handshake
of section 3 brings both ends back.

9.2 Crossings
~~~~~~~~~~~~~

Every crossing between two domains is reset from both sides. The side in
reset raises a request, the other side empties its end, discards any partial
frame and raises an acknowledge, and both ends stay empty until the request
and the acknowledge have both fallen. No port takes or offers a transfer while
the logic behind it is in reset: tx_ready and rx_valid stay low until both
ends of the crossing are released. A frame enters the replay buffer only when
its last word has been written, so a partial frame never reaches the link.

The receive state (exp, R, reject_num) and the link fields of each passed
frame cross from rx_clk to tx_clk as bundles through a request and
acknowledge handshake. A new bundle is launched when the previous one is
acknowledged and always carries the newest values. Freed receive slots cross
from core_clk to tx_clk, and freed replay slots from tx_clk to core_clk, as
Gray counts that step by one. An acknowledge that frees several replay slots
is released into its count one slot per cycle. The failed-check count crosses
from rx_clk to ctrl_clk as a Gray count as well, and a flush steps it down to
0 one count per rx_clk cycle instead of clearing it.

10. Port Status Signals
-----------------------

Besides the frame streams of the node specification, section 6.1, every port
exchanges the signals below with the exchange sequencer in core_clk.

===================  =====  ===  ================================================================
Signal               Width  Dir  Meaning
===================  =====  ===  ================================================================
link_up              1      out  link up (section 3.3)
link_down_cause      3      out  cause of the last entry into training (section 3.4)
crc_fail_count       16     out  failed checks since the last flush, saturating
protocol_errors      8      out  ignored link fields and refused frames since reset, saturating
drained              1      out  replay buffer empty and no frame in transmit
abort_in             1      out  pulse: abort frame received with the current epoch byte
epoch_in_valid       1      out  pulse: epoch frame received
epoch_in             40     out  its count
epoch                40     in   current epoch count
epoch_aborted        1      in   current epoch aborted
node_ready           1      in   node in READY
===================  =====  ===  ================================================================

The port keeps tx_ready low while link_up is low, and the router drops the
frames queued for a down port because the epoch is then aborted.

11. Model Check
---------------

11.1 Models
~~~~~~~~~~~

The protocol is checked with two Murphi models, run by rumur. The message
model holds two link ends, each with its port and the node behind it, joined
by one frame in flight in each direction. That is the smallest size at which
an acknowledge crosses a data frame and a training word crosses a frame. The
pipeline model holds one direction cycle by cycle, with the transmit
scheduler, the replay memory, the wire, the receive decision at the CRC word,
the receive buffer and its reader, and the return path of the receive state.
The contents of each model are listed below.

============  ===============================================================  ==============================================
Model         Contents                                                         Sizes
============  ===============================================================  ==============================================
Message       training handshake with timeout, frames of every type,           sequence numbers modulo 4, window 2, reject
              go-back-N with reject and timeout, credits, epoch adoption,      number modulo 2, up to 2 data frames an epoch,
              abort, node states, link fault, node reset, watchdog, failed     up to 2 start pulses, 1 training timeout
              frames and lost training words
Pipeline      scheduler with go-back and timeout, replay memory read before    sequence numbers modulo 5, 3 slots, 6 frames,
              write, router writes, receive decision, reader, one return       2 corrupted words, reject number modulo 2
              bundle that the newest state replaces, acknowledge path
============  ===============================================================  ==============================================

Both models keep the ratio of the design, where the window is two below the
modulus. The pipeline model sends frames of two words back to back without the
idle word, which gives the acknowledge path less time than the design does.
Fields that a state does not use are undefined, so that they do not multiply
the states.

The properties are listed below. A frame that a state does not expect stops
the check. That covers an acknowledge outside the replay window, a credit ahead
of the frames sent, a frame accepted into a full receive buffer, and a training
word of state 0 or 1 from the partner attempt on which the link came up.

==================  ===============================================================================
Property            Check
==================  ===============================================================================
Ownership           a replay slot is freed only after the partner accepted its frame
Data                a delivered frame belongs to the current epoch and carries the payload sent
Order               frames are delivered in order and exactly once within an epoch
Pointers            O, N, H and T keep their order, the slot pointers follow the sequence numbers
Epoch               two ready nodes with both links up and nothing in flight hold the same count
Progress            from every state, a state is reachable with both links up and both nodes ready
                    (message model), or with every frame written accepted (pipeline)
==================  ===============================================================================

11.2 Abstractions
~~~~~~~~~~~~~~~~~

Timing enters the models only through the guards listed below. Each stands
for a margin derived in this document.

=========================================  ========================================================
Guard                                      Margin it stands for
=========================================  ========================================================
Alignment only after every word sent       4,096 cycles without partner states against a round
before the partner heard this attempt      trip below 1 us (section 3.3)
has arrived
Training timeout only after the partner    218 us against a round trip
heard the attempt
Replay timeout only with nothing in        6.8 us against the 1.8 us acknowledge time (section 5.3)
flight toward the sender
READY only when the partner holds the      20 us settle time against 15 repeats of 1.28 us and
node's count and no longer runs its        a hop of 1 us (section 7.2)
aborted epoch, and the link is quiet
Repeated link frames and control frames    repeats every 64 words
sent only on a quiet link
A run of equal training words sent as one  four or more equal words needed by the receiver
=========================================  ========================================================

11.3 Results
~~~~~~~~~~~~

The runs below were made with rumur 2025.02.02, the verifier compiled by cc
(gcc 12) with -O2 -mcx16 and run on two threads. Each must finish within 300 s.

================  =====================================  ===========  ========  ========
Run               Configuration                          States       Time      Result
================  =====================================  ===========  ========  ========
message_faults    one fault, no corrupted frames,        5,229,153    146 s     pass
                  two data frames from one end
message_noise     no fault, one corrupted frame          1,194,199    30 s      pass
message_noise2    no fault, two corrupted frames,        8,131,898    102 s     pass
                  progress not checked
message_mixed     one fault, one corrupted frame,        1,570,209    38 s      pass
                  one start pulse, one data frame
message_both      no fault, one corrupted frame, one     2,211,401    52 s      pass
                  data frame an epoch from each end
pipeline          as listed in section 11.1              586,438      64 s      pass
================  =====================================  ===========  ========  ========

The message runs start with both links up and both nodes ready, so training
is checked only where a fault or a timeout makes a link retrain. The runs
without a fault never leave that state. A clean make all took 9 minutes on a
shared machine, compilation included, and the times vary by a few seconds
from run to run.

Every model is also run with a known bug planted, and the run must stop on
that bug's error. The planted bugs are listed below.

=============  ================================================================  ===================================================
Run            Planted bug                                                        Error reported
=============  ================================================================  ===================================================
message_bug1   the acknowledge frees one slot beyond ack                         replay slot freed before its frame was accepted
message_bug2   the reader delivers frames without comparing the epoch byte       frame of another epoch delivered
message_bug3   the link comes up on partner state 1 (two-valued handshake)       partner still training in the session the link
                                                                                 came up on
pipeline_bug1  the slot of a starting frame uses the slot of O written in the    read of the never-written slot, within a few hundred states
               same cycle with the sequence number of O read before it
=============  ================================================================  ===================================================

The run script was also seen to fail on a time-out (a limit of 5 s), on a
constant that the model lacks, on a planted bug run that expects a pass, and
on a planted bug run that expects another error.

11.4 Counterexamples and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found the counterexamples below in earlier versions of this
protocol or of the models. Each is kept as a scenario in tests/cases/protocol
(section 12).

=================================  ====================================================================  ==========================================
Scenario                           Counterexample                                                        Decision
=================================  ====================================================================  ==========================================
last_state_two_lost                B comes up and its only run of state 2 is lost. A, which has seen     an idle word brings up a port that sends
                                   state 1, waits for a state 2 that never comes while B ignores A's     state 2 (section 3.3)
                                   words, until A's training timeout.
stale_partner_state                A restarts training after sending state 1. B answers that word with   partner states ignored for 4,096 cycles
                                   state 2, A realigns, takes the stale 2 and comes up, and B's next     of every attempt (section 3.3)
                                   words of state 1 take A down again.
training_restarts_while_up         B restarts four times while A is up. The check of the link-up         none in the protocol, the model waits for
                                   attempt wrapped in the model and raised a false error.                the partner to hear an attempt
epoch_frame_before_pulse           B is reset. A's epoch frame is overtaken by a start pulse, B          a start pulse in RECOVER restarts the
                                   ignores the stale count, and both nodes become ready one count        settle time (section 7.2)
                                   apart.
epoch_frame_lost                   B is reset and A's only epoch frame fails its check, so the nodes     link frames repeat while not ready, and
                                   become ready one count apart.                                         the settle time covers 15 repeats
abort_frame_lost                   A aborts on its watchdog, its abort frame fails its check, A          READY waits for the settle time, which
                                   becomes ready and B runs the epoch until its own watchdog.            covers the repeats of the abort frame
acknowledge_after_timeout          An acknowledge arrives after a replay timeout and moves O past N.     N behind O is corrected at the frame
                                                                                                         boundary and is not an error (section 5.3)
timeout_with_acknowledge           With the planted bug, a replay timeout and an acknowledge in one      slot computed from O as registered at the
                                   cycle send the wrong slot.                                            start of the cycle (section 5.3)
=================================  ====================================================================  ==========================================

11.5 What is not checked
~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out the items below, mainly to keep each run under five
minutes.

* A fault and a corrupted frame in the same run with more than one start
  pulse or data frame, and progress with two corrupted frames.
* Data in both directions with more than one frame an epoch, or with a fault.
* More than one frame in flight per direction in the message model.
* More than two nodes, transit frames, routing, the flood over four hops and
  the give-up of a down port.
* The lane alignment itself, the monitors and their thresholds. A monitor trip
  is a link fault in the model.
* The design sizes. Sequence numbers modulo 16, 14 slots and a reject number
  modulo 4 are not checked, and the epoch byte is modeled as the full count,
  so the 8-bit wrap is not checked.
* A node that misses a start pulse without a reset.
* Progress under fairness. Rumur checks that a good state can still be
  reached from every state, so a livelock that has an escape is not found.

11.6 Running the models
~~~~~~~~~~~~~~~~~~~~~~~

The models run outside CI with make model, which calls make -C model-check,
or with make in model-check directly. The targets are listed below. Every
variant, verifier and log is written to build/model-check. A run that times
out, crashes or reports an unexpected result fails the target.

=========  =================================================================
Target     Runs
=========  =================================================================
all        message, pipeline, planted and scenarios
message    message_faults, message_noise, message_noise2, message_mixed,
           message_both
pipeline   pipeline
planted    message_bug1 to message_bug3 and pipeline_bug1
scenarios  syntax check of tests/cases/protocol (section 12)
clean      removes build/model-check
=========  =================================================================

The variants are made by setting the constants at the top of each model
(model-check/run_model.sh NAME=VALUE). THREADS and TIME_LIMIT set the number
of verifier threads (2) and the limit of each run (300 s).

12. Protocol Test Scenarios
---------------------------

Each file in tests/cases/protocol describes one scenario for a port
testbench that joins two port ends, A and B, through a wire model it
controls. Lines starting with # are comments. Every other line holds a time
field, a target and an action or a list of conditions, separated by spaces.
The time fields are listed below.

==========  ====================================================================
Time field  Meaning
==========  ====================================================================
t           the event happens t us after the start of the scenario
+t          the event happens t us after the previous event or wait line
wait        the scenario waits until the conditions hold
expect      the conditions must hold at some time within within= us, throughout
            for= us, or until the condition named by until= holds, counted
            from the last line that is not an expect line
==========  ====================================================================

The target is A, B, both, or a direction of the wire (AB or BA). The actions
are listed below.

================  =======  ===========================================================
Action            Target   Meaning
================  =======  ===========================================================
start             both     start pulse
inject frames=n   A, B     the router offers n data frames
fault cause=c     A, B     the port trains with cause clock, crc or lock
timeout           A, B     the training restart timeout expires now
reset domain=d    A, B     reset of one domain alone: rx, tx, core, ctrl or bus
watchdog          A, B     the exchange watchdog expires now
replay_timeout    A        the replay timer expires now, or with cycle=ack in the
                           cycle in which an acknowledge arrives
hold              AB, BA   words on the wire are queued and not delivered
release           AB, BA   the queued words are delivered in order
corrupt           AB, BA   the next count= frames of kind= (data, control, abort,
                           epoch or training) fail their check, for training only
                           the words of state= when it is given, and with every=m
                           only every m-th frame on the wire (section 8.2)
================  =======  ===========================================================

The conditions are name=value pairs on the target's port and node. They are
link_up, aligned, tx_state (training state sent), up_count (times link_up
rose), ready (node_ready), flagged (the current timestep flagged), epoch_equal
(both nodes hold the same count), sent (data frames sent for the first time),
delivered (frames delivered in this epoch, or all), order (1 when every frame
was delivered in order and once) and protocol_errors. The value of until= is
a condition on another target, such as B.flagged=1.

The scenarios are listed below. The first eight come from the counterexamples
of section 11.4, the last two set the failed-check rates of section 8.2.

============================  ========================================================
File                          Checks
============================  ========================================================
stale_partner_state           no link-up on a partner state from a previous attempt
last_state_two_lost           link-up on an idle word when every state 2 is lost
training_restarts_while_up    an up port trains on the partner's restarted attempts
epoch_frame_before_pulse      count agreement when a start pulse overtakes an epoch frame
epoch_frame_lost              count agreement when an epoch frame fails its check
abort_frame_lost              abort reaches the partner when an abort frame fails
acknowledge_after_timeout     acknowledge that passes N after a replay timeout
timeout_with_acknowledge      replay timeout and acknowledge in the same cycle
failed_checks_below           one frame in 12 failing, link stays up
failed_checks_above           one frame in 11 failing, link down within 9 us
============================  ========================================================

The scenarios are checked against this format by model-check/check_scenarios.py,
which make scenarios runs. It was seen to fail on a misspelled kind and on an
expect line without a time limit, and fails when the folder holds no scenario.
