# Full-Size Place and Route

## 1. Run

The whole full-size node (N = 64, T = 4) was synthesized from a clean export
of 534ff3a with `make synth` and placed and routed on seeds 1 to 4 side by
side, one core each, with the options of `make pnr`:

```sh
make synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/gorget_top.json \
    --lpf constraints/top.lpf --lpf constraints/links.lpf --placer static --seed N \
    --report build/seedN-report.json --placed-svg build/seedN-placed.svg \
    --textcfg build/seedN.config --log build/seedN.log
```

Synthesis took 7.7 minutes. 534ff3a has the FFT engines with their buffers,
feedback lines and twiddle tables in EBR, and the node core before the
timing changes of 30c1e53 and 670b3b9, the injector fix of fb5a85f and the
port fixes of 148d2ad. The first full-size attempt (runs/pnr-first) did not
fit at 108% of TRELLIS_COMB and never legalized.

## 2. Utilization

The design now fits. The resources are listed below against the plan of the
Reciprocal-Space FFT Node Architecture, section 8.

| Resource     | Planned  | Used   | Device | Fill |
|--------------|---------:|-------:|-------:|-----:|
| TRELLIS_COMB | 51,400   | 69,387 | 83,640 | 82%  |
| TRELLIS_FF   |          | 40,940 | 83,640 | 48%  |
| RAMW         |          | 806    | 10,455 | 7%   |
| DP16KD       | 134      | 200    | 208    | 96%  |
| MULT18X18D   | 72 to 104 | 136   | 156    | 87%  |
| TRELLIS_IO   | 116 pins | 87 ports | 365  | 23%  |
| EHXPLLL      | 3        | 3      | 4      | 75%  |
| CLKDIVF      | 4        | 4      | 4      | 100% |
| ECLKSYNCB    | 8        | 8      | 10     | 80%  |

Synthesis gave 42,651 LUT4, 8,426 CCU2C and 806 TRELLIS_DPR16X4. The fill of
82% is above the planned 61%, and 200 of 208 EBR leave little for
Requirement 5.

## 3. Timing After Placement

Placement took about 23 minutes on each seed, of which 980 s went to the
annealing refinement on seed 3. The estimates that nextpnr printed after
placement are listed below in MHz.

| Clock      | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------:|-------:|-------:|-------:|-------:|
| core_clk   | 120 | 41.78  | 45.89  | 38.79  | 33.86  |
| bus_clk    | 100 | 121.20 | 106.96 | 93.73  | 95.39  |
| ctrl_clk   | 50  | 95.48  | 85.20  | 87.04  | 106.17 |
| tx_clk_r (port_tx_clk[0]) | 150 | 148.13 | 161.32 | 144.28 | 131.35 |
| tx_clk_l (port_tx_clk[2]) | 150 | 147.73 | 127.02 | 117.41 | 137.87 |
| rx_clk0    | 150 | 163.27 | 179.05 | 165.07 | 156.62 |
| rx_clk1    | 150 | 163.56 | 181.85 | 192.05 | 150.90 |
| rx_clk2    | 150 | 128.95 | 137.85 | 127.83 | 99.39  |
| rx_clk3    | 150 | 100.76 | 123.14 | 104.73 | 118.60 |

core_clk misses by a factor of about three on every seed. The node core held
the worst paths in its own runs (runs/ooc-core, runs 5 to 7): the
writer-to-tracker path and the column-store port grant, of which the first
has been registered since 534ff3a. The left side's ports (2 and 3) fall
below 150 MHz at this fill, while the same ports met 150 MHz out of context
(runs/ooc-link), so their logic is spread away from banks 6 and 7.

## 4. Edge Clocks

Every edge clock was promoted as the pin plan intends, each side's two
receive clocks on ECLK0 and ECLK1 of the receive bank:

```
Info: Promoted 'port[0].link.receiver.rx_eclk' to bank 2 ECLK0.
Info: Promoted 'port[1].link.receiver.rx_eclk' to bank 2 ECLK1.
Info: Promoted 'port[2].link.receiver.rx_eclk' to bank 7 ECLK0.
Info: Promoted 'port[3].link.receiver.rx_eclk' to bank 7 ECLK1.
```

## 5. Routing

Seed 3 finished routing after 69.6 minutes in all. Seeds 1, 2 and 4 were
still routing, with 38,000 to 132,000 overused wires left, when this record
was written, and have no routed figures. The achieved frequencies of seed 3
after routing are listed below.

| Clock      | Target (MHz) | Achieved (MHz) | Result |
|------------|-------------:|---------------:|--------|
| core_clk   | 120 | 53.63  | fail |
| bus_clk    | 100 | 115.51 | pass |
| ctrl_clk   | 50  | 100.40 | pass |
| tx_clk_r (port_tx_clk[0]) | 150 | 155.86 | pass |
| tx_clk_l (port_tx_clk[2]) | 150 | 155.74 | pass |
| rx_clk0    | 150 | 146.20 | fail |
| rx_clk1    | 150 | 166.81 | pass |
| rx_clk2    | 150 | 143.97 | fail |
| rx_clk3    | 150 | 138.99 | fail |

The core_clk critical path runs 18.65 ns, of which 14.85 ns is routing, from
the read pointer of plane writer FIFO 0 through its distributed RAM and the
plane-store writer selection to the enable of core.line_ready_kx:

```
Info:   clk-to-q  0.40  0.40 Source core.plane_writer[0].fifo.read_ptr_..._Q_2.Q
Info:      setup  0.00  18.65 Source core.line_ready_kx_TRELLIS_FF_Q.CE
Info: 3.80 ns logic, 14.85 ns routing
```

This is the writer-to-tracker path that 670b3b9 registered after the
snapshot was taken. `scripts/check_constraints.py` run on the log and report
of seed 3 fails with 8 errors, one per missed clock in the log and in the
report. Every crossing that nextpnr reported is below 1.7 ns between clocks
and 10.0 ns from asynchronous inputs.

## 6. Not Checked

nextpnr-ecp5 0.11.1 checks hold after routing but prints only violations,
and none was printed (runs/hold). It does not time the ODDRX2F transfer from
SCLK to ECLK. The bitstream was not packed from this run. The
picture placement.png shows the fill of each tile of seed 3 after placement
(grey empty, yellow to red as a tile fills), drawn from the placed SVG by
flow/svg_density_png.py.

## 7. Next Fixes

1. Register the column-store writer heads or bank requests so that a grant
   no longer crosses the FIFO read, the arbiter and the five-way multiplexer
   in one cycle, then continue down the core's critical paths.
2. Bring the fabric fill down toward the plan, starting with the z engines
   (about 4,900 comb cells each against 2,400) and the node core (about
   17,000 against 7,000), which also frees the placer to keep the left ports
   near their banks.
3. Rerun all four seeds once core_clk reaches 120 MHz out of context.

## 8. Later Runs

The runs below followed the fixes of section 7. Each was synthesized with
`make synth` and placed and routed with the options of `make pnr`, from the
tree named. Runs 3 and 4 used trees that merged the core, FFT and port
branches into main before main took them, and the commits they name are all
in main's history. From run 3 on, `flow/floorplan.py` holds each port's
logic beside its own link pins (runs/floorplan).

| Run | Tree | Seeds | TRELLIS_COMB | core_clk routed (MHz) | Link clocks | Worst core_clk path |
|-----|------|-------|-------------:|----------------------:|-------------|---------------------|
| 2 | e75f720, no regions | 2 | 69,508 (83%) | 54.68 | rx_clk1, rx_clk2, rx_clk3 at 143.7, 147.9, 136.4 | injector stage register to a column bank address, 14.18 ns routing |
| 3 | f5bf298 with the core at 228e423, the FFT engines at 545174e and the ports at 82ca317 | 3, and 1 stopped | 59,499 (71%) | 69.38 | every one passes | core reset to the LSR of an xy engine register, 13.01 ns routing |
| 4 | 7c176ea (core reset on a DCCA) with the core at a457a0a and the ports at 7a8d065 | 1 to 4 | 59,564 (71%) | 67.82 to 81.06 | pass on seeds 2 to 4, tx_clk_l 140.8 and rx_clk0 147.6 on seed 1 | a heard epoch through an injector's stream handshake into a port's replay write, 10.5 to 12.7 ns routing |

The figures of run 4 are listed below in MHz, after routing.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------|-------:|-------:|-------:|-------:|-------:|
| core_clk | 120 | 67.82 | 75.32 | 81.06 | 76.57 |
| bus_clk | 100 | 142.92 | 129.75 | 135.26 | 134.01 |
| ctrl_clk | 50 | 134.01 | 134.73 | 131.04 | 126.09 |
| tx_clk_r (port_tx_clk[0]) | 150 | 161.21 | 165.43 | 173.13 | 181.29 |
| tx_clk_l (port_tx_clk[2]) | 150 | 140.79 | 155.76 | 164.58 | 160.49 |
| rx_clk0 | 150 | 147.62 | 176.65 | 190.91 | 168.72 |
| rx_clk1 | 150 | 190.84 | 185.60 | 177.02 | 186.92 |
| rx_clk2 | 150 | 186.81 | 178.73 | 179.37 | 170.65 |
| rx_clk3 | 150 | 163.91 | 161.24 | 181.55 | 174.64 |

Placement took 4.3 to 6.3 minutes and routing 12.4 to 25.2 minutes on each
seed. The project's hold check (runs/hold) passed on every seed of run 4,
with a worst slack of 314 ps over 94,281 checks. Seed 1 of run 3 still had
164,000 overused wires after 28 minutes of routing and was stopped to free
its core, while seed 1 of run 4 routed in 25 minutes.

The FFT cuts took the fill from 83% to 71%. The regions raised every
receive clock of the left side above 150 MHz on three seeds of four. The
reset net of run 3 is now carried on a global network through a DCCA. The
path of run 4 starts at the node core's epoch register, runs through the
handshake between an injector and a port's core side and ends at the
replay write enable of another port, and it crosses the chip twice, because
the ports sit at the banks while the core sits in the middle. The core now
registers the transit output of each receive path next to its port
(d2323eb), and the stream handshake is the next path to register.

```
Info:   clk-to-q  0.40  0.40 Source core.epoch_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  12.34 Source port[1].link.core_side.replay_write_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 10.50 ns routing
ERROR: Max frequency for clock            '$glbnet$core_clk': 81.06 MHz (FAIL at 120.00 MHz)
```

## 9. Release Runs

`make release` was run from clean checkouts of 1995bfa (run 5) and of c60dc7a
(run 6), which differ in the RTL by one term of the node core's abort
handling. The four seeds ran side by side with the simulations. The figures
after routing are listed below in MHz.

| Clock | Target | Run 5 seed 1 | Run 5 seed 2 | Run 5 seed 4 | Run 6 seed 1 | Run 6 seed 2 | Run 6 seed 3 | Run 6 seed 4 |
|-------|-------:|-----:|-----:|-----:|-----:|-----:|-----:|-----:|
| core_clk | 120 | 85.15 | 83.73 | 83.76 | 87.16 | 85.64 | 76.95 | 82.93 |
| bus_clk | 100 | 145.29 | 152.60 | 130.48 | 136.04 | 134.95 | 141.88 | 132.15 |
| ctrl_clk | 50 | 120.05 | 124.72 | 129.62 | 146.99 | 137.46 | 133.40 | 141.54 |
| tx_clk_r (port_tx_clk[0]) | 150 | 167.48 | 177.90 | 173.40 | 174.03 | 174.09 | 165.13 | 173.79 |
| tx_clk_l (port_tx_clk[2]) | 150 | 161.97 | 161.29 | 173.01 | 168.95 | 170.21 | 156.27 | 158.20 |
| rx_clk0 | 150 | 175.19 | 194.21 | 184.23 | 175.62 | 171.41 | 173.34 | 164.07 |
| rx_clk1 | 150 | 199.60 | 187.62 | 190.33 | 180.02 | 188.71 | 172.74 | 180.02 |
| rx_clk2 | 150 | 159.80 | 166.14 | 185.05 | 163.43 | 162.26 | 168.72 | 176.83 |
| rx_clk3 | 150 | 174.64 | 170.62 | 172.18 | 157.43 | 177.90 | 170.56 | 188.47 |
| Hold, worst slack (ps) | 0 | 314 | 317 | 314 | 314 | 314 | 317 | 314 |

Both runs used 58,899 TRELLIS_COMB (70%), 44,548 TRELLIS_FF, 196 DP16KD, 136
MULT18X18D and 11 DCCA. The annealing step of placement took 4.0 to 6.2 minutes and
routing 18.6 to 33.4 minutes on the seeds that finished. Every clock but core_clk met its
target on every routed seed, and the project's hold check passed on each,
over 96,294 checks. Seed 3 of run 5 still had 324 overused wires after 43
minutes of routing and was stopped. Every seed of run 6 routed.

The log of seed 1 of run 5 was written over. The pnr rule keeps no
configuration from a seed that fails a check, so the release's bitstream
step placed and routed seed 1 again and deleted its log first, and that
second run was stopped. The figures of seed 1 in the table were read from
the first log before then. The release now fails its bitstream step at once
when the committed seed left no configuration.

The worst core_clk path of run 6 is the router-stream handshake between a
port's core side and the node core, which the regions pull to opposite ends
of the chip. On seeds 2 and 4 it runs from the released-frame count of port
0's crossing through the port's room compare and tx_ready into the enable of
a transit register of the core, and on seed 3 it stays inside port 1's core
side between its two crossings:

```
Info:   clk-to-q  0.40  0.40 Source port[0].link.released_crossing.dest_count_TRELLIS_FF_Q.Q
Info:      setup  0.00  11.68 Source core.sink[1].to_port.spare_word_TRELLIS_FF_Q_6.CE
Info: 2.02 ns logic, 9.66 ns routing
ERROR: Max frequency for clock            '$glbnet$core_clk': 85.64 MHz (FAIL at 120.00 MHz)
```

The next fixes are a register slice on each port's router streams, placed
with the port, and the room compare from registered counts.

The steps of run 6 took 46.9 minutes side by side. Synthesis, coverage, the
gate-level smoke run, the unit netlists, the four-state run and the hold
probe passed. Place and route failed on core_clk, whose best seed is seed 1
at 87.16 MHz, and the seed summary reads:

```
core_clk                         87.2/120   FAIL     85.6/120   FAIL     76.9/120   FAIL     82.9/120   FAIL
committed seed 1: NOT met, other seeds meeting timing: none
```

The full-size cases failed on fault-crc with the start-interval check that
runs/sim-full, section 9, replaced, and the bitstream step failed because
no seed met timing. The picture
placement-c60dc7a.png shows the fill of each tile of seed 1 of run 6 after
placement, drawn by flow/svg_density_png.py. No bitstream was packed, because
no seed met core_clk.

## 10. Restructured Core

### Run 7, first restructure

A merge of the credit streams, the store unit with registered grants and an
early cut of the node core split (a tree between 6cf2d68 and 8af76d1, not
committed as such) was synthesized and placed and routed with `make
release-pnr` on seeds 1 to 4. It took 64,613 TRELLIS_COMB (77%, was 70%),
47,687 TRELLIS_FF, 196 DP16KD, 136 MULT18X18D and 1,084 TRELLIS_RAMW. The
credit stream ends, the store unit's two-entry heads and registered grants
and the unit output registers account for the growth of about 5,700 cells.

Seed 4 routed in 36 minutes. Seeds 1 to 3 still had 65,400, 169 and
136,660 overused wires after 45 minutes of routing and were stopped, so the
table has one column.

