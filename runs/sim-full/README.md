# Full-Size Node Among Modeled Neighbors

## 1. Runs

The full-size testbench of Top-Level Testbenches, section 4, runs one node
(N = 64, T = 4) among fifteen modeled neighbors. Runs A to C used node 5
with the random set, seed 5, one timestep. From run D on, one build serves
the seven cases of section 4.2 of that document, three simulations at once:
the random set at both skews, the clustered set (seed 1) on node 10 over two
timesteps at both skews, a lost forwarded clock and a burst of failed checks
in exchange 1 with recovery, and a reset of ctrl_clk alone. A whole run,
with the build when a source changed, took 4.9 to 7.6 minutes of wall time on
three cores of a shared machine. The simulations took 34 to 224 s each.

```sh
tb/run_full.sh              # vectors, one build, nine cases
tb/run_full.sh --only A,B   # the cases named
tb/run_full.sh --planted    # nine planted runs, nominal skew
```

The runs below decided something. Each used the working tree at the commit
named. The RTL is that of ad14c28 from run C on.

| Run | Tree     | Outcome                                                                  |
|-----|----------|--------------------------------------------------------------------------|
| A   | 2aae0ae  | potential exact, all 480 of node 5's exchange-2 frames differ, z engines at 128 cycles |
| P   | e3b70a7  | planted faults: each of the three reported alone                         |
| B   | 41bf479  | potential and every frame exact; z engines at 129 cycles at nominal skew |
| C   | ad14c28  | pass at both skews: potential and every frame exact, 467.08 and 464.01 us, z engines at 128 cycles, no idle word in training |
| D   | e75f720 and an early form of the seven-case testbench | random, both fault cases pass; clustered fails on TABLE_WRITES; ctrl-reset fails on links and on a NODE_ID write lost to a reset that the force stretched by one cycle |
| E   | 72a1515  | as D, except that the NODE_ID write in the first cycle after the ctrl_clk reset is taken |
| F   | d135c41  | as E, with the framing overhead counting every trailing idle word: 4 of 7 cases pass, and the other 3 show the 2 misses of section 3 |
| Q   | d135c41  | planted faults: four of five reported; the table words taken while idle left the node's own potential exact |
| R   | 9f1bbf2  | planted faults: each of the five reported, and each planted run fails   |
| G   | 9f1bbf2  | every figure as in F; the runner's summary was lost because its script was edited while it ran, so the logs were read instead |
| H   | 6c79a9b  | every figure as in F, and the node core's return to READY after each fault |
| S   | 554ae02  | planted faults: all twelve expected reports in five planted runs, and each planted run fails |
| T   | 554ae02  | ctrl-reset alone, with the bus soft reset requested before round 2: the same miss, CONTROL reads 0 after the reset |
| U   | 562661d  | all seven cases at the final testbench: every figure as in F and H, the same two misses, 3.7 minutes |
| V   | e7719a5  | fault-crc fails: ts1 is flagged 0.1 us after its start pulse (section 8) |
| W   | 6732dd9  | 6 of 7 cases pass; fault-crc ts1 is exact in 461.73 us but every z engine once starts 129 cycles after the previous start (section 8) |
| Z   | 6c79a9b with the late-frame check | fault-clock fails: a transit frame of epoch 1 leaves 39.26 us after the start of epoch 2 (section 12.1) |
| AA  | 1136b29 with an early form of the testbench of 01f62a3 | link-down: a start in RECOVER leaves pb_abort low, and port 1 comes up with its clock stopped (section 12.2) |
| AB  | 6c79a9b with the multiplexer release | fault-clock passes with no frame dropped (section 12.1) |
| AC  | 01f62a3  | all nine cases pass, 9.4 minutes with the build (section 12.4) |
| AD  | 01f62a3  | planted faults: each of the seven planted runs reports its faults and fails (section 12.4) |
| AE  | 14c2e37 with planted-quiet | the unflagged start in RECOVER is reported and the run fails (section 12.4) |
| AF  | b45365e  | all nine cases pass and all eight planted runs report their faults and fail, every figure as in AC (section 12.4) |
| AG  | efe9c01  | all nine cases pass after the testbench's probe of the transmit bindings moved to the transmit multiplexer unit (section 13) |
| AH  | def21da  | all nine cases pass in the release run; latency rises by about 20 us with the epoch frame repeats (section 13) |
| AI  | 604730b  | all nine cases pass in the release run, 479.95 to 488.11 us, writer peaks at most 12 and 5, no lost launch slot (runs/pnr-full, run 10) |
| AK  | cc876b6  | all nine cases pass in the release run (section 15) |
| AL  | tree of 43c44ac | all nine cases pass with `tb/run_full.sh` (section 15) |
| AM  | tree of the header server's registered line exponent read | all nine cases pass with `tb/run_full.sh`, the latencies of runs AK and AL (section 15) |
| AN  | d82725d  | all nine cases pass in the release run (runs/pnr-full, run 16), the latencies of runs AK and AL |
| AO  | 31e64cd  | all nine cases pass in the release run (runs/pnr-full, run 23), the latencies of runs AK and AL (section 16) |
| AP  | worktree of 05e08ba (design sources of d0b63b0) | all nine cases pass with `make full`, 480.08 to 491.81 us (section 16) |
| AQ  | 7a711f9 (design sources of d0b63b0) | all nine cases pass in the release run (runs/pnr-full, run 25), the latencies of run AP (section 17) |
| AR  | worktree of 9bca68c | all nine cases pass with `make full`, every report line as in AQ (section 17) |
| AS  | worktree of 2c02b38 | all nine cases pass with `make full`, every report line as in AQ (section 17) |
| AT  | 54fbb5f | all nine cases pass in the release run (runs/pnr-full, run 29), every report line as in AQ (section 18) |
| AU  | 9f43005 | all nine cases pass in the release run (runs/pnr-full, run 30), every report line as in AQ (section 18) |
| AV  | 2fcd5dc | all nine cases pass in the release run (runs/pnr-full, run 31), every report line as in AQ (section 18) |
| AW  | d1b6411 (design sources of 2fcd5dc) | all nine cases pass in the release run (runs/pnr-full, run 33), 21.1 min; the latencies are those of AQ (480.08 to 491.81 us, the random set at 482.61 us nominal and 480.08 us at 5 ns lane skew), and the other report lines were not compared, because AQ's logs are not on the machine that ran it |
| AX  | 11a4010 | `make full` on a clone: all nine cases pass, every `[full]` report line the same as in AW (compared with diff), 11.8 min |
| AY  | 756ab8e | all nine cases pass in release run 35 (runs/pnr-full), every `[full]` line the same as in AX but the vectors path (compared with diff), 16.7 min |
| AZ  | 756ab8e | `tb/run_full.sh --planted`: FAIL, four of the eight planted runs not caught (section 19), 15.0 min |
| BA  | c625c6b's testbench on the RTL of 756ab8e | `tb/run_full.sh --planted`: every planted fault caught, 7.2 min; `tb/run_full.sh`: all nine cases pass, every `[full]` line the same as before the testbench change, 9.1 min |
| BB  | e0ecea1 (half-word CRC steps, one offer multiplexer) | `make full`: all nine cases pass, every `[full]` line the same as in AY but the vectors path |
| BC  | c625c6b (design sources of e0ecea1) | all nine cases pass in release run 36 (runs/pnr-full), every `[full]` line the same as in AY but the vectors path (compared with diff), 13.5 min |
| BD  | f056e10 (design sources of e0ecea1) | all nine cases pass in release run 37 (runs/pnr-full), every `[full]` line the same as in BC but the vectors path (compared with diff), 14.3 min |
| BE  | start-register variant of 4b86475 (runs/pnr-full, start-registers.patch) | all nine cases pass in release run 38 (runs/pnr-full), potential and every frame exact; the start pulse reaches the core a cycle later, which moves every case's latency: 480.27 to 488.40 us against 480.08 to 491.81 us, the random set at 481.55 us nominal and 483.81 us at 5 ns lane skew, no lost launch slot, writer FIFO peaks of 2 to 5 words, 23.8 min beside three release runs |
| BF  | 603c943 | `tb/run_full.sh`: all nine cases pass with the latency bars in force (600 us and 72,000 core_clk cycles), 480.08 to 491.81 us and 57,603 to 59,011 cycles, 9.3 min with the build; `tb/run_full.sh --planted --only planted-slow`: both bars reported at 736.99 us and 88,432 cycles, and the run fails (section 20) |
| BG  | 1a4b9c3 | `tb/run_full.sh` on the port and sequencer fixes (epoch count per frame, stale replay plan, failed-check countdown, settle and drain rules, unload counter, EPOCH_HIGH copy) before the particle-bus pin change: all nine cases pass, every latency and LATENCY figure as in BF, 16,384-word unloads first response in cycle 18 or 19, last in cycle 22,766 to 23,421 (section 21) |
| BH  | ffc924e | all nine cases pass in the full step of release run 42 (runs/pnr-full, stopped later), with every particle-bus register in its pin's I/O logic and the responses a cycle later: 479.21 to 488.81 us, 16,384-word unloads first response in cycle 19 or 20, last in cycle 22,767 to 23,422 (section 22), 10.8 min |
| BI  | eb7415e (design sources of ffc924e) | all nine cases pass in release run 44 (runs/pnr-full), every latency as in BH, 11.4 min |
| BJ  | 9217988 | all nine cases pass in release run 45 (runs/pnr-full), every `[full]` line the same as in BI (compared with diff): the sequencer's registered link_up and the xy engines' registered launch decode move no figure, 22.0 min beside three release runs |
| BK  | a1b5d70 (design sources of 9217988) | all nine cases pass in release run 46 (runs/pnr-full), every `[full]` line the same as in BI (compared with diff), 22.4 min beside three release runs |
| BL  | start-register variant on 9217988 (release run 48, not on main) | all nine cases pass, potential and every frame exact; the later start moves the latencies to 478.66 to 489.72 us and LATENCY to 57,431 to 58,759 cycles, 13.8 min |
| BM  | a194c65 (bus-reset pin release, flash close SCLK) | all nine cases pass in release run 49 (runs/pnr-full), every `[full]` line the same as in BK (compared with diff), 18.1 min beside a second release run and a gate-level timestep |
| BN  | 3020a49 (a194c65 with seed 1 committed, a branch not on main) | all nine cases pass in release run 50 (runs/pnr-full), every `[full]` line the same as in BK (compared with diff), 17.3 min |

