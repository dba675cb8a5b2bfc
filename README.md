# gorget-pme

Reciprocal-space FFT node of a 16-node molecular dynamics machine, built for
the LFE5U-85F (speed grade 8, CABGA381). Each node transforms its four xy
planes of the 64-cubed charge grid, exchanges z columns with the other
fifteen nodes over a 4 x 4 torus of LVDS links, convolves the columns with an
influence table, and runs the path backward within 600 us of the start pulse.
The same RTL builds a reduced machine of four nodes on a 16-cubed grid, which
is compared bit for bit with the Python model.

## 1. Status

The table below states what is met and what is open against the
requirements. The figures come from `make release` on clean checkouts
(runs/pnr-full, runs 29 to 50), from release run 25 on the design sources
of d0b63b0, and from the runs that each row names.

a194c65 is the last change to the design sources, and its netlist carries
IMAGE_ID 0xa856d6fd. Since cea2b17 they mend ten faults found at the ports.
The first seven each have a test that fails on cea2b17 and passes now, the
eighth a check of every routed seed, and the last two tests that fail on
6fbea12 and pass now: an unload of more than 4 N^2 words cut in the reduced
configuration, an EPOCH_HIGH copy retaken after its low word, READY too
early around a link that goes down and comes back, READY at done while the
node's own frames wait for acknowledges, an epoch frame torn by a change of
the count, a replay sent after an acknowledge passed its plan, a
failed-check count cleared in one edge of its Gray crossing, particle-bus
pad paths timed by nothing, pb_data driven for a cycle after pb_valid fell
at a bus reset, and the flash SCLK left high by a close, so that the next
command reached the flash one bit short. Every particle-bus register now
sits in its pin's I/O logic on bus_clk, pb_clk is forwarded from
bus_forward_clk 0.625 ns ahead of bus_clk, and scripts/pad_paths.py fails
any routed seed whose pad paths leave that arrangement or the bus budget.
9217988 then registers each port's link_up inside the sequencer and decodes
the xy engines' launch position a cycle ahead, for the two paths that held
seeds 3 and 4 of release run 44. a194c65 then gives the pb_data enable
registers the bus reset on the edge that resets pb_valid, and returns SCLK
low at a close. The fill is 62,414 TRELLIS_COMB (74.6%).

Release run 49, `make release` on a clean checkout of a194c65 with seed 3
committed, meets the release bar and passed 12 of 12 steps. Seeds 1 to 3
meet every clock and hold. The committed seed 3 routes core_clk at 124.97
MHz and bus_clk at 140.06 MHz with hold at 314 ps, no failing setup
endpoint, 42 crossing pairs within their bounds (the smallest slack 1.519
ns), every particle-bus pad path within the budget, and primary and golden
flash images packed and checked. Seed 1 reaches 127.58 MHz and seed 2 123.46
MHz, and seed 4 misses core_clk at 119.29 MHz. Release run 50, on the same
design sources with seed 1 committed, gave the same routes and also passed
12 of 12 steps. The whole timestep of the same netlist passed bit for bit at
gate level (runs/gate-full, twelfth run). Release runs 45 and 46 met the bar
on the design sources of 9217988, release runs 43 and 44 on those of ffc924e
met every clock on seed 1 only and did not meet it, and release runs 40 to
42 on earlier trees of the same work were stopped by hand (runs/pnr-full).

Release 1.0 was met on f056e10 (release run 37, IMAGE_ID 0x800f6798), whose
design sources hold the ten faults above. A variant with two start registers
on each side of host_core passed a release run on those design sources (run
38) and is kept as runs/pnr-full/start-registers.patch, which applies at
4b86475; the same change on 9217988 (release run 48, a branch not on main)
was stopped once runs 45 and 46 had met the bar. CI (`.ci/run` with an empty
HOME on a fresh clone) passed 15 of 15 steps in 15.3 minutes on dbc0f6b, the
records of runs 49 and 50, beside two gate-level timesteps, with the unit
tests at 14.1 minutes and the reduced machine at 15.3; its synthesis gave
IMAGE_ID 0xa856d6fd, as the release runs did. The commits after dbc0f6b
change the README, runs/gate-full/README.md, runs/sim-reduced/README.md and
the line breaks of one paragraph of doc/interface.rst, and c91cd27 moves the
pin-rule report of tb_full and tb_reduced into the particle-bus model with
the same output lines; after it, tb/run_reduced.sh --only reduced and
tb/run_full.sh --only random-0 passed, and the reduced resets scenario still
failed on 6fbea12's host RTL.

