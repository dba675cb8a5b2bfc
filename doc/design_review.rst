Design Review Record
====================

1. Method
---------

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was shown on a concrete case, worked by reading and
arithmetic, and the plan was fixed before design work. A second reading of the
plan added the cases S1 to S5. A third reading covered the changes of this
revision to the node core, the torus port, the resets and the z engine, and
added the cases C1 to C4. The boot and update path added the cases B1 to
B3. The table names the test or run that covers each row, and says so where
that test does not exist yet.

2. Findings
-----------

The findings, their severity and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 28 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One direction's forwarded clock stops for 1.5 us. The far end drops the
       link and trains, the near end sees no fault and never answers the
       pattern, so every later timestep is flagged over a good cable. A
       two-valued report also races when one end aligns last.
     - Serious
     - A receiver that sees the training pattern or loses frame lock enters
       training. The pattern carries three values (not aligned, aligned,
       partner seen aligned) and the link comes up only on the third. Training
       restarts after a timeout.
     - Murphi message model (passes, and catches a planted two-valued
       handshake). Port testbench with a 1.5 us clock stop one way (passes).
       Reduced machine with a lost link: flagged in 2.0 to 2.8 us, retrained,
       and the repeated timestep matches the model (pass, run G).
   * - R2
     - Retrying one frame three times misses failures spread over frames. At a
       17% frame error rate the timestep stretches to about 678 us with no
       flag.
     - Serious
     - The link goes down on two failed checks among the last 12, derived from
       the rate at which retries break the budget (Torus Link Protocol,
       section 8.2).
     - Port testbench at one frame in 12 (no flag) and one in 11 (flagged in
       4 to 6 us). Both pass.
   * - R3
     - A reset of one domain alone clears one side of a crossing FIFO, and the
       other side reads stale words. A shared transmit reset took two links
       down.
     - Serious
     - Every crossing is reset from both sides through a request and
       acknowledge handshake, and the partial frame is discarded. Each port
       has its own transmit reset.
     - Each domain reset alone in mid-traffic with an access in the first cycle
       after it ends, in the port and host testbenches (pass) and the
       reduced machine (core, bus, one transmit and one receive domain pass).
       The ctrl domain has no soft reset and is not tested alone.
   * - R4
     - A plane exponent fixed before the column pass ends sends a single-cell
       charge set 7 bits down and gives 4.0e-4 relative error.
     - Serious
     - Every column-pass line carries its own exponent, aligned on read.
     - Model error run, single-cell, one-plane and nearly uniform sets included
       (pass, runs/error-figure).
   * - R5
     - Four z engines sharing one column-store read port stall three of them
       for 64 cycles when one frame completes eight columns.
     - Serious
     - z engine e owns the columns with ky mod 4 = e, with its own quarter of
       the column store and of the influence table. Writer FIFOs are sized
       from the remaining port cycles.
     - Full-size node testbench. Writer FIFO peaks 10 (column store) and 6
       (plane store) with no overflow, and every z engine starts a waiting
       column within 128 cycles (pass, run C). On the retimed core, peaks of
       at most 11 (column store) and 9 (plane store) with no overflow and no lost z launch slot in any of the
       seven cases, where the start interval reaches 129 cycles once after a
       fault without a lost slot (pass, run Y). A planted hold of one z
       engine is caught. With registered store grants and the injectors
       reading every second cycle, peaks of at most 4 (column store) and 4
       (plane store), no overflow and no lost launch slot in
       the seven cases (pass, runs/ooc-stores, section 4). In the nine
       cases of the release run of def21da, peaks of at most 12 (column
       store) and 5 (plane store), no overflow and no lost launch slot
       (pass, runs/sim-full, run AH).
   * - R6
     - A core_clk constraint planted at 100 MHz passes lint, simulation,
       synthesis and packing.
     - Serious
     - A CI check compares both LPF files, and the nextpnr report where there
       is one, with the clock and pin tables. Every CI step has a budget.
     - scripts/check_constraints.py, which refuses
       tests/cases/constraints/core_clk_100mhz.lpf on every run. Planted-fault
       row 4 in the constraints.
   * - R7
     - The particle-bus input round trip had no budget and leaves 5.7 ns for
       two board flights and a 10 ns processor clock-to-out.
     - Serious
     - Inbound data are captured by the core PLL's fourth output at 1.875 ns, set
       by a written budget with the processor figures marked as assumed.
       Superseded by C7.
     - External Interface Datasheet, bus budget. Host testbench at the minimum
       and maximum board delays (pass). The window is 0.74 ns, a listed
       weakness.
   * - R8
     - The frame header does not fit one word, so frames are 35 or 36 words
       and the latency estimate was low.
     - Serious
     - The router aligns each exchange-2 frame to one exponent. Data frames
       have two header words and a CRC word, and an idle word follows each.
     - Model error run with per-frame alignment (pass). Full-size node
       testbench: framing overhead 1.165 words per point word, latency 467.1 us
       nominal and 464.0 us at 5 ns skew.
   * - R9
     - With kx in natural order half the links start exchange 1 late.
     - Minor
     - The column pass takes kx in order of destination displacement, which
       gives every port traffic from the first lines.
     - Frame-level network run (first frames 35.0 to 36.6 us on all 64 links).
       Full-size node testbench (38.9 to 40.9 us on the node's four ports).
   * - R10
     - On a ring of two every source-based rule uses one of each pair of
       cables, so half the ports never carry traffic in the reduced machine.
     - Minor
     - In a ring of two the port follows bit 0 of the payload's kx or block.
     - Reduced machine, 24 data frames on each of the 16 ports (pass).
       Full-size node testbench, 1,088 transit frames equal to the model's
       (pass).
   * - R11
     - An influence-table write during a timestep has no defined outcome.
     - Minor
     - Table writes between start and done are refused and counted.
     - Host testbench, table write during busy refused and counted (pass). The
       top-level run with a QSPI table write during a timestep does not exist
       yet.
   * - S1
     - Every node takes kx in one common bit-reversed order and sends lines as
       they finish, so each group of four lines loads one torus column and
       exchange 1 stretches far past its budget.
     - Serious
     - Every finished frame waits at the port of its first hop, and each port
       injects round robin over its destinations. The column pass takes kx in
       order of displacement from the node itself.
     - Frame-level network run of both schemes: 456.6 us start to done with
       the fix, 561.0 us with the common order and one queue, whose traffic
       bunches on torus column x = 0. The case's 737 us for exchange 1 alone
       was not reproduced, but the bunching was.
   * - S2
     - After one node alone resets, its start-pulse count is far behind the
       others, its frames are dropped as old, and every later timestep fails.
     - Serious
     - A 40-bit epoch count is flooded after every reset, link-up and abort,
       and every node adopts the largest value heard before it reports ready.
     - Murphi message model (epoch adoption, a planted missing epoch filter is
       caught). Core testbench, larger heard epoch adopted and smaller one
       ignored (pass). Reduced machine, core reset of node 0 alone, then
       retraining and a timestep that matches the model (pass).
   * - S3
     - A start after an abort transforms charges that the aborted pass had
       already overwritten in place, and done is asserted with wrong
       potentials.
     - Serious
     - pb_abort is raised and the charges are invalid. A start before a
       complete reload is refused and counted.
     - Host testbench, start without reload refused (pass). Reduced machine,
       first-cycle start after a core reset refused and counted (pass).
   * - S4
     - An open LVDS clock input that toggles on noise never trips a 1 us
       stopped-clock detector, so the timestep is flagged late by the
       watchdog.
     - Serious
     - The monitor counts receive-clock cycles over 2 us of ctrl_clk and takes
       the link down outside 294 to 306 cycles.
     - Port testbench with a clock toggling at two edges per microsecond,
       flagged in 1 to 2 us (pass).
   * - S5
     - Place and route does not time the SCLK to ECLK transfer inside
       ODDRX2F when the transmit fabric clock comes from the PLL.
     - Serious
     - Transmit clocking stays on the side PLL, because all four CLKDIVF serve
       the receive ports. The PLL phase centers the transfer by a hand budget
       (Torus Link Port and I/O, section 4.3).
     - Open. nextpnr 0.11.1 neither times the transfer nor reports clock
       insertion delays, and the budget rests on assumed delays. Listed in
       the README's known issues.
   * - C1
     - Port 0 releases two exchange-1 frames back to back and a third 84
       cycles after the first, while the local share writes the column store
       at one word every two cycles. Both writers visit the quarters 0 to 3 in
       turn, and once they meet on a quarter the least-recently-granted
       arbiter grants the local writer first on every later quarter, so port
       0's writer is served every second cycle. Its FIFO is full at cycle 115
       and a point waits on it for 6 cycles, which fails the check that no
       word waits on a full writer FIFO in RUN. Node Core, section 4, allows
       a wait of at most 4 cycles per burst and does not hold. Without the
       local share the FIFO never holds more than one word. No word is lost.
     - Minor
     - Each bank serves the four port writers before the local writer, the
       port writers least recently served first. The local writer waits only
       while port points hold its quarter, at most 32 cycles and 16 words
       (Node Core, section 4), so the RUN check stays on all five writers.
       The grants are registered, so the added priority is not on the pop
       path.
     - Store test store_lockout with this arrival pattern. On the previous
       arbiter port 0's FIFO is full at cycle 111 and points wait 9 cycles
       (fail). With the port writers first its peak is 2 and no point waits
       (pass). Four ports at one word per cycle for 160 cycles are the bad
       input, on which the local writer fills (fails as it should). The
       full-size node testbench keeps the RUN check on all five writers in
       its seven cases (pass, runs/ooc-stores, section 4).
   * - C2
     - A write setting CONTROL [2] holds ctrl_rst for 20 ctrl_clk cycles,
       which end about 0.5 us after the last SCLK edge of the write (the two
       synchronizer stages at the pins, the register write, three cycles to
       assert the reset and the 20 cycles it lasts). A master at 5 MHz that
       raises CS_n 100 ns after that edge and starts the next frame 100 ns
       later has CS_n low during the reset, so the whole frame is ignored and
       nothing counts it.
     - Minor
     - The register map now states that the next frame after a write setting
       CONTROL [2] must not start within 1 us of its last SCLK edge.
     - No test. Round 3 of the ctrl-reset case in the full-size node
       testbench waits 2 us after the write.
   * - C3
     - The soft reset of CONTROL [2] also clears NODE_ID while the links stay
       up. Node 5 then passes node number 0 to its core in READY, forwards the
       frames addressed to itself on the +x port as if it were node 0, and
       node 6 returns them on -x. They circulate until the watchdog flags the
       timestep at 1,000 us, and every later timestep fails the same way until
       the host writes NODE_ID again.
     - Minor
     - Proposed and not made in this revision: reset NODE_ID only with
       ctrl_power_rst, as rx_rst_req is, so that a soft reset of the control
       registers keeps the node number. Until then the register map tells the
       host to write NODE_ID again after the soft reset and before the next
       start.
     - No test. Round 3 of the ctrl-reset case writes NODE_ID at once after
       the reset.
   * - C4
     - Pins and Clocks, section 3, gives about 18 cycles for a soft reset of
       ctrl_clk, and the External Interface Datasheet, section 8.2, needs at
       least 19 for the crossing handshake to finish. Counted on reset_gen
       with the synchronous clear of CONTROL, ctrl_rst is high for 20 cycles,
       so the design is safe and only the figure is wrong.
     - Minor
     - Pins and Clocks, section 3, now gives 20 cycles.
     - Full-size node testbench, round 3 of the ctrl-reset case, which
       writes CONTROL [2] in mid-traffic (pass, release run at 1995bfa).
   * - T1
     - A source that pops on a registered grant still shows the popped word
       in the next cycle and is skipped there, which halves one requester.
       The charge load falls to 60 Mwords/s while the particle bus delivers
       100 Mwords/s into a 16-word crossing without flow control, which
       fills in 0.4 us, and the z write-back is held to 0.5 words per cycle.
     - Serious
     - Every writer FIFO, z write-back queue and host queue shows its head
       word and the bank of its next word from registers, and in the cycle
       of a pop the bank decides from the next word, so one source is
       granted on consecutive cycles. The rates are stated in Node Core,
       section 3.2.
     - Store test store_rates at N = 64 (pass): charge load at 100 Mwords/s
       with a crossing peak of 1 word, unload and every z write-back at one
       word per cycle, five injectors at one word every two cycles. The
       full-size node testbench loads at 100 Mwords/s in all seven cases
       (pass, runs/ooc-stores, section 4).
   * - C5
     - Case C3 made. A soft reset through CONTROL [2] cleared NODE_ID while
       the links stayed up, so the node routed as node 0 until the host wrote
       it again. The host testbench check written for the case read 0 at the
       register and at node_id on the old RTL.
     - Minor
     - NODE_ID is reset only by ctrl_power_rst (reset_n and the core PLL
       lock), as rx_rst_req is. The External Interface Datasheet, section
       5.3, states that a soft reset keeps it.
     - Host testbench, reset_ctrl scenario: kept through a soft reset and
       cleared by the power-up reset, with two planted bugs caught (pass).
       Full-size node testbench, rounds 2 and 3 of the ctrl-reset case now
       expect the node number, and round 3 no longer writes it (pass at
       7564423, all seven cases of tb/run_full.sh, not yet recorded in runs/).
   * - C6
     - The RTL wrapped exponent sums at 8 bits where the model raised an
       error, so a timestep whose exponents left the range ended with done
       and a wrong potential, and nothing flagged it. The random set of the
       reduced machine with every charge exponent raised by 138 puts an
       inverse kx row exponent at 128.
     - Serious
     - Each engine checks every normalizer sum in 10 bits, the xy engine per
       line and the z engine per column with col_done. The node core keeps
       the flag for the running timestep, and done sets STATUS [13] and
       counts EXPONENT_ERRORS (0x13). The model wraps and flags the same sums
       (Reciprocal-Space FFT Node Specification, section 2.6).
     - Model tests on four directed cases at 127, 128, -128 and -129, and no
       flag on three sets of every kind on the reduced machine and a random
       set on the full one (pass). FFT unit tests on the cases and on z lines
       at 120 and 126, flagged exactly where the model flags and bit-exact
       (pass). Host testbench exponent scenario (pass). Reduced-machine
       exponent scenario: high_limit and low_limit exact with no flag,
       low_over flagged on node 2 alone and high_over on all four nodes,
       each ending with done and with STATUS [13] and EXPONENT_ERRORS as the
       model flags each node, then a core reset of node 0 that clears its
       flag and count while nodes 1 to 3 abort and clear their flags with
       their counts kept, and low_limit exact after the retraining. A
       planted run with a stated flag, node 3's flag held low and
       host_core's flag, count and done registers forced fails with every
       fault reported (pass on 28f5593 with the first form of the scenario,
       runs/sim-reduced, run AK and section 10, and on 8577cbc, run BL).
       Since c0b79a0 the scenario also reads ABORTS, which must hold from
       one done to the next and after the clears read 0 on node 0 and one
       more on nodes 1 to 3, and requires STATUS [13] on every node before
       the clears. Four more planted faults (node 0 stated unflagged before
       the clears, an abort counted at a flagged done, node 0 counting its
       own reset and node 3 missing the abort) are each reported (pass,
       run BO). No flagged timestep was run on the full-size node.
   * - C7
     - Finding R7 left the inbound capture window 0.74 ns wide with nothing
       for PLL jitter, because the assumed processor clock-to-output of 2 to
       10 ns spans 8 ns of the 8.74 ns that the board and device leave.
     - Serious
     - The External Interface Datasheet, section 3.5, requires a processor
       clock-to-output of 1.5 to 8.0 ns and assumes 0.25 ns of PLL jitter on
       every margin. The capture phase moves to 0.625 ns, which leaves
       0.865 ns of setup and 0.875 ns of hold margin. A capture clock from
       the processor was not needed. Every bus register has since moved into
       its pin's I/O logic on bus_clk, and the same 0.625 ns is taken as the
       lead of the forwarded clock bus_forward_clk.
     - make check-constraints recomputes the margins from the budget and
       FORWARD_LEAD_PS in gorget_top, and refuses three planted budgets
       (pass). Host testbench at the new minimum and maximum delays, with two
       planted processors outside the window caught (pass). check-clocks
       measures the lead of bus_forward_clk in the PLL model (pass).
       scripts/pad_paths.py compares the routed pad paths of every release
       seed with the budget and refuses five bad cases in make
       check-pad-paths. The assumed figures are unconfirmed.
   * - B1
     - The primary is packed with the quad read (ecppack --spimode qspi). A
       flash whose quad-enable bit is clear does not answer that read, so the
       primary fails its frame CRC at every power-up, the device follows the
       jump table, and the node runs the golden image for good with no
       register to show it.
     - Serious
     - Both images read with fast-read (0x0B), which needs no quad-enable
       bit. check_flash.py refuses a quad read in either image and in the
       settings. The board pulls the flash's WP and HOLD inputs high.
     - make check-flash, cases primary_quad_read, golden_quad_read and
       quad_in_settings refused (pass). The boot was not run on a device.
   * - B2
     - After a fallback the golden image answers every register as the
       primary does. A board controller that has written a new primary
       cannot tell whether the node runs it, fell back to the golden image
       on a CRC failure, or still runs the old build.
     - Serious
     - IMAGE_ID (0x1D) names the design sources of the build's commit, set
       at synthesis (External Interface Datasheet, section 7.3).
       IMAGE_SLOT (0x1E) and STATUS [14] read a kept LUT whose INIT only the
       golden configuration sets, so both images come from one routed
       design, and a check refuses any other difference.
     - make check-flash, golden configuration differing in the marker alone
       and six bad patches refused (pass). make bitstream runs the same
       check. make check-image reads IMAGE_ID, IMAGE_SLOT and STATUS through
       the register block, proves on its synthesized netlist that the slot
       reads 1 with the golden INIT and 0 with the primary's, and refuses a
       wrong identifier (pass). The RTL simulation model of the marker reads
       0 only.
   * - B3
     - After an update the controller pulses PROGRAMN to load the new
       primary. The running primary's BOOTADDR names the golden image, so
       the node comes up on the golden image.
     - Minor
     - The update procedure pulses PROGRAMN again while IMAGE_SLOT reads 1,
       and takes IMAGE_SLOT 0 with the new IMAGE_ID as success (External
       Interface Datasheet, section 7.5).
     - No test. The behaviour follows Project Trellis ecpmulti, and no
       device was used.
   * - S5, revision 2
     - The static CLKOS phase of section 4.3 of Torus Link Port and I/O
       rests on assumed insertion delays, and no tool here times the
       transfer, so a board whose delays differ fails both links of a side
       with no way to move the phase.
     - Serious
     - The CLKOS phase of each side PLL is stepped by register (TX_PHASE,
       208 ps a step) through the PLL's dynamic phase inputs, and each port
       has a PRBS test with per-lane error counts. A machine procedure over
       both ports of a side and their two neighbors finds the window
       (Torus Link Port and I/O, sections 4.4, 4.5 and 11.1).
     - Open until a board has measured the window at both temperature
       limits. Clock testbench: a step of 5 and of 20 moves tx_clk by
       1.042 ns and 4.167 ns in the PLL model (pass, fails with the step
       direction reversed). Port testbench: one bit inverted on lane 2 and on
       lane 0 counts three errors on that lane only, PRBS31 and PRBS7 (pass,
       fails with the pattern not sent).
   * - T5
     - A dynamic phase step is relative and cannot be read back. A control
       soft reset clears a step count kept in the register file while the
       PLL keeps its phase, and a loss of lock returns the PLL to its static
       phase, so a side whose window needed a step fails both links until
       the host steps in.
     - Serious
     - The count lives in a stepper on ref_clk, reset by the board pin
       alone, which also holds the PLL in reset. After any loss of lock the
       stepper resets the PLL, waits for lock and steps again, and the side's
       transmit resets release only then.
     - Clock testbench: a control soft reset (CONTROL [2]) and a relock of
       every PLL each leave 20 steps in the PLL model, and the transmit
       reset releases with the steps in place (pass). Each check fails with
       the stepper under the control reset, or with the loss of lock hidden
       from the stepper.

   * - T3
     - Timing each unit alone misses the paths that fail. The last six
       critical paths of the core ran between units that the split separates,
       and a unit placed out of context has no delay on its ports. The core
       lost 25 to 34% between its own runs and the chip, so 160 MHz alone can
       give about 106 MHz in the chip.
     - Serious
     - Every unit output leaves from a flip-flop, and a check of each unit's
       synthesized netlist confirms it. The assembled core with the real
       engines is placed and routed alone on four seeds, and its ratio to the
       chip's figure is recorded.
     - make check-unit-outputs (fails on its bad case as it must; at
       2c02b38 13 of 14 units pass, rx_path since it registers its column
       and plane push and entry, and core_stores with 608 of 1,551 output
       bits through logic does not). Assembled-core runs in runs/ooc-core,
       section Split Core.
   * - T2
     - A one-port reset clears the replay slots while the core keeps its
       credit count, so the credits never return, or a restored count lets a
       frame in flight land after the clear.
     - Serious
     - Every stream between a port and the core is credit-based and under
       the request-and-acknowledge reset: the sender zeroes its count, the
       receiver discards for a round trip and then grants its depth, a
       started frame finishes into discard. An assertion checks that credits,
       words in flight, buffer occupancy and returning credits sum to the
       depth (Node Core, section 9).
     - Link test tb_credit, each check failing on its planted fault (pass).
       Reduced machine reset rounds, each port's transmit and receive reset
       alone during an exchange with the assertion live: 20 of 20 in the
       release runs of def21da, 604730b, b627106 and ce6c8d2 (pass,
       runs/sim-reduced, runs Z, AB, AD and AF).
   * - T4
     - No fabric is left for requirement 5, which adds about 5,900 cells and
       12 multipliers.
     - Serious
     - Credit buffers in distributed RAM. Every full-chip record states the
       headroom left.
     - Not met. The four seeds of 43c44ac take 67,542 of 83,640
       TRELLIS_COMB (80.8%), 196 of 208 DP16KD and 136 of 156 MULT18X18D, so
       requirement 5 would bring the fill to 87.8% with 8 multipliers and 12
       EBR to spare (runs/pnr-full, run 15). With the unread carry outputs
       unconnected, -cmp2softlogic and the carry map, the pack of 0f9b7e5's
       design sources takes 64,119 (76.7%), and requirement 5 would bring
       it to about 83.7% (runs/pnr-full, Carry feed cells and the copies
       read from run 19). The netlist of d0b63b0 takes 64,265 (76.8%) in
       run 24, so requirement 5 would bring it to about 83.9%
       (runs/pnr-full, run 24). The netlist of e0ecea1, with the half-word
       link CRC steps and one offer multiplexer in the stream scheduler,
       takes 62,256 (74.4%), so requirement 5 would bring it to about 81.5%
       (runs/pnr-full, runs 36 and 37, the latter the release run).
   * - W1
     - A node finishes epoch E, and a neighbor's repeated abort frame of E
       reaches its port in the cycle before the next start pulse. The port
       registers abort_in against E, and the sequencer meets it in READY with
       the start pulse, where it enters RECOVER, pulses aborted and sends
       abort_out with the new epoch, so every node aborts E + 1.
     - Serious
     - The sequencer registers abort_in and takes it only if the epoch has
       not moved in the three cycles since the port's compare and no start
       pulse arrives with it.
     - Core test machine16_stale_window (fails on the earlier sequencer,
       passes).
   * - W2
     - A neighbor takes its start pulse more than one hop before this node
       and aborts epoch E + 1. Its abort frame reaches this node before its
       own start pulse, the port compares it with E and drops it, and the
       node starts E + 1 as if nothing had happened.
     - Minor
     - The neighbor's ports repeat the abort every 64 words while its
       node_ready is low, so the node flags E + 1 at most 1.3 us after its
       own start pulse.
     - Core test machine16_early_abort (pass). Link scenario
       abort_frame_lost (fails with the repeat disabled, passes).
