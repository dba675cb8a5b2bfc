# Out-of-context run of node_core

node_core was synthesized at N = 64, T = 4 with the real xy and z engines by
`synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 160`.
`runs/ooc-core/run.sh` repeats the run into `build/core/ooc`, with `SEEDS="1 2"`
for other seeds (placed two at a time, each on one thread), `SYNTH=0` to place
an earlier netlist again and `PLACER=heap` for the heap placer. It also
writes `depth.txt`, the register paths deeper than five LUT levels grouped by
the RTL signal of their endpoint (`runs/ooc-core/depth.py`). Yosys 0.69 and
nextpnr 0.11.1 were used. The target is
core_clk at 120 MHz, constrained a third higher as for the other units.

## Runs

The synthesis runs below decided something. Each row names the core revision
it read. Runs 4 and 5 also read newer FFT engines than run 2.

| Run | Core revision | Outcome |
|-----|---------------|---------|
| 1 | before the RAM attribute | plane banks mapped to 589,824 flip-flops, stopped after 65 min in ABC9 |
| 2 | `no_rw_check` on `core_ram` | flat netlist, routed at 30.03 MHz |
| 3 | arbiters without modulo | kept hierarchy, per-unit figures |
| 4 | one-hot arbiters, local store requesters | per-unit figures, and a flat netlist whose placement was stopped for run 5 |
| 5 | registered exponent tree and heard epoch | flat netlist, placed at 44.45 MHz |
| 6 | as run 5, engines replaced by stubs | core alone, routed at 52.32 MHz |
| 7 | registered completion entry and adoption compares | core alone, static placement stopped, routed at 59.64 MHz from the heap placer |
| 8 | b22efa2, registered writer heads and bank ports, frame offers | core alone, routed at 88.92 MHz |
| 9 | fe54559, matrix arbiters, own line and group counters | core alone, routed at 103.17 MHz |
| 10 | 66294a6, registered read grants, one-hot bank requests | core alone, routed at 90.97 MHz, held by the start clear |
| 11 | sequencer of 16137c9 alone, registered start clear | core alone, routed at 110.41 MHz, held by the unload shift |
| 12 | 16137c9, unload exponents registered | core alone, routed at 105.98 MHz, held by the destination arbiter |
| 13 | 228e423, registered destination requests | core alone, routed at 105.92 MHz, held by the local injector's abort flush |
| 14 | 510812d, registered abort flush | core alone, routed at 110.24 MHz, held by the column maximum |
| 15 | c30d0f5, own register per column maximum | core alone, routed at 109.39 MHz, held by the receive path's node state |
| 16 | 16137c9 with the real engines | whole core, placed at 74.71 MHz, routing stopped |
| 17 | 74adaba, registered node state in the receive paths | core alone, routed at 114.89 MHz, held by a reader request into a bank address |
| 18 | 2c68fdc, registered read pick, unload shift in two steps | core alone, routed at 116.25 MHz, held by a block RAM output into its register |
| 19 | 032bb4e, epoch successor formed in the last stage, injector shift in two steps | core alone, routed at 104.69 MHz, held by the read slot into a writer arbiter |
| 20 | eb6c87d, RAM halves registered straight from their block RAMs | core alone, routed at 115.51 MHz, held by a writer FIFO's full flag through its receive path |
| 21 | d2323eb, staged writer and local accesses, transit registers | core alone, routed at 109.87 MHz, held by the z dispatch into a z engine input |
| 22 | 3f993d7, push register in the writer FIFOs | core alone, routed at 116.41 MHz, held by a writer grant into a writer FIFO count |
| 23 | 8ce1dd8, split core with real engines | seeds 1 and 2 routed at 103.70 and 97.07 MHz, held by the shared arbiter and the host load's busy |
| 24 | e83627b, split core with real engines | seeds 2, 3 and 4 routed at 100.26, 114.34 and 109.29 MHz, seed 1 stopped in routing |

Run 1 found the four plane banks (two read-write ports, 36 bits) built from
flip-flops, 623,593 in all before mapping:

```
using FF mapping for memory node_core.plane_bank[0].ram.mem
Module node_core: replaced 1949233 cells with 13559685 new cells
  623593 TRELLIS_FF
```

DP16KD has two read-write ports only up to 18 bits, and yosys splits a 36-bit
two-port RAM in two only when a read and a write of one word on different ports
in one cycle need not return the old word. `core_ram` now carries
`(* no_rw_check *)`, and the core never makes such a pair (Node Core
datasheet, section 2). Each bank then maps to 8 DP16KD.

Run 2 placed but showed a post-placement estimate of 28.79 MHz, with about
1,800 endpoints between -23 and -28 ns of slack. The round-robin arbiters
computed `(first + k) % N` on 32-bit integers for N = 5, 6 and 9, and the
router took coordinates modulo T on signed integers, which yosys builds as
dividers: 8,621 CCU2C in the flat netlist. Runs 3 and 4 replaced them by a
two-bit wrap-around and then by one-hot arbiters (lowest request above the last
grant, found with a carry chain), and gave the store ports read-only
requesters and one local requester per bank.

Run 2 routed at 30.03 MHz. Its critical path ran through the header server,
where the largest of the eight column exponents of an exchange-2 block was
found by a chain of seven signed compares:

```
ERROR: Max frequency for clock 'clk': 30.03 MHz (FAIL at 160.00 MHz)
Info:   clk-to-q  0.40  0.40 Source header_column_exp_TRELLIS_FF_Q_6.Q
...                             Sink header_frame_max_TRELLIS_FF_Q_DI_LUT4_Z_C_...
```

Run 5 builds that maximum as a tree over three registered levels, so the
header server answers in five cycles instead of three. The epoch adoption had
the same form (four 40-bit compares in a chain) and now takes the largest
heard epoch over two register stages, one compare per stage.

## Resources

The flat netlists of runs 2, 4 and 5 hold the cells below. nextpnr packs the
LUT4, CCU2C and distributed RAM into the COMB count.

| Cell | Run 2 | Run 4 | Run 5 | Device |
|------|------:|------:|------:|-------:|
| LUT4 (yosys) | 43,023 | 38,537 | 32,649 | |
| CCU2C (yosys) | 8,621 | 8,110 | 7,266 | |
| TRELLIS_COMB (nextpnr) | 76,039 (90%) | 64,875 (77%) | 55,329 (66%) | 83,640 |
| TRELLIS_DPR16X4 | 1,894 | 966 | 694 | 10,455 |
| TRELLIS_FF | 34,891 | 31,149 | 31,938 | 83,640 |
| DP16KD | 128 | 164 | 192 | 208 |
| MULT18X18D | 136 | 136 | 136 | 156 |

Of the EBR, the core takes 92: 32 plane, 32 column, 20 influence (19 bits, 5
per quarter), 4 line exponent and 4 frame exponent blocks. The rest belong to
the engines, whose newer revisions in runs 4 and 5 moved memories from
distributed RAM into EBR, so the change from run to run mixes core and engine
work. The 136 multipliers are 16 per xy and z core (MUL_W = 25 in
both) and 2 per z engine for the influence product.

The hierarchical runs split the logic by unit. LUT-equivalents count a CCU2C
as two LUT4. Keeping the hierarchy stops some optimization across units, so
these totals run a few percent above a flat netlist.

