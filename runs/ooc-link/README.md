# Out-of-Context Place and Route of the Torus Ports

`run.sh PORTS SEED` synthesizes `ooc_link_top` with one or four torus ports,
each fed by a pattern source in `core_clk`, and places and routes it with
nextpnr-ecp5 (`--85k --package CABGA381 --speed 8 --placer static`) on the
link pins of `constraints/links.lpf` and the wrapper pins of `ooc.lpf`.
Synthesis uses the team's flags (`synth_ecp5 -nowidelut`). The wrapper has
the planned PLLs: one per side with CLKOP at 300 MHz and CLKOS at 150 MHz, and
a core PLL for 120 MHz and 50 MHz. `clock_skew.py` prints the routed delay of
every clock net at the IOLOGIC clock pins after routing. Outputs go to
`build/link/ooc-PORTS-SEED`.

## Results

The runs of eb32506, after the changes of the last section, gave the figures
below (MHz, the nextpnr figure after routing, target 150 for the link clocks,
120 for core_clk, 50 for ctrl_clk). tx_clk[0] drives ports 0 and 1 on the
right, tx_clk[1] ports 2 and 3 on the left.

| Seed | rx_clk0 | rx_clk1 | rx_clk2 | rx_clk3 | tx_clk[0] | tx_clk[1] | core_clk | ctrl_clk |
|-----:|--------:|--------:|--------:|--------:|----------:|----------:|---------:|---------:|
| 1    | 175.47  | 204.58  | 190.55  | 191.53  | 172.59    | 170.79    | 166.61   | 205.34   |
| 2    | 185.87  | 196.31  | 199.04  | 184.57  | 185.05    | 165.26    | 148.52   | 182.08   |
| 3    | 182.58  | 181.55  | 203.13  | 178.67  | 180.44    | 166.58    | 149.52   | 193.95   |
| 4    | 198.06 | 196.12 | 196.58 | 184.54 | 182.22 | 171.17 | 151.26 | 175.65 |

Synthesis gives 9,343 LUT4, 928 CCU2C and 8,248 TRELLIS_FF for the four
ports with the wrapper, and nextpnr counts 11,415 LUT4 and 8 EBR. The
one-port figures of the earlier record (2,913 LUT4, tx_clk 170.7, rx_clk
157.6, core_clk 173.2, ctrl_clk 195.2 on seed 1) were not run again.

Every clock passes on all four seeds with four ports. The four-port run
places 4 of 4 CLKDIVF, 8 of 10 ECLKSYNCB, 28 IOLOGIC and 3 PLLs, and its
configuration packs with ecppack. The promotion lines show every edge clock
on its own bank and index:

    Info: Promoted 'port[0].link.transmitter.eclk' to bank 3 ECLK0.
    Info: Promoted 'port[1].link.transmitter.eclk' to bank 3 ECLK1.
    Info: Promoted 'port[0].link.receiver.rx_eclk' to bank 2 ECLK0.
    Info: Promoted 'port[1].link.receiver.rx_eclk' to bank 2 ECLK1.
    Info: Promoted 'port[2].link.receiver.rx_eclk' to bank 7 ECLK0.
    Info: Promoted 'port[3].link.receiver.rx_eclk' to bank 7 ECLK1.

## Edge clock placement

The first four-port run used the architecture's plan, one port per bank with
its receive clock on ECLK0 in one bank of a side and ECLK1 in the other.
nextpnr promotes edge clocks in the order in which it meets their IOLOGIC
users and takes the first free index, so all four receive clocks landed on
ECLK1 and packing stopped:

    Info: Promoted 'port[2].link.receiver.rx_eclk' to bank 6 ECLK1.
    Info: Promoted 'port[3].link.receiver.rx_eclk' to bank 7 ECLK1.
    ERROR: failed to route bank 6 ECLK1 to X0/Y46/CLKDIV1.CLKI

No attribute selects the index. The pin plan now puts the receive pairs of
both ports of a side in one bank (2 and 7) and the transmit pairs in the
other (3 and 6), so the two receive clocks of a side always take both indices
of their bank and reach CLKDIV0 and CLKDIV1.

## Timing closure