## 2. Cases of Runs F, H and U

Every timestep that ran to its end matched the model in all 16,384
potential words and in every own and transit frame, and every z engine
started a waiting column 128 cycles after its previous start. No writer FIFO
was pushed while full. The figures of each timestep are listed below.

| Case        | Step | Node | Skew | Latency   | LATENCY register | Framing overhead | First frame, ports 0 to 3     |
|-------------|------|------|------|-----------|------------------|------------------|-------------------------------|
| random-0    | ts0  | 5    | 0    | 467.08 us | 56,044 cycles    | 1.1684           | 38.90, 39.54, 40.62, 40.18 us |
| random-5    | ts0  | 5    | 5 ns | 464.01 us | 55,676 cycles    | 1.1681           | 39.06, 39.70, 40.76, 40.34 us |
| clustered-0 | ts0  | 10   | 0    | 463.35 us | 55,596 cycles    | 1.1680           | 38.90, 39.54, 40.62, 40.18 us |
| clustered-0 | ts1  | 10   | 0    | 466.14 us | 55,931 cycles    | 1.1680           | 39.03, 39.67, 40.73, 40.33 us |
| clustered-5 | ts0  | 10   | 5 ns | 464.55 us | 55,740 cycles    | 1.1692           | 39.06, 39.70, 40.76, 40.34 us |
| clustered-5 | ts1  | 10   | 5 ns | 461.87 us | 55,419 cycles    | 1.1669           | 39.05, 39.69, 40.75, 40.37 us |
| fault-clock | ts1  | 5    | 0    | 462.07 us | 55,442 cycles    | 1.1661           | 39.24, 39.86, 40.98, 40.56 us |
| fault-crc   | ts1  | 10   | 5 ns | 463.80 us | 55,650 cycles    | 1.1695           | 39.38, 40.04, 41.14, 40.66 us |

The worst latency is 467.08 us, 133 us inside the 600 us of Requirement 1.
The clustered set, whose cluster width of one cell stresses the exponent
alignment, is as fast as the random set, and the 5 ns lane skew delays the
first frames by about 0.15 us. The writer FIFO peaks over each whole run are
listed below.

| Case        | Column store, writers 0 to 4 | Plane store, writers 0 to 4 |
|-------------|------------------------------|-----------------------------|
| random-0    | 5, 6, 7, 3, 7                | 2, 2, 3, 2, 6               |
| random-5    | 8, 6, 7, 2, 10               | 2, 5, 4, 3, 4               |
| clustered-0 | 5, 7, 8, 4, 10               | 3, 3, 4, 3, 6               |
| clustered-5 | 3, 10, 11, 2, 10             | 3, 3, 4, 3, 5               |
| fault-clock | 5, 9, 7, 6, 8                | 3, 2, 2, 2, 6               |
| fault-crc   | 5, 10, 8, 5, 9               | 2, 3, 4, 3, 5               |

Both faults were flagged well inside the 20 us of Requirement 3, and the
abort frame of the epoch reached each of the three other neighbors within
20 us. The node core was back in READY 36 to 38 us after the fault (run H),
and it took the next start 208.9 us after the fault, after the reload over
the particle bus and with no register access. The start time is set by the
testbench (164 us of reload, then 25 us after every link is up). The READY
time is short because the modeled neighbor aligns in a few words instead of
sweeping its delay taps, so only the DUT's own training and the 20 us
settle of the Torus Link Protocol, section 7.2, are in it.

| Case        | Fault                                            | Flag    | READY   | Next start accepted |
|-------------|--------------------------------------------------|---------|---------|---------------------|
| fault-clock | port 1 forwarded clock held low 1.5 us, at 50 us | 0.89 us | 35.6 us | 208.9 us            |
| fault-crc   | three frames with a bad CRC on port 2, at 50 us  | 1.99 us | 37.7 us | 208.9 us            |

In the clustered cases the four table words written 100 us into ts0 were
refused and counted in TABLE_REFUSED [15:0] (0 to 4), TABLE_ADDRESS moved
from 0x41 to 0x45, and both timesteps were exact, so the table was left
alone. The start without reload after ts0 was refused (START_REFUSED 0 to
1) with pb_done held high and pb_abort low, ABORTS unchanged, EPOCH_LOW
advanced to 2, and an abort frame of epoch 2 on every port. ts1 then ran as
epoch 3.

```
[full] ts0 table write during busy (STATUS 000000f1): TABLE_REFUSED 00000000 to 00000004
[full] ts0 TABLE_WRITES 16 after the refused words, 12 before
[full] start without reload: START_REFUSED 0 to 1
[full] ts1 potential: 0 of 16384 words differ from the model
[full] ts0: flagged 0.89 us after the fault
[full] ts0: node core READY 35.6 us after the fault
[full] ts1: start accepted 208.9 us after the fault
```

The framing overhead now counts the trailing idle word of every data and
link frame, as its definition says, and ends when every frame of the
timestep has reached its modeled destination. The link endpoint of runs A to
E counted 35 words for a data frame and 3 for a control frame, without the
idle word, and the figure of runs A to D ran on through the 164 us unload,
whose idle links send a control frame every 64 words. The two errors nearly
cancelled. Run D also read EPOCH_LOW before the unload, which is why its
figure is above run C's. The random case at nominal skew is listed below for
each step.