| Unit | Run 3 LUT4 | Run 3 CCU2C | Run 4 LUT4 | Run 4 CCU2C | Run 4 LUT-eq |
|------|-----------:|------------:|-----------:|------------:|-------------:|
| node_core (scheduler, trackers, sequencer, transmit muxes) | 5,624 | 455 | 5,693 | 455 | 6,603 |
| injector (5) | 3,105 | 380 | 3,105 | 380 | 3,865 |
| store_port (2) | 4,353 | 0 | 2,356 | 0 | 2,356 |
| rr_arbiter (26) | 2,370 | 120 | 1,026 | 256 | 1,538 |
| core_fifo (15) | 995 | 120 | 995 | 120 | 1,235 |
| rx_path (5) | 716 | 157 | 720 | 157 | 1,034 |
| core_ram output registers (20) | 608 | 0 | 608 | 0 | 608 |
| **Core units** | **17,771** | **1,232** | **14,503** | **1,368** | **17,239** |
| FFT engines (8, with normalizers) | | | 29,180 | 7,260 | 43,700 |

The core also uses 446 DPR16X4 (writer and injector FIFOs, exponent tables).
The plan gives the stores and arbiters 2,500 LUTs and the router and sequencer
4,500, 7,000 in all, so the core units are about 2.5 times over. The largest
items are the five injectors with their exchange-2 aligners, the stream
scheduler and transmit multiplexers in node_core, and the 36-bit data
multiplexers of the store ports. This is a known issue; no fix has been
placed.

## Timing

The timing figures below are on seed 1. No other seed was run.

| Run | After placement | After routing |
|-----|----------------:|--------------:|
| 2 | 28.79 MHz | 30.03 MHz |
| 5 | 44.45 MHz | stopped in routing |

After placement, run 5 still had about 7,000 endpoints with a slack below
-2.08 ns at 160 MHz, that is, failing 120 MHz as well, the worst at -16.2 ns.
Its routing was stopped for want of time, so its critical path was not
reported, and it is not known how much of the failing logic lies in the core
and how much in the engines. Timing at 120 MHz is not met. It is a known
issue.

## Core Alone

Runs 6 and 7 replace the eight engines by the stubs of
`runs/ooc-core/engine_stubs.sv` (`ENGINES=stub run.sh`), so that every
failing path lies in the core. A stub registers every input and drives every
output from a register, which keeps the core's paths up to the engine
boundary. The static placements added `--threads 3` to the nextpnr command
above. Run 7's static placement did not converge (RAM overlap held at 17.4%
after 5,500 iterations) and was stopped, so both netlists were also placed
with `--placer heap --threads 1` to compare them on one placer.

Run 6 routed at 52.32 MHz, with between 5,400 and 6,100 endpoints below
-2.08 ns. Its critical path of 30 nets started at the count of a column
writer FIFO, read the head word from distributed RAM, went through the writer
arbiter of bank 3 and its head multiplexer, and ended in the completion
compare and exponent maximum of the column tracker:

```
Info:   clk-to-q  0.40  0.40 Source column_writer[1].fifo.count_TRELLIS_FF_Q_2.Q
Info:   routing   1.86 11.13 Net column_writer[4].fifo.mem.0.11_DO_3_LUT4_C_Z[3]
Info:                          Sink column_commit_entry_LUT4_Z_12.D
Info:                          Sink column_emax[1]_TRELLIS_FF_Q_6.M
Info: 5.31 ns logic, 13.80 ns routing
ERROR: Max frequency for clock 'clk': 52.32 MHz (FAIL at 160.00 MHz)
```

The bank-3 writer grant and its entry are now registered before the column
and line trackers. A frame is recorded one cycle after its last point is
written, and its z dispatch or line_ready follows one cycle later than
before. A completion registered in the last cycle of RUN is dropped, since
the trackers are cleared at the next start anyway. The heard epoch is also
compared with the next epoch and with the next epoch plus one a cycle ahead,
so adopt, which gates run_start and the clear of every tracker, now comes
from two registers. This is the chain from the epoch that held the reduced
whole-chip run at 34 MHz.

The registered completion moved the abort of machine16_abort onto a cycle
in which the local injector's first word left for its sink while the abort
flushed the frame. The sink then took the first word of the next timestep's
first frame as the missing second header word and dropped that frame, so one
column group never completed and the timestep ran into the watchdog. The
core of run 6 fails in the same way on seed 3 at abort cycles 1485, 1488,
1490, 1494 and 1499. The injector now treats a first word that leaves in the
abort cycle as sent, and seed 3 passes at every abort cycle from 1480 to
1520.

The two runs are compared below on seed 1. Endpoint counts are read from the
slack histogram, whose bins do not fall on -2.08 ns, so they are ranges.

| Figure | Run 6 static | Run 6 heap | Run 7 heap |
|--------|-------------:|-----------:|-----------:|
| Estimate after placement | 46.38 MHz | 45.03 MHz | 54.32 MHz |
| Fmax after routing | 52.32 MHz | 52.71 MHz | 59.64 MHz |
| Worst slack at 160 MHz | -12.86 ns | -12.72 ns | -10.52 ns |
| Endpoints below -2.08 ns | 5,400 to 6,100 | 5,500 to 6,200 | 3,600 to 4,200 |
| TRELLIS_COMB | 20,013 | 20,013 | 20,169 |
| TRELLIS_FF | 4,961 | 4,961 | 4,999 |

The critical path of run 7 still starts at a column writer count, but now
ends at the address of a column bank, after 17 nets and 16.77 ns, of which
13.47 ns is routing:

```
Info:   clk-to-q  0.40  0.40 Source column_writer[3].fifo.count_TRELLIS_FF_Q_3.Q
Info:                          Sink column_quarter[3].ram.mem.0.7.ADA5
Info: 3.30 ns logic, 13.47 ns routing
ERROR: Max frequency for clock 'clk': 59.64 MHz (FAIL at 160.00 MHz)
```

This is the store port itself: FIFO occupancy and head word, the writer
arbiter of the bank and the 5-to-1 address and data multiplexer in one cycle.
It needs the writer heads, or the bank request, registered, which changes the
store port's grant timing and was not attempted here. Timing at 120 MHz is
still not met.

## Registered Store Ports

A nextpnr run names one critical path per clock, so runs 8 to 17 were steered
by the depth report of `depth.py` on each synthesized netlist. It counts a
LUT4, a CCU2C entered on a LUT input and a distributed RAM read as one level
each and a carry step as 0.1, and it needs a few seconds after synthesis.
On a netlist of run 7's revision it listed 3,688 endpoints deeper than five
levels, the deepest in the stream scheduler and the store ports:

```
# build/core/base/node_core.json: 16912 endpoints, 3688 deeper than 5.0 levels
  17.0     30  pointer_1                                        stream_port[4][1]
  16.1    169  column_quarter[0].ram.mem                        inject[1].frame_source.stage1_valid
  16.0    169  column_quarter[1].ram.mem                        column_writer[4].count[2]
  16.0      1  heard_above                                      heard_pair[0]
  15.3     18  unload_data                                      potential_exp[17]
```

The report was also run on a JSON file without the node_core module and on a
netlist with its LUT4 cells removed, and it failed on both.

The store port path of run 7 began at the count of a writer FIFO, so the
writer FIFOs now keep their head word and flags in flip-flops, with the same
cycle behavior as before. The one-hot bank field of a head reads as zero while
the FIFO is empty, so a writer's bank request is a register. The bank address,
write enable and data are registered in the store port, and the read grants
are registered too, because the injectors sit far from the banks: run 9's
critical path ran from a writer head through the bank's free flag to the
occupancy count of injector 1, 8.04 ns of its 9.69 ns in routing. A reader
is therefore served at most every other cycle. The round-robin arbiters of the
store ports, header server and transmit multiplexers became least recently
granted matrix arbiters, which need two LUT levels for five requesters. The
store port timing is stated in the Node Core datasheet, section 3.1.

