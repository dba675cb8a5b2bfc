# Reduced Machine of Four Nodes

## 1. Runs

The reduced-machine testbench of Top-Level Testbenches, section 3, ran four
gorget_top instances (N = 16, T = 2) joined pin to pin, with the model's
vectors for the random set, seed 3, two timesteps. The main and reset
scenarios ran at once, one core each, after the endpoint pair and network
self-tests.

```sh
tb/run_reduced.sh
```

The runs below decided something. The RTL changed between them, and each
used the working tree at the commit named.

| Run | Tree     | Change of the testbench                                   | Outcome                                  |
|-----|----------|-----------------------------------------------------------|------------------------------------------|
| A   | 906c13c  | first complete run                                        | every timestep done, every potential wrong, 2 of 4 flips counted |
| B   | f1a74c0  | flips widened to two bit times, bus reset after the last timestep | main scenario stopped by a node_core assertion, reset scenario as in A |
| C   | 921b93b  | duplicate-delivery check; then the same with the flips moved after the exchange | assertion with the flips, none without |
| D   | 1893453  | none (RTL changed)                                         | reset scenario passes with every potential exact; main scenario: a frame delivered twice, then the assertion |
| E   | 5a5427a  | main scenario with ``+no_flips``                           | ts0 exact with every port's frame count right; lost link flagged and retrained; the repeated ts1 stops on a frame delivered twice |
| F   | 910b161  | both scenarios with line coverage, RTL assertions allowed to continue | 92.4% of rtl/ lines; both scenarios fail on frames delivered twice |
| G   | 9597497  | none (port scheduler and injector abort fixes in the RTL)  | pass: main with flips and resets, every potential exact, 13.4 min in a fresh clone |
| H   | ceca61e  | both scenarios with line coverage                          | 92.6% of rtl/ lines; main passes; resets: one router-stream word on node 3 port 1 during its receive reset |
| I   | ad14c28  | none (training words from reset in the port RTL)           | pass: main and resets, every potential exact, in a fresh clone |
| J   | a9fd2e1 merged into 889e6dc | none (retimed node core, port flush and stale-header changes, core reset on a DCCA, control-domain soft reset) | pass: main and resets, every potential exact, no transfer during a reset |
| K   | 1995bfa  | both scenarios with line coverage (`make coverage` of the release run) | pass, 93.4% of rtl/ lines (2,735 of 2,928) at a bar of 90% |
| L   | dc60658  | none, CI's run in a fresh clone                              | pass in 8.8 minutes, beside the other CI steps |
| M   | c60dc7a  | both scenarios with line coverage (`make coverage` of the release run) | pass, 93.4% of rtl/ lines at a bar of 90% |
| N   | 7bc52fc  | windows scenario, window b with a start skew of 2 us (section 6) | window a passes; in window b nodes 1 and 2 adopted the new epoch and refused their start, which the first check took for a miss |
| O   | 7bc52fc  | reset rounds, 20 rounds, seed 3 (section 7)                 | pass: 20 of 20, every next timestep exact, 26.8 min |
| P   | 026a6e8  | window b at skews of 0.3, 0.45, 0.6 and 1.2 us              | fail at 0.3 us (node 2 left with pb_abort and pb_done low), pass at the others |
| Q   | 6abb4d5  | windows scenario, window b at 0.3 and 0.6 us                | window a passes, window b fails at 0.3 us and passes at 0.6 us |
| R   | e8f4d1e  | `tb/run_reduced.sh`, main, windows and resets               | main and resets pass, windows fails at 0.3 us as in Q, yet the runner printed PASS; its status was fixed in ccc7559 |
| S   | 6abb4d5  | reset rounds, 32 rounds, seed 5                             | pass: 32 of 32, every port domain once, every next timestep exact, 40.2 min |
| T   | 0665b4d  | `tb/run_reduced.sh`, window b at 0.3 us only                | FAIL as it must while window b fails: main and resets pass, windows fails at 0.3 us; 10.7 min |
| U   | 60ffb5d  | window b with node 2's start forced into its abort cycle    | window a passes; window b fails: node 2 started 0.320 us after node 0 with aborted high, refused the start, and kept pb_abort and pb_done low |
| V   | 60ffb5d  | `tb/run_reduced.sh`                                         | FAIL as it must while window b fails: main and resets pass; 4.4 min with the build of run U reused |
| W   | f5d5487  | windows scenario, with a probe of host_core's start and flags | pass: node 2's refused start met its aborted pulse, and the core's second aborted pulse set pb_abort again (section 6) |
| X   | 0178ea5  | `make test-reduced`                                         | pass: main, windows and resets, window b flagged on nodes 1 to 3 within 0.7 us; 18.1 min on two shared cores |
| Y   | def21da  | `make test-reduced`                                         | pass: pair, network, main, windows and resets, beside the release run's other steps |
| Z   | def21da  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.9 us after a reset, 40.6 min |
| AA  | def21da  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,531 of 3,756) at a bar of 90%, 7.3 min |
| AB  | 604730b  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.9 us after a reset, 50.2 min |
| AC  | 604730b  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,537 of 3,762) at a bar of 90%, 9.6 min |
| AD  | b627106  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.9 us after a reset, 83.0 min |
| AE  | b627106  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.3% of rtl/ lines (3,574 of 3,790) at a bar of 90%, 19.1 min |
| AF  | ce6c8d2  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.9 us after a reset, 80.0 min |
| AG  | ce6c8d2  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.3% of rtl/ lines (3,578 of 3,794) at a bar of 90%, 16.8 min |
| AH  | 07473aa without its tb_reduced.sv change | `make test-reduced` | FAIL: main and windows pass, resets fails with START_REFUSED 2 after the first-cycle start, because the released force left the now registered start high a second cycle |
| AI  | tree of 07473aa | `make test-reduced`                                 | pass: pair, network, main, windows and resets, 27.9 min beside other runs |
| AJ  | tree of cc876b6 | `tb/run_reduced.sh`                                | pass: pair, network, main, windows and resets, with the sequencer's limit-flag assertions live; ts0 done 28.1 to 29.6 us after start; about 30 min beside a release run |
| AK  | 28f5593 with the exponent scenario | exponent scenario after the resets, its planted run after the windows (section 10) | pass: pair, network, main, windows, resets and exponent, planted run fails as it must; 36.0 min beside other runs |
| AL  | tree of 43c44ac | `tb/run_reduced.sh`, before the exponent scenario was added | pass: pair, network, main, windows and resets, with the store side's flush a cycle behind RECOVER |
| AM  | cc876b6  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.8 us after a reset, 79.9 min |
| AN  | cc876b6  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,586 of 3,815) at a bar of 90%, 18.3 min |
| AO  | tree of the header server's registered line exponent read | `tb/run_reduced.sh` | pass: pair, network, main, windows, resets, exponent and its planted run |
| AP  | d82725d  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.8 us after a reset, 74.5 min |
| AQ  | d82725d  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,590 of 3,819) at a bar of 90%, 21.5 min |
| AR  | tree of 5dcc0a4, testbench before its fix | `tb/run_reduced.sh` | fail: windows and resets stopped on host_core's new assertion that the core's start register equals its own, because the testbench forced only the core's; pair, network, main, exponent and its planted run passed |
| AS  | 5dcc0a4  | `tb/run_reduced.sh --only reduced`, the testbench forcing both start registers | pass: main, windows, resets, exponent and its planted run, with node_core's assertion on the node-number copies live |
| AT  | tree of 94a552e | `make test-reduced` | pass: pair, network, main, windows, resets, exponent and its planted run, with every store pop and read grant from the deciding bank's pick register |
| AU  | 8e3111b  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.8 us after a reset, 55.7 min |
| AV  | 8e3111b  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,605 of 3,835) at a bar of 90%, 8.8 min |
| AW  | 31e64cd  | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout | pass: 20 of 20, next start at most 82.8 us after a reset, 56.3 min |
| AX  | 31e64cd  | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.0% of rtl/ lines (3,616 of 3,846) at a bar of 90%, 10.3 min |
| AY  | worktree of 05e08ba (the design sources and testbenches of d0b63b0) | `make test-reduced` | pass: pair, network, main, windows, resets, exponent and its planted run, with the store port's assertion on the readers' flag live |
| AZ  | 7a711f9 (design sources of d0b63b0) | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout (runs/pnr-full, run 25) | pass: 20 of 20, next start at most 82.6 us after a reset, 59.6 min |
| BA  | 7a711f9 (design sources of d0b63b0) | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.1% of rtl/ lines (3,641 of 3,869) at a bar of 90%, 9.4 min |
| BB  | worktree of 9bca68c | `make test-reduced` | pass: pair, network, main, windows, resets, exponent and its planted run, with the load counts taken from registers |
| BC  | worktree of 2c02b38 | `make test-reduced` | pass: pair, network, main, windows, resets, exponent and its planted run, with the assertion on each port's receive pause copy live |
| BD  | 54fbb5f | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout (runs/pnr-full, run 29) | pass: 20 of 20, next start at most 82.6 us after a reset, 61.0 min |
| BE  | 54fbb5f | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.1% of rtl/ lines (3,637 of 3,865) at a bar of 90%, 8.6 min |
| BF  | 9f43005 | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout (runs/pnr-full, run 30) | pass: 20 of 20, next start at most 82.6 us after a reset, 58.4 min |
| BG  | 9f43005 | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.1% of rtl/ lines (3,637 of 3,865) at a bar of 90%, 10.4 min |
| BH  | 2fcd5dc | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout (runs/pnr-full, run 31) | pass: 20 of 20, next start at most 82.6 us after a reset, 59.5 min |
| BI  | 2fcd5dc | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.1% of rtl/ lines (3,637 of 3,865) at a bar of 90%, 11.6 min |
| BJ  | d1b6411 (design sources of 2fcd5dc) | reset rounds, 20 rounds, seed 3, in the release run of a clean checkout (runs/pnr-full, run 33) | pass: 20 of 20, next start at most 82.6 us after a reset, 58.1 min |
| BK  | d1b6411 (design sources of 2fcd5dc) | both scenarios with line coverage (`make coverage` of the release run) | pass, 94.1% of rtl/ lines (3,637 of 3,865) at a bar of 90%, 14.9 min |
| BL  | 8577cbc | `tb/run_reduced.sh` | pass: pair, network, main, windows, resets, exponent (high_limit, low_over, high_over, then node 0's core reset, then low_limit) and its planted run, in which every planted fault is reported; 20.4 min beside two release runs. `--only exponent` took 16.0 min against 14.7 min before, the scenario 356 us simulated against 305 us |
| BM  | 756ab8e | reset rounds, 20 rounds, seed 3, in release run 35 (runs/pnr-full) | pass: 20 of 20, next start at most 82.6 us after a reset, 44.8 min |
| BN  | 756ab8e | both scenarios with line coverage (`make coverage` of release run 35) | pass, 94.1% of rtl/ lines (3,641 of 3,869) at a bar of 90%, 11.5 min |
| BO  | c0b79a0's testbench on the RTL of 756ab8e | `tb/run_reduced.sh --only exponent`, with ABORTS read and four more planted faults | pass, and every planted fault reported (18 errors in the planted run, all expected); with the check of STATUS [13] before the clears and the ABORTS check after them disabled, the runner failed with three faults not reported |
| BP  | e0ecea1 (half-word CRC steps, one offer multiplexer) | `tb/run_reduced.sh` | pass, 14.6 min |
| BQ  | c625c6b (design sources of e0ecea1) | reset rounds, 20 rounds, seed 3, in release run 36 (runs/pnr-full) | pass: 20 of 20, next start at most 82.6 us after a reset, 49.0 min |
| BR  | c625c6b (design sources of e0ecea1) | both scenarios with line coverage (`make coverage` of release run 36) | pass, 94.1% of rtl/ lines (3,659 of 3,887) at a bar of 90%, 9.8 min |
| BS  | f056e10 (design sources of e0ecea1) | reset rounds, 20 rounds, seed 3, in release run 37 (runs/pnr-full) | pass: 20 of 20, next start at most 82.6 us after a reset, 47.5 min |
| BT  | f056e10 (design sources of e0ecea1) | both scenarios with line coverage (`make coverage` of release run 37) | pass, 94.1% of rtl/ lines (3,659 of 3,887) at a bar of 90%, 11.6 min |
| BU  | start-register variant of 4b86475 (runs/pnr-full, start-registers.patch) | reset rounds, 20 rounds, seed 3, in release run 38 (runs/pnr-full) | pass: 20 of 20, next start at most 82.8 us after a reset, 56.5 min |
| BV  | start-register variant of 4b86475 (runs/pnr-full, start-registers.patch) | both scenarios with line coverage (`make coverage` of release run 38) | pass, 94.4% of rtl/ lines (3,670 of 3,889) at a bar of 90%, 21.1 min |
| BW  | cea2b17 with a timing line in the particle-bus BFM | `tb/run_reduced.sh --only reduced` | pass, every scenario; 28 unloads of 1,024 words, first response in cycle 18 or 19, last in cycle 1,458 to 1,479 (section 11) |
| BX  | 1a4b9c3 | `tb/run_reduced.sh` with the drain scenario: pass, every scenario, the drain scenario's start refused while node 0's acknowledges are held (START_REFUSED 0 then 1, pb_done 0) and the next timestep exact on every node (section 12) |
| BY  | ffc924e | `tb/run_reduced.sh`: pass, every scenario, with the responses a cycle later; 32 unloads of 1,024 words, first response in cycle 19 or 20, last in cycle 1,459 to 1,480 (section 11) |
| BZ  | eb7415e (design sources of ffc924e) | both scenarios with line coverage (`make coverage` of release run 44, runs/pnr-full) | pass, 94.2% of rtl/ lines (3,706 of 3,933) at a bar of 90%, 8.3 min |
| CA  | eb7415e (design sources of ffc924e) | reset rounds, 20 rounds, seed 3, in release run 44 (runs/pnr-full) | pass: 20 of 20, next start at most 82.5 us after a reset, 37.2 min |
| CB  | 9217988 | both scenarios with line coverage (`make coverage` of release run 45, runs/pnr-full) | pass, 94.2% of rtl/ lines (3,713 of 3,940) at a bar of 90%, 16.5 min beside three release runs |
| CC  | 9217988 | reset rounds, 20 rounds, seed 3, in release run 45 (runs/pnr-full) | pass: 20 of 20, next start at most 82.5 us after a reset, 55.2 min |
| CD  | a1b5d70 (design sources of 9217988) | both scenarios with line coverage (`make coverage` of release run 46, runs/pnr-full) | pass, 94.2% of rtl/ lines (3,713 of 3,940), 16.3 min |
| CE  | a1b5d70 (design sources of 9217988) | reset rounds, 20 rounds, seed 3, in release run 46 (runs/pnr-full) | pass: 20 of 20, next start at most 82.5 us after a reset, 56.9 min |
| CF  | start-register variant on 9217988 (release run 48, not on main) | both scenarios with line coverage | pass, 94.3% of rtl/ lines (3,717 of 3,942), 10.6 min |
| CG  | start-register variant on 9217988 (release run 48, not on main) | reset rounds, 20 rounds, seed 3 | pass: 20 of 20, next start at most 82.7 us after a reset, 43.6 min |
| CH  | a194c65 (bus-reset pin release, flash close SCLK) | both scenarios with line coverage (`make coverage` of release run 49, runs/pnr-full) | pass, 94.2% of rtl/ lines (3,716 of 3,943) at a bar of 90%, 12.7 min beside a second release run and a gate-level timestep |
| CI  | a194c65 | reset rounds, 20 rounds, seed 3, in release run 49 (runs/pnr-full) | pass: 20 of 20, next start at most 82.5 us after a reset, 45.2 min |
| CJ  | 3020a49 (a194c65 with seed 1 committed, a branch not on main) | both scenarios with line coverage (`make coverage` of release run 50) | pass, 94.2% of rtl/ lines (3,716 of 3,943), 13.8 min |
| CK  | 3020a49 | reset rounds, 20 rounds, seed 3, in release run 50 (runs/pnr-full) | pass: 20 of 20, next start at most 82.5 us after a reset, 45.1 min |
| CL  | tests/host of 0a852f2 on the RTL of a194c65 and of 6fbea12 | `bash tests/host/run.sh`, with the bus reset sweep, flash_close and the two pin checks (section 13) | pass on a194c65, 88 of 88; on 6fbea12's RTL the five new checks fail |
| CM  | tb_reduced of 4b09348 on the RTL of a194c65 and of 6fbea12 | resets scenario, seed 3, with the processor model's pin count and the staged-word check (section 13) | pass on a194c65's RTL; on 6fbea12's RTL node 1 drove pb_data with pb_valid low in one cycle |

The wall times, on a machine shared with other builds, are listed below.

| Step                                           | Run A        | Run B          | Run D          |
|------------------------------------------------|--------------|----------------|----------------|
| Endpoint pair, network, their planted faults   | about 1 min  | not rerun      | about 1 min    |
| Reduced-machine build (Verilator, -O2, 2 jobs) | 5 min        | 7.5 min        | about 8 min    |
| Main scenario                                  | 211 s, 264 us simulated | stopped at 103 us | stopped at 103 us |
| Reset scenario                                 | 396 s, 463 us simulated | 327 s, 418 us simulated | 316 s, 417 us simulated |

The runner takes about 12 minutes, over the 8 minutes that CI allows this
test. Most of it is the C++ build of the four-node model and the reset
scenario's three retrainings.

Run G was made in a fresh clone of 9597497 with `tb/run_reduced.sh`. It
follows the port fix of 148d2ad (the transmit scheduler started a frame from
a newer plan than its choice, and the replay timer did not restart when the
oldest frame moved) and the injector fix of fb5a85f (a frame whose first word
left in the abort cycle was flushed, and the next timestep lost its first
frame). Every check of both scenarios passed with no error line. The four
lane flips gave one failed check each, the lost link was flagged 2.0 to
2.8 us after the clock stopped, all 16 links were up again 36 us later, and
the repeated ts1 completed on every node and matched the model:

```
[reduced] ts1 repeated: node 0                     done at 24.3 us after start
[reduced] repeated timestep started 78.5 us after the fault
[reduced] PASS
run_reduced: PASS
```

## 2. Results

In run D the reset scenario passed: after a core reset, a transmit reset and
a receive reset in mid-exchange, each flagged on every node and followed by
retraining with no register access, a whole timestep matched the model on all
four nodes bit for bit, and the bus reset round passed. The outcome of each
check over the runs is listed below. Every completed timestep ended with
pb_done on all four nodes 23.0 to 24.7 us after the start, and the links
trained in 24 us after the registers first answered.

| Check                                                 | Result                                         |
|-------------------------------------------------------|------------------------------------------------|
| Endpoint pair and network self-tests (A, D)           | pass, and each fails on its planted fault      |
| Potential, every node and timestep (A, B)             | fail: 1,024 of 1,024 words differ on every node |
| Potential after the resets (D)                        | pass: 0 of 4,096 words differ                 |
| Data frames per port against the model's routes (R10) | pass: 24 on each of the 16 ports in ts0 (A)    |
| Failed checks for four lane flips                     | fail in A: 2 counted; B stopped before the count |
| Lost link flagged on every node within 20 us (A)      | pass: 2.2, 2.6, 2.5 and 3.0 us                 |
| Retraining and restart with no register access (A)    | pass: links up 35 us later, restart 77.8 us after the fault, done on every node |
| Core reset: first-cycle start refused and counted (A, B) | pass: START_REFUSED 0 then 1                |
| Core, transmit and receive resets flag the timestep (A, B) | pass: pb_abort on every node 8.5 to 9.4 us after the start |
| Bus reset: first load word after the reset (A, B)     | pass: launched 2 cycles before the reset ended |
| No router-stream transfer while in reset (A, B)       | pass: 0                                        |
| No frame delivered twice in a timestep (C)            | pass: 0 before the assertion                   |
| No frame delivered twice in a timestep (D)            | fail: node 1 port 2, 17 ns before the assertion |
| ts0 without flips (E): potential and port counts      | pass: 0 of 4,096 words differ, 24 frames on each port |
| Lost link flagged within 20 us (E)                    | pass: 0.4, 0.8, 0.8 and 1.1 us                 |
| Repeated ts1 after the lost link (E)                  | fail: node 3 port 2 delivers a frame twice, then the assertion |

## 3. Departures From the Specification

1. Frame delivered twice (run D). With one lane of each of four cables
   inverted for 3.4 ns during exchange 1 of ts0, node 1 delivers a frame to
   its router a second time, and its own check in rtl/core/node_core.sv then
   stops the simulation.

   ```
   [reduced] ERROR 102963.6 ns node 1 port 2 delivered frame type 1 3->1 epoch 1 address 840 again
   [102980.2 ns] %Error: node_core.sv:1320: Assertion failed in tb_reduced.node[1].u.core.unnamedblk41:
       write into column 0 of quarter 0 after dispatch
   ```

   Port 2 of node 1 receives from port 1 of node 3, a link that carries no
   flip, and the frame is node 3's exchange-1 frame at address 0x840 (plane
   2, kx 4, half 0). The specification, section 6.1, has a port deliver every
   frame once. Runs B and C stopped at the same assertion, and run C's
   duplicate check saw no second delivery before it. With the same flips
   moved to 40 us after the start, after the exchange, ts0 completes, so the
   flips start the chain.

   Run E shows the same fault without any flip. After the lost link of ts1
   and the retraining, the repeated ts1 (epoch 3) stops the same way on the
   other direction of the same pair of cables:

   ```
   [reduced] ERROR 235672.3 ns node 3 port 2 delivered frame type 1 1->3 epoch 3 address cc0 again
   [235688.9 ns] %Error: node_core.sv:1322: Assertion failed in tb_reduced.node[3].u.core.unnamedblk42:
       write into column 0 of quarter 0 after dispatch
   ```

   Both duplicates were on the y link between nodes 1 and 3 (cables of node 1
   port 1 and node 3 port 1). Whether that link saw failed checks of its own
   was not read, because the run stopped first.