| Clock | Target | Run 7 seed 4 | Run 6 seed 4 |
|-------|-------:|-----:|-----:|
| core_clk | 120 | 87.73 | 82.93 |
| bus_clk | 100 | 119.20 | 132.15 |
| ctrl_clk | 50 | 140.59 | 141.54 |
| tx_clk_r (port_tx_clk[0]) | 150 | 177.49 | 173.79 |
| tx_clk_l (port_tx_clk[2]) | 150 | 172.06 | 158.20 |
| rx_clk0 to rx_clk3 | 150 | 171.26 to 191.68 | 164.07 to 188.47 |
| Hold, worst slack (ps) | 0 | 314 | 314 |

The router-stream handshake is gone from the worst paths. nextpnr reports
one path per clock, so every core_clk endpoint of the routed SDF was listed
by scripts/setup_paths.py, which propagates the SDF's max delays from every
core_clk launch. It finds 1,080 of 90,335 endpoints failing, and the groups
below hold nearly all of them.

| Start | End | Endpoints | Worst slack (ps) |
|-------|-----|----------:|-----------------:|
| port status (link_up, abort_in) | sequencer | 27 | -2,778 |
| sequencer engine_abort | xy engines | 245 | -2,265 |
| sequencer port epoch copy | receive paths, stream ends | 336 | -1,901 |
| stream end reset level | stream end buffers | 60 | -1,569 |
| plane writer FIFO | plane store port read grant | 21 | -1,522 |
| stream end delivery | stream end buffer | 33 | -1,423 |
| sequencer fwd_start | xy engines | 57 | -1,122 |
| column commit entry | column tracker | 24 | -1,093 |
| stream end send | stream end send | 9 | -1,009 |
| xy engine | xy engine | 23 | -910 |

Most of the failing endpoints lie on broadcasts from the sequencer that cross
the device to registers in every engine, port and stream end, and on the port
status that comes back into the sequencer through logic. The fixes that
follow give each far user an input register of its own, with one copy per
destination, register the port status at both ends, and cut the paths inside
the stream ends and the store ports. The failed routing of three seeds at 77%
fill is a second limit. The picture placement-run7.png shows seed 4 after
placement.

### Run 8, port status registered at both ends

The port status group of run 7 ran from each port's link_up, abort_in and
remote epoch through the sequencer's logic, 2.8 ns over. efe9c01 registers
every port's status twice on its way into the node core and the local epoch
and abort_out once on the way back, and the sequencer waits six cycles
before an abort refers to the current epoch (Torus Link Protocol, section
7.5). `make release-pnr` ran on efe9c01 with the four seeds side by side.
Every seed routed, in 49 to 61 minutes from the start of synthesis, where
three seeds of run 7 did not converge.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| core_clk (120 MHz) | 98.07 | 92.93 | 98.20 | 80.91 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 135.45 | 181.29 | 171.44 | 162.23 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 178.35 | 168.83 | 118.58 | 154.58 |
| rx_clk0 to rx_clk3 (150 MHz) | 170.4 to 184.3 | 157.7 to 196.2 | 171.8 to 186.7 | 154.2 to 194.3 |
| bus_clk (100 MHz) | 139.30 | 130.29 | 100.36 | 142.35 |
| ctrl_clk (50 MHz) | 112.10 | 111.40 | 91.70 | 119.90 |
| Hold, worst slack (ps) | 314 | 394 | 314 | 314 |
| Failing core_clk endpoints | 626 | 709 | 652 | 1,365 |

Fill was 66,935 TRELLIS_COMB (80%), 50,368 TRELLIS_FF, 1,164 TRELLIS_RAMW,
196 DP16KD and 136 MULT18X18D. That leaves 16,705 comb cells, 12 EBR and 20
multipliers, so requirement 5 (about 5,900 cells and 12 multipliers) would
bring the fill to 87%.

scripts/setup_paths.py on each seed's SDF gave the groups below, worst
slack in ps. The port status group is gone from every seed.

| Start | End | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------|-----|-------:|-------:|-------:|-------:|
| sequencer fwd_start | xy engines | -1,417 | -2,141 | -1,563 | -3,739 |
| sequencer fwd_start | column tracker, scheduler | -1,000 | -601 | -654 | -2,565 |
| sequencer engine_abort | xy engines | -879 | -1,307 | -1,814 | |
| plane writer FIFO | plane store port read grant | -1,857 | -2,236 | | |
| plane bank EBR | xy engine | -1,547 | -1,511 | -767 | |
| xy engine | xy engine | | -2,057 | | |
| tx_receive stream end reset | tx_to_core, stream end | -1,864 | | -1,358 | |
| port epoch_byte | tx_to_core, replay buffer | -803 | -1,547 | -1,097 | |
| column writer FIFO | column store port | -956 | -1,289 | | |

The transmit clock misses on seeds 1 and 3 are new. On seed 1 the tx reset
of port 0 drives the ODDRX2F resets and 47 registers of the three PRBS
generators, 455 ps over. On seed 3 the synchronized clock_bad of port 2
feeds the transmit link's training decision through four LUT levels, 1,766
ps over. The fixes that follow take the PRBS generators off the reset, give
the gearing a reset register of its own and register clock_bad once more in
tx_clk. The picture placement-run8.png shows seed 2.

### Run 9, broadcast copies, engine inputs, stream ends and stores

The groups of run 8 were cut at their causes, and the netlist showed why
several fixes of run 7 had not taken: keep on a variable does not stop
Yosys from merging identical registers, so the sequencer's four port epoch
copies, its injector and receive path copies, the trackers' RAM write
registers and the port status stages had each folded into one register. The
tree def21da puts keep on the always_ff blocks, gives every engine, tracker
and the scheduler its own abort, fwd_start and run_clear registers, registers
every engine input, splits the xy corner-turn read, registers the pauses and
released-word flags of the credit ends and the transmit take of
link_core_side, decides the store ports from registered requests, takes the
PRBS generators off the transmit reset and registers clock_bad once more.
`make release` ran on a clean checkout of def21da.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| core_clk (120 MHz) | 116.99 | not routed | not routed | 106.26 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 172.38 | | | 172.21 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 169.72 | | | 146.35 |
| rx_clk0 to rx_clk3 (150 MHz) | 165.8 to 191.1 | | | 168.8 to 194.0 |
| bus_clk (100 MHz) | 118.20 | | | 132.91 |
| ctrl_clk (50 MHz) | 142.33 | | | 129.28 |
| Hold, worst slack (ps) | 314 | | | 314 |
| Failing core_clk endpoints | 6 | | | 12 |

Seeds 2 and 3 were stopped by hand after 69 minutes of nextpnr, with
184,910 and 38,400 arcs left to route and batches of up to 620 s per 1,000
iterations on seed 2, so that the next run had the cores. Seeds 1 and 4
routed in 62 and 46 minutes. Fill was 67,447 TRELLIS_COMB (80%), 52,354
TRELLIS_FF, 1,180 TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D.

The failing core_clk endpoints of the two routed seeds are listed below
(scripts/setup_paths.py, `make setup-report`).

| Seed | Start | End | Endpoints | Worst slack (ps) |
|------|-------|-----|----------:|-----------------:|
| 1 | z engine col_done_index | block tracker count | 3 | -215 |
| 1 | line tracker line_last | line_ready_kx enable | 3 | -88 |
| 4 | transmit multiplexer out_free | transit_ready | 4 | -1,078 |
| 4 | sequencer heard_above_next | epoch_dead, sequence_state | 2 | -240 |
| 4 | stream end tx_send, xy engine, injector to column port | | 6 | -146 to -130 |

On seed 1 the block count path routes a z engine's completion index 2.9 ns
into five LUT levels, and the line tracker's enable is the OR of 64 flags
routed 4.9 ns to line_ready_kx. On seed 4 port 1's tx_ready crosses 4.8 ns
into the transmit multiplexer and then four LUT levels of the binding into
the registered transit_ready. The tx_clk_l miss of seed 4 is one net, the
transmit reset of port 2 routed 6.3 ns to the LSR of its forwarded-clock
IOL. The two seed 1 paths were fixed in 5ae06db for run 10. The crossing
check of seed 1 passed all 43 pairs, the smallest slack 3.844 ns from
ref_clk to tx_clk_r. The bitstream step failed, because the pnr rule keeps no
configuration of a seed that misses a clock. Every other step of the release
passed (full, coverage 94.0%, gate, gate-units, xcheck, hold probe, 20 reset
rounds). The picture placement-run9.png shows seed 1.

### Run 10, release run of 604730b

The two paths that held seed 1 of run 9 were cut in 5ae06db: the block
tracker registers the z engines' column completions on entry, and the line
tracker takes the enable of line_ready_kx from a register. `make release`
ran on a clean checkout of 604730b in 98 minutes.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| core_clk (120 MHz) | 104.93 | 114.08 | not routed | not routed |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 184.03 | 178.13 | | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 148.43 | 139.70 | | |
| rx_clk0 to rx_clk3 (150 MHz) | 168.5 to 191.7 | 159.9 to 192.6 | | |
| bus_clk (100 MHz) | 149.57 | 138.75 | | |
| ctrl_clk (50 MHz) | 137.76 | 133.65 | | |
| Hold, worst slack (ps) | 314 | 394 | | |
| Failing core_clk endpoints | 162 | 23 | | |

Seeds 1 and 2 routed in 72 and 92 minutes of nextpnr. Seeds 3 and 4 were
stopped by hand after 85 minutes with 97,984 and 93,601 arcs left, so that
the run ended in time to be recorded. Fill was 67,514 TRELLIS_COMB (80.7%),
52,385 TRELLIS_FF, 1,180 TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D.

The failing paths of the two routed seeds are listed below (`make
setup-report`, and scripts/setup_paths.py on port_tx_clk[2]).

| Seed | Clock | Start | End | Endpoints | Worst slack (ps) |
|------|-------|-------|-----|----------:|-----------------:|
| 1 | core_clk | receive path in_first | receive stream core end head load | 110 | -1,192 |
| 1 | core_clk | receive path | injector frame source | 26 | -910 |
| 1 | core_clk | port epoch_remote_valid | epoch_remote | 20 | -284 |
| 2 | core_clk | column tracker dispatch write_addr | emax_greater | 1 | -304 |
| 2 | core_clk | receive path in_first | receive stream core end head | 22 | -161 |
| 2 | tx_clk_l | clock_bad_tx of port 3 | transmit link training decision | 44 | -491 |

The worst path of seed 1 runs from a receive path's registered first word
through the receive stream's core end, back into the receive path's transit
and local windows and out to the core end's head load again, with 7.1 ns of
routing. rx_path drives its in_ready from its inputs (97 of its 217 output
bits come through logic, make check-unit-outputs), so the two units form one
combinational path, which the placement of seed 1 stretched across the
core. The next fix is a registered ready at the receive path's input, with
a two-entry skid buffer so that the stream keeps one word per cycle. The
tx_clk_l misses of both seeds start at the added clock_bad register, which
the placer left 5.1 ns from the training decision of port 3, so that
register wants keeping beside its loads, or the decision a register of its
own.

The crossing check of seed 1 passed all 43 pairs, the smallest slack
3.973 ns from ref_clk to tx_clk_l. The nine full-size cases passed
(479.95 to 488.11 us), coverage was 94.0% of rtl/ (3,537 of 3,762 lines),
and gate, gate-units, xcheck, the hold probe and 20 of 20 reset rounds
passed. The steps pnr, setup and bitstream failed: core_clk missed on both
routed seeds, two seeds left no SDF, and the pnr rule keeps no configuration
of a seed that misses a clock, so no primary, golden or flash image was
packed. The picture placement-run10.png shows seed 2.

### Run 11, release run of 9bc4da9, stopped

The paths that held run 10 were cut in 9bc4da9: each receive path takes its
frames through a two-entry register slice (rtl/core/stream_skid.sv), so its
in_ready leaves a flip-flop and the stream end's head logic and the local
injector no longer wait on the path's decode; each transmit multiplexer hands
its words to the port's stream end through such a slice; the column tracker
compares a commit's exponent with all four maxima at once; each port decides
the largest heard epoch from registered half compares; and the floorplan puts
the clock_bad synchronizer and each port's transmit reset in the port's
transmit region. `make release` ran on a clean checkout of 9bc4da9 and was
stopped after about 75 minutes, when the machine stopped, before any seed had
finished routing.

Synthesis, the nine full-size cases (480.80 to 490.24 us), coverage (94.3% of
rtl/, 3,574 of 3,790 lines), gate, gate-units, xcheck and the hold probe had
passed. Fill was 67,857 TRELLIS_COMB (81%), 53,264 TRELLIS_FF, 1,180
TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D. The placer's core_clk estimates
were 74.49, 69.34, 83.78 and 66.21 MHz on seeds 1 to 4; run 10's were 76.70,
85.93, 83.86 and 93.24 MHz, and neither set foretold the routed figures. About
50 minutes into routing, seed 1 had 117,000 arcs left, seed 3 170,000, and
seeds 2 and 4 about 268,000 each. The reset rounds, crossings, setup report
and bitstream steps had not finished, and no routed figure of this tree
exists.

### Run 12, release run of b627106, no seed routed

b627106 is 9bc4da9 with the register slice's spare state kept as in_ready
itself, so that the ready leaves a flip-flop with no inverter. `make release`
ran on a clean checkout of b627106. No seed routed:

| Seed | Placer estimate, core_clk (MHz) | End |
|-----:|--------------------------------:|-----|
| 1 | 69.64 | stopped by hand after 51 minutes of routing, 206,968 arcs left, 1,676 fewer than 35 minutes before |
| 2 | none | stopped by hand after 46 minutes in the static placer's strict legalisation of 70,811 cells, which takes under a minute on the other seeds |
| 3 | 79.07 | stopped by hand after 51 minutes of routing, 271,807 arcs left, 506 more than 35 minutes before |
| 4 | 78.86 | stopped by hand after 68 minutes of routing, 183,682 arcs left, 2,003 fewer than 17 minutes before |

Batches of router1 took up to 338 s per 1,000 iterations, against 2 to 20 s
early in the same runs. The seeds were stopped so that the cores went to run 13.
Fill was 67,857 TRELLIS_COMB (81%) and 53,264 TRELLIS_FF. The nine full-size
cases passed (480.80 to 490.24 us), coverage was 94.3% of rtl/ (3,574 of
3,790 lines), and gate, gate-units, xcheck, the hold probe and 20 of 20 reset
rounds passed. The steps pnr, crossings, setup and bitstream failed, for want
of a routed seed.

Two probes ran on the netlist of run 12, with the same placement on each
seed, as the placer estimates showed.

- router2 (`--router router2 --threads 2`, seeds 1 to 4) did not converge:
  on seed 1 the overused wires fell from 101,385 to 32,370 in six iterations
  and then rose again to 35,579 by the ninth, and on seed 4 they rose from
  24,992 to 28,509 between the eleventh and thirteenth. The runs were stopped
  after about 30 minutes of routing. router1 stays the release router.
- router2 with `--router2-heatmap` on seed 1, stopped after its fourth
  iteration (37,193 overused wires), shows where the routing is short. The
  picture congestion-run12.png (flow/congestion_png.py, black for no
  congestion, red to yellow for the most) has the congestion in the middle
  and lower left of the core area, about X 24 to 72 and Y 40 to 72, and
  little in the port regions at the edges. By net, the store unit takes
  16,126 of the heatmap's 75,733 counts: the plane and column store ports'
  unload word, writer-select and z write-back pop nets, each fanned out
  across the 36-bit store multiplexers. The z engines take 3,056 to 5,691
  each, the xy engines 1,314 to 3,123, each port 2,268 to 2,838, the stream
  scheduler 2,289 and the sequencer 1,872, the most congested single net
  being its state decode.

### Run 13, release run of ce6c8d2