| Requirement | State | Figure and record |
|---|---|---|
| Timestep within 600 us of start (Requirement 1) | met in simulation | full-size node among 15 modeled neighbors, nine cases: 479.21 to 488.81 us, the random set at 482.60 us nominal and 481.14 us at 5 ns lane skew, on ffc924e (runs/sim-full, run BH), and every `[full]` line the same on 9217988 in release runs 45 and 46 (runs BJ and BK) and on a194c65 in release runs 49 and 50 (runs BM and BN). Every full-size case fails when a timestep that ends with done takes more than 600 us from the start pulse to pb_done or more than 72,000 core_clk cycles in LATENCY, and the planted slow-down (planted-slow, 736.99 us and 88,432 cycles) fails both bars (run BF); 480.08 to 491.81 us on cea2b17 and on 1a4b9c3 (runs BF and BG) |
| Bit-exact against the model | met in every case run | full-size node 5 and node 10 in nine cases, potential and every sent and transit frame equal to the model (runs/sim-full, run BH on ffc924e, runs BJ and BK on 9217988, runs BM and BN on a194c65); reduced machine of four RTL nodes, main, windows, resets, exponent range, the drain scenario and 20 port reset rounds (runs/sim-reduced, runs BX and BY); the whole-timestep gate-level runs of the full netlists of efe9c01, 9121c8d, 54fbb5f, 2fcd5dc's, 11a4010's, e0ecea1's, ffc924e's, 9217988's and a194c65's design sources, the last being the netlist of release runs 49 and 50 (runs/gate-full, section 5) |
| Error under 2e-4 over 200 charge sets | met | 220 sets, worst 1.27e-4, mean 7.0e-5 (runs/error-figure) |
| Ports, pins and I/O standards (Requirement 2) | met in the LPF and the routed pad paths | 116 pins in constraints/top.lpf and constraints/links.lpf, checked by scripts/check_constraints.py; every particle-bus register in its pin's I/O logic, and the pad paths of the four routed seeds of release runs 49 and 50, of seeds 1 and 3 of release runs 45 and 46, and of seeds 1, 3 and 4 of release runs 43 and 44, within the bus budget (scripts/pad_paths.py, External Interface Datasheet, section 3.5) |
| Flag within 20 us, recovery within 2 ms (Requirement 3) | met in simulation | full size: lost clock, failed-check burst, a link that stays down over several starts, port training at the port's own timing and a control reset, each followed by an exact timestep; reduced machine: lost link, abort windows and 20 port reset rounds (runs/sim-full, runs/sim-reduced) |
| Boot from flash with golden fallback (Requirement 4) | images built and checked, not booted | primary and golden images in fast-read mode with IMAGE_ID and IMAGE_SLOT readable over QSPI, jump table, each image parsed and its CRC checked: packed by the bitstream step of release run 49 from the committed seed 3 on the netlist of a194c65 and of release run 50 from seed 1 (runs/pnr-full, runs 49 and 50), in release runs 45 and 46 on the netlist of 9217988, in release runs 43 and 44 on the netlist of ffc924e, in release run 37 on the netlist of e0ecea1, and before that in release run 35 on the netlist of 11a4010, in release run 25 on the design sources of d0b63b0 and from seed 1 of run 24 (runs/flash, runs 2 and 3); no device was used |
| Fit on the LFE5U-85F | fits, above the plan | 62,414 TRELLIS_COMB (74.6%), 53,800 TRELLIS_FF, 196 of 208 DP16KD, 136 of 156 MULT18X18D and 43 of 141 SIOLOGIC on the netlist of a194c65 (runs/pnr-full, runs 49 and 50), against 61% planned; 62,424 on that of 9217988 (runs 45 and 46); 62,403 on that of ffc924e (run 43); 62,256 (74.4%) on the netlist of e0ecea1 (runs 36 and 37); with requirement 5 (about 5,900 cells and 12 multipliers, Design Review Record, T4) the fill would be about 81.7% |
| Every clock met, hold too | met at release on the design sources of a194c65 | Release run 49 (a194c65): the committed seed 3 meets every clock and hold (core_clk 124.97 MHz, tx_clk 177.49 and 176.12 MHz, rx_clk 176.21 to 189.86 MHz, bus_clk 140.06 MHz, ctrl_clk 82.01 MHz, hold 314 ps, no failing setup endpoint, 42 crossing pairs within their bounds), and so do seed 1 (core_clk 127.58 MHz) and seed 2 (123.46 MHz); seed 4 misses core_clk at 119.29 MHz (runs/pnr-full, runs 49 and 50). Release runs 45 and 46 met the bar on the netlist of 9217988, release runs 43 and 44 on that of ffc924e met on seed 1 only, and release run 37 met the bar on the netlist of e0ecea1 |
| Line coverage of 90% and gate-level smoke test | met on the design sources of a194c65 | 94.2% of rtl/ lines (3,716 of 3,943) in release runs 49 and 50 (runs/sim-reduced, runs CH and CJ); in the same releases the gate step passed on the full-size netlist, and the full-size z engine and node core netlists passed a column and a timestep (gate-units); 94.2% (3,713 of 3,940) in release runs 45 and 46 on the design sources of 9217988 (runs CB and CD); 94.2% (3,706 of 3,933) in release run 44 on the design sources of ffc924e (run BZ); the full netlists of efe9c01, 9121c8d, 54fbb5f, 2fcd5dc's, 11a4010's, e0ecea1's, ffc924e's, 9217988's and a194c65's design sources passed a whole timestep, bit for bit (runs/gate-full) |
| Four-state run, no unknown control output after reset | met | make xcheck passes in release runs 49 and 50 on the design sources of a194c65, as in earlier release runs. Its log held 9,364 errors of torus_port's receive pause assertion (release run 33), because each port's receive-to-core reset bridge was left unknown when its receive clock had not run while the receive reset was high; since 11a4010 the bridge's registers start at their reset values, as the device loads them at configuration, and xcheck fails on any RTL assertion error: none on 11a4010, 9,364 with the old bridge |
| Energy and virial accumulation (Requirement 5) | not started | field upgrade after release 1; it would bring the fill to about 81.7% on the netlist of a194c65 (Design Review Record, T4, gives 81.5% on that of e0ecea1) |