The first one-port run reached 61 MHz on tx_clk and 107 MHz on rx_clk. The
causes and fixes, in order, are below. Each figure is one run on seed 1, and
single runs vary by several MHz with placement. The first four rows used the
default `synth_ecp5` flags, and the team's `-nowidelut` from the fifth on.

| Cause | Fix | tx_clk | rx_clk |
|---|---|---|---|
| first run | | 61.3 | 107.1 |
| EBR read data at 4.26 ns clock-to-out, CRC step in the compose path, constant multiplies mapped to MULT18X18D | two-stage EBR reads on the output register, compose at the slot boundary, slot bases from a table | 100.5 | 108.4 |
| word classes, frame outcome and boundary choice in one cycle | registered word classes, outcome stage, choice a cycle ahead, two-stage acknowledge path | 121.8 | 119.5 |
| 36-bit CRC step in one cycle | step split into word and state parts over two cycles | 144.1 | 145.0 |
| same design, team synthesis flags | none | 136.9 | 134.8 |
| CRC parts mapped from the shift loop, seven LUT levels | each bit a flat parity of a tabulated mask | 154.7 | 134.4 |
| deskew phases and training check in the word path, eye-run compare | registered phases, check a cycle late, run recorded in a second cycle | 152.5 | 150.6 |
| four ports: Gray conversion, realign and reset hold in long paths (149.3 and 149.5 before) | registered Gray conversion, realign, lane restart and core hold | 154.5 | 170.5 |

The last row is four ports. The generic yosys mapping (`abc -lut 4`,
`ltp -noff`) was used to find the deepest cones, because nextpnr names the
cells after merged nets.

## Logic depth after the full-size run

The full-size run of 534ff3a (runs/pnr-full, seed 3) routed rx_clk0, rx_clk2
and rx_clk3 at 146.2, 144.0 and 139.0 MHz and both transmit clocks at 155.7
to 155.9 MHz. Out of context at e75f720 the worst clocks kept only 6 to 17%
over 150 MHz, against the third that a unit needs to keep in the full chip.
Every worst receive path ran in the lane's eye sweep, from the timer, the
state or the raw history through a carry chain and four to six LUTs into the
enable of tap, run_start or delay_loadn. Every worst transmit path ran from
the acknowledge field out of the receive bundle through the add to the
acknowledge count and the slot arithmetic, or from the word ready strobe,
decoded next to the output gearing and routed 1.3 to 1.7 ns to the link
layer. Lines of e75f720 on seed 3:

```
Info:   clk-to-q  0.40  0.40 Source port[2].link.rx_to_tx.dest_data_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.28 Source port[2].link.transmit_link.plan_slot_TRELLIS_FF_Q_3_DI_CCU2C
Info: 1.98 ns logic, 4.31 ns routing
Info:   clk-to-q  0.40  0.40 Source port[2].link.receiver.lane_rx[1].receiver.delay_loadn_TRELLI
Info: 2.03 ns logic, 3.96 ns routing
```

The fixes, all in the RTL of the lane, the transmit link and the transmit
sequencer, are listed below.

* The periodicity compare on the raw history and the F and 0 nibble compares
  are registered, so the sweep acts on them a cycle late. The settle time
  grows by one cycle and the slip window by one, so the same samples are
  judged, and the start phase is taken one cycle later.
* The timer is 5 bits instead of 9. The centering steps hold it at 4 and 5
  instead of counting up to 259.
* The compare of the passing run with the best run is taken in the step
  cycle on the count before the step, and the slip search is armed by a flag
  at timer 2 instead of a magnitude compare.
* The acknowledge count (acknowledge field plus base) is registered ahead of
  the two acknowledge stages. Acknowledges only grow, so one cycle more is
  safe.
* The word ready strobe is a register of its own, set as phase 1 ends.

The worst clocks of each kind before and after are listed below (MHz, four
ports, after routing). Seed 4 of e75f720 was run from an export of that
commit.

| Seed | rx worst, e75f720 | rx worst, eb32506 | tx worst, e75f720 | tx worst, eb32506 | core_clk, e75f720 | core_clk, eb32506 |
|-----:|------------------:|------------------:|------------------:|------------------:|------------------:|------------------:|
| 1    | 174.89            | 175.47            | 160.95            | 170.79            | 162.95            | 166.61            |
| 2    | 175.78            | 184.57            | 160.49            | 165.26            | 168.44            | 148.52            |
| 3    | 166.94            | 178.67            | 159.11            | 166.58            | 165.62            | 149.52            |
| 4    | 173.19            | 184.54            | 164.34            | 171.17            | 160.95            | 151.26            |