ce6c8d2 is b627106 with the sequencer's 40-bit heard-epoch compares taken
from the borrow of a subtraction, so that each maps to a carry chain
(runs/ooc-core, Units after the slices and the carried compares). `make
release` ran on a clean checkout of ce6c8d2 in 2 hours 41 minutes, beside
the end of run 12 and its heatmap probe for the first hour, CI for half an
hour, and a gate-level timestep throughout.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 96.23 | 88.18 | 86.39 | 85.30 |
| core_clk (120 MHz) | not routed | not routed | 114.03 | not routed |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | | 176.03 | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | | 176.34 | |
| rx_clk0 to rx_clk3 (150 MHz) | | | 159.74 to 191.83 | |
| bus_clk (100 MHz) | | | 133.21 | |
| ctrl_clk (50 MHz) | | | 75.32 | |
| Hold, worst slack (ps) | | | 394 | |
| Arcs left at the 150-minute time-out | 847 | 106,402 | routed in 81 minutes | 119,069 |

Fill was 67,549 TRELLIS_COMB (80.8%), 53,264 TRELLIS_FF, 1,180
TRELLIS_RAMW, 196 of 208 DP16KD and 136 of 156 MULT18X18D, 308 comb cells
fewer than run 12. The floorplan's fix for tx_clk_l held: both transmit
clocks routed at 176 MHz, against 139.70 and 148.43 MHz in run 10.

nextpnr's worst core_clk path on seed 3 (-436 ps) starts at the core reset
register, passes the global buffer of core_rst into host_core's start
pulse, `start_sync & ~start_prev & ~rst`, which leaves host_core through
logic, then four LUT levels of the sequencer's start decision, 3.05 ns
across the device, into the clear of inverse_done_seen:

```
Info:   clk-to-q  0.40  0.40 Source core_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  1.50  1.89 Net core_reset_local (58,4) -> (67,0)
Info:      logic  0.18  2.07 Source host.u_core.start_prev_LUT4_B.F
Info:    routing  3.05  7.80 Net core.sequencer.charges_valid_LUT4_B_Z (28,65) -> (38,20)
Info:      setup  0.29  8.77 Source core.sequencer.inverse_done_seen_TRELLIS_FF_Q_3.LSR
Info: 1.58 ns logic, 7.19 ns routing
```

`make setup-report` reads the SDF, which has no arc through the global
buffer, so it does not list that path. It lists four failing endpoints:

| Start | End | Endpoints | Worst slack (ps) |
|-------|-----|----------:|-----------------:|
| xy engine 3 s4_real | alignment sticky into align_im part | 1 | -115 |
| host_core planes_loaded | sequencer inverse_done_seen, through charges_valid | 2 | -41 |
| xy engine 0 ct_q3 | alignment sticky into align_im part | 1 | -11 |

The crossing step read seed 1, which left no SDF, and failed.
scripts/crossing_delays.py run by hand on seed 3 passed all 43 pairs. The
smallest slack was 0.101 ns, from the right PLL's ready register in ref_clk
to the asynchronous reset of port 1's transmit reset synchronizer (6.566 ns
against 6.667 ns), which the floorplan of 9bc4da9 now holds in the port's
transmit region; it was 3.973 ns in run 10. The nine full-size cases passed
(480.80 to 490.24 us), coverage was 94.3% of rtl/ (3,578 of 3,794 lines),
and gate, gate-units, xcheck, the hold probe and 20 of 20 reset rounds
passed. The steps pnr, crossings, setup and bitstream failed: core_clk
missed on the one routed seed, the committed seed did not finish, and no
image was packed. The picture placement-run13.png shows seed 3.

07473aa cuts the first two groups at their cause: host_core sends the start
pulse and charges_valid from registers, and the sequencer clears
inverse_done_seen from its registered busy instead of from run_start. `make
gate-units` passed on its tree (the node core netlist through a timestep of
node 5). It was not placed in a release run. The xy engine's alignment sticky path is not
changed.

### Run 14, release run of cc876b6, stopped

cc876b6 is 07473aa with two changes. Each xy engine chooses the bank or
corner-turn word into a register of its own before the alignment, which
cuts the -115 ps and -11 ps paths of run 13's seed 3 at their start, and
the sequencer keeps its watchdog, settle and give-up limits as flags, which
takes the settle count's compare out of a 7.7 ns path into the sequence
state. `make release` ran on a clean checkout of cc876b6 beside a gate-level
timestep and test runs, and for its last 20 minutes beside run 15.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 75.76 | 67.24 | 77.96 | 66.96 |
| Arcs left when stopped, after 58 to 62 minutes of routing | 133,213 | 131,811 | 217,491 | 158,135 |
| Time of the last 1,000 router iterations (s) | 352.56 | 522.95 | 14.59 | 32.87 |

The placer estimates were 9 to 21 MHz below those of run 13 with the same
fill (67,564 TRELLIS_COMB, 53,496 TRELLIS_FF, 196 DP16KD, 136 MULT18X18D).
Run 13's seed 3, the one that routed, had 45,976 arcs left after 50 minutes
of routing, and these seeds had three to five times as many, with seeds 1
and 2 spending minutes per thousand iterations. The four routers were
stopped by hand, so that a release run of the store side's change (run 16)
could use their cores. The steps pnr, crossings, setup and
bitstream failed for that reason. full (nine cases, runs/sim-full, run AK),
coverage (94.0% of rtl/, 3,586 of 3,815 lines), gate, gate-units, xcheck,
the hold probe and 20 of 20 reset rounds (next start at most 82.8 us after
a reset, 95 minutes) passed, 8 of the 12 steps.

### Run 15, four seeds of 43c44ac

43c44ac is cc876b6 with the store side's flush copies and the kept staged
words (Unit wiring of run 13, below). `make release-pnr` ran on a clean
checkout of 43c44ac beside run 14's last 20 minutes and run 16. A second
synthesis of the same commit in another clean checkout gave a netlist JSON
identical to the byte (MD5 3fc9f9d85410ea042f769aa4202c4437), so a release
run of 43c44ac would place and route the same netlist.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 84.18 | 87.71 | 81.62 | 90.16 |
| core_clk (120 MHz) | not routed | 114.90 | not routed | 124.70 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | 182.32 | | 173.46 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | 178.38 | | 186.05 |
| rx_clk0 to rx_clk3 (150 MHz) | | 166.00 to 177.53 | | 169.84 to 189.47 |
| bus_clk (100 MHz) | | 132.56 | | 135.46 |
| ctrl_clk (50 MHz) | | 73.06 | | 81.34 |
| ref_clk (100 MHz) | | 215.94 | | 226.55 |
| Hold, worst slack (ps) | | 317 | | 314 |
| Routing time | 21,157 arcs left at the 150-minute time-out | 124 minutes | 106,973 arcs left at the time-out | 84 minutes |

Seed 4 is the first full-chip run in which every clock meets its target,
core_clk included, with hold met by the project's SDF check (314 ps over
120,135 checks) and a textual configuration kept by the pnr rule. Its fill
is 67,542 TRELLIS_COMB (80.8%), 53,753 TRELLIS_FF, 1,180 TRELLIS_RAMW, 196
of 208 DP16KD and 136 of 156 MULT18X18D, which leaves 16,098 comb cells, 12
DP16KD and 20 MULT18X18D for requirement 5 (about 5,900 cells and 12
multipliers, Design Review Record, T4), a fill of 87.8% with it.
`make setup-report`'s script found no failing core_clk endpoint among
97,960, and scripts/crossing_delays.py passed all 43 pairs, the smallest
slack 1.711 ns from ref_clk to tx_clk_r. nextpnr's worst core_clk path runs
from a store port's registered writer_busy through the local and reader
grants of one bank and the OR of the four banks into a read grant, with
3.18 ns of its 6.72 ns of routing between two banks:

```
Info:   clk-to-q  0.40  0.40 Source core.stores.plane_port.writer_busy_TRELLIS_FF_Q_3.Q
Info:    routing  3.18  5.09 Net core.stores.plane_port.local_granted_LUT4_Z_2_D_LUT4_D_Z[2] (44,20) -> (60,59)
Info:      setup  0.00  8.02 Source core.stores.plane_port.read_grant_TRELLIS_FF_Q_1.M
Info: 1.29 ns logic, 6.72 ns routing
Info: Max frequency for clock '$glbnet$core_clk': 124.70 MHz (PASS at 120.00 MHz)
```

Seed 2 routed with two failing core_clk endpoints. The worst (-370 ps)
starts at the header server's kx register, 4.24 ns of routing from the line
exponent tables, and runs through the table read and the choice of the
plane into header_line_exp_q. The other (-6 ps) is a z engine's alignment,
from its registered shift through the sticky bit into the part register,
the same logic as the xy engines' alignment after cc876b6:

```
Info:    routing  4.24  4.64 Net core.header_server.line_exponent[3].exponent_table.0.2_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q[1] (65,71) -> (68,14)
Info:      setup  0.00  8.70 Source core.header_server.header_line_exp_q_TRELLIS_FF_Q_3.DI
ERROR: Max frequency for clock '$glbnet$core_clk': 114.90 MHz (FAIL at 120.00 MHz)
```

The committed seed is 1, which did not route, so run 15 does not meet the
bar of the committed seed and one other. The picture placement-run15.png
shows seed 4 (flow/placement_png.py, depth 2), with the store side in the
middle.

### Run 16, release run of d82725d

d82725d holds the RTL of 43c44ac, with the exponent scenario of the reduced
machine, the host tests of the control reset and records on top. Its netlist
differs from that of run 15 only through IMAGE_ID, which carries the commit,
and placement and routing are new. `make release` ran on a clean checkout
of d82725d in 2 hours 48 minutes, beside run 15, CI and a gate-level
timestep.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 85.35 | 83.93 | 81.92 | 75.47 |
| Arcs left at the 150-minute time-out | 26,949 | 51,739 | 49,385 | 27,307 |

No seed finished routing, so pnr, crossings, setup and bitstream failed.
full (nine cases, 479.19 to 488.67 us), coverage (94.0% of rtl/, 3,590 of
3,819 lines), gate, gate-units, xcheck, the hold probe and 20 of 20 reset
rounds (next start at most 82.8 us after a reset) passed, 8 of the 12 steps.
Fill was 67,563 TRELLIS_COMB and 53,753 TRELLIS_FF. Runs 15 and 16 place the
same logic, and of their eight seeds two finished routing in 150 minutes and
one met every clock. What limits the routed seeds is listed under run 15.
Because IMAGE_ID follows the commit, even a commit of records alone gives a
new netlist, so a seed's figure does not carry from one commit to the next.

### Run 17, release run of aa8ef6b

aa8ef6b is b86979a with three changes: the engines register the alignment's
sticky mask (the -6 ps z engine path of run 15's seed 2, FFT Out-of-Context
Timing, section 9), IMAGE_ID taken from the design sources' objects in git
instead of the commit hash, so that commits of records keep the netlist,
and the place and route time-out raised from 150 to 240 minutes, because
five of the six seeds stopped at 150 minutes in runs 15 and 16 had under
52,000 arcs left and were still falling by about 5,000 per 20,000 router
iterations. `make release` ran on a clean checkout of aa8ef6b, beside CI
and, for its last two hours, run 18.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 84.18 | 79.85 | 84.62 | 89.80 |
| core_clk (120 MHz) | 118.91, fails | not routed | not routed | 122.06 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 181.88 | | | 182.4 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 186.19 | | | 179.0 |
| rx_clk0 to rx_clk3 (150 MHz) | 175.69 to 191.31 | | | 177.9 to 189.2 |
| bus_clk (100 MHz) | 126.18 | | | 122.4 |
| ctrl_clk (50 MHz) | 104.72 | | | 114.2 |
| ref_clk (100 MHz) | 173.70 | | | 224.3 |
| Hold, worst slack (ps) | 314 | | | 314 |
| Routing | 79 minutes | 58 arcs left at the 240-minute time-out, the last 1,000 iterations taking 1,676 s | 2,402 arcs left at the time-out | 99 minutes |

Seed 4 meets every clock and hold, the second full-chip seed to do so
after run 15's seed 4. The committed seed 1 misses core_clk by 77 ps, so
pnr and bitstream failed. Fill: 67,489 TRELLIS_COMB (80.7%), 53,915
TRELLIS_FF, 1,180 TRELLIS_RAMW, 196 DP16KD, 136 MULT18X18D. Seed 1's two
failing paths run from a port's transmit slice in the core to that port's
credit sender and back into the slice within one cycle:

```
Info:   clk-to-q  0.40  0.40 Source core.transmit.port[0].output_slice.out_valid_TRELLIS_FF_Q.Q
Info:    routing  1.77  2.16 Net tx_valid[0] (96,37) -> (116,23)
Info:    routing  2.90  5.80 Net stream[0].ends.tx_send.frame_open_LUT4_Z_B[2] (116,23) -> (82,45)
Info:      setup  0.29  8.41 Source core.transmit.port[0].output_slice.in_ready_TRELLIS_FF_Q.LSR
Info: 1.40 ns logic, 7.01 ns routing
ERROR: Max frequency for clock              '$glbnet$core_clk': 118.91 MHz (FAIL at 120.00 MHz)
```

The sender's ready to the slice was ready && !reset_seen, all registers,
so the slice's consume (valid && ready) and the sender's take were one
function of the same nets, and synthesis built them as one LUT, which the
placer put at the port. 8251658 gives the sender a kept flip-flop loaded
with the next value of ready && !reset_seen, held equal to it by an
assertion (a planted copy that misses credit_reset failed tb_credit). In
8251658's netlist the cone of the slice's in_ready holds one register of the
sender and no LUT that the sender also uses.

The release step setup-report passed seed 1 with no failing endpoint,
because scripts/setup_paths.py left out the capture register's setup time
(287 ps on an LSR input). 8251658 counts it; on seed 1's SDF the script then
finds the same two endpoints as nextpnr (-77 and -43 ps), and a bad case
with a setup time is refused by make check-setup-paths. The step failed
for seeds 2 and 3, which left no SDF. crossings passed on seed 1 (43 of 43,
smallest slack 2.150 ns, ref_clk to tx_clk_l). full (nine cases, 479.19 to
488.67 us, bit-exact), coverage (94.0%), gate, gate-units, xcheck, the hold
probe and 20 of 20 reset rounds passed: 9 of the 12 steps. The picture
placement-run17.png shows seed 1.

### Run 18, release run of 8251658, stopped

`make release` ran on a clean checkout of 8251658 beside CI and the last
hour of run 17. synth, full (nine cases, 479.19 to 488.67 us, bit-exact),
coverage (94.0% of rtl/, 3,601 of 3,831 lines), gate, gate-units, xcheck,
the hold probe and 20 of 20 reset rounds (next start at most 82.8 us after
a reset) passed. The four routers were stopped by hand after 92 to
96 minutes of routing, long before the 240-minute time-out, with the arcs
left in the table below, so that the records could be committed; pnr,
crossings, setup and bitstream have no result. At the same point of
routing, run 17's seeds 1 and 4 were close to done, so these placements
route more slowly, beside CI and run 17 as they were.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 82.34 | 82.30 | 89.66 | 81.06 |
| Arcs left when stopped | 91,031 | 80,155 | 46,240 | 32,197 |
| Minutes of routing when stopped | 96 | 96 | 92 | 93 |

### Run 19, release run of 9121c8d

9121c8d carries the design sources of 8251658 (IMAGE_ID 0xd58dab0b) and
adds only a script change, so its placements are those of run 18, as the
placer estimates show, and its routers followed run 18's to the arc at the
same iteration. `make release` ran on a clean checkout of 9121c8d, alone on
the machine apart from a gate-level timestep and two synthesis probes of
one core each.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 82.34 | 82.30 | 89.66 | 81.06 |
| core_clk (120 MHz) | not routed | not routed | 120.42 | 116.97, fails |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | | 180.73 | 186.88 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | | 188.82 | 181.98 |
| rx_clk0 to rx_clk3 (150 MHz) | | | 167.79 to 189.36 | 161.86 to 195.54 |
| bus_clk (100 MHz) | | | 149.43 | 128.65 |
| ctrl_clk (50 MHz) | | | 79.35 | 87.15 |
| ref_clk (100 MHz) | | | 218.29 | 184.47 |
| Hold, worst slack (ps) | | | 314 | 317 |
| Routing | 15,473 arcs left at the 240-minute time-out | 15,515 arcs left at the time-out | 155 minutes | 144 minutes |