The stream scheduler picked a destination, multiplexed the frame fields,
advanced the pointer and evaluated the next readiness in one cycle. Each
injector now takes its next frame from an offer that is built in two
registered steps while it sends the current frame, and a stream advances a
cycle after its frame is taken. Lines and column groups count in counters of
their own and announce completion a cycle later, the remote epochs are
compared over four register stages, the receive paths decide a frame a cycle
after its second header word, and the alignment of injected and unloaded
points takes two stages.

Run 10 moved the critical path to the clear of the trackers at the start
pulse, whose start decision reached registers across the device:

```
Info:   clk-to-q  0.40  0.40 Source heard_above_TRELLIS_FF_Q.Q
Info:    routing  4.03  9.05 Net all_injected_TRELLIS_FF_Q_LSR_LUT4_Z_D_LUT4_Z_C[3] (61,32) -> (3,5)
Info:      setup  0.00  10.99 Source group_list[2]_TRELLIS_FF_Q_2.CE
ERROR: Max frequency for clock 'clk': 90.97 MHz (FAIL at 160.00 MHz)
```

The sequencer now passes through a START state of one cycle, in which a
registered copy of the start clears the trackers. Run 11 read that sequencer
alone and ended at the shift of the unload path, where the row and plane
exponents were selected and subtracted in one cycle. 16137c9 selects them a
stage earlier, in the slack of the unload pipeline.

```
Info:   clk-to-q  0.40  0.40 Source plane_bank[2].ram.a_we_TRELLIS_FF_Q.Q
Info:      setup  0.29  9.06 Source unload_shift_TRELLIS_FF_Q_4.LSR
Info: 3.38 ns logic, 5.67 ns routing
ERROR: Max frequency for clock 'clk': 110.41 MHz (FAIL at 160.00 MHz)
```

Run 12 ended in the destination arbiter of injector 3, whose sixteen requests
were decoded from the readiness registers in the same cycle. 228e423 registers
the requests, and the arbiter now waits two cycles after a take instead of
one, until the requests show the advanced stream. It also registers the
frame checks and both routes of a received first header word. Run 13 routed
at the same frequency as run 12 with a different path, from the local
injector through the local receive path and back into the injector's abort
flush, which resets its FIFO pointers:

```
Info:   clk-to-q  0.40  0.40 Source sequence_state_TRELLIS_FF_Q.Q
Info:    routing  1.48  5.84 Net inject[4].frame_source.out_fifo.give (59,23) -> (89,24)
Info:      setup  0.29  9.44 Source inject[4].frame_source.out_fifo.write_ptr_TRELLIS_FF_Q_3.LSR
Info: 1.94 ns logic, 7.50 ns routing
ERROR: Max frequency for clock 'clk': 105.92 MHz (FAIL at 160.00 MHz)
```

510812d registers the abort flush of the injectors, and no injector word
leaves in the cycle in which the flush is applied. Run 14 then ended in the
update of a column maximum Ec(kx), read through a multiplexer of the four,
compared and written back in one cycle:

```
Info:   clk-to-q  0.40  0.40 Source column_commit_entry_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.07 Source column_emax[0]_TRELLIS_FF_Q.M
Info: 2.83 ns logic, 6.24 ns routing
ERROR: Max frequency for clock 'clk': 110.24 MHz (FAIL at 160.00 MHz)
```

c30d0f5 gives each maximum its own compare. Run 15 ended in a receive path,
from the node state through the local take into the count of a writer FIFO,
with 2.69 ns of its 9.14 ns in one route from the sequencer:

```
Info:   clk-to-q  0.40  0.40 Source sequence_state_TRELLIS_FF_Q.Q
Info:    routing  2.69  5.60 Net plane_writer[1].fifo.full_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z[2] (64,29) -> (32,7)
Info:      setup  0.00  9.14 Source column_writer[1].fifo.count_TRELLIS_FF_Q_5.DI
ERROR: Max frequency for clock 'clk': 109.39 MHz (FAIL at 160.00 MHz)
```

74adaba gives each receive path the node state through a register of its own.
Run 17 routed at 114.89 MHz, with at most 45 endpoints failing 120 MHz. Its
critical path runs from the request of injector 0 through the read arbiter of
column bank 0 and the address multiplexer into the bank address register,
with 2.36 ns in one route between the arbiter and the multiplexer:

```
Info:   clk-to-q  0.40  0.40 Source inject[0].frame_source.reading_TRELLIS_FF_Q.Q
Info:    routing  2.36  6.48 Net column_port.read_pick[3] (69,25) -> (55,13)
Info:      setup  0.00  8.70 Source column_port.bank_addr_TRELLIS_FF_Q_9.DI
Info: 1.65 ns logic, 7.05 ns routing
ERROR: Max frequency for clock 'clk': 114.89 MHz (FAIL at 160.00 MHz)
```

The next fix would register the reader requests beside the banks, which
costs a further cycle of read turnaround, or place the read address
multiplexer next to each bank's block RAMs. Neither was attempted.

The runs are compared below. Every run used the heap placer on one thread and
seed 1, with the yosys and nextpnr commands of `run.sh` and `ENGINES=stub`.
Endpoint counts below -2.08 ns (failing 120 MHz) are read from the slack
histogram after routing, whose bins do not fall on -2.08 ns, so they are
ranges. Depth counts endpoints deeper than five levels.

| Run | Revision | After placement | Fmax after routing | Below -2.08 ns | Depth > 5 | Deepest | TRELLIS_COMB | TRELLIS_FF |
|-----|----------|----------------:|-------------------:|---------------:|----------:|--------:|-------------:|-----------:|
| 7 | before b22efa2 | 54.32 MHz | 59.64 MHz | 3,600 to 4,200 | 3,688 | 17.0 | 20,169 | 4,999 |
| 8 | b22efa2 | 74.50 MHz | 88.92 MHz | 908 to 2,230 | 3,685 | 11.2 | 21,186 | 6,811 |
| 9 | fe54559 | 82.42 MHz | 103.17 MHz | 367 to 776 | 2,139 | 8.0 | 21,328 | 7,534 |
| 10 | 66294a6 | 63.85 MHz | 90.97 MHz | 187 to 788 | 2,549 | 8.0 | 21,389 | 7,548 |
| 11 | sequencer of 16137c9 | 87.15 MHz | 110.41 MHz | 1 to 163 | 1,863 | 8.0 | 21,358 | 7,549 |
| 12 | 16137c9 | 84.50 MHz | 105.98 MHz | 58 to 389 | 1,837 | 8.0 | 21,389 | 7,570 |
| 13 | 228e423 | 75.61 MHz | 105.92 MHz | 149 to 585 | 1,167 | 8.0 | 21,478 | 7,673 |
| 14 | 510812d | 86.17 MHz | 110.24 MHz | 1 to 133 | 1,167 | 8.0 | 21,418 | 7,678 |
| 15 | c30d0f5 | 83.19 MHz | 109.39 MHz | 1 to 94 | 895 | 7.2 | 21,461 | 7,678 |
| 17 | 74adaba | 85.39 MHz | 114.89 MHz | 0 to 45 | 1,345 | 8.0 | 21,508 | 7,680 |

The core grew by 1,339 comb cells (6.6%) and 2,681 flip-flops between runs 7
and 17, mostly in the registered FIFO heads and their multiplexers, the offer
registers and the epoch pipeline. No change cut area. The before-and-after
figures are listed below.

