Bit-Exact Arithmetic Model
==========================

1. Design
---------

The model is a Python package (``model/gorget``) built on NumPy int64
arithmetic. It fixes every rounding, width and exponent of the node's data
path as set in the Reciprocal-Space FFT Node Specification, sections 2 to 4,
and the RTL matches it bit for bit. Every function works on whole arrays, with
the points of one block on the last axis and any number of blocks on the
leading axes. It is run with ``PYTHONPATH=model``.

2. Arithmetic Functions
-----------------------

The functions of ``gorget.fixed`` are listed below. Their signatures are
stable, because unit-test vectors for the FFT cores are generated from them.

=====================================  =================================================================
Function                               Result
=====================================  =================================================================
``rnd(x, s)``                          (x + 2^(s-1)) >> s for s > 0, x << -s otherwise, s scalar or array
``rnde(x, s)``                         x / 2^s rounded to nearest, ties to even, for s > 0, x << -s otherwise
``sat18(x)``                           x clamped to -131071 to 131071
``align(m, d)``                        rnde(m, min(d, 19)), d = Et - E must be 0 or more
``bitlen(a)``                          number of significant bits of a >= 0, bitlen(0) = 0
``twiddle_table(n)``                   (wr, wi), int64 arrays of n entries for W^k
``bitrev(n)``                          bit-reversal permutation of 0 to n - 1
``core_widths(n, mul_w)``              (widths after each step, output width, core shift c)
``fft_core(re, im, n, mul_w)``         (re, im, c), output in bit-reversed order
``ifft_core(re, im, n, mul_w)``        (re, im, c), forward core with re and im swapped on both sides
``normalize(re, im, reorder=True)``    (re, im, s), 18-bit natural-order block, s per block
``transform_block(re, im, n, mul_w)``  core and normalizer, returns (re, im, c + s)
=====================================  =================================================================

``fft_core`` checks after every butterfly, rounding and twiddle step that
every value fits the width of the specification's width table and raises
``WidthError`` otherwise. ``core_widths`` reproduces that table, with each
rounding step given as a negative width. The core shift c is set by the
widths alone and never depends on the data.

3. Transform Accuracy
---------------------

For a block of peak magnitude A (largest modulus of its complex inputs), every
output point of ``fft_core`` differs from the double-precision DFT scaled by
2^-c by no more than the bound below, with P = log4(N) stage pairs. ::

   |X - DFT(x) 2^-c| <= N A 2^-(17 + c) + 2 P + 2

The unit tests check this on random full-scale and small blocks, on a full
scale tone at every frequency and on alternating full-scale blocks, for both
lengths and both multiplier widths, forward and inverse.

4. Timestep Model
-----------------

``gorget.machine.run_timestep`` runs the data path of the Reciprocal-Space FFT
Node Specification, section 2.5, for all nodes at once on global arrays. Node n
holds planes z = 4n to 4n + 3 and owns kx = 4n to 4n + 3, so the slice of a
node is taken from the global arrays by index. The stages and the arrays that
the result holds are listed below.

====  ==========================  ======================  ====================
Step  Stage                       Mantissas               Exponent
====  ==========================  ======================  ====================
1     rows along x                (not kept)              ``row_exp[z, y]``
2     column-pass lines           ``line_re[z, kx, ky]``  ``line_exp[z, kx]``
3     forward z                   ``zf_re[kx, ky, kz]``   ``zf_exp[kx, ky]``
4     influence multiply          ``mul_re[kx, ky, kz]``  ``mul_exp[kx, ky]``
5     inverse z                   ``col_re[kx, ky, z]``   ``col_exp[kx, ky]``
6     exchange-2 frame alignment  ``x2_re[kx, ky, z]``    ``frame_exp[kx, b]``
7     inverse ky lines            ``iline_re[z, kx, y]``  ``iline_exp[z, kx]``
8     inverse kx rows             (not kept)              ``orow_exp[z, y]``
9     potential planes            ``potential[z, y, x]``  ``potential_exp[z]``
====  ==========================  ======================  ====================