2. Potential (runs A and B, not seen in run D). Every unloaded word differed
   from the model on every node, while the plane and exponent fields matched.
   The full-size run isolated the cause: the DUT's own exchange-2 frames were
   wrong while its potential, built from the model's frames, was exact (Full-
   Size Node Among Modeled Neighbors, section 3). In run D, after the router's
   coordinate arithmetic was rewritten (e3b70a7), every potential of the reset
   scenario matches. The first words of node 1 in run A are below.

   ```
   [reduced] ERROR node 1 plane 0 address 0: unloaded 003d0a130, model 003d4cba6
   [reduced] ERROR node 1 plane 0 address 1: unloaded 003d106ec, model 003d4e414
   [reduced] ERROR 125055.4 ns node 1: 1024 potential words differ from the model
   ```

3. Lane flips not counted (run A). With flips of 1.6 ns, only the flips that
   reach node 0 port 1 and node 2 port 0 were counted, one each. A flip
   slightly shorter than a bit time can miss the sampling point, so this is
   not shown to be a fault. The flips are now two bit times long, and the
   later runs stopped before the count.

## 4. Line Coverage

Run F built the reduced machine with ``--coverage-line`` and merged the
coverage of both scenarios (``tb/run_coverage.sh --reuse``). RTL assertion
failures were counted and did not stop these runs. It covers 2,341 of the
2,534 lines of rtl/ (92.4%), over the release bar of 90%. The files below the
bar are listed below.

