// ============================================================================
// request_pair.sv  Registered two-candidate request of one source at one bank
// ============================================================================
//
// A source's request fields (its head and the two words after it) come from
// a FIFO or queue placed apart from the bank, and the bank registers them for
// itself. The register takes the fields of this cycle, in which last cycle's
// pop is not seen yet, so it holds two candidates: the word after that pop,
// and the word after it. In the next cycle `popped`, the OR of the banks'
// pick registers, chooses between them. The next values of the two
// candidates are outputs, because the bank's readers' flag reads them.

module request_pair (
    input  logic clk,
    input  logic clear,
    input  logic popped,
    input  logic request,
    input  logic next_request,
    input  logic third_request,
    output logic want,
    output logic first_next,
    output logic second_next
);

    logic first, second;

    assign first_next  = popped ? next_request : request;
    assign second_next = popped ? third_request : next_request;

    always_ff @(posedge clk)
        if (clear) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= first_next;
            second <= second_next;
        end

    assign want = popped ? second : first;

endmodule