Every array with ``_re`` has its ``_im`` partner. Steps 3 to 5 are also
available for any set of aligned columns as ``z_columns(re, im, col_max,
table, table_exp, n)``, which returns the same arrays for those columns. Every
core uses MUL_W = 25 (``XY_MUL_W`` and ``Z_MUL_W``). The influence products of
step 4 are exact and are normalized per column without reorder, and every
alignment rounds ties to even. The column alignment of step 3 uses
Ec = max over z of El(z, kx), which depends on kx alone, and the exchange-2
frame exponent of step 6 is the same for every destination, so one value per
(kx, b) describes all 16 frames of a block.

The model resolves two points that the specification leaves open.

* Every exponent sum wraps to the 8-bit two's complement range as in the
  RTL, and each stage keeps a flag of the blocks whose sum left it
  (``row_error``, ``line_error``, ``zf_error``, ``mul_error``, ``zcol_error``,
  ``iline_error``, ``orow_error``). ``column_error`` is the flag that a z
  engine reports for a column, and ``exponent_error`` that of the timestep
  (Reciprocal-Space FFT Node Specification, section 2.6).
  ``node_exponent_error(machine, step, n)`` is the flag that node n keeps,
  from the rows and lines of its own planes and the columns of its own kx.
  Charge and influence exponents outside the range are refused with
  ``WidthError``.
  ``gorget.cases`` runs the directed cases of tests/cases/exponent and
  compares each one's stated extreme and flag with the model's.
* A block of zeros gets s = -17 as specified, so its exponent falls by 17 at
  every normalizer and never outranks real data in a later alignment.

The model has one arithmetic, the specified one, and every vector is made
with it.

5. Host Inputs
--------------

The charge and influence inputs are prepared by the host, so the model fixes
them as follows.

The host first subtracts the mean of the whole grid (``charges.host_load``),
because the specification requires a loaded grid of zero mean. The influence
function is 0 at k = 0, so the potential is unchanged. Charges are then
quantized per plane. The plane exponent Eq puts the largest magnitude of the
plane in [2^16, 2^17) x 2^Eq, and each cell is rounded to the nearest mantissa
and held to the symmetric range. An empty plane takes the smallest exponent of
the occupied planes, so that its zero rows never outrank real data.