| File                        | Lines covered     |
|-----------------------------|-------------------|
| rtl/host/host_flash.sv      | 30 of 123 (24.4%) |
| rtl/host/host_regs.sv       | 35 of 49 (71.4%)  |
| rtl/host/host_reset_bridge.sv | 25 of 29 (86.2%) |
| rtl/fft/xy_engine.sv        | 196 of 221 (88.7%) |
| rtl/fft/fft_twiddle.sv      | 16 of 18 (88.9%)  |
| rtl/core/rx_path.sv         | 79 of 88 (89.8%)  |

The flash bridge is not driven by these testbenches. The figure counts lines
reached while the RTL was failing its own checks (334 assertion messages in
the main scenario and 240 in the reset scenario), so it must be taken again
on passing RTL. The check was seen to fail with a bar of 95% and with the
file names removed from the lcov data. Since 068759f the coverage step also
fails on any RTL assertion error in either scenario's log, which it still
lets run on: on the tree of d1b6411 it gave 94.1% with no error, and with
host_core's start assertion planted to fire at every start pulse it failed
on 12 errors in the main scenario and 17 in the reset scenario, where the
step had passed at 94.1% before.

In run F the reset scenario also failed: in the last timestep (epoch 4),
after the receive reset of node 3 port 1, node 2's port 2 delivered 16
exchange-1 frames from node 0 a second time, starting with address 0xc80 at
364.72 us. Every potential word of that timestep still matched the model. In
the main scenario 25 frames were delivered twice.

