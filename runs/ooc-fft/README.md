# Out-of-Context Runs of the FFT Engines

## 1. Run

Each engine is synthesized alone at full size and placed and routed out of
context on the LFE5U-85F, speed grade 8, CABGA381, with a 160 MHz target, a
third above the 120 MHz core clock. The xy engine has N = 64, T = 4 and
MUL_W = 25, and the z engine N = 64 and MUL_W = 25. The commands are the
`fft-ooc` target of `tests/fft/fft.mk`, which runs the two steps below for each
engine.

```sh
TMPDIR=/tmp yosys -p "read_slang <yosys data>/ecp5/cells_bb.v <rtl/fft files> --top xy_engine \
  -G N=64 -G T=4 -G MUL_W=25; synth_ecp5 -nowidelut -top xy_engine -json build/fft/ooc/xy.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap \
  --freq 160 --json build/fft/ooc/xy.json
```

The z engine is placed the same way with `--placer static`. The xy engine uses
the heap placer, because the static placer does not finish on it (section 5).

## 2. Results

The figures of the current netlists, at 671069d after the second fabric
reduction of section 6, are listed below. LUT4 counts the TRELLIS_COMB cells
that nextpnr reports, which include the carry cells and the distributed RAM.
The plan's budget per engine is a quarter of the requirement's unit figure.

| Engine | Placer | LUT4 (COMB) | FF | RAMW | EBR | MULT18X18D | Fmax | Plan LUT4, EBR, MULT18 |
|--------|--------|------------:|-----:|-----:|----:|-----------:|-----------:|--------------------------|
| xy     | heap   | 2,845 | 2,945 | 25 | 15 | 16 | 172.24 MHz | 5,200, 8, 16 |
| z      | static | 3,155 | 3,760 | 25 | 9 | 18 | 176.71 MHz | 2,400, 1, 8 |

Both engines meet 160 MHz on the default seed and on seeds 2 and 3, which
gave 171.76 MHz and 172.41 MHz for the xy engine and 171.09 MHz and
173.79 MHz for the z engine. The worst path of the z engine now runs through
the credit count of its write-back buffer, and that of the xy engine from
the clock-to-output time of a corner-turn EBR through its output
multiplexer. The figures before this reduction were 3,929 and 4,881 comb
cells at 162.42 MHz and 166.39 MHz.

```
z:  Info: 2.00 ns logic, 3.66 ns routing
z:  Info: Max frequency for clock 'clk': 176.71 MHz (PASS at 160.00 MHz)
xy: Info: 4.44 ns logic, 1.36 ns routing
xy: Info: Max frequency for clock 'clk': 172.24 MHz (PASS at 160.00 MHz)
```

## 3. First Fabric Reduction

The full-size node did not fit the device in the First Place and Route
record, with 90,883 comb cells against 83,640, and the eight engines held 1,448
of its 2,006 TRELLIS_DPR16X4. Each of these costs 8 to 9 comb cells in
nextpnr, which is what the 129 DPR16X4 of the xy engine and the 233 of the z
engine add to their LUT4 and CCU2C counts. A synthesis of each engine with
its hierarchy kept split the z engine as listed below.

| z engine part | LUT4 | CCU2C | DPR16X4 |
|---------------|-----:|------:|--------:|
| Forward and inverse normalizers (W = 26) | 1,685 | 240 | 104 |
| Product normalizer (W = 37) | 1,065 | 164 | 76 |
| Feedback lines of 8, 16 and 32 points | 40 | 0 | 41 |
| 64-entry twiddle table | 229 | 0 | 0 |
| Six butterflies | 843 | 276 | 0 |
| Two alignment shifters | 224 | 50 | 0 |