| Figure (random-0)              | Run C    | Run D    | Run E (window) | Run F (window and idle words) |
|--------------------------------|----------|----------|----------------|-------------------------------|
| Latency                        | 467.08 us | 467.08 us | 467.08 us     | 467.08 us                     |
| Framing overhead               | 1.1645   | 1.1653   | 1.1276         | 1.1684                        |
| Data frame words, port 0       | not kept | 17,920   | 17,920         | 18,432                        |
| Link frame words, port 0       | not kept | 1,238    | 618            | 802                           |

The first-frame times and writer FIFO peaks of run F equal those of run C.
The control and epoch frames that a port sends during a timestep (Torus
Link Protocol, section 4.4) put the figure of 1.1684 3.9% above the floor of
1.125.

## 3. Misses

1. TABLE_WRITES counts refused words (clustered-0 and clustered-5). The
   External Interface Datasheet, section 6, counts in TABLE_WRITES a word
   taken by the node core, and the node core refused all four words, yet
   TABLE_WRITES rose from 12 to 16. host_regs counts every word that enters
   the crossing. The register map's wording (table words passed to the node
   core) admits either reading, so the datasheet or the RTL must change.

   ```
   [full] ERROR 501308.0 ns ts0: TABLE_WRITES rose by 4 for words the node core refused
   ```

2. A ctrl_clk reset alone takes every link down (ctrl-reset). The Torus Link
   Protocol, section 9.1, keeps the links up through a reset of ctrl_clk
   alone. gorget_top holds rx_rst_req of every port high while ctrl_rst is
   high, so a 1 us reset at 60 us retrained all four links and flagged the
   timestep. The rest of the round passed: the NODE_ID write whose CS_n
   reached the synchronizer output in the first cycle after the reset was
   taken, and TABLE_ADDRESS read its reset value. In round 2 at 150 us,
   after the flag, the write of TABLE_ADDRESS cut by the reset was ignored,
   NODE_ID read 0, and CONTROL read 0 after it had requested the bus soft
   reset (run T). The planted-ctrl run of run S keeps the same register
   traffic and timing without the reset, and there no link retrained and
   the timestep was exact, so the retraining comes from the reset alone.
   No pin or register can assert ctrl_rst alone in the
   RTL (ctrl_reset has no soft request and follows reset_n and the core PLL
   lock), so the testbench forces the net, and the miss cannot occur on a
   board until such a reset exists.

   ```
   [full] ERROR 458225.0 ns ts0: link on port 0 retrained 1 times after a ctrl_clk reset
   [full] ERROR 458225.0 ns ts0: timestep flagged after a ctrl_clk reset
   [full] ERROR 533658.0 ns ts0: no done within 1200 us (pb_abort 1)
   ```

In run D the first-cycle write of round 1 was lost. Verilator keeps a
released variable at its forced value until its driver next writes it, and
reset_gen writes ctrl_rst on the next ctrl_clk edge, so the reset ended one
cycle late and the frame's CS_n was low in the last reset cycle, which the
slave ignores by design. The testbench now forces the net low before
releasing it. The check thus failed once on a reset one cycle too long, as
the host testbench's planted early CS_n does.

A transit frame of the given-up epoch left the DUT 40 us into ts1 of
fault-clock (exchange 1, node 4 to node 10, epoch byte 1), about 620 us
after the abort, and the neighbor on port 0 dropped it by its epoch byte.
The Torus Link Protocol, section 7.3, expects such drops, so the testbench
prints them after a fault without failing. The node core's rule that
transit of an aborted epoch is dropped suggests the frame waited in a queue
that the drained condition does not cover. The cause was not traced in
these runs. Section 12.1 traces it and records the fix.

```
[full] 670500.0 ns port 0: neighbor dropped data frame H0 14a01f200 (epoch byte 1, neighbor at 2)
```

## 4. Planted Faults of Runs Q, R and S

Runs Q, R and S ran the planted cases of ``tb/run_full.sh --planted``, three
in Q and R and five in S. Each planted run must report its faults and fail.
The faults and the checks that reported them in run S are listed below.

| Planted run     | Fault                                                           | Reported by |
|-----------------|-----------------------------------------------------------------|-------------|
| planted-frames  | expected potential word, exchange-1 point, transit out port     | potential, own frame and transit checks |
| planted-table   | the four table words written before the start, while idle       | TABLE_REFUSED check, and 15 of node 10's exchange-2 frames |
| planted-fault   | fault case with no fault injected                               | flag check  |
| planted-refused | charges reloaded before the start that must be refused          | START_REFUSED, pb_abort and ABORTS checks |
| planted-ctrl    | ctrl-reset case with the force left out                         | TABLE_ADDRESS (both rounds), NODE_ID and CONTROL checks |

In run Q the planted-table run also expected the potential to differ, and it
did not. The four words change the influence of column (40, 1), whose share
of node 10's own planes rounds away, while the 15 exchange-2 frames that
carry the column to the other nodes all changed. The runner now requires
those frame errors. The node's own potential is therefore a weak check of
the table at high-frequency columns, and the exchange-2 frame check is the
one that shows the refused words left the table alone. In run Q the
planted-fault run also went on to a recovery from the fault that never
happened and reported a refused start, because the testbench's abort of the
finished epoch reached the node during the reload. A fault case now ends
when the flag is missing.

```
[full] ERROR 1207070.0 ns START_REFUSED 0 after a start without reload
[full] ERROR 536858.0 ns ts0: CONTROL 00000002 after a ctrl_clk reset, soft reset requests must fall
[full] ERROR 838740.0 ns ts0: not flagged after the none fault on port 1 (pb_done 1)
[full] ERROR 398058.0 ns ts0: TABLE_REFUSED [15:0] rose by 0 for four words written while busy
[full] ERROR 507680.0 ns port 2: exchange-2 frame 10->6 addr a00 exponent -33, model -32
[full] ERROR ts0 plane 1 address 37: unloaded 007e639e9, model 007e639e8
run_full: every planted fault caught
```

## 5. Results of Run B

The figures below are from build/tb/full/skew0.log and skew5.log. Latency is
measured at the pins from the rising edge of start_in to pb_done, and the
LATENCY register agrees with it to 0.05 us.

| Figure                                           | Nominal skew      | 5 ns lane skew    |
|--------------------------------------------------|-------------------|-------------------|
| Latency, start to done                           | 522.54 us         | 525.34 us         |
| LATENCY register                                 | 62,699 cycles     | 63,035 cycles     |
| Potential words differing from the model         | 0 of 16,384       | 0 of 16,384       |
| Own frames differing or misrouted                | 0 of 960          | 0 of 960          |
| Transit frames differing or misrouted            | 0 of 1,088        | 0 of 1,088        |
| First data frame, ports 0 to 3                   | 38.88, 39.50, 40.70, 40.12 us | 39.02, 39.66, 40.90, 40.34 us |
| Framing overhead, words per point word           | 1.147             | 1.149             |
| Longest z engine start interval with a column waiting | 129 cycles   | 128 cycles        |
| z engine col_start to col_done latency           | 592 to 713 cycles | 601 to 720 cycles |
| Writer FIFO peak, column store (writers 0 to 4)  | 2, 8, 5, 2, 9     | 3, 9, 2, 2, 8     |
| Writer FIFO peak, plane store (writers 0 to 4)   | 3, 3, 2, 2, 6     | 3, 2, 2, 2, 6     |

The framing figures of this section undercount the idle words and run on
through the unload (section 2), so they cannot be compared with those of run F.
The latency meets the 600 us of Requirement 1 at both skews, with 75 us to
spare at 5 ns. The 5 ns skew costs 2.8 us, mostly in the exchange. The first
frame on every link leaves within 1.9 us of the others, 4.8 to 6.8 us after
the 34.1 us row pass, so all four links start early as design review R9
requires. No writer FIFO was pushed while full.