Run H took the coverage again in a fresh clone of ceca61e, whose RTL is
that of run G, with `tb/run_coverage.sh` (9.4 minutes). It covers 2,393 of
2,584 lines of rtl/ (92.6%). The main scenario passed with no error line. The
reset scenario reported one fault that run G did not show:

```
[reduced] ERROR 271365.8 ns node 3 port 1 transfer while in reset (tx_rst 0 rx_rst 1 core_rst 0)
```

A router-stream word of node 3 port 1 moved while that port's receive domain
was in reset, beyond the three core_clk cycles the check allows for the
reset request to cross. Every potential word after the resets matched the
model. The coverage build runs slower, so the reset lands at another phase of
the traffic than in run G, and the fault is open.

## 5. Not Run or Not Checked

- The ``--all-resets`` rounds (the other six port domains) were not run.
  The reset rounds of section 7 reset the transmit and receive domains of
  every port instead.
- A reset of ctrl_clk alone cannot be requested through CONTROL, so it is
  not tested.
- The access in the first cycle after a port domain reset is not separately
  timed. Those rounds check that no transfer is made while the domain is in
  reset and that the links come back.
- The core-reset start is forced on the node core's synchronized start input
  (specification, section 6.3), not on the start_in pin.
- The runner's ``--planted`` path, which keeps the lane flips, stops at the
  assertion before the port counts. The same two faults were therefore
  planted by hand in a copy of the vectors and run with the binary of run E,
  ``+no_flips`` and ``+limit_us=160``. Both were reported alone:

  ```
  [reduced] ERROR node 2 plane 1 address 37: unloaded 007d7e987, model 007d7e986
  [reduced] ERROR 125447.5 ns node 2: 1 potential words differ from the model
  [reduced] ERROR 125455.4 ns node 0 port 0 sent 24 frames, model routes 23
  [reduced] ERROR 125455.4 ns node 0 port 1 sent 24 frames, model routes 25
  ```

