// Reset synchronizer

module rce_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset
);

    logic first_stage_n;
    logic second_stage_n;

    // sample the pin twice, never gated
    always_ff @(posedge clk) begin
        first_stage_n  <= reset_n_in;
        second_stage_n <= first_stage_n;
    end

    // In test mode the pin drives the reset directly, so the tester controls it. The pin is gated by test_mode
    // alone on a kept net, so that synthesis cannot fold it into the functional reset, where holding test_mode
    // low would no longer block it.
    (* keep *) logic test_reset;

    assign test_reset = test_mode & ~reset_n_in;
    assign reset      = test_reset | (~test_mode & ~second_stage_n);

endmodule
