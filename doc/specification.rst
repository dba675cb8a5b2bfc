Reciprocal-Space FFT Node Specification
=======================================

1. Design
---------

The node computes its share of the reciprocal-space convolution of an N x N x N
charge grid on a machine of P = T x T nodes joined by a T x T torus. The full
machine has N = 64, T = 4 and P = 16. The reduced machine, built from the same
RTL by parameter, has N = 16, T = 2 and P = 4. In both, every node holds
Z = N / P = 4 xy planes and owns K = N / P = 4 values of kx between the two
exchanges.

Node n = T * ty + tx holds the planes z = 4n to 4n + 3 (local plane index
l = z - 4n) and owns the z columns with kx = 4n to 4n + 3 and every ky.

The timestep runs as follows.

1. The four xy engines run the forward row pass (along x) and the forward
   column pass (along y) on their planes. Column-pass line (l, kx) holds the N
   values of ky for one plane and one kx, and carries its own exponent.
2. The router sends every finished line to the owner of its kx (exchange 1).
   Lines owned by the node itself go straight to the column store.
3. A z column (kx, ky) is complete when all N of its points have arrived. One
   of the four z engines aligns it, runs the forward z transform, multiplies by
   the influence table, runs the inverse z transform and writes the column back.
4. The router returns every finished column to the plane owners (exchange 2)
   in frames of 8 columns and 4 planes, aligned to one exponent per frame.
5. Each plane owner runs the inverse ky pass on every kx line once all its
   frames have arrived, then the inverse kx pass, and asserts done.

2. Number Formats
-----------------

2.1 Values
~~~~~~~~~~

Every sample is an integer mantissa with a power-of-two exponent, so that its
value is m x 2^E. The formats are listed in the table below.