Seed 3 meets every clock and hold, the third full-chip seed to do so, with
33 ps to spare on core_clk. Its worst path runs from host_core's registered
start, placed at the top left, through the sequencer's epoch checks into a
tracker's run_clear copy:

```
Info:   clk-to-q  0.40  0.40 Source host.u_core.start_TRELLIS_FF_Q.Q
Info:    routing  2.76  3.15 Net start (8,12) -> (36,39)
Info:    routing  1.57  8.30 Net core.sequencer.run_clear_TRELLIS_FF_Q_DI (43,51) -> (46,71)
Info:      setup  0.00  8.30 Source core.own_line_tracker.run_clear_TRELLIS_FF_Q.M
Info: 1.29 ns logic, 7.01 ns routing
```

Seed 4 misses core_clk by 216 ps on the node number, which host_core holds
at the top left and the stream scheduler reads 6.22 ns of routing away at
the bottom right, and by 41 ps on port 3's rx_credit_reset register into
its credit sender's kept ready (scripts/setup_paths.py, four failing
endpoints):

```
Info:   clk-to-q  0.40  0.40 Source host.u_core.node_id_TRELLIS_FF_Q_1.Q
Info:    routing  6.22  6.62 Net node_id[1] (46,16) -> (110,89)
Info:      setup  0.00  8.55 Source core.scheduler.stream_on_TRELLIS_FF_Q_22.M
Info: 0.94 ns logic, 7.61 ns routing
ERROR: Max frequency for clock              '$glbnet$core_clk': 116.97 MHz (FAIL at 120.00 MHz)
```

host_core passes the node number on only while the node is idle, yet it
is timed as a one-cycle path, so a registered copy at the scheduler (or a
multicycle with its proof) would take it off the core clock's critical set. The start
pulse of seed 3 and the credit reset of seed 4 are the same kind of
long single-register fan-out. By hand, scripts/crossing_delays.py passed
seeds 3 and 4 (43 of 43 pairs each, smallest slack 1.294 ns on seed 3,
ref_clk to tx_clk_r).

Seeds 1 and 2 reached the 240-minute time-out with about 15,500 arcs left
each, still falling by 4,300 and 8,400 arcs per 1,000 s over their last
22 minutes, so pnr failed, and crossings, setup and bitstream failed for
want of seed 1's SDF and configuration. synth, full (nine cases, 479.19 to
488.67 us, bit-exact), coverage (94.0%, 3,601 of 3,831 lines), gate, gate-units, xcheck, the hold
probe and 20 of 20 reset rounds (next start at most 82.8 us after a reset)
passed: 8 of the 12 steps. Even with seed 1 routed and met, pnr would have
failed, because the release rule keeps no configuration from a seed that
misses a clock and fails the step for any such seed, seed 4 here.

The picture placement-run19.png shows seed 3. Fill is 67,478 TRELLIS_COMB
(80.7%, 11 fewer than run 17), 53,919 TRELLIS_FF, 1,180 TRELLIS_RAMW,
196 DP16KD and 136 MULT18X18D, so requirement 5 still has no room (Design
Review Record, T4).

### Carry feed cells and the copies read from run 19

runs/pnr-full/feed_cells.py sorts the CCU2C that nextpnr adds at the ends of
carry chains. On the netlist of 8251658, packed with `nextpnr-ecp5
--pack-only`, every one of the 1,052 chains starts with a feed-in, 896 of
them from a constant carry in, and 1,084 end in a feed-out, 935 of which
drive nothing. yosys leaves the last COUT of a chain on a net even when no
cell reads it, and nextpnr 0.11.1 ends any chain whose last COUT has a net
with a feed-out. flow/drop_carry_outs.py now marks each unread CCU2C carry
output as unconnected in the netlist that nextpnr reads, and synthesis takes
-cmp2softlogic, which builds compares against constants from LUTs.

| Pack of | TRELLIS_COMB | Feed-in | Feed-out, read | Feed-out, not read |
|---------|-------------:|--------:|---------------:|-------------------:|
| 8251658 | 67,478 (80.7%) | 1,052 | 149 | 935 |
| this change | 64,942 (77.6%) | 973 | 71 | 0 |

The script refuses a netlist without the top module, a cell port without a
direction and a cut file (tests/scripts/test_drop_carry_outs.py, which also
packs a small adder before and after and finds two cells fewer).

flow/carry_map.v then takes the adders from yosys's own map. Its first half
turns the carry in into the chain's carry (LUT4 0 for the tied inputs, LUT2
passing A0), which is what nextpnr's feed-in does in a CCU2C of its own, and
the bits follow one half up. A chain of odd width then fills its last slice,
one of even width ends with a half whose sum is the final carry, and
drop_carry_outs.py leaves the first CIN unconnected where the first half
provably ignores it, so nextpnr adds no feed-in. yosys proves the mapped
adders, subtractors and compares of tests/cases/carry/alus.v equal to their
RTL with every unconnected carry in free, and the same proof fails on a map
whose first half passes the carry from below (tests/scripts/test_carry_map.py).
The chains of fft_bf2 and the normalizers, which instantiate CCU2C
themselves, keep their feed-ins.

| Pack of | TRELLIS_COMB | CCU2C | Feed-in | Feed-out, read |
|---------|-------------:|------:|--------:|---------------:|
| with the carry map | 64,118 (76.7%) | 7,620 | 216 | 49 |


Two of run 19's worst paths started at host_core, which sits by the bus at
the top left. The node core now takes a second start register of its own,
with the same input as host_core's, which can be placed by the sequencer,
and fifteen registered copies of the node number, one for the scheduler,
each injector, each receive path and each xy engine. host_core holds the
node number through the start pulse as well as through busy, so every copy
has settled before its first use, which an assertion in node_core checks
whenever the node is busy (External Interface Datasheet, section 8.1, gives
the rule). The top netlist holds the 60 copy flip-flops and both start
registers. The rx_credit_reset path of seed 4 and host_core's charges_valid,
which the sequencer reads with start, were left as they are.

### Run 20, release run of 5dcc0a4

`make release` ran on a clean checkout of 5dcc0a4 (IMAGE_ID 0x3ed7e9ee),
with the unread carry outputs unconnected, -cmp2softlogic, the core's own
start register and node-number copies, and the release rule of the
specification. All four seeds routed, the first release run in which every
seed did, in 49 to 186 minutes against 144 minutes and more at 80.7%.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 95.04 | 99.57 | 92.85 | 88.14 |
| core_clk (120 MHz) | 112.64, fails | 114.81, fails | 123.89 | 114.22, fails |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 187.3 | 173.9 | 179.8 | 158.3 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 176.8 | 175.3 | 189.4 | 177.7 |
| rx_clk0 to rx_clk3 (150 MHz) | 176.6 to 181.2 | 178.3 to 197.0 | 176.5 to 196.7 | 166.1 to 187.5 |
| bus_clk (100 MHz) | 127.0 | 122.4 | 127.6 | 146.4 |
| ctrl_clk (50 MHz) | 92.5 | 100.8 | 93.3 | 92.6 |
| Hold, worst slack (ps) | 314 | 314 | 394 | 314 |
| Routing (minutes) | 186 | 102 | 49 | 142 |
| Failing core_clk endpoints | 3 | 1 | 0 | 10 |

Seed 3 meets every clock and hold. The committed seed 1 and seeds 2 and 4
miss core_clk on one structural path, an injector's registered read request
into the plane store port's read arbiter and out to the read grant
registers, which sit by the injectors (scripts/setup_paths.py):

```
Info:   clk-to-q  0.40  0.40 Source core.inject[1].frame_source.read_valid_TRELLIS_FF_Q.Q
Info:    routing  1.96  2.35 Net core.read_valid[1] (56,80) -> (56,50)
Info:    routing  2.02  8.88 Net core.stores.plane_port.read_grant_next[3] (56,33) -> (56,66)
Info:      setup  0.00  8.88 Source core.stores.plane_port.read_grant_TRELLIS_FF_Q_2.M
Info: 1.48 ns logic, 7.40 ns routing
ERROR: Max frequency for clock '$glbnet$core_clk': 112.64 MHz (FAIL at 120.00 MHz)
```

The request crosses half the core area into the bank's decision, and the
OR of the four banks' picks crosses it back, in one cycle (-545 ps on
seed 1, -377 ps on seed 2, -345 ps on seed 4). Seed 4 also misses on port
3's credit reset into its sender's ready, as in run 19 (-422 ps), because
the register that takes the reset was placed at (3,78), 4.14 ns from the
rest of the sender. The store side decides writer requests from registers
of its own at each bank, and its read requests need the same, with the
injector asking for its next word before the grant of the last, so that it
keeps one read per two cycles. Neither was done in this run.

make crossings passed on seed 1 (43 of 43 pairs, smallest slack 1.471 ns,
ref_clk to tx_clk_l), and scripts/crossing_table.py wrote its figures into
Pins and Clocks, section 4.2. setup failed on the committed seed's three
failing endpoints, pnr failed because seed 1 missed core_clk, and
bitstream failed for want of seed 1's configuration. synth, full (nine
cases, 479.19 to 488.67 us, bit-exact), coverage (94.0%, 3,609 of 3,839
lines), gate, gate-units, xcheck, the hold probe, 20 of 20 reset rounds
(next start at most 82.8 us after a reset) and crossings passed: 9 of the
12 steps. Fill is 64,980 TRELLIS_COMB (77.7%), 53,980 TRELLIS_FF,
1,180 TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D. The picture
placement-run20.png shows seed 1.

### Run 21, release run of 0f9b7e5

`make release` ran on a clean checkout of 0f9b7e5 (IMAGE_ID 0xf3459cc8),
which adds the carry map to 5dcc0a4, beside run 20 for its first 70
minutes.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 96.28 | 87.19 | none | 88.68 |
| core_clk (120 MHz) | not routed | 113.90, fails | not placed | not routed |
| Hold, worst slack (ps) | | 314 | | |
| At the 240-minute time-out | 2,060 arcs left | routed | in strict legalisation | 266 arcs left |

Seed 2 misses core_clk on the column store port's writer decision, a bank's
registered writer request through its pick and the pop of the next cycle
into another bank's writer_busy, 38 tiles away (7.49 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source core.stores.column_port.writer_want_TRELLIS_FF_Q_3.Q
Info:    routing  2.23  2.63 Net core.stores.column_port.writer_want[2] (52,36) -> (90,38)
Info:    routing  2.05  5.65 Net core.stores.column_port.writer_pop_next[2] (90,38) -> (53,36)
Info:    routing  2.02  8.48 Net core.stores.column_port.writer_busy_TRELLIS_FF_Q_DI_LUT4_Z_D[0] (53,36) -> (90,36)
Info: 1.29 ns logic, 7.49 ns routing
```

The static placer's strict legalisation of seed 3 started 4 minutes into
the run and had not ended at the time-out, as on seed 2 of run 12. Seeds 1
and 4 were still routing. pnr, crossings, setup and bitstream failed. synth,
full (nine cases, 479.19 to 488.67 us, bit-exact), coverage (94.0%, 3,609 of
3,839 lines), gate, gate-units (with the full-size z engine and node core
synthesized through the carry map), xcheck, the hold probe and 20 of 20
reset rounds passed: 8 of the 12 steps. With the routing of runs 20 and 21,
the store unit's two cross-bank decisions (the read grant of run 20 and
the writer pop of this run) are the paths that hold core_clk under 120 MHz
on every routed seed but one.

### Run 22, release run of 8e3111b

`make release` ran on a clean checkout of 8e3111b (IMAGE_ID 0xe45e093a),
which makes every pop and read grant the deciding bank's pick register,
ORed at the source, lets each bank choose its writer requests between two
registered candidates by the other banks' pick registers (kept copies), and
keeps the pause registers of each port's credit sender and receiver apart
(runs/ooc-core, Per-Bank Grants). The cycle behaviour is that of run 20: the
nine full-size cases gave the same twelve latencies, 479.19 to 488.67 us.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | none | none | 86.48 | 90.16 |
| core_clk (120 MHz) | not placed | not placed | 112.11, fails | not routed |
| Ending | legaliser error after 52 minutes | legaliser error after 76 minutes | routed in about 95 minutes | 240-minute time-out, 3,714 arcs left |

Seeds 1 and 2 stopped in the static placer's strict legalisation of all
70,868 cells with `ERROR: Unable to find legal placement for all cells,
design is probably at utilisation limit.`, the placer's own limit on
legalisation attempts, at 76.7% fill. Seed 3 misses core_clk on a path
that the change itself made: a bank's reader decision waits on its writer
requests, which are now selected by the other banks' pick registers, so
the path runs from another bank's kept pick copy through this bank's
writer requests and a z write-back queue's head into the reader pick
registers, which sit by the injectors 40 rows away (7.45 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source core.stores.column_port.writer_seen_TRELLIS_FF_Q_6.Q
Info:    routing  1.24  2.43 Net core.stores.column_port.bank[1].port_pick_LUT4_Z_C_LUT4_Z_1_D[2] (80,41) -> (65,40)
Info:    routing  1.44  4.05 Net core.stores.column_port.bank[3].port_pick_LUT4_Z_1_D[2] (65,40) -> (82,38)
Info:    routing  1.57  6.29 Net core.stores.writeback_queue[3].fifo.head_field_LUT4_B_Z[1] (82,38) -> (71,56)
Info:    routing  1.76  8.23 Net core.stores.column_port.read_taken_LUT4_Z_15_C[2] (71,56) -> (72,78)
Info:      setup  0.00  8.92 Source core.stores.column_port.read_chosen_TRELLIS_FF_Q.M
Info: 1.48 ns logic, 7.45 ns routing
```

Run 20 had kept that wait in a register of its own (writer_busy), loaded
from the cross-bank pops of the same cycle, which was run 21's path. synth,
full (nine cases, bit-exact), coverage (94.0%, 3,605 of 3,835 lines), gate,
gate-units, xcheck, the hold probe and 20 of 20 reset rounds passed: 8 of
the 12 steps. pnr, crossings, setup and bitstream failed for want of the
committed seed. Fill is 64,183 TRELLIS_COMB (76.7%), 53,948 TRELLIS_FF,
1,180 TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D.

### Run 23, release run of 31e64cd

`make release` ran on a clean checkout of 31e64cd (IMAGE_ID 0x20bcee4e),
which adds to 8e3111b the column dispatchers' held list entries (the
-183 ps path of run 20, seed 4), beside run 22.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 97.59 | 93.68 | 83.23 | 91.70 |
| core_clk (120 MHz) | not routed | 119.36, fails | 103.71, fails | 121.88 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | 175.1 | 189.1 | 179.6 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | 186.4 | 181.1 | 176.8 |
| rx_clk0 to rx_clk3 (150 MHz) | | 173.1 to 188.0 | 182.2 to 196.0 | 185.6 to 189.5 |
| bus_clk (100 MHz) | | 145.7 | 146.0 | 145.2 |
| ctrl_clk (50 MHz) | | 78.9 | 69.7 | 71.0 |
| Hold, worst slack (ps) | | 317 | 317 | 317 |
| Routing (minutes, about) | 240-minute time-out, 125 arcs left | 152 | 92 | 99 |
| Failing core_clk endpoints | | 1 | 13 | 0 |