## 6. Abort Windows Around the Start Pulse

The windows scenario (`+scenario=windows`) runs in tb/run_reduced.sh after
the main scenario. It tests the two windows around the start pulse of Torus
Link Protocol, section 7.

Window a. After a timestep that finished on every node, the next start is
given and abort_in of node 1 port 0 is forced high for the core_clk cycle
after node 1's core takes the start. The port compares an abort frame with
the epoch of the cycle before, so this is the pulse that an abort frame of
the finished epoch makes when it arrives with the start. Every node must
finish the new timestep and match the model. It passed in runs N, P and Q,
with every node done 25.3 us after the start and every potential word exact.
The pulse is forced at the port's output, not made by a frame on a cable,
so the test covers the sequencer's side of the window. If start, abort and
epoch gain register stages on their way to the ports, the stale window may
last more than this one cycle, and the test then needs a pulse in each cycle
of it.

Window b. Node 0 is left without charges, so it refuses its start, moves to
the new epoch and sends an epoch frame and an abort frame of it. Nodes 1 to
3 get their start later, on their pins in runs N to T, and in run U node 2
on its node core's start input as described below. Each must flag the
timestep: pb_abort must rise
within 20 us of node 0's start and, 22 us after it, pb_abort must be high
and pb_done low. A node that adopts the new epoch before its own start
flags it and refuses the start, which counts. The outcome at each start skew
is listed below, with the time at which pb_abort rose after node 0's start.
In the last row node 2's start is forced and nodes 1 and 3 start 0.6 us late.

| Skew (us) | Runs  | Node 1     | Node 2                                              | Node 3     | Result |
|-----------|-------|------------|-----------------------------------------------------|------------|--------|
| 0.30      | P, Q  | 0.4 us     | never; START_REFUSED 1, STATUS 000000f0              | 0.7 us     | fail   |
| 0.45      | P     | 0.4 us     | 0.4 us                                              | 0.7 us     | pass   |
| 0.60      | P, Q  | 0.4 us     | 0.4 us                                              | 0.7 us     | pass   |
| 1.20      | P     | 0.4 us     | 0.4 us                                              | 3.0 us     | pass   |
| 2.00      | N     | start refused, STATUS 000000f4 | start refused, STATUS 000000f4 | 3.8 us | pass by the later check |
| forced    | U     | 0.4 us (pin, 0.6 us) | never; start forced at 0.320 us, STATUS 000000f0 | 2.1 us (pin, 0.6 us) | fail |
| forced    | W     | 3.3 us (pin, 0.6 us) | 1.2 us; start forced at 1.124 us, STATUS 000000f4 | 1.5 us (pin, 0.6 us) | pass |
| forced    | X     | 0.4 us (pin, 0.6 us) | 0.4 us; start forced at 0.406 us, STATUS 000000f4 | 0.7 us (pin, 0.6 us) | pass |

```
[reduced] window b, node 2 in its abort cycle, nodes 1 and 3 0.60 us late: node 2 start forced 0.320 us after node 0's start
[reduced] ERROR 203557.0 ns window b, node 2 in its abort cycle, nodes 1 and 3 0.60 us late: node 2 did not flag the aborted epoch within 20 us
[reduced] window b, node 2 in its abort cycle, nodes 1 and 3 0.60 us late: node 2 STATUS 000000f0
```

At 0.3 us node 2 adopted the new epoch from node 0's epoch frame at about
the time its own start arrived. The node core refused the start from
RECOVER, but host_core.sv takes a start as accepted whenever the core is
not busy and charges_valid is high, and its accepted start is applied after
the abort in the same clock, so both flags were cleared. The External
Interface Datasheet, section 3.4, has pb_abort fall only at an accepted
start. Node 2 then showed neither done nor abort for that timestep, and a
host would wait on it. The cause was found by reading the two files against
STATUS and START_REFUSED, not in a waveform. The next timestep ran on all
four nodes and matched the model, so the machine itself recovered. By that
reading the window is one core_clk cycle, the one in which aborted is high,
because charges_valid falls in the cycle after it. A start pin hits it only
by chance, and the 0.3 us case would stop hitting it when the start or
epoch paths change. Window b therefore gives node 2 its start on the node
core's start input in the cycle in which its aborted is high, while nodes 1
and 3 start on their pins 0.6 us late (run U). `+early_skew_us=X` runs the
pin-only form at another skew.

In run T the runner took 10.7 minutes on the shared machine, over the 10
minutes that CI allows test-reduced: 5.8 minutes of build, then the main
scenario (147 s) and the windows scenario (143 s) on one core beside the
reset scenario (224 s) on another. The windows scenario adds about a minute
to the longest chain. In run V, at 60ffb5d, the main and windows scenarios
took 126 s and 137 s beside 208 s for the resets; with a build of 5.2 to 5.8
minutes, as in runs T and U, test-reduced takes about 10 minutes on this
machine. Run X was pinned to two cores of the machine while other builds ran,
and took 18.1 minutes: about 6 minutes of build, then main (364 s) and
windows (187 s) beside resets (299 s). That is over the 10 minutes that CI
allows. How much of the slower scenarios against run V comes from the load
and how much from the added link frames was not separated.

Run W took the windows scenario at f5d5487, before any fix of this section,
with a probe bound into host_core that printed start, aborted, start_refused
and both flags. Window b passed. The probe showed node 2's forced start in
the cycle of its aborted pulse, taken by host_core with both flags cleared,
and a cycle later start_refused and a second aborted pulse:

```
PROBE  187521.4 ns tb_reduced.node[2].u.host.u_core.probe start 1 aborted 1 accepted 1 refused 0 busy 0 cv 1 done 0 flags d1 a0
PROBE  187529.7 ns tb_reduced.node[2].u.host.u_core.probe start 0 aborted 1 accepted 0 refused 1 busy 0 cv 0 done 0 flags d0 a0
```

The second pulse comes from d566afa, which is merged into this tree after
run V: the sequencer pulses aborted for a start in RECOVER with charges
loaded. That pulse set pb_abort again, so window b no longer shows the
host_core fault that runs P to V found. The fault itself remained, and
8688b4a removes it: host_core takes a start as accepted only in the cycle
after it, when the core has not refused it, and sets pb_abort after any
clearing. The host testbench case abort_refused_start_keeps_flag, whose node
stand-in refuses without a second pulse, fails on the previous host_core
(pb_abort 0, pb_done 0, STATUS 000000a0) and passes on the new one. Window
b passes in run X with the host fix and the repeats of section 8. Its nodes
flag sooner there than in run W, but which frame flagged each node was not
traced.