## 2. Repository

The folders are listed below.

| Folder | Contents |
|---|---|
| doc/ | specification, link protocol, pins and clocks, model, design review |
| model/ | bit-exact Python model |
| rtl/ | SystemVerilog of the node: fft, core, link, host, top |
| sim/ecp5/ | simulation models of the ECP5 primitives |
| constraints/ | LPF files, top.lpf for clocks and non-link pins, links.lpf for the 32 link pairs |
| flow/ | device, release seeds and flash settings, port region script, placement picture, BB declaration for synthesis |
| committed_seed.mk | the committed place-and-route seed, kept outside the design sources that IMAGE_ID names (scripts/image_id.py) |
| scripts/ | constraint, hold, particle-bus pad path and flash image checks, flash image writer, step runner, seed summary, clock and four-state testbenches |
| tests/ | unit tests, unit netlist runs (gate/), test inputs (cases/), outside files (fixtures/), planted faults (mutants/) |
| tb/ | reduced-machine and full-size node testbenches |
| model-check/ | Murphi models of the link protocol |
| runs/ | records of the runs that decided something |

Scripts and patches kept in runs/ are outside the build and CI, and each
applies at the commits of its record. runs/pnr-full/start-registers.patch
applies whole at 4b86475; from 9217988 on, its hunk of doc/interface.rst
no longer applies and the RTL and testbench hunks do. runs/ooc-host/ooc.sh,
which constrains bus_capture_clk, applies at cea2b17 and earlier. The
out-of-context scripts of runs/ooc-core, runs/ooc-link and runs/ooc-stores
and the report scripts of runs/pnr-full and runs/error-figure still match
the sources and report formats of 4472279: every unit they build elaborates
there, and equiv_store_port.sh, check_outputs.py and run_error.py (on the
single-cell sets) were run and pass, while none of their place and route
runs was repeated.

## 3. Tools

The flow uses Yosys with read_slang, nextpnr-ecp5, ecppack and ecpmulti from
Project Trellis (ecpmulti only to compare the jump table in the flash image
check), Verilator 5, Icarus Verilog, Python 3 with NumPy and
pytest, and rumur for the protocol models. `.ci/run` installs whatever of
these a machine lacks, taking Python packages from PyPI and the rest from
Debian. Debian's Yosys has no read_slang, so a machine without a Yosys that
has it fails at synthesis.

## 4. Test command

The test command is:

    make ci