The influence function is the smooth PME reciprocal-space kernel with Gaussian
screening and cardinal B-spline moduli (Essmann et al., "A smooth particle mesh
Ewald method", J. Chem. Phys. 103, 8577 (1995), section II). ::

   G(m) = exp(-pi^2 |m|^2 / beta^2) / (pi V |m|^2) x B(m1) B(m2) B(m3),
   B(mi) = 1 / |sum over k = 0 to n - 2 of M_n(k + 1) exp(2 pi i mi k / N)|^2

with m = (m1, m2, m3) / L, each mi taken in -N/2 to N/2 - 1, V = L^3, M_n the
cardinal B-spline of order n, and G(0) = 0. The
table is scaled so that its largest entry is 1, because the overall factor
only moves every exponent by a constant. The chosen parameters are listed
below.

=========================  ===============  ===============
Parameter                  Full machine     Reduced machine
=========================  ===============  ===============
Grid spacing               1.0 A            1.0 A
Box side L                 64 A             16 A
Ewald coefficient beta     0.34 / A         0.34 / A
B-spline order n           4                4
Influence exponent range   -85 to -18       -80 to -18
=========================  ===============  ===============

Each column (kx, ky) is quantized with its own exponent Eg, chosen so that the
column peak lies in [2^18, 2^19) x 2^Eg. Entries are rounded to nearest and
held to 524287. At beta = 0.25 / A the exponents of the highest columns fall
below -128, so a smaller Ewald coefficient needs a clamp that the model does
not provide.

6. Frames and Routing
---------------------

``gorget.frames`` packs the link words and data frames of the
Reciprocal-Space FFT Node Specification, section 4.1, and ``gorget.routing``
applies its section 4.2. The functions are listed below.

===============================================  =========================================================
Function                                         Result
===============================================  =========================================================
``pack_word(re, im)``, ``unpack_word(w)``        36-bit word, re in [35:18] and im in [17:0], and back
``header0(kind, src, dst, epoch, exponent)``     H0 with the reserved byte 0
``header1(address, points, link=0)``             H1, link fields in [17:0]
``parse_header(h0, h1)``                         dict of every field, exponent signed
``x1_address(l, kx, h)``, ``x2_address(kx, b)``  payload addresses {l, kx, h} and {kx, b, 000}
``crc32_words(words)``                           CRC-32 over 36-bit words, most significant bit first
``Frame.words(epoch)``, ``Frame.wire(epoch)``    header and points, and the same with the CRC word
``route_port(machine, here, dst, kind, a)``      output port at node here, or None at the destination
``route(machine, kind, src, dst, a)``            hops (node, in port, out port) from source to destination
===============================================  =========================================================

``crc32_words`` works a nibble at a time from a 16-entry table. The tests
compare it with a bit-serial reference and with the CRC-32/MPEG-2 check value
(0x0376E6E7 over the 72 bits of "123456789", which are two whole words).

The route of a frame is found hop by hop from the displacement that remains.
A displacement of two is only ever seen at the node where the frame enters
that dimension, whose coordinate equals the source's, so the parity rule and
the straight-on rule of the specification follow from one test. A frame
leaving on port p arrives on port 3 - p of the neighbor, on both tori.

7. Vector Files
---------------

7.1 Command
~~~~~~~~~~~

The vector writer runs whole timesteps of the machine and writes every
node's inputs, outputs, frames and intermediate results.

.. code-block:: sh

   PYTHONPATH=model python3 -m gorget.vectors --machine reduced --seed 1 \
       --set random --timesteps 3 --out build/model/vectors

``--set`` takes one of the charge-set kinds of the error run (random, dense,
clustered, single, plane, uniform, layered), and ``--width`` sets the cluster
width. Timestep k uses the charge set of seed S + 7919 k, so every timestep has
different charges. The grid mean is removed as the host removes it. The
influence table is the one of section 5 and is the same in every timestep.
``--first-epoch`` sets the epoch byte of the first timestep (default 1, the
count after a reset and one start pulse), and timestep k carries that byte
plus k, modulo 256. A testbench that aborts a timestep must either regenerate
with the byte it expects or ignore H0[23:16]. The reduced machine takes about
1 s for three timesteps, and the full machine about 5 s and 32 MB a timestep.

``--case`` names a directed case of tests/cases/exponent and can be given
more than once. Each case becomes one timestep, in the order given and ahead
of the ``--timesteps`` random ones, which keep the seeds they have without
cases. A case timestep is loaded as ``gorget.cases`` loads it, with the mean
left in and every charge exponent moved by the case's offset. A case of
another machine is refused.

7.2 Folders
~~~~~~~~~~~

The output folder holds ``machine.txt`` and one folder ``node<n>`` per node.
``machine.txt`` has one ``name value`` pair a line (machine, n, t, nodes, set,
seed, timesteps, first_epoch) and a line ``ts k seed s epoch e`` for every
timestep, or ``ts k case name epoch e`` for a case. The influence files lie in ``node<n>``. The files of a timestep lie
in ``node<n>`` for a single timestep, or in ``node<n>/ts<k>`` for several.

7.3 Word files
~~~~~~~~~~~~~~

Every ``.hex`` file holds one value a line, in lower-case hexadecimal with a
fixed number of digits (1 for a flag, 2 for 8 bits, 5 for 18 or 19 bits, 9 for 36 bits),
signed values in two's complement. The files are listed below, with l the local
plane, kxl = kx - 4n the local kx and K = 4.

=====================  =========  ==================  =============================================
File                   Width      Lines               Contents and line index
=====================  =========  ==================  =============================================
charge_l<l>.hex        36         N * N               charge word, re = mantissa, im = 0, y * N + x
charge_exp.hex         8          4                   Eq(l)
influence.hex          19         K * N * N           entry, (kxl * N + ky) * N + kz
influence_exp.hex      8          K * N               Eg, kxl * N + ky
potential_l<l>.hex     18         N * N               potential mantissa aligned to Ep(l), y * N + x
potential_exp.hex      8          4                   Ep(l)
exponent_error.hex     1          1                   range flag of the node's own engines (section 4)
row_exp.hex            8          4 * N               forward row exponent Er(l, y), l * N + y
lines_l<l>.hex         36         N * N               column-pass line points, kx * N + ky
line_exp.hex           8          4 * N               El(l, kx), l * N + kx
col_emax.hex           8          K                   Ec of every owned kx
zf_exp.hex             8          K * N               forward z exponent, kxl * N + ky
mul_exp.hex            8          K * N               exponent after the product normalizer
col_exp.hex            8          K * N               Ecol, kxl * N + ky
columns.hex            36         K * N * N           inverse z output, (kxl * N + ky) * N + z
frame_exp.hex          8          N * N / 8           exchange-2 frame exponent of every kx, kx * (N / 8) + b
x2_l<l>.hex            36         N * N               plane store after exchange 2, kx * N + ky
iline_exp.hex          8          4 * N               inverse ky line exponent, l * N + kx
orow_exp.hex           8          4 * N               output row exponent Eo(l, y), l * N + y
=====================  =========  ==================  =============================================

``frame_exp.hex`` is the plane owner's frame exponent table (``fexp_addr``
{kx, b}), which is the same on every node. ``x2_l<l>.hex`` holds every kx,
including the node's own columns, which never cross a link.