=============================  ==========================================  ===============================
Quantity                       Mantissa                                    Exponent (8-bit two's complement)
=============================  ==========================================  ===============================
Charge, potential              18-bit two's complement, real               one per plane
Transform point                18-bit two's complement re and im           per row, line, column or frame
Memory and link word           36 bits, re in [35:18], im in [17:0]        not stored in the word
Influence table entry          19-bit unsigned, 0 to 524287                one per column (kx, ky)
=============================  ==========================================  ===============================

Mantissas leaving a normalizer lie in the symmetric range -131071 to 131071,
so that a swap or negation never overflows.

2.2 Rounding and shifts
~~~~~~~~~~~~~~~~~~~~~~~

The arithmetic uses two primitives on integers. For a shift s > 0,
rnd(x, s) = (x + 2^(s-1)) >> s with an arithmetic (flooring) shift, which
rounds half up. For s <= 0, rnd(x, s) = x << -s. sat18(x) clamps x to
-131071 to 131071.

For s > 0, rnde(x, s) rounds x / 2^s to the nearest integer and a tie to the
even one. Alignment of a mantissa from exponent E to a larger exponent Et is
align(m, Et - E) = rnde(m, min(Et - E, 19)). Every shift of 19 or more gives 0
for a normalized mantissa, so the shifter needs only 5 bits of shift.
Alignment rounds ties to even because shifts of one and two bits are common
and the same in every plane, and rounding half up would bias the strongest
potential modes.

2.3 FFT core
~~~~~~~~~~~~

Every transform in the node is one N-point FFT core arithmetic, a radix-2^2
decimation-in-frequency single-path delay feedback pipeline (He and Torkelson,
"A New Approach to Pipeline FFT Processor", section 3). The core takes N points
in natural order and delivers them in bit-reversed order. It has log4(N) stage
pairs. Stage pair p works on groups of L = N / 4^p points. Within a group, with
i running over 0 to L/4 - 1:

* BF2I: for every position j < L/2, (a, b) = (x[j], x[j + L/2]) becomes
  (a + b, a - b).
* BF2II: in each half of the group, (a, b) = (x[j], x[j + L/4]) becomes
  (a + b, a - b). In the second half, b is first multiplied by -j, that is
  (re, im) becomes (im, -re).
* Twiddle (every pair except the last): the point at position
  q * L/4 + i with q = 0, 1, 2, 3 is multiplied by W^(e * N / L), where
  e = i * (0, 2, 1, 3)[q] and W = exp(-2 pi j / N).

Butterflies never round. Each butterfly stage grows the width w by one bit,
starting from w = 18. Before a twiddle multiply, a value wider than the core's
parameter MUL_W is rounded to it, x = rnd(x, w - MUL_W), and the core shift c
grows by w - MUL_W. The multiply is
re = rnd(xr * wr - xi * wi, 16) and im = rnd(xr * wi + xi * wr, 16), with
wr = floor(65536 cos(2 pi k / N) + 0.5) and wi = floor(-65536 sin(2 pi k / N) + 0.5),
and it grows w by one bit. The output X of the core approximates
DFT(x) x 2^-c. The widths are listed in the table below.

=======  =======  ===================================  ===============  ===========
N        MUL_W    Width after each step                Output width     Core shift c
=======  =======  ===================================  ===============  ===========
64       25       18, 20, 21, 23, 24, 26               26               0
64       18       18, 20, (18), 19, 21, (18), 19, 21   21               5
16       25       18, 20, 21, 23                       23               0
16       18       18, 20, (18), 19, 21                 21               2
=======  =======  ===================================  ===============  ===========

Every core in the node uses MUL_W = 25, which needs 16 MULT18X18D per core.
The rows with MUL_W = 18 are kept for reference only. A z core at MUL_W = 18
drops five bits of columns that enter far below full scale, and the model's
error run misses the bar on every set with it. The inverse transform is the forward core with the real
and imaginary parts swapped on input and output, which gives
sum x[n] W^(-nk) with no 1/N factor.

2.4 Normalizer
~~~~~~~~~~~~~~

A normalizer takes one block of complex values (a row, line or column), finds
a = max over the block of max(abs(re), abs(im)), sets s = bitlen(a) - 17 with
bitlen(0) = 0, and emits sat18(rnd(v, s)) for both parts of every value. The
block exponent becomes E + c + s. The normalizer also reorders the block from
bit-reversed to natural order.

2.5 Data path of a timestep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages and their exponents are listed in the table below. Eq(l) is the
charge exponent of plane l, loaded over the particle bus. Eg(kx, ky) is the
influence exponent of column (kx, ky), loaded over QSPI.

=====  ===========================  ===================================================================
Step   Block                        Operation
=====  ===========================  ===================================================================
1      Row y of plane l             FFT of (q, 0), normalize: row exponent Er(l, y)
2      Column-pass line (l, kx)     align the N points to Emax = max over y of Er(l, y), FFT, normalize:
                                    line exponent El(l, kx)
3      z column (kx, ky)            align point z to Ec = max over z of El(z, kx), forward FFT,
                                    normalize (exponent Ec + c + s1)
4      Influence multiply           p = v x G(kx, ky, kz), exact, then normalize the column of products
                                    without reorder: exponent + Eg(kx, ky) + s2
5      Inverse z transform          inverse FFT, normalize: column exponent Ecol(kx, ky)
6      Exchange-2 frame             align the 8 columns of the frame to their largest Ecol: frame exponent
7      Inverse ky line (l, kx)      align the frames of the line to their largest exponent, inverse FFT,
                                    normalize: line exponent
8      Inverse kx row (l, y)        align the N lines to their largest exponent, inverse FFT, normalize:
                                    row exponent Eo(l, y)
9      Potential plane l            real part of row y aligned to Ep(l) = max over y of Eo(l, y)
=====  ===========================  ===================================================================

In step 4 the influence entry is non-negative and below 2^19, so the product
fits 37 bits. One MULT18X18D takes v times the upper 17 bits of the entry, and
the product with its two low bits is added in the fabric, which gives the same
exact product.

The charge grid loaded into the machine must have zero mean, as the grid of a
neutral system spread with B-splines does. A host with a non-neutral grid
subtracts the grid mean before loading, which leaves the potential unchanged
because the influence function is 0 at k = 0. A nearly uniform grid loaded
with its mean misses the error bar, because its mean sets every block
exponent. The z transform of step 3
consumes points in natural z order, and the inverse of step 5 consumes its
input in natural kz order, so the influence table is addressed in natural kz
order.

2.6 Exponent range
~~~~~~~~~~~~~~~~~~

Every exponent is held in 8 bits, from -128 to 127. New exponents are made
only by the sums at the normalizers. A maximum of exponents, or an alignment
shift between them, cannot leave the range. The sums are listed below with
the unit that checks each one.

=====  ===============================================  ==========  ==========
Step   Sum                                              Checked in  Reported
=====  ===============================================  ==========  ==========
1      Er(l, y) = Eq(l) + c + s                         xy engine   per row
2      El(l, kx) = Emax + c + s                         xy engine   per line
3      Ec + c + s1                                      z engine    per column
4      Ec + c + s1 + Eg(kx, ky) + s2                    z engine    per column
5      Ecol(kx, ky) = product exponent + c + s          z engine    per column
7      largest frame exponent of the line + c + s       xy engine   per line
8      Eo(l, y) = largest line exponent + c + s         xy engine   per row
=====  ===============================================  ==========  ==========

The sum of step 4 is formed from the unwrapped sum of step 3. A sum outside
the range wraps modulo 256 and the engine reports it, so an out-of-range
timestep is flagged and never passes as a good one. The timestep still runs
to its end and asserts done, and its potential is the result of the wrapped
exponents, which has no meaning. With done the node sets STATUS [13] and
counts the timestep in EXPONENT_ERRORS (External Interface Datasheet, section
5.3). An aborted timestep is neither flagged nor counted.

The model wraps the same sums in the same way and returns the flag of the
timestep as ``exponent_error``, with a flag for every row, line and column.
The directed cases of tests/cases/exponent place the largest exponent at 127
and at 128 in step 8, and the smallest at -128 and at -129 in step 4. Only
the cases outside the range are flagged, in the model and in the xy and z
engine unit tests, where the engines also match the model bit for bit on the
flagged cases. Whole flagged timesteps run on the reduced machine, where
every node flags exactly where the model does (Top-Level Testbenches,
section 3.2). None has been run on the full-size node.

3. Memories
-----------

3.1 Plane store
~~~~~~~~~~~~~~~

Each of the four planes has a bank of N x N words. Bank l is shared by xy
engine l, the router and the particle bus. Its layouts are listed below.

=========================================  ===================
Contents                                   Address
=========================================  ===================
Charges, potential (re, im = 0)            y * N + x
Forward column-pass lines, exchange 2      kx * N + ky
=========================================  ===================

3.2 Column store
~~~~~~~~~~~~~~~~

The column store holds K x N columns of N points. Column (kx, ky) belongs to
quarter e = ky mod 4, which z engine e reads. Within quarter e the column
index is c = (kx - 4n) * (N / 4) + ky div 4, and point z sits at
c * N + z.

4. Links and Frames
-------------------

4.1 Words and frames
~~~~~~~~~~~~~~~~~~~~

Every link moves 36-bit words, one per three cycles of its 150 MHz clock. A
data frame has two header words, up to 32 points and a CRC word. Header word 0
and bits [35:18] of header word 1 are end-to-end fields, set by the source and
never changed in transit. Bits [17:0] of header word 1 are link fields, set by
each hop. The end-to-end fields are listed below.

=========  =========  ===========================================================
Word       Bits       Field
=========  =========  ===========================================================
H0         [35:32]    type: 1 exchange 1, 2 exchange 2, 3 abort, 4 epoch, others reserved
H0         [31:28]    source node
H0         [27:24]    destination node
H0         [23:16]    epoch, low 8 bits
H0         [15:8]     frame exponent (two's complement)
H0         [7:0]      reserved, 0
H1         [35:24]    payload address (below)
H1         [23:18]    number of points minus 1
=========  =========  ===========================================================

The payload addresses are listed below.

===========  ===============================================  ===============================================
Type         Address                                          Points
===========  ===============================================  ===============================================
Exchange 1   {l[1:0], kx[5:0], h[3:0]}, source plane l        ky = h * F + i for i < F, F = min(32, N)
Exchange 2   {kx[5:0], b[2:0], 3'b000}, block b               index i = 4 * j + l: column ky = 8b + j, plane l
===========  ===============================================  ===============================================

An exchange-1 frame therefore holds half a line at N = 64 and a whole line at
N = 16. Every exchange-2 frame holds 32 points. The CRC word carries CRC-32
(polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no final
inversion) in bits [31:0], computed over every header and payload word of the
frame, 36 bits at a time, most significant bit first. Bits [35:32] of the CRC
word are 0. The link fields, control frames, training and retry are set in
section 5.

4.2 Ports and routing
~~~~~~~~~~~~~~~~~~~~~

The four ports are numbered as listed below.

======  ===========  ==========
Port    Direction    Device side
======  ===========  ==========
0       +x           right
1       +y           right
2       -y           left
3       -x           left
======  ===========  ==========

Routing is dimension order, x first. A displacement of one in a dimension uses
the port of its sign. A displacement of two (T = 4) uses the positive port
where the source coordinate in that dimension is even, and the negative port
where it is odd, and a transit node forwards the frame straight on. In a ring
of two (T = 2), both ports of the dimension lead to the same neighbor, and the
port is the positive one where bit 0 of the payload address's kx (exchange 1)
or block (exchange 2) is 0, the negative one otherwise. Transit frames go
before injected ones. The column and plane stores never refuse a frame.

4.3 Injection order
~~~~~~~~~~~~~~~~~~~

Every finished frame is queued at the port of its first hop. Each port
injects, round robin over the destinations assigned to it, one frame at a
time from the destinations that have a frame ready. The column pass takes kx
in the order of destination displacement, so that all four ports have traffic
from the first lines. For round r = 0 to K - 1 and the displacements (dx, dy)
in the order (1,0), (0,1), (-1,0), (0,-1), (1,1), (-1,-1), (1,-1), (-1,1),
(2,0), (0,2), (2,2), (2,1), (2,-1), (1,2), (-1,2), (0,0) for T = 4, or (1,0),
(0,1), (1,1), (0,0) for T = 2, the pass takes kx = K * dest + r, where dest is
the node at (tx + dx, ty + dy) on the torus.

5. Link Protocol
----------------

The link layer (training, framing, link fields, retry, credits, epoch, abort,
monitors and the reset of each domain alone) is specified in the Torus Link
Protocol. The derivations of the 20 us flag bound, the 2 ms recovery bound
and the failed-check window are given there.

6. Internal Interfaces
----------------------

6.1 Frame streams between router and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port meets the router in the core_clk domain with two frame streams of
36-bit words, one each way, carrying the header words and the points of a
data frame, without the CRC word and with the link fields of header word 1 set
to 0. Between the port and the router each stream is carried over credits,
with registers at both ends and one stage between them, and its core end sits
beside the router (Node Core, section 9). The signals below are those of the
core end, which the router sees. A word moves on a cycle where valid and ready
are both high. tx_ready rises only when the port's buffer can take a whole
frame, and stays high until the last word.

==============  =========  =================================================
Signal          Width      Meaning
==============  =========  =================================================
<dir>_data      36         word
<dir>_valid     1          word present
<dir>_first     1          first word of a frame
<dir>_last      1          last word of a frame
<dir>_ready     1          sink takes the word
==============  =========  =================================================

The port delivers on rx only frames that passed CRC, in order and once, and
only whole frames, of the current epoch or, in the cycle in which the epoch
moves, of the one before. A reset of a port domain stops the
port's own streams within three core_clk cycles, while the reset request
crosses, and both streams at the router three cycles later, the stages
between the two ends. A frame that the router had begun on tx is then taken
to its last word and dropped, and a frame that the router had begun to take
on rx is finished.

6.2 Engines and stores
~~~~~~~~~~~~~~~~~~~~~~

Every memory read in the core_clk domain has a latency of two cycles: data
for an address presented in cycle t are valid in cycle t + 2. xy engine l owns
port A of plane bank l outright. z engine e owns the read port of column-store
quarter e and of influence-table quarter e outright, so it is never stalled
on a read. The signals that the node core and the engines exchange are listed
below. Pulses are one core_clk cycle long.

==================  =====  ======  ======================================================================
Signal              Width  Dir     Meaning
==================  =====  ======  ======================================================================
xy engine
bank_addr           12     out     plane bank port A address (2 log2 N bits used)
bank_we             1      out     write enable
bank_wdata          36     out     write word
bank_rdata          36     in      read word, two cycles after its address
node_x, node_y      2      in      node coordinates on the torus (column-pass kx order)
fwd_start           1      in      pulse: start the forward row and column passes
charge_exp          8      in      Eq of the plane, sampled at fwd_start
line_done           1      out     pulse: column-pass line written to the bank
line_kx             6      out     its kx
line_exp            8      out     its exponent El
line_ready          1      in      pulse: all exchange-2 frames of inverse ky line line_ready_kx are in the bank
line_ready_kx       6      in      its kx
fexp_addr           9      out     frame exponent table read address {kx[5:0], b[2:0]}
fexp_rdata          8      in      frame exponent, two cycles after its address
inv_done            1      out     pulse: potential plane written, row exponents valid
rexp_addr           6      in      row exponent read address y (read path of the unload)
rexp_rdata          8      out     Eo(l, y), two cycles after its address
potential_exp       8      out     Ep(l), valid from inv_done
exponent_error      1      out     pulse: a row or line exponent left the range (section 2.6)
abort               1      in      return to idle, discard the pass in progress
z engine
col_start           1      in      pulse: start column c = col_index of the quarter
col_index           6      in      column index within the quarter (section 3.2)
col_emax            8      in      Ec of the column
col_eg              8      in      Eg of the column
col_ready           1      out     high when col_start is accepted
col_addr            12     out     column-store quarter read address
col_rdata           36     in      point, two cycles after its address
lexp_addr           8      out     line exponent table read address {kx_local[1:0], z[5:0]}
lexp_rdata          8      in      El(z, kx), two cycles after its address
g_addr              12     out     influence-table quarter read address c * N + kz
g_rdata             19     in      entry, two cycles after its address
out_valid           1      out     write-back point present
out_ready           1      in      column store takes it
out_data            36     out     point
out_addr            12     out     its column-store quarter address c * N + z
col_done            1      out     pulse after the last write-back point of a column
col_done_index      6      out     its column index
col_done_exp        8      out     Ecol of the column
col_done_error      1      out     with col_done: an exponent of the column left the range (section 2.6)
abort               1      in      return to idle, discard the columns in progress
==================  =====  ======  ======================================================================

The inverse ky pass takes lines in the order their line_ready pulses arrive.
The inverse kx pass starts once all N lines of the plane have been through the
ky pass.

Each engine registers its control inputs (fwd_start, charge_exp, line_ready,
line_ready_kx, col_start, col_index, col_emax, col_eg and abort) on entry.
Every engine output leaves from a flip-flop, except out_data, which leaves
from the output register of the write-back buffer's EBR. An engine therefore
acts on a control input one cycle after the node core presents it. The xy engine also
registers bank_rdata and fexp_rdata inside its read pipeline, which leaves the
two-cycle read latency at its ports unchanged. out_ready is used in the cycle
in which it arrives, as the write-back handshake requires. The response to a
control input presented in cycle t is listed below.

==========================  ===================================================================
Input in cycle t            Engine response
==========================  ===================================================================
fwd_start, charge_exp       sampled in cycle t + 1, row pass running from cycle t + 2
line_ready, line_ready_kx   line queued for the ky pass in cycle t + 2
col_start with col_ready    column taken in cycle t + 1, col_ready low in cycles t + 1 and t + 2
abort                       outputs may still be asserted in cycle t + 1 for work issued before
                            the abort was sampled; from cycle t + 2 the engine is idle, with no
                            bank or write-back word, line_done, inv_done, col_done or
                            exponent_error
==========================  ===================================================================

A column is taken in a cycle in which col_start and col_ready are both high.
col_ready is a register output and is low in the two cycles after a column is
taken, so the node core may hold col_start high as an offer and advance its
column list on the same condition without starting a column twice. The node core counts line_done and col_done only in the RUN
state and clears its trackers at the next start, so outputs in the cycle after
an abort belong to the discarded timestep and are ignored.

The sequencer's engine_abort and fwd_start reach each engine through a
register of that engine's own in the node core, placed beside it, so an
engine's abort and fwd_start ports follow the sequencer by one cycle. The
sequencer enters RECOVER in the cycle in which it asserts engine_abort, and
fwd_start passes the same stage, so an abort and the start that follows it
keep their order and the timestep grows by one cycle.

6.3 Host side of the node core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The particle bus and register unit (host_if) does every clock crossing from
bus_clk and ctrl_clk and meets the node core (node_core) in the core_clk
domain with the signals below. Direction is seen from node_core.

==================  =====  ======  ======================================================================
Signal              Width  Dir     Meaning
==================  =====  ======  ======================================================================
node_id             4      in      n = T * ty + tx, static while not busy
start               1      in      pulse: timestep start, already synchronized
charges_valid       1      in      every plane has been loaded since the last start or abort
busy                1      out     between an accepted start and done or abort
done                1      out     pulse: potential planes complete
aborted             1      out     pulse: timestep flagged and abandoned, charges lost
start_refused       1      out     pulse: start while busy or with charges_valid low
epoch               40     out     current epoch count
load_valid          1      in      charge word to write
load_ready          1      out     node_core takes it (low while busy)
load_plane          2      in      plane l
load_addr           12     in      y * N + x
load_data           18     in      charge mantissa
charge_exp          4x8    in      Eq(l), static while busy
unload_req          1      in      read request
unload_ready        1      out     request taken (low while busy)
unload_plane        2      in      plane l
unload_addr         12     in      y * N + x
unload_valid        1      out     response, in request order
unload_data         18     out     potential mantissa aligned to Ep(l)
potential_exp       4x8    out     Ep(l), valid after done
table_valid         1      in      influence-table write
table_ready         1      out     taken
table_addr          15     in      [14]=0: entry ((kx-4n)*N+ky)*N+kz; [14]=1: exponent (kx-4n)*N+ky
table_data          19     in      entry, or exponent in [7:0]
table_refused       1      out     pulse: write arrived while busy, dropped and counted
exponent_error      1      out     an exponent of the timestep left the range, cleared at each accepted
                                   start, valid with done
==================  =====  ======  ======================================================================

6.4 Port status
~~~~~~~~~~~~~~~

Every torus port reports the status below. Signals toward node_core are in
core_clk, those toward host_if in ctrl_clk.

==================  =====  ======  ===========  ===============================================================
Signal              Width  Dir     Domain       Meaning
==================  =====  ======  ===========  ===============================================================
link_up             1      out     core_clk     trained and exchanging frames
link_down_event     1      out     core_clk     pulse: the link went down (clock lost, CRC window, training)
abort_in            1      out     core_clk     pulse: abort frame received
abort_out           1      in      core_clk     pulse: send abort on this port
epoch_local         40     in      core_clk     node epoch, flooded by the port after link-up
epoch_remote        40     out     core_clk     largest epoch heard on this port
epoch_remote_valid  1      out     core_clk     pulse: epoch_remote updated
drained             1      out     core_clk     replay buffer empty and no data frame in transmission
monitor_status      16     out     ctrl_clk     clock monitor and training state for the registers
crc_fail_count      16     out     ctrl_clk     CRC failures since the last flush of the receive link, saturating
==================  =====  ======  ===========  ===============================================================

7. Latency and Link Budget
--------------------------

The links set the budget. Each node sends 1,024 points to each of the 15
other nodes in each exchange, and the sum of hop counts to them is 32 on the
4 x 4 torus, so a node injects 32,768 point hops, or 1,179,648 bits, per
exchange. The four outgoing ports carry 4 x 1.8 Gb/s = 7.2 Gb/s, which gives
163.8 us of payload per exchange when the links are balanced. Every outgoing
link then carries 256 data frames of 32 points.

A data frame takes 35 words (two header words, 32 points and the CRC word)
and one idle word, so framing costs 4 word times in 36 and an exchange takes
256 x 36 x 20 ns = 184.3 us of link time. The budget is listed below. The
first column is computed from the formats, the second is from the frame-level
network run of both exchanges, and the third from the full-size node
testbench (node 5 among 15 modeled neighbors).

===================================  ============  =====================  ===============================
Item                                 Computed      Network run            Node testbench
===================================  ============  =====================  ===============================
Row pass before the first frame      34.1 us       35.0 to 36.6 us        39.7 to 41.4 us
Link time per exchange               184.3 us      240.3, 294.6 us spans  not measured
Words on the wire per point word     1.125         1.125 + 0.2%           1.274
Inverse passes after the last frame  35 to 70 us   35 us                  not measured
Start pulse to done                  about 474 us  456.6 us               482.6 us, 481.1 us at 5 ns skew
===================================  ============  =====================  ===============================

The exchanges overlap from about 127 us, when the z engines finish their first
columns. From then on the links share their time between the two
exchanges, so each exchange spans more than its own link time. The node
testbench adds the epoch frames that every up port sends every 64 words
while node_ready is low, which includes RUN (Torus Link Protocol, section
4.4), and the engines' pipeline latencies, both of which the network run
omits. The epoch frames raise the measured overhead from 1.125 to 1.274 words
per point word with every idle word counted. The node testbench figures are
from the random set on node 5 in run BH of runs/sim-full, whose nine cases
take 479.21 to 488.81 us. The hop latencies of the network run (100 ns of
gearing, cable and deskew, and 50 ns of check and crossing) are assumed
figures.