| Figure | Run 7 | Run 17 |
|--------|------:|-------:|
| Fmax after routing, seed 1, heap placer | 59.64 MHz | 114.89 MHz |
| Worst slack at 160 MHz | -10.52 ns | -2.45 ns |
| Endpoints below -2.08 ns | 3,600 to 4,200 | 0 to 45 |
| Endpoints deeper than five levels | 3,688 | 1,345 |
| TRELLIS_COMB | 20,169 | 21,508 |
| TRELLIS_FF | 4,999 | 7,680 |
| LUT4, CCU2C, DPR16X4 (yosys) | 13,795, 1,261, 446 | 14,776, 1,394, 466 |

## Bank Slots, Transit and Push Registers

Runs 18 to 22 used the commands of run 17 (`ENGINES=stub PLACER=heap
runs/ooc-core/run.sh`, seed 1) and were steered by the depth report and by
the routed arrival of every endpoint in the net timings of `report.json`. Each
batch held several fixes and was synthesized once.

Run 17 ended in the bank address register after a 2.36 ns route from the read
arbiter, which the placer keeps among the injectors. 2c68fdc registers the
read pick and selects the reader's address into the bank address register in
the next cycle, while the reader still holds it, and holds writers and the
local requester in that cycle. An injector's word now arrives a cycle later
after its grant, and its pipeline has one more stage. The unload shift, which
reached 8.53 ns in run 17, now runs in two steps (by a multiple of four, then
by 0 to 3 with the guard and sticky bits), and the alignment test compares
both forms with the model. Run 18 routed at 116.25 MHz. No bank address was
above 7.68 ns, and all 29 endpoints above 8.33 ns were block RAM output
registers, which sat up to 61 rows from their block RAMs behind the
multiplexer of the two cascaded halves:

```
Info:   clk-to-q  4.26  4.26 Source column_quarter[0].ram.mem.0.5.DOB8
Info:    routing  4.04  8.30 Net column_quarter[0].ram.mem.0.5_DOB8[0] (28,82) -> (26,21)
Info:      setup  0.00  8.60 Source column_quarter[0].ram.a_rdata_TRELLIS_FF_Q_16.DI
ERROR: Max frequency for clock 'clk': 116.25 MHz (FAIL at 160.00 MHz)
```

032bb4e adds the successor of the largest heard epoch beside its last compare
instead of carrying it through the pair and quad stages, drops an adoption
compare that a 40-bit epoch can never make true, and aligns injected points in
the same two steps as the unload path. The core lost 1,011 comb cells, and no
path in the depth report was deeper than 7.0 levels. Run 19 placed badly
(77.25 MHz against 92.50 MHz for run 18) and routed at 104.69 MHz. Its path
showed that holding the writers for the read slot had put a 3.10 ns route from
the read side into every writer arbiter and on to the writer FIFO counts:

```
Info:   clk-to-q  0.40  0.40 Source column_port.read_slot_TRELLIS_FF_Q.Q
Info:    routing  3.10  3.49 Net column_port.read_slot[0] (76,23) -> (29,5)
Info:      setup  0.00  9.55 Source column_writer[1].fifo.count_TRELLIS_FF_Q_5.DI
ERROR: Max frequency for clock 'clk': 104.69 MHz (FAIL at 160.00 MHz)
```

eb6c87d splits every 4,096-word RAM of 36 bits into two halves of 2,048
words, registers each half straight from its block RAMs and selects the half
after the registers, with the same 92 DP16KD and 592 more flip-flops. Run 20
routed at 115.51 MHz with no block RAM output above 8.2 ns. Its path ran from
a column writer's full flag to the receive path between its two writer FIFOs
and back into the FIFO count, with two routes of 2.09 and 2.10 ns.

The store port of run 21 makes one decision per bank and cycle and brings
every access to the bank port registers two cycles after its grant. A writer
or local access is registered beside the arbiters in between, and a read
keeps only its registered pick, so no read signal reaches a writer arbiter and
no writer waits for a read. Writes land a cycle later, which the trackers
allow (Node Core datasheet, section 3.1), and the unload word comes a cycle
later again. The same revision carries the transit registers of the full-chip
path below. The depth report fell to 995 endpoints deeper than five levels.
Run 21 placed at 78.68 MHz and routed at 109.87 MHz. Its path ran from the
group list of the column tracker through the dispatch index and the exponent
table of an influence quarter into the inputs of a z engine stub, with a 3.27
ns route, and the writer FIFO loop of run 20 followed at 9.00 ns:

```
Info:   clk-to-q  0.40  0.40 Source group_list[0]_TRELLIS_FF_Q.Q
Info:    routing  3.27  5.97 Net z[1].engine.col_index_CCU2C_S1_1_B1 (15,4) -> (45,38)
Info:      setup  0.00  9.10 Source z[1].engine.inputs_q_TRELLIS_FF_Q_82.DI
ERROR: Max frequency for clock 'clk': 109.87 MHz (FAIL at 160.00 MHz)
```

3f993d7 registers every word pushed into a writer FIFO before it is stored.
The FIFO raises full when 31 words are stored, so that a word in the push
register always fits, and the receive path's decision and the FIFO count fall
in separate cycles. Run 22 placed at 96.07 MHz and routed at 116.41 MHz, the
best figure of the core alone so far. Endpoints with a routed arrival above
6.25 ns fell from 3,151 in run 17 to 2,085. All 18 endpoints above 8.33 ns
are in the counts of the five column writer FIFOs, reached from a writer
arbiter through the pop, with routes of 1.90 and 1.81 ns between the store
port and the FIFO:

```
Info:   clk-to-q  0.40  0.40 Source column_port.bank[1].writer_arbiter.order_TRELLIS_FF_Q_9.Q
Info:    routing  1.90  4.03 Net column_port.writer_pick[9] (48,2) -> (45,24)
Info:    routing  1.81  6.02 Net column_writer[4].fifo.give_LUT4_Z_D[1] (45,24) -> (28,35)
Info:      setup  0.00  8.59 Source column_writer[4].fifo.count_TRELLIS_FF_Q_5.DI
ERROR: Max frequency for clock 'clk': 116.41 MHz (FAIL at 160.00 MHz)
```

The netlist of run 22 was also placed and routed on seed 2 with the same
command. It placed at 89.17 MHz and routed at 111.93 MHz on the same kind of
path (a 2.70 ns route from the store port to column writer 3, 8.93 ns in all),
with 6 endpoints above 8.33 ns and 2,174 above 6.25 ns.

The next fixes would select the count from registered successors instead of
adding the pop into a carry chain, and register the pop itself behind a
second head register. The stream scheduler's pick and destination arbiter
follow at 8.0 to 8.25 ns. The post-placement estimates of runs 18 to 22 range
from 77.25 to 96.07 MHz for netlists whose depth changed little, so a single
seed of the heap placer does not rank two neighboring revisions reliably.

The runs are compared below, on seed 1 with the heap placer. The arrival
count is the number of endpoints whose routed arrival in the net timings of
`report.json` exceeds 8.33 ns, the period at 120 MHz.

| Run | Revision | After placement | Fmax after routing | Arrival > 8.33 ns | Depth > 5 | Deepest | TRELLIS_COMB | TRELLIS_FF |
|-----|----------|----------------:|-------------------:|------------------:|----------:|--------:|-------------:|-----------:|
| 17 | 74adaba | 85.39 MHz | 114.89 MHz | 7 | 1,345 | 8.0 | 21,508 | 7,680 |
| 18 | 2c68fdc | 92.50 MHz | 116.25 MHz | 29 | 1,959 | 8.0 | 21,542 | 7,801 |
| 19 | 032bb4e | 77.25 MHz | 104.69 MHz | 265 | 1,903 | 7.0 | 20,531 | 7,901 |
| 20 | eb6c87d | 92.55 MHz | 115.51 MHz | 9 | 1,939 | 8.0 | 20,519 | 8,493 |
| 21 | d2323eb | 78.68 MHz | 109.87 MHz | 37 | 995 | 7.2 | 20,658 | 9,237 |
| 22 | 3f993d7 | 96.07 MHz | 116.41 MHz | 18 | 1,037 | 7.0 | 20,826 | 9,612 |