The concern the window was named for, an abort frame of the new epoch
dropped because it arrives before the node's start, did not show in these
runs either. The neighbor in RECOVER now repeats that frame every 64 words,
so such a node flags at the first repeat after its start. A neighbor that
refused its start for want of charges stays in READY and does not repeat,
which leaves the window of Torus Link Protocol, section 7.5, open. Whether
the epoch frame always comes before the abort frame was not checked.

## 7. Port Reset Rounds

`tb/run_reduced.sh --reset-rounds N` (`make test-reset-rounds`, N = 20)
runs the reset_rounds scenario outside CI, for design review T2. Each round
loads ts0 with 10% bus stalls, starts it, and sets one transmit or receive
reset bit of CONTROL ([7:4] and [11:8] of the External Interface Datasheet)
at a random time 0 to 14 us after the start, held 0.5 to 3 us. Every node
must flag the timestep within 20 us of the first cycle of the reset at the
port. The machine must then retrain with no register access, and the next
timestep (ts1) must start within 2 ms of the reset and match the model on
every node. The rounds take the 32 port domains in a shuffled order, and
throughout no port may move a router-stream word while its domain is in
reset. A round whose timestep neither finishes nor aborts on every node
stops the run as a hang. The results are listed below.

| Run | Rounds        | Domains         | Reset after start | Flag after reset | Links up again | Next start after reset | Result          | Wall time |
|-----|---------------|-----------------|-------------------|------------------|----------------|------------------------|-----------------|-----------|
| O   | 20, seed 3    | 9 tx, 11 rx     | 3.4 to 15.7 us    | 0.1 to 1.2 us    | 36 to 37 us    | at most 82.6 us        | 20 of 20 exact  | 26.8 min  |
| S   | 32, seed 5    | 16 tx, 16 rx    | 3.3 to 15.9 us    | 0.1 to 1.0 us    | 36 to 37 us    | at most 82.8 us        | 32 of 32 exact  | 40.2 min  |

```
[reduced] round 19,  receive reset of node 1 port 1: reset 3.4 us after start, flagged 0.1 to 0.6 us after it, next timestep exact
[reduced] reset rounds: 20 of 20 passed, next start at most 82.6 us after a reset
[reduced] PASS
```

The credit conservation assertion of design review T2 is not in this tree,
so these rounds ran without it, on the testbench's own checks: no
router-stream word in reset, no frame delivered twice, and the potential
against the model. The resets land at random times of the exchange, not at
chosen states of a credit stream. Run O covers 20 of the 32 domains once
each, and run S all 32. The rounds take about 140 us of simulated time each, so 20 rounds
exceed the CI budget of test-reduced.

## 8. Protocol Scenarios

tests/link/tb_scenarios.sv reads one file of tests/cases/protocol (Torus
Link Protocol, section 12) and replays it on two ports joined by the cables
of tb_link.sv, whose cable wire it uses. tests/link/run.sh runs every file,
and tests/cases/scenario_bad/delivered_too_many.txt, which expects three
frames of two, must fail. It did, with `FAIL line 7: B delivered=3 not
within 20 us`. The replay departs from the format in the points below.

1. Expect lines are timed one after another, each from the end of the line
   before. Timed all from the last other line, as section 12 has it, the last
   line of failed_checks_below (512 frames within 50 us) cannot be met, and
   the last line of failed_checks_above holds at once.
2. A hold is replayed as a hold of the link fields at the receiving end,
   which ignores acknowledges, rejects and credits until the release, as
   tb_link.sv does. Frames and training words are not held, because the
   cable model cannot hold words without stopping the forwarded clock.
3. Start pulses, ready, flagged and epoch_equal come from a stand-in for each
   node's sequencer in the testbench. A start moves the epoch and flags it
   on a node that is not ready. A link down, an abort frame of the current
   epoch or the watchdog flags the epoch and sends one abort frame, a larger
   epoch heard is adopted as flagged, and a node is ready after 20 us of
   link up with no such event. An abort frame of an epoch already flagged
   is not such an event, as in the sequencer. A flag stops both routers.
   The stand-in drives the port's epoch_aborted from its flag and node_ready
   from its ready condition. These conditions test the stand-in with the
   port, not the node core.
4. A core reset resets every domain of the port and the stand-in's epoch.
5. corrupt with every=m fails the first matching frame and every m-th after
   it.

A wait on link_up=1 just after a fault returned at once while the link was
still up, so last_state_two_lost and epoch_frame_before_pulse now wait for
up_count=1. The results at c5350c3 and at d9f30fd are listed below. Each
run takes 1 to 10 s, and the 14 runs with the build take about a minute.

| Scenario                   | c5350c3 | d9f30fd | What the replay covers                                                               |
|----------------------------|---------|---------|--------------------------------------------------------------------------------------|
| stale_partner_state        | pass    | pass    | training words are not held, so the stale word of the counterexample never reaches A |
| epoch_frame_before_pulse   | pass    | pass    | the epoch frame is not held, and epoch agreement is the stand-in's                   |
| epoch_frame_lost           | pass    | pass    | the first epoch frame after link-up fails its check, adoption is the stand-in's      |
| abort_frame_lost           | fail    | pass    | the abort frame fails its check, and B flags at A's first repeat                     |
| acknowledge_after_timeout  | pass    | pass    | whole, B sends no frames, so its held words are link fields                          |
| timeout_with_acknowledge   | pass    | pass    | whole                                                                                |
| failed_checks_below        | pass    | pass    | whole, with flags from the stand-in                                                  |
| failed_checks_above        | pass    | pass    | whole, with flags, ready and epochs from the stand-in                                |
| last_state_two_lost        | pass    | pass    | whole                                                                                |
| training_restarts_while_up | pass    | pass    | whole, with ready and epochs from the stand-in                                       |
| replay_failed_checks       | pass    | pass    | whole                                                                                |
| replay_torn_by_acknowledge | pass    | pass    | hold of link fields                                                                  |
| link_lost_new_epoch        | pass    | pass    | whole, with flags from the stand-in                                                  |

In abort_frame_lost, A's stand-in flags on its watchdog and pulses abort_out
once, and the port sends one abort frame for the pulse. That frame fails its
check. At c5350c3 the port had no epoch_aborted or node_ready input and did
not repeat the frame, so B never heard the abort and ran the epoch on, and a
node behind such a link would have flagged only on its own watchdog, 1 ms
after the start. From d9f30fd the transmit scheduler repeats an abort frame
and an epoch frame every 64 words while node_ready is low (Torus Link
Protocol, sections 4.4 and 7.2), and the sequencer sends both signals to
every port through its fan-out.

