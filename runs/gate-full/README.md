# Gate-Level Runs on the Full-Size Netlist

## 1. Run

The full-size node (N = 64, T = 4) was synthesized from a clean export of
e75f720 with `make synth`, and `tb/run_gate.sh` ran the full-size testbench
in its smoke form on the written netlist. The smoke form resets the node,
reads IDENTITY over QSPI, trains all four links against the modeled
neighbors, and loads the charges and the first 12 words of the influence
table. It runs no timestep.

```sh
make synth
bash tb/run_gate.sh build/synth/gorget_top_netlist.v
```

## 2. Failures and Fixes

The runs below decided something. Each used the netlist of e75f720 and the
testbench files named.

| Run | Outcome | Cause | Fix |
|-----|---------|-------|-----|
| 1 | FAIL before the build | the netlist holds 40 `$_TBUF_` cells, the tristate drivers of the bidirectional pins, which nextpnr turns into I/O buffers and which the cell list had no model for | the runner takes the `$_TBUF_` model from yosys's simcells.v |
| 2 | FAIL at 0 ns | the project's MULT18X18D model refused the input and output registers that the FFT multiply wrapper sets on CLK0 | the model gained the input, pipeline and output registers on CLK0, CE0 and RST0, and its self-test compares a registered instance with the wrapper's two-cycle model |
| 3 | PASS | | |

Run 3 built in 10.4 minutes (Verilator, two threads) and simulated 233 us in
51 s:

```
[full] training after reset: links up 22.0 us after 14.4 us
[full] PASS
- Verilator: $finish at 233us; walltime 50.784 s; speed 4.590 us/s
```

The new self-test of the registered multiplier was seen to fail with its
output register left off (3,999 errors in 4,000 products) and with the
planted flag.

## 3. Not Checked

The smoke form carries no point data through the engines, so the arithmetic
of the netlist is not compared with the model here. The netlist is the
synthesized one before place and route, with no delays. The DP16KD and
MULT18X18D models are the project's own reading of the primitives, checked
against the same reading.

## 4. Whole Timestep

The full-size testbench was then run on the same netlist without +smoke.
Every exchange-1 frame matched the model, but all 480 of node 5's own
exchange-2 frames and all 16,384 potential words differed. The runs below
located the cause. Each is named with the tree that it used, and runs E to
G used a copy of the testbench with the change described below.

| Run | Tree    | Design and testbench                                         | Table words in the node | Outcome |
|-----|---------|--------------------------------------------------------------|-------------------------|---------|
| A   | e75f720 | netlist, testbench built with GATE                           | 12                      | 946 errors: 480 own exchange-2 frames and 16,384 potential words differ |
| B   | e75f720 | RTL, the same testbench built with GATE                      | 12                      | every `[full]` line of run A, word for word |
| C   | df1fa3c | z engine netlist (N = 64), tb_z_engine with stalls and an abort | 4,096, in the testbench | PASS, the RTL's figures: a start every 134 cycles, 641 to 1,367 cycles per column |
| D   | df1fa3c | node core netlist (N = 64, T = 4), tb_node on node 5         | 16,640                  | PASS: done 54,199 cycles after the start, every frame and potential word exact |
| E   | 3efd1e1 | RTL, testbench sending the table over QSPI, built with GATE  | part of the table       | time-out at the testbench's 5 ms limit during the table load |
| F   | 3efd1e1 | as E, with +limit_us=40000                                   | 16,640                  | PASS: every frame and all 16,384 potential words exact, 462.19 us |
| G   | e75f720 and 3efd1e1 | netlist of e75f720, testbench of run E, +limit_us=1500 | part of the table | stopped by the limit as set, 1.5 ms in 351 s (4.275 us/s) |

Run B settles the question. The RTL under the gate form of the testbench
fails exactly as the netlist does, with the same exponents (9 against the
model's -27 in the first frame to node 9) and the same point values, so the
netlist matches the RTL and the fault lies in the stimulus. The testbench
sends the first 12 influence-table words over QSPI and forces the other
16,628 onto the node core's table port (dut.table_valid, table_addr and
table_data). That port exists only in the RTL hierarchy, so the force is
compiled out of a gate build, and the netlist runs with all but 12 table
entries and every column exponent Eg at zero. The smoke form never showed this, because
it checks TABLE_WRITES against the 12 words and carries no point data.