7.4 Frame files
~~~~~~~~~~~~~~~

``frames_tx.txt`` holds every data frame that the node sends in both
exchanges, ``frames_rx.txt`` every frame addressed to it, and ``transit.txt``
(only non-empty where routes pass through the node) every frame that it
forwards. Each frame is a comment line, its header words and its points, one
9-digit word a line, and a blank line. The header words carry the epoch byte
of the timestep and link fields of 0, and no CRC word is written. The comment
lines are as follows.

======================  ===============================================================
File                    Comment line
======================  ===============================================================
frames_tx.txt           ``# exchange E src S dst D port P``, P the port of the first hop
frames_rx.txt           ``# exchange E src S dst D port P``, P the port it arrives on
transit.txt             ``# exchange E src S dst D in P out Q``
======================  ===============================================================

Within a file the frames are in a fixed order, not the order on the wire,
which depends on timing. The order is the source's exchange-1 frames by
column-pass line (the kx order of the specification, section 4.3), plane and
half, then its exchange-2 frames by owned kx, block and destination, with the
sources in node order. A testbench matches frames by exchange, source,
destination and payload address. Per exchange, a node of the full machine
sends 480 frames and receives 480, and every outgoing link carries 256.
``gorget.vectors.exchange_frames(machine, step)`` returns the frames of a
timestep in this order, and ``read_hex`` and ``read_frames`` of the same
module parse the files back.

8. Network Timing
-----------------

``gorget.netsim`` simulates the frames of both exchanges of one timestep on
the full machine with the routing and injection order of the specification,
the framing, credits and control frames of the Torus Link Protocol, and the
engine rates of the architecture. It is run as below, and its options select
the alternative column-pass order (``--order bitrev``), one injection queue
per node (``--injection global``) and engine pipeline latencies in cycles
(``--xy-pipe``, ``--z-pipe``). The figures and the model's assumptions are
kept with the run record of the network run.

.. code-block:: sh

   PYTHONPATH=model python3 -m gorget.netsim

9. Commands
-----------

The unit tests run in about 20 s on one core with the command below. Tests
marked slow run only with ``--slow``.

.. code-block:: sh

   python3 -m pytest -q tests/model

Setting ``GORGET_MODEL_PATH`` to another copy of the package runs the tests
against that copy, which is how a deliberately broken model is shown to fail.
