// ============================================================================
// tb_skid.sv  Register slice under random handshakes and resets
// ============================================================================

module tb_skid #(
    parameter int WIDTH = 38
);

    localparam int MIX_CYCLES     = 600;
    localparam int STRETCH_CYCLES = 2000;
    localparam int RESET_ROUNDS   = 8;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [WIDTH-1:0] in_data   = '0;
    logic             in_valid  = 1'b0;
    logic             out_ready = 1'b0;
    logic [WIDTH-1:0] out_data;
    logic             in_ready, out_valid;

    stream_skid #(.WIDTH(WIDTH)) dut (
        .clk       (clk),
        .rst       (rst),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_ready (out_ready)
    );

    // ========================================================================
    // Random source and sink
    // ========================================================================

    longint unsigned random_state = 1;
    int              in_percent   = 0;
    int              out_percent  = 0;
    bit              taken        = 1'b0;

    function automatic logic [31:0] draw();
        random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
        return random_state[63:32];
    endfunction

    function automatic bit chance(int percent);
        return draw() % 100 < percent;
    endfunction

    function automatic logic [WIDTH-1:0] random_word();
        logic [63:0] bits;
        bits = {draw(), draw()};
        return bits[WIDTH-1:0];
    endfunction

    // A word on offer stays until taken. Data changes while in_valid is low
    // as well, so a register loaded without a handshake shows up.
    task automatic drive();
        if (!in_valid || taken) begin
            in_valid = chance(in_percent);
            in_data  = random_word();
        end
        out_ready = chance(out_percent);
    endtask

    // ========================================================================
    // Checks
    // ========================================================================

    logic [WIDTH-1:0] expected [$];
    int               errors, words_in, words_out, words_dropped, ready_in_reset;
    bit               corrupt;

    logic             ready_after_edge, valid_after_edge;
    logic [WIDTH-1:0] data_after_edge;
    bit               primed = 1'b0;

    task automatic report(string message);
        errors++;
        if (errors <= 12)
            $display("%0t  %s", $time, message);
    endtask

    // Inputs and rst change 2 time units after an edge. Outputs are sampled
    // 1 unit after the edge and again 1 unit before the next one, and must
    // not move in between whatever the inputs did.
    task automatic cycle();
        logic             in_fire, out_fire, stalled, was_reset;
        logic [WIDTH-1:0] stalled_data, want;

        #7;

        // Outputs straight from flip-flops
        if (primed) begin
            if (in_ready !== ready_after_edge)
                report($sformatf("in_ready went %b to %b within the cycle (in_valid %b, out_ready %b)",
                                 ready_after_edge, in_ready, in_valid, out_ready));
            if (out_valid !== valid_after_edge || out_data !== data_after_edge)
                report($sformatf("out_valid/out_data went %b/%h to %b/%h within the cycle",
                                 valid_after_edge, data_after_edge, out_valid, out_data));
        end

        // Handshakes at the coming edge
        in_fire      = in_valid && in_ready;
        out_fire     = out_valid && out_ready;
        stalled      = out_valid && !out_ready;
        stalled_data = out_data;
        was_reset    = rst;
        taken        = in_fire;

        if (rst) begin
            if (in_ready)
                ready_in_reset++;
        end else begin
            if (out_fire) begin
                if (expected.size() == 0)
                    report($sformatf("word %h delivered with none held", out_data));
                else begin
                    want = expected.pop_front();
                    if (corrupt && words_out == 100)
                        want[0] = !want[0];
                    if (out_data !== want)
                        report($sformatf("word %0d is %h, expected %h", words_out, out_data, want));
                end
                words_out++;
            end
            if (in_fire) begin
                expected.push_back(in_data);
                words_in++;
            end
        end

        @(posedge clk);
        #1;
        ready_after_edge = in_ready;
        valid_after_edge = out_valid;
        data_after_edge  = out_data;
        primed           = 1'b1;

        // Occupancy, latency and stall
        if (was_reset) begin
            words_dropped += expected.size();
            expected.delete();
            if (out_valid !== 1'b0 || in_ready !== 1'b1)
                report($sformatf("slice not empty after reset (out_valid %b, in_ready %b)",
                                 out_valid, in_ready));
        end else begin
            if (expected.size() > 2)
                report($sformatf("slice holds %0d words", expected.size()));
            if (out_valid !== (expected.size() != 0))
                report($sformatf("out_valid %b with %0d words held", out_valid, expected.size()));
            if (stalled && (out_valid !== 1'b1 || out_data !== stalled_data))
                report($sformatf("stalled word %h changed to %b/%h", stalled_data, out_valid, out_data));
        end

        #1;
    endtask

    task automatic step();
        drive();
        cycle();
    endtask

    task automatic drain();
        in_percent  = 0;
        out_percent = 100;
        for (int count = 0; count < 8 && (expected.size() != 0 || in_valid); count++)
            step();
        if (expected.size() != 0 || in_valid)
            report($sformatf("slice did not drain, %0d words held", expected.size()));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int seed, first_in, first_out;
        int percents [4] = '{25, 50, 75, 100};

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        corrupt      = $test$plusargs("corrupt");
        random_state = longint'(seed) * 64'd2654435761 + 64'd1;

        @(posedge clk);
        #2;
        repeat (3) step();
        rst = 1'b0;

        // Duty-cycle mixes
        foreach (percents[i])
            foreach (percents[j]) begin
                in_percent  = percents[i];
                out_percent = percents[j];
                repeat (MIX_CYCLES) step();
            end

        // Full throughput
        drain();
        in_percent  = 100;
        out_percent = 100;
        first_in    = words_in;
        first_out   = words_out;
        for (int count = 0; count < STRETCH_CYCLES; count++) begin
            step();
            if (words_in - first_in != count + 1 || words_out - first_out != count)
                report($sformatf("full throughput cycle %0d moved %0d in, %0d out",
                                 count, words_in - first_in, words_out - first_out));
        end

        // Reset in traffic, then a word in the first cycle after it. Even
        // rounds stop the sink, so the reset meets a full slice.
        for (int round = 0; round < RESET_ROUNDS; round++) begin
            in_percent  = 75;
            out_percent = (round % 2 == 0) ? 0 : 50;
            repeat (6 + round) step();
            if (expected.size() == 0)
                report($sformatf("reset round %0d found the slice empty", round));

            rst = 1'b1;
            repeat (1 + round % 3) step();
            rst = 1'b0;

            in_percent = 100;
            first_in   = words_in;
            step();
            if (words_in != first_in + 1)
                report($sformatf("no word taken in the first cycle after reset round %0d", round));

            in_percent  = 50;
            out_percent = 50;
            repeat (50) step();
        end

        // Random again after the resets
        in_percent  = 50;
        out_percent = 75;
        repeat (MIX_CYCLES) step();
        drain();

        if (words_out < MIX_CYCLES * 8)
            report($sformatf("only %0d words moved", words_out));

        $display("WIDTH %0d seed %0d: %0d words in, %0d out, %0d dropped by reset, in_ready high in %0d reset cycles",
                 WIDTH, seed, words_in, words_out, words_dropped, ready_in_reset);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