```
[full] ERROR 341500.0 ns port 1: exchange-2 frame 5->9 addr 500 exponent 9, model -27
[full] ERROR 344380.0 ns port 1: exchange-2 frame 5->9 addr 508 point 0 is 000000000, model 1312baefe
[full] potential: 16384 of 16384 words differ from the model
[full] frames differing from the model: own exchange-1 0, own exchange-2 480, transit exchange-1 0, transit exchange-2 0
```

After the fix (run F, RTL):

```
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
- Verilator: $finish at 27ms; walltime 1661.652 s; speed 16.535 us/s
```

No synthesis or model fault was found on the z path. The out-of-context
netlist checks had covered the N = 64 core with its feedback lines and
twiddle table in EBR, but not the z engine at that size. Run C adds its three
64-point normalizers, whose EBR writes trail the reads by a cycle, the
write-back buffer in EBR, the alignment and the influence products. Run D adds the column store, the influence table in x4 EBR, the
exponent tables, the write-back and the exchange-2 reads. Its netlist holds
32,661 LUT4, 7,297 CCU2C, 31,976 TRELLIS_FF, 694 TRELLIS_DPR16X4, 192 DP16KD
and 136 MULT18X18D, and each of its two simulations took 120 s after a
402 s Verilator build. Yosys recodes the node core's sequence_state one-hot,
so the runner decodes it back from the synthesis log for tb_node, which
waits on that register after reset. The bad runs failed as they must: run C
on one corrupted output word, run D with bit 18 of every influence entry
cleared (exponent -28 against the model's -27 in the first frames).

The fix belongs in the testbench. In runs E to G, a gate build past the
smoke form sends all 16,640 words over QSPI in one burst from TABLE_ADDRESS 0
(the column exponents follow the entries at 0x4000) and checks TABLE_WRITES
against that count. At the interface's 5 MHz this takes 27 ms of simulated
time, so `tb/run_gate.sh --timestep` raises the testbench limit to 40 ms.
Run G measured 4.3 us per second for the netlist while the table goes over
QSPI, so the table load alone takes about 1.75 hours of a gate run, within
the runner's 4-hour time-out. The full-size testbench
does not carry this change yet, and until it does the timestep form of the
gate run fails as run A did.

```sh
tests/gate/run.sh z node                                      # runs C and D
bash tb/run_gate.sh --timestep build/synth/gorget_top_netlist.v
```

The DP16KD model was read against the memory mapping rules of synth_ecp5 on
the way. Its resets differed from them (a synchronous reset waited for CE, an
asynchronous reset let a clock edge through, and RSTB left the low half of a
pseudo dual-port read), and it gained that behaviour and four self-test checks
that the old model fails. No netlist of this design drives a DP16KD reset, so
this changed none of the runs above. The self-test also gained x9 and x4
RAMs, the widths of the stores and the influence table. With the changed
model and the runner's new time-outs, the smoke form passed again on the
netlist of e75f720 with the testbench of 3efd1e1 (233 us in 56 s).

## 5. Whole Timestep of the Full Netlist

`tb/run_gate.sh --timestep` ran once on the netlist that `make synth` wrote
for efe9c01, in the background beside the other runs of that tree. It
loaded the influence table over QSPI and the charges over the particle bus,
ran one timestep of node 5 among the fifteen modeled neighbors and unloaded
the potential. It passed in 135 minutes of wall time (7,423 s in the
simulation itself).

```
[full] ts0 latency from the start pulse to pb_done: 460.66 us at 0.0 ns lane skew
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

The gate build prints 0 columns and 0 FIFO words for the z engines and the
writers, because those probes are left out of it, so the writer peaks and
launch slots of this run are not known. The netlist is that of efe9c01, not
of a release commit. The fourth run below repeats the timestep on a release
netlist.
The DP16KD model still picks the read-during-write outcome of two ports on
one address by the order in which the simulator runs its port processes.

A second run of `tb/run_gate.sh --timestep` on the netlist of ce6c8d2
(release run 13's synthesis) ran beside place and route and CI and was
stopped by the runner's 4-hour time-out of the simulation (exit 124) before
the timestep ended; it printed no result. A third run, on the netlist of
cc876b6 (release run 14's synthesis), ran beside runs 14 to 16 and CI and
ended the same way after 4 hours of simulation (4 hours 27 minutes with the
build), with an empty simulation log.

A fourth run, on the netlist that release run 19 synthesized from 9121c8d
(the design sources of 8251658, IMAGE_ID 0xd58dab0b), ran beside that run's
place and route for its first 2.5 hours and beside CI for half an hour.
It passed in 226 minutes of wall time with the build (12,251 s in the
simulation itself), bit for bit:

```
[full] ts0 latency from the start pulse to pb_done: 480.39 us at 0.0 ns lane skew
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

A fifth run, on the netlist that release run 29 synthesized from 54fbb5f
(IMAGE_ID 0x76dbce78; runs/pnr-full, run 29), ran from a copy of that
netlist on a clean clone of the same commit, beside release runs 29 and 30
and two CI runs. It passed in 188 minutes of wall time with the build
(10,481 s in the simulation itself), bit for bit:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

Its netlist differs from that of 9f43005 and 2fcd5dc, the later design
sources, in host_core's unload request in reset cycles (9f43005) and in
IMAGE_ID.

A sixth run took the netlist that release run 33 synthesized from d1b6411
(the design sources of 2fcd5dc, IMAGE_ID 0x407934ba, the final netlist;
runs/pnr-full, run 33), copied onto a clean clone of the same commit, beside
the two release runs of run 33 and a CI run. It passed in 187 minutes of
wall time with the build (9,744 s in the simulation itself), bit for bit,
with the latency and LATENCY register of the fifth run:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

A seventh run took the netlist that release run 35 synthesized from
756ab8e (the design sources of 11a4010, IMAGE_ID 0x5ee0b6e9; runs/pnr-full,
run 35), copied onto a clean clone of the same commit, beside two release
runs and the simulations of another tree. It passed in 147 minutes of wall
time with the build (8,104 s in the simulation itself), bit for bit, with
the latency and LATENCY register of the fifth and sixth runs:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

An eighth run took the netlist that release run 37 synthesized from
f056e10 (the design sources of e0ecea1, the half-word CRC steps and one
offer multiplexer, IMAGE_ID 0x800f6798; runs/pnr-full, run 37), copied onto
a clean clone of the same commit, beside three release runs. It passed in
155 minutes of wall time with the build (8,582 s in the simulation itself),
bit for bit, with the latency and LATENCY register of the fifth to seventh
runs:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

A ninth run took the netlist that release run 43 synthesized from bbf49d9
(the design sources of ffc924e, with the port and sequencer fixes and every
particle-bus register in its pin's I/O logic, IMAGE_ID 0x329df706;
runs/pnr-full, run 43), copied onto a clean clone of the same commit, beside
two release runs. The gate-level runs now read the TRELLIS_IO model of
tb/gate, because the bidirectional pins of pb_data are TRELLIS_IO cells in
this netlist. It passed in 139 minutes of wall time with the build, bit for
bit:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

A tenth run took the netlist that release run 45 synthesized from 9217988
(the sequencer's registered link_up and the xy engines' registered launch
decode, IMAGE_ID 0x93405e1a, the netlist of the committed seed 3 of release
run 46; runs/pnr-full, runs 45 and 46) on a clean clone of the same commit,
at nice 19 beside three release runs. It passed in 149 minutes of wall
time with the build, bit for bit, with the latency and LATENCY register of
the ninth run:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
[full] data frames of an ended epoch leaving after a start: 0
[full] PASS
```

An eleventh run, beside it, took the netlist of release run 48, the
start-register variant on 9217988, which is not on main. It passed bit for
bit at 480.93 us (LATENCY 57,703 cycles, 480.86 us) in 148 minutes.

A twelfth run took the netlist that release run 49 synthesized from a194c65
(the pb_data enables reset with pb_valid and the flash SCLK cleared at a
close, IMAGE_ID 0xa856d6fd, the netlist of the committed seed 3; runs/pnr-full,
runs 49 and 50) on a clean clone of the same commit, at nice 19 beside the
two release runs. It passed in 157 minutes of wall time with the build, bit
for bit, with the latency and LATENCY register of the tenth run:

```
[full] ts0 latency from the start pulse to pb_done: 484.66 us at 0.0 ns lane skew
[full] ts0 LATENCY register: 58152 core_clk cycles, 484.60 us
[full] ts0 potential: 0 of 16384 words differ from the model
[full] ts0 frames differing from the model: own exchange-1 0, own exchange-2 0, transit exchange-1 0, transit exchange-2 0
```

A thirteenth run took the same netlist with the testbench of dbc0f6b, whose
processor model counts the pin rule of the External Interface Datasheet,
section 3.3, in every bus cycle. It passed bit for bit with the same figures
in 133 minutes, beside CI and the twelfth run, and found no cycle against
the rule:

```
[full] particle bus: pb_data driven in 0 of 2723645 quiet cycles with pb_valid low, released in 0 of 16384 cycles with pb_valid high
[full] PASS
```

The netlists of 9f43005 and of the start-register variant of release run
38 (IMAGE_ID 0xafc19b0c, runs/pnr-full, start-registers.patch) were not run
through a whole timestep.

## 6. Release Runs

The release runs of runs/pnr-full, section 9, ran the smoke form on the
netlist of their own synthesis and the full-size unit netlists of
`tests/gate/run.sh` (`make gate-units`). The results are listed below.

| Run | Tree | Smoke run | Unit netlists |
|-----|------|-----------|---------------|
| 5 | 1995bfa | pass | fail, the runner's file list lacked the core's new lrg_arbiter.sv, so the node core did not synthesize; the z engine passed |
| 6 | c60dc7a | pass, 11.1 minutes | pass: the z engine at N = 64 and the node core at N = 64, T = 4 through one timestep on node 5, each failing on its bad input, 14.5 minutes |
| 12 | b627106 | pass, 31.0 minutes | pass, 35.0 minutes |
| 13 | ce6c8d2 | pass, 29.8 minutes | pass, 34.2 minutes |
| 14 | cc876b6 | pass, 29.2 minutes | pass, 34.3 minutes |
| 16 | d82725d | pass, 30.8 minutes | pass, 36.6 minutes |
| 19 | 9121c8d | pass, 24.3 minutes | pass, 29.0 minutes |
| 22 | 8e3111b | pass, 16.4 minutes | pass, 19.8 minutes |
| 23 | 31e64cd | pass, 15.7 minutes | pass, 20.5 minutes |
| 25 | 7a711f9 | pass, 18.3 minutes | pass, 21.3 minutes |
| 29 | 54fbb5f | pass, 15.8 minutes | pass, 19.1 minutes |
| 30 | 9f43005 | pass, 16.8 minutes | pass, 21.2 minutes |
| 31 | 2fcd5dc | pass, 18.0 minutes | pass, 23.5 minutes |
| 33 | d1b6411 | pass, 28.5 minutes | pass, 34.5 minutes |
| 35 | 756ab8e | pass, 22.1 minutes | pass, 27.1 minutes |
| 36 | c625c6b | pass, 17.1 minutes | pass, 21.4 minutes |
| 37 | f056e10 | pass, 16.6 minutes | pass, 22.0 minutes |
| 38 | start-register variant | pass, 19.9 minutes | pass, 31.6 minutes |
| 43 | bbf49d9 | pass, 13.4 minutes | fail, the unit netlist runs loaded the new TRELLIS_IO model beside the library's |
| 44 | eb7415e | pass, 12.8 minutes | pass, 16.0 minutes |
| 45 | 9217988 | pass, 22.8 minutes | pass, 28.2 minutes |
| 46 | a1b5d70 | pass, 22.2 minutes | pass, 29.3 minutes |
| 48 | start-register variant on 9217988 | pass, 16.9 minutes | pass, 21.0 minutes |
| 49 | a194c65 | pass, 22.0 minutes | pass, 25.2 minutes |
| 50 | 3020a49 | pass, 21.6 minutes | pass, 25.5 minutes |

The gate steps of runs 7 to 11 are recorded with those runs in
runs/pnr-full, section 10. The gate steps of release runs 17, 20 and 21
passed, as runs/pnr-full records; their step times were not kept and are
not listed. The times of runs 12 to 31 were taken beside place and route
and the other steps; those of runs 22 to 31 are the step times that
scripts/run_steps.sh wrote for the gate and gate-units steps. `make gate-units` also passed on
the tree of 07473aa, which was not placed (runs/pnr-full, run 13).

The runner now takes its FFT and core file lists from the folders.