Every worst link clock gains on every seed, by 0.6 to 11.7 MHz on the receive
side and 4.8 to 9.8 MHz on the transmit side, but the margin stays at 10 to
23% (165 to 185 MHz), short of the third. The worst receive path of eb32506 on
seed 1 still enters the enable of tap through six LUTs, and the worst transmit
paths now start at the stored count that crosses from core_clk and run through
the slot arithmetic of the training branch. core_clk lost 10 to 20 MHz on
seeds 2 to 4, where the worst path now runs from the released count through
the room compare, tx_ready and the replay write into the enable of the
write-side registers. This follows the pause of the streams on a flush (Torus
Link Port and I/O, section 5), which adds the hold and the discard state to
tx_ready.

## Credit Streams

### Cause

core_clk routed at 76.9 to 87.2 MHz on the four seeds of the full-chip
release run (runs/pnr-full, run 6). On every seed the worst paths ran between
a port's core side, placed at its bank, and the node core in the middle, from
the released count out of the port's crossing through the replay room compare
and tx_ready into the core's injector and transit registers, with 9.7 to
11.0 ns of routing. On another seed the same loop stayed inside port 1's core
side, between its stored and released counts.

### Fix

Both streams between every port and the core are now credit-based (Node
Core, section 9). The port ends sit in `torus_port`, the core ends in a
generate block of `gorget_top` beside `node_core`, with one middle stage
between them. Inside `link_core_side` the replay room is registered from the
next stored count, the epoch byte that it compares is a local register, and
a stale first word is marked as it enters the receive queue. The ends then
needed the following changes before they came near 160 MHz on their own.

| Commit | Change | core_clk (MHz) | Worst core_clk path of the run |
|---|---|---:|---|
| 24fc07f | first version | 103.9 | port queue read and epoch compare, take, credit adder, ready |
| e0d5904 | ready chosen by the take from precomputed values, port's epoch byte registered | 123.1 | returned credit through the credit adders into ready |
| 3736723 | stale first word marked at the port queue's input | 126.4 | returned credit through two adders and a compare into ready |
| b68e325 | threshold compares of the credit count kept in flops | 130.9 | port flush through the queue valid and the take into the threshold flags |
| 6bdf1a2 | input skid on the port's receive-stream sender | 131.4 | port pause through the receiver's write into the released adders |
| 360a732 | released count chosen from precomputed sums | 143.6 | core side's ready through pop, move and the buffer clear |
| ca35b2f | two output registers, a word leaves the buffer on registered room | 150.2 | epoch compare of the output word through pop into the output registers |
| 148cd67 | epoch compare registered, a cycle late | 142.7 | transmit receiver's output through the core side's handshake, pop and move into the output register enables |

Each figure is one run of `CORE_MHZ=160 runs/ooc-link/run.sh 4 1`, four
ports with the core ends of their streams and a pattern source, no regions,
and runs of one seed vary by several MHz with placement. The lines below are
from the last run.

```
ERROR: Max frequency for clock            '$glbnet$core_clk': 142.73 MHz (FAIL at 160.00 MHz)
Info:      logic  0.18  4.38 Source port[1].link.tx_receive.move_LUT4_Z.F
Info:      setup  0.00  7.01 Source port[1].ends.port_tx_valid_TRELLIS_FF_DI_Q_LUT4_B_C_LUT4_Z_D_TRELLIS_FF_Q_CE_TRELLIS_FF_
Info: 1.29 ns logic, 5.71 ns routing
```

core_clk misses 160 MHz by 10.8%. The remaining paths are short in logic
(seven LUTs at most) and long in routing, through the pop and move enables of
a receiver's 38-bit output registers and pointers. The next fixes are a
registered move decision with duplicated enables and a registered tx
acceptance in the core side.

The table below compares the four ports alone at 1136b29 with the ports and
their stream ends at 148cd67, both on seed 1 with core_clk constrained to
160 MHz (MHz after routing). Every link clock still meets 150 MHz.