It runs the steps below side by side, with pack after synthesis, and ends
with a line of the form `steps: N passed, N failed`. Every step runs even
after another fails, and the logs and a summary with each step's time go to
build/ci/. The aim is 20 minutes for the whole run. The measured times are
from `.ci/run` with an empty HOME in a fresh clone of 300e11d, where the
whole run took 12.9 minutes of wall time. The reduced machine has since
gained the exponent scenario, and the host tests four planted faults. A run
on a fresh clone of 4fb93ba, beside two place and route runs of four seeds
each and a gate-level timestep, passed 14 of 14 steps in 34.0 minutes, with
the unit tests at 22.4, the reduced machine at 34.0 and the planted faults
at 11.8 minutes. A run on a fresh clone of b86979a, beside the last ten
minutes of a release run and a gate-level timestep, passed 14 of 14 steps
in 32.7 minutes, with the unit tests at 21.3, the reduced machine at 32.7
and the planted faults at 10.8 minutes. A run on a fresh clone of 8251658 (the last
change to the design sources), beside a release run, passed 14 of 14 steps
in 30.5 minutes, with the unit tests at 20.4, the reduced machine at 30.5
and the planted faults at 12.4 minutes. A run on a fresh clone of 2f7b756
(the records of release run 19), beside a gate-level timestep, passed 14
of 14 steps in 28.2 minutes, with the unit tests at 18.0, the reduced
machine at 28.2 and the planted faults at 8.8 minutes. A run on a fresh
clone of d0b63b0, beside place and route of four seeds, passed 14 of 14
steps in 16.5 minutes, with the unit tests at 11.7, the reduced machine at
16.5 and the planted faults at 6.1 minutes. A run on a fresh clone of
a5fa137 (the last change to the design sources), beside place and route of
eight seeds, passed 14 of 14 steps in 18.9 minutes, with the unit tests at
13.6, the reduced machine at 18.9 and the planted faults at 7.3 minutes; a
run on a59739d had failed its lint step (Verilator's width warning on the
store port's own-bank flag), which a5fa137 fixes. A run on a fresh clone of f20a497 (the records of release run 37), with no other run on the machine, passed 14 of 14 steps in 15.5 minutes, with the unit tests, now with the offer multiplexer proof, at 11.7, the reduced machine at 15.5 and the planted faults at 4.9 minutes. A run on a fresh clone of 11a4010, beside the full-size cases, passed 14 of 14 steps in 17.3 minutes, with the unit tests at 13.1, the reduced machine at 17.3 and the planted faults at 6.2 minutes. A run on a fresh clone of d52c069, beside release run 36, passed 14 of 14 steps in 18.9 minutes, with the unit tests at 15.3, the reduced machine at 18.9 and the planted faults at 7.1 minutes. A run on a fresh clone of e1512d7, beside release run 44 and a gate-level timestep, passed 15 of 15 steps in 15.9 minutes, with the new particle-bus pad path cases at under 0.1, the unit tests at 13.7, the reduced machine, now with the drain scenario, at 15.9 and the planted faults at 4.8 minutes; its synthesis gave IMAGE_ID 0x329df706, as the release run did. A run on a fresh clone of dc8860c (the records of release runs 45 to 48), with no other run on the machine, passed 15 of 15 steps in 16.9 minutes, with the unit tests at 13.8, the reduced machine at 16.9 and the planted faults at 4.9 minutes; its synthesis gave IMAGE_ID 0x93405e1a. A run on a fresh clone of dbc0f6b (the records of release runs 49 and 50), beside two gate-level timesteps, passed 15 of 15 steps in 15.3 minutes, with the unit tests, now with the bus reset sweep and the flash_close scenario, at 14.1, the reduced machine at 15.3 and the planted faults at 4.5 minutes; its synthesis gave IMAGE_ID 0xa856d6fd. A run on bbf49d9 had failed its unit and planted-fault steps, because the fft normalizer's netlist runs loaded the full netlist run's TRELLIS_IO model beside the library's, which eb7415e moves into a file of its own. No run on an idle
machine has been made since 300e11d. The unit tests and the reduced machine share the run's
longest chain.

| Step | Make target | Budget (min) | Measured (min) | Result |
|---|---|---|---|---|
| Lint, full design with the ECP5 models | lint | 0.5 | under 0.1 | pass |
| Model tests and the IMAGE_ID script in a scratch repository | pytest | 0.5 | 0.2 | pass |
| Unit tests (fft, link, core, host) | test-units | 6 | 9.4 | pass, over its budget |
| Reduced machine, short frames | test-reduced | 10 | 12.9 | pass, over its budget |
| PLL settings, phase steppers and reset generators | check-clocks | 0.1 | under 0.1 | pass |
| LPF, pin and clock tables, bus budget | check-constraints | 0.1 | under 0.1 | pass |
| Planted faults | mutants | 1.5 | 5.1 | pass, over its budget |
| Flash image cases | check-flash | 1 | 0.8 | pass |
| Hold check cases | check-hold | 0.1 | under 0.1 | pass |
| Setup report cases | check-setup-paths | 0.1 | under 0.1 | pass |
| Crossing check cases | check-crossings | 0.1 | under 0.1 | pass |
| Particle-bus pad path cases | check-pad-paths | 0.1 | under 0.1 (run of e1512d7) | pass |
| Image identifier and slot registers | check-image | 0.5 | 0.3 | pass |
| Full-design synthesis | synth | 7 | 5.1 | pass |
| nextpnr pack and its log check | pack | 0.5 | 0.2 | pass |
| Whole run, steps side by side | ci | 20 | 12.9 | 14 passed, 0 failed |

## 5. Other targets

The targets outside CI are listed below.

| Target | Runs |
|---|---|
| test | pytest, unit tests, reduced machine and clock testbench |
| test-reset-rounds | reduced machine, each port's transmit and receive reset alone 20 times during an exchange, each followed by a checked timestep (about 40 minutes) |
| pnr | nextpnr place and route on the committed seed, the report and log check, the hold check of its SDF and the particle-bus pad path check (scripts/pad_paths.py) |
| release-pnr | place and route on the four release seeds in parallel, with a summary of every clock; passes when the committed seed and at least one other pass every check |
| setup-report | every failing core_clk setup path of each routed release seed, grouped by unit (scripts/setup_paths.py); fails on the committed seed's failing paths or missing SDF, and reports the other seeds' |
| crossings | the routed delay of every clock crossing of the committed seed against its bound (scripts/crossing_delays.py) |
| check-unit-outputs | each node core unit synthesized alone, every output bit from a flip-flop (scripts/check_unit_outputs.py) |
| bitstream | ecppack of the primary and golden images with their boot addresses, scripts/flash_image.py for the flash image and its jump table, scripts/check_flash.py on the result |
| check-hold-nextpnr | a probe on which nextpnr's own hold report and the project's hold check must count the same violations |
| xcheck | four-state Icarus run of the top level, no unknown output after reset and no RTL assertion error |
| gate | gate-level smoke test on the synthesized netlist (tb/run_gate.sh); `tb/run_gate.sh --timestep` runs a whole timestep, about 2.3 hours |
| gate-units | full-size z engine and node core netlists through a column and a timestep against the model (tests/gate/run.sh) |
| full | full-size node simulations, nine cases (tb/run_full.sh) |
| coverage | line coverage of the testbenches (tb/run_coverage.sh) |
| model | Murphi protocol models, `make -C model-check` |
| release | synth, release-pnr, full, coverage, gate, gate-units, xcheck, check-hold-nextpnr, test-reset-rounds, crossings, setup-report and bitstream, side by side where they do not depend on each other |

A release needs `make release` to pass from a clean checkout. After it,
`python3 scripts/crossing_table.py build/crossings/routed.txt --doc
doc/pins_and_clocks.rst` writes the committed seed's routed crossing delays
into the table of Pins and Clocks, section 4.2.

## 6. Known issues

Every missed target, failing test, unbuilt part and known weakness is listed
below with its reason.

| Issue | Reason and state |
|---|---|
| core_clk margin at release | the release bar is met on the design sources of a194c65 with some margin on three seeds and none on the fourth: the committed seed 3 of release run 49 routes core_clk at 124.97 MHz (4.1% over 120 MHz), seed 1 at 127.58 MHz (6.3%) and seed 2 at 123.46 MHz (2.9%), and seed 4 misses at 119.29 MHz with 2 failing endpoints (runs/pnr-full, runs 49 and 50). Seed 4's worst path is still the start decision, from host_core's start register through four LUTs of the sequencer into a line tracker's run_clear (8.38 ns), which the start-register variant (runs/pnr-full, start-registers.patch) would shorten; seeds 2 and 3 end in the stream scheduler's offer pick (8.10 and 8.00 ns). Any change of the netlist gives unrelated placements; the routed seeds of runs 20 to 50 reach 103.71 to 133.94 MHz, and on the netlist of 9217988 seed 3 reached only 122.44 MHz and seed 1 120.82 MHz (runs 45 and 46). The assembled core with the real engines reaches only 101.04 to 111.22 MHz out of context against 160 MHz (runs/ooc-fft, section 7). The changes of 9217988 and a194c65 were not timed out of context, and runs/ooc-host/ooc.sh no longer applies to host_if (it constrains bus_capture_clk, which is gone) |
| Fabric fill above the plan, no room for requirement 5 | 62,414 TRELLIS_COMB (74.6%) on the netlist of a194c65 (runs/pnr-full, runs 49 and 50) against 61% planned, 62,424 on that of 9217988 (runs 45 and 46), and 62,403 on that of ffc924e (run 43), itself 147 cells more than the 62,256 (74.4%) of e0ecea1 (run 36), which came after the half-word CRC steps (1,492 cells) and the stream scheduler's one offer multiplexer (491 cells), and 64,265 (76.8%) on the netlist of d0b63b0 (run 24), down from 67,514 (80.7%) through the carry changes (runs/pnr-full, Carry feed cells and the copies read from run 19). A z engine takes about 3,190 comb cells against 2,400 and the node core 20,830 with engine stubs before the last two rounds against 7,000, while an xy engine takes 2,847 against 5,200 (runs/ooc-fft, runs/ooc-core). Requirement 5 (about 5,900 cells and 12 multipliers) would bring the fill to about 81.7% with 8 multipliers and 12 EBR to spare (Design Review Record, T4, at 81.5% on e0ecea1) |
| Seeds do not place and route reliably | in the release runs that went to their time-out at 80.7% fill, 7 of 20 seeds routed (runs 13, 15 to 17 and 19). At 77.7% (run 20) all four seeds routed, in 49 to 186 minutes, while at 76.7% (run 21) only one of four finished within the time-out. Placement and routing are deterministic for a netlist (run 19 repeated run 18's routers to the arc), and a one-register change of the netlist gives unrelated placements, so one run says little about the next. Until 5dcc0a4 the release rule failed pnr for any seed that did not route or missed a clock, which is stricter than the release bar; release-pnr now passes when the committed seed and at least one other pass every check, and reports all four. On run 17's routed seed 1 the store unit holds 23.5% of the inter-tile wires in the busiest tenth of the tiles (runs/pnr-full, Wire use and logic cells of run 17, seed 1). The static placer's strict legalisation did not finish in 240 minutes on seed 3 of run 21 (and ran 46 minutes on seed 2 of run 12), and seeds 1 and 4 of run 21 were stopped with 2,060 and 266 arcs left. At 76.7% (run 22) seeds 1 and 2 ended in the legaliser's own error (`Unable to find legal placement for all cells, design is probably at utilisation limit.`) after 52 and 76 minutes, and seed 4 was stopped with 3,714 arcs left; in run 23 the committed seed was stopped with 125 arcs left after 400 router iterations between 125 and 200. In run 24 all four seeds placed, and seeds 1 and 2 routed in about 35 and 59 minutes. Placement and routing reproduce to the figure: seeds 1 and 2 of release run 25 gave run 24's figures on the same netlist. In run 26 seed 2 ended in the legaliser's error again, and seed 3 was stopped after 175 minutes with 41,847 arcs left; seed 4 of run 25 had 9,655 arcs left at its 240-minute time-out. The fill is still above the plan, mainly in the ports (14,085 cells against 9,200 LUTs planned), the store unit (9,966 against 2,500) and the router and sequencer units (about 11,000 against 4,500). In release run 29 seed 4 routed in 161 minutes and seed 3 had 2,125 arcs left at the 240-minute time-out. The static placer's strict legalisation did not end on the committed seed 1 of run 30 (stopped after 2 hours 56 minutes), and seed 4 of run 31 ended in the legaliser's error after 69 minutes; a seed stuck in legalisation holds the release step until its time-out. In release run 35 (76.8%) seed 1 routed in 178 minutes and met every clock, and seeds 2 to 4 had 46,952 to 102,604 arcs left at the time-out. In release run 37 (74.4%) seeds 4, 2 and 1 routed in 168, 87 and 206 minutes and seed 3 timed out with 513 arcs left; in run 38 seed 2 of the start-register variant timed out with 33 arcs left; in runs 42 to 44 (74.6%, the netlist of ffc924e) seed 2 ended in the legaliser's error each time, and seeds 4, 1 and 3 placed and routed in 77, 131 and 134 minutes; in release runs 45 and 46 (the netlist of 9217988) seeds 1 and 3 routed in 115 and 191 minutes beside other runs, seed 2 had about 205,000 arcs left in router1 at the time-out and seed 4 sat in strict legalisation from its ninth minute to the time-out; in release runs 49 and 50 (the netlist of a194c65) all four seeds placed and routed, in 84 to 105 minutes, and seed 4 missed core_clk |
| Node core units with outputs through logic | make check-unit-outputs (outside CI and the release) passes 13 of 14 units at 2c02b38: core_stores drives 608 of 1,551 output bits through logic (the 36-bit bank words after core_ram's half select and the Eg exponent, which is read without a clock); rx_path passes since it registers its writer FIFO push and word (runs/ooc-core) (Design Review Record, T3) |
| Store readers held back by a conservative flag | since d0b63b0 each store bank's readers wait on a registered flag that is also set where a source's first word is for another bank and its second for this one, which holds the readers for a cycle in which the other bank may not take that word, and each local queue's first word reaches its bank a cycle later. The twelve full-size latencies moved by -5.2 to +5.9 us, the largest from 488.67 to 491.81 us (runs/sim-full, run AP); the core suite's rate test still gives each injector one read per two cycles on a free bank. The cost on a busy bank was not measured apart |
| Unload request offered in a core reset cycle | since 9f43005 host_core's unload request waits on the response FIFO's hold without the core reset's own term, so in the first cycle of a core reset a request still active can be offered to the store's unload queue. The same reset clears the queue, its ready register and host_core's counts in that cycle, so the request is dropped at both ends. tests/host/tb_unload_reset.sv joins the real host_if and core_stores and asserts the core reset at 64 offsets into an unload, for 17 cycles (the shortest that reset_gen gives) and for one cycle: 81 of the 128 resets land with unload_req high, and every drop check and the following unload pass (tests/host, 79 of 79 at a5b46bf). A planted queue whose reset spares a push is caught only by the single-cycle resets, because a longer reset clears the kept request on its second edge. In the reset cycle the queue's memory and head word are still written, and host_core's level, occupancy and credit registers have no reset, so credit follows the old occupancy for three cycles after a reset; neither had an effect in these runs, since no request is active and the hold is high then |
| Register slice ready high in reset | stream_skid drives in_ready high while its reset is held, so a source on another reset could hand it a word that is lost; each slice shares its source's reset, as the file states, and tb_skid found the behaviour |
| Units below 160 MHz out of context | the four ports with their stream ends reach 163.32 MHz on one seed and 143.60 and 145.18 MHz on others (runs/ooc-link), core_stores 155.38 MHz on one of three seeds (runs/ooc-stores), and the assembled core with the real engines 101.04 to 111.22 MHz (runs/ooc-fft, section 7) |
| Transmit clock margin with the half-word CRC | since d714369 a CRC half step is the worst tx_clk path, six logic levels: the four ports with their stream ends reach 168.66 and 169.43 MHz on tx_clk out of context against 173.94 and 176.46 MHz before (runs/ooc-link), 12% over 150 MHz where a third is the aim. The placer's tx_clk estimates of release run 36 were 144.15 to 175.78 MHz, and seed 1 of release run 35, on the earlier CRC, routed at 172.24 and 179.24 MHz. A flat-parity half step would take about 60 LUT4 more per transmit engine and one level less; it was not built. The committed seed 4 of release run 37 routed tx_clk at 173.07 and 177.34 MHz, and seed 1 at 178.3 and 182.4 MHz |
| Yosys merges kept copies unless keep is on the block | `(* keep *)` on a variable does not stop opt_merge; the copies of the sequencer, the trackers, the engines and the port status stages now carry keep on their always_ff blocks, and tests/fft/check_copies.py counts the engine copies. No check counts the other copies in the top-level netlist |
| Latency margin smaller with the epoch repeats | every up port sends an epoch frame every 64 words while node_ready is low, which includes RUN (Torus Link Protocol, section 4.4), so the framing overhead rose from 1.165 to 1.274 and the latency from about 463 us to about 483 us (runs/sim-full, section 13). Registering the start pulse, one cycle, moved the nine cases by up to 6.4 us either way (runs/sim-full, section 14); the cause was not traced |
| An abort sent once by a node that refused its start | a neighbor that refused its start for want of charges stays in READY and sends its abort once; a node whose own start falls between that abort and the neighbor's next epoch frame learns of it only from other nodes' repeats or its watchdog (Torus Link Protocol, section 7.5) |
| Abort window tests at the machine level | window b of the reduced machine passed before the host fix as well, so only the host testbench (abort_refused_start_keeps_flag) tells the fixed host_core from the old one; machine16_early_abort models the neighbor's repeats in its testbench, so only the link scenario abort_frame_lost tests the port's own repeats |
| Gearing reset from a register of its own breaks a port test | with the ODDRX2F resets taken from a register released one tx_clk cycle after tx_rst, tb_link short failed with a frame of epoch byte 15 delivered in epoch 16; the change was not kept and the cause was not traced |
| Verilator lint accepts use before declaration | read_slang refuses it, so only the synth step of CI catches it |
| Carry chains cost extra cells | nextpnr 0.11.1 starts every carry chain with a feed-in CCU2C (973 on the netlist of 5dcc0a4, 817 of them from a constant carry in) and ends a chain whose last carry reaches logic with a feed-out (71), two comb cells each, and times the carry through any joined chain (runs/ooc-fft). It also ended every chain whose last carry output had a net without a reader, which yosys leaves, with a feed-out (935 on 8251658); flow/drop_carry_outs.py now leaves those outputs unconnected. flow/carry_map.v starts each adder's chain in its own first half, which leaves 216 feed-ins, those of the CCU2C that fft_bf2 and the normalizers instantiate, and 64,118 TRELLIS_COMB (runs/pnr-full, Carry feed cells and the copies read from run 19) |
| 136 MULT18X18D against 104 planned | the revised arithmetic needs 25-bit z cores (16 multipliers each) to meet the error bar (Reciprocal-Space FFT Node Specification, section 2.3) |
| 196 DP16KD against 134 planned | normalizer buffers, feedback lines, twiddle and exponent tables moved into EBR to cut fabric, and the 19-bit influence table takes 20 |
| Non-neutral grids need the host to remove the mean | a nearly uniform grid loaded with its mean misses the bar (worst 3.14e-1), because its mean sets every block exponent (runs/error-figure) |
| Reduced-machine error figure misses on layered sets | 4 of 10 layered sets on the 16-cubed grid reach 5.19e-4, because plane means fill the ky = 0 bin of line kx = 0. The 64-cubed grid is at 6.3e-5 on the same kind (runs/error-figure) |
| Flagged exponent timestep only on the reduced machine | the reduced machine's exponent scenario runs high_limit and low_limit exact and unflagged, low_over flagged on node 2 alone and high_over on all four nodes, each ending with done and STATUS [13] and EXPONENT_ERRORS as the model flags each node. After high_over a core reset of node 0 clears its flag and count, nodes 1 to 3 abort as its links go down and clear their flags with their counts kept, and low_limit then runs exact (runs/sim-reduced, run BL). Since c0b79a0 the scenario also reads ABORTS and requires STATUS [13] on every node before the clears, and four more planted faults are each reported (run BO). The read of ABORTS after the retraining is printed but not compared with the rule of the External Interface Datasheet, section 5.3, under which an adopted larger count is counted. No flagged timestep runs on the full-size node, and the coverage run leaves the scenario out (Design Review Record, C6) |
| CRC monitor trips below its threshold on random errors | two failures among 12 frames also occur by chance, about 0.36 flagged timesteps per timestep across the machine at a frame error rate of 1e-3 (Torus Link Protocol, section 8.2) |
| ODDRX2F SCLK-to-ECLK transfer unmeasured | the transmit PLLs' CLKOS phase is adjustable by register (TX_PHASE_RIGHT and TX_PHASE_LEFT) and each port has a PRBS mode with per-lane counters, both tested in models only; nextpnr does not time the transfer, and the window stays unchecked until a board runs the procedure of Torus Link Port and I/O, section 11 |
| Hold check rests on nextpnr's delay model | the SDF gives 0 ps on every global and edge clock net and no arc through ECLKSYNCB, CLKDIVF or the PLLs, so no clock skew or uncertainty is applied and the ECLK-to-SCLK transfers inside IDDRX2F and ODDRX2F are not checked; 121 register inputs fed only from pads are counted, not checked (runs/hold) |
| Crossing check limits | scripts/crossing_delays.py leaves out clock insertion delay, and words that a FIFO holds in distributed RAM cross inside the memory cell, which has no SDF arc (Pins and Clocks, section 4.2) |
| Transmit reset crossing near its bound | on seed 3 of run 13 the right PLL's ready register reached the asynchronous reset of port 1's transmit reset synchronizer in 6.566 ns against the 6.667 ns bound (0.101 ns of slack), since the floorplan holds that synchronizer in the port's transmit region; the smallest slack of the same pair was 1.711 ns on seed 4 of run 15, and 1.294 ns on seed 3 of run 19. The check passes on each, and only these seeds, seed 1 of run 17 and seed 4 of run 19 were checked (runs/pnr-full, runs 13, 15, 17 and 19). On the committed seed 4 of release run 37 the same pair took 6.422 ns (0.245 ns of slack); on the committed seed 1 of release runs 43 and 44 it took 5.415 ns (1.252 ns of slack); on the committed seed 3 of release run 46 the left PLL's ready register reached port 3's transmit reset synchronizer in 4.934 ns (1.733 ns of slack), still the smallest slack of every crossing of the release (Pins and Clocks, section 4.2), and 2.456 ns on seed 1 of run 45 |
| Golden-image fallback and PROGRAMN not exercised | the flash image is parsed and checked, but the fallback and PROGRAMN act in the device's configuration logic, which no simulation runs, and no device was used. The rules of the check follow the Project Trellis tools (runs/flash) |
| IMAGE_ID of a dirty tree | a build from a tree with uncommitted changes carries IMAGE_ID 0 |
| Particle-bus figures assumed | every bus register sits in its pin's I/O logic on bus_clk, and scripts/pad_paths.py fails any release seed whose routed pad paths leave that arrangement or exceed the budget (External Interface Datasheet, section 3.5). nextpnr models only the wire from a pad to its register (0.050 ns) and 0.250 ns from a clock to an output pad, so the absolute t_in, t_fwd and t_out of the budget are assumed, and the inbound budget closes with 0.5 ns margins on stated processor output limits and an assumed 0.25 ns PLL jitter, none measured |
| Particle-bus pin check limits | the pin rule of the External Interface Datasheet, section 3.3, is checked in every cycle by tests/host's testbench and by the processor model of the reduced and full-size testbenches. The host check leaves out cycles in which the processor model drives, so it does not look for contention. The reduced bus reset round must meet a response word in host_bus's fabric stage at its first edge, which holds at the reset's present offset into the unload; a change of the unload timing can move it off that word, and the round then fails until the offset is set again. At gate level the check passed in the whole timestep of a194c65's netlist (0 of 2,723,645 quiet cycles and 0 of 16,384 valid ones; runs/gate-full, thirteenth run) |
| Pad path cases without their generator | tests/cases/pads holds an SDF and a routed JSON cut from a place and route of host_bus alone, and bad cases edited from them; the probe design and the cutting script are not in the tree (tests/cases/pads/README.md) |
| Drain watch rests on a 64-cycle quiet window | the sequencer leaves RUN at done, and RECOVER, only when every up port is drained: its replay buffer empty as the port reports it through its tx_clk crossing, and 64 core_clk cycles without a word, a credit or a busy injector toward it (Node Core, section 6.1). The 64 cycles cover the port's crossings of its stored count and of drained, reasoned at about 20 to 25 cycles and not measured. A simulation assertion of gorget_top fails a done while a port's stored and released counts differ or a word is still in its stream, and it failed a sequencer without the port term (runs/sim-reduced, run BX). Transit frames still inside the node's receive paths do not hold done, although Torus Link Protocol, section 7.2, counts the router queues in drained |
| CRC_FAIL clears only while the receive clock runs | a flush steps the failed-check count down one per rx_clk cycle so that its Gray crossing changes one bit at a time; a port whose neighbor sends no clock keeps its old count after a reset until the clock returns, and failed checks during the countdown are not counted (External Interface Datasheet, section 5.3) |
| Flash pin timing assumed | the flash budget of the External Interface Datasheet, section 7.4, closes with at least 4 ns on every path, but every figure in it is assumed: flash_cs_n, flash_mosi and flash_miso come from fabric flip-flops that no check of the flow times against their pins, and the USRMCLK delay is taken as 3 to 12 ns without a data-sheet figure |
| Flash IO2 and IO3 unused | both images read in fast-read mode on one data line, so a boot reads about four times slower than in quad mode |
| Port departures from the protocol | listed in Torus Link Port and I/O, section 10, for example link frames carry 0 as source and neighbor node |
| Protocol models at reduced sizes | sequence numbers modulo 4 or 5, two or three slots, one frame in flight per direction; all 13 scenarios are replayed by tb_scenarios |
| DELAYF tap of 25 ps assumed | the eye sweep timing and the models use an assumed tap delay |
| Full-size testbench gaps | single-cell, plane and layered sets and nodes other than 5 and 10 were not run at full size, and the planted runs of tb/run_full.sh, repeated at 756ab8e for the first time since the core restructure, missed four of their eight faults, because the plants no longer reached them (runs/sim-full, run AZ and section 19); c625c6b moves the four plants, and every fault is caught (run BA). The planted runs are outside CI and the release |
| Gate-level timestep figures | the whole timestep of the full netlist passed bit for bit on efe9c01 (135 minutes, alone), on the netlists of 9121c8d (226 minutes) and 54fbb5f (188 minutes), on the final netlist of 2fcd5dc's design sources (187 minutes), on the netlists of 11a4010 (147 minutes) and of e0ecea1, the netlist of release 1.0 (155 minutes beside three release runs), on the netlist of ffc924e's design sources (139 minutes beside two release runs), on that of 9217988's design sources (149 minutes at nice 19 beside three release runs) and on that of a194c65's (157 minutes at nice 19 beside two release runs; runs/gate-full, section 5). Its gate build prints no z engine or writer figures, so the writer peaks and launch slots at gate level are not known, and runs on the netlists of ce6c8d2 and cc876b6 hit the runner's 4-hour time-out. The netlist of the start-register variant of run 38 was not run through a whole timestep; that of run 48, the same change on 9217988, passed (148 minutes) |
| Phase register write in the first cycle of a control reset | a QSPI word completed in the cycle before a control reset can still raise write_strobe in the reset's first cycle. The NODE_ID write is held off during the reset, the table crossing refuses the word because its reset bridge holds w_ready low while the reset is asserted, and the flash bridge and the other registers are in reset, but a write of TX_PHASE_RIGHT or TX_PHASE_LEFT (host_regs.sv, tx_phase_write) reaches the stepper, which lies outside the control reset. It is a whole word that the host completed before the reset. Found by reading host_regs.sv, host_fifo.sv, host_reset_bridge.sv and host_flash.sv; no test covers it |
| CI steps over their budgets | in the run of 300e11d the unit tests took 9.4 minutes against 6, the reduced machine 12.9 against 10 and the planted faults 5.1 against 1.5, though the whole run took 12.9 minutes against 20; `.ci/run` with an empty HOME on a fresh clone of b86979a, beside the end of a release run and a gate-level timestep, passed 14 of 14 steps in 32.7 minutes against 20, with the unit tests at 21.3, the reduced machine (now with the exponent scenario) at 32.7 and the planted faults at 10.8 minutes; on e1512d7, beside a release run, the unit tests took 13.7 minutes and the reduced machine with the drain scenario 15.9; on dbc0f6b, beside two gate-level timesteps, the unit tests took 14.1, the reduced machine 15.3 and the planted faults 4.5 minutes |
| Requirement 5 not started | energy and virial accumulation are the field upgrade after release 1 |