Between runs 17 and 22 the core lost 682 comb cells (3.2%) and gained 1,932
flip-flops, which come from the RAM halves, the bank staging registers, the
transit registers, the push registers and the longer alignment pipelines. The
best routed figure of the core alone is now 116.41 MHz (run 22), against
114.89 MHz for run 17, and neither 160 MHz nor 120 MHz is met.

## Full-Chip Path

A full-chip place and route of 74adaba (four seeds, static placer,
the committed floorplan) routed core_clk at 67.82, 75.32, 81.06 and 76.57 MHz
on seeds 1 to 4. On every seed the critical path began at the node's epoch
register and ran through one port's receive queue, whose stale-frame check
compares each head with the epoch byte, then through a receive path's transit
output and the transmit multiplexer into another port's replay write and
crossing, with 10.5 to 12.7 ns of routing among 12.3 to 14.7 ns. Seed 2 is
shown:

```
Info:   clk-to-q  0.40  0.40 Source core.epoch_TRELLIS_FF_Q_39.Q
Info:    routing  3.46  3.86 Net epoch[0] (108,36) -> (50,47)
Info:    routing  2.27 10.19 Net core.inject[1].frame_source.out_last_LUT4_A_Z[1] (45,59) -> (78,65)
Info:    routing  1.75 12.11 Net core.tx_from_TRELLIS_FF_Q_12_DI_LUT4_D_Z[3] (78,65) -> (110,65)
Info:      setup  0.00 13.28 Source port[1].link.stored_crossing.gray_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q.CE
ERROR: Max frequency for clock            '$glbnet$core_clk': 75.32 MHz (FAIL at 120.00 MHz)
```

A transit word passed from one port's receive side to another port's transmit
side without a register, across the device. The core now puts a two-word
register on the transit output of every receive path, and each word carries its
port, so that a multiplexer sees a path's request only while the head word is
for its own port. The epoch route into the port's stale-frame check (3.46 ns
on seed 2) remains in the first half of the path and lies in the port. The
full chip was not placed again with this change.

## Split Core

From 5d84f3c on, the core's top file only connects its units. The sequencer,
the column, block, line and own-line trackers, the stream scheduler, the
header server and the transmit multiplexers are modules of their own beside
the injectors, receive paths and store side, and every output of these units
leaves from a flip-flop except those listed in the Node Core datasheet,
section 5.6. `make check-unit-outputs` checks this on each unit's own netlist
and passes 10 of 12 units (rx_path and store_port fail, as listed there).

### Units alone

Each unit was synthesized alone at N = 64, T = 4 and placed and routed out of
context at 160 MHz on seed 1 with the static placer on one thread
(`runs/ooc-core/units.sh` at e83627b). The figures are nextpnr's routed
maximum and its packed cells.

| Unit | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|------|-----------:|-------------:|-----------:|-------:|
| core_sequencer | 151.95 | 1,472 | 681 | 0 |
| column_tracker | 152.91 | 758 | 280 | 4 |
| block_tracker | 196.97 | 492 | 288 | 0 |
| line_tracker | 193.84 | 493 | 365 | 4 |
| own_line_tracker | 868.81 | 342 | 256 | 0 |
| stream_scheduler | 194.10 | 2,426 | 729 | 0 |
| header_server | 167.20 | 1,166 | 354 | 0 |
| transmit_mux | 214.64 | 806 | 364 | 0 |
| injector (one of 5) | 172.62 | 914 | 336 | 0 |
| rx_path (one of 5) | 260.96 | 303 | 232 | 0 |
| store_port (one of 2) | 214.22 | 1,252 | 501 | 0 |
| core_fifo (one of 10) | 290.19 | 149 | 61 | 0 |

The first pass of the same script at 8ce1dd8 found four units below 160 MHz:
the stream scheduler at 96.60 MHz, the column tracker at 134.44 MHz, the
sequencer at 148.24 MHz and the header server at 150.49 MHz. The scheduler's
path ran from a request through the shared arbiter's pick and its mask update
into the clock enable of the mask, 24 cells deep with two carry chains:

```
Info:   clk-to-q  0.40  0.40 Source want_TRELLIS_FF_Q_6.Q
Info:    routing  0.90  4.70 Net chosen[0]
Info:    routing  0.79  9.62 Net load[4]
Info:      setup  0.00 10.35 Source destination_arbiter.above[4]_TRELLIS_FF_Q_9.CE
ERROR: Max frequency for clock 'clk': 96.60 MHz (FAIL at 160.00 MHz)
```

e83627b registers the shared arbiter's grant, clamps the header shifts a
cycle after the differences, restarts the settle count from the registered
abort, adds the epoch successor ahead of the adoption multiplexer, and
registers the column tracker's group entry. The sequencer and the column
tracker still miss 160 MHz alone, on the 40-bit compare of the heard epoch
(6.58 ns) and on the column maximum Ec(kx) (6.54 ns), both carried over from
the single file.

### Units after the slices and the carried compares

The four units changed since e83627b were run again with the same script on
seed 1 (`UNITS="rx_path transmit_mux column_tracker core_sequencer"`). The
first three rows read b627106, where each receive path takes its frames
through a register slice, each transmit multiplexer hands its words on
through one, and the column tracker compares a commit's exponent with all
four maxima at once. The sequencer row reads ce6c8d2.

| Unit | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|------|-----------:|-------------:|-----------:|-------:|
| rx_path (one of 5) | 231.00 | 345 | 321 | 0 |
| transmit_mux | 214.55 | 975 | 676 | 0 |
| column_tracker | 163.67 | 643 | 371 | 4 |
| core_sequencer | 182.98 | 1,249 | 906 | 0 |

At b627106 the sequencer reached 154.11 MHz with 1,566 comb cells. Its path
ran from a heard port epoch through a 40-bit compare that Yosys and ABC had
built as five LUT levels, 4.83 ns of it routing, into the select of the pair
maximum:

```
Info:   clk-to-q  0.40  0.40 Source heard_port_TRELLIS_FF_Q_67.Q
Info:    routing  0.94  6.19 Net heard_pair_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (66,32) -> (62,31)
Info:      setup  0.00  6.49 Source heard_pair_TRELLIS_FF_Q_12.DI
Info: 1.65 ns logic, 4.83 ns routing
```

ce6c8d2 takes every 40-bit compare of the sequencer from the borrow of a
subtraction, which maps to a carry chain. tests/core/run.sh passed on it.

cc876b6 keeps the sequencer's watchdog, settle and give-up limits as flag
registers, set in the cycle in which each count reaches its limit, so that
the next-state logic reads a flag instead of a 17-bit compare. On seed 3 of
release run 13 the settle compare led a 7.7 ns path through the scheduler's
injectors_idle into the sequence state (runs/pnr-full, run 13). The unit
alone (`UNITS=core_sequencer runs/ooc-core/units.sh`, seed 1) reached
184.50 MHz with 1,199 comb cells and 912 flip-flops, held by a heard-epoch
carry chain. Simulation-only assertions hold each flag equal to its compare.
With the settle flag planted a cycle early (`SETTLE - 2`), the core suite
failed 10 of its runs on the assertion:

```
[4819] %Error: core_sequencer.sv:366: Assertion failed in tb_machine.node[0].core.sequencer: tb_machine.node[0].core.sequencer: settle_full 1 at count 2399
```