| Commit | rx worst | tx worst | core_clk | ctrl_clk |
|---|---:|---:|---:|---:|
| 1136b29, ports alone | 175.47 | 170.79 | 166.61 | 205.34 |
| 148cd67, with stream ends | 194.63 | 168.52 | 142.73 | 173.31 |

Synthesis of the four ports with their stream ends and the wrapper gives
11,759 LUT4, 1,228 CCU2C, 356 TRELLIS_DPR16X4 and 10,651 TRELLIS_FF at
148cd67, against 9,343 LUT4, 928 CCU2C and 8,248 TRELLIS_FF for the ports
alone at eb32506, which is 2,416 LUT4, 300 CCU2C, 2,403 flops and 320
DPR16X4 more for the eight stream ends and their stages.

`REGIONS=1` adds the port regions of the full chip and holds the flops of
the pattern source and core ends in a middle region (x 50 to 76, y 34 to 60)
with the middle stages free. With the port ends' flops also held in their
port regions (ee9b49e) core_clk fell to 101.0 MHz, with 8.6 ns of routing
from the port's flush through the transmit receiver's move. Holding their
logic too stalled the static placer's legaliser for over ten minutes, because
carry chains of a port end were named after nets of the core end and split
between two regions. `flow/floorplan.py` therefore leaves the port ends free.

### Stream ends at 160 MHz

The merge of the port status stages (20375bb) was run again with
`CORE_MHZ=160 runs/ooc-link/run.sh 4 1` and gave 118.62 MHz on core_clk,
below the 142.7 MHz of 148cd67. Its worst path ran from the port's flush
register through the pause of `link_core_side` into reset_seen of the
receive stream's port end, then through its take and credit count into the
threshold flags. The pause fans out to both port ends and both handshakes
of the core side, so 6.59 ns of the 8.43 ns were routing:

```
Info:   clk-to-q  0.40  0.40 Source port[0].link.flush_core_TRELLIS_FF_Q.Q
Info:    routing  2.22  3.70 Net port[0].ends.port_rx_credit_reset_TRELLIS_FF_DI_Q[1] (86,40) -> (70,61)
ERROR: Max frequency for clock            '$glbnet$core_clk': 118.62 MHz (FAIL at 160.00 MHz)
```

Each end now registers the pause before its credit and buffer logic and
closes its handshake on the pause itself (Node Core, section 9.3). The
remaining paths were cut in the order below. Every row is one run on seed 1
with the same command, and every link clock met 150 MHz in every run (rx
worst 168.55 to 187.48 MHz, tx worst 154.39 to 170.15 MHz).

| Commit | Change | core_clk (MHz) | Worst core_clk path of the run |
|---|---|---:|---|
| 20375bb | merge of the port status stages | 118.62 | port flush through the pause into the receive stream sender's credit thresholds |
| 5111824 | pause registered in both credit ends | 154.49 | port epoch byte through the transmit stale compare and the room adder |
| working tree | first word held a cycle, its compare and the room from registers | 146.07 | port flush through tx_ready, which read tx_first, into the replay write enables |
| 1f64d94 | tx_ready without tx_first | 157.16 | port end's pause register through the shared reset_seen and the core side's pop |
| fda0b3f | own copy of reset_seen at each end's handshake | 156.72 | core side's tx_ready through the replay write into the stored count enable |
| fda0b3f | replay writes registered, stored a cycle after the count | 148.08 | core end's released count through move into head_load |
| 5229b97 | released count of one and two kept in flops | 163.32 | port end's pause register through reset_seen and tx_ready into a write register enable |
| 1e6be21 | reset levels leave on the pause itself | 145.18 | a flop of the wrapper through six LUTs, named by ABC after the clock monitor, into a wrapper register enable |

Both rows of fda0b3f belong to that commit. The first was run with its
reset_seen copies alone, the second with its registered writes as well.
Rows of the same logic depth differ by up to 9 MHz, because
every path left has five to seven LUTs and about 5 ns of routing, and the
runs have no regions, so the placer spreads each port end between its port
and its core end. The last run passes, with 0.13 ns of slack:

```
Info:   clk-to-q  0.40  0.40 Source port[1].link.rx_send.flush_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:    routing  1.26  2.55 Net port[1].ends.port_rx_credit_reset_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (87,61) -> (80,57)
Info: 1.29 ns logic, 4.83 ns routing
Info: Max frequency for clock            '$glbnet$core_clk': 163.32 MHz (PASS at 160.00 MHz)
```

Seed 2 of 5229b97 misses the target at 143.60 MHz (every link clock
passes, rx worst 190.69 MHz, tx worst 169.78 MHz). Its worst path is the
transmit take of `link_core_side`, from a flop of the core side at its
port through tx_ready, the stale check and the replay write into the enable
of a write register, with 5.49 ns of routing:

```
Info:    routing  1.94  2.33 Net port[3].link.link_up_seen_LUT4_D_Z_LUT4_Z_2_B_TRELLIS_FF_Q_DI_LUT4_Z_D[0] (29,45) -> (45,55)
Info:      setup  0.00  6.96 Source port[3].link.core_side.tx_last_LUT4_B_Z_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 5.49 ns routing
ERROR: Max frequency for clock            '$glbnet$core_clk': 143.60 MHz (FAIL at 160.00 MHz)
```

The last change adds the pause to the inputs of two reset-level flops and
no LUT to any path, and the run after it placed the wrapper's pattern
source apart and lost 18 MHz. The stream ends therefore reach 160 MHz in
one of the three runs of their last two revisions, and the target is not
met. The next step is an input register pair on the transmit
side of `link_core_side`, so that tx_ready comes from a flop and the
replay write decision reads registered words, as the receive stream's port
end already does with its input skid. It changes the flush rules of the
core side's handshake and was not attempted here.

Synthesis of the four ports with their ends and the wrapper gives 12,390
LUT4, 1,392 CCU2C, 356 TRELLIS_DPR16X4 and 12,476 TRELLIS_FF, against
12,342, 1,348, 356 and 12,236 at 20375bb.

Seeds 3 and 4 were not run. No run used regions, and the full chip was not
placed and routed with these changes.

### Buffer depth and latency

The buffer depths were chosen with `tb/run_full.sh` on the random set, node
5, 0 ns skew (the start-to-done figure and the first frame of each port that
the testbench prints).

| Commit and depths (transmit, receive) | Start to done | First frame, ports 0 to 3 |
|---|---:|---|
| 1136b29, no credit streams | 462.88 us | 39.30, 39.82, 40.90, 40.36 us |
| b68e325, 48 and 48 | 494.88 us | 39.62, 40.14, 41.22, 40.68 us |
| 360a732, 80 and 80 | 459.68 us | not recorded |
| ee9b49e, 80 and 48 | 489.55 us | not recorded |
| ca35b2f, 48 and 80 | 465.55 us | 39.62, 40.14, 41.22, 40.68 us |

With one frame of receive buffer the three ports that carry transit frames
took 21,450 to 22,318 word times from their first to their last data frame,
against 19,973 to 20,575 before, while the port without transit took 18,472
to 18,738 against 18,587. Eighty words on both streams failed three scenarios
of the port testbench (replay with full buffers, where a refused frame
tripped the failed-check window, replay time-out in an acknowledge cycle,
torn replay), and 48 on the transmit stream with 80 on the receive stream
passed it, so the transmit stream keeps 48 words. The row of 360a732 was run
from the working tree with both depths set to 80, and the row of ca35b2f from
a copy of ee9b49e with the two depths swapped, which ca35b2f then committed.

`tb/run_full.sh` at 148cd67 passes all seven cases, with every potential and
frame equal to the model. The start-to-done latencies are listed below
against those of 1136b29 (run Y of runs/sim-full, repeated here on 1136b29
with the same figures).

| Case | 1136b29 | 148cd67 |
|---|---:|---:|
| random-0 | 462.88 us | 465.55 us |
| random-5 | 460.35 us | 465.15 us |
| clustered-0, ts0 and ts1 | 462.88, 461.41 us | 465.55, 462.48 us |
| clustered-5, ts0 and ts1 | 461.95, 461.95 us | 461.95, 463.55 us |
| fault-clock, ts1 | 460.53 us | 462.67 us |
| fault-crc, ts1 | 461.73 us | 461.20 us |
| ctrl-reset | 462.88 us | 465.55 us |