Two changes of the testbench came with it. tb_scenarios.sv still used the
port's stream handshake of before the credit streams and did not build
(`Pin not found: 'rx_ready'`), so it now joins each port to its core end
through port_streams, as tb_link.sv does. Its stand-in also restarted the
settle time on every abort frame of its own flagged epoch. With the repeats
both stand-ins then stayed out of READY after the first core reset, and the
run stopped before the first line with `links not up and settled after 400
us`. The sequencer does not restart the settle time on such a frame, and
the stand-in now follows it.

tests/link/run.sh builds a copy of link_tx_link.sv with the repeat disabled
and requires abort_frame_lost to fail on it, as it does:

```
81200329 FAIL line 10: B flagged=1 not within 20 us
81220329 FAIL line 11: A ready=0 broken before B.flagged=1
```

The other twelve scenarios pass with the repeats, and delivered_too_many
still fails as it must.

## 9. Unknown Values

Comparisons in tb/ and tests/ between a DUT output and an expected value
were read for blindness to X: a `!=` that reports a miss, or an `int` cast
before the compare, passes when the DUT drives X in Icarus. The ones below
were changed to `!==` or given an explicit unknown check, each file in its
own commit. Verilator is two-state, so for the testbenches that only it
runs the change matters only if they are run in Icarus.

| File                            | Compare                                                  | Simulator |
|---------------------------------|----------------------------------------------------------|-----------|
| tests/core/tb_reset.sv          | adopted epoch and epoch_local                            | Icarus    |
| tests/core/tb_machine.sv        | potential exponent and data, after int casts             | Verilator |
| tests/core/tb_align.sv          | aligned results, after int casts                         | Verilator |
| tests/core/standin_z_engine.sv  | col_emax                                                 | Verilator |
| tests/core/tb_store.sv          | bank request of an empty writer                          | Verilator |
| tests/host/tb_host_if.sv        | flash page written and read back                         | Icarus    |
| tests/link/tb_link.sv           | epoch byte, delivered words, epoch_remote, protocol errors, down cause | Verilator |
| tests/link/tb_primitives.sv     | DELAYF tap                                               | both      |
| tests/link/tb_crc.sv            | both CRC outputs                                         | Verilator |
| tests/fft/tb_fft_align.sv       | output, after an int cast (reduction XOR)                | Icarus    |
| tb/full/tb_full.sv              | frame headers, TABLE_WRITES                              | Verilator |
| tb/bfm/link_endpoint.sv         | CRC word, closing idle word                              | Verilator |
| tb/reduced/tb_reduced.sv        | TABLE_WRITES, START_REFUSED                              | Verilator |

Calls of check() in tb_host_if.sv were left, because check() fails on an X
condition. Decoding and counting inside the models (frame_network.sv, the
protocol state of link_endpoint.sv) and compares of testbench counters were
not changed.

tests/cases/xcheck/epoch_unknown.sv forces bit 0 of the node core's epoch
output to X once tb_reset has heard its epoch frames. The expected count,
1000, has bit 0 clear. tests/core/run.sh runs it as reset_epoch_unknown,
which must fail. In Icarus 13.0 the old `!=` compare printed PASS with the
planted X, and the new one fails:

```
FATAL: tests/core/tb_reset.sv:135: FAIL: epoch X after hearing 1000
```

Icarus 13 returns $isunknown true for some concatenations of known signed
values, so the checks added here use $isunknown only on single unsigned
vectors, and the FFT test keeps the reduction XOR. A probe of $isunknown on
a concatenation of two known signed 8-bit values returned 0, so the bug was
not reproduced in that form.

`make test-units` at 0665b4d ran every edited unit testbench: the FFT, core
and host runners passed, with reset_epoch_unknown failing as it must, and
the link runner failed only on abort_frame_lost (section 8). It took 6.5
minutes on the shared machine, against 4.3 minutes in the last CI record.
tb_full.sv was only elaborated, with `verilator --lint-only` at N = 64 and
the sources of tb/run_full.sh, without error. link_endpoint.sv ran in the
endpoint pair self-test of tb/run_reduced.sh. The full-size cases (make
full) were not run.

## 10. Exponent Range at Node Level