The other units of the table above were not run again, and core_stores
routed at 155.38 MHz on one of its three seeds at 1f7f8e6 (runs/ooc-stores).

On seed 2 of the full chip's run 15 the header server's path from its kx
register through a line exponent table read and the choice of the plane
missed by 370 ps, with 4.24 ns of routing from the register to the tables
(runs/pnr-full, run 15). Each table is
now read into a register of its own and the plane is chosen in the next
step, which the header's seven-cycle answer has room for. The unit alone
(`UNITS=header_server runs/ooc-core/units.sh`, seed 1) reached 177.53 MHz
with 1,176 comb cells and 380 flip-flops, against 167.20 MHz, 1,166 and 354
at its last run alone. The full chip was not placed with this change.

### Assembled core

The assembled core with the real engines was synthesized once per revision
and placed and routed on each seed with the static placer on one thread, two
seeds at a time (`ENGINES=fft SEEDS="1 2 3 4" runs/ooc-core/run.sh`). Run 23
read 8ce1dd8 and was stopped after seeds 1 and 2 for the unit fixes above.
Run 24 read e83627b. Its seed 1 was stopped after 32 minutes with 110
overused wires left, so that seeds 3 and 4 could start within the limit of
two runs at once. Two earlier starts were stopped during placement for newer
revisions and gave no figures.

| Run | Revision | Seed | After placement | After routing |
|-----|----------|-----:|----------------:|--------------:|
| 23 | 8ce1dd8 | 1 | 86.43 MHz | 103.70 MHz |
| 23 | 8ce1dd8 | 2 | 71.14 MHz | 97.07 MHz |
| 24 | e83627b | 1 | 73.44 MHz | stopped in routing |
| 24 | e83627b | 2 | 65.23 MHz | 100.26 MHz |
| 24 | e83627b | 3 | 91.32 MHz | 114.34 MHz |
| 24 | e83627b | 4 | 89.21 MHz | 109.29 MHz |

Run 24 packs into 44,781 TRELLIS_COMB (53%), 36,132 TRELLIS_FF, 188 DP16KD
and 136 MULT18X18D. Its depth report has no path deeper than 7.0 LUT levels
and 1,620 endpoints deeper than 5, against 9.0 levels and 2,641 endpoints for
0593de8, the first split revision. The critical paths of run 23 were the
shared arbiter (seed 1) and, on seed 2, the sequencer's busy through the
host load into the plane store's read grant, with a 3.64 ns route. Seed 2 of
run 24 ended in a frame exponent RAM of the line tracker, reached from the
sequence state through the store side's commit gate:

```
Info:   clk-to-q  0.40  0.40 Source sequencer.sequence_state_TRELLIS_FF_Q_1.Q
Info:    routing  5.42  6.53 Net line_tracker.plane_commit_LUT4_Z_D[1] (107,63) -> (19,26)
Info:    routing  3.13  9.85 Net plane_commit (19,26) -> (31,82)
Info:      setup  0.13  9.97 Source line_tracker.frame_exponent[0].ram.whole.mem.0.0.WEA
ERROR: Max frequency for clock 'clk': 100.26 MHz (FAIL at 160.00 MHz)
```

Seed 4 ended in the column tracker, from the store side's completion entry
through a 3.31 ns route into the group count and the column maximum:

```
Info:   clk-to-q  0.40  0.40 Source column_commit_entry_TRELLIS_FF_Q_5.Q
Info:    routing  3.31  3.71 Net column_commit_entry[55] (62,35) -> (95,47)
Info:      setup  0.29  9.15 Source column_tracker.column_emax[3]_TRELLIS_FF_Q_7.LSR
ERROR: Max frequency for clock 'clk': 109.29 MHz (FAIL at 160.00 MHz)
```

Seed 3 routed at 114.34 MHz, held by the sequencer's link-down counters on
their way into the next state, with a 4.23 ns route inside the sequencer.

b922cb2 registers the completion on entry to both trackers and gives each
exponent RAM copy a write register of its own. It was tested (below) but not
placed. The busy path of run 23 ends in the host load and unload of the store
side, which should take its own registered copy of the node state.

The full chip routed core_clk at 76.9 to 87.2 MHz on the four release seeds of
c60dc7a (runs/pnr-full, run 6), with the core of one file. Against the routed
seeds of run 24 (100.26 to 114.34 MHz) the chip's figures are 0.67 to 0.87 of
the core alone, a loss of 13 to 33%. The chip has not been placed with the
split core, so the ratio compares two revisions and only bounds what the split
may keep. Neither 160 MHz alone nor 120 MHz in the chip is met.

### Cells before and after

The node core with engine stubs, packed by `nextpnr-ecp5 --pack-only`, holds
the cells below. The stubs keep the comparison to the core's own logic.

| Revision | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|----------|-------------:|-----------:|-------:|
| 1136b29, one file | 20,792 | 9,612 | 92 |
| e83627b, split | 20,830 | 10,274 | 92 |

The split adds 38 comb cells and 662 flip-flops, mostly in the registered
unit outputs, the broadcast copies, the output registers of the transmit
multiplexers and the transit registers. One destination arbiter shared by
the five injectors saved 492 comb cells in the stream scheduler (2,933 at
c12e410 against 2,441 at 8ce1dd8, packed alone), which pays for the comb
cells that the split added. The five exchange-2 aligners were not shared,
because the five injectors can read up to 2.5 words per cycle together at
the exchange-2 peak and one aligner takes one. The arbiters and multiplexers
of the store ports belong to the store side. The core's 20,830 comb cells
remain far above the 7,000 LUTs of the plan.

### Tests of the split

`make test-units` passed with the core suite at 3e9c544, and the core suite
(`tests/core/run.sh`) passed again at every later revision named here, with
machine16_early_abort listed as a miss. The fft, link and host suites read
no core file. `make test-reduced` and `tb/run_full.sh` passed at 8ce1dd8,
e83627b and b922cb2, the latter with all seven full-size cases each time. The
full-size latencies of e83627b are listed below, against run Y of
runs/sim-full. At 8ce1dd8 they lay between 460.00 and 466.08 us.

| Case | Run Y | e83627b |
|------|------:|--------:|
| random-0 | 462.88 us | 463.95 us |
| random-5 (5 ns skew) | 460.35 us | 462.48 us |
| clustered-0, ts0 and ts1 | 462.88, 461.41 us | 461.28, 461.41 us |
| clustered-5, ts0 and ts1 | 461.95, 461.95 us | 461.95, 463.02 us |
| fault-clock, ts1 | 460.53 us | 460.53 us |
| fault-crc, ts1 | 461.73 us | 461.20 us |

No z engine lost a launch slot, the writer FIFOs peaked at 11 of 32 (column)
and 10 of 32 (plane), and the z write-back waited at most 1,175 cycles per
engine and timestep. At b922cb2 the core suite, `make test-reduced` and
`tb/run_full.sh` passed again, with the same latencies, peaks and launch
slots as e83627b, and the full form of the core suite (`FULL=1
tests/core/run.sh`, with machine64 and node64) passed. machine64 saw writer
FIFO peaks of 18 of 32 (column) and 13 of 32 (plane) and z write-back stalls
of at most 440 cycles per engine and timestep.

### Not checked in the split

The units were placed on seed 1 only. b922cb2 was not placed, and the full
chip was not placed with the split core. A placed run of the core with engine
stubs at e6f027a (static placer, seed 1) routed at 114.04 MHz, held by the
busy path above, and the later revisions were not placed with stubs. The
gate-level node core of `tests/gate/run.sh` was not run on the split, so its
reading of sequence_state, now kept in its binary codes, is untested there.