The framing overhead of 1.147 words per point word exceeds the floor of 36
words per 32 points (1.125) by the control and epoch frames. The Torus Link
Protocol, section 4.4, has a port send an epoch frame every 64 words while
node_ready is low, which is the case during RUN as well as RECOVER.

## 6. Departures Found in Runs A and B

1. z engine start interval (run B, nominal skew). Every z engine once
   started a column 129 core_clk cycles after its previous start although a
   complete column had waited since that start. The engine's rate is one
   column per 128 cycles (Reciprocal-Space FFT Node Architecture, section 3),
   so the engine lost a cycle while work waited, and the testbench counts
   that as a stall (design review R5). At 5 ns skew the interval stayed at
   128. Run A had 128 at both skews.
2. Idle word in training (runs A, B). Every port sends one idle word
   (36'h8_0001_5A5A) about 0.6 us after reset_n rises, while it trains. The
   Torus Link Protocol, section 3.1, allows only training words then. A
   partner that took this word as the sign that the node came up would come
   up alone, which the first version of the link endpoint did until it
   applied the rule of section 3.3 (an idle word counts only after P = 2).
3. Exchange-2 frames (run A only). Every exchange-2 frame that node 5 sent
   carried a frame exponent one below the model's and other points. The first
   was the frame to node 9, address 0x500, on port 1 at 496.12 us: H0 exponent
   -28 against -27, point 0 0xf264e5846 against 0x0a56311ea. The model's
   exponent is the largest column exponent of kx 20, ky 0 to 7 (-28, -27, -28,
   -28, -28, -28, -29, -29). The exchange-1 frames, the transit frames and
   node 5's own potential matched. Run B, after the router's coordinate
   arithmetic was rewritten in e3b70a7, has no such difference.

## 7. Planted Faults of Run P

Run P changed three of the model's files of node 5 and required each check
to report its fault, and nothing else of the kind. The lines reported are
below.

```
[full] ERROR 410560.0 ns port 0: exchange-1 frame 5->6 addr 180 point 2 is d627fd9b3, model d627fd9b2
[full] ERROR 423420.0 ns transit 0->9 addr 240 left on port 1, model port 2
[full] ERROR plane 1 address 37: unloaded 007e639e9, model 007e639e8
[full] potential: 1 of 16384 words differ from the model
```

## 8. Aborted Start After the Failed-Check Burst (Runs V and W)

On the RTL of 1995bfa (tree e7719a5) the failed-check burst was handled as before. Port 2
tripped and trained at once, the neighbor saw its training words 2.7 us after
the fault (at 427.36 us of simulated time), the link was up again at
463.39 us, and the node core was back in READY 38.7 us after the fault. The
next start was then flagged within 0.1 us.

The testbench holds the neighbors not ready through the recovery, so each
repeats the abort frame of epoch 1 every 64 words until it is released at the
next start pulse. One such frame reached port 1 in the cycle that took the
start pulse. The port registers abort_in against the epoch of that cycle,
which was still 1, and the pulse met the sequencer in its new START state,
where run_fault took it as an abort of epoch 2. The one-cycle window was
present in ad14c28 as well, where the first RUN cycle took abort_in (read
from the source, not simulated), and run U did not land in it.

The sequencer now ignores abort_in in START (Node Core Datasheet, section 6).
An abort of the new epoch needs at least one hop and reaches the node in RUN.
Lines of the run V trace (a monitor of node_core added to a copy of the
testbench, cut after the epoch) and the outcome of runs V and W are listed
below. seq 0, 3 and 2 are READY, START and RECOVER.

```
[dbg] 633.560 us seq 0 start 1 adopt 0 ldown 0000 abin 0000 lup 1111 epoch 1
[dbg] 633.568 us seq 3 start 0 adopt 0 ldown 0000 abin 0010 lup 1111 epoch 2
[dbg] 633.577 us seq 2 start 0 adopt 0 ldown 0000 abin 0000 lup 1111 epoch 2
[full] ERROR 633610.0 ns ts1: no done within 1200 us (pb_abort 1)
```

| fault-crc              | Run V (e7719a5)          | Run W (6732dd9)     |
|------------------------|--------------------------|---------------------|
| Flag after the fault   | 2.00 us                  | 2.00 us             |
| READY after the fault  | 38.7 us                  | 38.7 us             |
| Next start accepted    | 208.9 us                 | 208.9 us            |
| ts1                    | flagged at its start     | 461.73 us, exact    |
| z start interval       | not reached              | 129 cycles (miss)   |

The latencies of run W are 462.88 us (random-0), 460.35 us (random-5),
462.88 and 461.41 us (clustered-0), 461.95 and 461.95 us (clustered-5),
460.53 us (fault-clock, ts1) and 461.73 us (fault-crc, ts1). Each other case
passes, with every z engine at 128 cycles.

Run W still fails fault-crc on the z engine check. In ts1 every z engine once
started a column 129 cycles after its previous start while a complete column
waited. The potential and every frame match the model, and the latency is
not affected. A second monitor showed each engine still holding its previous
column for launch at cycle 128 (one column reserved, no write-back wait since
that start). The z engine launches a column only at one phase of its
128-cycle schedule, so a column taken in the launch cycle itself waits 128
cycles and the next start comes at 129. This is the departure of section 6,
item 1. It lies in the z engine's schedule and the testbench's check, neither
of which run W changed, and the change above acts only on an abort in
START. That the column before was the first after an idle engine was
inferred from the schedule and not traced.

The machine test of the node core (machine16_stale_abort) puts an abort of
the old epoch into the start cycle. It fails on the sequencer of 1995bfa, where
all four nodes aborted the timestep, and passes on 6732dd9.

On 6732dd9, tests/core/run.sh (without FULL=1), tests/link/run.sh,
tb/run_reduced.sh and make lint passed. The planted cases of
tb/run_full.sh, the gate-level run and place and route were not run.

## 9. Not Run or Not Checked

- Two charge sets were run, random (seed 5, and seed 7924 as ts1 of the
  fault cases) and clustered (seeds 1 and 7920). The single-cell, plane and
  layered sets were not run at full size.
- Two nodes were run, 5 and 10. The other parities of column and row (for
  example nodes 4 and 6) were not.
- The fault cases flag ts0 and run ts1, so ts0 has no latency. The restart
  time of 208.9 us is fixed by the testbench's reload and wait, and the
  READY time comes from a hierarchical read of node_core, which the gate
  build cannot make. A link that stays down, so that the port is given up
  after 1 ms, was not run at full size in these runs (section 12.2 runs it).
- Only a reset of ctrl_clk alone was run at full size. The core, bus and
  port resets are tested in the reduced machine only (Top-Level
  Testbenches, section 3.2). The ctrl_clk reset is forced on the net,
  because the RTL has no way to assert it alone.
- After the ctrl_clk reset flagged the timestep, recovery and a following
  timestep were not run in that case (section 12.4 adds a following
  timestep).
- The modeled neighbors have no credits, control frames or errors among
  themselves (Top-Level Testbenches, section 2.3), so only the DUT's own
  figures are measurements.
- The influence table went in through the node core's table port after 12
  words over QSPI. The four refused words are the only QSPI table writes
  made during a timestep.
- The checks of the flag and restart bounds (20 us, 2 ms), of the abort
  frames reaching the neighbors, of READY, of the TABLE_ADDRESS advance and
  of EPOCH_LOW have not been seen to fail, because no planted run breaks them.
- The gate-level smoke run (tb/run_gate.sh) was not made in runs D to T.
  The testbench was linted with GATE defined against the RTL top level only.

## 10. Lost Launch Slots in Place of the Start Interval (Run X)

A z engine holds one column for launch and launches at one phase of every
128 cycles. When a column is taken in the launch cycle itself, it waits the
whole 128 cycles, and the next column, which is already complete, can be
taken only after that launch, 129 cycles after the previous start. No launch
slot is lost, so the engine keeps its rated rate. The check of design review
R5 now counts launch slots that pass with the engine empty while the core has
held a complete column for it over the two cycles before, and the start
interval is printed for the record only (Top-Level Testbenches, section 4).

Run X (tree c60dc7a with the new check) ran fault-crc, random-0 and
clustered-5. All three pass with no lost slot, while fault-crc still shows
the start interval of 129 cycles:

```
[full] z engine 0: 64 columns, latency 564 to 698 cycles, write-back waits 572 cycles, longest start interval with a column waiting 129 cycles, lost launch slots 0
fault-crc: PASS
```

The new planted case holds z engine 0 not ready for 400 cycles in the column
pass (planted-zhold), and the check reports it:

```
planted-zhold: caught lost launch slots
```

## 11. All Cases at 5184a12 (Run Y)

Run Y ran `tb/run_full.sh` and `tb/run_full.sh --planted` at 5184a12, the
RTL of c60dc7a with the check of section 10. All seven cases pass and every
planted fault of the six planted runs is caught. The latencies equal those of
run W: 462.88 us (random-0), 460.35 us (random-5), 462.88 and 461.41 us
(clustered-0), 461.95 and 461.95 us (clustered-5), 460.53 us (fault-clock,
ts1) and 461.73 us (fault-crc, ts1). The framing overhead of the random set
is 1.169 words per point word, no z engine lost a launch slot, and the start
interval reached 129 cycles in fault-crc only.

```
ctrl-reset: PASS
run_full: PASS
planted-zhold: caught lost launch slots
run_full: every planted fault caught
```

The release run of a clean checkout of c60dc7a, whose testbench still had
the start-interval check, failed fault-crc on it (129 cycles on all four
engines) and passed the other six cases.

## 12. Late Transit Frame, a Link That Stays Down and Port Training (Runs Z to AE)

### 12.1 Transit frame of an aborted epoch

Run Z rebuilt the tree of run H (6c79a9b, RTL of ad14c28) with the
late-frame check of section 12.4 and a monitor of the node core, and
fault-clock repeated the drop of section 3 exactly. From the abort at 423 us
until 40 us into ts1, the transmit multiplexer of port 0 was bound to its
injector (tx_busy high, source 4) while the injector offered no word, and
transit path 3 held the frame from node 4 to node 10 with its request for
port 0. The multiplexer of port 2 was bound in the same way.

The multiplexer binds to an injector when the injector offers the first word
of a frame, and that word leaves a cycle later, or later still while the
port's replay buffer is full. The injector drops a frame on abort unless its
first word has left (Node Core Datasheet, section 6). An abort between the
two leaves the port bound to an idle injector, which only the last word of
the injector's next frame releases, and that frame is the first of the next
timestep. Every transit frame for the port waits in its receive path until
then. The drained condition covers the injectors and the replay buffers but
not the multiplexers, so the node reported READY and took the next start.
The node core of 1136b29 keeps both rules (tx_from and the injector's
flush_due), so the fault was still present there. Runs of fault-clock on
1136b29 with the fault at 49.9 to 51.25 us, in steps of 0.25 us, did not
land in the window.

The fix (a5d629e) releases the multiplexer once its injector is idle, so
the transit frames of the aborted epoch leave during RECOVER, where the
neighbors drop them as aborted. Run AB made the same change in the tree of
run Z (tx_busy cleared while tx_source is 4 and inject_idle is high).

| fault-clock on 6c79a9b           | Run Z                        | Run AB (multiplexer released) |
|----------------------------------|------------------------------|-------------------------------|
| Flag after the fault             | 0.89 us                      | 0.89 us                       |
| READY after the fault            | 35.6 us                      | 35.6 us                       |
| Frames of epoch 1 leaving in ts1 | 1, 39.26 us after the start  | 0                             |
| Result                           | FAIL, late-frame check       | PASS                          |

```
[full] 670500.0 ns port 0: neighbor dropped data frame H0 14a01f200 (epoch byte 1, neighbor at 2)
[full] ERROR 670500.0 ns port 0: frame H0 14a01f200 of epoch byte 1 left the node 39.26 us after the start of epoch 2
```

The planted run planted-late forces tx_from of port 0 to its injector from
the first idle cycle after the fault until 40 us into ts1, on the fixed RTL,
and the same frame leaves late:

```
[full] ERROR 673320.0 ns port 0: frame H0 14a01f200 of epoch byte 1 left the node 41.08 us after the start of epoch 2
planted-late: caught frame of the ended epoch
```

### 12.2 A link that stays down

In link-down the forwarded clock of port 1 stops 50 us into ts0 and returns
1,750 us later. The charges are loaded before each of three start pulses,
406, 1,206 and 1,606 us after the fault, and after the clock returns the
node recovers and runs ts1. Run AA, on the RTL of 1136b29, found two faults.

1. Start in RECOVER. The host side takes a start while the core is not busy
   and the charges are loaded, and clears pb_abort. The node core refused
   the start in RECOVER and raised nothing, so pb_abort stayed low and
   pb_done never rose, and a host would have waited for ever. The fix (d566afa) pulses
   aborted for a start in RECOVER with charges_valid high, a cycle after the
   host side took it. ABORTS counts that start.
2. Link up without a receive clock. 656 us after the fault, at the third
   restart of training (218 us each), link_up of port 1 rose for a few
   microseconds while its clock was stopped. The receive side's echo of the
   two-bit realign count was frozen with the clock, and the count wrapped
   onto it at the fourth training entry, so the stale facts of the old link
   counted as current. The node left RECOVER in that window, and the give-up
   count of 1 ms restarted, so the third pulse met the node in RECOVER again.
   Port 1 also sent an idle word to its training neighbor. A second run of
   the same RTL with a monitor of the sequencer showed link_up, the give-up
   count falling from 78,419 to 11 and the node entering READY at 1,082 us.
   The fix (7e06072) keeps the receive facts stale while clock_bad is high.

| link-down                                      | Run AA (1136b29)                   | Run AC (01f62a3)          |
|------------------------------------------------|------------------------------------|---------------------------|
| Flag after the fault                           | 0.90 us                            | 0.90 us                   |
| Start at 406 us, node in RECOVER               | pb_abort fell and stayed low       | pb_abort held high        |
| Start at 1,206 us                              | READY, pb_abort high after 0.06 us | the same                  |
| Start at 1,606 us                              | RECOVER, pb_abort fell, stayed low | READY, high after 0.06 us |
| Neighbor on port 1 up after the clock returned | 37.2 us                            | 37.2 us                   |
| Port 1 up at the DUT, READY with every port up | not measured                       | 37.3 us                   |
| Idle words from port 1 in training             | 1                                  | 0                         |
| ts1                                            | exact, 461.40 us                   | exact, 461.40 us          |

```
[full] ERROR 852060.0 ns down start 0: not flagged within 20 us with port 1 down (pb_abort 0, pb_done seen 0)
[full] down start 2 at 1606.4 us after the fault, node core state 2: pb_abort 0 (fell and stayed low), pb_done 0
```

In run AC every pulse moved EPOCH_LOW and START_REFUSED by one and ABORTS
by one, STATUS showed port 1 down, and an abort frame of each new epoch
reached the three other neighbors. The next start came 188.9 us after the
clock returned, which the testbench sets (164 us of reload and 25 us).

### 12.3 Neighbors that train like the port

With `+port_training` each link endpoint follows the alignment of the Torus
Link Protocol, section 3. Each lane sweeps 128 taps of 25 ps, waits 8
rx_clk cycles a tap and makes up to two checks of 24 cycles. A tap passes
when the lane repeats every 12 bits and the tap's own delay would sample at
least 0.2 UI from a data edge, which is an assumed eye. The lane then takes
two cycles a tap to centre and 32 to slip, a run under 16 taps restarts the
sweep, no partner state is taken in the first 4,096 rx_clk cycles of an
attempt, and a word boundary lost in training restarts the sweep. The
restart after 32,768 tx_clk cycles was already modeled. link-down and
fault-train use it, and the other cases keep the quick endpoint.

In fault-train the forwarded clock of port 2 into node 10 stops for 1.5 us
at 5 ns lane skew. The figures of the fault cases in run AC are listed
below, measured from the fault, or from the clock's return in link-down.

| Case        | Neighbor training | Flag    | Neighbor up | Port up at the DUT | READY, every port up | Next start |
|-------------|-------------------|---------|-------------|--------------------|----------------------|------------|
| fault-clock | quick             | 1.90 us | 36.4 us     | 36.4 us            | 36.4 us              | 208.9 us   |
| fault-crc   | quick             | 2.00 us | 38.7 us     | 38.7 us            | 38.7 us              | 208.9 us   |
| fault-train | port sweep        | 1.90 us | 40.2 us     | 40.3 us            | 40.3 us              | 208.9 us   |
| link-down   | port sweep        | 0.90 us | 37.2 us     | 37.3 us            | 37.3 us              | 188.9 us   |

Every time is far inside the 2 ms of Requirement 3. The first sweep of every
neighbor found an eye of at least 16 taps, so each figure holds one
alignment. The bound of about 300 us in the Torus Link Protocol, section
7.4, assumes one failed attempt and the 218 us restart, which no run here
made. In link-down the neighbor on port 1 began ten sweeps while the clock
was stopped, because its own training restarts every 218 us.

### 12.4 All cases at 01f62a3 (Runs AC and AD)

Run AC ran `tb/run_full.sh` at 01f62a3, nine cases in 9.4 minutes with the
build on a machine under a load of about 18. ctrl-reset now runs two
timesteps, so the node goes on after the three control-domain resets of ts0
(NODE_ID is written again after each) to an exact ts1. Every timestep that
ran to its end matched the model in every potential word and every own and
transit frame, no z engine lost a launch slot, and no frame of an ended
epoch left after a start.

| Case        | Latency ts0 | Latency ts1 | Framing overhead (last step) |
|-------------|-------------|-------------|------------------------------|
| random-0    | 462.88 us   |             | 1.1692                       |
| random-5    | 460.35 us   |             | 1.1668                       |
| clustered-0 | 462.88 us   | 461.41 us   | 1.1671                       |
| clustered-5 | 461.95 us   | 461.95 us   | 1.1674                       |
| fault-clock | flagged     | 460.53 us   | 1.1664                       |
| fault-crc   | flagged     | 461.73 us   | 1.1661                       |
| ctrl-reset  | 462.88 us   | 462.08 us   | 1.1678                       |
| link-down   | flagged     | 461.40 us   | 1.1657                       |
| fault-train | flagged     | 462.93 us   | 1.1677                       |

Run AD ran `tb/run_full.sh --planted` at 01f62a3, and each of the seven
planted runs reported its faults and failed. Run AE added planted-quiet,
which holds the node core's aborted low for 1 us from the first start of
link-down, as the RTL of run AA did, and the flag check reported it. Run AF
repeated both commands at b45365e, and every case, figure and planted
report was as in runs AC, AD and AE.

```
[full] ERROR 849060.0 ns down start 0: not flagged within 20 us with port 1 down (pb_abort 0, pb_done seen 0)
planted-quiet: caught start in RECOVER not flagged
```

The checks added are listed below.

| Check                  | Rule                                                                                 |
|------------------------|--------------------------------------------------------------------------------------|
| Late frame             | no data frame of an ended epoch begins to leave the DUT after the next start pulse, in any case, faults included |
| Start with a link down | pb_abort high 20 us after the pulse and pb_done never high, EPOCH_LOW equal to the pulses so far, STATUS showing the port down, an abort of the new epoch on every up port |
| Recovery               | the node core in READY with every port up within 2 ms of the fault, or of the link's return, and the next start accepted within 2 ms |

### 12.5 Not run or not checked

- The late-frame fault was seen on the RTL of ad14c28 only. On 1136b29 it
  was reasoned from the source and shown with a forced binding, and no
  natural stimulus was found that lands in the window.
- No planted run breaks the 2 ms recovery check, the EPOCH_LOW and STATUS
  checks of a start with a link down, or the abort of each such start on
  the up ports.
- The assumed eye of 0.6 UI decides how many taps pass. No neighbor sweep
  failed, and no run exercised a failed attempt with the 218 us restart.
- At 01f62a3, tests/core/run.sh (short form) passed every test,
  tests/link/run.sh passed with 0 failures, make lint passed, and at
  14c2e37 tb/run_reduced.sh passed in 8.5 minutes. The FULL=1 form of the
  core tests, the coverage run and place and route were not run.
- The gate-level run was not made. The testbench of this section was
  linted with GATE defined against the RTL top level only.
- The endpoint's unused entry time and a comment were removed after runs
  AC and AD, and the testbench was linted again, not run.

## 13. Restructured Core (Runs AG and AH)

The node core split left the full-size testbench probing a signal that had
moved into the transmit multiplexer unit, so `tb/run_full.sh` failed to build
on e520a64 and f5d5487. efe9c01 points the probe at the unit. Run AG ran
random-0 on efe9c01 and then the other eight cases, which took 7.4 minutes
beside other work, and run AH ran all nine
in the release run of a clean checkout of def21da (`make release`, step
full, 11.0 minutes). Every case passed in both, with the potential and every
sent and transit frame equal to the model. The latencies are listed below.

| Case | Run AG (us) | Run AH (us) |
|------|------------:|------------:|
| random-0 | 462.88 | 483.15 |
| random-5, 5 ns skew | 463.01 | 481.68 |
| clustered-0, ts0 and ts1 | 461.81, 462.51 | 487.41, 491.85 |
| clustered-5, ts0 and ts1 | 461.95, 460.91 | 487.55, 482.24 |
| fault-clock, ts1 | 464.27 | 481.33 |
| fault-crc, ts1, 5 ns skew | 463.33 | 482.00 |
| ctrl-reset, ts0 and ts1 | 462.88, 462.65 | 483.15, 485.04 |
| link-down, ts1 | 461.60 | 483.47 |
| fault-train, ts1, 5 ns skew | 463.07 | 486.53 |

Between the two runs the ports gained the repeats of Torus Link Protocol,
section 4.4, entry 5: while node_ready is low, which includes RUN, every up
port sends an epoch frame every 64 words. The framing overhead of the random
set rose from 1.165 to 1.274 words per point word, which accounts for the
20 us. In run AH the writer FIFO peaks were at most 12 (column store) and 5
(plane store) with no overflow, no z engine lost a launch slot, and the
longest start interval with a column waiting was 128 cycles in every case.
The planted runs were not repeated on these trees.

## 14. Register Slices and the Registered Start (Runs AI and AJ)

Run AI ran the nine cases in the release run of a clean checkout of ce6c8d2
(`make release`, step full, 20.4 minutes beside place and route), where the
receive paths and transmit multiplexers pass their frames through register
slices. Run AJ ran them with `tb/run_full.sh` on the tree of 07473aa, where
host_core sends the start pulse and charges_valid from registers, so that
the start reaches the node core one cycle later; the run read the tree
before that commit was made, with the same RTL and testbenches. Every case
passed in both, with the potential and every sent and transit frame equal
to the model. The latencies are listed below.

| Case | Run AI (us) | Run AJ (us) |
|------|------------:|------------:|
| random-0 | 483.15 | 486.88 |
| random-5, 5 ns skew | 481.68 | 479.55 |
| clustered-0, ts0 and ts1 | 486.35, 490.24 | 483.68, 487.59 |
| clustered-5, ts0 and ts1, 5 ns skew | 484.35, 487.57 | 485.95, 484.91 |
| fault-clock, ts1 | 480.80 | 487.20 |
| fault-crc, ts1, 5 ns skew | 483.07 | 486.27 |
| ctrl-reset, ts0 and ts1 | 483.15, 483.97 | 486.88, 479.19 |
| link-down, ts1 | 482.40 | 480.27 |
| fault-train, ts1, 5 ns skew | 484.40 | 488.67 |

The latencies move by up to 6.4 us either way between the two runs, more
than the one cycle of the start; the cause was not traced, and every case
stays below 600 us. The writer FIFO peaks were at most 5 (column store) and 6
(plane store) in run AI and 6 and 5 in run AJ, with no overflow; no z
engine lost a launch slot, and the longest start interval with a column
waiting was 128 cycles in run AI and 130 cycles in run AJ (link-down). The
planted runs were not repeated on these trees.

## 15. Registered Alignment Input and Store Flush Copies (Runs AK and AL)

Run AK ran the nine cases in the release run of a clean checkout of cc876b6
(`make release`, step full, 21.8 minutes beside place and route), where the
xy engines choose the bank or corner-turn word into a register before the
alignment and the sequencer keeps its count limits as flags. Run AL ran them
with `tb/run_full.sh` on the tree of 43c44ac, where every writer FIFO and
store port takes the recovery flush from a register of its own, a cycle
behind RECOVER. Every case passed in both, with the potential and every
sent and transit frame equal to the model, and both runs gave the same
latencies, listed below against run AJ.

| Case | Run AJ (us) | Runs AK and AL (us) |
|------|------------:|--------------------:|
| random-0 | 486.88 | 486.88 |
| random-5, 5 ns skew | 479.55 | 479.55 |
| clustered-0, ts0 and ts1 | 483.68, 487.59 | 483.68, 487.59 |
| clustered-5, ts0 and ts1, 5 ns skew | 485.95, 484.91 | 485.95, 485.44 |
| fault-clock, ts1 | 487.20 | 487.20 |
| fault-crc, ts1, 5 ns skew | 486.27 | 486.27 |
| ctrl-reset, ts0 and ts1 | 486.88, 479.19 | 486.88, 479.19 |
| link-down, ts1 | 480.27 | 480.27 |
| fault-train, ts1, 5 ns skew | 488.67 | 488.67 |

Against run AJ only the second timestep of clustered-5 moved, by 0.53 us,
although each xy point now takes one cycle more to its core; why the other
cases kept their figures to the 10 ns was not traced. The writer FIFO peaks were at most 6 (column
store) and 5 (plane store), with no overflow, no z engine lost a launch slot,
and the longest start interval with a column waiting was 130 cycles. Run AM,
on the tree in which the header server reads each line exponent table into a
register before it chooses the plane, gave the same latencies, peaks and
intervals. The planted runs were not repeated on these trees.

## 16. Per-Bank Grants and the Readers' Flag (Runs AN to AP)

Runs AN and AO ran the nine cases in the release runs of clean checkouts of
8e3111b and 31e64cd (`make release`, step full, runs/pnr-full, runs 22 and
23; the table of section 1 also gives the label AN to the release run of
d82725d, and here it names the run of 8e3111b), where every store pop and
read grant is the deciding bank's pick
register and each bank selects its writer requests by the other banks' pick
registers, and where each column dispatcher holds its list entry in
registers. Both gave the twelve latencies of runs AK and AL to the 10 ns,
as the changes keep the cycle behaviour. Run AP ran them with `make full`
on a worktree of 05e08ba, whose design sources and testbenches are those of
d0b63b0: each bank registers its local requests as two candidates and its
readers wait on a registered flag, which can hold a reader back for a cycle
and delays a local queue's first word by one cycle. Every case passed in
all three runs, with the potential and every sent and transit frame equal
to the model.

| Case | Runs AK, AL, AN, AO (us) | Run AP (us) |
|------|-------------------------:|------------:|
| random-0 | 486.88 | 482.61 |
| random-5, 5 ns skew | 479.55 | 480.08 |
| clustered-0, ts0 and ts1 | 483.68, 487.59 | 486.88, 482.42 |
| clustered-5, ts0 and ts1, 5 ns skew | 485.95, 485.44 | 491.81, 488.68 |
| fault-clock, ts1 | 487.20 | 483.47 |
| fault-crc, ts1, 5 ns skew | 486.27 | 485.73 |
| ctrl-reset, ts0 and ts1 | 486.88, 479.19 | 482.61, 481.88 |
| link-down, ts1 | 480.27 | 480.27 |
| fault-train, ts1, 5 ns skew | 488.67 | 490.27 |

In run AP the writer FIFO peaks were at most 5 (column store) and 6 (plane
store), with no overflow, no z engine lost a launch slot, the longest start
interval with a column waiting was 130 cycles, and the z write-back waited
at most 871 cycles per engine and timestep. The largest latency, 491.81 us,
is 3.14 us above the largest of run AO. The planted runs were not repeated on
these trees.

## 17. Registered Counts, Source-Staged Writer Pushes (Runs AQ to AS)

Run AQ ran the nine cases in the release run of a clean checkout of
7a711f9, whose design sources are those of d0b63b0 (`make release`, step
full, 13.6 minutes, runs/pnr-full, run 25). Runs AR and AS ran them with
`make full` on worktrees of 9bca68c, where host_core and host_bus count
refused and dropped load words a cycle late from a register and the store
port's candidate registers became one module, and of 2c02b38, where each
receive path registers its writer FIFO push and word and the writer FIFO
takes them without a stage of its own, and where each port's receive end
pauses on a copy of its own. Every case passed in all three runs, with the
potential and every sent and transit frame equal to the model. Run AQ gave
the twelve latencies of run AP (section 16) to the 10 ns, 480.08 to 491.81
us, and runs AR and AS gave all 217 report lines of run AQ unchanged:
latencies, LATENCY registers, frame counts and first-frame times, z engine
latencies, write-back waits and start intervals, and writer FIFO peaks.
Both changes keep the cycle behaviour, but for the load counts of 9bca68c,
which step a cycle later and which no case reads in that cycle, so this is
the outcome they were written for; the full-size run compares the observable behaviour, and no
proof of equal cycles was made for the core as a whole. The planted runs
were not repeated on these trees.

## 18. Release Runs 29 to 31 (Runs AT to AV)

Runs AT and AU ran the nine cases in the release runs of clean checkouts of
54fbb5f (`make release`, step full, 12.4 minutes, runs/pnr-full, run 29)
and 9f43005 (14.0 minutes, run 30), and run AV in that of 2fcd5dc (15.7
minutes, run 31), which changes only where the committed seed is set.
54fbb5f names the torus port's hold
value once for its two registers and writes the writer FIFO's word
assignment once, and a5fa137 before it changed one store port expression
that yosys proves equal (runs/ooc-core); 9f43005 lets host_core's unload
request wait on the response FIFO's hold without the core reset's own term,
which differs only in reset cycles. Every case passed in all three runs, with
the potential and every sent and transit frame equal to the model, and
each run's 217 lines that begin with `[full]` equal those of run AQ line
for line (compared with diff): latencies of 480.08 to 491.81 us, the random
set at 482.61 us nominal and 480.08 us at 5 ns lane skew, LATENCY registers,
frame counts, z engine figures, write-back waits and writer FIFO peaks. The
planted runs were not repeated.

## 19. Planted Runs at 756ab8e (Runs AZ and BA)

`tb/run_full.sh --planted` had not run since the node core was split into
units. In run AZ four of its eight planted runs were not caught, although
the checks behind them still worked. Each plant had stopped reaching its
fault.

| Run | Cause in AZ | Fix in BA |
|-----|-------------|-----------|
| planted-zhold | the net held low at 200 us had no column waiting (engine 0 takes its columns between 94.2 and 286.6 us with gaps), and the engine takes a column on its own registered col_ready, so the force on the core's net never reached it; lost launch slots 0 | the hold waits for a column pending at engine 0 and forces the engine's own col_ready, which loses 3 launch slots |
| planted-late | forcing tx_from took a word that the injector did not pop, because the multiplexer's ready is registered from its next source; a broken frame of epoch byte 0 went out, and the late frame of epoch 1 was dropped at port 0's stream end by its epoch compare (added since) | the multiplexer's next source is forced from a bound or idle cycle, and the stream end's compare is held off until 10 us after the release |
| planted-quiet | holding aborted low no longer lowers pb_abort, since host_core takes a start as accepted only when the core does not refuse it | start_refused is forced low with aborted, and pb_abort falls |
| planted-ctrl, NODE_ID | NODE_ID is kept through a ctrl_clk reset since C5, so leaving the reset out is no fault | NODE_ID is held at 0 while ctrl_rst is high, as before C5, and round 3 reports it |

```
[full] ERROR 1094301.0 ns z engine 0 stalled: 3 launch slots lost with a column waiting
[full] ERROR 673960.0 ns port 0: frame H0 14601f200 of epoch byte 1 left the node 41.72 us after the start of epoch 2
[full] ERROR 849060.0 ns down start 0: not flagged within 20 us with port 1 down (pb_abort 0, pb_done seen 0)
[full] ERROR 559860.0 ns ts0: NODE_ID 00000000 after the soft reset of ctrl_clk, which must keep it
run_full: every planted fault caught
```

No RTL fault was found. The late transit frame of an ended epoch now meets
two guards, the transmit multiplexer's release and the stream end's epoch
compare, and planted-late tests the first alone. The planted runs do not
run in CI or in the release.

## 20. Latency Bars (Run BF)

Before 603c943 the full-size testbench printed the latency of every
timestep but failed a case only when pb_done had not risen 1,200 us after
the start pulse, so a timestep of 700 us would have passed `make full` and
the release. Every timestep that ends with done now fails when the time
from the start pulse to pb_done exceeds 600 us (Requirement 1), or when
LATENCY exceeds 72,000 core_clk cycles (600 us at 120 MHz) or reads zero or
unknown. The 1,200 us wait is kept as the hang time-out only. The faulted
ts0 of fault-clock, fault-crc, link-down and fault-train ends with pb_abort,
has no latency, and is held to the 20 us flag time as before; the check
applies to their ts1 and to both timesteps of clustered-0, clustered-5 and
ctrl-reset.

Run BF ran `tb/run_full.sh` on 603c943, 9.3 minutes with the build, three
simulations at once. All nine cases pass, with the potential and every sent
and transit frame equal to the model. The twelve latencies are those of
runs AP to BD, listed below with the LATENCY register of each timestep.

| Case | Latency, run BD (us) | Latency, run BF (us) | LATENCY, run BF (cycles) |
|------|---------------------:|---------------------:|-------------------------:|
| random-0 | 482.61 | 482.61 | 57,907 |
| random-5, 5 ns skew | 480.08 | 480.08 | 57,603 |
| clustered-0, ts0 and ts1 | 486.88, 482.42 | 486.88, 482.42 | 58,419, 57,884 |
| clustered-5, ts0 and ts1, 5 ns skew | 491.81, 488.68 | 491.81, 488.68 | 59,011, 58,635 |
| fault-clock, ts1 | 483.47 | 483.47 | 58,009 |
| fault-crc, ts1, 5 ns skew | 485.73 | 485.73 | 58,281 |
| ctrl-reset, ts0 and ts1 | 482.61, 481.88 | 482.61, 481.88 | 57,907, 57,819 |
| link-down, ts1 | 480.27 | 480.27 | 57,625 |
| fault-train, ts1, 5 ns skew | 490.27 | 490.27 | 58,825 |

No case misses a bar. The worst, ts0 of clustered-5 at 5 ns lane skew, is
108.19 us and 12,989 cycles inside them. The register reads 0.05 to 0.06 us
below the pin figure in every timestep.

The planted case planted-slow runs the random set on node 5 at nominal skew
with `+planted_slow`, which stops the four neighbors' data frames to the
node from 100 to 350 us after the start. The 250 us hold moved pb_done by
254.38 us, inside the core's watchdog of 1,000 us. The potential and every
frame stayed exact and no z engine lost a launch slot, so the two latency
checks are the only errors of the run. The lines of
`tb/run_full.sh --planted --only planted-slow` (3.3 minutes with the build)
are below.

```
[full] ts0 latency from the start pulse to pb_done: 736.99 us at 0.0 ns lane skew
[full] ERROR 1109650.0 ns ts0: latency 736.99 us from the start pulse to pb_done, above the bar of 600 us
[full] ts0 LATENCY register: 88432 core_clk cycles, 736.93 us
[full] ERROR 1124850.0 ns ts0: LATENCY register 88432 core_clk cycles, above the bar of 72000
[full] FAIL 2 errors
planted-slow: caught latency over 600 us
planted-slow: caught LATENCY over 72000 cycles
run_full: every planted fault caught
```

The planted case does not reach the check of a zero or unknown LATENCY. It
was seen to fail once in random-0 on an uncommitted copy of 603c943 that
sets the value read to x, which Verilator's two-state values make 0:

```
[full] ERROR 858470.0 ns ts0: LATENCY register 00000000 after done
```

The other eight planted runs, `make full`, the release run and the
gate-level run were not made on 603c943.

## 21. Port and Sequencer Fixes (Run BG)

Run BG ran the nine cases on the RTL of 1a4b9c3, which takes the epoch count
of each link frame once at its boundary, replaces a replay plan that an
acknowledge has passed with an idle word, steps the failed-check count down
after a flush, holds done and the exit from RECOVER until every up port is
drained, restarts the settle time on a port coming up and on every start,
widens the unload counter and takes EPOCH_HIGH with the committed word. Every
case passed, and every latency and LATENCY figure equals that of run BF, so
in these cases every port was already drained when the last inverse pass
ended.

The particle-bus BFM now prints the cycle of the first and last response of
each unload. The eleven unloads of 16,384 words are listed below.

| Count | First response (cycle) | Last response (cycle) |
|------:|-----------------------:|----------------------:|
| 2     | 18                     | 22,766                |
| 1     | 18                     | 23,210                |
| 1     | 19                     | 23,226                |
| 4     | 18                     | 23,420                |
| 2     | 19                     | 23,421                |

The full-size node returns about 0.70 words a cycle, as the reduced machine
does (runs/sim-reduced, run BW). The planted runs were not repeated on
1a4b9c3.

## 22. Particle-Bus Pin Registers (Run BH)

ffc924e puts every particle-bus register into its pin's I/O logic on
bus_clk and forwards pb_clk from bus_forward_clk, 0.625 ns ahead, and the
response word, enable and pb_valid pass one fabric register first, so every
response leaves a cycle later than in run BG. Run BH is the full step of
release run 42 on a clean checkout of ffc924e, which completed before the
run was stopped. All nine cases passed, with the potential and every sent
and transit frame equal to the model. The latencies are listed below.

| Case | Latency (us) |
|------|-------------:|
| random-0 | 482.60 |
| random-5, 5 ns skew | 481.14 |
| clustered-0, ts0 and ts1 | 486.87, 485.61 |
| clustered-5, ts0 and ts1, 5 ns skew | 488.07, 479.21 |
| fault-clock, ts1 | 480.79 |
| fault-crc, ts1, 5 ns skew | 487.86 |
| ctrl-reset, ts0 and ts1 | 482.60, 488.81 |
| link-down, ts1 | 485.06 |
| fault-train, ts1, 5 ns skew | 485.46 |

Against run BG the latencies moved by 0.01 us (random-0) to 9.47 us
(clustered-5, ts1) either way. The cause was not traced, as for the
registered start of run AJ (section 14), and every figure stays inside the
600 us bar. The random set's first frames came at 39.67 to 41.37 us
(39.81 to 41.43 us at 5 ns skew) with 1.2742 and 1.2721 words per point
word. The eleven 16,384-word unloads gave their first response in cycle 19
or 20 and their last in cycle 22,767 to 23,422. The planted runs were not
repeated on ffc924e.