Seed 4 meets every clock and hold. Seeds 2 and 3 miss on the path of run
22's seed 3: another bank's pick copy through this bank's writer requests
into the reader picks by the injectors (-45 ps on seed 2, 3.04 ns of it the
last wire; -1.31 ns on seed 3, 8.17 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source core.stores.plane_port.writer_seen_TRELLIS_FF_Q_13.Q
Info:    routing  1.43  2.62 Net core.stores.plane_port.writer_first_TRELLIS_FF_Q_2_DI_LUT4_Z_D[2] (65,25) -> (45,24)
Info:    routing  1.46  4.25 Net core.stores.plane_port.bank[3].port_pick_LUT4_Z_1_D[2] (45,24) -> (67,23)
Info:    routing  2.01  8.92 Net core.stores.plane_port.read_taken_LUT4_Z_10_C_LUT4_Z_B_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_2_Z_LUT4_Z_D_LUT4_D_2_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z[1] (58,42) -> (59,73)
Info:      setup  0.00  9.64 Source core.stores.plane_port.read_chosen_TRELLIS_FF_Q.M
Info: 1.48 ns logic, 8.17 ns routing
```

The committed seed 1 was still routing at the time-out with 125 arcs left,
after 400 router iterations with between 125 and 200 left. pnr, crossings,
setup (no SDF for seed 1) and bitstream failed; synth, full (nine cases,
bit-exact, the latencies of run 20), coverage (94.0%, 3,616 of 3,846 lines),
gate, gate-units, xcheck, the hold probe and 20 of 20 reset rounds passed:
8 of the 12 steps. Fill is 64,194 TRELLIS_COMB (76.8%), 53,952 TRELLIS_FF,
1,180 TRELLIS_RAMW, 196 DP16KD and 136 MULT18X18D. The picture
placement-run23.png shows seed 4.

The fix that follows from runs 22 and 23 is d0b63b0: each bank registers
its local requests as two candidates as it does the writers', and its
readers wait on a registered flag, set wherever a writer or local requester
may ask for the bank in the next cycle (runs/ooc-core, Per-Bank Grants).

### Run 24, four seeds of 05e08ba

`make release-pnr PNR_TIMEOUT=105m` ran on a clean checkout of 05e08ba,
whose design sources are those of d0b63b0 (IMAGE_ID 0x1908665a), beside the
last hour of runs 22 and 23. The time-out was set to 105 minutes, not the
release's 240, and the run is not a release run: full, coverage, the gate
runs, xcheck and the reset rounds were not run on this tree by `make
release` (the nine full-size cases and the reduced machine ran on a
worktree of the same commit, runs/sim-full, run AP, and runs/sim-reduced,
run AY).

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 93.44 | 86.35 | 88.49 | 96.13 |
| core_clk (120 MHz) | 126.07 | 115.87, fails | not routed | not routed |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 166.3 | 158.8 | | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 176.8 | 188.4 | | |
| rx_clk0 to rx_clk3 (150 MHz) | 179.0 to 196.0 | 184.0 to 196.7 | | |
| bus_clk (100 MHz) | 124.3 | 123.3 | | |
| ctrl_clk (50 MHz) | 91.0 | 77.2 | | |
| Hold, worst slack (ps) | 394 | 314 | | |
| Routing (minutes, about) | 35 | 59 | 105-minute time-out, 3,718 arcs left | 105-minute time-out, 67,476 arcs left |

The committed seed 1 meets every clock and hold, the first time it has in
any run, and release-pnr kept its configuration. Its worst core_clk path,
with 0.40 ns of slack, runs from a plane writer FIFO's nearly-full flag
through a receive path's output word into the input slice of its sink:

```
Info:   clk-to-q  0.40  0.40 Source core.stores.plane_writer[1].fifo.nearly_full_TRELLIS_FF_Q.Q
Info:    routing  2.14  2.53 Net core.plane_full[1] (69,23) -> (69,63)
Info:    routing  1.83  5.67 Net core.sink[1].path.out_word_TRELLIS_FF_Q_DI_LUT4_D_Z[2] (69,63) -> (101,62)
Info:      setup  0.00  7.93 Source core.sink[1].path.input_slice.spare_TRELLIS_FF_Q_9.CE
Info: 1.29 ns logic, 6.64 ns routing
```

Seed 2 misses core_clk on host_core's refused-load count, whose enable
comes from the load FIFO's read pointer through load_ready and the start
decode, 3.84 ns across the device to the count (-297 ps). Its bus_clk
path, the bus interface's dropped-load count enabled from the bus write
decode 2.43 ns away, meets its clock at 123.27 MHz (the placer had
estimated 92.81 MHz):

```
Info:   clk-to-q  0.40  0.40 Source host.u_load_fifo.r_gray_TRELLIS_FF_Q_3.Q
Info:    routing  3.84  7.90 Net host.u_core.start_LUT4_C_Z[3] (51,8) -> (86,49)
Info:      setup  0.00  8.63 Source host.u_core.refused_loads_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 7.34 ns routing
```

Both counts are status counters read over QSPI, so each can take its
increment from a register a cycle late; this is not done. On seed 1, `make
crossings` passed (43 of 43 pairs, smallest slack 0.947 ns, ref_clk to
tx_clk_l, written into Pins and Clocks, section 4.2, by
scripts/crossing_table.py), and `make -o build/pnr/seed1.config bitstream`
packed the primary, golden and flash images, which check_flash.py passed
(runs/flash, run 3). Seeds 3 and 4 were still routing at the 105-minute
time-out with 3,718 and 67,476 arcs left, so release-pnr failed: only the
committed seed passed every check.
Fill is 64,265 TRELLIS_COMB (76.8%), 53,984 TRELLIS_FF, 1,180 TRELLIS_RAMW,
196 DP16KD and 136 MULT18X18D; with requirement 5 (about 5,900 cells and 12
multipliers) the fill would be about 83.9%. No static placer legalisation
failed on this netlist. The picture placement-run24.png shows seed 1.

### Run 25, release run of 7a711f9

`make release` ran on a clean checkout of 7a711f9, whose design sources are
those of d0b63b0 (IMAGE_ID 0x1908665a), beside run 26 and the unit and
simulation runs of 9bca68c and 2c02b38. The netlist equals run 24's byte for
byte, and seeds 1 and 2 routed to the same figures as there, seed 2 to the
same worst path: placement and routing are deterministic for a netlist, and
the wall time does not enter them. Seeds 3 and 4 ran to the release's
240-minute time-out this time.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 93.44 | 86.35 | 88.49 | 96.13 |
| core_clk (120 MHz) | 126.07 | 115.87, fails | 118.86, fails | not routed |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 166.3 | 158.8 | 180.8 |  |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 176.8 | 188.4 | 179.5 |  |
| rx_clk0 to rx_clk3 (150 MHz) | 179.0 to 196.0 | 184.0 to 196.7 | 176.2 to 181.8 |  |
| bus_clk (100 MHz) | 124.3 | 123.3 | 121.4 |  |
| ctrl_clk (50 MHz) | 91.0 | 77.2 | 84.0 |  |
| Hold, worst slack (ps) | 394 | 314 | 314 |  |
| Routing (minutes) | 47 | 66 | 105 | 240-minute time-out, 9,655 arcs left |

Seed 2's worst core_clk path is run 24's: host_core's refused-load count,
enabled from the load FIFO's read pointer across the device (-297 ps).
Seed 3 misses by 0.19 ns on port 0's receive pause: the OR of the port's
flush and hold registers, placed by those registers, crosses the device
into the core side's receive queue and back into the receive stream end's
input skid:

```
Info:   clk-to-q  0.40  0.40 Source port[0].link.rx_send.flush_LUT4_Z_C_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.24 Source port[0].link.rx_send.flush_LUT4_Z.F
Info:    routing  3.14  4.38 Net port[0].link.rx_credit_reset_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (124,61) -> (120,5)
Info:    routing  1.27  7.52 Net port[0].link.rx_send.ready_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (120,4) -> (110,8)
Info:      setup  0.00  8.41 Source port[0].link.rx_send.input_skid.spare_TRELLIS_FF_Q_37.CE
Info: 1.48 ns logic, 6.94 ns routing
```

The release passed 11 of its 12 steps: synth, full (nine cases, runs/sim-full,
run AQ), coverage (94.1%, runs/sim-reduced, run BA), gate, gate-units,
xcheck, the hold probe, the 20 reset rounds (runs/sim-reduced, run AZ),
crossings (43 of 43 pairs on seed 1, smallest slack 0.947 ns, ref_clk to
tx_clk_l, as in run 24), setup and bitstream. The bitstream step packed the
primary, golden and flash images from seed 1, and check_flash.py passed
them (primary from 0x00011D, golden from 0x80011D, jump table at 0xFFFF10,
CRC good in each). pnr failed, because no seed besides the committed one
met every clock. The run took about 4 hours 12 minutes. Fill is that of run 24,
64,265 TRELLIS_COMB (76.8%). The placement is run 24's, shown in
placement-run24.png.

### Run 26, four seeds of 9bca68c

`make release-pnr` ran on a worktree of 9bca68c (IMAGE_ID 0x9c6180c2),
beside run 25: host_core and host_bus count refused and dropped load words
from a register a cycle late, and the store port's two-candidate request
register became one module, request_pair, which yosys proves equal to the
port before (runs/ooc-core, Store Port Candidates as One Module). It is not
a release run; the nine full-size cases (runs/sim-full, run AR), the
reduced machine (runs/sim-reduced, run BB) and the unit tests ran on the
same tree.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 99.74 | not placed | 88.98 | 77.18 |
| core_clk (120 MHz) | 133.94 | not placed | not routed | 108.91, fails |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 186.1 | | | 167.0 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 187.3 | | | 190.4 |
| rx_clk0 to rx_clk3 (150 MHz) | 178.9 to 185.8 | | | 181.4 to 191.2 |
| bus_clk (100 MHz) | 164.0 | | | 151.4 |
| ctrl_clk (50 MHz) | 88.5 | | | 79.3 |
| Hold, worst slack (ps) | 317 | | | 314 |
| Routing (minutes) | 75 | legaliser error | stopped at 175 minutes, 41,847 arcs left | 108 |

The committed seed 1 met every clock and hold, with core_clk at 133.94
MHz, and bus_clk rose from 124.3 to 164.0 MHz. Seed 2 ended in the static
placer's legaliser error (`Unable to find legal placement for all cells,
design is probably at utilisation limit.`), and seed 3 was stopped by hand
when 2c02b38 superseded the netlist. Seed 4 misses core_clk by 1.02 ns on a
receive path's local push: the input slice's valid crosses to the plane
writer FIFO, is joined there with the FIFO's nearly-full flag, and comes
back to the input slice's enable, so two crossings of the device fall into
one cycle. It is the same pair as the worst path of run 24's seed 1
(+0.40 ns):

```
Info:   clk-to-q  0.40  0.40 Source core.sink[0].path.input_slice.out_valid_TRELLIS_FF_Q.Q
Info:    routing  2.88  3.28 Net core.sink[0].path.word_first_LUT4_A_Z_LUT4_Z_2_D[2] (98,25) -> (70,50)
Info:    routing  2.92  6.90 Net core.stores.plane_writer[0].fifo.nearly_full_LUT4_C_Z[0] (70,50) -> (99,23)
Info:    routing  1.28  9.18 Net core.sink[0].path.input_slice.accept_LUT4_C_Z (101,17) -> (97,27)
Info:      setup  0.00  9.18 Source core.sink[0].path.input_slice.spare_TRELLIS_FF_Q_32.CE
Info: 1.12 ns logic, 8.07 ns routing
```

Fill is 64,234 TRELLIS_COMB (76.8%), 196 DP16KD and 136 MULT18X18D. 2c02b38
fixes both paths at their cause: each receive path registers its push and
word, and each port's receive end pauses on a copy of its own (run 27).
The picture placement-run26.png shows seed 1.

### Run 27, four seeds of 2c02b38

`make release-pnr` ran on a worktree of 2c02b38 (IMAGE_ID 0x36ba9517), which
adds to 9bca68c the receive paths' source-staged pushes and the ports' own
receive pause copies, both cycle-identical (runs/ooc-core, Store Port
Candidates as One Module and Source-Staged Writer Pushes; runs/sim-full,
run AS). It ran beside runs 25 and 28 and a CI run, not as a release run.
All four seeds placed; no legaliser error.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 90.52 | 87.84 | 103.82 | 97.81 |
| Arcs left when stopped, after about 103 minutes of routing | 59,606 | 101,396 | 3,833 | 1,104 |

No seed had finished routing when the run was stopped, about 2 hours after
its start, so no routed figure exists for this netlist; seeds 3 and 4 were
converging slowly (from 4,849 and 1,674 arcs left to 3,833 and 1,104 in the
last 6 minutes), while seeds 1 to 3 of run 25 had routed in 47 to 105
minutes on the machine beside more runs. The placer's estimates are above
those of run 25 on seeds 2 to 4. Fill is 64,236 TRELLIS_COMB (76.8%), 53,751 TRELLIS_FF (610
fewer: the writer FIFOs' staged words, now one register set per receive
path), 196 DP16KD and 136 MULT18X18D.

### Run 28, four seeds of a5fa137

a5fa137 changes one expression of the store port for Verilator's lint (the
CI run of a59739d failed its lint step on it), and yosys proves the port
equal to 7a711f9's, so the logic is that of 2c02b38, but IMAGE_ID
(0x23d092ad) and so the netlist and every placement differ. `make
release-pnr` ran on a clean clone of a5fa137 beside run 27.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 76.85 | 81.14 | 94.38 | 84.98 |
| Arcs left when stopped, after about 41 minutes of routing | 155,211 | 145,920 | 69,109 | 134,568 |

All four seeds placed. The run was stopped about an hour after its start,
with run 27, before any seed had routed, so no routed figure exists for
a5fa137, the last change to the design sources. Fill is 64,246
TRELLIS_COMB (76.8%), 53,751 TRELLIS_FF, 196 DP16KD and 136 MULT18X18D;
with requirement 5 the fill would be about 83.9%. A release run on a5fa137
or a later commit is the next step.

### Run 29, release run of 54fbb5f

`make release` ran on a clean checkout of 54fbb5f (IMAGE_ID 0x76dbce78),
which adds to a5fa137 only two rewrites of the review that keep the
hardware: the torus port's hold value named once for hold_core and the
receive pause copy, and the writer FIFO's word assignment written once. It
ran beside a gate-level timestep of its own netlist, run 30 and two CI runs.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 88.05 | 97.65 | 100.07 | 107.67 |
| core_clk (120 MHz) | 117.14, fails | stopped | not routed | 129.70 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 177.8 | | | 169.7 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 168.0 | | | 190.5 |
| rx_clk0 to rx_clk3 (150 MHz) | 176.8 to 193.8 | | | 179.1 to 193.7 |
| bus_clk (100 MHz) | 143.1 | | | 136.5 |
| ctrl_clk (50 MHz) | 90.7 | | | 93.2 |
| Hold, worst slack (ps) | 394 | | | 314 |
| Routing (minutes) | 59 | stopped by hand 104 minutes after the start, 86,926 arcs left | 240-minute time-out, 2,125 arcs left | 161 |

Seed 4 meets every clock and hold at 129.70 MHz; its worst core_clk path
(+0.62 ns) runs from the column port's writer pick into a column writer
FIFO's count. The committed seed 1 misses by 0.21 ns on a path that starts
at the core reset: the reset register drives core_reset_buffer, a DCCA onto
a global net, and the reset enters the response FIFO's hold, which
host_core's unload request reads, so that the request crossed the device
into the store's unload queue and its next-state logic:

```
Info:   clk-to-q  0.40  0.40 Source core_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  1.89  2.29 Net core_reset_local (103,3) -> (67,0)
Info:      logic  0.00  2.29 Source core_reset_buffer.CLKO
Info:      logic  0.18  2.47 Source host.u_response_fifo.u_bridge.a_pending_LUT4_C.F
Info:      logic  0.18  3.51 Source host.u_core.credit_LUT4_C.F
Info:    routing  2.10  5.60 Net host.u_core.credit_LUT4_C_Z[1] (112,3) -> (81,11)
Info:      setup  0.00  8.54 Source core.stores.host_queue[1].fifo.single_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 6.88 ns routing
```

Seed 2 was stopped by hand to give the machine to run 30 once seed 1 had
failed, which decides the step. pnr failed, and with it bitstream (seed 1
left no configuration); synth, full (runs/sim-full, run AT), coverage
(94.1%, runs/sim-reduced, run BE), gate, gate-units, xcheck, the hold
probe, the 20 reset rounds (run BD), crossings (43 of 43 pairs on seed 1)
and setup passed: 10 of the 12 steps. The setup step passed seed 1 with no
failing endpoint, because scripts/setup_paths.py did not follow data
through a clock buffer and so left out every path from the reset's DCCA;
e75e01c makes it follow them, and on seed 1's SDF it then finds this path
at -204 ps among 101,558 endpoints instead of 98,019. 82a6077 does the
same for the hold and crossing checks, which on this SDF then give the same
worst hold slack (394 ps, over 123,735 checks instead of 120,196) and the
same 43 crossing pairs and delays. Fill is 64,212
TRELLIS_COMB (76.8%), 53,751 TRELLIS_FF, 196 DP16KD and 136 MULT18X18D. The
whole timestep of this run's netlist passed at gate level (runs/gate-full,
section 5). The picture placement-run29.png shows seed 1.

The fix that follows is 9f43005: host_core's unload request waits on the
hold of the response FIFO's bridge without the reset's own term (a_held),
since the same reset clears the request side and the unload queue in that
cycle.

### Run 30, release run of 9f43005

`make release` ran on a clean checkout of 9f43005 (IMAGE_ID 0x1a4a214a),
beside runs 29 and 31 and three CI runs.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | none, not placed | 85.56 | 90.16 | 96.53 |
| core_clk (120 MHz) | not placed | 124.98 | 123.62 | 122.96 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | 172.0 | 165.3 | 180.9 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | 177.1 | 193.8 | 189.2 |
| rx_clk0 to rx_clk3 (150 MHz) | | 161.1 to 183.1 | 169.6 to 192.2 | 152.7 to 201.7 |
| bus_clk (100 MHz) | | 159.7 | 155.3 | 152.9 |
| ctrl_clk (50 MHz) | | 72.3 | 69.6 | 70.5 |
| Hold, worst slack (ps) | | 314 | 314 | 314 |
| Routing (minutes) | | 158 | 160 | 63 |

Seeds 2, 3 and 4 meet every clock and hold, the first netlist on which
more than one seed has: release-pnr reported `seeds passing every check:
2 3 4`. Their worst core_clk paths (+0.33, +0.24 and +0.20 ns) run from a
plane writer FIFO's nearly-full flag into a receive path's input slice
(seed 2) and within an xy engine, from its ready read register to its fetch
state (seeds 3 and 4). The committed seed 1 entered the static placer's
strict legalisation about six minutes after the start of place and route
and was still in it (`Strict legalising 70717 cells...`, the last line of
its log) when it was stopped by hand after 2 hours 56 minutes, once the
other three had routed; so pnr failed, and crossings, setup and bitstream
failed for want of seed 1's SDF and configuration. synth, full
(runs/sim-full, run AU), coverage (94.1%, runs/sim-reduced, run BG), gate,
gate-units, xcheck, the hold probe and the 20 reset rounds (run BF) passed:
8 of the 12 steps. setup_paths.py of 82a6077, which follows the reset's
buffer, finds no failing core_clk endpoint on seeds 2, 3 and 4 (101,558
endpoints each). Fill is 64,267 TRELLIS_COMB (76.8%), 53,751 TRELLIS_FF,
196 DP16KD and 136 MULT18X18D. The picture placement-run30.png shows seed 4.

The committed seed was part of the design sources, so none of the three
seeds that met could be committed without a new IMAGE_ID, and with it a new
netlist and new placements; 2fcd5dc moves it out of them (run 31).

### Run 31, release run of 2fcd5dc

2fcd5dc moves the committed seed into committed_seed.mk, outside the
design sources that IMAGE_ID names. IMAGE_ID is a constant of the
netlist, so with the seed among the design sources a change of the seed
changed every placement, and a seed could not be committed from a run of
the netlist that ships; since placement and routing reproduce to the
figure for a netlist (runs 24 and 25), a seed committed after a run of the
release seeds routes the same in the release run. The seed stays 1, and
the release bar (the committed seed and one more meeting every clock and
hold) is unchanged. The move changes the Makefile, so the netlist
(IMAGE_ID 0x407934ba) is new, and `make release` ran on a clean checkout
of 2fcd5dc beside run 30 and two CI runs.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 90.16 | 101.50 | 86.72 | none, not placed |
| Arcs left when stopped, after about an hour of routing | 74,553 | 150,565 | 258,046 | legaliser error after 69 minutes |

Seed 4 ended in the static placer's legaliser error (`Unable to find legal
placement for all cells, design is probably at utilisation limit.`). The
three other seeds routed slowly, seed 3 hardly at all (258,325 arcs left
after 15 minutes of routing, 258,046 after an hour), and the run was
stopped by hand about 1 hour 22 minutes after the start of place and route
so that these records could be written; no seed of the final design sources
has a routed figure. synth, full (runs/sim-full, run AV), coverage (94.1%,
runs/sim-reduced, run BI), gate, gate-units, xcheck, the hold probe and the
20 reset rounds (run BH) passed before the stop. Fill is 64,258
TRELLIS_COMB (76.8%). The next step is a run of the four release seeds on
these design sources (or on a later change), a seed that meets committed
into committed_seed.mk, which leaves IMAGE_ID and the netlist as they are,
and `make release` on that commit.

### Run 32, release runs of 7ce5151 with seeds 1, 2 and 3 committed

Three release runs started side by side on the final design sources
(IMAGE_ID 0x407934ba, the netlist of run 31 to the byte): a clean checkout
of 7ce5151 with the committed seed 1, and two checkouts of it with a commit
that sets SEED to 2 and to 3 in committed_seed.mk, so that whichever pair
of seeds met, a release run of a committed seed that meets would already be
under way. The run with seed 3 committed was stopped by hand after about 20
minutes, because the three runs and a gate-level timestep held 43 of the
machine's 47 GB during the gate builds, and because a committed seed 3
could only pass with seed 1 or 2 also meeting, which one of the other two
runs would show.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 90.16 | 101.50 | 86.72 | none, not placed |
| Placer estimate, bus_clk (MHz) | 86.72 | 84.90 | | |
| Arcs left, about 53 to 56 minutes into routing | 74,168 | 157,712 and 161,384 | about 258,000 | legaliser error |

The placer's figures are those of run 31, as the netlist is. In both
remaining runs synth, full, coverage, gate, gate-units, xcheck, the hold
probe and the 20 reset rounds passed; their logs were lost with the
machine, so their figures are not recorded here. Seed 4 ended in the
legaliser's error again, and seed 3 routed as slowly as in run 31. Both
runs ended with no seed routed when the machine they ran on was stopped,
and the table holds the last figures read from their logs. Run 33 repeats
them from clean checkouts.

### Run 33, release runs of d1b6411 with seeds 1 and 2 committed

Run 32 was repeated from clean checkouts: `make release` on d1b6411 with
the committed seed 1, and on a checkout of it with a commit that sets SEED
to 2, side by side, beside a gate-level timestep of the same netlist and
two CI runs. Synthesis gave run 31's netlist to the byte (IMAGE_ID
0x407934ba). Both runs routed every seed alike, and each passed 8 of its
12 steps: synth, full (runs/sim-full, run AW), coverage (94.1%,
runs/sim-reduced, run BK), gate, gate-units, xcheck, the hold probe and the
20 reset rounds (run BJ). pnr failed, and with it crossings, setup and
bitstream.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 90.16 | 101.50 | 86.72 | none, not placed |
| Arcs left at the end | 88 | 98,522 | 258,402 | |
| End | 240-minute time-out, after 216 minutes of routing | 240-minute time-out | stopped by hand after 114 minutes | legaliser error after 78 minutes |

Seed 1 came down to a few hundred arcs after about 2.5 hours of routing
and then held between 67 and 207 for the last hour, with router batches of
up to 12 minutes, as the committed seed of run 23 did at 125 arcs. Seed 2
routed about 13,000 arcs per 25 minutes, too slowly to finish. Seed 3 stayed
near 258,000 arcs from its first minutes of routing, as in runs 31 and 32,
and was stopped to free the machine for a CI run. The placement picture
placement-run33.png (flow/svg_density_png.py on seed 1's placed SVG)
shows the fabric filled evenly with no free region.

No seed of the final design sources (2fcd5dc) has routed in runs 31 to 33.
Placement and routing are deterministic for a netlist, so this netlist
cannot meet the release bar on the release seeds, and the next release
needs a new netlist. 11a4010 gives one: the link reset bridge's handshake
registers take their reset values at power-up, as the device does at
configuration, which removes the 9,364 assertion errors of the four-state
run, and xcheck now fails on any assertion error. Run 34 places it.

### Run 34, four seeds of 11a4010

`make release-pnr` ran on a clean checkout of 11a4010 (IMAGE_ID
0x5ee0b6e9), the first netlist after run 33, beside a CI run. All four
seeds placed, seed 4 among them, which had ended in the legaliser's error
on the previous netlist. The run was stopped by hand about 45 minutes into
routing, so that these records could land, with no seed routed.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 93.24 | 95.50 | 93.34 | 87.70 |
| Arcs left after about 43 minutes of routing | 79,531 | 218,909 | 171,947 | 156,546 |

Seed 1 had 74,168 arcs left after 56 minutes of routing in run 33 and came
to 88 arcs at its time-out, so these figures do not tell whether any seed
of this netlist will route. The next step is the same target run to its
end, and then a seed that meets committed in committed_seed.mk.

### Run 35, release runs of 756ab8e with seeds 1 and 4 committed

`make release` ran on a clean checkout of 756ab8e (the design sources of
11a4010, IMAGE_ID 0x5ee0b6e9), and on a checkout of it with a commit that
sets SEED to 4, side by side. Both synthesized run 34's netlist to the byte
and placed every seed as run 34 did. The release with seed 1 committed
passed 11 of its 12 steps: synth, full (runs/sim-full, run AY), coverage
(94.1%, runs/sim-reduced, run BN), gate, gate-units, xcheck, the hold probe,
the 20 reset rounds (run BM), crossings, setup and bitstream. pnr failed,
because no second seed routed.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 93.24 | 95.50 | 93.34 | 87.70 |
| core_clk (120 MHz) | 121.71 | | | |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 172.24 | | | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 179.24 | | | |
| rx_clk0 to rx_clk3 (150 MHz) | 186.53 to 198.57 | | | |
| bus_clk (100 MHz) | 147.89 | | | |
| ctrl_clk (50 MHz) | 87.01 | | | |
| Hold, worst slack (ps) | 314 | | | |
| Arcs left at the end | 0, routed in 178 minutes | 102,604 | 46,952 | 67,289 |
| End | met every clock and hold | 240-minute time-out | 240-minute time-out | 240-minute time-out |

Seed 1 came below 1,000 arcs after 102 minutes of routing, as seed 1 of
the previous netlist did in run 33, and took 76 minutes more for the last
thousand, with router batches of up to 18 minutes, where run 33's seed 1
held between 67 and 207 arcs until its time-out. Its worst core_clk path runs within port 1's receive credit stream
end at the core, from head_load through move and back, 1.29 ns of logic and
6.92 ns of routing, the first net spanning from tile (101, 40) to (122,
61). setup_paths.py finds no failing core_clk endpoint of 101,558, the hold
check passes at 314 ps over 123,735 checks, and the 43 crossing pairs are
within their bounds. The bitstream step packed the primary and golden
images in fast-read mode from seed 1 and check_flash.py passed them, the
first images since release run 25. Fill is 64,218 TRELLIS_COMB (76.8%),
53,751 TRELLIS_FF, 196 DP16KD and 136 MULT18X18D. The picture
placement-run35.png shows seed 1.

```
committed seed 1: met, other seeds meeting timing: none
release-pnr: seeds passing every check: 1
setup_paths: core_clk at 8333 ps, 101558 endpoints, 0 failing
crossing_delays: PASS, 43 crossing pairs within their bounds
hold_check: PASS, worst slack 314 ps over 123735 checks
```

In the release with seed 4 committed, the nextpnr run of seed 1 was stopped
by hand after about 50 minutes of routing, because it repeats the first
release's seed 1 to the arc, and seeds 2 to 4 were stopped by hand after
about 135 minutes, with 144,407, 98,380 and 99,454 arcs left, once they had
fallen behind seed 1's pace. Its simulation steps passed as in the first.

Placement and routing are deterministic for a netlist, so this netlist has
exactly one release seed that routes within the time-out, and it cannot
meet the release bar. Seed 1 shows that the netlist meets every clock where
it routes, with 1.7 MHz to spare on core_clk. e0ecea1 cuts 1,983 comb cells
(run 36).

### Run 36, release run of c625c6b

`make release` ran on a clean checkout of c625c6b (the design sources of
e0ecea1, IMAGE_ID 0x800f6798), the netlist with the half-word link CRC
steps and one offer multiplexer in the stream scheduler, beside the end of
run 35 and a CI run. synth, full (runs/sim-full, run BC), coverage (94.1%,
runs/sim-reduced, run BR), gate, gate-units, xcheck, the hold probe and the
20 reset rounds (run BQ) passed. Every seed placed. Seed 2 routed and missed
core_clk, and seeds 1, 3 and 4 were stopped by hand, still routing, when
these records landed, so pnr, crossings, setup and bitstream have no result.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 94.94 | 86.30 | 89.76 | 100.88 |
| Placer estimate, tx_clk_r and tx_clk_l (MHz) | 155.45, 168.38 | 163.32, 173.88 | 166.47, 175.78 | 150.90, 144.15 |
| core_clk (120 MHz) | | 112.69 | | |
| tx_clk_r, port_tx_clk[0] (150 MHz) | | 180.15 | | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | | 181.29 | | |
| rx_clk0 to rx_clk3 (150 MHz) | | 171.88 to 196.23 | | |
| bus_clk (100 MHz) | | 142.84 | | |
| ctrl_clk (50 MHz) | | 85.82 | | |
| Hold, worst slack (ps) | | 314 | | |
| Arcs left at the end | 25,570 after 159 minutes of routing | 0, routed in 97 minutes | 3,827 after 161 minutes | 3,898 after 160 minutes |
| End | stopped by hand | missed core_clk | stopped by hand | stopped by hand |

Fill is 62,256 TRELLIS_COMB (74.4%) against 64,218 (76.8%) in run 35,
53,583 TRELLIS_FF, 196 DP16KD and 136 MULT18X18D. Routing went faster than
on the previous netlist: seed 2 routed in 97 minutes, and after about two
hours the three other seeds had fewer arcs left than any seed of run 35 but
its seed 1 at the same point. The picture placement-run36.png shows seed 2.

setup_paths.py finds two failing core_clk endpoints on seed 2 (101,431
endpoints). The worst starts at host_core's start register, at tile (37, 9)
beside the host pins, and runs through four LUT levels of the sequencer's
start decode at (37, 57) into the stream scheduler's run_clear at (85, 41),
with 7.58 ns of routing in 8.87 ns. The second is a column store port
decision, from a writer's seen register through the candidate chains and
the z write-back queue's pop into the port's read_blocked, the kind of path
of runs 20 to 23.

```
setup_paths: core_clk at 8333 ps, 101431 endpoints, 2 failing
endpoints  worst ps  start unit -> end unit
        1      -541  host.u_core.core_start_TRELLIS_FF_Q -> core.scheduler.run_clear_TRELLIS_FF_Q
        1      -215  core.stores.column_port.writer_seen_TRELLIS_FF_Q_10 -> core.stores.column_port.read_blocked_TRELLIS_FF_Q_1
```

The tx_clk figures of seed 2 (180.15 and 181.29 MHz) are above those of
run 35's seed 1 (172.24 and 179.24 MHz) on the earlier CRC, so the half
step's six levels did not limit the transmit clocks on this seed. Whether a
second seed of this netlist meets every clock is not known. The next step
is the same release run to its end, or a release run per committed seed
where the evidence of this run points, and the start decode into run_clear
is the cause to take up if the committed seed misses on it.

### Run 37, release run of f056e10

`make release` ran on a clean checkout of f056e10, which commits seed 4 on
the design sources of e0ecea1 (IMAGE_ID 0x800f6798), the seed whose
placement had the highest core_clk estimate in run 36. It ran beside run 38
and, from its second hour, run 39. All 12 steps passed, so this is the first
release run that meets the release bar: the committed seed 4 and seed 1 meet
every clock and hold. Every seed placed as in run 36, to the estimate.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 94.94 | 86.30 | 89.76 | 100.88 |
| core_clk (120 MHz) | 122.25 | 112.69 | | 131.63 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 178.3 | 180.15 | | 173.07 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 182.4 | 181.29 | | 177.34 |
| rx_clk0 to rx_clk3 (150 MHz) | 183.2 to 187.7 | 171.9 to 196.2 | | 174.25 to 183.02 |
| bus_clk (100 MHz) | 139.4 | 142.84 | | 138.85 |
| ctrl_clk (50 MHz) | 89.7 | 85.82 | | 82.15 |
| Hold, worst slack (ps) | 314 | 314 | | 314 |
| Failing core_clk endpoints | 0 | 2 | | 0 |
| Routing time (minutes) | 206 | 87 | 513 arcs left at the time-out | 168 |
| End | met | missed core_clk | timed out | met, committed |

Seed 2 repeats run 36's seed 2 with the same two failing endpoints. Seed 1
routed 20 minutes before its time-out, so a slower machine could lose it.
The setup report, the crossings and the flash images passed on seed 4:

```
committed seed 4: met, other seeds meeting timing: [1]
release-pnr: seeds passing every check: 1 4
setup_paths: core_clk at 8333 ps, 101431 endpoints, 0 failing
crossing_delays: PASS, 43 crossing pairs within their bounds
hold_check: PASS, worst slack 314 ps over 123368 checks
primary: preamble 0x00011D, end 0x1BB341, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9BB33C, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
check_flash: passed
```

The smallest crossing slack is 0.245 ns, from ref_clk to tx_clk_r, the
right PLL's ready register into the asynchronous reset of port 1's transmit
reset synchronizer (6.422 ns against 6.667 ns). The table of Pins and
Clocks, section 4.2, now lists this seed. The simulation steps passed
(runs/sim-full, run BD; runs/sim-reduced, runs BS and BT; runs/gate-full),
and the whole-timestep gate-level run of this netlist passed bit for bit
(runs/gate-full, eighth run). The picture placement-run37.png shows seed 4.

### Run 38, release run of a start-register variant

Run 36's worst core_clk path started at host_core's start register, placed
by the start pin, and crossed the device into the sequencer's start decode.
The variant in start-registers.patch (`git diff 4b86475 3c907bb`) passes the
start pulse through two registers on each side, so that the core's second
copy can be placed by the sequencer. The pulse reaches the core a cycle
later, 4 to 5 cycles after the pin edge. `make release` ran on a clean
checkout of 3c907bb (IMAGE_ID 0xafc19b0c, seed 1 committed), beside run 37,
and all 12 steps passed: seeds 1 and 3 meet every clock and hold.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 96.64 | 90.16 | 92.55 | 89.57 |
| core_clk (120 MHz) | 128.67 | | 125.79 | 118.13 |
| tx_clk_r and tx_clk_l (150 MHz) | 182.0, 180.3 | | 162.5, 173.2 | 168.7, 174.2 |
| Hold, worst slack (ps) | 314 | | 314 | 314 |
| Routing time (minutes) | 183 | 33 arcs left at the time-out | 47 | 42 |
| End | met, committed | timed out | met | missed core_clk |

Seed 4 has five failing endpoints, the worst a transit handshake of a
receive path through the transmit multiplexer (-132 ps), then the start
decode into fwd_start and a line tracker's run_clear (-55 and -52 ps), where
the core's start copy now sits 1.7 ns from the decode. Fill is 62,285
TRELLIS_COMB (74.5%) and 53,585 TRELLIS_FF. The simulation steps passed,
with every case exact and the latencies moved by the later start
(runs/sim-full, run BE; runs/sim-reduced, runs BU and BV). The smallest
crossing slack on seed 1 is 0.591 ns, from ref_clk to tx_clk_l.

The variant is not on main, because the release was taken from run 37,
whose netlist also passed the whole-timestep gate-level run. Run 39 was a
release run of the variant with seed 3 committed, started before seed 1 of
run 38 had routed. Its placements matched run 38's to the estimate and its
seeds 3 and 4 routed to the same figures (125.79 and 118.13 MHz). It was
stopped by hand once run 38 had passed, with seeds 1 and 2 still routing.

### Run 40, release run of 0d79e7d, stopped

0d79e7d carries the fixes of the port and sequencer faults (unload counter,
EPOCH_HIGH copy, settle and drain rules, epoch count per frame, stale replay
plan, failed-check countdown) and moves every particle-bus register into its
pin's I/O logic on bus_clk, with pb_clk forwarded from bus_forward_clk, 0.625
ns ahead of bus_clk (IMAGE_ID 0x5418a8ec). `make release` ran on a clean
checkout with seed 4 committed. The placer estimates of core_clk were 96.48,
84.45, 77.92 and 91.08 MHz on seeds 1 to 4. The run was stopped by hand
18 minutes into place and route, because a reading of the change found that
the low-true pb_data enable registers configure to 0, so all 36 pins would
drive 0 from configuration until the first bus_clk edge. ded3792 starts
them set, and e7fdf22 adds a host testbench check that pb_data floats before
any clock, which fails on 0d79e7d (`pb_data_floats_from_configuration
xxxxxxxxx at 1 ps`, at both corners).

### Run 41, release run of e7fdf22, stopped

`make release` ran on a clean checkout of e7fdf22 (IMAGE_ID 0xf706439d, seed
4 committed), whose pb_data enables start set. It was stopped by hand 17
minutes into place and route, after the placer estimates below, with seed 2
still in strict legalisation.

| Placer estimate (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------|-------:|-------:|-------:|-------:|
| core_clk (120 MHz)    | 84.01  |        | 91.60  | 84.93  |
| bus_clk (100 MHz)     | 65.17  |        | 89.86  | 88.87  |
| ctrl_clk (50 MHz)     | 51.08  |        | 51.40  | 54.53  |

Run 40 had given bus_clk estimates of 60.52 to 80.85 MHz. Before the
particle-bus registers moved into the pins' I/O logic, the FIFO's read data
and compares reached fabric registers that the placer kept by the logic, and
the long wires ran from those registers to the pads, which nextpnr does not
time. With the registers in the I/O logic, the same logic and the wire
across the device share one bus_clk cycle. ffc924e passes the response
word, enable and pb_valid through one fabric register first, so every
response leaves a cycle later. Seeds 1 and 4 also placed core_clk about 15%
below the seeds that met in runs 37 and 38, so the run could not be expected
to meet the release bar.

### Run 42, release run of ffc924e, stopped

`make release` ran on a clean checkout of ffc924e (IMAGE_ID 0x329df706,
seed 4 committed), whose response outputs pass a fabric register before the
pin registers. Its placer estimates are listed below. Seed 2 was still in
strict legalisation after 13 minutes.

| Placer estimate (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------|-------:|-------:|-------:|-------:|
| core_clk (120 MHz)    | 90.16  |        | 85.89  | 79.89  |
| bus_clk (100 MHz)     | 98.84  |        | 81.92  | 82.22  |
| ctrl_clk (50 MHz)     | 50.29  |        | 59.32  | 58.27  |

The gate step failed to build, because Verilator refuses the cell library's
TRELLIS_IO, which tests T against 1'bz, once a register drives T:

```
%Error-UNSUPPORTED: build/synth/gorget_top_netlist.v:972891:6: Unsupported: tristate in top-level IO: 'T'
run_gate: FAIL build
```

The run was stopped by hand 20 minutes into place and route, since it could
no longer pass. The full, coverage, gate-units, xcheck and hold-probe steps
had passed (runs/sim-full, run BH). The gate-level runs now take a TRELLIS_IO
model of the project's own, and seed 1, whose core_clk estimate was the
highest, is committed for the next release run on the same design sources.

### Run 43, release run of bbf49d9

`make release` ran on a clean checkout of bbf49d9, which commits seed 1 on
the design sources of ffc924e (IMAGE_ID 0x329df706), the seed with the
highest core_clk estimate of run 42. Every seed placed as in run 42, to the
estimate. From its 22nd minute its nextpnr processes ran at nice 15 beside
run 44. The committed seed 1 meets every clock and hold, but no second seed
does: seed 3 misses core_clk by 27 ps, seed 4 by 493 ps, and seed 2 ended in
the static placer's legalisation error. 10 of 12 steps passed. pnr failed
for want of a second seed, and gate-units failed to build, because the unit
netlist runs loaded the new TRELLIS_IO model beside the library's (fixed in
eb7415e, passed in run 44).

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 90.16 | | 85.89 | 79.89 |
| core_clk (120 MHz) | 122.07 | | 119.62 | 113.30 |
| bus_clk (100 MHz) | 121.26 | | 110.18 | 108.62 |
| ctrl_clk (50 MHz) | 72.68 | | 83.74 | 76.20 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 182.15 | | 173.55 | 175.35 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 185.56 | | 176.77 | 186.08 |
| rx_clk0 to rx_clk3 (150 MHz) | 168.78 to 187.79 | | 172.56 to 192.94 | 168.98 to 191.17 |
| Hold, worst slack (ps) | 314 | | 314 | 314 |
| Failing core_clk endpoints | 0 | | 3 | 6 |
| Pad paths (pad_paths.py) | pass | | pass | pass |
| Place and route (minutes) | 131 | | 134 | 77 |
| End | met, committed | legalisation error | missed core_clk | missed core_clk |

```
committed seed 1: met, other seeds meeting timing: none
release-pnr: seeds passing every check: 1
setup_paths: core_clk at 8333 ps, 101561 endpoints, 0 failing
crossing_delays: PASS, 42 crossing pairs within their bounds
hold_check: PASS, worst slack 314 ps over 123988 checks
pad_paths: PASS, 39 inbound and 39 outbound pins within their bounds, worst t_in 0.050 ns, worst t_out 0.250 ns
primary: preamble 0x00011D, end 0x1BE299, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9BE292, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
check_flash: passed
```

Seed 3's three failing endpoints lie inside xy engine 3, from its core's
position register through the tag push and launch decode into the read
address of its exponent table's EBR, whose last wire takes 3.4 ns
(-27 ps). Seed 4's six start at a port's link_up status register and run
through the sequencer's start decision into the trackers' run_clear and the
sequence state (-493 to -115 ps), the class of path that limited run 36's
seed 2, and two more inside an xy engine's fetch slot (-103 and -92 ps).
Every routed seed passes the pad path check with the same figures, every
bus register in its pin's I/O logic. Fill is 62,403 TRELLIS_COMB (74.6%),
53,792 TRELLIS_FF and 43 SIOLOGIC. The smallest crossing slack on seed 1 is
1.252 ns, from ref_clk to tx_clk_r. The placement picture is
placement-run43.png, seed 1.

### Run 44, release run of eb7415e

`make release` ran on a clean checkout of eb7415e, the commit that moves the
gate-level TRELLIS_IO model into a file of its own, with seed 1 committed on
the design sources of ffc924e (IMAGE_ID 0x329df706), beside run 43 for its
first two hours. 11 of 12 steps passed. Every seed placed and routed to the
figures of run 43 (the same crossing report, line for line), so pnr failed
again for want of a second seed:

```
synth                pass      312 s
pnr                  FAIL     7996 s  (exit 2, log build/release/pnr.log)
full                 pass      682 s
coverage             pass      495 s
gate                 pass      766 s
gate-units           pass      962 s
xcheck               pass       30 s
hold-probe           pass       35 s
reset-rounds         pass     2229 s
crossings            pass       13 s
setup                pass       36 s
bitstream            pass      100 s
committed seed 1: met, other seeds meeting timing: none
```

The simulation steps are runs BI of runs/sim-full and BZ and CA of
runs/sim-reduced, and the flash images of the committed seed were packed and
checked as in run 43. The release bar needs a second seed, and no netlist
change was made after run 43 to find one. Seed 3's -27 ps path in an xy
engine's exponent-table read address and seed 4's start decision paths are
the paths that a next change would have to shorten.

### Runs 45 to 48, release runs of 9217988's design sources and a variant

9217988 registers each port's link_up a third time inside the sequencer
(port_up), in step with the registered link-down pulse, for seed 4's path of
run 44, and decodes the xy engines' launch position a cycle ahead
(at_launch), for seed 3's (IMAGE_ID 0x93405e1a). `make release` ran side by
side on clean checkouts of three commits with the same design sources and a
fourth tree:

| Run | Tree | Committed seed | End |
|-----|------|---------------:|-----|
| 45 | 9217988 | 1 | 12 of 12 steps passed |
| 46 | a1b5d70 (9217988 with seed 3 committed) | 3 | 12 of 12 steps passed, the shipped seed |
| 47 | 9217988 with seed 4 committed, a branch not on main | 4 | stopped 21 minutes after its start by a memory watch outside the tree, when the three runs' simulation builds and twelve nextpnr processes left 2.4 GB free |
| 48 | the start-register variant (start-registers.patch) on 9217988, a branch not on main | 1 | stopped by hand after 181 minutes of place and route, once runs 45 and 46 had met the bar; seeds 1 and 3 had 733 and 706 arcs left, seeds 2 and 4 69,386 and 35,385 |

Runs 45 and 46 routed seeds 1 and 3 to the same figures, as the netlist
fixes them. Both meet every clock and hold. Seeds 2 and 4 reached the
240-minute time-out in both runs: seed 2 in router1 with 204,361 and 205,535
arcs left (the two runs had reached different iterations), and seed 4 in
the static placer's strict legalisation from its ninth minute.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 85.30 | 81.80 | 92.22 | |
| core_clk (120 MHz) | 120.82 | | 122.44 | |
| bus_clk (100 MHz) | 148.96 | | 148.77 | |
| ctrl_clk (50 MHz) | 107.91 | | 104.98 | |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 170.65 | | 187.90 | |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 180.38 | | 170.04 | |
| rx_clk0 to rx_clk3 (150 MHz) | 175.78 to 190.26 | | 174.00 to 184.20 | |
| Hold, worst slack (ps) | 394 | | 314 | |
| Failing core_clk endpoints | 0 | | 0 | |
| Pad paths (pad_paths.py) | pass | | pass | |
| Smallest crossing slack (ns) | 2.456, ref_clk to tx_clk_l | | 1.733, ref_clk to tx_clk_l | |
| Place and route (minutes) | 115 | time-out | 191 | time-out |
| End | met | time-out in router1 | met, committed | time-out in legalisation |

```
committed seed 3: met, other seeds meeting timing: [1]
release-pnr: seeds passing every check: 1 3
setup_paths: core_clk at 8333 ps, 101577 endpoints, 0 failing
crossing_delays: PASS, 42 crossing pairs within their bounds
hold_check: PASS, worst slack 314 ps over 124004 checks
pad_paths: PASS, 39 inbound and 39 outbound pins within their bounds, worst t_in 0.050 ns, worst t_out 0.250 ns
check_flash: passed
```

The step times of run 46, beside runs 45 and 48 and the two gate-level
timesteps of runs/gate-full:

```
synth                pass      518 s
pnr                  pass    14402 s
full                 pass     1344 s
coverage             pass      978 s
gate                 pass     1330 s
gate-units           pass     1760 s
xcheck               pass       77 s
hold-probe           pass       84 s
reset-rounds         pass     3413 s
crossings            pass       16 s
setup                pass       27 s
bitstream            pass      103 s
steps: 12 passed, 0 failed
```

Run 45 gave the same step results with its seed 1 committed (crossing
slack 2.456 ns, hold 394 ps). Seed 3 was committed for its core_clk margin
(2.0% against seed 1's 0.7%). Its worst core_clk path is still the start
decision: from the sequencer's new port_up register, which the placer put
2.49 ns from the decode, through four LUTs into a line tracker's run_clear
copy 2.80 ns away (8.17 ns). Seed 1's worst runs inside injector 0's frame
source, from frame_ready through take_frame into a read bank enable
(8.28 ns). Fill is 62,424 TRELLIS_COMB (74.6%), 53,800 TRELLIS_FF, 196
DP16KD, 136 MULT18X18D and 43 SIOLOGIC. The simulation steps are runs BJ
and BK of runs/sim-full and CB to CE of runs/sim-reduced, and the whole
timestep of the same netlist passed at gate level (runs/gate-full, tenth
run). The primary and golden images of the committed seed were packed and
checked:

```
primary: preamble 0x00011D, end 0x1BDE9F, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9BDE9D, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
```

The placement picture is placement-run46.png, seed 3. Run 48's variant
placed at 81.06, 98.18, 80.65 and 78.68 MHz (seeds 1 to 4); its full,
coverage, gate, gate-units, xcheck, hold-probe and reset-rounds steps passed
(runs/sim-full, run BL; runs/sim-reduced, runs CF and CG) before it was
stopped.

### Runs 49 and 50, release runs of a194c65

a194c65 makes the pb_data enable registers take the bus reset on the edge
that resets pb_valid, and returns the flash SCLK low at a close (IMAGE_ID
0xa856d6fd). Each enable is now a flip-flop with a synchronous set, and all
36 still pack into their pins' I/O logic, as a pack of the netlist showed
before the runs started. `make release` ran side by side on clean checkouts
of two commits with the same design sources, with a gate-level timestep of
the same netlist beside them (runs/gate-full, twelfth run):

| Run | Tree | Committed seed | End |
|-----|------|---------------:|-----|
| 49 | a194c65 | 3 | 12 of 12 steps passed, the shipped seed |
| 50 | 3020a49 (a194c65 with seed 1 committed, a branch not on main) | 1 | 12 of 12 steps passed |

Both runs routed every seed to the same figures. Seeds 1 to 3 meet every
clock and hold, and seed 4 misses core_clk by 0.6%. For the first time
since run 37 all four seeds routed within the time-out.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------|-------:|-------:|-------:|-------:|
| Placer estimate, core_clk (MHz) | 92.70 | 93.89 | 94.99 | 85.43 |
| core_clk (120 MHz) | 127.58 | 123.46 | 124.97 | 119.29 |
| bus_clk (100 MHz) | 137.68 | 129.40 | 140.06 | 134.59 |
| ctrl_clk (50 MHz) | 81.63 | 82.96 | 82.01 | 78.54 |
| tx_clk_r, port_tx_clk[0] (150 MHz) | 168.44 | 184.54 | 177.49 | 171.38 |
| tx_clk_l, port_tx_clk[2] (150 MHz) | 185.12 | 183.15 | 176.12 | 181.03 |
| rx_clk0 to rx_clk3 (150 MHz) | 175.75 to 192.38 | 168.04 to 197.01 | 176.21 to 189.86 | 172.56 to 184.67 |
| Hold, worst slack (ps) | 314 | 314 | 314 | 394 |
| Failing core_clk endpoints | 0 | 0 | 0 | 2 |
| Pad paths (pad_paths.py) | pass | pass | pass | pass |
| Router1 (minutes) | 69 | 86 | 85 | 69 |
| End | met | met | met, committed | core_clk |

```
committed seed 3: met, other seeds meeting timing: [1, 2]
release-pnr: seed 4 failed a check or did not finish
release-pnr: seeds passing every check: 1 2 3
setup_paths: core_clk at 8333 ps, 101577 endpoints, 0 failing
crossing_delays: PASS, 42 crossing pairs within their bounds
hold_check: PASS, worst slack 314 ps over 124004 checks
pad_paths: PASS, 39 inbound and 39 outbound pins within their bounds, worst t_in 0.050 ns, worst t_out 0.250 ns
check_flash: passed
```

Seed 4's worst path is the start decision that runs 44 and 46 named, from
host_core's start register through four LUTs of the sequencer into a line
tracker's run_clear (8.38 ns). The committed seed 3 ends in the stream
scheduler, from sink 0's transit_valid through port 2's offer pick into sink
1's transit_ready (8.00 ns), as does seed 2 (8.10 ns), and seed 1 inside
injector 2's frame source (7.84 ns). The smallest crossing slack is 1.519 ns
on seed 3 and 1.020 ns on seed 1 of run 50, both from ref_clk to tx_clk_r,
the right PLL's ready register into port 1's transmit reset synchronizer.
Seed 3 was committed as before. Seed 1 has more core_clk margin (6.3%
against 4.1%) and less crossing slack. Fill is 62,414 TRELLIS_COMB (74.6%),
53,800 TRELLIS_FF, 196 DP16KD, 136 MULT18X18D and 43 SIOLOGIC.

The step times of run 49, beside run 50 and the gate-level timestep:

```
synth                pass      342 s
pnr                  pass     6361 s
full                 pass     1088 s
coverage             pass      761 s
gate                 pass     1322 s
gate-units           pass     1509 s
xcheck               pass       51 s
hold-probe           pass       55 s
reset-rounds         pass     2713 s
crossings            pass       13 s
setup                pass       48 s
bitstream            pass       99 s
steps: 12 passed, 0 failed
```

The simulation steps are runs BM and BN of runs/sim-full and CH to CK of
runs/sim-reduced. The primary and golden images of the committed seed were
packed and checked:

```
primary: preamble 0x00011D, end 0x1BCB99, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x80, 13294 frames, 196 EBR writes, CRC good
golden: preamble 0x80011D, end 0x9BCB93, IDCODE 0x41113043, control 0 0x4010003B, SPI mode fast-read, BOOTADDR 0x00, 13294 frames, 196 EBR writes, CRC good
```

The placement picture is placement-run49.png, seed 3.

### Wire use and logic cells of run 17, seed 1

In the release runs that went to their time-out (runs 13, 15 and 16 at
150 minutes, run 17 at 240), 5 of 16 seeds routed, and the placements of
one netlist differ from those of the next by more than its RTL does: run 17's seeds 1 and 4 routed in 79 and 99 minutes, while
8251658, which adds one kept register to each credit sender, left 32,197 to
91,031 arcs after 92 to 96 minutes on all four seeds (run 18). Two reports
of the routed seed 1 of run 17 show where the fabric goes.

runs/pnr-full/wire_use.py counts the inter-tile routing wires (H00, H01,
H02, H06 and their vertical twins) that each net holds, in the tile that
names the wire, and leaves out clock, global and pin wires. It counted
479,085 wires in 11,689 tiles, at most 63 in a tile. The picture
wires-run17.png shows them, black for none and dark red to yellow for the
most. The busiest tenth of the tiles lies in the middle of the core area, as
in the router2 heatmap of run 12, and the units with the most wires there are
listed below. A unit is the first two levels of the net name, and core alone
stands for the nets between the node core's units.

| Unit | Wires | Share | In the busiest tenth | Share |
|------|------:|------:|------:|------:|
| core.stores | 65,187 | 13.6% | 16,925 | 23.5% |
| core | 35,518 | 7.4% | 8,298 | 11.5% |
| core.z[1] | 25,990 | 5.4% | 5,705 | 7.9% |
| core.xy[0] | 22,634 | 4.7% | 5,599 | 7.8% |
| core.z[2] | 26,249 | 5.5% | 4,335 | 6.0% |
| core.scheduler | 11,980 | 2.5% | 4,046 | 5.6% |
| core.z[0] | 28,276 | 5.9% | 3,468 | 4.8% |
| constants (GND and VCC) | 11,505 | 2.4% | 1,569 | 2.2% |

The busiest buses are the column writer heads (core.column_head, 2,405
wires in the busiest tenth), the constant 0 net (1,245), the column store
port's registered writer picks (1,218), the injectors' column read
addresses (931) and the stream scheduler's offer picks (841).

runs/pnr-full/comb_cells.py counts the TRELLIS_COMB cells by unit and mode.
Carry chains take 19,250 of the 67,489 cells (28.5%), and 4,268 of those
are the feed cells that nextpnr adds where a chain starts from a carry
input that is not another chain's, or ends in logic. The four ports hold
14,085 cells.

| Unit | Cells | LOGIC | CCU2 | DPRAM | RAMW_BLOCK |
|------|------:|------:|-----:|------:|-----------:|
| port[0] to port[3] | 14,085 | 10,845 | 2,304 | 624 | 312 |
| core.z[0] to z[3] | 11,913 | 6,057 | 5,208 | 432 | 216 |
| core.xy[0] to xy[3] | 10,977 | 6,001 | 4,376 | 400 | 200 |
| core.stores | 9,966 | 6,970 | 518 | 1,652 | 826 |
| nextpnr carry feed cells | 4,268 | 0 | 4,268 | 0 | 0 |
| core.inject[0] to inject[4] | 3,149 | 2,439 | 410 | 200 | 100 |
| stream[0] to stream[3] ends | 2,708 | 1,148 | 360 | 800 | 400 |
| core.scheduler | 2,282 | 2,042 | 240 | 0 | 0 |
| total | 67,489 | 41,159 | 19,250 | 4,720 | 2,360 |

Two synthesis probes ran on the sources of 9121c8d, with the release
script's read_slang command and `synth_ecp5 -nowidelut` plus one option,
each packed by `nextpnr-ecp5 --pack-only`. With `-abc9` the netlist was the
same to the byte, because yosys 0.69 already maps with abc9 in synth_ecp5.
With `-cmp2softlogic`, which builds compares against constants from LUTs
instead of carry chains, the pack held 66,802 TRELLIS_COMB against 67,478
(676 fewer, 7,269 CCU2C against 7,491, 41,192 LUT4 against 41,102). Neither
was placed, and neither option is in flow/settings.mk.

Both scripts refuse a truncated or unparsed input (wire_use.py was run once
on a cut file and once on a file with a bad wire name, comb_cells.py once on
a file without the top module, and each failed).

### Unit wiring of run 13, seed 3

runs/pnr-full/unit_wires.py sums, over every sink of a placed design, the
Manhattan distance in tiles from its driver when the two sit in different
units, leaving out global and constant nets. On the routed seed 3 of run 13
the total was 571,560 tiles. The largest pairs are listed below. The sum
counts a high-fanout net once per sink, so it overstates the wire that a
routed tree of such a net takes.

| Tiles | Sinks | Source | Sink |
|------:|------:|--------|------|
| 25,375 | 656 | plane store port | plane banks |
| 23,760 | 369 | ctrl_rst register | register block |
| 22,108 | 237 | ctrl_rst register | ports |
| 20,749 | 1,045 | column writer FIFOs | column store port |
| 20,540 | 656 | column store port | column quarters |
| 14,340 | 310 | sequencer | column writer FIFOs |
| 13,943 | 1,045 | plane writer FIFOs | plane store port |
| 11,572 | 310 | sequencer | plane writer FIFOs |
| 11,533 | 817 | plane writer FIFOs | column writer FIFOs |

Two of these rows are not in the design's plan. The sequencer's RECOVER
decode, `sequence_state == RECOVER`, drove the flush of all ten writer FIFOs
and both store ports directly, 620 inputs. And yosys had merged the staged
push word of each column writer FIFO into that of the plane writer FIFO of
the same writer, because the receive path pushes both with the same entry,
so the column FIFO's memory and head were fed from the plane FIFO's place.
43c44ac gives each FIFO and store port a kept flush register, a cycle behind
RECOVER, and puts keep on the staged word's block. The core suite and the
reduced machine were run on it (runs/sim-reduced). ctrl_rst runs at
50 MHz, and the router2 heatmap of run 12 gave its net 73 of 75,733 counts,
so it was left in fabric routing.

### Rounds of the restructured core

The best routed core_clk figure of each round is listed below. Runs 7 to 10
are the structural rounds: the credit streams, store unit and core split
(run 7), the port status registered at both ends (run 8), the kept broadcast
copies, engine inputs, stream ends and store requests (run 9), the two
tracker entries of run 9's seed 1 (run 10), and the register slices of the
receive paths and transmit multiplexers with the carried sequencer compares
(runs 11 to 13), the registered alignment input and count flags (run 14),
the store side's flush copies and kept staged words (runs 15 and 16,
the same RTL), the registered sticky mask (run 17), the sender's kept
ready (runs 18 and 19), the unconnected carry outputs with the core's start
and node-number copies (run 20), the carry map (run 21), the per-bank grants
(run 22), the held list entries of the column dispatchers (run 23), the
registered local requests with the readers' flag (run 24, four seeds at a
105-minute time-out, not a release run, and release run 25 on the same
design sources), the registered load counts (run 26), and the receive
paths' source-staged pushes with the ports' own receive pause (runs 27 and
28, not release runs, stopped before any seed routed), the named hold value
(release run 29), the host unload request without the reset's own term
(release run 30, three seeds met, the committed one not placed), and the
committed seed outside the design sources (release run 31, stopped).

| Run | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|------|-------:|-------:|-------:|-------:|
| 7 | merge before 8af76d1 | not routed | not routed | not routed | 87.73 |
| 8 | efe9c01 | 98.07 | 92.93 | 98.20 | 80.91 |
| 9 | def21da | 116.99 | not routed | not routed | 106.26 |
| 10 | 604730b | 104.93 | 114.08 | not routed | not routed |
| 11 | 9bc4da9 | stopped | stopped | stopped | stopped |
| 12 | b627106 | not routed | not placed | not routed | not routed |
| 13 | ce6c8d2 | not routed | not routed | 114.03 | not routed |
| 14 | cc876b6 | stopped | stopped | stopped | stopped |
| 15 | 43c44ac | not routed | 114.90 | not routed | 124.70 |
| 16 | d82725d | not routed | not routed | not routed | not routed |
| 17 | aa8ef6b | 118.91 | not routed | not routed | 122.06 |
| 18 | 8251658 | stopped | stopped | stopped | stopped |
| 19 | 9121c8d, design sources of 8251658 | not routed | not routed | 120.42 | 116.97 |
| 20 | 5dcc0a4 | 112.64 | 114.81 | 123.89 | 114.22 |
| 21 | 0f9b7e5 | not routed | 113.90 | not placed | not routed |
| 22 | 8e3111b | not placed | not placed | 112.11 | not routed |
| 23 | 31e64cd | not routed | 119.36 | 103.71 | 121.88 |
| 24 | 05e08ba, design sources of d0b63b0 | 126.07 | 115.87 | not routed | not routed |
| 25 | 7a711f9, design sources of d0b63b0 | 126.07 | 115.87 | 118.86 | not routed |
| 26 | 9bca68c | 133.94 | not placed | stopped | 108.91 |
| 27 | 2c02b38 | stopped | stopped | stopped | stopped |
| 28 | a5fa137 | stopped | stopped | stopped | stopped |
| 29 | 54fbb5f | 117.14 | stopped | not routed | 129.70 |
| 30 | 9f43005 | not placed | 124.98 | 123.62 | 122.96 |
| 31 | 2fcd5dc | stopped | stopped | stopped | not placed |