## Per-Bank Grants

Release run 20 missed core_clk on three seeds on an injector's read request
through the plane store port's read arbiter and the OR of the four banks'
picks back to the read grant register beside the injector, and run 21 on a
bank's writer pick through the next pop into another bank's request register
(runs/pnr-full). 94a552e makes every pop and read grant the pick register of
the bank that decided it, ORed at the source, and has each bank choose its
writer requests between two registered candidates by the other banks' pick
registers. The cycle behaviour is unchanged. 8e3111b gives the banks kept
copies of the pick registers for those ORs, because synthesis had shared
the OR with each writer FIFO's pop, and 31e64cd holds each column
dispatcher's list entry in registers (the -183 ps path of run 20, seed 4).
Each unit was placed and routed alone with `runs/ooc-core/units.sh` (seed 1,
160 MHz, static placer); the 0be056a rows ran in a worktree of that commit.

| Unit | Revision | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
|------|----------|-----------:|-------------:|-----------:|
| store_port | 0be056a | 185.43 | 1,660 | 446 |
| store_port | 94a552e | 189.61 | 1,682 | 392 |
| store_port | 8e3111b | 185.49 | 1,712 | 428 |
| core_stores | 0be056a | 169.87 | 9,689 | 4,787 |
| core_stores | 94a552e | 155.59 | 9,721 | 4,699 |
| core_stores | 8e3111b | 176.34 | 9,769 | 4,751 |
| store_port | d0b63b0 | 177.56 | 1,784 | 464 |
| core_stores | d0b63b0 | 166.97 | 9,857 | 4,783 |
| injector | 94a552e | 199.00 | 900 | 336 |
| column_tracker | 0be056a | 163.67 | 643 | 371 |
| column_tracker | 31e64cd | 164.02 | 647 | 375 |

At 94a552e core_stores alone was held by a bank's pick register through a
LUT placed at a plane writer FIFO and back into another bank's pick:

```
Info:   clk-to-q  0.40  0.40 Source plane_port.writer_chosen_TRELLIS_FF_Q_8.Q
Info:    routing  0.69  1.08 Net plane_bank_pop[7] (85,49) -> (85,50)
Info:      logic  0.18  1.26 Source plane_writer[2].fifo.give_LUT4_Z_D_LUT4_Z.F
Info:    routing  2.02  4.95 Net plane_port.writer_pick_LUT4_Z_2_D[1] (85,51) -> (72,30)
Info:      setup  0.29  6.43 Source plane_port.local_chosen_TRELLIS_FF_Q_4.LSR
```

A kept copy on the port's side alone did not help: yosys merged the unkept
pick register into the kept copy (the flip-flop count stayed at 392), so
8e3111b keeps both. Its worst path runs from a pick register into the
writer FIFO's own flags, one wire and five LUTs.

A first form of the column tracker change chose between the held and the
advanced entry by an AND-OR instead of a multiplexer, which stopped the
sharing (8 merges in yosys's share log before, none after) but kept two
list reads per dispatcher: 173.37 MHz with 1,176 comb cells and 447
flip-flops. It was not kept, for its 533 extra comb cells. In 31e64cd the
list is read once per dispatcher, at the advanced pointer; the held entry
comes from registers, and a simulation assertion holds it equal to the list
entry. With the held entry's load on a group entering at the pointer
planted away, the core suite failed 9 runs (four node16 and five
machine16), each with the assertion in its log:

```
[12981] %Error: column_tracker.sv:257: Assertion failed in tb_machine.node[0].core.column_tracker.dispatch[0]: tb_machine.node[0].core.column_tracker.dispatch[0]: held entry 0/0 differs from list entry 0
```

In release runs 22 and 23 a bank's reader decision, which waited on the
OR of its writer requests as selected by the other banks' pick copies,
missed core_clk on three seeds (runs/pnr-full). d0b63b0 registers each
bank's local requests as two candidates, as the writers' are, and lets the
readers wait on a registered flag, set wherever a writer or local requester
may ask for the bank in the next cycle. The d0b63b0 rows above ran on a
worktree of 05e08ba, whose design sources are those of d0b63b0. Alone, the
worst paths of both units now run from a bank's pick copy through its
writer requests and pick into that bank's own flag or writer index
registers (5.82 and 5.93 ns), inside one bank. The core suite's store_rates
run still gave every requester its rate (unload and z write-back one word
per cycle, each injector one read per two cycles). With the flag's third
case planted away (a writer whose first word is for another bank no longer
sets it), the core suite failed 13 runs (four store runs, four node16 and
five machine16), each with the flag assertion's message in its log, as were
four runs that fail by design:

```
[11047] %Error: store_port.sv:271: Assertion failed in tb_machine.node[0].core.stores.column_port.bank[1]: tb_machine.node[0].core.stores.column_port.bank[1]: bank 1: writer or local request with the readers' flag clear
```

The core suite (`tests/core/run.sh`) passed at 94a552e, 8e3111b, 31e64cd
and 05e08ba, `make test-units` and `make test-reduced` at 94a552e,
`make test-reduced` at 05e08ba, and `make lint` at 94a552e and 05e08ba.

## Store Port Candidates as One Module and Source-Staged Writer Pushes

9bca68c writes the store port's two-candidate request register once, as
the module request_pair, for writers and local requesters, and the readers'
flag reads the module's next-candidate outputs instead of computing them a
second time. The hardware is meant to stay the same, and
`runs/ooc-core/equiv_store_port.sh` proves it with yosys (equiv_make,
equiv_simple and equiv_induct over five cycles) against the store port of
7a711f9, for the parameters of both ports of core_stores, and fails on a
planted change of the flag (a writer not picked here counted as asking
with its first candidate whatever its second):

```
PASS  store_port equals 7a711f9's, -G LOCAL_OWN_BANK=1: 1253 are proven
PASS  store_port equals 7a711f9's, -G L=2: 1199 are proven
PASS  the planted change of the readers' flag fails the proof
```

2c02b38 moves each writer FIFO's push stage into its source. Each receive
path registers its column and plane push and word beside itself, and the
FIFO (store_fifo with SOURCE_STAGE) joins the registered push with its room
register and a register of its flush, which takes the same pushes in the
same cycles as the FIFO's own stage did. Seed 4 of run 26 had missed by
1.02 ns on the path that the old split made: the input slice's valid
crossed to the plane writer FIFO, was joined there with its nearly-full
flag, and came back to the slice's enable (runs/pnr-full, run 26). The core
and link unit tests gave the same output as before, line for line, and the
nine full-size cases every report line (runs/sim-full, run AS). With the
push and word leaving from flip-flops, rx_path passes `make
check-unit-outputs`, which now passes 13 of 14 units (core_stores still
drives 608 of 1,551 output bits through logic). Each unit alone, `runs/ooc-core/units.sh`
(seed 1, 160 MHz, static placer), on 2c02b38:

| Unit | Revision | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF |
|------|----------|-----------:|-------------:|-----------:|
| rx_path | 2c02b38 | 216.45 | 344 | 396 |
| store_port | 2c02b38 | 163.67 | 1,782 | 464 |
| core_stores | 2c02b38 | 163.83 | 9,855 | 4,173 |

store_port is the same hardware as at d0b63b0 (177.56 MHz there) by the
proof above, so the 13.89 MHz between the two figures is the spread of one
seed over a renamed netlist, not a change of logic. core_stores has 610
fewer flip-flops, the staged words that moved into the receive paths.

9bca68c's own-bank local flag chose between two vectors on the vector of
grants, which gives the per-bit value there because only the bank's own
requester can be granted, and the proof passed on it; Verilator's lint in
the CI run of a59739d stopped on the width of that condition. a5fa137
selects per bit, and the proof above was run again on it and passed, with
the planted change failing. The core suite passed on a5fa137; the
reduced machine and the full-size cases were not run again on it, since
the proof shows the port unchanged against the one that they ran on.

2c02b38 also gives each port's receive stream end and the core side's
receive queue a kept copy of the streams' pause (runs/pnr-full, run 25,
seed 3). A simulation assertion in torus_port holds the copy equal to
flush_core || hold_core. With the copy's next value planted to leave out the
receive side's request and flush, `tests/link/run.sh` failed 40 runs, each
with the assertion's message in its log:

```
[162357] %Error: torus_port.sv:487: Assertion failed in tb_link.port_b: tb_link.port_b: the receive pause copy differs from flush_core || hold_core
```

## Shared Offer Multiplexer

### Cause

The stream scheduler built an offer for each of the five injectors, a
16-way multiplexer of the frame fields of every destination behind each
injector's own pick register, although loads come one per cycle. With the
full design at 76.8% of the comb cells the five multiplexers were worth
sharing.

### Fix

An injector latches its offer in the cycle after its load, because a load
needs the injector's offer register empty and its held pick clear, and the
pick is held for that one cycle only. Loads go to the injector in turn of
the shared arbiter, so at most one injector loads in a cycle. One
multiplexer therefore reads the registered grant and the registered streams
of the injector in turn, and every injector latches from it (Node Core,
section 5.1). The scheduler keeps each injector's own pick in simulation and
asserts in every latch cycle that only one injector latches and that the
multiplexer's grant and streams equal that injector's pick and streams.
With the multiplexer's other inputs shared, this makes every latched offer
the one of the old design.

The assertion was seen to fail once on a copy whose stream register follows
the arbiter's current turn instead of the granted one. tb_machine at
N = 16, T = 2, seed 1 stopped on it:

```
[10841] %Error: stream_scheduler.sv:371: Assertion failed in tb_machine.node[0].core.scheduler.unnamedblk32: tb_machine.node[0].core.scheduler.unnamedblk32: shared offer of injector 0 from streams 10, its own streams 44
```

The unit alone (`UNITS=stream_scheduler runs/ooc-core/units.sh`, N = 64,
T = 4, 160 MHz, seed 1) and the full design give the figures below.

| Figure | 756ab8e | Shared multiplexer |
|---|---:|---:|
| stream_scheduler LUT4 (yosys, flow flags) | 2,050 | 1,528 |
| stream_scheduler LUT4 at N = 16, T = 2 | 739 | 522 |
| stream_scheduler TRELLIS_COMB (nextpnr) | 2,426 | 1,908 |
| stream_scheduler TRELLIS_FF | 729 | 681 |
| stream_scheduler Fmax | 194.10 MHz | 186.78 MHz |
| full design LUT4, with the half-word CRC steps | 39,832 | 39,345 |
| full design CCU2C | 7,621 | 7,620 |
| full design TRELLIS_COMB packed | 62,726 (75.0%) | 62,235 (74.4%) |

Both worst paths run from a stream pointer through five LUTs into the reset
of all_injected, which the change does not touch, so the 7 MHz between them
is placement:

```
Info:   clk-to-q  0.40  0.40 Source pointer_2[1]_TRELLIS_FF_Q_12.Q
Info:      setup  0.29  5.35 Source all_injected_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 3.77 ns routing
```

### Not checked

One seed of the unit. The assembled core and the full chip were not placed
and routed with the change. The equality rests on the assertion in the
simulations that ran, not on a proof over every state.

## Not checked

No run used the committed top-level constraints. The engines' share of the
figures belongs to the FFT units and is listed only to close the totals.

Runs 6 to 15 time the core against register stubs, so paths into the real
engines' ports were not timed there. Run 16 read 16137c9 with the real
engines (`ENGINES=fft PLACER=heap run.sh`, seed 1). It placed at 74.71 MHz
with 56,583 TRELLIS_COMB (67%) and 34,548 TRELLIS_FF. Its router still had
186,213 arcs to route after 53 minutes of routing and was stopped, so its critical path
is not known. Every run of this record used
seed 1 and the heap placer only. core_clk meets neither the
160 MHz of the out-of-context rule nor 120 MHz: the best routed figure of the
core alone is 116.41 MHz (run 22), and this remains a known issue.

`make synth pack` on a457a0a packs the whole design into 70,806
TRELLIS_COMB (84.7%) and 43,700 TRELLIS_FF, against 69,387 (82%) and 40,940
in the full-size place and route of 534ff3a (runs/pnr-full), so the chip is
about 1,400 comb cells fuller. The full-design lint (`make lint`), the
four-state run of the top level (`make xcheck`) and the constraint check of
the pack passed there. The full chip was not placed.

The depth report is a proxy that ignores placement, and ABC gives a
different depth for much the same logic from one synthesis to the next (runs
9 and 10). It was used to find the cones, and only nextpnr's figures are
reported as timing.

The tests below were run on 74adaba unless stated. The core testbenches
passed in full form (`FULL=1 tests/core/run.sh`, 22 runs, also on 228e423
and 510812d). The full-size node (`tb/run_full.sh`) passed at both skews, at
463.88 us nominal and 462.41 us at 5 ns lane skew against the 467.1 and
464.0 us of full-size run C, with writer FIFO peaks of at most 11 of 32 and no
z engine waiting more than 128 cycles with a column ready. The reduced machine
(`tb/run_reduced.sh`) passed its main scenario and failed its resets scenario,
as it did on b22efa2, 66294a6, 510812d and c30d0f5. Its only errors are the
two counts below, and the timestep after the resets matched the model:

```
[reduced] ERROR 182288.2 ns node 2 port 0 transfer while in reset (tx_rst 1 rx_rst 0 core_rst 0)
[reduced] ERROR 271365.8 ns node 3 port 1 transfer while in reset (tx_rst 0 rx_rst 1 core_rst 0)
[reduced] ERROR 419075.7 ns node 2: 6 transfers while in reset
[reduced] ERROR 419075.7 ns node 3: 1 transfers while in reset
```

The testbench counts every transfer on a port's router streams more than
three cycles into a reset of any of the port's domains, while the port takes
a frame that it has already started to its last word. The flagged transmit
words of node 2 come every second cycle, the rate of one reader, which points
to the tail of a frame that the injector began before the reset. The receive
case of node 3 port 1 is the one already seen in coverage run H of the
reduced machine. This was inferred from the log and was not traced in a
waveform. The core cannot end a frame that its port has started, so either
the check or the port's rule has to change, and both lie outside the core.

Runs 18 to 21 were placed and routed on seed 1 only, and run 22 on seeds 1 and
2, all with the engine stubs, so no path into the real engines was timed. The full chip was
not placed again after the transit registers, and the reduced machine
(`tb/run_reduced.sh`) and the full-size node (`tb/run_full.sh`) were not run
on these revisions. The full-design lint (`make lint`) and the four-state run
of the top level (`make xcheck`) passed on 3f993d7. The core testbenches passed
in full form (`FULL=1 tests/core/run.sh`, 22 runs) on d2323eb, 3f993d7 and a9fd2e1.
The machine64 run saw writer FIFO peaks of 23 of 32 (column) and 19 of 32
(plane) on d2323eb and 23 and 11 on 3f993d7, and z write-back stalls of at
most 419 and 432 cycles per engine and timestep. The unload
latency of the External Interface Datasheet (about 13 bus cycles to the first
response) was measured before the unload path gained two core cycles and was
not measured again.