The normalizer buffers (64 words of 2W bits, `ram_style = "distributed"`) and
the feedback lines were therefore moved into DP16KD, and the logic around them
was cut. Each step below passed `tests/fft/run.sh quick` and `full` under
Icarus before it was committed, and the final RTL also passed `full` under
Verilator. The counts come from the synthesis with the hierarchy kept
(`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), which gives slightly
more cells than the flat netlists of section 2.

| Step | Change | z LUT4 | z CCU2C | z DPR16X4 | z EBR | xy LUT4 | xy CCU2C | xy DPR16X4 | xy EBR |
|-----:|--------|-------:|--------:|----------:|------:|--------:|---------:|-----------:|-------:|
| 0 | before | 4,478 | 1,076 | 233 | 1 | 2,818 | 739 | 129 | 8 |
| 1 | normalizer buffers in EBR | 3,935 | 1,076 | 53 | 8 | 2,657 | 739 | 77 | 10 |
| 2 | feedback lines of 16 and 32 points in EBR | 3,906 | 1,076 | 26 | 10 | 2,628 | 739 | 50 | 12 |
| 3 | 64-entry twiddle table in EBR | 3,676 | 1,076 | 26 | 11 | 2,393 | 739 | 50 | 13 |
| 4 | normalizer read pipeline cut to 19 bits | 3,474 | 972 | 26 | 11 | 2,345 | 714 | 50 | 13 |
| 5 | 8-point lines in EBR, 2 spare bits of the product normalizer in DPR16X4 | 3,491 | 972 | 21 | 11 | 2,349 | 714 | 41 | 14 |
| 6 | one normalizer shift in place of a right and a left shift | 2,903 | 917 | 21 | 11 | 2,154 | 696 | 41 | 14 |
| 7 | BF2II rotation in the operand LUT and the carry in | 2,801 | 917 | 21 | 11 | 2,052 | 696 | 41 | 14 |
| 8 | alignment sticky mask decoded in LUTs | 2,792 | 885 | 21 | 11 | 2,056 | 664 | 41 | 14 |

An EBR returns undefined data when both its ports meet on one address, and a
normalizer reads the old block in the order in which it writes the new one. Its
writes are therefore delayed by a further cycle, so that each one trails the
read of its address, and the EBR output passes a fabric register before the
shifter. A feedback line is read two advances ahead and also passes a fabric
register, so its delay and the core latency are unchanged. Bits above a
multiple of 36 are kept in DPR16X4 where there are few of them, which keeps a
38 to 44-bit line in one EBR and the 74-bit product normalizer in two. The
twiddle table is addressed two points ahead, with a fabric register between
the EBR and the multipliers.

In the normalizer, every point of a block with shift s is below 2^(s+17) in
magnitude. The rounded value (v >>> (s - 1) + 1) >>> 1 and the value v << -s
used for s < 0 are both obtained from v << 18, shifted right by s + 17 in steps
of 32 down to 1, then rounded, and they fit in 19 bits, so no left shifter is
needed after the rounding.

The engines before and after are compared below, from the flat netlists and
nextpnr on the default seed.

| Engine | Netlist | LUT4 | CCU2C | DPR16X4 | DP16KD | MULT18X18D | FF | COMB | Fmax (MHz) |
|--------|---------|-----:|------:|--------:|-------:|-----------:|-----:|------:|-----------:|
| xy | before | 2,798 | 713 | 129 | 8 | 16 | 2,710 | 5,350 | 165.29 |
| xy | after | 2,059 | 657 | 41 | 14 | 16 | 2,914 | 3,929 | 162.42 |
| z | before | 4,220 | 1,019 | 233 | 1 | 18 | 3,871 | 8,100 | 167.42 |
| z | after | 2,659 | 852 | 21 | 11 | 18 | 4,070 | 4,881 | 166.39 |

Four engines of each kind thus use 18,560 fewer comb cells (4 x 1,421 plus
4 x 3,219) and 1,612 more flip-flops. Applied to the full-size node, this
gives an estimate of 72,300 comb cells (86% of the device), which only a full
run can confirm. The engines' DP16KD rise from 36 to 100, so the node uses 196
of the 208. At the reduced size (N = 16) an xy engine uses 4 DP16KD instead of
1 and a z engine 8 instead of 1.

The normalizer latency grows by one cycle, and the z engine's forward and
product read delays shrink by one each, so its slot schedule is unchanged. The
latencies that changed are listed below, in cycles, from the unit testbenches.

| Figure | Before | After |
|--------|-------:|------:|
| NORM_LATENCY, last input point to first output point | 7 | 8 |
| Forward and product normalizer read delays, N = 64 | 48, 49 | 47, 48 |
| Forward and product normalizer read delays, N = 16 | 4, 4 | 3, 3 |
| xy fwd_start to first line_done, N = 64 | 4,555 | 4,556 |
| xy fwd_start to last line_done, N = 64 | 8,587 | 8,588 |
| xy fwd_start to first and last line_done, N = 16 | 404, 644 | 405, 645 |
| z col_start to col_done, N = 64 | 597 to 672 | 598 to 673 |
| z col_start to col_done, N = 16 | 158 to 185 | 159 to 186 |
| z col_start to col_done, N = 16 with stalls | 164 to 363 | 164 to 365 |

The core latency (81 cycles at N = 64 and 26 at N = 16) is unchanged, and so
are the xy engine's last line_ready to inv_done (4,563 and 4,585 cycles at
N = 64, because the KX pass starts on a line slot), the z engine's start
interval (126 cycles at N = 64, 30 at N = 16) and its col_start to col_done
with stalls at N = 64 (641 to 1,367 cycles).

## 4. Course of the Timing Runs

The first netlists ran at 87 MHz (xy) and 98 MHz (z). The twiddle ROM had been
mapped to an EBR whose 4.3 ns clock-to-output fed a multiplier directly, and
the alignment rounding added a shifted half and shifted again in one cycle.
Each fix below removed the worst path of the run before it.

| Step | Change | xy Fmax | z Fmax | Next worst path |
|-----:|--------|--------:|-------:|-----------------|
| 1 | first RTL, z core at MUL_W 18 | 86.6 | 98.4 | ROM EBR into multiplier, alignment |
| 2 | products split at bit 17, two-stage alignment and normalizer | 117.4 | 114.4 | position subtractor in front of the feedback RAM |
| 3 | stage counters, feedback word registered before the RAM, ROM in LUTs, revised arithmetic (z core at MUL_W 25, ties to even) | 140.8 | 120.0 | alignment mask built by a subtractor |
| 4 | alignment by a shift of 2x | not placed | 124.5 | leading one of the block max |
| 5 | leading one in a cycle of its own | not placed | 149.7 | -j negation before the butterfly adder |
| 6 | rotation folded into sum or difference | 147.7 (heap) | 139.0 | xy exponent clamp, z FIFO read address |
| 7 | FIFO address precomputed, clamp split, line exponents registered | 155.7 (heap) | 160.6 | routing into and out of the multipliers |
| 8 | core output registered | 151.8 (heap) | 150.9 | routing into and out of the multipliers |
| 9 | twiddle products in MULT18X18D with their own input and output registers | 165.3 (heap) | 167.4 | exponent clamp, running maximum |

Steps 7 and 8 showed that the multipliers limited both engines at 150 to 157
MHz, depending on placement, because Yosys maps a product without the
multiplier's registers and each path then crossed the DSP with 2 to 3 ns of
routing. The twiddle products are now instantiated through a small wrapper that
sets the MULT18X18D input and output registers, with a behavioral model of the
same two-cycle timing for simulation. The synthesized N = 16 core, simulated
with Yosys's cell models and a behavioral MULT18X18D written for the check,
passed the core testbench with stalls. The heap placer was also run on seeds 2
and 3 of the step 7 netlist, which gave 154.18 MHz and 156.52 MHz.

## 5. Failures and What Was Not Checked

The static placer did not finish on the xy engine from step 4 of section 4 on.
It stayed at 50% RAM overlap for more than 20 minutes each time and was
stopped, so every xy figure from that step on comes from the heap placer. The
z engine still exceeds the plan's LUT budget, by a factor of 2.0, and its EBR
and multiplier budgets. Its larger count follows from the revised arithmetic,
which has a 25-bit core with 16 instead of 8 core multipliers and a third,
37-bit normalizer for the influence products. The xy engine is now within its
LUT budget but uses 14 EBR against 8.

Placement moves Fmax by up to 16 MHz between seeds of one netlist. During
the fabric reduction the xy engine once placed at 159.11 MHz on the running
maximum, and the z netlist before step 8 at 158.60 MHz and, on seed 3, at
148.35 MHz through the alignment sticky bit, which step 8 took off the carry
chains. On the default seed the xy engine now has 1.5% of margin and the z
engine 4%.

Only the core clock is constrained. Hold is not reported out of context, and
the engines' memory ports are module ports here, so paths into the node core's
stores are not timed. The reduced-size unit tests exercise the EBR feedback
line only at 8 points, and the 16 and 32-point lines run in the full-size
tests alone, as does the twiddle table in EBR. The MULT18X18D model used in the netlist check encodes the same
reading of the primitive's register options as the wrapper, so it checks the
wiring and the alignment of the pipeline, not the silicon primitive.

The netlist check was repeated on the final RTL for the N = 64 core with
stalls (every feedback line and the twiddle table in EBR), the N = 16 z engine
with stalls and the N = 16 xy engine. Each netlist was simulated with Yosys's
cell models, the DP16KD model of the netlist testbench and a MULT18X18D model
written for the check, and each passed its testbench. That DP16KD model does
not make a read undefined when both ports meet on one address, so the
collision rule rests on the write and read order described in section 3. No
full-chip synthesis or place and route has been run with these changes.

## 6. Second Fabric Reduction

The full-size node placed at 82% of TRELLIS_COMB (69,387 cells) in the
Full-Size Place and Route record, against 61% planned, and a z engine took
twice its budget. The steps below cut the engines' comb cells and keep every
engine bit-exact against the model, with the same ports and handshake, the
same data formats and the same arithmetic. Each step passed
`tests/fft/run.sh quick` before its commit, and 9b2763c and the final RTL of
671069d passed `full` under Icarus and under Verilator. The figures come
from the commands of section 1, run on a copy of each commit's `rtl/fft`
with the default seed.

### 6.1 Steps

The steps are listed below in commit order. Steps 7, 13 and 14 change the
xy engine only, and steps 6 and 8 the z engine only.

| Step | Commit | Change |
|-----:|--------|--------|
| 0 | e75f720 | before |
| 1 | d1c6749 | one normalizer for the z engine's forward and inverse lines, product normalizer in two banks |
| 2 | ee77a03 | butterfly output and feedback multiplexers in the LUTs of hand-placed CCU2C chains |
| 3 | 59364c3 | normalizer saturation of the two reachable out-of-range values, without compares |
| 4 | b898fff | normalizer magnitudes from CCU2C chains holding the sign XOR |
| 5 | b004fd1 | twiddle rounding half as the carry into bit 15 of two recombination adders |
| 6 | 6517d6a | upper 18 bits of the influence entry as an unsigned, registered MULT18X18D operand |
| 7 | 4dcd175 | xy running-maximum compare registered a cycle ahead |
| 8 | ac99475 | z core output left swapped for inverse lines, swapped back in the write-back wiring |
| 9 | b9c5e95 | top bit of the normalizer shift taken from the sign |
| 10 | 0f28dc3 | four butterfly adders in one chain, reverted by 295575f |
| 11 | 9b12ab4 | normalizer shift step by one moved into the rounding stage |
| 12 | b56c8f1 | position counters in LUT logic instead of short carry chains |
| 13 | 9b2763c | pass maximum registered before the xy compare |
| 14 | 545174e | xy point exponents of the column and kx passes in one EBR |
| 15 | 671069d | normalizer shift step by two moved into the rounding stage as well |

The z engine after each step is listed below. Step 11 is measured with the
revert of step 10.

| Step | LUT4 | CCU2C | DPR16X4 | EBR | FF | COMB | Fmax (MHz) |
|-----:|-----:|------:|--------:|----:|-----:|------:|-----------:|
| 0 | 2,659 | 852 | 21 | 11 | 4,070 | 4,881 | 166.39 |
| 1 | 2,298 | 799 | 25 | 9 | 3,710 | 4,402 | 170.39 |
| 2 | 1,682 | 799 | 25 | 9 | 3,710 | 3,784 | 176.46 |
| 3 | 1,644 | 759 | 25 | 9 | 3,710 | 3,642 | 165.78 |
| 4 | 1,519 | 759 | 25 | 9 | 3,773 | 3,517 | 166.53 |
| 5 | 1,531 | 715 | 25 | 9 | 3,769 | 3,425 | 163.77 |
| 6 | 1,469 | 695 | 25 | 9 | 3,746 | 3,315 | 180.28 |
| 8 | 1,406 | 695 | 25 | 9 | 3,744 | 3,252 | 158.10, fails |
| 9 | 1,392 | 695 | 25 | 9 | 3,744 | 3,238 | 163.72 |
| 10 | 1,386 | 701 | 25 | 9 | 3,744 | 3,174 | 134.01, fails |
| 11 | 1,393 | 695 | 25 | 9 | 3,750 | 3,239 | 173.49 |
| 12 | 1,453 | 654 | 25 | 9 | 3,750 | 3,155 | 177.97 |
| 15 | 1,453 | 654 | 25 | 9 | 3,760 | 3,155 | 176.71 |

The xy engine after each step is listed below.

| Step | LUT4 | CCU2C | DPR16X4 | EBR | FF | COMB | Fmax (MHz) |
|-----:|-----:|------:|--------:|----:|-----:|------:|-----------:|
| 0 | 2,059 | 657 | 41 | 14 | 2,914 | 3,929 | 162.42 |
| 1 | 2,066 | 657 | 41 | 14 | 2,914 | 3,938 | 161.24 |
| 2 | 1,450 | 657 | 41 | 14 | 2,914 | 3,320 | 159.82, fails |
| 3 | 1,439 | 637 | 41 | 14 | 2,914 | 3,257 | 164.31 |
| 4 | 1,391 | 637 | 41 | 14 | 2,940 | 3,209 | 166.75 |
| 5 | 1,392 | 593 | 41 | 14 | 2,936 | 3,106 | 159.59, fails |
| 7 | 1,393 | 585 | 41 | 14 | 2,937 | 3,077 | 174.37 |
| 9 | 1,380 | 585 | 41 | 14 | 2,937 | 3,064 | 172.29 |
| 10 | 1,358 | 591 | 41 | 14 | 2,937 | 2,984 | 144.07, fails |
| 11 | 1,402 | 585 | 41 | 14 | 2,940 | 3,088 | 161.63 |
| 12 | 1,450 | 546 | 41 | 14 | 2,940 | 2,998 | 170.21 |
| 13 | 1,450 | 546 | 41 | 14 | 2,948 | 2,998 | 172.29 |
| 14 | 1,391 | 546 | 25 | 15 | 2,940 | 2,843 | 162.07 |
| 15 | 1,395 | 546 | 25 | 15 | 2,945 | 2,845 | 172.24 |

A z engine thus takes 1,726 comb cells fewer (35%) and an xy engine 1,084
(28%), so the eight engines save 11,240 comb cells. Applied to the 69,387
cells of the full-size node, this gives about 58,150, or 70% of the device.
A synthesis of the whole node at 545174e, packed by nextpnr with the LPF
(`make pack`), reported 58,238 TRELLIS_COMB (69%) and 196 DP16KD, but no
full place and route was run. Each z engine uses 2 DP16KD fewer and 4
DPR16X4 more, and each xy engine 1 DP16KD more and 16 DPR16X4 fewer, so the
node's DP16KD fall from 200 to 196, a net change of -4. The MULT18X18D count
is unchanged. The z engine is still 1.3 times its budget of 2,400, and the xy
engine uses 15 EBR against 8.

### 6.2 Shared Normalizer

Forward lines enter the core only in even slots of N cycles and inverse
lines only in odd slots, and the core advances every cycle, so its output
carries at most one line per slot and the N points of a line are
contiguous. One normalizer with a read delay of 0 therefore serves both
kinds of line. It reads each block in the order in which the next block
writes it, and with a delay of 0 each read trails the block's end by two
cycles and leads the next block's write at that address by one. The kind of
line travels as a tag bit, and an added ahead_tag output tells the influence
lookup which blocks are forward lines.

The forward read delay moves to the product normalizer, whose read delay
becomes the whole of the slot schedule's delay, as listed below. The
registered influence multipliers of step 6 add one cycle, which this delay
gives back, so the inverse line still meets the core in the same odd slot.

| Read delay, cycles | Before, N = 64 | After, N = 64 | Before, N = 16 | After, N = 16 |
|--------------------|---------------:|--------------:|---------------:|--------------:|
| Forward normalizer | 47 | 0, shared | 3 | 0, shared |
| Product normalizer | 48 | 94 | 3 | 5 |

A block fed every 2N cycles can be held for at most N cycles in one bank.
Beyond N, the product normalizer writes alternate blocks to two banks of
its two DP16KD, which have room for them. The next block may then end no
earlier than two cycles after the previous block's read is launched, so
that the read takes that block's shift and tag first, which bounds the
delay at 2N - 3. The z engine checks that bound when it is elaborated. In
simulation the normalizer stops when a block ends before the
previous block has taken its shift and tag, or when a write to a single
bank would pass the read of its address. The unit tests feed one bank and
two banks one cycle closer than allowed and see that check stop the run.

### 6.3 Arithmetic Bounds

Every point of a block with shift s is below 2^(s+17) in magnitude, so the
rounded value lies in -131072 to 131072. Only those two values are
saturated (step 3), and bit s + 17 of a point, the top bit of the shifted
value, is a copy of its sign (step 9). The normalizer vectors now include a
block of -(2^(W-1) - 1), which rounds to -131072. The z engine's normalizer
treats both parts alike, so a line whose parts are exchanged comes out
exchanged (step 8), and the write-back buffer, which takes inverse lines
only, exchanges them back in its wiring.

### 6.4 Hand-Placed Carry Cells

Yosys keeps a multiplexer or XOR in front of an adder in a LUT of its own.
The butterflies and the normalizer magnitudes instantiate CCU2C cells
whose LUTs hold those functions, with D held at 1 to select the propagate
function of A, B and C, and the generate taken from A and B. Their INIT
values are listed below. Yosys's cells_bb.v declares no CCU2C, so
fft_bf2.sv declares its ports for synthesis.

| Function | INIT | A | B | C | Result |
|----------|------|---|---|---|--------|
| KEEP_OR_ADD | 16'h6A0A | a | b | s | s ? a + b : a |
| PASS_OR_SUB | 16'hD208 | s | a | b | s ? a + ~b : b |
| ABSOLUTE | 16'h0600 | x | sign | 0 | x ^ sign, with the sign as carry in |

Simulation uses the arithmetic, and the quick unit tests synthesize four
butterflies (W = 18, 21, 22 and 25) and two normalizers (N = 16, W = 23 with
one bank and W = 37 with two) and simulate the netlists under Icarus with
Yosys's cell library and the DP16KD model of the netlist testbench. In a
scratch copy, a PASS_OR_SUB of 16'hD20A failed all four butterfly netlists
and an ABSOLUTE of 16'h0601 both normalizer netlists. An ABSOLUTE of
16'h0604 passed, because it changes only a generate entry that no input
reaches.

### 6.5 Exponent Table in EBR

The xy engine kept its row exponents twice in distributed RAM, once for
the column pass and once for the unload port, and its line exponents once
more, in 24 DPR16X4 and their read multiplexers. Step 14 puts the row
exponents of the column pass in the lower half of one DP16KD and the line
exponents of the kx pass in its upper half, and leaves the unload copy in
distributed RAM. Row exponents are written in the row and kx passes and
line exponents in the ky pass, so no cycle writes both. The column pass
reads the lower half and the kx pass the upper half, and in those passes
only the other half is written, so a read that meets a write on one address
is never used. The address of the next read position is presented a cycle
early, and the EBR output passes a fabric register, which keeps the EBR
clock-to-output time out of the alignment difference.

### 6.6 Carry Chain Overhead

nextpnr adds a feed-in and a feed-out CCU2C to every carry chain, even one
with a constant carry in and an unused carry out. In the packed z engine of
step 9, 152 of the 847 CCU2C, or 304 comb cells, were such additions for 75
chains. Step 10 joined the four adders of each butterfly into one chain
through halves that stop the carry and start the next adder's, which saved
64 comb cells in the z engine. nextpnr, however, times the carry through
those halves, so the butterfly paths grew to 7.46 ns and the step was
reverted. Step 12 removes chains instead, by counting the 6-bit positions
with LUT logic.

```
step 10, z: Info: 4.80 ns logic, 2.66 ns routing
step 10, z: ERROR: Max frequency for clock 'clk': 134.01 MHz (FAIL at 160.00 MHz)
```

### 6.7 Timing

Steps 2, 5 and 8 each left one engine just below 160 MHz on the default
seed. The xy engine was limited by its running-maximum compare, a signed
carry chain between the line exponent and the maximum's clock enable. The
line exponent is constant over a line, so the compare is now registered a
cycle ahead (step 7), with the pass maximum registered a further cycle
ahead (step 13). Simulation asserts at each line end that the registered
compare equals the direct one, and a scratch copy that compared with >= saw
it fire. The z engine was limited by the product normalizer's six shift
levels from its shift amount, and step 11 moves the step by one into the
LUT in front of the rounding adder. At step 12 the z engine met 160 MHz on
the default seed and seed 2 but gave 154.58 MHz on seed 3, with 4.99 ns of routing from
the shift amount, which drives about a hundred multiplexers. Step 15 moves
the step by two into the rounding stage as well, and the three seeds pass.

```
step 8, z:          Info: 1.48 ns logic, 4.85 ns routing   (shift amount to a_re)
step 12, z, seed 3: Info: 1.48 ns logic, 4.99 ns routing   (shift amount to a_re)
step 12, z, seed 3: ERROR: Max frequency for clock 'clk': 154.58 MHz (FAIL at 160.00 MHz)
step 15, z:         Info: Max frequency for clock 'clk': 176.71 MHz (PASS at 160.00 MHz)
step 15, z, seed 2: Info: Max frequency for clock 'clk': 171.09 MHz (PASS at 160.00 MHz)
step 15, z, seed 3: Info: Max frequency for clock 'clk': 173.79 MHz (PASS at 160.00 MHz)
step 15, xy:        Info: Max frequency for clock 'clk': 172.24 MHz (PASS at 160.00 MHz)
step 15, xy, seed 2: Info: Max frequency for clock 'clk': 171.76 MHz (PASS at 160.00 MHz)
step 15, xy, seed 3: Info: Max frequency for clock 'clk': 172.41 MHz (PASS at 160.00 MHz)
```

### 6.8 Latency

The unit testbenches give the same latencies before and after, as listed
below in cycles. The full set ran at steps 1, 2, 13 and 15, and the
reduced-size figures at every step. The z engine's figures with
stalls depend on the simulator's random stall pattern, and the Verilator
figure before is that of step 1.

| Figure | Before | After |
|--------|-------:|------:|
| z col_start to col_done, N = 64 | 598 to 673 | 598 to 673 |
| z start interval, N = 64 and N = 16 | 126, 30 | 126, 30 |
| z col_start to col_done, N = 16 | 159 to 186 | 159 to 186 |
| z col_start to col_done with stalls, N = 64, Icarus and Verilator | 641 to 1,367, 598 to 1,313 | 641 to 1,367, 598 to 1,313 |
| xy fwd_start to first and last line_done, N = 64 | 4,556, 8,588 | 4,556, 8,588 |
| xy last line_ready to inv_done, N = 64 | 4,563 and 4,585 | 4,563 and 4,585 |

### 6.9 Failures and What Was Not Checked

Step 10 failed timing and was reverted. The engine testbenches had compared
results with `!=`, which passes unknown values, and the core and normalizer
testbenches cast unknown values to 0. They now fail on unknown results,
which a butterfly model that leaked X from the uninitialized feedback line
showed. Icarus 13 reports `$isunknown` true for some concatenations of known
signed values, so the testbenches use a reduction XOR instead.

The following were not checked. No full-chip place and route was run with
these engines, and the chip figures of section 6.1 come from an estimate
and a packing. The final netlists were placed on the default seed and on
seeds 2 and 3 only. The netlist runs cover the butterflies and the
normalizers at reduced size, not a whole engine, because the MULT18X18D model of the netlist testbench stops on the
registered multipliers that the engines use, so the EBR exponent table of
step 14 and its collision argument rest on the RTL simulation and the
reasoning of section 6.5. Hold is not reported. The MULT18X18D with an
unsigned B operand (SIGNEDB low) is checked only against the project's
behavioral model. The xy engine's unload copy of the row exponents and its
kx queue still take 16 DPR16X4, and the normalizer shifters remain the
largest part of the z engine.

## 7. Engine Broadcast Paths

Run 7 of the full-size place and route (Full-Size Place and Route, section
10) failed 245 core_clk endpoints from the sequencer's engine_abort into the
xy engines (-2,265 ps), 57 from its fwd_start (-1,122 ps) and 23 inside the
xy engines (-910 ps). Each engine now registers every input on entry, and
the node core gives each engine its own register of engine_abort and
fwd_start, so that the sequencer drives eight nearby flip-flops and each copy
can be placed beside its engine. The engines see both signals one cycle
later, which section 6.2 of the specification accounts for.

A synthesis of node_core showed that Yosys had folded the first copies, a
4-bit register with `(* keep *)` on its signal, into one flip-flop. opt_merge
ignores keep on a signal and honours it only on the cell, so every copy is
now a one-bit register with keep on its always block. The copies counted in
the N = 64 netlist of 9c4e80f are listed below. `tests/fft/run.sh quick`
repeats the count at N = 16 with `tests/fft/check_copies.py`, and a case with
keep on the signals alone fails it.

| Source | Copies in node_core | Engine input registers fed |
|--------|--------------------:|---------------------------:|
| engine_abort | 8 | 28 (3 per xy engine, 4 per z engine) |
| fwd_start | 4 | 4 |
| line_ready_pulse | 0 | 4 |
| z_col_start (one flop per engine already) | 0 | 4 |

The worst path of the xy engine alone ran from a corner-turn EBR through a
read multiplexer into a register. Yosys maps the 4,096 x 36 buffer as two
rows of 2K-deep EBR and selects the row after the 4.26 ns clock-to-output
time. In 2a1caf7 the buffer is two memories, each read into a fabric
register, and the row is selected between that register and the next. The
engine keeps 15 EBR and its latency and gains 37 flip-flops.

```
before, xy: Info:   clk-to-q  4.26  4.26 Source corner.0.4.DOB6
before, xy: Info:      logic  0.18  5.47 Source ct_q_LUT4_Z_15.F
after, xy:  Info:   clk-to-q  4.26  4.26 Source normalizer.mem.0.0.DOB16
after, xy:  Info: 4.26 ns logic, 1.29 ns routing
```

The engines alone before and after are listed below, with the commands of
section 1 on one thread.

| Tree | Engine | Placer | COMB | FF | EBR | Fmax, seeds 1, 2, 3 (MHz) |
|------|--------|--------|-----:|-----:|----:|---------------------------|
| 0768ece | xy | heap | 2,857 | 3,067 | 15 | 178.89 |
| 0768ece | z | static | 3,185 | 3,823 | 9 | 174.76 |
| 2a1caf7 | xy | heap | 2,847 | 3,104 | 15 | 180.12, 187.37, 182.02 |
| 2a1caf7 | z | static | 3,191 | 3,823 | 9 | 161.00, 172.83, 181.19 |

`tests/fft/run.sh full` passes at 2a1caf7 under Icarus. At N = 64 the xy
engine takes 4,535 and 8,567 cycles from fwd_start to its first and last
line_done and the z engine 574 to 672 cycles from col_start to col_done, and
the N = 16 figures are those of 0768ece.

The assembled core with the real engines (`runs/ooc-core/run.sh`, seeds 1
and 2) routed at 111.22 MHz and 101.04 MHz at 2a1caf7, with 46,371 comb
cells and 37,438 flip-flops. Seed 1 was held by a path inside the sequencer
from heard_above_next to inverse_done_seen, and seed 2 by a plane writer
FIFO into a host queue pop of the stores, with 8.42 ns of routing. nextpnr
reports only that path, so the engine endpoints of these runs are not
listed.

The same N = 64 netlist shows that the other broadcast copies of the core
that carry keep on their signals were folded as well. The sequencer's four
port_epoch copies are one set of 40 flip-flops, its five injector and
receiver epoch copies one set of 8 each, injector_recover and receiver_live
one flip-flop each, and the four abort_out bits one flip-flop. The write
registers of the four column-tracker and line-tracker RAM copies are one set
each. These copies need keep on one-bit always blocks, as in the node core's
engine section, and `tests/fft/check_copies.py` can count them.

`make synth` stops at elaboration at 2a1caf7, because read_slang rejects
port_abort_out and port_epoch_local in gorget_top, which are used before
their declaration. A scratch copy with the two declarations moved up was
synthesized. Its netlist holds the engine copies of the table above, and the
per-port abort_send and epoch_send stages of gorget_top are folded into one
register each, because their inputs are the same folded net.

The z engine's seed 1 passes by 1.00 MHz on a path of the alignment sticky
bit with seven LUT levels, which the changes here do not touch. No
full-chip place and route was run, and the run 7 SDF was not kept, so it is
not shown that the corner-turn path is the -910 ps group of the chip or
that the three groups now close at 120 MHz.

## 8. Registered Source Choice

On seed 3 of release run 13 (Full-Size Place and Route, run 13) the worst
setup path that the SDF report listed ran inside xy engine 3, from s4_real
through the choice between the bank word and the corner-turn word and on
through the alignment's shift and sticky bit into the part register
(-115 ps), and xy engine 0 had a second one from its corner-turn register
(-11 ps). In cc876b6 the choice is made into a register of its own, so that
the alignment starts from a flip-flop, and the reads are launched one cycle
earlier (LAUNCH_POSITION N - 8). Each point takes one cycle more from its
read to the core.

The engine alone, with the commands of section 1 on seed 1, is listed below
against the last figures of section 7.

| Tree | Engine | Placer | COMB | FF | EBR | Fmax, seed 1 (MHz) |
|------|--------|--------|-----:|-----:|----:|-------------------:|
| 2a1caf7 | xy | heap | 2,847 | 3,104 | 15 | 180.12 |
| cc876b6 | xy | heap | 2,838 | 3,160 | 15 | 177.09 |

The path that limits the engine alone runs from pending_emax through a carry
chain into a clock enable (5.65 ns, 2.41 ns of logic), not through the
alignment. `tests/fft/run.sh quick` passed at cc876b6, with fwd_start to the
first line_done at 407 cycles for N = 16. Seeds 2 and 3 were not run.

## 9. Registered Sticky Mask

On seed 2 of Full-Size Place and Route run 15 a z engine's alignment failed
by 6 ps, from its registered shift through the decode of the mask of the
bits below the kept one and the OR of the masked bits into the sticky bit.
The engines now register the mask beside the shift (fft_pkg::align_below),
and fft_align takes it as an input, so the sticky bit is an AND-OR of two
registers. A simulation-only assertion in fft_align holds the mask equal to
the decode of its shift; `tests/fft/run.sh quick` runs the alignment once
with a wrong mask for shift 7 (+bad_mask), and the assertion must refuse it
(it did). Each engine adds 18 flip-flops.

The engines alone, with `make -f tests/fft/fft.mk build/fft/ooc/xy.pnr.log`
and `build/fft/ooc/z.pnr.log` (seed 1, 160 MHz target), on the tree of this
change:

| Tree | Engine | Placer | COMB | FF | Fmax, seed 1 (MHz) | Worst path |
|------|--------|--------|-----:|-----:|-------------------:|------------|
| cc876b6 | xy | heap | 2,838 | 3,160 | 177.09 | pending_emax carry chain into a clock enable |
| this change | xy | heap | 2,830 | 3,177 | 182.12 | ready_write into the clock enable of fetch_slot (5.49 ns) |
| 2a1caf7 | z | static | 3,191 | 3,823 | 161.00 | alignment sticky bit, seven LUT levels |
| this change | z | static | 3,174 | 3,840 | 172.38 | fwd_difference through the clamp's compare into the mask register |

`tests/fft/run.sh quick` (48 steps), `tests/core/run.sh`, `make lint` and
`tb/run_reduced.sh` passed on the same tree. Seeds 2 and 3 were not run.

`SIM=verilator sh tests/fft/run.sh full` passed all 60 steps on the engine
RTL of e0ecea1, unchanged since, in about 6 minutes beside other runs.
