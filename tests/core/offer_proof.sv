// ============================================================================
// offer_proof.sv  Shared offer multiplexer properties for the SAT proof
// ============================================================================

module offer_proof #(
    parameter int P = 16,
    parameter int C = 1
) (
    input logic             clk,
    input logic             rst,
    input logic [4:0]       load,
    input logic [4:0]       pick_held,
    input logic [4:0]       offer_valid,
    input logic [P-1:0]     chosen,
    input logic [P-1:0]     pick,
    input logic [P*C-1:0]   pick_owned,
    input logic [5*P*C-1:0] stream_on
);

    // Own pick of each injector
    logic [P-1:0] pick_reference [5];

    always_ff @(posedge clk)
        for (int i = 0; i < 5; i++)
            if (load[i])
                pick_reference[i] <= chosen;

    // The first assertion is an invariant that the induction needs. Without
    // it a pick held beside a valid offer can persist for any number of
    // cycles, and no induction length closes.
    always_comb
        for (int i = 0; i < 5; i++) begin
            assert (!(pick_held[i] && offer_valid[i]));
            if (pick_held[i] && !offer_valid[i]) begin
                assert (pick_held != '0 && (pick_held & (pick_held - 1'b1)) == '0);
                assert (pick == pick_reference[i]);
                assert (pick_owned == stream_on[i * P * C +: P * C]);
            end
        end

    // Injectors that have latched an offer since reset
    logic [4:0] offered;
    (* keep *) logic all_offered;

    always_ff @(posedge clk)
        if (rst)
            offered <= '0;
        else
            offered <= offered | (pick_held & ~offer_valid);

    assign all_offered = &offered;

endmodule

bind stream_scheduler offer_proof #(.P(P), .C(C)) offer_check (.*);