The first frames of random-0 leave 0.32 us later on every port (39.62 to
41.22 us against 39.30 to 40.90 us).

### Not checked

The out-of-context figures are single runs on seed 1, and the full chip will
place the core ends away from the ports. The middle stage was not timed
across the device here, because the runs without regions place the core
ends beside the ports. The full-chip place and route of the credit streams
was not run.

## Half-word CRC steps

### Cause

The full design packed into 64,218 TRELLIS_COMB (76.8%) against the 61% of
the plan. Each of the eight CRC engines of the node stepped the CRC a whole
word at a time as two flat parity networks, a word part of 36 inputs and a
state part of 32, about 317 LUT4 per engine.

### Fix

Both directions now step the CRC 18 bits a cycle, high half first, in the
two cycles after each word, and return it to all ones between frames, so
that the first step takes no start value (Torus Link Port and I/O,
section 3). The step is the shift loop of the specification's rule, which
ABC maps with shared terms. In a small harness the step with its enable maps
to 109 LUT4 at four levels (114 and five levels with the transmit side's
half select), against 317 at three levels for the old parts. The flat parity
form of the half step took 157 to 177 LUT4 at three or four levels and was
not kept. The receive CRC is complete one cycle later than before, in the
cycle in which the CRC word can first be compared.

The figures below are from `CORE_MHZ=160 runs/ooc-link/run.sh 4 1` on the
base commit 756ab8e and on the change, one run each (MHz after routing).

| Figure | 756ab8e | Half-word steps |
|---|---:|---:|
| LUT4 (yosys) | 12,548 | 11,032 |
| CCU2C | 1,404 | 1,404 |
| TRELLIS_FF | 12,704 | 12,584 |
| rx_clk0 to rx_clk3 | 186.01, 189.83, 201.21, 175.38 | 183.12, 182.25, 195.01, 184.57 |
| tx_clk[0], tx_clk[1] | 176.46, 173.94 | 169.43, 168.66 |
| core_clk | 158.40 (fail at 160) | 163.53 |
| ctrl_clk | 183.59 | 182.35 |

Every link clock passes. The worst transmit path is now a CRC step, from a
CRC register through six LUTs back into the CRC, named by ABC after the
compose multiplexer that reads it:

```
Info:   clk-to-q  0.40  0.40 Source port[3].link.transmit_link.compose_LUT4_Z_21_D_LUT4_Z_B_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.93 Source port[3].link.transmit_link.compose_LUT4_Z_27_D_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.45 ns routing
```

Its input cone holds 47 registers, among them both step flags, which only
the CRC reads. On 756ab8e the worst transmit path ran from the clock
monitor's flag in tx_clk into a register of the transmit link, also through
six LUTs. The transmit clocks keep
12 to 13% over 150 MHz, inside the 154 to 171 MHz of the earlier runs but
short of the third that a unit needs in the full chip. core_clk logic is
unchanged, and its 5 MHz gain is placement.

The full design (`make synth`, `make pack`) gives the counts below.

| Netlist | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | TRELLIS_COMB packed |
|---|---:|---:|---:|---:|---:|
| 756ab8e | 41,324 | 7,621 | 1,180 | 53,751 | 64,218 (76.8%) |
| half-word CRC steps | 39,832 | 7,621 | 1,180 | 53,631 | 62,726 (75.0%) |

### Not checked

One seed of each. The full chip was not placed and routed with the change.
The transmit CRC path of six LUTs was not compared on other seeds.

## Not checked

The out-of-context runs use no region script. The wrapper's side PLLs carry
the transmit phase of tx_pll (CLKOS 1.25 VCO cycles after CLKOP), which
nextpnr does not time. nextpnr reports 0 ps of routed delay on every primary
and edge clock net at the IOLOGIC pins, so the SCLK-to-ECLK transfer of
ODDRX2F is not timed by this flow. Its budget in the torus port document rests
on assumed insertion delays. nextpnr-ecp5 prints hold violations only and printed
none, and the project's hold check (runs/hold) found 394 ps of worst slack on
seed 1 of the one-port and four-port runs. The runs are out of context: the full design's placement will
differ, and the one-port LUT4 figure includes the wrapper.