The exponent scenario (`+scenario=exponent`) runs a timestep whose exponent
sums leave the 8-bit range on all four nodes, end to end. Its vectors come
from the vector writer with three cases of tests/cases/exponent ahead of the
first timestep of the random set, seed 3. The model flags high_over on every
node (output row exponents of 128 in 5 to 34 rows of each node's planes) and low_over on
node 2 alone (a product exponent of -129 in column (8, 8), which node 2 owns).
Run AK ran `tb/run_reduced.sh` on 28f5593 with the exponent scenario added, and every check passed. Every
timestep ended with pb_done on all four nodes 28.1 to 28.5 us after the
start, STATUS read 0x000000f1 on every node 3 us after every start, and the
potentials of ts0 and ts3 matched the model on every node.

```
[reduced] exponent ts2: node 0 STATUS 000000f8, exponent count 1, model flag 0
[reduced] exponent ts2: node 1 STATUS 000000f8, exponent count 1, model flag 0
[reduced] exponent ts2: node 2 STATUS 000020f8, exponent count 2, model flag 1
[reduced] exponent ts2: node 3 STATUS 000000f8, exponent count 1, model flag 0
[reduced] exponent ts3: node 2 STATUS 000000f1 while running
[reduced] exponent ts3: node 2 STATUS 000000f8, exponent count 2, model flag 0
```

The registers read after each done are listed below, for nodes 0 to 3.

| Timestep | Case       | Model flags | STATUS [13] | EXPONENT_ERRORS | Potential          |
|----------|------------|-------------|-------------|-----------------|--------------------|
| ts0      | high_limit | 0 0 0 0     | 0 0 0 0     | 0 0 0 0         | exact              |
| ts1      | high_over  | 1 1 1 1     | 1 1 1 1     | 1 1 1 1         | not compared       |
| ts2      | low_over   | 0 0 1 0     | 0 0 1 0     | 1 1 2 1         | not compared       |
| ts3      | seed 3     | 0 0 0 0     | 0 0 0 0     | 1 1 2 1         | exact              |

The RTL agrees with the model in every node and timestep, so no departure is
listed. The planted run took high_over and low_over alone, with node 3's
exponent_error net in gorget_top forced low and node 0 stated flagged in
low_over. It failed with both misses reported:

```
[reduced] ERROR 126550.0 ns exponent ts0: node 3 STATUS [13] 0, model flag 1
[reduced] ERROR 176155.9 ns exponent ts1: node 0 STATUS [13] 0, model flag 1
[reduced] FAIL 6 errors
```

The scenario adds simulations to both slots of the runner. The wall times
of run AK, with a load average of about 10 on the shared machine, are listed
below.

| Slot          | Before                                 | Run AK                                        |
|---------------|----------------------------------------|-----------------------------------------------|
| main          | main 401 s, windows 471 s: 872 s       | the same, then the planted run 290 s: 1,162 s |
| resets        | resets 666 s                           | the same, then exponent 493 s: 1,159 s        |
| Longest slot  | 872 s                                  | 1,162 s, so 4.8 minutes more                  |

The exponent scenario simulates 303 us and the planted run 176 us. Run T
took main, windows and resets in 147, 143 and 224 s, about a third of the
times of run AK. At that speed the exponent scenario would take about 2.7
minutes and the planted run 1.6, and the longest slot would grow from 290 s
to about 390 s, which is 1.7 minutes more. The whole runner took 36.0 minutes
in run AK, build included, against the 10 minutes that CI allows
test-reduced.

The points below were not checked.

- A flagged timestep was not run on the full-size node (N = 64).
- The lower limit without a flag (low_limit, -128) was not run on the
  reduced machine, only the upper one (high_limit, 127).
- A flagged timestep that ends in an abort, and the clearing of STATUS [13]
  by an abort or a core reset, were not run on the reduced machine. The host
  testbench tests them against a node core stand-in.
- The potential of a flagged timestep was not unloaded.
- The scenario is not part of the line-coverage run (tb/run_coverage.sh).

## 11. Unload Timing (Run BW)

The particle-bus BFM prints, for every unload, the processor cycle of the
first and last response, the request being cycle 0 and a word counted in
the cycle before the edge that samples it. Run BW ran the reduced machine's
scenarios on the RTL of cea2b17 with that line added, and every scenario
passed. The figures of the 29 unloads are listed below.

| Unload                   | Count | First response (cycle) | Last response (cycle) |
|--------------------------|------:|-----------------------:|----------------------:|
| 1,024 words, idle node   | 27    | 18 or 19               | 1,478 or 1,479        |
| 1,024 words, idle node   | 1     | 19                     | 1,458                 |
| 375 words, cut by a bus reset | 1 | 19                     | 549                   |

An idle node therefore returns 1,024 words in about 1,480 cycles, 0.69
words a cycle, and the first word 18 or 19 cycles after the request. The
The full-size node was not run with the timing line in this run.

Run BY ran every scenario on ffc924e, where the response word, enable and
pb_valid pass one fabric register before the pins' I/O logic, and every
scenario passed. Its 33 unloads (32 of 1,024 words, one of 375 cut by a bus
reset) gave their first response in cycle 19 or 20, one cycle later than in
run BW, and the last of 1,024 words in cycle 1,459 to 1,480. The External
Interface Datasheet, section 3.3, takes its figures from run BY.

## 12. Drain Before Done (Run BX)

The drain scenario holds the acknowledges that reach node 0 on all four
ports from the cycle in which its injectors take their last frame, so its
last frames stay in its replay buffers. Run BX ran every scenario on the RTL
of 1a4b9c3, whose sequencer leaves RUN at done only once every up port is
drained, and every scenario passed. The drain scenario printed the lines
below.

```
[reduced] drain: acknowledges to node 0 held from 19.6 us after start
[reduced] drain: node 0 engines finished 28.1 us after start
[reduced] drain: node 0 STATUS 000000f1, pb_done 0, ports drained 0000
[reduced] drain: node 0 START_REFUSED 0 before, 1 after a start with its frames unacknowledged
```

On cea2b17 the same scenario reported done with the frames unacknowledged
(STATUS 000000f8, pb_done 1) and took the start, so it failed. The drain
watch's 64 quiet cycles are checked by an assertion of gorget_top that
fails a done while a port still holds a frame. A scratch copy whose
sequencer takes node_drained from the injectors alone, as before the fix,
ran the drain scenario, and the assertion failed it:

```
[118385.0 ns] %Error: gorget_top.sv:390: Assertion failed in tb_reduced.node[0].u.stream[0]: tb_reduced.node[0].u.stream[0]: done with port 0 holding frames
FAIL  reduced drain  53 s
```

## 13. Bus Reset and Flash Close at the Pins (Runs CL and CM)

Two faults of host_if were found at the pins of 6fbea12. A bus reset that
met a response word in host_bus's fabric stage dropped pb_valid on its first
edge, while the pb_data enable registers, which had no reset, kept the pins
driven for that cycle with the next word. A close that ended a status poll
or a word fetch cleared the bridge's bit count on an edge where SCLK could
rise, and SCLK then stayed high, so the next command reached the flash one
bit short. a194c65 gives each enable register a synchronous set from the
bus reset and clears SCLK on the edge of the close.

Run CL is `bash tests/host/run.sh` with the host testbench's new checks: a
pin check in every bus cycle and every flash select, a sweep of 25 bus
resets 30 to 294 cycles into an unload, and the flash_close scenario of 24
erases each stopped by a close 3.00 to 3.69 us after the erase frame. Run
CM is the resets scenario of tb/run_reduced.sh, whose bus reset through
CONTROL [1] must now meet a staged response word at its first edge, with
the processor model's pin count over the whole run. The testbench changes
are the same in both columns, and only the RTL of host_bus and host_flash
differs.

| Run | Check | RTL of 6fbea12 | RTL of a194c65 |
|-----|-------|----------------|----------------|
| CL | bus_reset_sweep_released | fail, 23 of 25 resets driven in their first cycle | pass |
| CL | pb_data_released_whole_run | fail, 24 cycles | pass |
| CL | flash_close_command, flash_close_read | fail, 11 of 24 trials (12 in the scenario alone) | pass |
| CL | flash_sck_low_at_select_whole_run | fail, SCLK high at 11 selects | pass |
| CL | run.sh in full | 84 passed, 4 failed (two mutation rows written for a194c65 find no line) | 88 passed, 0 failed, 4.2 min |
| CM | reduced resets, seed 3 | fail, node 1 drove pb_data with pb_valid low in 1 cycle, at 405,693.6 ns, the reset's first | pass, every count 0, valid_staged 1 at the first edge |

With only the two simulation assertions of a194c65 added to 6fbea12's RTL,
host_bus's enable assertion fired 828 times (23 cycles of 36 pins) in the
bus reset scenario, and host_flash's SCLK assertion 3,756 times in
flash_close. `bash tb/run_reduced.sh` in full passed on a194c65's RTL in
17.3 minutes, and tb/run_full.sh passed its nine cases with every pin count
0 (random-0: 0 of 76,818 quiet cycles and 0 of 16,384 valid ones), run as
five `--only` runs of two cases each. A pin forced to float for three
response cycles in a scratch copy of tb_reduced and of tb_full was reported
by both. The gate-level smoke run passed with the pin check, but it has no
unload, so it saw no cycle with pb_valid high. The whole gate-level timestep
of a194c65's netlist with the same check passed and counted no cycle against
the rule (runs/gate-full, thirteenth run).
